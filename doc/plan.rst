==============================
Merrittite-SLC slice design
==============================

The slice is one of sixteen in the 1 MB system cache of a mobile application
processor. An address hash outside the slice selects it, so every address bit
above the line offset is kept in its tags. It holds 64 KB of data in 64-byte
lines, is non-inclusive of the caches of four CPU clusters, and keeps a
tag-only snoop filter for those clusters. Lines are filled on a demand miss or
on a cluster eviction, and may stay after a hit.

The top module is ``slc_slice``. It is built flat, as one level, in ASAP7 with
the team's Yosys and OpenROAD Tcl flow. Because there is no hierarchy, the
slice's own timing is its flat timing, and the whole IR-drop limit belongs to
this level. A second revision, ``slc_slice_r2``, is built from the same frozen
netlist on a shorter outline.

What is seen at the ports and registers is specified in `Slice interface
<interface.rst>`_. The protocol models are described in `Protocol models
<models.rst>`_, and the review of this plan is kept in `Design review
<design_review.rst>`_.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - CHI link
     - ``chi_link``
     - 8-deep request queue, credit counters, inbound data staging, TXDAT
       output multiplexer and registers
   * - Request pipeline
     - ``req_pipe``
     - Issue, tag lookup, partition masks, pseudo-LRU, rewrite slot and bypass
   * - Snoop filter
     - ``snoop_filter``
     - Lookup, presence update, victim choice, snoop generation and response
       counting
   * - Data banks
     - ``data_banks``
     - Four banks, with read and write scheduling for each macro
   * - Tracker
     - ``tracker``
     - ``TRACKER_ENTRIES`` entries, address match and entry state machines
   * - Line buffers
     - ``line_buffers``
     - Four fill buffers and four writeback buffers of 512 bits
   * - AXI master
     - ``axi_master``
     - AR and AW issue, W from the writeback buffers, R into the fill buffers,
       B
   * - Register port
     - ``reg_port``
     - Four-phase handshake into ``clk`` and the register file
   * - Wrappers
     - ``sram_256x256``, ``sram_128x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - The only modules that instance kit cells or macros

Sizes, opcodes, flit layouts and the register map are defined once in
``slc_pkg``.


Addresses and arrays
====================

Physical addresses are 40 bits, and lines are addressed by PA[39:6]. The
non-secure bit is treated as a 41st address bit. It is stored in both tag
arrays, compared in every lookup and in the tracker, carried in snoops and sent
to memory as AxPROT[1], as described for the CI-700 home node in "ARM CoreLink
Series 5.3: CI-700 SLC Memory System Components", section "TrustZone technology
support".

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - Array
     - Organization
     - Macros
     - One row
   * - SLC tags
     - 128 sets of 8 ways, set PA[12:6]
     - 4 fakeram7_128x64
     - Two ways of 32 bits (valid, dirty, NS, tag PA[39:13], two bits written
       as 0)
   * - SLC data
     - 4 banks of 256 lines of 512 bits
     - 8 fakeram7_256x256
     - Half of one line. A bank is two macros, and half 0 holds bytes 0 to 31.
   * - Snoop filter
     - 256 sets of 8 ways (2,048 entries), set PA[13:6]
     - 1 fakeram7_256x256
     - Eight ways of 32 bits (NS, tag PA[39:14], presence[3:0], unique)

SLC way *w* of set *s* is placed in bank *w*\ [2:1] at row {*s*, *w*\ [0]}, and
tag macro *t* holds ways 2\ *t* and 2\ *t*\ +1. A filter entry is valid when its
presence vector is not zero. No macro has a write mask, so every tag or filter
change rewrites the whole row that the same request read earlier in the
pipeline.

SLC replacement is tree pseudo-LRU, with 7 bits a set held in 896 flip-flops.
The filter takes the first empty way of the set, or else the way named by one
3-bit round-robin pointer. Each request carries a 4-bit partition ID, and that
partition's 8-bit mask names the ways in which it may allocate. Hits are found
in every way. The SRAMs are not reset, so both tag arrays and the filter are
cleared by the slice after reset, one row a cycle over 256 cycles.


Coherence
=========

The snoop filter holds every line that a cluster may hold, and a filter
eviction invalidates the line in the clusters that hold it. The SLC is
non-inclusive and keeps a line only while no cluster may hold it unique, so the
filter's unique bit alone tells whether a snoop can return dirty data. This
follows the split between system cache and snoop filter in "ARM CoreLink Series
5.3: CI-700 SLC Memory System Components", section "SLC memory system
components".

Snoops carry a 4-bit target vector. One bit set is a directed snoop and more
than one a multicast snoop, in the terms of the same document, section "Snoop
connectivity and control".

The CHI subset is ReadShared, ReadUnique, CleanUnique, WriteBackFull,
WriteEvictFull and Evict, answered with CompData, Comp and CompDBIDResp, and the
snoops SnpShared, SnpUnique and SnpCleanInvalid. The outcome of every request
in every case is tabled in the interface specification. The rules behind them
are few:

* A ReadShared that fills the SLC is answered SC, and UC is given only when the
  line is neither filled nor held by another cluster.
* Dirty data passed by a snoop is forwarded to the requester with no memory
  read.
* Dirty data that the SLC cannot keep, including an SLC copy that is
  invalidated, goes to memory through a writeback buffer.
* Write data is discarded when its requester is no longer recorded as a holder
  or sends it with state I.
* Every read ends with CompAck, and the line stays in the tracker until it
  arrives.


Request pipeline
================

Cycle 0 is the cycle in which a request flit is valid on the RXREQ pins. The
table follows a request issued in cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Flit sampled into the request queue.
   * - 1
     - Queue head or replay issued. Tracker address match and allocate or
       stall. Tag and filter row addresses driven to the macros.
   * - 2
     - Rows read. Eight tag and eight filter compares. Hit way, victim way and
       snoop targets chosen, and victims registered. All four tag rows are
       registered as read.
   * - 3
     - Data row address (half 0) driven. The touched tag row selected, new tag
       and filter rows formed, and victim entries allocated.
   * - 4
     - Half 0 read and registered beside the array, and the half 1 address
       driven. Tag and filter rows written back (rewrite slot).
   * - 5
     - Beat 0 carried west into the TXDAT output register. Half 1 read.
   * - 6
     - Beat 0 on the TXDAT pins, and beat 1 registered.

