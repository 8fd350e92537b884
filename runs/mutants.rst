Survivors of the mutant draw
============================

The sign-off's mutant check draws 30 mutants over the whole slice and 20 more
in its control logic, and counts one as caught when a bench run fails or
hangs with it. Most survivors sit in the tracker, whose per-entry logic is
unrolled into 24 copies, so that each tracker mutant changes a single entry.
The check was run on the working tree of commit cd0f370, once as committed and
once with the review case ``readout_across_tracker`` added to the bench
(``signoff run signoff/slc_slice.toml --only lock,design,bench,coverage,mutants``,
4 cores). Both runs drew the same mutants into the same mutated netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - cd0f370
     - with ``readout_across_tracker``
   * - Full draw caught
     - 28 of 30 (93.3 %)
     - 28 of 30 (93.3 %)
   * - Control draw caught
     - 15 of 20 (75 %)
     - 16 of 20 (80 %)
   * - Lines and branches covered
     - 99.88 % and 99.85 %
     - 99.88 % and 99.85 %
   * - ``review`` run, simulated time
     - 58 us
     - 68 us
   * - ``review`` run, wall time (median of five, side by side)
     - 0.58 s
     - 0.79 s
   * - 12 runs, wall time in the bench check
     - 2.86 s
     - 1.89 s

The bench check's wall time follows the load of the machine more than the
bench, so the side-by-side figure is the one to compare. The second run
reports::

    PASS  mutants      2 of 2 items passed, 505 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Survivors
---------

Seven mutants survived on cd0f370 as committed. Mutants 91, 101, 102 and 108
are mutants 91, 99, 100 and 106 of the draw of commit 3cc043b, on the same
tracker entries, with line numbers that moved with the RTL. Mutant 109 of that
draw is no longer drawn. From ``mutants/mutants.csv``::

    23,all,survived,,"rtl/tracker.sv:1489: u_tracker.wb_request[19] stuck at 0 in 'fill_request[i] && wb_request[i]', in the logic of u_tracker.pair_request"
    24,all,survived,,"rtl/tracker.sv:1474: u_tracker.readout_todo[1] stuck at 1 in '!readout_todo[i]', in the logic of u_tracker.wb_done"
    91,control,survived,,"rtl/tracker.sv:1621: 'issue_lookup && issue_entry == EB'(i)' stuck at 0 as the condition of 'if (issue_lookup && issue_entry == EB'(i)) begin', in the logic of u_tracker.ar_todo"
    95,control,survived,,"rtl/tracker.sv:1890: 'read_entry == EB'(i)' inverted, in the logic of u_tracker.readout_busy"
    101,control,survived,,"rtl/tracker.sv:1623: u_tracker.issue_new stuck at 1 as the condition of 'if (issue_new) begin', in the logic of u_tracker.write_wait"
    102,control,survived,,"rtl/tracker.sv:1877: bit 0 of a constant inverted in 'if (fill_write_todo[i]) begin', in the logic of u_tracker.readout_busy"
    108,control,survived,,rtl/slc_slice.sv:408: axi_master_enable stuck at 1

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Mutant
     - Entry
     - Change
     - Run for this draw
     - Outcome
   * - 23
     - 19
     - fill and writeback buffers taken one at a time
     - hand copy and pins, 66 runs
     - pins differ in 31 runs, only in timing. Survives.
   * - 24
     - 1
     - writeback buffer kept until the entry retires
     - hand copy and pins, 66 runs
     - pins differ in 6 runs, only in timing. Survives.
   * - 95
     - 19
     - bank read beats of other entries taken as the entry's own
     - hand copy, pins, new review case
     - caught by ``readout_across_tracker``
   * - 91
     - 14
     - ``ar_todo`` kept when a new request takes the entry
     - pins, 66 runs
     - same in every cycle. Survives, equivalent.
   * - 101
     - 21
     - ``write_wait`` also cleared when a waiting request is replayed
     - pins, 66 runs
     - same in every cycle. Survives, equivalent.
   * - 102
     - 2
     - ``readout_busy`` not set when a readout starts
     - pins, 66 runs
     - one Comp 3 cycles early in 5 runs. Survives, allowed by the interface.
   * - 108
     -
     - ``axi_master`` clock never stopped
     - pins, 66 runs
     - same in every cycle. Survives, idle power only.

