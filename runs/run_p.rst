Run P: useful skew at both ends of the failing paths in the ECO stage
=====================================================================

Run P reran the ECO stage, GDS and views of both revisions on run O's
finished databases, whose stages up to extraction have the same inputs at
this commit, with ``THREADS=7`` each and the two side by side.

Cause
-----

Run O left revision 2 at -48.8 ps of setup at SS after the ECO stage's three
passes. All 43 failing endpoints were ``u_line_buffers.fill_rxdat_staged``
bits, 35 of them launched by ``u_data_banks.bg_capture0_reg``. A read of
run O's final views found two reasons why the ECO's useful skew had left
them alone:

* ``bg_capture0_reg`` was the only sink of its leaf buffer, and the ECO moved
  only registers that shared their leaf, so that no buffer would be left
  without a load.
* Its hold slack out was 32 ps at FF (to the scan input of
  ``u_axi_master.aw_held_id[3]_reg``), and the ECO compared that with the
  step up the tree at SS, 25 ps, less a 10 ps margin. At FF the same step is
  13 ps.

The capture side had room that nothing used. ``fill_rxdat_staged[35]_reg``
was clocked at 528 ps, 39 ps before the latest clock pin, with 127 ps of hold
at its data input and 738 ps of setup at its output::

    u_data_banks.bg_capture0_reg/CLK     528.24
    place17318/Y (BUFx8, 62 loads)        876.21
    g_bg_link[1..3].g_bit[35].u_link      1146.10 1247.79 1311.97
    fill_rxdat_staged[35]_reg/D          1517.30
    fill_rxdat_staged[35]_reg/CLK        1510.61 (next edge)
    slack                                 -48.76

Fix
---

Commit 7829c0d judges the hold slack out of a launching register corner by
corner, lets a register that is alone on its leaf move, and removes the leaf
buffer that it leaves without a load. A register that captures a failing
path takes its clock later through one to three BUFx2 cells placed beside
it, within its hold slack in and its setup slack out, less 10 ps each, and
no later than 70 ps after the earliest clock pin. On run O's final views of
revision 2, with placement estimates for the moved clock nets, the two moves
took the worst setup at SS from -48.8 to -20.8 ps before any repair.

A buffer removed again because its delay overshot left
``sta::worst_slack`` at -739.6 ps, on no path, until the arrivals were
invalidated, so the stage now does that after every such removal and after
the launch moves.

Revision 2's second pass then stopped with ``invalid command name "NULL"``:
the delay buffers of each pass were named from ``clkskew_1``, which the
first pass had already used. Commit 24ee222 skips names that exist. Names in
a first pass are the same as before, so the first passes of this run stand.

Commit 24ee222 was written while revision 1's second pass was running.
OpenROAD reads a script as it runs it, so that session read the end of
``flow/eco.tcl`` at the old offsets in the new file and stopped with
``invalid command name "g.rpt"`` at its last report, after it had copied its
views to ``final/`` (``cmp`` with ``eco/`` found them identical). The
recipe then logged the pass as failed, with the pass before's views
standing, which was wrong, and ran no third pass. The third pass was run by
hand (``ECO_PASS=3``) and found nothing within its reach. Revision 1's first
two passes make no delay buffers before the second and run the same under
both commits, so the stage's stamp was set to the hash of commit 24ee222's
inputs. Revision 2's second and third passes were run by hand at
commit 24ee222, in the recipe's loop.

ECO passes
----------

Figures are the flow's extraction at SS unless named, as ``eco.rpt`` gives
them. "Read" is the next pass's fresh reading of the same views.

.. list-table::
   :header-rows: 1

   * - Revision 1
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Slew pins
     - Launch moves, delay buffers
     - Cells added, resized, removed
     - Router violations
   * - Finished layout
     - -51.5
     - +16.4, +3.5
     - 35
     -
     -
     -
   * - Pass 1, own session
     - -23.0
     - +17.0, +4.4
     - 0
     - 39, 0
     - 224, 21, 24
     - 144 (after a DRT-1231 retry)
   * - Pass 1, read
     - -35.1
     - +31.7, +9.2
     - 0
     -
     -
     -
   * - Pass 2
     - +0.1
     - +31.7, +9.2
     - 0
     - 2, 16
     - 20, 29, 0
     - 0
   * - Pass 3, read
     - +0.1
     - +31.7, +9.2
     - 0
     - nothing within reach
     -
     -