A request issued in cycle *t* writes its tag and filter rows back in cycle
*t*\ +3 and uses TXDAT in cycles *t*\ +5 and *t*\ +6. The queue therefore
issues in any cycle except the first and the third after an issue. This gives
one request every two cycles, with the rewrites between them, and lets an idle
slice issue in cycle 1 whatever the phase. A read hit shows beat 0 in cycle 6,
or in cycle 7 when the issue rule holds it for one cycle. The 7-cycle limit
leaves no spare cycle, so cycles 1 to 5 must close as tabled.

Hit beats have fixed slots on the macros and first claim on TXDAT. Fills, write
data and victim reads use the macro cycles that hits leave free, and fill data
waits in its buffer for TXDAT. A beat of CompData from a fill buffer is
registered once on its way to the TXDAT output register, so it leaves a cycle
after its send starts.

Ordering rules
--------------

The pipeline model checks these rules cycle by cycle (see `Protocol models
<models.rst>`_).

1. Two requests to the same set issued two cycles apart read their rows before
   the first one's rewrite, so the first one's new rows are bypassed into the
   second one's compare. A request issued four cycles later reads after the
   write.
2. The address match compares the new line address, in cycle 1, with every
   valid tracker entry and with the victim registers of the request issued two
   cycles earlier. A request that matches takes an entry of its own and keeps
   a wait vector with one bit for every matching entry, waiting entries
   included, so that requests to one line keep their arrival order. A bit
   clears when its entry retires, and the request is replayed into the
   pipeline when its vector is empty, so the queue head moves on. Replays go
   before the queue head in the issue cycles.
3. A replay is matched again, but only against evictions (filter victims and
   dirty SLC victims) and the victim registers, and waits for them in the same
   way. An eviction of the line can be created while a request waits, and the
   request must then look up the arrays after the eviction's snoops and memory
   write. The replay is not matched against other requests, because the
   earlier ones are in its vector already and the later ones wait for it, and
   a full match could make two waiting requests wait for each other.
4. A ReadShared passes, rather than waits for, an entry that only awaits the
   CompAck of a ReadShared answered SC, because no cluster then holds the line
   unique and nothing needs a snoop. A ReadShared that already waits drops
   such an entry from its vector when the entry reaches that point. A later
   request of another opcode matches both entries, so it waits for both
   CompAcks whatever order they arrive in.
5. The head issues only if the tracker has free entries for itself and for the
   evictions it may cause (one filter eviction and one dirty SLC victim), and,
   for a read, if the TXDAT credits held, less the beats promised to reads in
   flight, cover its two beats. A miss releases its promise in cycle 3, as do
   the entries reserved for evictions that do not happen. CompData from a fill
   buffer starts when two credits are free, and a read that would issue in the
   same cycle waits unless four are free.
6. A filter eviction waits, before it snoops, for every entry on its victim
   line that has been issued and is not waiting, including several ReadShared
   entries answered SC and the dirty SLC victim of the same line. The match is
   made in cycle 4, after allocation, in a cycle in which no request may
   issue, so it does not compete with an issue. Waiting entries are left out,
   because on replay they wait for the eviction (rule 3). An eviction whose
   vector empties starts its snoops directly, without a replay. A dirty SLC
   victim waits for nothing, because every way that an entry in flight will
   still read or write is locked (rule 7).
7. An entry that will write an SLC way (a fill, write data still to come, or a
   victim still to be read out) locks that way, and so does a ReadUnique hit
   that must snoop other holders, until it has read the line. The locks for
   the request's set are gathered in cycle 1 beside the address match, and the
   SLC victim is chosen among the ways that the partition allows and nothing
   locks. If none is left, the request does not allocate.
8. A request that waits for another issues only if two tracker entries stay
   free after it takes its own. Without that margin, waiting requests can fill
   the tracker, and a replay then never finds the entries that it must reserve
   for its evictions.

A way is written valid in the rewrite of cycle *t*\ +3 only when its fill is
certain, which is the case for a ReadShared miss that does not snoop. A way
allocated for write data or for a snooped ReadShared is written invalid there
and stays locked. After the data has been written into the banks, an install
pass of the entry through the pipeline rereads the tag row and writes the way
valid, with its dirty bit. If the data is discarded, or is clean snoop data,
no install pass is made, the way is left invalid and its lock is released, so
a later request misses rather than hitting another line's data.

A ReadShared that snoops a unique holder records both clusters in the filter
at lookup, because the holder's final state is known only from its answer.
When the holder answers with state I (SnpResp I, or SnpRespData I or I_PD), a
release pass of the entry through the pipeline rereads the filter row and
clears the holder's presence bit, as an Evict from that cluster would. The
pass touches neither the tags nor the pseudo-LRU bits, and writes nothing if
the line has left the filter meanwhile. A filter eviction of the line that was
decided before the answer took its snoop targets from the row as the lookup
wrote it, so the holder is cleared from those targets instead: when the
eviction is created while the release is due or under way, and when the answer
arrives while the eviction waits for the ReadShared. The eviction keeps the
ReadShared's requester, so it never ends without a target. The entry becomes
passable (rule 4) and retires only after its release pass.

A ReadUnique that hits a line that other clusters hold cannot use the fixed
hit slots, because its data must wait for the snoop answers. Its fixed-slot
beats are suppressed, the line is read into a fill buffer in a free macro
cycle while the way is locked, and CompData is sent from the buffer after the
last snoop answer. The tag is invalidated in cycle *t*\ +3, so without the
lock another request could fill the way before the read.

Three more rules close cases that the message model found. CleanUnique ends
with CompAck like the reads, because without it a later request's SnpShared
can reach the requester before its Comp and the SLC would then fill a line
that the cluster is about to hold unique. A clean write (state UC or SC) that
hits a dirty SLC line keeps the line dirty, so that a WriteBackFull crossed by
a SnpShared cannot drop dirty data. The dirty bit of a write or a snooped fill
is written by its install pass, because the row is rewritten in cycle *t*\ +3,
before the state of the data is known.


Tracker and buffers
===================