Method
------

The entry of each tracker mutant was read from the sign-off's mutated netlist
(``mutants/mutated.v``), in which ``+signoff_mutant=N`` turns on mutant N and
any number outside the draw turns none on. Mutant 23 masks bit 19 of
``wb_request`` at the input of ``pair_request[19]``, mutant 24 forces bit 1 of
``readout_todo`` at the input of ``wb_done[1]``, and mutant 95 inverts the
comparison of ``read_entry`` with 19.

The bench was built with Verilator as the sign-off builds it, around the
mutated netlist and around the RTL, with a scratch copy of the bench that
records the pins at every ``clk`` edge: every valid, ready, ``lcrdv`` and
``flitpend`` bit, and the payload of every flit and AXI transfer. Each run had
the sign-off's arguments for a mutant run, and the 66 runs were the 12 of
``design.json`` and 54 more (``random`` with seeds 3 to 40, ``reset_main`` and
``reset_reg`` with seeds 2 to 9). The records of each mutant were compared with
those of the same netlist with no mutant.

Mutants 23, 24 and 95 were also written by hand into scratch copies of
``tracker.sv``, on their entries alone. In all 66 runs the hand copies gave the
same pins as the netlist with the same mutant, except in the first cycle of
the ``review`` run, which comes before reset and holds random power-up values.
A scratch copy of the bench probed the tracker of these copies and of the
unmutated RTL for the counts quoted below.

Mutant 95
---------

In the netlist the inverted comparison is the condition of the whole branch
that takes bank read beats for entry 19, so it moves the entry's beat flags
(``fill_beats``, ``wb_beats``) and ``lock`` as well as ``readout_busy``. The
entry's own readout still writes its buffer, but the entry does not see it
end. The beats of a readout for any other entry are taken as its own.

Two faults follow at the pins. When no other readout comes after the entry's
own, the entry never sends its Comp, CompData or AW, and the transaction
hangs. When another entry's readout ends first, the entry can send CompData, or
write memory, from a buffer that its own readout has not filled yet. Of the 66
runs of the netlist, 24 fail with the mutant, among them::

    BENCH FAIL 4378000 ps [random seed 5] ReadUnique  s:0000104940 from cluster 2 txnid 14: data differs from the coherent value (16 of 16 words wrong)

On cd0f370 the 12 runs of ``design.json`` pass with the mutant. Entry 19
reads a line out 12 times in them, and the pins change in five of the runs,
but each time another entry's readout follows in time for every check to
pass.

The review case ``readout_across_tracker`` now sweeps the readout across the
tracker. For each depth from 0 to 21 it makes a line dirty in the SLC, issues
that many ReadShareds of other lines and holds their CompAcks, and then sends a
CleanUnique of the dirty line, which reads the SLC copy out for its AXI write.
The held reads take one entry each, so that over the 22 depths the CleanUnique
takes each of the entries 0 to 21, and no other readout runs meanwhile. The
case expects the Comp while the reads are still held, because requests to
other lines are not held up (Slice interface, Ordering), and one AXI write
once all is quiet. With mutant 95 the sign-off's run of ``review`` fails at
depth 19 and stays hung after the CompAcks are let go::

    BENCH FAIL 67141000 ps [review readout_across_tracker] CleanUnique of dirty SLC line  s:000c44df00 unanswered after 1000 cycles, with 19 other reads held at CompAck
    BENCH FAIL 88461000 ps [review readout_across_tracker] CleanUnique of a dirty SLC line after the held reads were let go: traffic did not finish in 20000 cycles (1 requests outstanding, 0 queued, memory quiet 1)

With no mutant on, all 66 runs pass on the RTL and on the mutated netlist.

Mutant 23
---------

An entry that needs both a fill and a writeback buffer is a ReadShared that
snoops the unique holder of its line and has no way to fill. It takes both
buffers in one grant, ahead of single requests, and snoops once it holds them.
With the mutant, entry 19 raises no pair request. It takes each buffer through
the single grants, behind every pair request, and may hold one while it waits
for the other.

