=================
Slice interface
=================

The slice ``slc_slice`` is the home node for one sixteenth of the system cache.
Requests from four CPU clusters arrive over a subset of AMBA CHI on the west
edge, lines are read from and written to memory over a 256-bit AXI4 master on
the east edge, and a four-phase register port on its own clock configures the
slice and reads its counters. This document specifies what is seen at those
ports. Internal structure is described only where it explains an outcome.

Every CHI and AXI signal is sampled and driven on the rising edge of ``clk``
(937.5 MHz). The register port runs on ``reg_clk`` (100 MHz), which is
asynchronous to ``clk``. "Cycle" means a ``clk`` cycle unless stated otherwise.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 48

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 937.5 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low. Also resets the CHI link partner and the memory
       controller's AXI port.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``reg_clk``
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``reg_clk``
     - Scan chain outputs. Not used while ``scan_en`` is 0.

Each scan chain holds flip-flops of one clock domain. The testbench holds
``scan_en`` at 0, and the rest of this document assumes it.

CHI channels
------------

Every channel has the four signals below, named ``chi_<channel>_<signal>``.
The three inbound channels are ``rxreq``, ``rxrsp`` and ``rxdat``, and the three
outbound channels are ``txrsp``, ``txsnp`` and ``txdat``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Signal
     - Inbound (rx)
     - Outbound (tx)
     - Meaning
   * - ``flitpend``
     - in
     - out
     - Flit pending. Inbound it wakes the link's clock gate, so the partner
       must assert it in the cycle before every inbound ``flitv`` and may hold
       it high. Outbound it is 1 whenever the slice is out of reset.
   * - ``flitv``
     - in
     - out
     - A flit is transferred in every cycle in which ``flitv`` is 1.
   * - ``flit``
     - in
     - out
     - Flit payload, width by channel (REQ 67, RSP 37, SNP 59, DAT 302).
   * - ``lcrdv``
     - out
     - in
     - One link credit is granted in every cycle in which ``lcrdv`` is 1.

