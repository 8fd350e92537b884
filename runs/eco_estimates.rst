ECO stage on estimated nets (run K)
====================================

Run J's ECO stage made setup worse on both revisions. Revision 1 went from
-24.1 to -46.3 ps at SS and revision 2 from -105.0 to -171.1 ps, although the
stage's own repair reported its paths fixed. The stage reads the finished
layout's extracted parasitics and repairs on them, and its log shows what the
repair did with every net that it created or changed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0051] Resized 185 instances: 108 up, 0 up match, 0 down, 77 VT

No parasitics source was set, so those nets were timed with no wire at all.
Revision 2's worst path after the stage ran through the long-wire buffer
``wire42055``, a BUFx3 that repair_design placed 11 um from the buffer it was
meant to relieve, still driving the whole 140 um net to ``place14957`` and a
write data input of ``u_bank2_half0``::

     2   63.98  283.47   58.60 1318.46 ^ wire42055/Y (BUFx3_ASAP7_75t_L)
     2   40.61  101.82  245.17 1563.63 ^ place14957/Y (BUFx6f_ASAP7_75t_L)

Trials
------

The repairs were tried on run J's finished database of revision 2 in
sessions of their own, without routing. Setting the source to the placement
estimate (``est::set_parasitics_src placement``) keeps the extracted
parasitics of every untouched net and estimates each changed net on its
Steiner tree. The source for global routes instead replaced every extracted
net with its route estimate, and the worst slack moved from -105.0 to
-48.0 ps before any repair, so it was not used. With the placement source the
setup repair reached -24.5 ps and then stopped on::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stop came in a buffer removal, which merges the global routes of the
buffer's two nets, and came at the same move with or without pin swaps. With
buffer removal left out, the repair ended at +0.04 ps in its own estimate,
with 101 cells resized (100 of them swapped to SLVT) and 10 buffers added.

Changes
-------

Commit 60f03e8 changed the stage as follows:

* Every repair estimates the nets it changes on their Steiner trees, and
  the setup repair removes no buffer.
* SLVT cells are allowed in the setup repairs of the ECO stage only.
* A second pass repairs on the first pass's extraction when anything is left.
  It inserts no buffer for setup, so that its wire is not estimated again,
  then legalizes, routes and extracts once more.
* Chain trimming covers every balancing chain, the chains ahead of leaf
  buffers included, and may take a whole chain, but never moves a chain's
  earliest sink before the earliest of all (``doc/plan.rst``, Balancing).
* Detailed routing and the ECO stage take a lock, because one of them takes
  16 to 25 GB, and ``make signoff`` builds the two revisions side by side.

Run K
-----

Run K is ``make signoff THREADS=7 SIGNOFF_FLAGS="--record -j 3"`` at commit
60f03e8 on run J's build folder. Every stage up to the finished layout had the
same inputs as in run J, by its content hash, so the run started at the ECO
stage of each revision. The figures below are the ECO stage's own report
(``reports/eco.rpt``) on extracted parasitics, WNS at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Revision 1
     - Setup WNS (ps)
     - Hold SS / FF (ps)
     - Slew pins
     - Cells added, resized
     - Router violations
   * - Finished layout
     - -24.1 (TNS -0.47 ns)
     - +25.2 / -2.3
     - 21
     - 
     - 0
   * - Run J's ECO stage
     - -46.3
     - +27.0 / -0.9
     - 4
     - 130, 41
     - 0
   * - Run K, pass 1
     - -12.0
     - +26.7 / +4.9
     - 0
     - 151, 32 (25 chain buffers removed)
     - 0
   * - Run K, pass 2
     - 0.0
     - +38.9 / +5.6
     - 0
     - 6, 8
     - 0

Pass 1 estimated +0.6 ps and routed to -12.0 ps, so the first pass's new
nets still came out slower than their Steiner estimates. The second pass
added 6 cells for slew, hold and setup and resized 8, of which 7 were swapped
to SLVT.
The clock spread in the stage's report went from 75 to 76 ps at SS (with the
5% derate) and from 67 to 61 ps at FF.