The rule against holding one buffer of a pair guards against a stall in which
one entry holds the last fill buffer while every writeback buffer is held by
entries that wait for fill buffers, as the review case
``no_way_snooped_reads`` provokes. That needs at least two entries holding one
buffer of a pair. With the mutant only entry 19 can. Every other holder of a
writeback buffer (a CleanUnique, a filter eviction, a dirty SLC victim, a
write with no way, or an entry given both buffers of a pair) releases it
without waiting for a fill buffer, so the writeback buffers free whatever entry
19 holds. The fill buffers free without further read data (Slice interface,
AXI transfers), so entry 19 always gets the buffer it waits for.

In the 66 runs of the hand copy, entry 19 was given one buffer of a pair 146
times, never more than one entry held one buffer of a pair, and the longest
wait for the other was 333 cycles. The pins are the same in 35 runs. In each
of the other 31 the first change is entry 19's SnpShared, which leaves 3 to
318 cycles later than without the mutant. After that the random traffic
follows other paths, and every run passes all its data, response and ordering
checks. The interface gives latencies only for hits, which use no buffer
(Slice interface, Throughput and latency), and for the register handshake. It
says that a transaction that needs a line buffer waits for one (Slice
interface, Ordering, "Line buffers full"), with no bound on the wait. Mutant 23
changes performance only.

Mutant 24
---------

An entry releases its writeback buffer once its snoops are answered with no
dirty data, unless the buffer still has a readout or an AXI write to serve.
With the mutant, entry 1 keeps such a buffer until it retires, which for a read
or a CleanUnique means until its CompAck. A buffer that is written to memory
still frees through the AW path.

