Run S: both revisions from the RTL of dc01e56
=============================================

Run S lays out both revisions from an empty result for every stage, at the
RTL of commit dc01e56, which mends the filter eviction that still snooped a
cluster that had answered a SnpShared with state I. The flow scripts up to
the finished layout are those of bf8eb9b. The targets were ``make
REVISION=1 cts THREADS=7``, then ``make REVISION=N final THREADS=7
one_at_a_time=`` for both side by side, then the ECO stage, first at commit
439bb64 and again at 83b3213, and the whole sign-off at 83b3213 (``make
REVISION=N signoff-level ECO_PASSES=2 SIGNOFF_FLAGS="--record -j 6"``, both
revisions side by side).

Stages
------

From ``logs/*.log`` of each revision:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 1 (s)
     - Revision 2 (s)
   * - synthesis (revision 1) to detailed placement
     - 861
     - 604
   * - clock tree
     - 1,517
     - 1,146
   * - global route
     - 3,143
     - 4,475
   * - detailed route
     - 4,544
     - 5,175
   * - fill and extraction
     - 318
     - 305

Global route left no overflow. From the stage reports (flow, SS unless
named)::

    revision 1, placement      setup wns  -32.2 ps (target -53 ps, met)
    revision 1, global route   ss setup wns -107.7 ps  tns  -3209.3 ps  hold wns 32.1 ps
                               ff setup wns  213.1 ps               hold wns  8.9 ps
    revision 1, finished       ss setup wns -142.1 ps  tns -14162.7 ps  hold wns 18.5 ps
                               ff setup wns  210.7 ps               hold wns -1.9 ps
                               110 slew pins
    revision 2, placement      setup wns -122.3 ps (target -53 ps, missed)
    revision 2, global route   ss setup wns -205.5 ps  tns -23251.8 ps  hold wns 24.6 ps
                               ff setup wns  210.6 ps               hold wns 12.0 ps
    revision 2, finished       ss setup wns -260.9 ps  tns -50016.0 ps  hold wns 16.9 ps
                               ff setup wns  229.8 ps               hold wns  3.2 ps
                               233 slew pins

Run Q, from the RTL before this mend, read -38.9 and -44.3 ps at the global
route and -66.6 and -91.1 ps on the finished layouts.

The failing paths
-----------------

Every failing path at the global route and on the finished layouts of both
revisions ends at the line-buffer grant: from ``u_tracker.s1_valid`` or
``u_tracker.s1_entry`` to ``u_tracker.fill_busy[0..3]`` and
``u_tracker.wb_busy``. On revision 1's finished layout the worst has
1,046 ps of data path in 16 cells, of which five are one OR5 or OR4 after
another with a fanout of one, a linear OR over the entries' requests. The
logic is that of run Q (the mend adds nothing to this cone), so the
difference is in the mapping.

ABC's log of the synthesis shows why the mapping can come out this deep. Its
``&nf`` mapper reports a best delay of 16.00 in its own units for the whole
design, and keeps that delay through its area rounds (8,388 to 6,286 um2 of
logic), so every other path may grow to the depth of the deepest one. The
``-D`` bound of the script does not change this: a trial with ``-D`` at 70%
of the period gave the same netlist, gate for gate. In the synthesized
netlist (static timing without wires, loads left to placement), the 104
paths from the s1 registers to ``fill_busy``, ``wb_busy``, ``fill_index``
and ``wb_index`` have 13, 14, 15 and 16 mapped levels for 31, 25, 23 and 25
endpoints. A trial with two area-flow rounds in place of four (``&nf -F
2``) gave 24, 44, 28 and 8 for 2.2% more cell area; with none, ABC stopped
(status 6). These trials were not placed.

ECO stage
---------

The first attempt at the ECO stage (commit 439bb64, up to five passes) was
cut short by the end of a session in revision 1's second pass and in revision
2's first. Its first pass on revision 1 reached -63.2 ps at SS (2.27 ns in
all), and its useful-skew steps and repair_design took 3,406 s, because they
find the timing again after every buffer and visited every failing register.

The stage was then run again from the finished layouts at commit 83b3213,
which bounds the number of passes (``ECO_PASSES``) and lets each skew step
visit the worst 150 registers of a pass. Both revisions ran side by side at
``THREADS=7`` with ``one_at_a_time=`` and were stopped after their second
pass, then given ``make REVISION=N signoff-level ECO_PASSES=2``, which took
the two passes as they stood. From ``reports/eco.rpt`` (flow extraction)::

    revision 1
    before: setup_ss -142.1 hold_ss 18.5 setup_ff 210.7 hold_ff -1.9 slew 110 capacitance 0
    pass 1: registers clocked earlier for setup 84
    pass 1: clock buffers added for later capture 177
    pass 1 after: setup_ss -68.3 hold_ss 20.3 setup_ff 210.6 hold_ff 5.1 slew 0 capacitance 0
    pass 2: registers clocked earlier for setup 3
    pass 2: clock buffers added for later capture 98
    pass 2 after: setup_ss -28.0 hold_ss 15.9 setup_ff 215.8 hold_ff 4.5 slew 0 capacitance 0
    views written from pass 2
    ss  clk sinks 16596, latency 524 to 609 ps, spread 85 ps

    revision 2
    before: setup_ss -260.9 hold_ss 16.9 setup_ff 229.8 hold_ff 3.2 slew 233 capacitance 0
    pass 1: registers clocked earlier for setup 120
    pass 1: clock buffers added for later capture 180
    pass 1: load pins moved behind slew buffers 8
    pass 1 after: setup_ss -132.6 hold_ss 16.9 setup_ff 229.8 hold_ff 2.9 slew 0 capacitance 0
    pass 1: router violations 1, antenna violations 0
    pass 1 not kept, worse than the finished database: 1 router violations
    pass 2: registers clocked earlier for setup 4
    pass 2: clock buffers added for later capture 123
    pass 2 after: setup_ss -92.3 hold_ss 31.5 setup_ff 210.7 hold_ff 5.4 slew 0 capacitance 0
    pass 2: router violations 0, antenna violations 0
    views written from pass 2
    ss  clk sinks 16596, latency 479 to 573 ps, spread 93 ps

In revision 1's first pass the step for later capture took 2,396 s for 177
buffers and the earlier launch 350 s. Revision 2's first pass tore up 3,465
nets, and its detailed route took about an hour and a half beside revision
1's. The stage's log of each revision was overwritten when the stage was
resumed to take its two passes, so the other step times are lost.

The ECO's skew steps bound each register against the earliest and latest
clock pins as they stand at the start of the pass, so the spread can grow
from pass to pass. It was 81 ps at SS on revision 1's finished layout, before
any ECO step, and 85 and 93 ps after the second passes.

Sign-off
--------

Both sign-offs ran side by side with ``-j 6``, revision 1 for about 1 h 55 min
and revision 2 for about 1 h 40 min, with the own checks beside each. The
verdicts::

    SIGNOFF FAIL slc_slice (not signed off): 26 passed; failed: clocks; open: slack
    SIGNOFF FAIL slc_slice_r2 (not signed off): 26 passed; failed: clocks, electrical; open: slack

Revision 2's electrical check failed only on its pending row, which listed
slew pins that the second ECO pass had mended (``nothing fails under the
pending row slc_slice_r2:electrical``). The row is removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Revision 1
     - Revision 2
   * - Setup at SS, func
     - -28.0 ps, 35 endpoints, 0.27 ns
     - -92.3 ps, 169 endpoints, 4.01 ns
   * - Setup at TT and FF
     - +141.5 and +213.8 ps
     - +152.2 and +220.5 ps
   * - Hold at FF, TT and SS
     - +4.5, +15.8 and +17.6 ps
     - +1.7, +7.4 and +18.8 ps
   * - Slew and capacitance pins over
     - 0
     - 0
   * - Clock slew at TT (limit 60 ps)
     - 63.6 ps, 14 pins
     - 80.5 ps, 5 pins
   * - Port-register skew at SS (limit 53.3 ps)
     - 35.3 ps
     - 29.2 ps
   * - Skew at SS, TT and FF (own check, limit 80 ps)
     - 81.3, 66.0 and 59.8 ps
     - 88.8, 66.8 and 64.5 ps
   * - IR drop, VSS and VDD
     - 1.59% and 1.50%
     - 1.60% and 1.54%
   * - Idle power (own check)
     - 13.9%
     - 13.1%
   * - Utilization (own check)
     - 54.5%
     - 61.3%

Routing, DRC, LVS, equivalence, gate simulation, crossings, structure,
power, the bench, coverage and mutants passed on both, and the frozen check
on revision 2. The own scan, four-state, SLVT, idle-power and utilization
checks passed on both. ``make check-pins`` on the two final databases::

    kept_pins 1522 of 1522 west, east and south unchanged, 108 north in order, 0 differences pass

The worst setup path of revision 1 runs from ``u_tracker.valid[0]`` to the
enable of a clock gate, and revision 2's from ``u_chi_link.data_header[15]``
to the enables of two clock gates, followed by the line-buffer grant
(``s1_entry`` to ``wb_busy``) and the bank read chain (``bg_capture_bank``
to ``fill_rxdat_staged``). The clock slew misses are on register clock pins
driven by a balancing BUFx2 (``clkbal_3640`` and ``clkbal_2521``), which
carries the clock pins that the ECO's earlier-launch step moved onto it.

Not run: passes 3 to 5 of the ECO stage.
