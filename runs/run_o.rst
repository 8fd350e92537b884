Run O: root buffers on a grid, both revisions from an empty build folder
========================================================================

Run O rebuilt both revisions from an empty build folder at commit 22333c0,
with ``THREADS=7`` for each and revision 2 started once revision 1's tree
was built. Detailed routing and the ECO stage of the two revisions ran side
by side (``one_at_a_time=`` on the command line), with a 32 GB swap file
added to the machine for the time when both routers and both ECO routes
held about 20 to 24 GB each. The swap held at most 2 GB.

Root buffers
------------

In run L revision 2's worst static drop, 14.1 mV on VSS (2.012%), lay under
the clock's root buffers: the spine's last BUFx16f and the first buffer of
each tap's branch stood within about 4 um of each other at the hub. Moving
them in the ECO stage had rerouted the trunk through finished wiring and
stopped detailed routing in runs M and N. Commit 22333c0 places the
branches' first buffers in the tree stage on a grid of 6 um pitch, five
columns wide, centred on the spine's end. Legalization pulls the outer
columns in to the edges of the channel, which is about 17 um wide, so the
buffers of revision 1 stand over 141 to 156 um by 126 to 145 um, with at most
two of them in adjacent rows::

    clk_tap11_0 141.156 132.3  BUFx16f_ASAP7_75t_L
    clk_tap14_0 141.156 132.57 BUFx16f_ASAP7_75t_L
    clk_tap3_0  146.772 132.84 BUFx16f_ASAP7_75t_L
    clk_spine_2 146.826 132.57 BUFx16f_ASAP7_75t_L
    clk_tap10_0 155.736 132.57 BUFx16f_ASAP7_75t_L

The tree's spread at SS on placement estimates was 39 ps in both revisions
(run N, revision 1: 46 ps).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 1 (s)
     - Revision 2 (s)
   * - synthesis to detailed placement
     - 651
     - 494
   * - clock tree
     - 921
     - 770
   * - global route
     - 2,721
     - 3,502
   * - detailed route
     - 3,423
     - 4,146
   * - fill and extraction
     - 250
     - 214
   * - ECO stage, three passes
     - 5,705
     - 6,910
   * - GDS and views
     - 330
     - 344

.. list-table::
   :header-rows: 1

   * - Flow figure at SS (func)
     - Revision 1
     - Revision 2
   * - Global route: overflow, setup, hold at FF
     - 0, -7.8 ps, +10.5 ps
     - 0, -30.9 ps, +16.8 ps
   * - Global route: slew pins, clock spread before repair
     - 2, 74 ps
     - 36, 53 ps
   * - Finished layout: setup, hold at FF, slew pins, spread
     - -51.5 ps, +3.5 ps, 35, 80 ps
     - -95.9 ps, +5.4 ps, 144, 74 ps
   * - Detailed route: violations, antenna violations
     - 0, 0
     - 0, 0

ECO stage
---------

Each pass reads the views of the pass before in an OpenROAD session of its
own, so its first line is a fresh reading of those views.

.. list-table::
   :header-rows: 1

   * - Revision 1
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Setup FF (ps)
     - Slew pins
     - Cells added, resized, removed
     - Patches
   * - Finished layout
     - -51.5
     - +16.4, +3.5
     - +195.0
     - 35
     - 
     - 212,473
   * - Pass 1, its own session
     - -29.3
     - +16.8, +4.3
     - +195.5
     - 0
     - 225, 30, 21
     - 212,844
   * - Pass 1, read by pass 2
     - -35.1
     - +31.6, +9.0
     - +170.5
     - 0
     - 
     - 
   * - Pass 2
     - -16.9
     - +31.6, +9.1
     - +177.0
     - 0
     - 6, 47, 0
     - 212,854
   * - Pass 3
     - +0.3
     - +31.6, +9.1
     - +177.0
     - 0
     - 0, 9, 0
     - 212,857

Pass 1 trimmed 21 balancing chains and clocked 26 registers from earlier
taps. Its own reading after extraction and the next session's reading of the
same views differ by 5.8 ps of setup at SS, 15 ps of hold at SS and 25 ps of
setup at FF. Revision 2's first pass, and the later passes of both
revisions, read the same in both sessions. The cause was not found. Since the
guard compares a pass's own reading with the fresh reading that it started
from, a first pass can be kept on figures a few ps better than its views
give.

