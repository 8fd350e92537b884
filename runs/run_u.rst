Run U: both revisions from the RTL and synthesis of run T
=========================================================

Run U lays out both revisions from an empty result for every stage, at the
RTL and synthesis script of commit 3a2c564 (run T's grant logic and mapping
for depth), with the flow scripts of commit 6aed72d. That commit adds the
ECO stage's clock checks: a count of clock pins over 62 ps of slew at SS, the
nominal spread at SS, and the undoing of earlier-launch moves that overload
a net or delay the latest clock pin. The targets were ``make REVISION=1
global_route THREADS=4`` (run T's thread count, so that its figures could be
compared), ``make REVISION=2 final THREADS=7`` after revision 1's tree, ``make
REVISION=1 final THREADS=8``, and the ECO stage at ``ECO_PASSES=2`` on each
revision (``THREADS=8`` and ``THREADS=12``), all with ``one_at_a_time=``. No
sign-off was run on either revision, because neither finished layout meets
setup and the ECO stage kept no pass.

Stages
------

From ``logs/*.log`` of each revision:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 1 (s)
     - Revision 2 (s)
   * - synthesis (revision 1) to detailed placement
     - 979
     - 739
   * - clock tree
     - 1,632
     - 1,323
   * - global route
     - 3,829
     - 5,119
   * - detailed route
     - 4,054
     - 5,582
   * - fill and extraction
     - 297
     - 293
   * - ECO stage
     - 5,207 (two passes)
     - stopped in pass 1

Results
-------

Global route left no overflow and detailed route no violation on either
revision. From the stage reports (flow, SS unless named)::

    revision 1, clock tree     ss setup wns  -27.9 ps  tns   -317.2 ps  spread 39 ps
    revision 1, global route   ss setup wns  -21.8 ps  tns    -52.3 ps  hold wns 42.4 ps
                               ff setup wns  209.6 ps               hold wns 19.0 ps
    revision 1, finished       ss setup wns  -66.1 ps  tns  -2650.7 ps  hold wns 31.0 ps
                               ff setup wns  195.6 ps               hold wns -6.3 ps
    revision 2, clock tree     ss setup wns  -15.8 ps  tns    -71.3 ps  spread 41 ps
    revision 2, global route   ss setup wns  -52.7 ps  tns   -604.9 ps  hold wns 20.6 ps
                               ff setup wns  122.8 ps               hold wns 15.2 ps
    revision 2, finished       ss setup wns -133.1 ps  tns -15839.1 ps  hold wns -2.3 ps
                               ff setup wns  128.2 ps               hold wns  4.7 ps

Revision 1's global route repeats run T's figures exactly. The grant cone no
longer fails on either revision. The finished layouts fail on other paths,
which the detailed routes made 44 ps (revision 1) and 80 ps (revision 2)
slower than the global routes estimated:

* clock-gate enables far from their launch registers. Revision 1's worst
  (-66.1 ps) runs from ``u_line_buffers.fill_rxdat_select[5]`` in tile 5
  through eleven cells, eight of them repeaters, to the clone of a line-buffer
  gate in tile 9 (``_138404__tile9/ENA``). The gate's clock arrives 192 ps
  before the launch register's, since the gates stand near the root.
  Revision 2's gate enables fail from ``u_tracker.valid[0]``.
* the bank read chain, from ``u_data_banks.bg_capture_bank[0]`` through the
  linked AO221 cells of the four banks to
  ``u_line_buffers.fill_rxdat_staged`` (revision 1, -62.8 ps).
* the line path to the data output, ``u_tracker.send_fill[0]`` to
  ``u_tracker.send_data`` (revision 1, -56.4 ps; revision 2 as well), and on
  revision 2 ``u_tracker.bg_buffer[0]`` to a bank macro and
  ``u_data_banks.hit_capture0`` to ``hit_beat_data``.

ECO stage, revision 1
---------------------

From ``reports/eco.rpt``::

    before: setup_ss -66.1 hold_ss 31.0 setup_ff 195.6 hold_ff -6.3 slew 109 capacitance 0 clock_slew 3 spread_ss 58.6
    pass 1: registers clocked earlier for setup 43, taps undone 0
    pass 1: clock buffers added for later capture 47
    pass 1 after: setup_ss -55.2 hold_ss 37.6 setup_ff 188.8 hold_ff 0.6 slew 48 capacitance 0 clock_slew 8 spread_ss 70.3
    pass 1 not kept, worse than the finished database: clock_slew 3 to 8
    pass 2: registers clocked earlier for setup 1, taps undone 1
    pass 2: clock buffers added for later capture 23
    pass 2 after: setup_ss -20.2 hold_ss 38.3 setup_ff 193.1 hold_ff 0.7 slew 0 capacitance 0 clock_slew 8 spread_ss 74.6
    pass 2 not kept, worse than the finished database: clock_slew 3 to 8

Neither pass was kept, so the final views are the finished layout. Pass 2
was the best layout of the run: setup -20.2 ps at SS, hold, slew and
capacitance met, and a nominal spread of 74.6 ps at SS.

The clock pins behind the count were then read at SS and TT from the
extracted parasitics (a scratch OpenROAD session with both views):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Finished, SS / TT (ps)
     - Pass 2, SS / TT (ps)
   * - ``u_chi_link.data_fifo[184]_reg/CLK``
     - 72.3 / 69.1
     - 72.5 / 69.2
   * - ``u_chi_link.data_fifo[198]_reg/CLK``
     - 71.0 / 67.7
     - 71.1 / 67.8
   * - ``u_chi_link.data_fifo[186]_reg/CLK``
     - 70.3 / 67.0
     - 70.4 / 67.1
   * - ``u_tracker.send_entry[0,1,3,4]_reg/CLK``, ``send_fill[0]_reg/CLK``
     - under 62 at SS
     - 69.5 to 69.6 / 47.8 to 48.0

The three ``data_fifo`` pins are over the sign-off's 60 ps at TT on the
finished layout, before any ECO step. They hang on the leaf net
``clknet_1_1__leaf__074589__tile14``, eight sinks driven by a BUFx16f at
x = 204 um and spread from x = 165 to 217 um, so the tree stage left a leaf
wider than its 30 um clusters. The ECO stage does not repair clock nets.
The five tracker pins that pass 1 added to the count are within the limit at
TT (48 ps). Their typical slew is 0.69 of their SS slew, against 0.93 and
less on the tree stage's placement estimates and up to 0.96 on the extracted
``data_fifo`` pins. A bound at SS therefore cannot stand for the sign-off's
bound at TT. The earlier-launch guard undid one tap in pass 2.

ECO stage, revision 2
---------------------

From ``reports/eco.rpt`` and ``logs/eco.log``::

    before: setup_ss -133.1 hold_ss -2.3 setup_ff 128.2 hold_ff 4.7 slew 247 capacitance 0 clock_slew 0 spread_ss 59.8
    balancing chains trimmed 18, buffers removed 18
    step pass 1, earlier launch              177 s

The first pass was stopped by hand after 32 minutes, 25 of them in its
later-capture step, to leave time for this record, so revision 2 has no ECO
result. That step finds the timing again after every buffer that it tries
(about 13 s each in run S), and with 15.8 ns of failing setup it takes up to three buffers for
each of 150 registers.

Change after the run
--------------------

The ECO stage now loads TT as a third corner and counts clock pins over
60 ps there, and each pass moves the pins of a leaf that are within 5 ps of
that limit to a copy of the leaf buffer at their centre. Tried in a scratch
session on revision 1's finished database and parasitics, with the procedures
of the changed script::

    figures: clock_slew 3 spread_ss 58.6
    split 1
    figures after: clock_slew 0 spread_ss 58.6
    clkleaf_1 BUFx16f_ASAP7_75t_L at 171256 173925, the three data_fifo pins
      at 551.7 ps at SS (placement estimate for the new net)

It has not run as a stage.

The deadlock case on the RTL before its mend
--------------------------------------------

The bench of this commit was run on the RTL of 55de78f, the last before the
line buffers were taken in pairs, and on the RTL of 3a2c564, in scratch
worktrees with ``signoff run signoff/slc_slice.toml --only bench -j 2``. On
55de78f the ``review`` run fails, and ``no_way_snooped_reads`` hangs at 59
cycles of memory latency::

    BENCH FAIL 52420000 ps [review no_way_snooped_reads] memory at 59 cycles: 8 of 22 requests on partition 15 unanswered 3000 cycles after the last one arrived, STATUS 00000801
    BENCH FAIL 55617000 ps [review no_way_snooped_reads] memory at 59 cycles: ReadShared miss of  s:000b201980 on partition 0 unanswered after 3000 cycles
    CASE no_way_snooped_reads FAIL 2 errors

On 3a2c564 every bench item passes (16 of 16) and the case reads
``CASE no_way_snooped_reads PASS``.

What failed or was not run
--------------------------

* No sign-off and no own check ran on run U.
* Revision 2's ECO stage was stopped in its first pass.
* Setup at SS fails on both finished layouts (-66.1 and -133.1 ps).
* Revision 1's finished layout has three clock pins over 60 ps at TT, from
  the tree stage, which no stage repairs.
* The ECO stage's clock-slew count at SS both flags pins that meet the limit
  at TT and cannot be trusted to catch every pin that misses it.
