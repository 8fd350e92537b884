Run Q: both revisions from the mended RTL
=========================================

Run Q builds both revisions from an empty build folder at commit cd0f370,
the first whose RTL carries the mends of six faults seen at the ports (the
line buffers taken in pairs, the register port at power-up, the filter
release after SnpShared, the ReadShared pass for waiting entries, and the AXI
event counts). The targets were ``make REVISION=1 cts``, then ``make
REVISION=N gds views`` for both side by side, with ``THREADS=7`` and
``one_at_a_time=``. The stages up to the finished layout ran as the recipe
runs them. The ECO stage of revision 1 stopped after its first pass, and its
second and third passes were run by hand, as below. No sign-off was run on
either revision.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 1 (s)
     - Revision 2 (s)
   * - synthesis (revision 1) to detailed placement
     - 775
     - 576
   * - clock tree
     - 1,082
     - 1,029
   * - global route
     - 2,780
     - 3,481
   * - detailed route
     - 3,669
     - 4,039
   * - fill and extraction
     - 267
     - 257

Global route left no overflow. At the global route and on the finished
layout, from the stage reports::

    revision 1, global route   ss setup wns -38.9 ps  tns  -271.3 ps  hold wns 39.4 ps
                               ff setup wns 193.6 ps               hold wns 19.9 ps
    revision 2, global route   ss setup wns -44.3 ps  tns  -532.1 ps  hold wns 27.7 ps
                               ff setup wns 185.8 ps               hold wns  7.0 ps
    revision 1, finished       ss setup wns -66.6 ps  tns -1870.8 ps  hold wns 20.4 ps
                               ff setup wns 190.9 ps               hold wns -5.0 ps
    revision 2, finished       ss setup wns -91.1 ps  tns -2446.3 ps  hold wns  4.4 ps
                               ff setup wns 190.4 ps               hold wns -9.6 ps

Run O's finished layouts, from the RTL before the mends, read -51.5 ps
(revision 1) and -95.9 ps (revision 2) at SS.

ECO stage of revision 1
-----------------------

The first pass clocked 52 registers earlier, added 16 capture delay buffers
and 347 cells, and routed them. Detailed routing stopped once on DRT-1231 at
``u_line_buffers.fill_store[248]_reg/SI`` and finished on its retry with 141
router violations. Its own extraction then read::

    before: setup_ss -66.6 hold_ss 20.4 setup_ff 190.9 hold_ff -5.0 slew 76 capacitance 0
    pass 1 after: setup_ss -72.8 hold_ss 11.3 setup_ff 206.8 hold_ff 3.5 slew 1 capacitance 0
    pass 1: router violations 141, antenna violations 0
    pass 1 made worse: setup_ss -66.6 to -72.8

The stage fails a pass that leaves any check worse than it found it, so the
recipe wrote the finished layout's views unpatched (76 slew pins and hold
-5.0 ps at FF) and ran no second pass. In runs O and P the first pass had
improved setup, and the second pass had cleared its router violations.

The second pass was run by hand from the first pass's views (copied from
``eco/`` to ``final/``, then ``ECO_PASS=2``), as the recipe's loop would have
run it::

    pass 2 before: setup_ss -72.8 hold_ss 14.9 setup_ff 205.5 hold_ff 3.8 slew 1 capacitance 0
    pass 2: registers clocked earlier for setup 33
    pass 2: clock buffers added for later capture 10
    after: setup_ss -11.0 hold_ss 22.3 setup_ff 205.5 hold_ff 5.5 slew 0 capacitance 0
    router violations 0
    ss  clk sinks 16596, latency 487 to 566 ps, spread 79 ps

Its worst path at SS runs from ``u_tracker.bg_buffer[1]_reg`` through the
write-data select into ``u_bank3_half0`` (``wd_in[47]``, -11.0 ps), and the
next from ``u_tracker.s1_entry[3]_reg`` to ``u_tracker.wb_busy[2]_reg``
(-9.1 ps), a path through the buffer grants that the paired grant of this
RTL lengthens. The clock spread at SS is 79 ps against the 80 ps skew
target. A third pass, run by hand from these views, moved one register and
added one delay buffer::

    pass 3 after: setup_ss -4.1 hold_ss 22.3 setup_ff 205.5 hold_ff 5.5 slew 0 capacitance 0
    pass 3: router violations 0, antenna violations 0

ECO stage of revision 2
-----------------------

The first pass clocked 65 registers earlier, added 45 capture delay buffers
and 408 cells (from 168 slew pins and hold -9.6 ps at FF). Detailed routing
stopped on DRT-1231 twice (``u_tracker.rsp_todo[9]_reg/D``, then
``u_tracker.read_order[57]_reg/D``) and was on its third attempt when this
record was written.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction at SS)
     - Revision 1
     - Revision 2
   * - Finished layout, setup and hold at FF
     - -66.6 ps, -5.0 ps
     - -91.1 ps, -9.6 ps
   * - After the ECO stage as the recipe ran it
     - unpatched, as above
     - first pass not finished
   * - After the second pass by hand
     - -11.0 ps (0.08 ns in all), hold +5.5 ps at FF, no slew pin, no router violation
     - not run
   * - After the third pass by hand
     - -4.1 ps, hold +5.5 ps at FF, no slew pin, no router violation
     - not run

Not run: revision 2's ECO stage
past its first pass's routing, GDS and views of the patched layouts, the
whole sign-off and the own checks of either revision, and ``make
check-pins``. The ECO stage's rule that fails a first pass on a worse
setup figure, while that pass also clears hold and slew misses and its
router violations are left for the next pass, is the first thing to change
before the next run.
