First pass to GDS
=================

These runs took ``slc_slice`` past global route for the first time. Each ran
from its own checkout of the named commit with ``make gds``, run A at 8 threads
and runs C and D at 6.

Run A: the old bank buses
-------------------------

Run A (flow of commit 98d2c42, RTL of commit ff43e44) rebuilt the clock tree
with HB4xp67 shift padding and the chains relinked by leaf. Global route then
spent 56 minutes in extra congestion iterations and had not cleared its
overflow at iteration 25 of 50, over the bank columns as before
(``clock_tree.rst``). It was stopped there, because the chained bank buses
(``bank_buses.rst``) had cut the side route's overflow from 4,760 to 103 edges.
Its tree is recorded in ``gate_enables.rst``.

Run C: first route of the chained buses
---------------------------------------

Run C (commit 0d84d3d) placed at -51.0 ps of setup at SS (TNS -0.4 ns) and
50% utilization. After the tree the clk sinks arrived at 695 to 742 ps at SS
(47 ps of spread) and 417 to 471 ps at FF. Setup repair, now 400 moves over
every failing endpoint, took the worst slack at SS from -342.7 to -225.9 ps.
The worst paths were again AXI pin registers behind clock gates, and
``responses_due``, which took ``axi_arready`` directly (-120.6 ps). Both were
fixed in commit b00b8e9, which run D carries.

Global route ended without overflow after 12 extra iterations (529 s), with
M6 at 31.4% and M7 at 9.8%. On its parasitics, before repair::

    ss  setup wns    -381.9 ps  tns    -154022.0 ps  hold wns   -150.0 ps
    ff  setup wns     -48.1 ps  tns        -67.8 ps  hold wns   -175.0 ps

The worst hold paths run from the CHI link's RXDAT FIFO to the writeback
staging registers of the line buffers. Their capture clock arrives 305 ps after
the launch clock at SS, through tree nets of 62 to 75 fF that the tree had
balanced on placement estimates.

The stage padded 192 SI pins with 261 HB4xp67 inside an incremental route, and
the resizer's hold repair then stopped on EST-0104 (inconsistent parasitics
state). The fallback repaired hold on placement parasitics (6,420 buffers),
after which the next incremental legalization crashed in the global router
(signal 11 in ``grt::GlobalRouter::addDirtyNet``). Without the padding, the
resizer's repair on route parasitics had not finished its first pass over 3,116
endpoints after 20 minutes, because it reroutes every net it touches. The route
stage now only times the route, and hold is repaired by the ECO stage on
extracted parasitics. Detailed routing then stopped at once on DRT-0509, since
its layer options are deprecated; the layers are now set by
``set_routing_layers``.

The worst setup paths on route parasitics write the fill line into the arrays,
from ``u_tracker.bg_buffer[1]_reg`` through the fill-buffer select to
``wd_in`` of bank 3 (-381.9 ps). Three placement buffers on that path drive
routed wires far beyond their size::

    place18652/Y (BUFx5_ASAP7_75t_R)     62.32 fF  151.26  286.23
    place18651/Y (BUFx2_ASAP7_75t_R)      8.28 fF   65.12  298.61
    place15705/Y (BUFx2_ASAP7_75t_R)     24.13 fF  200.60  225.58

The ECO stage therefore repairs setup at any miss, up to 300 moves, after its
electrical repair.

Run D: the frozen RTL
---------------------

Run D (RTL of commit b00b8e9) synthesized to 79,308 standard cells with 160
clock gates, and placed at -86.1 ps of setup at SS (TNS -12.2 ns), on the
request pipeline's victim path (``s1_part_mask`` to ``look_victim_entry``) as
in earlier placements, followed by ``axi_wready`` into the write-data pin
registers' enable multiplexers (-77.0 ps)::

    ss setup: wns -86.1 ps, tns -12230 ps, target wns -53 ps, missed
    Design area 40212 um^2 51% utilization.

The 40,212 um2 of cells, taps and macros are 50.6% of the trial core and 50.2%
of the core at freeze. After the tree, sinks arrived at 698 to 739 ps at SS
(41 ps of spread) and 420 to 470 ps at FF, and setup read -176.6 ps at SS,
now on ``axi_wready`` into 257 enable multiplexers of the write-data pins,
where run C had one clock gate at -225.9 ps. Global route ended without
overflow; on its parasitics setup read -311.2 ps and hold -179.4 ps at SS.

