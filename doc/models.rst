Protocol and pipeline models
============================

Two Murphi models describe the slice before the RTL of the snoop filter, the
tracker and the request pipeline is written. The message model follows the
CHI and AXI messages between the clusters, the snoop filter, the SLC and
memory. The pipeline model follows the request pipeline cycle by cycle with
its tables, stalls and bypasses. Both are checked exhaustively by rumur at the
smallest size at which requests collide, and each finding below has been
folded back into the model that found it.

Running the models
------------------

``make model`` builds and runs both models from ``model/murphi/``. It installs
the Debian package ``rumur`` when the command is missing, generates the C
verifier with four threads, compiles it with ``-O2 -mcx16`` and runs it under
a limit of 300 s. The target fails on an error trace, an invariant or
assertion, a deadlock, a time-out, a crash, or a log without the line
``No error found``. Logs and binaries are written to ``build/model/``. The
models are not part of CI.

Every model also carries ``cover`` statements for the collisions it exists to
reach. rumur reports a cover that is never hit as an error, so a cut that
makes a collision unreachable fails the run.

Message model
-------------

``messages.m`` contains two clusters, two lines, memory and the slice. The SLC
has one set of one way and the snoop filter one set of one way, so that a
request to either line evicts the other line from both. Data is a version
number per line (0 or 1), and each line can be stored to once.

Every message has its own slot per cluster and line, and the slots are
delivered in any order, which is what CHI allows across channels. A message
that the receiving state does not expect stops the run with an error. The
slice keeps one request entry per requester and line, plus one filter
eviction and one SLC victim entry per line. A request to a line that has an
entry in the tracker waits in its slot, which stands for the chain and replay.
A ReadShared passes an entry that only awaits the CompAck of a ReadShared
answered SC. AXI reads and writes are served in any order, so a read that
overtakes a write to the same line would be seen.

The clusters issue ReadShared, ReadUnique, CleanUnique, WriteBackFull,
WriteEvictFull and Evict, answer SnpShared, SnpUnique and SnpCleanInvalid,
store to UC and UD lines, and drop clean unique lines silently. A dirty line
answers SnpShared with either SC_PD or I_PD, and a clean unique line answers
with or without data. The slice answers as the coherence table of the
specification states, including the design review's fixes R1, R2 and R7.

The following properties are checked in every state.

================================================  =========================================================
Property                                          Meaning
================================================  =========================================================
single writer                                     a cluster in UC or UD is the only cluster holding the line
SLC holds no line a cluster may hold unique       no valid SLC line is held, or granted, UC or UD by a cluster
cluster copies are current                        every valid cluster copy equals the latest stored version
read returns stale data (assertion)               every CompData carries the latest version
SLC copy is current                               the valid SLC line equals the latest version
no dirty data lost                                memory is current, or a dirty copy of the latest version exists
deadlock                                          rumur's deadlock detection in its default (stuttering) mode
================================================  =========================================================

Deadlock detection is meaningful here because a cluster has one request
outstanding at a time. A transaction that never completes therefore leads to
a reachable state in which every cluster waits on it and no rule can fire.

The model leaves out partition masks, silent drops of SC lines, more than one
store per line, more than one outstanding request per cluster, the SD state,
data beats, link credits and the NS bit (which is only a further address bit).
A way that is not free is still reached, through the lock that a fill of the
other line holds. The first complete run of the model with silent SC drops and
partition masks explored more than 45 million states in ten minutes without
finishing, which is why both were cut.

Pipeline model
--------------

``pipeline.m`` models the slice as a clock rule, in which every firing is one
cycle of the request pipeline, and an environment whose rules fire between
clock edges with any delay: the clusters, the CHI link registers, AXI memory,
the crosspoint returning TXDAT credits, and the tracker entries' own actions
(taking buffers, sending snoops, CompDBIDResp and AR). The clock rule
contains the following:

