Run S: both revisions from the RTL of dc01e56
=============================================

Run S lays out both revisions from an empty result for every stage, at the
RTL of commit dc01e56, which mends the filter eviction that still snooped a
cluster that had answered a SnpShared with state I. The flow scripts up to
the finished layout are those of bf8eb9b. The targets were ``make
REVISION=1 cts THREADS=7``, then ``make REVISION=N final THREADS=7
one_at_a_time=`` for both side by side, then the ECO stage of commit 439bb64
(``make REVISION=N gds views``). No sign-off was run.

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

The ECO stage of 439bb64 ranks passes by the sign-off items they fail,
moves load pins that repair_design leaves over the slew limit behind a new
buffer, and resumes at its first unfinished pass.
From ``reports/eco.rpt`` of revision 1 (flow extraction)::

    before: setup_ss -142.1 hold_ss 18.5 setup_ff 210.7 hold_ff -1.9 slew 110 capacitance 0
    balancing chains trimmed 100, buffers removed 100
    pass 1: registers clocked earlier for setup 101
    pass 1: clock buffers added for later capture 342
    pass 1: load pins moved behind slew buffers 0
    pass 1: cells added 667, resized 416, moved 0, removed 106
    pass 1 after: setup_ss -63.2 hold_ss 19.8 setup_ff 210.8 hold_ff 4.5 slew 0 capacitance 0
    pass 1: router violations 0, antenna violations 0
    views written from pass 1
    ss  setup wns -63.2 ps  tns -2268.4 ps  hold wns 19.8 ps
    ss  clk sinks 16596, latency 524 to 608 ps, spread 84 ps

The useful-skew steps and repair_design of the first pass took 3,406 s,
against 360 s in run R, because they visit each failing register in turn;
the detailed route took 1,970 s. No pass left a slew pin for the new
buffers. The spread of the clock arrivals at SS grew from 81 to 84 ps, over
the 80 ps skew target. The second pass was running when this record was
written. Revision 2's ECO stage was stopped while it read its first pass's
database: with 50 ns of failing setup, its first pass alone would have
outlasted the session.

Not run: the rest of both ECO stages, the GDS and views, any sign-off or own
check, and ``make check-pins``.
