Runs
====

Each row is one flow run of ``slc_slice``. Timing is setup at SS in func with
ideal clocks before the tree, and hold at FF after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Synthesis, 32 entries
     - 5fed650
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 10,612
     - `first_synthesis <first_synthesis.rst>`_
   * - Synthesis, 24 entries
     - 6d160b9
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 9,471
     - `first_synthesis <first_synthesis.rst>`_
   * - Placement 1, 32 entries
     - 5fed650
     - detailed placement and a global route
     - -553.9
     - -2,544
     - not run
     - 0
     - not routed
     - 41,241 (with macros)
     - `placed_timing <placed_timing.rst>`_
   * - Placement 2, 32 entries
     - 6d160b9 with 32 entries
     - detailed placement
     - -526.4
     - -2,457
     - not run
     - not routed
     - not routed
     - 41,239 (with macros)
     - `placed_timing <placed_timing.rst>`_
   * - Placement 3, 24 entries
     - 09bc1db
     - detailed placement
     - -230.1
     - -877
     - not run
     - not routed
     - not routed
     - 39,842 (with macros)
     - `placed_timing <placed_timing.rst>`_

   * - Placement 4
     - 8d6a184
     - detailed placement
     - -247.7
     - -132
     - not run
     - not routed
     - not routed
     - 40,412 (with macros)
     - `placed_timing <placed_timing.rst>`_
   * - Placement 5
     - 6348d7a
     - detailed placement
     - -28.2
     - -5.1
     - not run
     - not routed
     - not routed
     - 41,094 (with macros)
     - `placed_timing <placed_timing.rst>`_

   * - Clock tree and global route
     - 6602e89 RTL, flow of 9c81b4d
     - global route (0 overflow, clock nets detoured)
     - -684.8
     - not recorded
     - -537.7 at SS before repair
     - 0
     - not routed
     - 41,844 (with macros, after the tree)
     - `clock_tree <clock_tree.rst>`_

   * - Clock tree and global route
     - 6348d7a RTL, flow of 9c81b4d
     - global route (0 overflow, clock nets detoured; stopped before writing)
     - -794.6
     - -607
     - -743.4 at SS before repair
     - 0
     - not routed
     - not recorded
     - `clock_tree <clock_tree.rst>`_

   * - Placement 6, stitched
     - e94895d
     - detailed placement
     - -44.6
     - -0.4
     - not run
     - not routed
     - not routed
     - 40,204 (with macros)
     - `placed_timing <placed_timing.rst>`_

   * - A, clock tree and global route
     - ff43e44 RTL, flow of 98d2c42
     - global route stopped at extra iteration 25 of 50
     - -508.4 after the tree
     - -248.5
     - +5.6 at SS, -2.8 at FF after the tree
     - not finished
     - not routed
     - not recorded
     - `gate_enables <gate_enables.rst>`_, `first_pass <first_pass.rst>`_

   * - B, clock tree
     - 7dac099
     - clock tree
     - -308.4 after the tree
     - -21.0
     - +8.4 at SS, -0.8 at FF
     - not routed
     - not routed
     - 42,396 (with macros, after the tree)
     - `gate_enables <gate_enables.rst>`_

   * - C, first pass
     - 0d84d3d RTL, later route and ECO stages
     - final database; ECO still routing at landing
     - -525.9
     - -267.7
     - -187.2 at SS, -203.4 at FF
     - 0
     - 5 router markers
     - not recorded
     - `first_pass <first_pass.rst>`_

   * - D, frozen RTL
     - b00b8e9 RTL, later route and ECO stages
     - GDS (ECO skipped), whole sign-off
     - -434.4
     - -221.5
     - -226.6 at SS, -151.2 at FF
     - 0
     - 4 router markers; kit deck clean
     - 42,235 (with macros, final)
     - `first_pass <first_pass.rst>`_

   * - E, frozen outline
     - 7a9642d
     - GDS (ECO skipped), whole sign-off
     - -170.9
     - -51.1
     - -121.4 at SS, -116.9 at FF
     - 0
     - 0 router markers
     - 42,686 (with macros, after global route)
     - `second_pass <second_pass.rst>`_

   * - W output stage
     - 7a9642d with the W output stage
     - clock tree
     - -41.0 placed, -129.6 after the tree
     - -0.65, -16.8
     - +6.8 at SS, -3.1 at FF
     - not routed
     - not routed
     - 42,262 (with macros, after the tree)
     - `w_channel <w_channel.rst>`_

   * - AW slots
     - 5133b9b with the AW slots
     - clock tree
     - -70.6 placed, -104.3 after the tree
     - -2.25, -8.99
     - +10.2 at SS, -9.9 at FF
     - not routed
     - not routed
     - 42,320 (with macros, after the tree)
     - `aw_channel <aw_channel.rst>`_

   * - F, clock distribution by tiles
     - 5133b9b RTL; tree c476a45, global route 007bf47, route and GDS
       4a88dc7
     - GDS (ECO skipped), views, sign-off by check group
     - -121.4
     - -12.6
     - +23.9 at SS, -11.4 at FF
     - 0
     - 0 router markers (second route; the first stalled at 111 to 141)
     - 42,460 (with macros, after global route)
     - `clock_tiles <clock_tiles.rst>`_

   * - Revision 2
     - 6aa343c
     - global route
     - -72.4 placed, -110.0 after the tree
     - -1.64, -11.5
     - -12.5 at SS, -17.6 at FF after the tree
     - 0 (30.7% usage)
     - not routed
     - 40,233 (with macros, placed)
     - `revision2 <revision2.rst>`_

   * - G, ungated buffers and BUFx2 chains
     - e766c13
     - final database, ECO routing when the machine was replaced; databases
       and logs lost
     - -105.4
     - -11.8
     - +11.3 at SS, -0.2 at FF
     - 0
     - 0 router violations
     - not recorded
     - `idle_power <idle_power.rst>`_

   * - G, revision 2
     - e766c13
     - global route
     - -133.4 on the global routes
     - -27.1
     - +20.3 at SS, +19.5 at FF on the global routes
     - 0
     - not routed
     - not recorded
     - `idle_power <idle_power.rst>`_

   * - H, register file gated, tap nets without trees
     - 0aa3b7a
     - GDS with the ECO stage, views, whole sign-off
     - -196.2
     - -16.6
     - +18.0 at SS, +0.9 at FF
     - 0
     - 0 router violations
     - 42,857 (with macros, final)
     - `idle_power <idle_power.rst>`_

   * - H, revision 2
     - 0aa3b7a
     - GDS with the ECO stage stopped (views unpatched)
     - -117.2 (flow report, extracted)
     - -8.0
     - +16.1 at SS, +2.2 at FF
     - 0
     - 0 router violations
     - 40,278 (with macros, placed)
     - `revision2 <revision2.rst>`_

   * - I, AXI handshake registers held, read data and stage 2 row select
     - 9adcdeb
     - tree stage, stopped to start run J
     - -75.0 placed
     - -0.55 placed
     - not reached
     - not routed
     - not routed
     - 40,804 (with macros, global placement)
     - `setup_paths <setup_paths.rst>`_

   * - J, as I with the tag arrays' M7 pairs (``make signoff``)
     - 90e6867, ECO stage and later f21e1a3
     - GDS with the ECO stage, views, own checks, sign-off slack,
       electrical, ir and clocks
     - -46.3 (flow); -40.3 at SS (sign-off)
     - -0.19
     - +27.0 at SS, -0.9 at FF
     - 0
     - 0 router violations
     - 42,979 (with macros, final)
     - `setup_paths <setup_paths.rst>`_

   * - J, revision 2
     - 90e6867, ECO stage and later f21e1a3
     - GDS with the ECO stage, views, own checks, sign-off slack and
       electrical
     - -171.1 (flow and sign-off)
     - -1.9 (sign-off)
     - +10.9 at SS, +6.2 at FF (flow)
     - 0
     - 1 router violation (M2 spacing)
     - 43,123 (with macros, final)
     - `setup_paths <setup_paths.rst>`_

   * - K, ECO stage on estimated nets, two passes
     - 60f03e8 (finished layouts of run J)
     - ECO stage of both revisions; revision 1's sign-off stopped (out of
       memory) after LVS failed on 17 short wire ends
     - 0.0 (flow, extracted)
     - 0.0
     - +38.9 at SS, +5.6 at FF
     - 0
     - 0 router violations (flow)
     - 42,990 (with macros, placed, own check)
     - `eco_estimates <eco_estimates.rst>`_, `gds_wire_ends <gds_wire_ends.rst>`_

   * - K, revision 2
     - 60f03e8 (finished layouts of run J)
     - ECO stage
     - -54.7 (flow, extracted)
     - -0.42
     - +9.6 at SS, +6.5 at FF
     - 0
     - 0 router violations (flow)
     - 43,134 (with macros, placed, own check)
     - `eco_estimates <eco_estimates.rst>`_

   * - L, ``make signoff`` on run K's ECO stages
     - c122a35
     - GDS again, views, whole sign-off, own checks, kept pins
     - +0.005 at SS (sign-off)
     - 0.0
     - +5.6 at FF (sign-off)
     - 0
     - 59,021 in the sign-off's routing check, 5 DRC rules failed
     - 42,990 (with macros, placed, own check)
     - `eco_estimates <eco_estimates.rst>`_

   * - L, revision 2
     - c122a35
     - GDS again, views, whole sign-off, own checks
     - -54.7 at SS (sign-off)
     - -0.42
     - +6.5 at FF (sign-off)
     - 0
     - 62,644 in the sign-off's routing check, DRC failed
     - 43,134 (with macros, placed, own check)
     - `eco_estimates <eco_estimates.rst>`_

   * - M, ECO passes in sessions of their own
     - 1305050 without the padding of resized cells (finished layouts of
       run J)
     - ECO stage; three detailed routes of the first pass stopped at
       DRT-1231, views written unpatched
     - not extracted
     - not extracted
     - not extracted
     - 0
     - no route
     - not measured
     - `eco_passes <eco_passes.rst>`_

   * - M, revision 2
     - as above
     - ECO stage up to its detailed route, cut off by the end of the session
     - 0.0 (estimate before routing)
     - not extracted
     - +5.9 at FF (estimate before routing)
     - 0
     - no route
     - not measured
     - `eco_passes <eco_passes.rst>`_

   * - N, from an empty build folder
     - fd93816 to the finished layout; ECO stage at 6d9f477
     - ECO stage (two passes, stopped in the third); routing and DRC checks
       of the sign-off on pass 2's layout
     - -39.3 finished; -26.9 after pass 1; -134.8 after pass 2 (flow,
       extracted)
     - -0.10 after pass 1; -7.47 after pass 2
     - +6.4 at FF, +27.7 at SS
     - 0
     - 0 in the sign-off's routing check; DRC no rule beyond a stock block's
     - not measured
     - `eco_passes <eco_passes.rst>`_

   * - N, revision 2
     - fd93816 to the finished layout; ECO stage at bdf96dd
     - ECO stage, passes 1 and 2 kept, pass 3 cut off; routing and DRC checks
       of the sign-off on pass 1's layout
     - -105.0 finished; -73.5 after pass 1; -50.0 after pass 2 (flow, extracted)
     - -3.14 finished; -0.85 after pass 1; -0.19 after pass 2
     - +5.1 at FF after pass 2
     - 0
     - 0 in the sign-off's routing check; DRC no rule beyond a stock block's
     - not measured
     - `eco_passes <eco_passes.rst>`_

   * - O, from an empty build folder, root buffers on a grid
     - 22333c0 (flow); sign-off at 2bdb5f1
     - whole sign-off twice, own checks: SIGNOFF PASS on the second
     - +0.27 at SS (sign-off); -51.5 finished, +0.3 after three ECO passes
       (flow)
     - 0.0
     - +9.1 at FF (sign-off)
     - 0
     - 0 in the sign-off's routing check; DRC no rule beyond a stock block's
     - 43,069 (with macros, placed, own check)
     - `run_o <run_o.rst>`_

   * - O, revision 2
     - as above
     - whole sign-off, own checks, kept pins: open slack and electrical
     - -48.8 at SS (sign-off); -95.9 finished (flow)
     - -0.69
     - +1.6 at FF (sign-off)
     - 0
     - 0 in the sign-off's routing check; DRC no rule beyond a stock block's
     - 43,161 (with macros, placed, own check)
     - `run_o <run_o.rst>`_

   * - P, ECO with useful skew at both ends, on run O's finished layouts
     - 24ee222 (ECO; earlier stages as run O)
     - whole sign-off, own checks: SIGNOFF PASS
     - +0.11 at SS (sign-off); -51.5 finished, +0.1 after two ECO passes
       (flow)
     - 0.0
     - +9.2 at FF (sign-off)
     - 0
     - 0 in the sign-off's routing check; DRC no rule beyond a stock block's
     - 43,069 (with macros, placed, own check)
     - `run_p <run_p.rst>`_

   * - P, revision 2
     - as above
     - whole sign-off, own checks, kept pins: open slack and electrical (SIGNOFF OPEN, 27 passed)
     - -20.0 at SS (sign-off); -95.9 finished (flow)
     - -0.23
     - +4.1 at FF (sign-off)
     - 0
     - 0 in the sign-off's routing check; DRC no rule beyond a stock block's
     - 43,165 (with macros, placed, own check)
     - `run_p <run_p.rst>`_

   * - Q, both revisions from the mended RTL, from an empty build folder
     - cd0f370
     - ECO stage: the recipe kept the finished layout (its first pass made setup worse); second and third passes by hand; no sign-off
     - -66.6 finished; -72.8 after the first pass; -11.0 and -4.1 after the second and third passes by hand (flow)
     - -0.08 (flow, second pass)
     - +5.5 at FF (flow, second pass)
     - 0
     - 0 router violations after the second pass; no DRC run
     - not measured
     - `run_q <run_q.rst>`_

   * - Q, revision 2
     - as above
     - ECO stage, first pass routing (not finished)
     - -91.1 finished (flow)
     - -2.45
     - -9.6 at FF (flow, finished)
     - 0
     - not measured
     - not measured
     - `run_q <run_q.rst>`_

   * - R, ECO stage again on run Q's finished layouts, revision 1
     - 39a86aa
     - sign-off (FAIL only on two stale pending rows; slack and electrical items all pass)
     - +0.07 at SS
     - 0
     - +5.5 at FF
     - 0
     - 0 in the sign-off's routing check; DRC pass
     - 16,387 (standard cells)
     - `run_r <run_r.rst>`_

   * - R, revision 2
     - 39a86aa
     - GDS and views (ECO pass 2 kept); no sign-off
     - -24.2 (flow)
     - -0.29
     - +6.4 at FF (flow)
     - 0
     - 0 router violations; no DRC run
     - not measured
     - `run_r <run_r.rst>`_

   * - S, both revisions from an empty result, revision 1
     - dc01e56 (ECO stage and sign-off 83b3213)
     - two ECO passes (pass 2 kept), whole sign-off: SIGNOFF FAIL
     - -28.0
     - -0.27
     - +4.5 at FF
     - 0
     - routing and DRC checks pass
     - 16,754 (cells, sign-off)
     - `run_s <run_s.rst>`_

   * - S, revision 2
     - dc01e56 (ECO stage and sign-off 83b3213)
     - two ECO passes (pass 2 kept), whole sign-off: SIGNOFF FAIL
     - -92.3
     - -4.01
     - +1.7 at FF
     - 0
     - routing and DRC checks pass
     - 16,907 (cells, sign-off)
     - `run_s <run_s.rst>`_

   * - T, grant logic and mapping, revision 1
     - the commit that adds run_t.rst
     - global route (``THREADS=4``)
     - -21.8 (global route)
     - -0.05
     - +19.0 at FF (global route)
     - 0
     - not routed
     - 11,457 (synthesis, without macros)
     - `run_t <run_t.rst>`_

   * - U, revision 1
     - 3a2c564 (flow 6aed72d)
     - two ECO passes, neither kept; no sign-off
     - -66.1 (finished; -20.2 after ECO pass 2)
     - -2.65
     - -6.3 at FF (finished; +0.7 after ECO pass 2)
     - 0
     - 0 router violations
     - not counted
     - `run_u <run_u.rst>`_

   * - U, revision 2
     - 3a2c564 (flow 6aed72d)
     - finished layout; ECO stage stopped in pass 1; no sign-off
     - -133.1 (finished)
     - -15.84
     - -2.3 at SS (finished)
     - 0
     - 0 router violations
     - not counted
     - `run_u <run_u.rst>`_

The placed layout of run 6 is in placed.png, and the final layouts
of run S in routed.png and routed_r2.png (written by ``flow/picture.py``). From run C on, WNS and TNS are setup at SS on the final
extracted parasitics, and hold is at both corners on the same. The W output
stage and AW slots rows give setup at placement and after the tree.