An entry holds the line address and NS bit, opcode, SrcID, TxnID, partition,
state, SLC set and way, pending snoop targets, the vector of entries it waits
for and a buffer index. Its index is the DBID of the slice's responses, the
TxnID of its snoops and its AXI write ID.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry
     - Retires on
   * - Read
     - CompAck, and its bank write if it fills the SLC, whichever is later
   * - Write
     - Its data written or discarded
   * - Filter eviction
     - Its last snoop answer
   * - Any entry that writes memory
     - The AXI B response, in addition to the above

Every line address in flight therefore stays in the tracker, and the address
match never has to reach the buffers.

Fill buffers take AXI read data, inbound write data and forwarded snoop data,
and feed the data banks and TXDAT. Writeback buffers hold only data (SLC
victims, dirty eviction data, and write or snoop data that the SLC cannot keep)
on its way to AXI W, and one is freed when its W beats are accepted. An entry
picks its buffer before it sends CompDBIDResp or a snoop that can return data,
and no buffer is reserved at issue. A ReadShared that snoops a unique holder
on a partition that cannot allocate needs one buffer of each kind, and takes
both in the same cycle, so no entry holds one buffer while it waits for the
other. A writeback buffer that no dirty data reached is freed once the snoops
are answered. RXDAT can write one beat into a fill buffer
and one into a writeback buffer in the same cycle. Every buffer write is
registered at the buffers and lands a cycle after it is presented, which no
reader sees, because a beat is read no sooner than two cycles after its write.
A dirty victim is read out of its way into a writeback buffer in a free macro
cycle, before the fill that replaces it is written.

Every AXI read uses ARID 0, so the memory controller returns read bursts in AR
order and never interleaves them. The tracker keeps the entry indexes of its
reads in AR order and gives each burst to the oldest one. A read takes its fill
buffer only when the first beat of its burst arrives, so the four buffers do
not limit the reads in flight. Up to two free buffers are held for the next
bursts while reads are outstanding, and ``axi_rready`` is raised for a first
beat only against a held buffer. A snoop that can return data still takes its
buffer before the snoop is sent. If no data is kept, the buffer is freed
before the AR, and the read then takes a buffer like any other. An entry
waiting for read data therefore holds no buffer, and every entry holding a
fill buffer finishes with it without further read data, so read data never
waits for a buffer that waits for read data, and back-to-back bursts need no
gap.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 937.5 MHz (1.0667 ns)
     - The LPDDR5X-7500 command clock, which the memory controller also uses, so
       the AXI port needs no synchronizer.
   * - ``reg_clk``
     - 100 MHz (10 ns)
     - Asynchronous to ``clk``. Register port only.

Timing is closed at SS, 0.63 V, 100 C with OCV, and hold is also checked at
FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Skew in the ``clk``
domain is held to 80 ps over every sink, SRAM clock pins included, so the macros
are placed on the register tree rather than on a tree of their own.

The only crossing is inside ``reg_port``. Its handshake state is kept in the
``reg_clk`` half. A ``reg_clk`` register forwards an unacknowledged
``cfg_req`` through ``sync_2ff`` to the ``clk`` half, which performs the access
and returns an acknowledge through a second ``sync_2ff``. ``cfg_ack`` is a
``reg_clk`` register that is set by the synchronized acknowledge and cleared
only after ``cfg_req`` has fallen and the acknowledge has returned low. Address,
write data and read data are held stable by the handshake, so they cross
without synchronizers. Every path between the two clocks, the synchronizers'
first stages included, is constrained with a maximum delay of one ``clk``
period rather than declared false, and has no hold check, because the two
clocks have no phase relation.