.. list-table::
   :header-rows: 1

   * - Revision 2
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Slew pins
     - Launch moves, delay buffers
     - Cells added, resized, removed
     - Router violations
   * - Finished layout
     - -95.9
     - +8.4, +5.4
     - 144
     -
     -
     -
   * - Pass 1
     - -70.1
     - +8.8, +5.9
     - 8
     - 84, 65
     - 376, 41, 15
     - 0
   * - Pass 2
     - -25.3
     - +8.4, +6.0
     - 5
     - 6, 34
     - 53, 29, 0
     - 0
   * - Pass 3
     - -20.0
     - +8.4, +6.0
     - 5
     - 2, 1
     - 1, 5, 1
     - 0

Revision 2's first pass left a clock gate's enable as its worst path
(-70.1 ps into ``_130169__tile10/ENA``, with 205 ps of slew at the pin), since
the pass starts from the finished database, where ``load_slew23081`` is a
BUFx6f driving 37.5 fF towards the gate 100 um east. The second pass sized
that chain up again, as run O's later passes had done.

What is left
------------

The worst path of revision 2 after pass 2 ran from
``u_data_banks.bg_capture1_reg``, now clocked at 504 ps, 70 ps before the
latest clock pin, through the same select fan-out (a BUFx8 with 62 loads and
51.6 fF, then a BUFx12f at 129 ps) and the three AO221 links, which took 90,
113 and 56 ps, into ``fill_rxdat_staged[50]_reg``::

    u_data_banks.bg_capture1_reg/CLK     503.62
    place17318/Y (BUFx8, 62 loads)        873.82
    place17317/Y (BUFx12f)               1003.23
    g_bg_link[1..3].g_bit[50].u_link      1171.81 1284.52 1340.66
    fill_rxdat_staged[50]_reg/D          1532.25
    slack                                  -25.26

Both ends of these paths now sit at the bounds that the skew target sets,
so what is left is in the data path: the select fan-out across the bank
columns and the bank links. Repair there is buffering, which the later ECO
passes do not do; it belongs in the global-route stage, before the links are
routed.

Sign-off
--------

Each revision was judged by ``make REVISION=N signoff-level
SIGNOFF_FLAGS="--record -j 6"`` (``-j 12`` for revision 2), which found
every stage current and ran the whole sign-off and the own checks side by
side. ``make check-pins`` passed on the two final databases (1,522 west,
east and south pins unchanged, 108 north pins in order).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1
     - Revision 2
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - not signed off (SIGNOFF OPEN): 27 checks passed, slack and electrical open under their pending rows
   * - Setup at SS, TT, FF (func)
     - +0.11, +139.0, +198.4 ps
     - -20.0 ps at SS, 24 endpoints, 0.23 ns in all
   * - Hold at SS, TT, FF (func)
     - +24.3, +23.2, +9.2 ps
     - +11.3, +11.7, +4.1 ps
   * - Slew pins over 320 ps at SS
     - 0
     - 5 (379 ps at ``place21951/A``)
   * - Skew at SS, TT, FF (own check)
     - 62.6, 65.7, 67.0 ps
     - 69.9, 61.5, 57.1 ps
   * - Idle power (own check)
     - 14.4%
     - 13.5%
   * - Static IR drop
     - 1.59% (VSS), 1.49% (VDD)
     - 1.59% (VSS), 1.50% (VDD)

Revision 1's worst setup path at SS ends at a write-data input of
``u_bank0_half0`` (``u_tracker.bg_buffer[0]_reg`` to ``wd_in[56]``). Its
skew rose from 61.9 to 67.0 ps at FF, within the 80 ps target. Revision 2's
five slew pins are the loads of ``net42079``, driven by ``wire42089``, a
BUFx16f that the first pass placed about 50 um west of them, and of
``net42184``. They were 380 ps after the first pass, and the slew repair of the later
passes left them, for a reason that was not found.

Not run: one ``make signoff`` from an empty build folder. The ECO stage was
not run again from its first pass at commit 24ee222; the reasons that its
result stands for that commit are given above.