* Cycle 1 applies the issue rule, the entry and credit checks, the
  reservations and the TXDAT promise, forms the wait vector (rules 2 and 3)
  and gathers the way locks.
* In cycle 2 the tag and filter rows are read, with the rows of the request in cycle 4 bypassed (rule 1). A request that waits makes no lookup.
* In cycle 3 victim entries take their reservations, and unused reservations and promises are released.
* In cycle 4 the rows are written and hit data is read. A new filter eviction
  forms its vector from the entries of its line in flight (rule 6), and every
  new eviction is added to the vectors of the entries of its line that wait or
  are ready to replay (rule 3).
* In cycles 6 and 7 hit beats use TXDAT, and fill beats use the gaps.

A fill write, a victim read-out or a hit read-out uses the bank only in a
cycle in which no hit is in cycle 4 or 5. The ReadShared pass (rule 4), way
locks (rule 7) and the retire rules follow the specification. A read retires on CompAck
and its bank write, a write when its data is written or discarded, a filter
eviction on its last snoop answer, and any entry that wrote memory on B.
A retiring entry clears its bit in every vector. A request whose vector is
empty is replayed in a later issue cycle, and a filter eviction whose vector
is empty starts its snoops. The model lets the queue head issue while a replay
is ready, which the RTL does not, so it checks more issue orders than the RTL
can make.

Reads take their fill buffers as the RTL does. Memory returns read bursts in
AR order, as with the RTL's single ARID, and a read sends its AR without a
buffer. While a read is outstanding, a free fill buffer is held for read data
ahead of any entry that asks for one, and the first beat of the oldest burst
takes it. An entry that needs a buffer of each kind takes both in one step.
An entry that took a buffer for a snoop that can return data gives the fill
buffer back before its AR when no data came, and gives back a writeback buffer
that no dirty data reached once its snoops are answered.

The model has the sizes below. As in the RTL, a request from the queue issues
only with three free entries and a replay with two, whatever its opcode and
whether or not it then waits, and every issue holds two reservations until its
cycle 3. Six tracker entries is then the smallest count at which a request can
issue two cycles after another, which the bypass of rule 1 and the match
against the victim registers need. Five entries already let a request wait for
two entries and an eviction join a request that still waits for another.

==============================  ==================================
Table                           Size
==============================  ==================================
clusters, lines                 2, 2
SLC tags and data               1 set of 1 way
snoop filter                    1 set of 1 way
tracker                         6 entries
request queue                   1 entry
fill and writeback buffers      1 each
AXI reads in flight             2
TXDAT credits                   2
RXRSP and RXDAT                 one flit a cycle each
data versions                   0 and 1
==============================  ==================================

The clusters issue ReadShared, ReadUnique and WriteBackFull. The properties
of the message model are checked again, and assertions cover a TXDAT beat
without a credit, rows read while an unwritten rewrite is in cycle 3, a claim
or hit on a locked way, two bank operations in one cycle, data arriving
without its buffer, and a snoop that reaches a cluster before the CompData it
is ordered behind.

The pipeline model leaves out CleanUnique, WriteEvictFull and Evict, whose
pipeline paths are those of ReadUnique and WriteBackFull, as well as more than
one set or way (and so pseudo-LRU), the split of a bank into two halves,
TXRSP and TXSNP credits, partition masks, and the hit latency figure, which
the testbench measures. Its clusters always keep SC when a dirty line is
snooped by SnpShared, so write data sent with state I after the write claimed
a way does not arise there (an assertion marks it as unreachable).
Partition masks on ReadShared were cut, because with them the model took
245 s for 11,586,586 states at only five entries, and a request still finds no
free way while the other line's fill holds the way locked. With one fill
buffer, one buffer is held for read data where the RTL holds up to two of its
four, and a read burst arrives in one step rather than two beats.

Results
-------

The figures below come from the ``make model`` run of the files as they
stand, with rumur 2025.02.02 and four threads.

