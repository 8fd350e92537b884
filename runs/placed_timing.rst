Placed timing of the first full netlist
=======================================

The first two placements of the real RTL ran the flow from synthesis to
detailed placement (``make placed``, 4 threads) with scan flops swapped in,
clock gates mapped, both corners loaded and the func constraints with their
uncertainty and derates. Timing was read at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Overflow
   * - 1
     - 32 entries, commit 5fed650
     - 52%
     - -553.9
     - -2,544
     - 0 (global route, 19% usage)
   * - 2
     - 32 entries, the core of commit 6d160b9
     - 52%
     - -526.4
     - -2,457
     - not routed
   * - 3
     - 24 entries, commit 09bc1db
     - 50%
     - -230.1
     - -877
     - not routed

From ``reports/placed_timing.rpt`` of run 2::

    ss setup: wns -526.4 ps, tns -2456897 ps, target wns -53 ps, missed

The target is -53 ps, so placement misses it by about 470 ps. A run with
ideal wires gave -488 ps, so the miss is in the logic and not in the wires.
The worst path is the cycle-1 path from the request queue head into the
tracker's tail pointers (``u_chi_link.request_queue[42]_reg`` to
``u_tracker.tail[17]_reg``, 1,486 ps of arrival against 1,015 ps required).
It has about 36 levels: the line-address compare over every entry, the match
reduction, and then a serial AND-OR chain that picks the youngest matching
entry one entry after another. The cycle-5 path from the array register to
the TXDAT output register (``u_data_banks.hit_beat_data[9]_reg`` to
``u_chi_link.chi_txdat_flit[55]_reg``) arrives at 453 ps and meets its
budget with 561 ps to spare.

The fix belongs in the RTL: the priority selects become one-hot AND-OR
trees, the free-entry and chain-tail choices are computed from registered
vectors a cycle ahead, and the entry address is read through one shared
port. Repair at placement was bounded to the worst path (500 moves),
because a full repair over about 12,000 failing endpoints made no progress
in 15 minutes.

Run 3 takes the 24-entry tracker with its first-free select, free-entry count
and valid count rewritten as log-depth trees (commit 09bc1db, 8 threads). From
its ``reports/placed_timing.rpt``::

    ss setup: wns -230.1 ps, tns -877069 ps, target wns -53 ps, missed

The cycle-1 path (``u_chi_link.request_queue[37]_reg`` to
``u_tracker.tail[6]_reg``) improved from -470 ps to -211 ps. The worst path
is now the RXDAT write into the line buffers
(``u_chi_link.data_read_index[0]_reg`` to
``u_line_buffers.wb_store[1470]_reg``, 1,225 ps against 995 ps required).
The staging FIFO's head is decoded, its buffer chosen and the write enable
spread over 256 flip-flops in one cycle, with a 233 ps buffer on the long
wire into the writeback buffers. Registering the chosen buffer and beat one
cycle ahead of the write removes the decode from this path. The cycle-5 path
meets its budget with 563 ps to spare.

Not run: clock tree, routing, and hold at FF.

Runs 4 and 5: the RXDAT path, the gate enables and the wait vectors
--------------------------------------------------------------------

Run 4 (commit 8d6a184, 8 threads) took the RTL with the RXDAT destination
registered a cycle ahead and every line-buffer write staged one cycle at the
buffer inputs, the request queue's head selected last, two response registers,
and the unit clock gates enabled from registered flags. The RXDAT path met,
and TNS fell from -877 ns to -132 ns, but the cycle-1 path into the tracker's
tail pointers stayed the worst::

    ss setup: wns -247.7 ps, tns -132024 ps, target wns -53 ps, missed

Run 5 (commit 6348d7a, 8 threads) adds the tracker's wait vectors, which
replace the youngest-entry chain and its priority select, the response decode
a cycle early, and the filter's other-holder vector formed in cycle 2. From
``reports/placed_timing.rpt``::

    ss setup: wns -28.2 ps, tns -5099 ps, target wns -53 ps, met

The worst paths are now the synchronized reset's fanout into the request
pipeline's pseudo-LRU bits (-28.2 ps) and a fill buffer's CompData into the
TXDAT output register (``u_tracker.send_fill[0]_reg`` to
``u_chi_link.chi_txdat_flit[86]_reg``, -26.2 ps). The cycle-1 path
(``u_chi_link.request_queue_head[35]_reg`` to
``u_tracker.issue_vector[15]_reg``) meets with 27.2 ps, and the cycle-5 path
with 530.5 ps. Synthesis gave 79,879 standard cells and placement 52%
utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cycle 1 (ps)
     - Cycle 5 (ps)
   * - 3
     - -230.1
     - -877
     - -211
     - +563
   * - 4
     - -247.7
     - -132
     - -164.4
     - +465.7
   * - 5
     - -28.2
     - -5.1
     - +27.2
     - +530.5

Separate placements of the same logic on other branches moved the worst path
by about 100 ps, so the margin of run 5 is small. These runs time ideal
clocks. The gate enables were also timed with each gate's clock 600 ps ahead
of the registers, as the tree puts it, and had positive slack at SS.

Run 6: stitched chains and registered fill-buffer CompData
----------------------------------------------------------

Run 6 (commit e94895d, 8 threads) is the first placement with the chains
stitched ahead of repair. Its RTL registers fill-buffer CompData before
TXDAT, compares new victims with the tracker entries when they are created,
and opens the CHI link's gate from the tracker's flit registers. From
``reports/placed_timing.rpt``::

    ss setup: wns -44.6 ps, tns -414 ps, target wns -53 ps, met

The worst paths run from ``u_req_pipe.s1_part_mask[2]_reg`` into the
victim-entry registers (-44.6 ps), a partition mask through the way choice.
The cycle-1 path meets with 6.2 ps and the cycle-5 path with 578.1 ps.
Synthesis gave 78,781 standard cells and placement 51% utilization.
