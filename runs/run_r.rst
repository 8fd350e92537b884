Run R: the ECO stage that keeps the best pass
=============================================

Run R reruns the ECO stage, GDS and views of both revisions at commit
39a86aa, on run Q's finished layouts of the mended RTL. Every stage up to
extraction has the same inputs at 39a86aa as at cd0f370, so make kept run Q's
results and started at the ECO stage (``make REVISION=N gds views
THREADS=7 one_at_a_time=``, both side by side). Revision 1 was then judged
by ``make REVISION=1 signoff-level SIGNOFF_FLAGS="--record -j 6"``, and the
pins by ``make check-pins``. Revision 2's sign-off was not run.

The change
----------

In run Q the stage failed a first pass that left any figure worse than it
found it, and so kept revision 1's finished layout (-66.6 ps at SS, hold
-5.0 ps at FF, 76 slew pins), although a second pass from the first pass's
layout reached -11.0 ps with every other check met. From 39a86aa each pass
starts from the pass before, kept or not, and up to five passes run. The
final views start as the finished layout, and a pass replaces them only if
its route is clean, no figure is worse than on the finished layout, and it
has fewer slew and capacitance pins, or as many and a better worst slack.

ECO stage
---------

From ``reports/eco.rpt`` of each revision (flow extraction)::

    revision 1
    before: setup_ss -66.6 hold_ss 20.4 setup_ff 190.9 hold_ff -5.0 slew 76 capacitance 0
    pass 1 after: setup_ss -72.8 hold_ss 11.3 setup_ff 206.8 hold_ff 3.5 slew 1 capacitance 0
    pass 1 not kept, worse than the finished database: setup_ss -66.6 to -72.8, 141 router violations
    pass 2 after: setup_ss -11.0 hold_ss 22.3 setup_ff 205.5 hold_ff 5.5 slew 0 capacitance 0
    pass 3 after: setup_ss -4.1 hold_ss 22.3 setup_ff 205.5 hold_ff 5.5 slew 0 capacitance 0
    pass 4 after: setup_ss 0.7 hold_ss 22.3 setup_ff 205.5 hold_ff 5.5 slew 0 capacitance 0
    views written from pass 4
    pass 5: nothing within the ECO's reach

    revision 2
    before: setup_ss -91.1 hold_ss 4.4 setup_ff 190.4 hold_ff -9.6 slew 168 capacitance 0
    pass 1 after: setup_ss -46.7 hold_ss 10.0 setup_ff 185.4 hold_ff 6.4 slew 1 capacitance 0
    pass 1 not kept, worse than the finished database: 1706 router violations
    pass 2 after: setup_ss -24.2 hold_ss 10.0 setup_ff 185.2 hold_ff 6.4 slew 1 capacitance 0
    views written from pass 2
    pass 3 after: setup_ss -26.9 hold_ss 10.0 setup_ff 188.7 hold_ff 6.4 slew 2 capacitance 0
    pass 4 after: setup_ss -8.0 hold_ss 10.0 setup_ff 192.4 hold_ff 6.4 slew 2 capacitance 0
    pass 5 after: setup_ss 1.0 hold_ss 10.0 setup_ff 192.4 hold_ff 6.4 slew 2 capacitance 0
    pass 5 not kept, no better than pass 2

Revision 1's first three passes repeat run Q's passes by hand to the
figure, and its fourth pass (one cell added, one resized) meets setup. The
stage took 10,553 s. Each pass's detailed route took 21 to 31 minutes,
because the router's first two iterations walk the whole die however few
nets changed. Revision 2's first pass stopped twice on DRT-1231
(``u_tracker.rsp_todo[9]_reg/D``, then ``u_tracker.read_order[57]_reg/D``),
each after about 30 minutes, and its third attempt ended with 1,706 router
violations that did not fall over 60 iterations in that session. The second
pass, in a new session, routed them clean.

Revision 2 shows a fault of the new rule. Pass 3 left a second slew pin that
the later passes did not clear, and because the ranking puts slew and
capacitance pins ahead of slack, pass 5 (setup met, two slew pins) was not
kept over pass 2 (-24.2 ps, one slew pin). Neither would sign off, but pass
5 is much nearer. The ranking and the slew repair of the later passes are
the next work on this stage.

Sign-off of revision 1
----------------------

The whole sign-off ended::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row slc_slice:electrical: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row slc_slice:slack: remove the row
    SIGNOFF FAIL slc_slice (not signed off): 26 passed; failed: slack, electrical

Both failures are the pending rows written from run Q. Every timing and
electrical item passed: setup +0.07 ps at SS (``axi_rvalid`` to
``u_axi_master.axi_rready_reg/D``), +131.7 ps at TT and +200.5 ps at FF;
hold +31.3, +20.0 and +5.5 ps; no slew or capacitance pin over its limit in
either mode. The two rows were removed, and ``signoff run
signoff/slc_slice.toml --only slack,electrical`` on the same layout then gave
``PASS slack 42 of 42`` and ``PASS electrical 13 of 13`` (SIGNOFF PARTIAL). A
whole sign-off with the rows removed has not been run, so revision 1 is not
signed off by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P (RTL of 55de78f)
     - Run R (this RTL)
   * - Setup at SS, TT, FF (func)
     - +0.11, +139.0, +198.4 ps
     - +0.07, +131.7, +200.5 ps
   * - Hold at SS, TT, FF (func)
     - +24.3, +23.2, +9.2 ps
     - +31.3, +20.0, +5.5 ps
   * - Skew in clk at SS, TT, FF (own check)
     - 62.6, 65.7, 67.0 ps
     - 75.6, 62.5, 57.3 ps
   * - Idle power (own check)
     - 14.4%
     - 12.9% (2.311 mW against 17.952 mW)
   * - Static IR drop
     - 1.59% (VSS), 1.49% (VDD)
     - 1.59% (VSS), 1.51% (VDD)
   * - Port-register skew in clk at SS
     - 33.1 ps
     - 27.0 ps

The other checks passed, among them bench, coverage, mutants, equivalence,
gate simulation, crossings, LVS, DRC, routing, placement, grid and the own
checks (scan 16 of 16 chains with 16,602 flops, no unknown output on the
three netlists, SLVT 0.1%, utilization 54%). ``make check-pins`` passed:
1,522 west, east and south pins unchanged and 108 north pins in order.

Not run: the whole sign-off of revision 1 without the two stale rows, and
any sign-off or own check of revision 2's layout.