==========  ============  ============  ======  ==========
Model       States        Rules fired   Time    Result
==========  ============  ============  ======  ==========
messages    7,238,749     28,505,844    67 s    no error
pipeline    5,515,343     19,567,190    195 s   no error
==========  ============  ============  ======  ==========

The machine was shared with a layout run and testbench builds, at a load of
about 4 to 15 on its 15 cores. An earlier version of the pipeline model took
282 s at a load of 18 to 29, so the pipeline model has little margin to the
300 s limit on a busy machine.

Generating and compiling the two verifiers takes about two more minutes,
most of it for the pipeline model.

All 32 covers were hit. The design review's fixes, the findings below and the
pipeline model's ordering rules were checked by undoing each one in a copy of
the model. Each copy failed.

==========================================================  ==============================================
Fix undone                                                  Property that failed
==========================================================  ==============================================
R1, ReadUnique ignores snooped dirty data                   no dirty data lost
R2, a ReadShared miss that fills is answered UC             SLC holds no line a cluster may hold unique
R7, write data after a snoop is kept (sent with old data)   SLC copy is current
finding 1 below undone                                      SLC holds no line a cluster may hold unique
finding 2 below undone                                      no dirty data lost
rule 1 bypass removed (pipeline model)                      no dirty data lost
R14, replays not matched against victims (pipeline model)   no dirty data lost
R14, evictions not added to waiting requests (pipeline)     single writer
R15, requests pass the waiting entries of their line        hit on a locked way (assertion)
rule 4 pass given to every opcode (pipeline model)          snoop overtakes CompData
finding 3 below undone (pipeline model)                     deadlock
finding 5 below undone (earlier pipeline model, 3 entries)  deadlock
fill buffer kept through the read's AR (pipeline model)     deadlock
==========================================================  ==============================================

Two parts of the RTL's rules were undone without a failure. When a filter
eviction that still waits is not given a new dirty SLC victim of its line, the
pipeline model finds no error, so at this size that part is a precaution.
When an entry that needs both buffers takes them one at a time, the pipeline
model also finds no error (5,519,714 states), because with one buffer of each
kind no second entry can hold the other buffer. The stall that this rule
prevents needs several buffers of each kind, and the testbench's ``review``
run reaches it through the ports.

Findings
--------

Each finding is fixed in the model that found it, stated in the plan's
ordering rules, and has a directed case in the testbench's ``races`` run,
checked through the ports. The cases for findings 3 and 4 show that the
requests complete and that the line ends evicted, but they do not show that
the filter chose that line as its victim while the earlier entry was in
flight, because the victim way cannot be steered from the ports.

1. CleanUnique needs CompAck. Cluster 0 holds a line SC and sends CleanUnique.
   The slice answers Comp_UC and retires the entry. Cluster 1's ReadShared is
   then looked up, and its SnpShared reaches cluster 0 before the Comp_UC.
   Cluster 0 answers SC, the ReadShared fills the SLC, and cluster 0 then
   becomes UC while the SLC holds the line. Its next store breaks the single
   writer. The fix is that CleanUnique ends with CompAck from the requester
   (txnid = the dbid of the Comp), as every read does, and that its entry
   retires on that CompAck.

2. A clean write that hits must keep the line dirty. Cluster 1 holds a line
   UD and sends WriteBackFull. Before it is looked up, cluster 0's ReadShared
   snoops cluster 1, which answers SC_PD, and the dirty data is filled into
   the SLC. The WriteBackFull then finds cluster 1 still present, and its
   CopyBackWrData comes with state SC. The hit rewrote the line as clean, and
   the dirty data was lost when the line was later evicted. The fix is that a
   write that hits ORs its dirty bit into the line's. The pipeline model writes the tag
   dirty at lookup for any write or snooped fill, because the row is rewritten
   in cycle 4 before the data and its state arrive.

