Clock tree and global route of the first stitched netlist
=========================================================

These runs took the RTL of commit 6602e89 (the trial netlist of placement
run 3) from a stitched placement through the clock tree and global route,
with the flow of commit 9c81b4d as it was brought up run by run, at 8
threads. Detailed routing was not started, for the reasons below.

Scan ports after stitching
--------------------------

The first stitched placement read -4,706 ps at SS, on
``u_reg_port.cfg_rdata[20]_reg/QN`` to ``scan_out[15]``. Once the chains are
joined, the scan ports have real paths, and their 4.5 ns shift budgets were
timed in func against the 1,066.7 ps clock, because the SDFH flops check SI
whatever scan_en holds. Setup from ``scan_in`` and to ``scan_out`` is no
longer checked in func, where scan_en is 0 and no flop captures SI. Hold
stays checked, and shift times both. Chain 15 shifts the 38 reg_clk
registers, so its two ports now count from reg_clk; the early sign-off had
failed on it as an unbounded clk to reg_clk crossing::

    crossings/func: clk to reg_clk: no bound on the paths to u_reg_port.cfg_rdata[3]_reg/SI

Tree and balancing
------------------

The unit clock gates stand at the root, each at the centre of its loads. The
stock tree left 317 ps of spread at SS over the 13,418 clk sinks (423 to
740 ps, arrays included), because each gate's branch is built alone. The
script's balancing rounds add BUFx12 stages ahead of early gates and leaves.
A first version aimed at each round's mean and chased its own overshoot (a
BUFx12 stage is nearer 24 ps than the 20 ps counted) to 7,180 added buffers
before it was stopped. The version kept lifts every gate to its latest sink
and keeps that target in the leaf rounds: 3,049 BUFx12, and a spread of 716
to 792 ps at SS (77 ps) and 429 to 495 ps at FF (66 ps), within the 80 ps
limit.

After the tree, setup read -649.7 ps at SS, every failing path ending on a
gate's enable, because a gate at the root is clocked about 600 ps before its
registers. The enables were then taken from registers in the RTL (commit
8d6a184), and their slack with the gate clocked 600 ps early became positive
at SS. Setup repair after the tree took 3.7 s a move on those paths and is
bounded to 100 moves (-649.7 to -450 ps).

Hold repair did not finish a first pass over 8,015 endpoints in 35 minutes,
because ``repair_timing -hold`` times the whole design around every buffer.
Most endpoints were shift paths (QN to the next SI) between flops on
different branches of the 750 ps tree. ``flow/hold.tcl`` now pads every SI
with less than 5 ps of hold slack in one pass, and repair mends the rest:
13,896 BUFx2 on 6,109 SI pins, then 1,642 buffers, to +5.5 ps at SS and
+2.9 ps at FF. With those the design held 109,019 cells after the tree,
over the 100,000 of the specification.

Global route
------------

With 0.25 of every layer reserved, global route still overflowed after 9 of
50 extra iterations. A side route of the tree's database read 41,529
overflowed edges (M4 21,197, M6 19,635, M2 654), all horizontal, over the
bank columns, on ``u_data_banks.macro_rdata[*]``. The placed database
before the tree gave 35,776, so the congestion comes with the placement and
the bank floorplan, not with the tree. With M4 at 0.10 and M6 at 0 the route
ended without overflow after 20 extra iterations (1,225 s), but it did so by
detouring clock nets. Timing on its parasitics, before any repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
   * - after the tree and its repair
     - -450.0
     - -73.9
     - +5.5
     - +2.9
     - 109,019
   * - global route, before repair
     - -684.8
     - -80.4
     - -537.7
     - -490.0
     - 109,019

The worst hold path (``axi_rdata[148]`` to ``u_axi_master.r_data[148]_reg``)
has its capture clock at 1,280.6 ps, against 639.7 ps at the reference
register: two tree buffers below gate ``_123038_`` take 310 ps and 344 ps
into 77 fF and 79 fF of detoured wire. A route that clears its overflow that
way is no base for detailed routing, so routing stopped here.

The tree on the placement 5 netlist
-----------------------------------

The same flow on the RTL of commit 6348d7a, whose gate enables come from
registers (``make cts``, 8 threads, 604 s), gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6602e89 netlist
     - 6348d7a netlist
   * - clk sinks, arrays included
     - 13,418
     - 15,737
   * - spread at SS / FF (ps)
     - 77 / 66
     - 51 / 55
   * - latency at SS (ps)
     - 716 to 792
     - 769 to 820
   * - setup WNS at SS before repair (ps)
     - -649.7
     - -630.5
   * - setup WNS at SS / FF after 100 moves (ps)
     - -450.0 / -73.9
     - -257.2 / +17.7
   * - hold WNS at SS / FF after repair (ps)
     - +5.5 / +2.9
     - +5.1 / +4.7
   * - SI padding
     - 13,896 BUFx2 on 6,109 pins
     - 16,480 BUFx2 on 7,069 pins
   * - hold repair buffers
     - 1,642
     - 5,034
   * - cells after the tree
     - 109,019
     - 120,156

The two worst paths after repair end on clock-gate enables. The CHI link's
gate is clocked about 640 ps before the tracker's registers, and its enable
took the tracker's wide busy reduction (``u_tracker.txsnp_valid_reg`` to
``u_cg_chi_link.u_icg/ENA``, -257.2 ps). The enable now takes the tracker's
flit registers only (commit after 6348d7a). The second is a Yosys gate below
the AXI master's gate, whose enable comes from ``axi_arready`` through an
AOI22x1 with 365 ps of slew into 28 fF, which the 100 bounded repair moves
did not reach (-253.4 ps).

Global route of that database also ended without overflow, after 22 extra
iterations (1,490 s, 27.8% usage), and again through detours::

    ss  setup wns    -794.6 ps  tns    -607338.5 ps  hold wns   -743.4 ps  tns  -458205.5 ps
    ff  setup wns    -202.2 ps  tns     -19695.1 ps  hold wns   -700.9 ps  tns  -596869.1 ps

The stage then padded 2,203 SI pins with 21,113 BUFx2 on those parasitics,
and stopped on an estimator error before it wrote a database::

    [ERROR EST-0104] inconsistent parasitics state

The cell count is the larger problem: the chains' hold padding and the hold
repair add more than 21,000 cells, and the design ends 20% over the
specification's 100,000.

What follows
------------

The bank read data must stop crossing the columns on M6 (a trial of per-column
buses is in ``bank_buses.rst``), the chains must cost fewer hold cells, and
clock nets must keep the wires the tree was built for. Detailed routing,
fill, the ECO stage, GDS and the whole sign-off have not run.
