Run T: the line-buffer grant cone, RTL and mapping
==================================================

Run T tries two changes against the grant cone that failed every path of run
S (``u_tracker.s1_valid`` and ``s1_entry`` to ``fill_busy``, ``wb_busy``,
``fill_index`` and ``has_fill``), each on its own and then both, on revision 1
at ``THREADS=4`` in scratch build folders. The combined change is the RTL
and synthesis script of the commit that adds this record. It was taken to the
global route only, and revision 2 was not built from it.

The changes
-----------

The RTL change keeps the tracker's function and moves logic off the cone:

* ``started`` no longer depends on ``issue_chained``. An entry in s1 is
  either waiting or looking, whichever its chain says, so the condition is
  ``valid && !waiting && !looking && !fresh && !replay_ready && !hold``.
* ``fresh`` is a registered one-hot of the entry issued into s1
  (``s1_fresh``) instead of a compare of ``s1_entry`` with each entry.
* ``fill_grant`` and ``wb_grant`` are each one OR over the entries'
  requests, masked by the other kind's state, instead of an OR over the
  one-hot pick.

The synthesis change balances the AIG for depth before mapping (``&st;
&synch2; &if -g -K 6; &st`` ahead of ``&dch -f; &nf``). ``&nf`` takes each
gate as one unit of delay and its area rounds let every path grow to the
depth of the deepest one. On run S's ABC input, the best delay went from 16
to 14 units, and the mapped area from 6,286 to 6,252 in ABC's units.

Function checks on the RTL change
---------------------------------

``signoff run signoff/slc_slice.toml --only
lock,design,bench,coverage,mutants -j 4`` on the changed RTL::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 556 s

Lines 99.88% and branches 99.85%. The full draw caught 28 of 30 mutants and
the control draw 15 of 20 (16 of 20 on dc01e56). The RTL change moved the
line numbers, so the draw is a new one. Its survivors are 23, 25, 91, 100,
101, 106 and 109. Mutants 23, 25, 91, 100, 101 and 106 make the same changes
as mutants 23, 24, 91, 101, 102 and 108 of ``runs/mutants.rst``. Mutant 109
is new to the draw: ``u_snoop_filter.sf_hit`` stuck at 1 in the branch that
rewrites a filter entry for a request that neither reads nor owns the line.
It has not been analysed and has no test yet. The miss stream gave
10.46 GB/s, as on dc01e56.

Results
-------

Cone worst is the worst setup slack at SS over the D pins of ``fill_busy``,
``wb_busy``, ``fill_index``, ``wb_index``, ``has_fill`` and ``has_wb``, with
placement parasitics and ideal clocks. The failing count is of ``clk``
register endpoints at placement. The tree stage figure is setup at SS from
``reports/cts.rpt``.

.. list-table::
   :header-rows: 1

   * - Build
     - Cone worst (ps)
     - Placement WNS (ps)
     - Failing at placement
     - Tree stage WNS (ps)
     - Global route WNS, TNS
   * - Run S (dc01e56)
     - -25.4 (``fill_busy``)
     - -32.2
     - 43 (0.50 ns)
     - -98.0
     - -107.7 ps, -3.21 ns
   * - RTL change
     - -26.7 (``has_fill``); ``fill_busy`` +120.3
     - -38.1
     - not counted
     - not run
     - not run
   * - Synthesis change
     - -20.0 (``fill_index``)
     - -73.5
     - 105 (2.66 ns)
     - not run
     - not run
   * - Both
     - +36.9 (``fill_index``)
     - -175.9
     - 29 (0.71 ns)
     - -27.9
     - -21.8 ps, -0.05 ns

Either change alone moves the failure within the cone. With both, no path
of the cone fails at placement. The worst placement path of the combined
build was a bank write select (``u_tracker.bg_buffer[0]`` through a
six-level buffer tree to ``u_data_banks.u_bank3_half0`` ``wd_in[163]``, with
a NOR2x1 driving 22 fF at 272 ps slew), which the tree stage's repair mended.
At the global route (``reports/global_route.rpt``)::

    overflow 0
    cells added by hold repair: 1139
    ss  setup wns    -21.8 ps  tns        -52.3 ps  hold wns     42.4 ps  tns        0.0 ps
    ff  setup wns    209.6 ps  tns          0.0 ps  hold wns     19.0 ps  tns        0.0 ps

Run S's revision 1 read -107.7 ps and 3.21 ns at the same stage. The cell
area of the synthesized netlist is 11,456.8 um2, against 11,433.0 um2 for
dc01e56.

Not run: detailed routing and later stages, revision 2, the whole sign-off,
and the bench on the synthesized netlist of the combined change.