3. A filter eviction must not wait on a chained request. A ReadShared to line
   y is chained behind an entry of y. A request to line x evicts y from the
   filter, and the eviction's cycle-4 match takes the chained ReadShared as
   the youngest entry of y and waits for it. When the ReadShared is replayed,
   its cycle-1 match finds the eviction and chains behind it, so each waits
   for the other. The fix is that the cycle-4 match takes only entries that
   have passed their lookup. Requests that wait take the eviction into their
   vectors instead (rule 3).

4. A filter eviction must wait for every entry of its line, not the youngest.
   Cluster 0's ReadShared to y fills the SLC and awaits its CompAck. A request
   to x then evicts y from the filter and also evicts y's dirty copy from the
   SLC. The SLC victim entry is now the youngest entry of y, so the eviction
   waits for it alone. When the victim's write completes, the eviction sends
   SnpCleanInvalid to cluster 0 before its CompData has arrived. The fix is
   that the cycle-4 match records every entry of the line that has passed its
   lookup, and that the eviction snoops only when all of them have retired.

5. Chained requests can fill the tracker. With a request entry of y active,
   a ReadShared to y chains and a WriteBackFull to y chains behind it. Each
   took only its own entry, and the tracker is full. When the first entry
   retires, the ReadShared is replayed but can never reserve the entries for
   the evictions it may cause, and the WriteBackFull waits for it. The fix is
   that a request that chains issues only if two entries stay free after it
   takes its own. The entries held by waiting requests then never reach
   TRACKER_ENTRIES minus two, and every replay can reserve once the active
   work has drained. This was found with three tracker entries under the
   earlier rule, in which a request waited for the youngest entry of its line.
   The RTL makes every request from the queue wait for three free entries,
   whether or not it then waits, which keeps that margin.

Decisions
---------

The specification left the following open. The models use these choices,
and the RTL must make the same ones or show an equivalent.

* A cluster that loses its copy while its CleanUnique waits ends invalid when
  Comp_UC arrives.
* Dirty data that a snoop returns to a CleanUnique goes to memory through a
  writeback buffer.
* A ReadUnique reads memory only when all snoop answers came without data,
  and dirty snooped data is forwarded as UD_PD.
* A ReadShared that snoops a unique holder claims a free way at lookup and
  fills whatever data it receives. Without a free way it takes a writeback
  buffer and a fill buffer in the same cycle before snooping, and gives the
  writeback buffer back when the snoop is answered without dirty data.
* A write that claims a way and then receives data with state I releases the
  way. The message model releases it at once. In the RTL this needs a tag
  rewrite, which the entry makes by being replayed once.
* A request that waits passes cycles 2 and 3 without a lookup, holds its
  reservations and TXDAT promise until cycle 3, and counts as an issue for the
  issue rule. Its replay is matched in cycle 1 only against the victims of the
  request issued two cycles earlier.
* Every issue reserves two entries, for a filter eviction and a dirty SLC
  victim, whatever its opcode, because the entry check is made before the
  match result is known.
* A way lock is set at the end of cycle 2, so the cycle-1 lock gathering of
  the request issued two cycles later already sees it.
* A ReadUnique hit that must wait for snoop answers locks its way and reads
  the line into its fill buffer in a free bank cycle. This adds a fourth kind
  of lock to rule 7.
* Fill and forwarded beats take two consecutive free TXDAT slots only when
  the credits held, less the beats already promised, cover both, and they are
  then counted as promised.
* Buffers are taken after the lookup and before the snoop or CompDBIDResp
  that needs them, and read data takes its fill buffer at the first beat. A
  filter eviction takes its writeback buffer when it starts
  snooping, not while it waits.
* A new eviction is added to the vectors of the waiting entries of its line in
  cycle 4, when a new filter eviction forms its own vector. A filter eviction
  that still waits takes a new dirty SLC victim of its line into its vector,
  as a waiting request does.
