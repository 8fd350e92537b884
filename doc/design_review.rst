===============
Design review
===============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults they could show with a
failing case. Each finding below has been fixed in the plan, or its reason for
no fix is given, and is covered by a testbench run (``+test=...``), a protocol
model of ``make model`` or a flow run. Findings R14 to R19 came from a later
read of the plan's ordering rules, tracker and reset sequence, after the RTL had
been written, and were each worked through the RTL cycle by cycle. Findings
R20 to R23 came from a read of the changes made during the first pass to GDS:
the unit gates' held enables, the bank read chains, the AXI master's response
count, the AXI pin registers left without clock gates, and the outline at
freeze. That read found the RTL sound in every case it worked through, and
the faults below are in the documents. Findings R24 to R29 came from a read of
the clock distribution by tiles, the trunk and the cloned gates, before its
first routed run. Findings R30 to R36 came from a read of the plan after run F,
with the ungated registers on one buffer a tile, the balancing chains of BUFx2
and revision 2's build.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Cluster 0 takes a line by ReadUnique and writes it. A ReadUnique from
       cluster 1 snoops the new data back but is answered with memory's stale
       copy. A CleanUnique that invalidated a dirty SLC copy lost data the same
       way.
     - High
     - Snooped dirty data is forwarded as CompData UD_PD with no AXI read. A
       dirty SLC copy that is invalidated, and dirty data that the SLC cannot
       keep, are written to memory.
     - ``races``, message model
   * - R2
     - A ReadShared miss was answered UC and filled the SLC. The cluster then
       wrote the line, a filter eviction sent the new data to memory, and a
       later ReadShared hit the stale SLC copy.
     - High
     - A ReadShared that fills is answered SC. UC is given only when the line
       is neither filled nor held by another cluster.
     - ``races``, message model
   * - R3
     - With fixed request and rewrite phases, a hit that arrived in the
       rewrite phase issued a cycle late and showed beat 0 in cycle 7, so the
       planned spare cycle did not exist.
     - High
     - The queue issues in any cycle except the first and third after an
       issue. The worst case is cycle 7, and cycles 1 to 5 must close as
       tabled.
     - ``latency`` (``hit_latency_cycles`` at most 7), pipeline model
   * - R4
     - A same-line request at the queue head stalled every request behind it
       for a whole miss, and reserving a writeback buffer at issue tied hit
       throughput to four buffers held until B.
     - High
     - A matching request takes its own entry, waits for the entries on its
       line (R15), and is replayed when they have retired. Line addresses
       stay in the tracker until B, writeback buffers hold data only, and no
       buffer is reserved at issue.
     - ``races``, ``random``, pipeline model
   * - R5
     - A filling read retired on CompAck before its bank write, so a new
       request hit the tag and read the old line's data.
     - High
     - An entry that fills the SLC retires on the later of CompAck and its
       bank write. Snooped dirty data written into the SLC is treated alike.
     - ``races`` (hits keep a bank busy while a fill waits, then the line is
       read again), pipeline model
   * - R6
     - With a zero partition mask or every way locked, WriteBackFull data went
       to a fill buffer with no path to memory, and after four such writes
       RXDAT and AXI R stalled.
     - High
     - Such data goes to a writeback buffer named before CompDBIDResp, and
       then to AXI W. RXDAT can write a fill buffer and a writeback buffer in
       the same cycle.
     - ``masks``
   * - R7
     - A filter eviction snooped a cluster's dirty line while its
       WriteBackFull was in flight. The CopyBackWrData then came with state I
       and was filled into the SLC as dirty, later overwriting memory.
     - High
     - Write data is discarded after CompDBIDResp when the requester is no
       longer recorded as a holder or the data comes with state I.
     - ``races``, message model
   * - R8
     - With TXDAT credits at zero, beat 0 of a hit waited in the output
       register and the next hit overwrote it.
     - High
     - A read issues only if the credits held, less the beats promised to
       reads in flight, cover its two beats. The crosspoint must grant at least
       ten TXDAT credits for 30 GB/s.
     - ``credits``, ``workload`` at ten credits
   * - R9
     - A reset of ``rst_n`` alone left the link partners' credits,
       outstanding AXI IDs and W beats behind, to be misread after release.
     - High
     - ``rst_n`` is also the reset of the CHI link partner and of the memory
       controller's AXI port, and the testbench resets its models with it.
     - ``reset_main``
   * - R10
     - ``rst_n`` alone dropped ``cfg_ack`` while ``cfg_req`` was high, so the
       access was performed twice, and ``reg_rst_n`` alone let an access
       through while the port was in reset.
     - High
     - The handshake state is kept in the ``reg_clk`` half, and ``cfg_ack``
       is cleared only after ``cfg_req`` falls. No access is performed during
       ``reg_rst_n``, and a request pending across ``rst_n`` is performed once
       after release.
     - ``reset_main``, ``reset_reg``, ``registers``
   * - R11
     - The cycle-1 address match reached the writeback buffer addresses in the
       east strip, over 450 um there and back, and missed by up to 66 ps at SS.
     - High
     - Addresses stay in tracker entries (R4), so the match covers the entries
       and the two victim registers, all west of the arrays.
     - Placed timing of the cycle-1 paths at SS
   * - R12
     - A 2 by 2 block of tag macros put the pins of the east pair against the
       obstruction of the west pair.
     - Medium
     - The four tag macros stand in one column under the filter macro, pins
       facing the channel, 179.0 um tall with a row between the tag macros,
       which the revision 2 core (231.12 um) still clears by 52.1 um.
     - Floorplan check
   * - R13
     - Choosing ``TRACKER_ENTRIES`` from a cell count could push it to 48 and
       lengthen the cycle-1 match, and the count left out SRAM hold padding.
     - Medium
     - Partly adopted. The entries are still set after the first synthesis to
       land nearest the planned size, because the requirements ask for it.
       Cycle 1 must close at the chosen size, and the routed count carries
       5,000 to 13,000 hold buffers on top.
     - First synthesis count, placed timing of cycle 1
   * - R14
     - Cluster A's ReadUnique of a line awaits CompAck while B's ReadShared of
       it waits behind it. C's request evicts the line from the filter, and the
       eviction waits for A's entry. When that retires, B's request is
       replayed, finds no filter entry and reads memory without a snoop,
       although A may have written the line. A dirty SLC victim of the line
       lets the AXI read pass its write in the same way.
     - High
     - Already handled by the RTL, whose replays were matched against evictions.
       Kept with the wait vector: a replay is matched only against evictions
       and waits for them, and an eviction waits only for issued entries
       (plan rules 3 and 6).
     - ``review`` (``+test=review``), ``races``, pipeline model
   * - R15
     - Two ReadShared of a line are answered SC and await CompAck, the second
       having passed the first. A ReadUnique waits behind the younger only,
       which acknowledges first, so its SnpUnique reaches the older requester
       before its CompData and that cluster keeps a stale shared copy. A
       filter eviction that waits for one of the two has the same fault.
     - High
     - Already handled by the RTL, whose replays were matched again against
       every issued entry. Replaced, to shorten cycle 1, by a wait vector with
       a bit for every entry on the line, so a request or eviction starts only
       when all of them have retired (plan rules 2, 4 and 6).
     - ``review`` (``+test=review``), ``races``, pipeline model
   * - R16
     - A WriteBackFull allocates a way, and the plan writes the line's valid
       tag at *t*\ +3. Its data then arrives with state I and is discarded, so
       the way holds another line's data under this tag, and a later
       ReadShared hits it. A snooped ReadShared that gets clean data and does
       not fill leaves the same false tag.
     - High
     - Already handled by the RTL, not by the plan. A way allocated for write
       data or a snooped fill is written invalid at *t*\ +3, stays locked, and
       is made valid by an install pass after its bank write. Discarded or
       clean data leaves it invalid. The plan now says so.
     - ``review`` (``+test=review``), ``masks``
   * - R17
     - A ReadUnique hit whose line another cluster holds has fixed TXDAT
       slots before the SnpUnique answer, no buffer to wait in, and a tag
       already invalidated, so another request can refill the way before the
       data is read.
     - High
     - Already handled by the RTL: the hit's fixed-slot beats are suppressed,
       its way is locked until the line has been read into a fill buffer, and
       CompData is sent from the buffer after the last snoop answer (plan rule
       7).
     - ``review`` (``+test=review``)
   * - R18
     - Misses were held to about five in flight by TXDAT credit promises and
       to four by fill buffers taken before AR, so miss bandwidth did not grow
       with tracker entries. Taking a buffer at the first R beat instead could
       hang when AXI interleaves the first beats of five IDs.
     - High
     - Fixed. A miss releases its credit promise in cycle 3 (already built).
       Every read now uses ARID 0, so R bursts return in order and
       uninterleaved, a read takes its fill buffer at its first R beat, two
       free buffers are held for the next bursts and ``axi_rready`` is raised
       only against them, and a snoop frees its unused buffer before its AR.
       Found while testing this: CompData from a buffer waited for four free
       credits and hung with two or three, and now starts with two.
     - ``review`` (``+test=review``), ``random``, ``credits``
   * - R19
     - The tag and filter SRAMs are not cleared by reset, so random rows give
       false hits and random dirty victims at power-up, and a fill in flight
       across ``rst_n`` leaves a valid tag over old data. A cluster that keeps
       a dirty line across ``rst_n`` later has its WriteBackFull discarded.
     - High
     - Already handled by the RTL: after ``rst_n`` every tag and filter row is
       cleared, over 256 cycles, before any request issues. The specification
       now states that SLC contents are lost and that cluster caches must be
       flushed or invalidated before traffic resumes.
     - ``review`` (``+test=review``), ``reset_main``
   * - R20
     - The interface allowed inbound ``flitpend`` and ``flitv`` to rise in the
       same cycle. With the slice idle, the link's gate is then still closed
       when the first flit arrives, and the flit and its credit are lost.
     - Low
     - The interface now requires ``flitpend`` in the cycle before every
       inbound ``flitv``, as the bench's mesh model already drives it.
     - every run (mesh model)
   * - R21
     - The plan counted 1,024 data wires over each bank column boundary, but
       the RXDAT beat from the CHI link to the line buffers, which are placed
       east of the arrays, crosses every boundary too.
     - Low
     - The plan now counts 1,280 wires, against up to 1,792 before the chains.
     - side global route in ``runs/bank_buses.rst``
   * - R22
     - The floorplan section gave an east strip of 18 um and a north band of
       66 um, and placed the line buffers both north and east of the arrays.
     - Low
     - Corrected to 17 um and 89 um at freeze (62 um in revision 2), with the
       line buffers east of the arrays, where placement puts them.
     - ``make check-floorplan``
   * - R23
     - The RTL freeze cited run D's placed area before any run record held it.
     - Low
     - ``runs/first_pass.rst`` records run D's placement.
     - run D
   * - R24
     - The 60 ps spread aimed for on the global routes plus the 47 ps that
       extraction added in run E exceeds the 80 ps limit, and branches from the
       hub share only three stages, so 5% OCV on the other 350 to 500 ps of
       clock path adds 35 to 50 ps between sinks in different tiles.
     - High
     - Skew is defined as the spread of nominal arrivals over register and
       array clock pins, which the own check measures; OCV is carried by the
       setup and hold checks with their common-path credit. The extraction
       shift of this structure is measured on its first routed run and the
       target on the global routes is set from it.
     - run F (global route and final), ``make checks`` skew
   * - R25
     - Bank gates are cloned at the head of tile trees. If their lift chains
       stood below them, a bank gate whose enable is a cycle 1 decision (tracker
       allocate) would lead its registers by about 300 ps and cycle 1 would miss
       by 40 ps before wire.
     - High
     - Every lift chain stands ahead of its gate (tap, gate and leaf rounds
       insert ahead of the tap buffer, the gate or the leaf buffer), so a bank
       gate leads its registers by its own subtree only. The plan says so.
     - run F setup after the tree and on the global routes
   * - R26
     - The 450 ps insertion aimed for needs 14 to 21 ps a trunk stage at SS;
       seven trunk stages and a tile tree with two gate levels give about
       550 to 650 ps.
     - Medium
     - The plan states the insertion that the structure gives (about 550 ps
       at SS) and the miss against 450 ps.
     - run F after the tree (529 to 566 ps at SS)
   * - R27
     - The plan constrained only the held address and data between the two
       clocks. Without an exception the synchronizers' first stages would be
       timed between edges 133 ps apart, and hold on the held buses would be
       checked at 0 ps.
     - Medium
     - The constraints already bound every path between the clocks by one
       ``clk`` period with no hold check; the plan now says so.
     - ``constraints/common.sdc``, sign-off crossings and slack
   * - R28
     - The port budgets assumed the port register is clocked exactly at the
       reference, leaving out its 53.3 ps allowance and the derate on its
       clock path.
     - Low
     - The plan states that port delays count from the mean arrival and gives
       the budgets left after both (about 365 ps AXI, 525 ps CHI).
     - sign-off clocks and slack
   * - R29
     - An array buffer hung on a leaf net would arrive one stage after the
       registers of that leaf and set the latest sink in ten tiles.
     - Low
     - The array buffer is fed from the net that drives the nearest leaf
       buffer, in place of a leaf buffer; the plan says so. Where a gate drives
       only its array, the gate feeds the buffer and the gate rounds lift it.
     - run F, ``reports/cts.rpt`` array clock buffers
   * - R30
     - The plan aims for a spread of 60 ps on the global routes, but run E's
       extraction added 47 ps, which would end at 107 ps against the 80 ps
       limit.
     - High
     - The 47 ps came from the earlier tree, whose leaves were balanced for
       M5 and routed on M2 and M3. The shift of the tile structure is
       measured on its own routed runs: run G moved from 50 to 67 ps at SS
       and from 38 to 59 ps at FF between its global routes and extraction.
     - run G final report; ``make checks`` skew on run H
   * - R31
     - Yosys clock gates below the unit gates take the RTL's own enables,
       some of which are cycle 1 decisions (a tracker allocation). Cloned at
       the head of a tile tree, such a gate sees its clock one subtree early,
       and its enable path has that much less time.
     - High
     - No structural fix. The enable pins of every clock gate are timed
       endpoints at each stage and in the sign-off, and are repaired with
       the rest.
     - sign-off slack, setup at SS in func
   * - R32
     - Nothing in the plan shows that idle power reaches 15%. The trunk, the
       trees on the tap nets, the ungated registers and the chains ahead of
       the gates all toggle while idle.
     - High
     - Run G's estimate after the tree was 18.1%. The tap nets now get no
       tree, and the register file, whose 454 flops reset with priority over
       their writes and were clocked every cycle, is moved below clock gates
       in synthesis.
     - ``runs/idle_power.rst``; ``make checks`` idle power on run H
   * - R33
     - Revision 2 was stitched from revision 1's listing as stitched, but
       revision 1's tree stage relinks every chain by leaf, so revision 1's
       final netlist has other scan inputs and revision 2's frozen logic
       check fails.
     - High
     - Revision 1's tree stage writes the listing after its reorder, and
       revision 2's tree stage keeps the listed order.
     - sign-off of ``slc_slice_r2``, frozen logic
   * - R34
     - Chains are sized from SS arrivals only. At FF a chain of BUFx2 scales
       differently from the trunk and the tile trees, so the FF spread is left
       to chance.
     - Medium
     - The skew limit is checked at SS, TT and FF. Run G's extracted spread
       was 59 ps at FF, against 67 ps at SS.
     - ``make checks`` skew at each corner
   * - R35
     - The hold margins are derived from the shift of the worst slack, but
       single endpoints moved further than the worst slack did.
     - Medium
     - The ECO stage repairs hold at SS and FF on the extracted parasitics,
       which catches the endpoints that moved further than the margin.
     - ``reports/eco.rpt``; sign-off slack, hold
   * - R36
     - In shift, ``scan_en`` reaches the SE pins of the ``reg_clk`` flops,
       and nothing in the plan shows that hold is checked there.
     - Low
     - The exceptions in ``constraints/`` name registers, not clocks, so the
       paths from ``scan_en`` to every SE pin are timed with hold in shift.
     - sign-off slack in shift

The outline at 50% and 56%, the pin counts and pitch, the port budgets, cycles
2 to 5 with 80 ps skew, routing over the macros on M6, idle power, leakage at
35% SLVT and the grid IR drop with M9 straps at most 40 um apart were
recomputed and close. The IR drop inside the macros could not be checked,
because the plan does not fix the M5 to M7 strap pitch.