The buffer is held at most until entry 1 retires, and the entry's remaining
work (its AXI read, CompData, Comp and the requester's CompAck) needs no
writeback buffer, while the other three serve the rest of the slice. No input
sequence can make the hold endless. In the 66 runs of the unmutated RTL, entry
1 released a writeback buffer before retiring 253 times, up to 94 cycles
early and 10,016 cycles in all. In the hand copy all four buffers were
busy with another entry asking for one in 36 of the cycles that entry 1 held
its buffer past that point. The pins are the same in 60 of the 66 runs. In each
of the other 6 the first change is a filter eviction's SnpCleanInvalid, which
needs a writeback buffer for a unique holder and leaves 1 to 6 cycles later.
Every run passes. A transaction that needs a line buffer waits for one before
it snoops (Slice interface, Ordering, "Line buffers full"), and no latency is
given for that wait, so mutant 24 changes performance only.

Carried-over analyses
---------------------

The sections below were written for the draw of commit 3cc043b and are carried
over with the new numbers. Their hand copies, their bench runs on those copies
and the property counts in them were not rerun on cd0f370. Only the pin
comparison was rerun, with the mutated netlist of this draw and the bench that
includes ``readout_across_tracker``. It gave the same pins in all 66 runs for
mutants 91, 101 and 108. For mutant 102 it gave one Comp from entry 2 three
cycles early in ``masks``, ``review`` (the CleanUnique at depth 2 of the new
case), and ``random`` seeds 14, 33 and 35, after which the random runs follow
other paths, and every run passes.

Mutant 91
~~~~~~~~~

``ar_todo`` is set only by the lookup result of the request that the entry
holds, and an entry retires only when ``ar_todo`` is clear, because it is part
of the entry's remaining work. A free entry therefore never holds it, and the
clear at issue never changes the register. In the 66 runs on 3cc043b, 84,389
new requests were issued, none of them to an entry with ``ar_todo`` set.

Mutant 101
~~~~~~~~~~

``write_wait`` is set only by the lookup result of a WriteBackFull or
WriteEvictFull. A replayed lookup belongs to a request that was chained at
issue and has had no lookup result yet, and its ``write_wait`` was cleared when
that request took the entry. A request that has had its lookup never waits
again, because a new eviction adds itself only to entries that are waiting or
ready to replay. In the 66 runs on 3cc043b, 34,134 lookups were replayed, none
of them with ``write_wait`` set.

Mutant 102
~~~~~~~~~~

``readout_busy`` holds back CompData from the fill buffer, the release of the
entry's buffers, its retirement, and the Comp of a CleanUnique. All but the
Comp also wait for the readout's beats (``fill_beats``) or for work that
outlasts the readout (``compdata_todo``, ``aw_todo``), so only the Comp is
affected. Of a CleanUnique that hits a dirty SLC line on entry 2, the mutant
sends Comp as soon as the readout of the SLC copy starts, rather than after its
second beat. In ``masks`` (the readout into the third writeback buffer) the
Comp leaves 3 cycles earlier and the AW in the same cycle as before. The pin
records give the cycle, the CHI and AXI valid and ready bits, and the flits::

    unmutated  3378 r100 q1100 s1000 d1000 | 110 01 00 01 110 RSP 0049260802 AW 02 0003789680 0
    mutant 102 3375 r100 q1100 s1000 d1000 | 010 01 00 01 110 RSP 0049260802
               3378 r100 q1000 s1000 d1000 | 110 01 00 01 110 AW 02 0003789680 0

The interface asks only that Comp follow every snoop answer, and it may be
sent before the AXI write of the same transaction completes. The message
model's rule for Comp waits for the snoops alone. Every later request on the
line still waits for the entry until its B response, so the data seen
afterwards does not change. The mutant is therefore a different but allowed
timing, and no check that follows the specification can fail it. In the 66
runs on 3cc043b, 205 readouts started on an entry that still owed its Comp,
and only in ``masks`` did the mutant move one.

With the change on all 24 entries, ``races`` failed on 3cc043b::

    BENCH FAIL 2490000 ps [races] CleanUnique of a dirty SLC line: 0 AXI writes, expected 1

That check counts the AXI write as soon as the CleanUnique has completed,
which the RTL meets because its Comp follows the readout and memory takes the
AW at once. The interface does not require that order, so the check is
stricter than the interface.

Mutant 108
~~~~~~~~~~

The ``axi_master`` gate opens for every request and buffer reservation from
the tracker, for the unit's own busy state, and for the R and B responses that
memory still owes, so a legal response never finds it closed. In the 66 runs
on 3cc043b the gate was closed in 229,298 cycles, and in none of them did an
input or a register that the unit reads have a value that would move its
registers. Only an unsolicited B response, which is an AXI protocol error,
would differ, because the mutant would take it (and count it in ``COUNT7`` if
it carried an error).

The mutant changes activity only:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - ``axi_master`` clock edges, unmutated
     - with mutant 108
   * - ``idle``
     - 3,881
     - 61
     - 3,881
   * - ``workload``
     - 4,576
     - 1,569
     - 4,576
   * - ``races``
     - 10,485
     - 3,179
     - 10,485

The bench cannot see a gated clock, so this shows only in idle power, which
``make checks`` judges on the final layout.

Not checked
-----------

No formal proof was run, and the arguments above rest on the RTL and on the
66 simulated runs. The sign-off's prover leaves every survivor undecided, and
mutants 23, 24 and 102 do change the pins, in timing alone. The new review case
was run on the RTL and on the mutated netlist, but not on the synthesised or
final gate netlists (the gatesim check was not part of these runs). The power
of mutant 108 was not analysed on a netlist.

Weak points of the bench
------------------------

These remain open:

* The ``races`` check on a CleanUnique of a dirty SLC line counts the AXI
  write as soon as the CleanUnique has completed, which is stricter than the
  interface. Counting it once the slice is quiet would be exact.
* ``readout_across_tracker`` reads out SLC copies for CleanUniques on entries
  0 to 21. Readouts into a fill buffer, for a ReadUnique that hits a line with
  other holders, are not swept across the entries, and entries 22 and 23 take
  only evictions.
* No run measures how long a transaction waits for line buffers, so a fault
  that only delays buffer grants or releases on one entry, as mutants 23 and
  24 do, passes the bench.
* The bench cannot see whether a unit's clock is gated, so a gating fault
  passes the bench and the mutant check, and only the idle-power check on the
  layout shows it.

The draw of run T's RTL
-----------------------

Run T's change to the tracker moves its line numbers, so the sign-off draws
other mutants (``runs/run_t.rst``). On that RTL the full draw caught 28 of 30
and the control draw 15 of 20. Survivors 23, 25, 91, 100, 101 and 106 make
the changes of mutants 23, 24, 91, 101, 102 and 108 above. Survivor 109 is
new: ``u_snoop_filter.sf_hit`` stuck at 1 where the filter row is rewritten
for a request that neither reads nor owns the line. From a reading of
``rtl/snoop_filter.sv``, only a WriteBackFull, WriteEvictFull or Evict that
misses the filter reaches that branch, which needs a copyback that crosses
the filter eviction of its line. This was not tried in simulation, and the
mutant has no test yet.