AXI4 master
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Port
     - Direction
     - Width
     - Value or meaning
   * - ``axi_awid``
     - out
     - 6
     - Tracker entry index of the transaction.
   * - ``axi_arid``
     - out
     - 6
     - 0 on every read.
   * - ``axi_awaddr``, ``axi_araddr``
     - out
     - 40
     - ``{line address, 6'b0}``.
   * - ``axi_awlen``, ``axi_arlen``
     - out
     - 8
     - 1 (two beats).
   * - ``axi_awsize``, ``axi_arsize``
     - out
     - 3
     - 5 (32 bytes a beat).
   * - ``axi_awburst``, ``axi_arburst``
     - out
     - 2
     - INCR (``2'b01``).
   * - ``axi_awprot``, ``axi_arprot``
     - out
     - 3
     - ``{1'b0, NS, 1'b0}``.
   * - ``axi_awvalid``, ``axi_arvalid``
     - out
     - 1
     - Address valid.
   * - ``axi_awready``, ``axi_arready``
     - in
     - 1
     - Address ready.
   * - ``axi_wdata``
     - out
     - 256
     - Bytes 0 to 31 of the line on the first beat, 32 to 63 on the second.
   * - ``axi_wstrb``
     - out
     - 32
     - All ones.
   * - ``axi_wlast``
     - out
     - 1
     - 1 on the second beat.
   * - ``axi_wvalid``
     - out
     - 1
     - Write data valid.
   * - ``axi_wready``
     - in
     - 1
     - Write data ready.
   * - ``axi_bid``
     - in
     - 6
     - Write response ID.
   * - ``axi_bresp``
     - in
     - 2
     - Write response. Bit 1 set is an error.
   * - ``axi_bvalid``
     - in
     - 1
     - Write response valid.
   * - ``axi_bready``
     - out
     - 1
     - 1 whenever the slice is out of reset.
   * - ``axi_rid``
     - in
     - 6
     - Read data ID. Not used, because every read has ID 0.
   * - ``axi_rdata``
     - in
     - 256
     - Bytes 0 to 31 on the first beat, 32 to 63 on the second.
   * - ``axi_rresp``
     - in
     - 2
     - Read response. Bit 1 set is an error.
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst.
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - Read data ready, as described under AXI transfers.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - Request, held until ``cfg_ack`` is seen high.
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high. 0 after a write.

All register port signals are sampled and driven on ``reg_clk``.

Output values
-------------

Valid, ``lcrdv`` and ready outputs (``chi_*_flitv``, ``chi_rx*_lcrdv``,
``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``,
``axi_rready``) and ``cfg_ack`` are 0 while the reset of their domain is
asserted. Outbound ``flitpend`` is 0 in reset. Payload outputs (flits, AXI
address, control and data fields, ``cfg_rdata``) are loaded only with a
transfer and hold their value otherwise. They are unknown from reset until the
first transfer.


Link layer
==========

Flit layouts
------------

Bit positions are given for the ``flit`` port of each channel. Inbound and
outbound RSP flits have one layout, as do inbound and outbound DAT flits.
Node IDs are 7 bits, TxnID and DBID 8 bits. An entry index is placed in the
low bits of DBID, TxnID or AWID, and the upper bits are 0.

.. list-table:: REQ flit, 67 bits
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 66:63
     - ``part_id``
     - Partition ID, selects ``PART_MASK[part_id]``.
   * - 62
     - ``ns``
     - Non-secure bit.
   * - 61:28
     - ``addr``
     - Line address PA[39:6].
   * - 27:22
     - ``opcode``
     - Request opcode.
   * - 21:14
     - ``txnid``
     - Requester's transaction ID.
   * - 13:7
     - ``srcid``
     - Requester's node ID.
   * - 6:0
     - ``tgtid``
     - Not used by the slice.

.. list-table:: RSP flit, 37 bits
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 36:29
     - ``dbid``
     - Data buffer ID.
   * - 28:26
     - ``resp``
     - Response state.
   * - 25:22
     - ``opcode``
     - Response opcode.
   * - 21:14
     - ``txnid``
     - Transaction ID.
   * - 13:7
     - ``srcid``
     - Sender's node ID.
   * - 6:0
     - ``tgtid``
     - Target node ID.

.. list-table:: SNP flit, 59 bits
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 58:55
     - ``targets``
     - Target vector. Bit *i* addresses cluster *i*.
   * - 54
     - ``ns``
     - Non-secure bit.
   * - 53:20
     - ``addr``
     - Line address PA[39:6].
   * - 19:15
     - ``opcode``
     - Snoop opcode.
   * - 14:7
     - ``txnid``
     - Tracker entry index.
   * - 6:0
     - ``srcid``
     - Slice node ID (register ``NODE_ID``).

.. list-table:: DAT flit, 302 bits
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 301:46
     - ``data``
     - 32 bytes. Byte *k* of the beat is ``data[8k+7:8k]``.
   * - 45:44
     - ``data_id``
     - 0 for bytes 0 to 31 of the line, 2 for bytes 32 to 63.
   * - 43:36
     - ``dbid``
     - Data buffer ID.
   * - 35:33
     - ``resp``
     - Response state.
   * - 32:29
     - ``opcode``
     - Data opcode.
   * - 28:22
     - ``home_nid``
     - Home node ID.
   * - 21:14
     - ``txnid``
     - Transaction ID.
   * - 13:7
     - ``srcid``
     - Sender's node ID.
   * - 6:0
     - ``tgtid``
     - Target node ID.

Opcodes and states
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 32 12 42

   * - Channel
     - Opcode
     - Value
     - Direction
   * - REQ
     - LCrdReturn
     - 0x00
     - inbound, discarded
   * - REQ
     - ReadShared
     - 0x01
     - inbound
   * - REQ
     - ReadUnique
     - 0x07
     - inbound
   * - REQ
     - CleanUnique
     - 0x0B
     - inbound
   * - REQ
     - Evict
     - 0x0D
     - inbound
   * - REQ
     - WriteEvictFull
     - 0x15
     - inbound
   * - REQ
     - WriteBackFull
     - 0x1B
     - inbound
   * - RSP
     - LCrdReturn
     - 0x0
     - inbound, discarded
   * - RSP
     - SnpResp
     - 0x1
     - inbound
   * - RSP
     - CompAck
     - 0x2
     - inbound
   * - RSP
     - Comp
     - 0x4
     - outbound
   * - RSP
     - CompDBIDResp
     - 0x5
     - outbound
   * - SNP
     - SnpShared
     - 0x01
     - outbound
   * - SNP
     - SnpUnique
     - 0x07
     - outbound
   * - SNP
     - SnpCleanInvalid
     - 0x09
     - outbound
   * - DAT
     - LCrdReturn
     - 0x0
     - inbound, discarded
   * - DAT
     - SnpRespData
     - 0x1
     - inbound
   * - DAT
     - CopyBackWrData
     - 0x2
     - inbound
   * - DAT
     - CompData
     - 0x4
     - outbound

The ``resp`` field encodes a cache state, with bit 2 set when dirty data is
passed (PassDirty).

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 12

   * - State
     - Value
     - State
     - Value
   * - I
     - 0
     - I_PD
     - 4
   * - SC
     - 1
     - SC_PD
     - 5
   * - UC
     - 2
     - UD_PD
     - 6
   * - SD
     - 3
     - SD_PD
     - 7

An inbound flit with opcode 0 (LCrdReturn) is discarded and its credit is
granted again. An inbound opcode that the table does not list for its channel
is a protocol error of the partner, and its outcome is not specified. The slice
never sends LCrdReturn.

Link credits
------------

The slice grants credits on the inbound channels for the buffer space behind
them, so an inbound flit is not refused.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Channel
     - Credits
     - Buffer
   * - RXREQ
     - 8
     - Request queue
   * - RXRSP
     - 4
     - Response staging
   * - RXDAT
     - 4
     - Data beat staging

After reset the slice grants each channel's credits at one per cycle, one
``lcrdv`` pulse for each credit, and the channels are granted in parallel. A
credit is granted again when its buffer entry frees. While the slice is idle,
the partner holds 8, 4 and 4 credits. A flit sent without a credit is a
protocol error of the partner.

On the outbound channels the slice counts the ``lcrdv`` pulses it receives, up
to 15 a channel, and every flit it sends uses one. The partner may grant
outbound credits from the first cycle in which outbound ``flitpend`` is 1. The
partner must not have more than 15 unused credits outstanding on a channel.


Addresses
=========

A line address is PA[39:6]. The NS bit is part of the address everywhere, so
two lines that differ only in NS are different lines in the SLC, the snoop
filter, the tracker, snoops and memory requests. The SLC has 128 sets of 8 ways
(set index PA[12:6]), and the snoop filter has 256 sets of 8 ways (set index
PA[13:6]). These indexes are needed to build set conflicts in tests.

The cluster of a node ID is the lowest *i* for which ``CLUSTER_ID[i]`` equals
it. A node ID that matches no ``CLUSTER_ID`` register is taken as cluster 0.

A request's ``part_id`` selects ``PART_MASK[part_id]``, in which bit *w*
allows the request to allocate in SLC way *w*. Lookups find a line in any
way, whatever the mask.


Transactions
============

Field values
------------

Every request is given a tracker entry when it is issued. Its index is placed
in the DBID of the slice's responses, in the TxnID of its snoops and in its
AWID. No two transactions in flight have the same index. The index is chosen
by the slice, so a testbench takes it from the flits and must not predict it.

.. list-table:: Outbound messages
   :header-rows: 1
   :widths: 16 9 15 11 14 10 25

   * - Message
     - Channel
     - ``tgtid``
     - ``srcid``
     - ``txnid``
     - ``dbid``
     - Other fields
   * - CompData
     - DAT
     - requester's SrcID
     - ``NODE_ID``
     - request TxnID
     - entry
     - ``home_nid`` = ``NODE_ID``. ``resp`` SC, UC or UD_PD.
   * - Comp
     - RSP
     - requester's SrcID
     - ``NODE_ID``
     - request TxnID
     - entry
     - ``resp`` UC or I.
   * - CompDBIDResp
     - RSP
     - requester's SrcID
     - ``NODE_ID``
     - request TxnID
     - entry
     - ``resp`` I.
   * - Snoop
     - SNP
     -
     - ``NODE_ID``
     - entry
     -
     - ``targets``, ``ns``, ``addr`` of the line.

CompData is sent as two DAT flits in consecutive cycles, ``data_id`` 0 first and
``data_id`` 2 second, with all other fields equal.

.. list-table:: Inbound messages
   :header-rows: 1
   :widths: 18 9 25 48

   * - Message
     - Channel
     - ``txnid``
     - Fields used
   * - CompAck
     - RSP
     - DBID of the CompData or Comp
     - ``txnid``
   * - SnpResp
     - RSP
     - the snoop's TxnID
     - ``txnid``, ``srcid``, ``resp`` (final state I or SC)
   * - SnpRespData
     - DAT
     - the snoop's TxnID
     - ``txnid``, ``srcid``, ``resp`` (I, SC, I_PD or SC_PD), ``data_id``,
       ``data``
   * - CopyBackWrData
     - DAT
     - DBID of the CompDBIDResp
     - ``txnid``, ``resp`` (UD_PD, SD_PD, UC, SC or I), ``data_id``, ``data``

Fields not listed are ignored on inbound flits, among them every ``tgtid``.
The two beats of one inbound data message may arrive in either order and need
not be consecutive, and beats of different messages may interleave. A response
whose TxnID names no entry that waits for it is a protocol error of the
partner, and its outcome is not specified.

Snoops
------

A snoop is one SNP flit that uses one TXSNP credit, whatever the number of
targets. Each cluster named in ``targets`` answers once, with SnpResp
or with two beats of SnpRespData, using its own node ID as ``srcid``. The slice
matches an answer to its target by the cluster of that ``srcid``. The requester
is not a target of the snoops for its own request, and a requester recorded
as the unique holder of its own line counts as no holder. A snoop may reach a
cluster that has silently dropped the line, which then answers SnpResp with
state I.

Read requests
-------------

ReadShared, ReadUnique and CleanUnique each end with CompAck from the
requester. The SLC never holds a line that a cluster may hold in a unique
state, so an SLC hit does not meet a unique holder. In the tables, "a way is
free" means that the partition mask allows at least one SLC way of the set that
no transaction in flight has locked for a write.

.. list-table:: ReadShared
   :header-rows: 1
   :widths: 34 20 20 26

   * - Case
     - Traffic
     - Response
     - SLC afterwards
   * - SLC hit
     - none
     - CompData SC from the SLC
     - line kept
   * - SLC miss, no unique holder, a way is free
     - AXI read
     - CompData SC
     - line filled clean
   * - SLC miss, no unique holder, no way free, another cluster holds the line
     - AXI read
     - CompData SC
     - no fill
   * - SLC miss, no unique holder, no way free, no other holder
     - AXI read
     - CompData UC
     - no fill
   * - Unique holder answers SnpRespData with PassDirty
     - SnpShared
     - CompData SC with the snooped data
     - filled dirty if a way is free, otherwise the data is written to
       memory
   * - Unique holder answers clean SnpRespData
     - SnpShared
     - CompData SC with the snooped data
     - no fill
   * - Unique holder answers SnpResp
     - SnpShared, then AXI read
     - CompData SC
     - filled clean if a way is free

A ReadShared that snooped is always answered SC. Afterwards the requester is
recorded as a holder, the snooped cluster stays a holder only if its final
state is SC, and no cluster is unique unless the requester was answered UC.
"No fill" means that the SLC does not hold the line afterwards, even when a way
had been chosen for it, so a later ReadShared of the line misses.

.. list-table:: ReadUnique
   :header-rows: 1
   :widths: 34 20 26 20

   * - Case
     - Traffic
     - Response
     - SLC afterwards
   * - SLC hit, no other holder
     - none
     - CompData UC from the SLC, or UD_PD if the SLC copy was dirty
     - invalidated
   * - SLC hit, other holders
     - SnpUnique to all other holders
     - as above, after all snoop answers
     - invalidated
   * - SLC miss, no other holder
     - AXI read
     - CompData UC
     - no fill
   * - SLC miss, a snoop answer carries PassDirty data
     - SnpUnique to all other holders
     - CompData UD_PD with that data, no AXI read
     - no fill
   * - SLC miss, snoop answers carry only clean data
     - SnpUnique to all other holders
     - CompData UC with that data, no AXI read
     - no fill
   * - SLC miss, no snoop answer carries data
     - SnpUnique to all other holders, then AXI read
     - CompData UC
     - no fill

A ReadUnique that snoops sends CompData only after all snoop answers have
arrived. After an SLC hit its data is the SLC copy that the lookup found, even
if another request fills a way of the same set meanwhile, and the hit latency
of the fixed slots does not apply. Afterwards the requester is the only holder
and is unique.

.. list-table:: CleanUnique
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Traffic
     - Response and SLC
   * - SLC miss
     - SnpUnique to all other holders, if any
     - Comp UC after all snoop answers
   * - SLC hit, clean copy
     - SnpUnique to all other holders, if any
     - Comp UC after all snoop answers. SLC copy invalidated.
   * - SLC hit, dirty copy
     - as above, and an AXI write of the SLC copy
     - Comp UC after all snoop answers. SLC copy invalidated.

PassDirty data in a snoop answer to a CleanUnique is written to memory, and
clean snoop data is dropped. Comp may be sent before the AXI write of the same
transaction completes. Afterwards the requester is the only holder and is
unique.

Write requests
--------------

WriteBackFull and WriteEvictFull are handled alike. The slice answers
CompDBIDResp, and the requester then sends CopyBackWrData with ``txnid`` equal
to that DBID and ``resp`` equal to its state. The requester is no longer
recorded as a holder. The data is dirty when ``resp`` has PassDirty (UD_PD or
SD_PD).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome for the data
   * - The requester was not recorded as a holder when the request was
       performed, or the data comes with state I
     - discarded
   * - SLC hit
     - line rewritten, dirty if either copy was dirty
   * - SLC miss, a way is free
     - line filled, dirty if the data is dirty
   * - SLC miss, no way free, dirty data
     - AXI write
   * - SLC miss, no way free, clean data
     - dropped

CompDBIDResp is sent in all cases, and the data is accepted before it is
discarded. A write does not end with CompAck. When the data is discarded or
dropped after an SLC miss, the SLC does not hold the line afterwards, and a
later ReadShared of the line misses.

Evict
-----

Evict removes the requester from the line's holders and is answered Comp with
state I. It has no data and does not end with CompAck.

Evictions
---------

A ReadShared, ReadUnique or CleanUnique whose line has no snoop filter entry
takes the first empty way of the filter set in index order. When the set is
full, the entry in the way named by a single round-robin pointer for all sets,
which is 0 after ``rst_n``, is evicted, and the pointer advances by one. The evicted line is snooped with
SnpCleanInvalid to all clusters recorded as its holders. PassDirty data in the
answers is written to memory, and clean data is dropped.

A fill into a way that holds another valid line replaces that line. A dirty
victim is written to memory, and a clean one is dropped. The SLC prefers the
lowest-numbered free way that holds no valid line, and otherwise chooses among
the free ways by tree pseudo-LRU. A ReadShared hit and a ReadShared or write
miss that finds a free way mark that way most recently used. The victim choice is not part of this
interface beyond that, so a testbench must not predict which line a fill
replaces. A line stays in the SLC until a fill in its set replaces it or a
ReadUnique or CleanUnique invalidates it.

Data
----

Every CompData carries the line's latest value, which is the last dirty data
that a cluster passed to the slice (by CopyBackWrData or SnpRespData with
PassDirty), or else the value in memory. Dirty data that the SLC cannot keep is
written to memory.

AXI transfers
-------------

Every AXI transaction carries one line. AWIDs are entry indexes, so the memory
controller may complete writes in any order. W bursts follow the order of their
AW transfers, and the memory controller must accept a W beat that arrives
before its AW. Every read has ARID 0, so read data returns in AR order, one
burst after another. An error response (RRESP or BRESP bit 1 set) is counted in
``COUNT7`` once for each beat or response that carries it, and is otherwise
treated as OKAY.

``axi_rready`` is 1 after the first beat of a burst until its last beat is
taken. Before the first beat of a burst it is 1 only while the slice holds a
free fill buffer for that line, and otherwise it stays 0 until a buffer frees.
The buffers free without any further read data, so R never waits on itself.
``axi_rready`` may be 1 while no read data is due. The number of reads
outstanding is limited only by the tracker entries, not by the four fill
buffers.

For one line, at most one AXI transaction is outstanding at a time, and the
AXI transactions of later requests to that line are issued after the earlier
one completes (last R beat or B).


Ordering
========

The table gives the outcome wherever requests can meet on one address or
resource. Where it says the order is free, a testbench must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Situation
     - Outcome
   * - Requests to the same line
     - Performed in the order in which they arrive on RXREQ. A request waits
       for every earlier transaction on its line to finish: a read until its
       CompAck (and its SLC fill), a write until its data is written or
       discarded, a filter eviction until its last snoop answer, and any
       transaction that writes memory until its B response. Requests to other
       lines behind it are not held up.
   * - ReadShared behind a ReadShared answered SC
     - Once the earlier ReadShared only awaits its CompAck, the later one is
       performed without waiting for that CompAck. Its CompData may be sent
       before the earlier CompAck arrives. A request of any other kind that
       arrives later waits for the CompAck of every such ReadShared, in
       whatever order they arrive.
   * - Request to a line that an earlier request evicts
     - Treated as a request to the same line as the eviction, so it is
       performed after the eviction finishes. A miss then reads memory after
       the eviction's B response.
   * - Eviction of a line for which a request is waiting
     - A request that still waits for an earlier transaction on its line when
       that line is evicted (from the snoop filter, or as a dirty SLC victim)
       is performed after the eviction finishes, although it arrived before
       the request that caused the eviction. A filter eviction's
       SnpCleanInvalid comes first, and a miss then reads memory after the B
       response of the eviction's write, so the request sees the evicted data.
   * - Requests to the same set, different lines
     - Performed in issue order with no extra wait. Each sees the tags, filter
       entries and replacement state left by the requests issued before it.
   * - Filter eviction of a line with transactions in flight
     - The eviction's SnpCleanInvalid is sent only after every transaction on
       that line that was performed before it has finished, which for several
       ReadShared answered SC means all their CompAcks. The slice never snoops
       a cluster for a line whose CompData it has sent and whose CompAck has
       not arrived.
   * - Write data crossing a snoop
     - A cluster that is snooped for a line after sending WriteBackFull
       answers the snoop (with its data, if dirty) and later sends
       CopyBackWrData with state I. The write is performed after the snoop's
       transaction, finds the requester no longer a holder, and its data is
       discarded after CompDBIDResp.
   * - Evict crossing a snoop
     - The snoop is answered SnpResp I, and the Evict is answered Comp I.
   * - Order of responses to different requests
     - Free, on every channel. The two beats of one CompData stay in consecutive
       cycles.
   * - Order of snoop answers
     - Free. A transaction waits for all of them.
   * - No TXDAT credits
     - A read is issued only if the TXDAT credits held, less the beats
       promised to reads in flight, cover its two beats. A read at the head of
       the request queue waits, and the queue waits behind it. A miss
       releases its promise, and its data waits in its buffer until two
       credits are free. Any number of credits from two up is enough for every
       transaction to finish.
   * - No TXRSP or TXSNP credits
     - Comp, CompDBIDResp and snoops wait for a credit. Their transactions
       stay in the tracker, and nothing is dropped.
   * - Inbound channels
     - The partner sends only with a credit. RXRSP answers are taken every
       cycle.
   * - AXI ready low
     - AR, AW and W wait. ``axi_bready`` stays 1, and ``axi_rready`` follows
       the rule under AXI transfers.
   * - Tracker full
     - The request at the head of the queue is issued only when the tracker
       has a free entry for itself and for each eviction it may cause (one
       filter eviction and one dirty SLC victim), so up to three. Otherwise it
       waits, the request queue fills, and RXREQ credits are withheld.
   * - Request queue full
     - The partner holds no RXREQ credit, and a credit is granted again as
       each request leaves the queue.
   * - Line buffers full
     - A transaction that needs a line buffer waits for one in the tracker
       before it sends CompDBIDResp, an AXI read or a snoop that can return
       data. Nothing is dropped.
   * - Partition mask of zero
     - No way is free. Reads are answered as in the "no way free" rows, dirty
       data that no way can take is written to memory, and clean data is
       dropped. Hits are found as usual.
   * - Every allowed way locked
     - As for a partition mask of zero, for that request.
   * - Register write during traffic
     - A ``PART_MASK`` value applies to requests issued after the write is
       performed. ``NODE_ID`` and ``CLUSTER_ID`` must be changed only while
       STATUS bit 0 reads 0, and the outcome otherwise is not specified.


Throughput and latency
======================

RXREQ accepts a flit in any cycle for which the partner holds a credit. The
slice issues requests from its queue at most one every two cycles, which leaves
the cycles between issues for writing back tag and filter rows. The queue
issues in any cycle except the first and third cycles after an issue. An idle
slice therefore issues a new request in the cycle after it
arrives, unless that cycle is the third after the previous issue, in which case
it issues one cycle later. Chained requests that are replayed use the same
issue cycles and go before the queue head.

Cycle 0 is the cycle in which the request flit is valid on the RXREQ pins.
Beat 0 of a read hit is on the TXDAT pins in cycle 6, or in cycle 7 when the
issue rule delays it, and beat 1 follows in the next cycle. This holds for a
ReadShared or ReadUnique that hits in the SLC and needs no snoop, when no
transaction on its line is in flight, no request is ahead of it in the queue or
waiting for a replay, the tracker has three free entries, the TXDAT credits
cover its beats, and the tag clear after reset has finished.

Hits return one 64-byte line every two cycles, which is 30.0 GB/s at 937.5 MHz.
Hits at the full rate need eight TXDAT credits more than the cycles from a
beat on the TXDAT pins to the ``lcrdv`` pulse that returns its credit: ten
when credits come back two cycles after their beats. With fewer credits, down
to the two that one read needs, hits are slower but correct.

The testbench reports these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line printed
     - Definition
   * - ``FIGURE hit_gbps X``
     - Bytes of hit data in a steady all-hit window of the workload run,
       divided by the cycles from the first to the last beat of the window
       inclusive, times 0.9375. The run grants ten TXDAT credits and returns
       each two cycles after its beat. The target is at least 30.0.
   * - ``FIGURE hit_latency_cycles N``
     - The longest latency, from cycle 0 to beat 0 on the TXDAT pins, of a
       read hit under the conditions above, with requests at least two cycles
       apart and arriving in both phases of the issue rule. The target is at
       most 7.
   * - ``FIGURE miss_stream_gbps X``
     - Bytes of CompData for the middle 384 of 512 ReadShared misses to
       distinct lines, sent with ten TXDAT credits and answered by memory 95
       to 105 cycles after each AR, divided by the cycles from the first to
       the last beat of those 384 inclusive, times 0.9375.
   * - ``FIGURE miss_stream_reads_outstanding X``
     - The mean number of AXI reads outstanding over the same cycles.

Miss bandwidth grows with the number of tracker entries (``TRACKER_ENTRIES``,
24), because every miss holds an entry until its AXI transactions finish and
nothing else limits the reads outstanding. With ten TXDAT credits, more than
four independent misses are outstanding on AXI at once.

The growth stops at 15.0 GB/s. CompData from a fill buffer starts at most once
every three cycles (two beats, then a cycle to load the next send), and it
does not start in a cycle in which a read is in the lookup stage, which every
miss passes once. A stream of read misses is therefore answered at most one
line every four cycles, whatever the number of entries. The ``miss_stream``
case of the testbench's review run measures the sustained rate; the README
gives its figures at 24 entries and in bench-only builds with more.


Registers
=========

Registers are 32 bits wide and are addressed by word on ``cfg_addr``. The
register file is in the ``clk`` domain. Unmapped addresses read 0 and ignore
writes, as do the bits outside the fields below. Writes to read-only registers
are ignored, except that a write of any value to a counter clears it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 16 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x534C4301
     - 31:0 slice identifier
   * - 0x01
     - ``STATUS``
     - RO
     - live
     - 0 slice busy, 13:8 tracker entries in use
   * - 0x02
     - ``NODE_ID``
     - RW
     - 0x10
     - 6:0 slice node ID
   * - 0x04 to 0x07
     - ``CLUSTER_ID0`` to ``CLUSTER_ID3``
     - RW
     - 0, 1, 2, 3
     - 6:0 node ID of cluster *i*
   * - 0x10 to 0x1F
     - ``PART_MASK0`` to ``PART_MASK15``
     - RW
     - 0xFF
     - 7:0 ways in which partition *p* may allocate
   * - 0x20 to 0x27
     - ``COUNT0`` to ``COUNT7``
     - RO, write clears
     - 0
     - 31:0 event count, wraps

The slice is busy while any request, tracker entry, line buffer, AXI
transaction or the tag clear after reset is outstanding. STATUS bit 0 reads 0
only when the slice is idle and every link credit has been granted.

.. list-table:: Event counters
   :header-rows: 1
   :widths: 14 86

   * - Counter
     - Counts
   * - ``COUNT0``
     - Requests that hit in the SLC. ReadShared, ReadUnique, CleanUnique,
       WriteBackFull and WriteEvictFull are counted once each.
   * - ``COUNT1``
     - Requests of the same opcodes that miss in the SLC.
   * - ``COUNT2``
     - SLC fills, that is, lines written into a way that did not hold them.
   * - ``COUNT3``
     - Snoop flits sent.
   * - ``COUNT4``
     - Snoop filter evictions.
   * - ``COUNT5``
     - AXI read transactions (AR transfers).
   * - ``COUNT6``
     - AXI write transactions (AW transfers).
   * - ``COUNT7``
     - AXI error responses, one for each R beat or B response with bit 1 set.

An event in the cycle in which its counter is cleared is lost. The cycle in
which an event is counted is not specified, so only counts read with the slice
idle are exact.

Handshake
---------

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds them until it sees ``cfg_ack`` high. The slice
performs the access once and raises ``cfg_ack`` with ``cfg_rdata``
valid. The requester then drops ``cfg_req``, and the slice drops ``cfg_ack``.
``cfg_ack`` never falls while ``cfg_req`` is high.

While ``clk`` runs and neither reset is asserted, ``cfg_ack`` rises within 8
``reg_clk`` cycles after ``cfg_req`` is first sampled high, and falls within 8
``reg_clk`` cycles after ``cfg_req`` is first sampled low. For a request
pending when ``rst_n`` is released, ``cfg_ack`` rises within 8 ``reg_clk``
cycles after the release, and falls within 8 ``reg_clk`` cycles after
``cfg_req`` is first sampled low or 13 after the release, whichever is later.
The requester may raise ``cfg_req`` again in any cycle after it sees
``cfg_ack`` low.


Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The other flip-flops take the synchronized
reset on a clock edge, so the outputs of a domain have their reset values from
the first edge of its clock after the reset is asserted. A reset must be held
for at least four cycles of its own clock. No port accepts a transfer while the
logic behind it is in reset. ``rst_n`` is also the reset of the CHI link
partner and of the memory controller's AXI port, so credits, outstanding
transactions and IDs restart at both ends together.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - CHI
     - Every transaction is dropped, ``flitv``, ``lcrdv`` and outbound
       ``flitpend`` are 0, and all credits are cleared.
     - Not affected.
   * - AXI
     - Every transaction is dropped, and valid and ready outputs are 0.
     - Not affected.
   * - SLC and snoop filter
     - Emptied. The tag clear after release invalidates every line and filter
       entry, and dirty SLC data is lost without a memory write.
     - Not affected.
   * - Register file
     - Returns to its reset values. Counters read 0.
     - Keeps its values.
   * - Register handshake
     - A request pending across the reset is performed once after release,
       on the reset values. An access whose ``cfg_ack`` rises within three
       ``reg_clk`` cycles after ``rst_n`` is asserted was performed before the
       reset, so a read returns the value from before it. ``cfg_ack`` keeps
       its value while ``cfg_req`` is high. An access acknowledged before or
       during the reset may have its effect removed by it.
     - ``cfg_ack`` is 0 and no access is performed while asserted. A request
       still high after release is performed once, even if it had been
       performed before the reset.

After ``rst_n`` rises, the ``clk`` logic leaves reset within six ``clk``
cycles. From then on ``axi_bready`` and outbound ``flitpend`` are 1, and the
inbound credits are granted as described under Link credits. The partner may
send a flit in the cycle after it receives its first credit, and that flit is
accepted. The slice then clears the SLC tags and the snoop filter, which takes
256 cycles. Requests that arrive during the clear wait in the request queue,
and no request is issued, snooped, answered or sent to memory until the clear
ends.

The slice keeps no record of the lines that the clusters held before
``rst_n``, so the clusters' caches must be flushed or invalidated before
traffic resumes after ``rst_n`` alone. A cluster that keeps a line across the
reset is never snooped for it, and its WriteBackFull or WriteEvictFull data
for that line is discarded. A line whose fill was in flight at the reset is
not in the SLC afterwards, and a read of it returns the value in memory.

After ``reg_rst_n`` rises, a ``cfg_req`` that is high in the first ``reg_clk``
cycle after release is performed once and acknowledged as usual.
