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
     - 
   * - ECO stage, three passes
     - 5,705
     - 
   * - GDS and views
     - 330
     - 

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