The worst path of revision 1 after pass 2 ran from
``u_data_banks.bg_capture1_reg``, clocked at 567 ps behind six balancing
buffers, through the select fan-out and an AO22x2 driving 18.7 fF in 178 ps,
and three AO221 bank links into ``u_line_buffers.fill_rxdat_staged[21]_reg``,
clocked at 472 ps. Pass 3 resized nine cells on such paths.

Revision 2's passes read the same in their own sessions and in the next:

.. list-table::
   :header-rows: 1

   * - Revision 2
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Slew pins
     - Cells added, resized, removed
     - Patches
   * - Finished layout
     - -95.9
     - +8.4, +5.4
     - 144
     - 
     - 215,751
   * - Pass 1
     - -89.0
     - +8.0, +5.5
     - 3
     - 312, 71, 13
     - 216,413
   * - Pass 2
     - -67.7
     - +7.6, +5.6
     - 1
     - 23, 52, 0
     - 216,385
   * - Pass 3
     - -48.8
     - +7.6, +5.6
     - 1
     - 7, 19, 0
     - 216,425

Sign-off
--------

``make REVISION=N signoff-level SIGNOFF_FLAGS="--record -j 6"`` ran the whole
sign-off and the own checks of each revision on the views above. Three
sign-offs at once (revision 1's second among them) took the machine to
42 GB of memory and 14 GB of swap, and revision 1's first whole run took
6,072 s.

Revision 1's first run passed 27 checks and failed only on the pending row
``slc_slice:slack``, under which nothing failed::

    FAIL  slack        42 of 43 items passed, 2241 s
            fail pending/*: nothing fails under the pending row slc_slice:slack: remove the row
    SIGNOFF FAIL slc_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed (commit 2bdb5f1) and the whole sign-off was run again on
the same build, and gave the project's first SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 2680 s
    SIGNOFF PASS slc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision 2's whole run ended ``SIGNOFF FAIL slc_slice_r2 (not signed off): 26
passed; failed: ir; open: slack, electrical``. Its drop was 1.59%, within
the limit, so ir failed only on the pending row ``slc_slice_r2:ir``, which
is removed. ``make check-pins`` found 1,522 west, east and south pins
unchanged and 108 north pins in order on the final databases.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Revision 1
     - Revision 2
   * - Setup at SS, TT, FF (func)
     - +0.27, +135.2, +193.4 ps
     - -48.8 ps at SS, 43 endpoints
   * - Hold at FF (func and shift)
     - +9.1 ps
     - +1.6 ps
   * - Slew pins over the limit
     - 0
     - 1 (330 ps at ``wire42067/A``)
   * - Static IR drop
     - 1.59% (11.1 mV)
     - 1.59% (11.1 mV)
   * - Port-register skew, clock slew at TT
     - 33.1 ps, 57.4 ps
     - 34.5 ps, 46.8 ps
   * - Skew over every clk sink, SS, TT, FF (own check)
     - 61.9, 57.8, 61.5 ps
     - 64.6, 52.3, 51.8 ps
   * - Idle power (own check)
     - 14.4%
     - 13.5%
   * - DRC windows, rules beyond a stock block's
     - 173 of 864, none
     - 154 of 768, none

Revision 1's drop fell from 1.74% (run L) to 1.59%, and revision 2's from
2.012% to 1.59%, with the root buffers on the grid. Revision 2's worst
setup path now starts at ``u_data_banks.bg_capture0_reg`` and runs through
the bank selects and the three AO221 bank links, as in runs L and N. Its
launching registers sit behind the data banks' balancing buffers, and the
ECO stage may clock them at most 70 ps before the latest clock pin, since
the skew target is 80 ps. Three ECO designs (runs L, N and O) have now
missed it, by 54.7, 50.0 (flow) and 48.8 ps.

Not run: one ``make signoff`` in one go from an empty build folder. The
steps above took about seven hours of the machine, longer than a session
leaves for it.