.. list-table::
   :header-rows: 1

   * - Revision 2
     - Setup WNS (ps)
     - Hold SS / FF (ps)
     - Slew pins
     - Cells added, resized
     - Router violations
   * - Finished layout
     - -105.0 (TNS -3.14 ns)
     - +11.0 / +0.8
     - 116
     - 
     - 0
   * - Run J's ECO stage
     - -171.1 (TNS -1.91 ns)
     - +10.9 / +6.2
     - 61
     - 166, 155
     - 1
   * - Run K, pass 1
     - -88.0
     - +9.8 / +6.5
     - 32
     - 172, 103 (63 chain buffers removed)
     - 0
   * - Run K, pass 2
     - -54.7 (TNS -0.42 ns)
     - +9.6 / +6.5
     - 31
     - 10, 58
     - 0

Revision 2's first pass estimated +0.05 ps and routed to -88.0 ps, and its
second pass estimated +0.02 ps and routed to -54.7 ps. The clock spread in
the stage's report fell from 85 to 63 ps at SS and from 62 to 47 ps at FF,
from the 63 chain buffers removed. The worst path left is the bank read chain
from ``u_data_banks.bg_capture1_reg`` through the three AO221 links between
the bank columns into ``u_line_buffers.fill_rxdat_staged[50]_reg``. Each link
drives 20 to 21 fF of wire at about 100 ps, already on SLVT cells, and the
launching register's clock comes 549 ps after the edge, behind a chain of
eight BUFx2, while the capturing register's comes at 448 ps::

     1   17.76   86.19  104.80 1043.34 v _088761_/Y (AO22x2_ASAP7_75t_SL)
     1   20.10  102.01   95.35 1138.70 v u_data_banks.g_bg_link[1].g_bit[50].u_link/Y (AO221x2_ASAP7_75t_SL)
     1   21.16  107.99   97.52 1236.21 v u_data_banks.g_bg_link[2].g_bit[50].u_link/Y (AO221x2_ASAP7_75t_SL)
     2    1.18   25.14  101.97 1338.19 v u_data_banks.g_bg_link[3].g_bit[50].u_link/Y (AO221x2_ASAP7_75t_L)

The second pass inserts no buffer for setup, so these link wires keep their
length. Slew repair in both passes left 31 pins over the limit. What the
ECO stage does not mend on revision 2 is listed in ``signoff/pending``.

Patches lost
------------

Run L's sign-off then failed both revisions on routing (59,021 and 62,644
markers, most of them minimum area on M2 and corner spacing) and on five or
six DRC rules that run H had passed. The minimum-area patches that the
router adds to its wiring (``RECT`` entries in a net's route) were counted in
each database with the wire decoder of OpenDB:

.. list-table::
   :header-rows: 1

   * - Database
     - Revision 1
     - Revision 2
   * - Run J's routed layout (``route.odb``)
     - 211,736
     - 
   * - Run J's finished layout (``finish.odb``)
     - 211,736
     - 216,504
   * - Run K's final layout, after the ECO stage
     - 0
     - 0

Run H's final DEF, after its ECO stage of one pass, still held 209,993 such
patches. So run K's ECO stage drops every patch of the route, not only those
of the nets that it routes again. A sign-off routing check on run J's
finished layout of revision 1 found 32 corner-spacing markers and no
minimum-area marker in its first six tiles, where run L's final layout had
several thousand in each tile. Single steps were then tried on run J's finished database of revision 1 in a
session of their own. Removing the fill and an incremental global route kept
all 211,736 patches, and an incremental detailed route after one cell was
resized kept 211,734. The loss was then put down to the second detailed
route in the same session. Runs M and N showed that it comes from the
extraction, after which run K's stage wrote its views
(``eco_passes.rst``).