Each reset is asserted asynchronously and released through ``reset_sync`` in
its own domain. All other flip-flops use the synchronized reset synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` resets the
whole ``clk`` domain, including the register file, and is also the reset of the
CHI link partner and of the memory controller's AXI port. After its release the
slice clears the tag and filter arrays before it issues requests, so SLC
contents are lost, dirty lines included. The filter no longer records what the
clusters hold, so their caches must be flushed or invalidated before traffic
resumes after ``rst_n`` alone.
``reg_rst_n`` resets only the ``reg_clk`` half of the register port. Its
synchronized reset also crosses to the ``clk`` half through a ``sync_2ff``,
and the ``clk`` half takes no forwarded request while it is asserted, because
the forward register keeps its power-up value until ``reg_clk`` has had an
edge in reset, which can come after ``rst_n`` is released. The behaviour at
the ports under each reset alone is specified in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Setup
   * - ``func``
     - ``scan_en`` held at 0. Both clocks at full frequency.
   * - ``shift``
     - ``clk`` and ``reg_clk`` at 10 ns, and ``scan_en`` timed as an input.

The 16 scan chains each hold flip-flops of one clock domain. The 16,332
flip-flops of the synthesized netlist average about 1,020 a chain, and the
longest chain sets the load time, about 10.7 us at 100 MHz for 1,069
flip-flops (run E). Every clock gate is the kit's ICG, with its SE pin on ``scan_en``.

Chains are stitched by location after global placement, before the clock
tree exists, and cut into chains of equal length in each domain. Once the
tree is built, every chain keeps its flip-flops and ports but is linked again
leaf buffer by leaf buffer. Nearly every shift path then runs between
flip-flops that share their clock down to the leaf, and meets hold without
delay cells. A hop longer than 25 um is driven through a buffer beside the
launching flip-flop, because every QN also drives functional logic. Revision 2
keeps revision 1's order (see Revision 2).


Power and clock gating
======================

The cache is idle for most of the phone's life. Standard-cell power with clocks
running and no requests must stay below 15% of that under the sustained
workload, which is about 3.75 mW against the 25 mW estimated for the workload at
TT.

Each unit's clock therefore comes through its own ``clock_gate``, enabled only
while the unit holds work. In the layout the gate is cloned at the head of
every tile that holds the unit's registers (see Clock distribution), so gating
stays at the top of the tree. Below a gate stands the tile's tree, so at SS the
gate sees its clock up to about 330 ps before the unit's registers do, and its
enable has that much less time than a path between registers. Every enable is therefore an OR of
registered valid and busy flags, never a decision such as an issue or a buffer
write. A gate also opens for the registered valid state of the units that feed
it, such as the request queue's head for the request pipeline, the snoop filter
and the tracker. The CHI link's gate opens on the registered inbound
``flitpend``, which the partner raises in the cycle before each flit. An
outbound credit that arrives while that gate is closed is held for a cycle in a
register of its own, and the AXI master counts the bursts and writes that
memory still owes, so that R and B beats find its gate open. Reset opens every
gate through a ``reset_sync`` of the gates' own, which asserts with ``rst_n``,
and a register keeps each gate open until two cycles after release. Apart from these few registers, only the reset logic
and the register port's handshake run ungated. Register banks below the unit
gates get Yosys clock gates on their enables, and so does the register file.
Its registers reset with priority over their writes, which would leave them
on flops with both a reset and an enable that Yosys does not gate, so
synthesis moves the reset into the data path first. The 454 register-file
flops that were clocked in every cycle then sit below 32 gates, and only the
four node IDs (banks of seven) keep their enable muxes.

At most 35% of the cells may be SLVT. The macros have no power model, so the IR
analysis takes the stated estimates of 5 mW for each fakeram7_256x256 and
1.5 mW for each fakeram7_128x64.


Clock distribution
==================

Skew in the ``clk`` domain must stay within 80 ps over every sink, the array
clock pins included, once the layout is routed and extracted. Most sinks lie
far from the clock pin: the tracker and the line buffers each hold over 5,000
flip-flops, and both spread over the band north of the arrays and the pin
channels between the array columns. A tree built from the root to each unit
gate, with the gate at the centre of its unit, has long branches below every
gate that cross the arrays. Those branches detour on the crowded upper layers
once routed, and their leaf nets land on M2 and M3, so the spread that the tree
builder balanced on placement estimates grew by over 200 ps in routing
(``runs/clock_routes.rst``). The distribution is therefore built in two parts
of different kinds, a trunk that is long but has few nets, and local trees that
have many nets but are short.

Tiles
-----

The core is cut into regions by the array columns, found by query from the
macros: the strip west of the columns, the pin channel east of each column,
and the band north of the arrays. Each region is cut into tiles of at most
90 um a side, which gives 16 tiles on the revision 1 outline (two in the west
strip, two in each of the five channels, four in the band). Every clock sink is
assigned to the tile that holds it. A tile's tap stands at the centre of its
sinks.

Every clock gate is cloned into each tile that holds its sinks. All clones of
a gate share its enable and its ``scan_en``, so a unit gate still stops the
whole unit and the gate hierarchy is unchanged. Deeper gates are cloned first,
so that a unit gate sees the bank gates' clones by tile. Each gate or clone
stands at the centre of its own loads inside its tile. The enable of a unit
gate reaches up to 16 clones across the die, which costs its register about
150 ps of wire and buffers, against a path that starts one tree depth
(about 300 ps at SS) after the gate's clock and still has most of the period.

Trunk
-----

The trunk starts at a buffer beside the ``clk`` pin, which sits on the south
edge in the channel west of bank 1, near the middle of the edge. A spine runs
north up that channel to a hub at the middle height of the taps, and a branch
runs from the hub to each tap, first along the channel and then across, with a
BUFx16f every 120 um at most. Every branch starts with its own buffer near the
hub, on a grid of 6 um pitch and five columns centred on the spine's end.
The channel there is about 17 um wide, so legalization pulls the outer
columns in to its edges. In revision 1 of run O the 16 first buffers and the
spine's last one stand over 141 to 156 um by 126 to 145 um, no more than two
of them side by side, and the hub net spans about 30 um. The last buffer of a branch is the tap
buffer, which drives the tile's gates and one buffer for its ungated
registers. Trunk nets
other than the tap nets get a rule of double spacing on M4 to M7, which keeps
neighbours' coupling off them. The rule also doubles their width through global
routing, but detailed routing takes the default width, because the vias of
double-width wires on M5 broke the kit's rectangle-only rule at 114 places in
run F and the router could not mend them.

Local trees and arrays
----------------------

The tree builder builds a tree only on the nets that it is given: each gated
net, each ungated buffer's net and ``reg_clk``. The trunk stays as built, and
each tap buffer drives its tile's gates and its ungated buffer over one net,
because a tree on that net would toggle while the slice is idle. A tap net has
two to nine loads in revision 1. The builder is asked for leaf clusters of at
most 20 sinks within 30 um, because leaf nets are routed on M2 and M3, which
have twice the resistance of M5. The arrays' clock pins are taken off before the
trees are built, since the builder would give them a tree of their own, and
each array then gets a buffer beside its pin, fed from the net that drives the
nearest leaf buffer of its own gate's tree in its tile, so that it stands in
for a leaf buffer and arrives with the registers.

Balancing
---------

Trees below different taps and gates differ in depth, and the deepest tiles
hold the tracker, whose sinks pass two levels of clock gates. The trunk reaches
the taps in about 150 to 250 ps at SS and the tile trees take up to about
330 ps more, so the insertion delay comes to about 500 to 550 ps at SS, above
the 450 ps that was aimed for.

Two rounds lift each tap's latest sink to the latest of all by a chain of
buffers ahead of its tap buffer. Rounds by gate and by leaf buffer then lift
each group of sinks inside a tile, as the tree stage did before. Every chain
stands ahead of its gate, so a gate's clock leads its registers by its own
subtree only. A tile's ungated buffer counts as a gate in these rounds, so its
registers, which pass no gate and arrive about 140 ps early, get one chain
ahead of it instead of one ahead of each leaf. The tap arrivals are measured
again on the global routes, where the trunk's real layers and detours are
known, and the tap chains are corrected there. The ECO stage measures every
chain once more on the extracted layout. A chain whose
latest sink comes more than one stage (20 ps) after the mean of every
register clock pin loses a buffer for each further stage, because the wire
from a tap buffer to a gate far inside its tile was estimated short. In run J
these were the register port's gates at the north edge, whose sinks came up
to 66 ps after the mean on the global routes. The whole chain may go, but
never so far that its earliest sink comes before the earliest of all. In
revision 2 of run J one flop placed 60 um from its leaf buffer came 52 ps after
the mean, below a chain of one buffer ahead of that leaf.

Chains ahead of a gate toggle whether or not the slice is idle. Every chain is
therefore built of BUFx2, whose delay of 19 to 23 ps a stage at SS is that of a
BUFx12 driving its like, for about a quarter of the power. In run F, with
chains of BUFx12 ahead of every leaf of ungated registers and trees on the tap
nets, the 3,091 chain buffers took 3.3 mW while idle and 9.6 mW under the
workload, and the idle power came to 24.2% of the workload's
(``runs/idle_power.rst``).

Skew is taken as the spread of the rising arrivals at SS, TT and FF over every
register and array clock pin, clock gates left out, on the extracted layout.
The targets on the global routes at SS, before detailed routing, are:

* a spread of at most 60 ps over every ``clk`` sink, arrays included, since
  extraction moved the spread of the first full pass by up to 47 ps from its
  global routes (on a tree of the earlier kind, so the shift of this structure
  is measured on its own first routed pass);
* clock slew within the sign-off limit on every register clock pin;
* port registers within 53.3 ps of the clock's mean arrival.

Idle power must stay within 15% of the workload's with the clones and the
balancing buffers.

``scan_en``
-----------

In shift, ``scan_en`` is timed from the clock's mean arrival and must reach
every SE pin after that pin's own clock edge plus its hold time, while its setup
has most of the 10 ns period. A chain of four hold buffers beside the port
delays the whole distribution at once, about 120 ps at FF and 240 ps at SS, in
place of delay cells at each of the 16,000 SE pins.


Floorplan
=========

The outline is a rectangle of about 1.2:1, wider east to west. Utilization
counts standard cells, taps and macros over the core area, as OpenROAD reports
it, and is 50% at RTL freeze. The derivation of the outline is given under
Budgets.

The nine tall macros stand in two rows along the south edge, pins facing west.
From west to east the core holds:

* A strip of about 35 um for the CHI link, the request pipeline and the
  tracker.
* A column holding the filter macro above the four tag macros, which stand in
  one line with a row (2.16 um) between them (179.0 um tall in all). The tag
  macro's lowest pin lies 48 nm above its edge, and macros stacked flush left
  no room for its M4 access.
* Four bank columns, each with half 0 below half 1.
* An east strip of about 17 um for the AXI pin registers.

The valid registers of AW, AR and W and the ``axi_rready`` register are held
at their pins' heights, 5 um inside the east core edge, through global
placement. Each channel's ready input meets its valid register on the way into
the payload registers' enables, and a valid register left free was pulled
toward the tracker.

Each macro column has a channel of about 18 um on its pin side for its escape
routing and its read links. The band north of the bank columns, 90.96 um at
freeze and 62.88 um in revision 2, holds the register port and takes overflow.
Placement puts the line buffers, their staging registers and most of the AXI
master east of the arrays, in the east strip and the band above it. Buses from
the arrays to the edges run over the macros on M5 to M7.

Above the bank columns M6 is the only horizontal layer, so no bank bus is wider
than one 256-bit beat where it crosses a column. A column selects between its
own two macros with one-hot enables, once for a hit and once for a background
read, because it can read half 0 for one and half 1 for the other in the same
cycle. Each selected beat is ORed into a chain from column to column. Hit
chains run west to the array register, and background chains run east to the
staging registers of the line buffers. The links are AO221 cells instanced in
``data_banks``, because synthesis otherwise folds the chains back into one
select over all eight macros. Write data keeps its two 256-bit halves, each
running along the row of macros that stores it. With the RXDAT beat from the
CHI link to the line buffers, every boundary between two bank columns is then
crossed by 1,280 data wires: two read chains, two write halves and the beat.
The select over eight macros put up to 1,792 read and write wires over one
column, and the RXDAT beat came on top.

Pin plan
--------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``chi_*``
     - 822
     - M4 and M6, within the lowest 200 um
   * - East
     - ``axi_*``
     - 696
     - M4 and M6, within the lowest 200 um
   * - South
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - Near the middle of the edge
   * - North
     - ``cfg_*``, ``scan_*``
     - 108
     - Register port and scan, in a fixed order

Signals use M1 to M7. Power uses M1 and M2 rails, sparse M5 to M7 straps where
the stack needs them, and an M8 and M9 mesh whose straps are the block's supply
pins. M9 straps are no more than 40 um apart.


Revision 2
==========

Revision 2 is placed and routed again from the frozen netlist. Its north edge
moves south until utilization reaches 56%, and the macros keep their places.
West, east and south pins keep their exact shapes and layers, and north pins
keep their order, which is why the west and east pins lie within the lowest
200 um. All other targets are unchanged, and both revisions must meet the
idle-power limit.

Outline
-------

Utilization is measured as in revision 1. Placed on the frozen core (run E),
the frozen netlist takes 40,193 um2 of standard cells, taps and macros, which
is 50.2% of revision 1's core. The core width of 308.88 um and the core margin
of 2.16 um are kept, so 56% of the same area needs a core height of
40,193 / 0.56 / 308.88 = 232.37 um. The height stays a multiple of 2.16 um,
and the edge moves south until 56% is reached, which gives 107 steps of
2.16 um, or 231.12 um (56.3%). One step taller, 233.28 um, would give 55.8%.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Revision 1
     - Revision 2
   * - Core (um)
     - 308.88 x 259.20
     - 308.88 x 231.12
   * - Core area (um2)
     - 80,062
     - 71,388
   * - Die (um)
     - 313.20 x 263.52
     - 313.20 x 235.44
   * - Die area (um2)
     - 82,534
     - 73,740
   * - Core aspect ratio
     - 1.19:1
     - 1.34:1
   * - Utilization of 40,193 um2
     - 50.2%
     - 56.3%
   * - Band above the bank columns (um)
     - 90.96
     - 62.88
   * - Band above the filter column (um)
     - 80.16
     - 52.08

The aspect ratio follows from the moved edge. The filter column reaches
179.04 um above the south edge of the core (four tag macros of 21.6 um, each
followed by a row of 2.16 um, and the 84 um filter macro) and the bank columns
168.24 um, so every macro stays inside the shorter core. The band above the
bank columns holds the register port and takes overflow. The power grid is
built again by the same rules on the new core, with the M9 straps of each
supply 27 um apart.

Pins
----

Pins are placed by the floorplan stage only, and no later stage moves them or
adds any other than the supply straps. Each pin group is spread over a fixed
span measured from the south-west corner of the die and snapped to routing
tracks that start from that corner too, so the same code gives revision 2
exactly the west, east and south pins of revision 1. North pins keep their x
positions and their order, and move south with the edge by 28.08 um.

``scripts/check_pins.tcl`` compares the final databases of the two revisions.
Every west, east and south pin must keep its layer and shape, and the north
pins their order. The check prints each difference and fails on any, and it
also fails when either database is missing. It runs in ``make checks`` and
``make signoff``, and ``make check-pins-selftest`` shows it rejecting a west
pin moved by one track and two swapped north pins. ``doc/pins.rst`` gives
every port's edge, layer and position in both revisions, and is written by
``scripts/pin_plan.tcl`` (``make pin-plan``).

Build
-----

Revision 2 is built by the same stage scripts in its own folder,
``build/slc_slice_r2``. The ``REVISION`` variable (1 by default, or 2)
selects the outline in ``flow/settings.tcl`` and the build folder. The synth
stage of revision 2 copies revision 1's netlist
(``build/slc_slice/synth/slc_slice.v``) and never runs Yosys, and the stage
hashes of revision 2 follow the content of that netlist. ``make r2-TARGET``
(for example ``make r2-placed`` or ``make r2-gds``) runs revision 1 up to its
clock tree and then TARGET for revision 2. ``make REVISION=2 TARGET``
stops when revision 1's netlist is missing or older than the RTL, or when its
chain listing is missing.

``make signoff`` builds revision 1 to its clock tree, then builds and signs
off both revisions side by side, each with ``THREADS`` threads, and runs the
kept-pin check last. Both revisions always run, and a failure in either fails
the target. Each revision records its figures in ``runs/signoff.csv`` under its
own name (``make signoff SIGNOFF_FLAGS=--record``).

Sign-off configuration
----------------------

``signoff/slc_slice_r2.toml`` includes the same locked limits as revision 1 and
adds the outline of revision 2 as goals: a die of 313.20 x 235.44 um, of at
most 73,740 um2. Its ``[frozen]`` table starts from revision 1's final
database and keeps the logic and the order of the pins on every edge. Pin
shapes are left to the kept-pin check, because the north pins move with the
edge.

The frozen logic includes the scan input of every flop, so the chains of
revision 2 must be those of revision 1. Chains stitched again by location on
revision 2's placement would change the scan input of nearly every flop.
Revision 2 therefore reads revision 1's chain listing
(``build/slc_slice/reports/scan_chains.list``) in place of ordering the flops
by location, and the stitch stops if the listing does not hold every scan flop
in its own clock domain. Revision 1's tree stage writes that listing after it
has linked each chain again by leaf, which is the order of its final netlist,
and the tree stage of revision 2 keeps the order as stitched. Because the
order is known before placement, the chains of revision 2 are stitched on the
grid database, ahead of global placement, so that the placer keeps the flops
of a chain close together. Stitched after placement instead, revision 1's
order ran back and forth across the shorter core.


Budgets
=======

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Item
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_256x256
     - 9
     - 33.25 x 84.0
     - 25,137
   * - fakeram7_128x64
     - 4
     - 16.72 x 21.6
     - 1,445
   * - Standard cells (estimate)
     - 50,000
     -
     - 7,000
   * - Total placed
     -
     -
     - 33,582

At 50% utilization the core is 67,160 um2, which at 1.2:1 is about 284 um by
237 um. At 56% the same width gives a height of about 211 um. The tag and filter
column (179.0 um with its gaps) then still clears the north edge by about 32 um. The exact
outline is set at RTL freeze from the placed area.

The first synthesis gave about 10,650 um2 of standard cells rather than the
estimated 7,000, so the trial floorplan uses a core of 308.88 by 257.04 um
(79,395 um2, 1.20:1) inside a die of 313.20 by 261.36 um, which placed at 52%
utilization (placement run 2 of runs/). At 56% that width gives a core height
of about 239 um, which the tag and filter column clears by about 60 um.

Pins
----

The west pin count is the sum of the flit widths (67 + 2 x 37 + 59 + 2 x 302 =
804) and three control pins on each of the six channels. The east count is the
sum of the AXI channels (64 for AW, 291 for W, 10 for B, 64 for AR and 267 for
R).

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 24 26

   * - Edge
     - Pins
     - Pins a layer (M4, M6)
     - Pitch in 200 um
     - Tracks a pin
   * - West
     - 822
     - 411
     - 0.49 um
     - 10 on M4, 7 on M6
   * - East
     - 696
     - 348
     - 0.57 um
     - 11 on M4, 8 on M6

The M4 and M6 track pitches are 0.048 um and 0.064 um, so both edges leave room
for shielding and via access within the 200 um span.

IR drop
-------

The limit is 2% of 0.7 V, that is 14 mV on each rail. The slice is one level,
so the whole 14 mV is its own. The TT estimate is about 25 mW of standard-cell
power under the workload and 51 mW for the macros (nine at 5 mW and four at
1.5 mW), or 76 mW and about 109 mA. The resistance from the supply straps to the
worst point of either rail must therefore stay below about 0.13 ohm.

The macros' M4 supply pins are reached by M5 straps. Over a data or filter
array the core's straps at 10.8 um give three of each net. A tag array is only
16.7 um wide, so the core pitch gave it one or two, and run F's worst drop
(18.4 mV) stood at a tag array. Each tag array therefore has M5 straps of its
own every 2.16 um, which gives it 224 vias to its pins on each net. With
those, run H still dropped 14.6 mV at the middle tag arrays, where one core M7
pair of each net crossed the column and met the M8 straps at a single point
over each array. Each tag array now has two M7 pairs of its own, 0.416 um wide
at 10.8 um, joined to M6 below and M8 above, in place of the core pair. In an
analysis of the macros alone, with the cells left out, this took the worst tag
drop to 74% (VDD) and 80% (VSS) of its value on the grid of run H, at ten M7
tracks over the column.

The clock's root buffers draw the most current in one place. Up to run N
the tree stage left the spine's last buffer and the first buffer of each
tap's branch, all BUFx16f, within about 4 um of each other, and in run L's
revision 2 the rails under them dropped 14.1 mV on VSS (2.012%). Moving them
in the ECO stage reroutes the trunk nets across the die through finished
wiring, and in run N that stopped the detailed route
(``runs/eco_passes.rst``). The tree stage therefore places the branches'
first buffers on the grid described under Trunk, before anything is routed.

Timing
------

The ``clk`` period is 1,066.7 ps, which leaves 1,036.7 ps after the 30 ps
setup uncertainty. Path estimates are at SS with a 5% derate, and 10% on the
typical-only SRAM views, so an SRAM read (218 ps typical) is taken as 240 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Available (ps)
     - Estimate (ps)
     - Margin (ps)
   * - CHI input, 430 ps outside, into a register within 20 um of the pin
     - 607
     -
     -
   * - Cycle 1: queue head or replay, match over 34 addresses, allocate, row
       address
     - 1,037
     - 700
     - 337
   * - Cycle 2: tag and filter read, compares, victim choice
     - 1,037
     - 650
     - 387
   * - Cycle 3: way to row address at 8 macros, up to 200 um
     - 1,037
     - 400
     - 637
   * - Cycle 4: data read, bank multiplexer, array register
     - 1,037
     - 450
     - 587
   * - Cycle 5: array register to the west edge, up to 260 um
     - 1,037
     - 300
     - 737
   * - AXI input, 590 ps outside, into a register within 10 um of the pin
     - 447
     -
     -
   * - Register port, 4.5 ns outside, on ``reg_clk``
     - 5,470
     -
     -

Port delays count from the clock's mean arrival at the registers, at each
corner, so outputs have the same budgets as inputs on each interface. A port
register may lie 53.3 ps from that mean, and the 5% derate on its clock path
takes another 25 to 30 ps, so an AXI input register is left about 365 ps and a
CHI input register about 525 ps. The margins must cover the 80 ps skew between
distant sinks and the wire load that the estimates leave out. Cycle 1 grows with the tracker size (32 entries and two victim
registers give the 34 addresses), so it must close at the size chosen at
freeze.

Synthesis balances the logic for depth before ABC maps it (``&synch2`` and
``&if -g`` ahead of ``&nf``). The ``&nf`` mapper takes each gate as one unit
of delay, and its area rounds let every path grow to the depth of the deepest
one, which in the slice is 16 gates without the balancing and 14 with it.
The line-buffer grant is the path that this hurts most, since its ORs over
the 24 entries were mapped as chains of OR5 cells (``runs/run_t.rst``).

Margins
-------

Each stage repairs with a margin for what the later stages move. From the
global routes of run E to its extracted layout, setup at SS moved by 39 ps
(-131.7 to -170.9 ps) and hold at SS by 7 ps (-114.6 to -121.4 ps). In run F
hold at FF moved by 16 ps on the array write-data inputs (+4.7 to -11.4 ps), so
the global-route stage repairs setup with a margin of 40 ps and hold with
20 ps.
From the tree's placement estimates to the global routes of run F, hold on the
array inputs moved by about 30 ps, so the tree stage repairs hold with a margin
of 30 ps. Repair on the global routes is slow, and the tree stage's margin
leaves it few endpoints.

The ECO stage repairs on the extracted layout. Every net that it leaves alone
keeps its extracted parasitics, and every net that it changes is estimated on
its Steiner tree with the platform's layer RC until it is routed. The slew
repair estimates new wire at twice that RC, because the router took about
twice the Steiner length for the long nets that run K's ECO stage added. A
pass then legalizes and routes the changed nets and extracts again. Up to five
passes run, each in an OpenROAD session of its own and each from the layout of
the pass before, while anything is still short. ``ECO_PASSES`` limits the
number of passes, and a later run with a higher limit goes on from the last
pass that ran. A pass that ran to its end is
marked with the stage's input hash, and a stage cut short goes on at its first
unfinished pass when it runs again with the same inputs. Later passes repair slew and
hold as the first one does, but their setup repair is run without buffering
and gate cloning, so that it mostly sizes cells and swaps their pins or Vt.
The slew repair buffers only nets that it estimates: a net that keeps its
extracted parasitics is not rebuffered however far its far end is over the
limit, so each load pin still over the slew limit after it is moved to a new
BUFx4f placed halfway between the pin and its driver.
SLVT cells are allowed in these setup repairs only. A pass whose route leaves
a net unrouted, or loses more than 1% of the minimum-area patches of the
route, fails and ends the stage. The final views start as the finished layout
and are replaced by a pass only if its route is clean, no slack or count of
slew, capacitance or clock pins is worse than on the finished layout, the
clock spread stays within the skew target or below its start, and it fails
fewer of the sign-off's slack, electrical and clock items than the views it
replaces (any slack below zero; any slew or capacitance pin; a clock pin over
the slew bound or a spread over 80 ps), or as many with fewer
slew and capacitance pins, or as many pins and a better worst slack. A first pass often trades some setup slack for hold and
slew, and its router violations are left to the next pass, so a pass that is
not kept still feeds the next one. Each pass writes its layout before it
extracts, because the extraction drops those patches from the wiring in
memory. Only the cells that a pass adds or resizes are legalized, and new
cells keep a free site on either side, because a cell set against a routed
flop can leave one of its pins with no access point for the router.

Before its repairs, each pass moves the clock pin of a register that
launches a failing path to a buffer higher up its leaf's branch (useful
skew). The move is bounded by the setup slack into the register, less 10 ps,
and by the hold slack out of it, which must stay at 10 ps or more in each
corner. A step up the tree is about twice as long at SS as at FF, so the hold
slack is judged corner by corner. No register may come more than 70 ps before
the latest clock pin. The moved pins load the buffer that drives their new
net, which slows that net's pins and every sink below it. The last move onto a
net is therefore undone while one of the net's pins is within 5 ps of the
clock slew limit at TT, or while the net lies above the latest clock pin and
that pin has come later than before the moves. A leaf buffer that the kept moves leave without a
load is removed.

The sign-off holds clock-pin slew to 60 ps at TT. On run U's extracted layout
the slew of a clock pin at TT ran from 0.69 to 0.96 of its slew at SS, so no
bound at SS stands for it, and the ECO sessions load TT as a third corner.
The clock pins of a leaf that are within 5 ps of the limit at TT move to a
copy of the leaf buffer placed at their centre, on the same input net, so
that they keep the leaf's depth. Every other pin of the leaf that is nearer
to that centre than to the buffer goes with them. In run U the tree stage
left a leaf of eight registers 52 um wide, whose three far pins came to 67 to
69 ps at TT. The spread is read at SS from arrivals without the 5% late
derate, as the skew target counts them.

A register that captures a failing path then takes its clock later, through
one to three BUFx2 cells of its own placed beside it. The delay is bounded
by the hold slack into the register and the setup slack out of it, each less
10 ps, and no register may come more than 70 ps after the earliest clock pin.
Both bounds leave 10 ps of the 80 ps skew target to the routing of the moved
clock pins. Each BUFx2 adds about 17 ps at SS.

Each of the two moves visits at most the 150 registers of a pass with the
worst slack, because the timing is found again after every buffer. With 14 ns
of failing setup, the two moves took most of an hour of the first pass.

Link credits
------------

A TXDAT credit is taken when a read is issued. Its beat reaches the TXDAT
pins, the crosspoint returns the credit after its return latency L (the cycles
from the beat to the ``lcrdv`` pulse), and the returned credit is registered
at the pins and counted before the issue check sees it. Each credit is then
out of use for 8 + L cycles, and hits use one a cycle, so the crosspoint must
grant 8 + L TXDAT credits for 30 GB/s (64 bytes every two cycles at
937.5 MHz), which is ten when credits come back two cycles after their beats.
The slice counts up to 15. Sizing receive buffers to the credit return latency in
cycles is the rule given in "Arm Neoverse CMN-650 Architecture and
Configuration Guide", section 3.1 "RN-F configuration".

Tracker
-------

A hit holds its entry from issue to CompAck, and the queue head needs up to
three free entries to issue. At one request every two cycles, 32 entries let a
hit's CompAck arrive up to (32 - 3) x 2 = 58 cycles after issue before hits
stall, which is far more than the round trip to a cluster. Misses hold an entry
for the whole memory round trip, so N entries keep up to N lines in flight, and
miss bandwidth grows as N x 64 bytes over the memory latency. Neither the four
fill buffers nor the TXDAT credits cut this down, because a read takes its
buffer at its first R beat and a miss releases its credit promise in cycle 3.
The growth stops where CompData leaves the fill buffers, at most one line every
four cycles (15.0 GB/s; the interface specification gives the bound, and the
README the testbench's sustained miss-stream figures). The 6-bit
AXI ID and the 6-bit STATUS field both allow up to 63 entries.

Size
----

The slice is sized from its synthesized netlist. ``make synth`` on commit
5133b9b, with ``TRACKER_ENTRIES`` at 24, gives 79,836 standard cells with
10,982 um2 of cell area, and 16,332 of the cells are flip-flops. Run E, built
from commit 7a9642d before the W output stage and the restored bus ports, had
78,999 cells and 16,068 flip-flops. With the register file on clock gates
(commit fad4fcd), synthesis gives 79,437 cells, 194 clock gates among them.

Only the flip-flops of the flat netlist keep the instance name of their unit.
The cells of each unit are therefore counted in a second synthesis that keeps
the unit hierarchy (``read_slang --keep-hierarchy`` and no ``-flatten``). It gives 81,735 cells, 2% more than the flat netlist,
because no logic is merged across unit boundaries. Flip-flops are counted in
the flat netlist by instance name.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Estimate, 32 entries
     - Cells, 24 entries
     - Flip-flops
   * - Tracker
     - 11,000
     - 32,907
     - 5,020
   * - Line buffers
     - 9,500
     - 23,956
     - 5,408
   * - Request pipeline
     - 6,500
     - 8,067
     - 1,326
   * - CHI link
     - 5,500
     - 5,101
     - 2,103
   * - Data banks
     - 4,500
     - 3,057
     - 282
   * - Snoop filter
     - 3,500
     - 3,417
     - 648
   * - AXI master
     - 2,000
     - 2,666
     - 985
   * - Register port
     - 1,500
     - 2,434
     - 535
   * - Unit clock gates, reset synchronizers and top level
     -
     - 130
     - 25
   * - Total
     - 44,000
     - 81,735
     - 16,332

The estimate was made before the RTL and allowed too little for the selection
logic around each unit's storage. Two units account for 36,400 of the 37,700 cells
by which it fell short, and the others lie within 1,600 cells of their
estimates.

* A tracker entry costs about 1,370 cells, against the 340 assumed. About 210
  of them are flip-flops. The rest is the entry's own state update, which
  several events can change in one cycle, and its share of the and-or trees
  that read an entry's address and fields for snoops, responses, AR, AW and
  TXDAT.
* The line buffers hold 4,096 bits of data and 1,312 bits of staging. Every
  data bit has its own write multiplexer, and three read ports (a line for the
  banks, a beat for TXDAT and a beat for AXI W) select over the buffers.

The first synthesis gave 80,052 cells at 32 entries and 69,265 at 24
(``runs/first_synthesis.rst``), so every tracker size in the accepted range of
24 to 48 lies above the 50,000 cells first planned. The tracker therefore has
24 entries, the smallest size accepted, and no logic is added or removed to
meet a count. Hold padding on the 2,686 SRAM inputs (about 55 ps each at FF)
adds roughly 5,000 to 13,000 buffers after routing, which the routed count
carries on top.


RTL freeze
==========

The RTL is frozen at commit b00b8e9, with ``TRACKER_ENTRIES`` at 24. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit message and recorded under ``runs/``. Since the freeze the
unit gates open from a ``reset_sync`` of their own (the crossings report of
run D, ``runs/second_pass.rst``), and the W channel's data waits in two beat
registers behind a registered select (the timing reports of run E,
``runs/w_channel.rst``). Placed on the frozen core, run E took 40,193 um2
(50.2%).

The outline at freeze is a die of 313.20 by 263.52 um (82,534 um2), with a
core of 308.88 by 259.20 um (80,062 um2, 1.19:1). The frozen RTL placed on the
trial core of 308.88 by 257.04 um (run D, ``runs/first_pass.rst``) takes
40,212 um2 of cells, taps and macros, which is 50.2% of the frozen core. The
trial core, one 2.16 um step shorter, gave 50.6%. Revision 2 keeps the width,
and 56% of the same placed area gives a core height of about 232 um. Every
west and east pin lies within 200 um of the south edge of the core, and the
south pins stay where they are, so all kept pins fit inside revision 2's
outline.