Run D was detail-routed at 6 threads in 81 minutes. The router's violations
fell from 50,766 after the first pass to 449 after the fourth and to 4 at the
end, all of one kind::

    violation type: Metal Spacing
      srcs: inst:u_req_pipe.u_tag0.u_macro net:u_req_pipe.tag_rdata\[64\]
      bbox = (55.2960, 23.7600) - (55.3200, 23.8080) on Layer M4

Each is the wire to ``rd_out[0]`` of a tag array, the pin nearest its bottom
edge, against the obstruction of the array stacked directly below it. The tag
arrays need a gap between them. Antenna check found nothing, and 1,662 mm of
wire (M6 406 mm, M7 89 mm) and 1.40 million vias were laid.

The final stage first stopped on DPL-0050 (no fillers found for LVTN),
because only RVT fillers were offered, and the ECO stage on a missing output
folder. With both fixed, extraction gave::

    ss  setup wns    -434.4 ps  tns    -221494.6 ps  hold wns   -226.6 ps
    ff  setup wns    -125.9 ps  tns       -964.0 ps  hold wns   -151.2 ps
    ss  clk sinks 16047, latency 694 to 1032 ps, spread 338 ps
    ff  clk sinks 16047, latency 419 to 650 ps, spread 231 ps

The routed clock nets undo the balance that the tree had on placement
estimates (41 ps of spread at SS), and the latest sinks are the AXI master's,
in the 17 um east strip. Slew reached 929 ps against the 320 ps limit on
placement buffers that drive routed wire, and 2,256 slew and capacitance
checks failed. The sign-off below was run on this database as routed, with
the ECO stage skipped (``ECO_SKIP=1``), so that it could finish within the
session; run C took the ECO stage instead.

Whole sign-off of run D
-----------------------

``signoff run signoff/slc_slice.toml --record`` ran on run D's final database
and GDS, with the bench of commit 3303d33 and the configuration of that time.
It passed lock, design, bench, coverage, mutants, size, equiv (the final
netlist proved equal to the synthesized one), placement, macros, grid,
parasitics, corners, drc, lvs, sdc, constrained and exceptions. Its misses,
each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim, power, ir
     - could not run: "the synth netlist lacks the RTL's ports chi_rxreq_flit,
       ..." The netlists carry one port per bit (``splitnets -ports``).
       Keeping bus ports broke the scan stitching, whose scripts match the
       escaped bit names, so that change was taken back.
   * - rtl
     - ``chi_txrsp_flit[24]`` and 30 registers (``u_tracker.rsp_busy[*]`` and
       others) differ from the RTL over random cycles, not yet traced
   * - crossings
     - ``rst_n`` reaches the enables of 17 clock gates, which are no
       flip-flops (the raw pin in ``reset_hold``)
   * - structure
     - three ``[[allow]]`` names matched nothing in the stitched netlist, since
       removed
   * - slack
     - setup -434.4 ps at SS (``hit_capture0`` to ``hit_beat_data``), hold
       -226.6 ps at SS and -151.2 ps at FF, output setup -334.4 ps on
       ``axi_wdata``
   * - electrical
     - 2,253 pins over the 320 ps slew limit at SS, worst 929 ps
   * - clocks
     - port registers up to 204.6 ps from the clock's mean arrival at SS (827
       of 2,665), and 137.8 ps of clock slew at TT on 49 register clock pins
   * - routing, goals, faults, record, levels
     - not reported: the run was still tracing the routing when the work was
       landed after 80 minutes, and the landing stopped it

The project's own checks (``make checks``) on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan
     - 16 of 16 chains, 16,056 of 16,056 scan flops shifted, 38 to 1,068 long
   * - xprop (RTL, synthesized and final netlists)
     - no unknown control output in 903 cycles
   * - slvt
     - 0% of 101,869 cells
   * - skew
     - 322.0 ps at SS, 220.2 ps at FF, 237.9 ps at TT over 16,034 sinks
       (missed)
   * - idle power
     - 2.991 mW idle against 24.228 mW under the workload, 12.3%
   * - utilization
     - 53.2% (42,235 um2 on the trial core of 79,395 um2)
