==================
Chip integration
==================

``slc_slice`` is hardened as one flat block. In the application processor's
floorplan it abuts the mesh crosspoint on its west edge, faces the memory
controller across a channel to the east, and has the image signal processor to
its north. The parent supplies two clocks, two resets, the supplies on the M8
and M9 mesh, and the CHI, AXI, register and scan connections. What is seen at
each port is specified in `Slice interface <interface.rst>`_, and the
floorplan and budgets are derived in `Merrittite-SLC slice design
<plan.rst>`_.

The block is not signed off. The figures below are of run S
(``runs/run_s.rst``), whose whole sign-off of both revisions ran at commit
83b3213 on the RTL of dc01e56, and its misses are listed in
``signoff/pending``. The present RTL and synthesis script change the
tracker's grant logic and its mapping (``runs/run_t.rst``). Run U
(``runs/run_u.rst``) laid both revisions out from them, and neither finished
layout meets setup, so they have not been signed off.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 937.5 MHz
     - The LPDDR5X-7500 command clock. The memory controller must be clocked
       from the same source, because the AXI port has no synchronizer.
   * - ``reg_clk``
     - 100 MHz
     - Any source. It is asynchronous to ``clk``, and the only crossing is
       inside the register port.

``reg_clk`` may be stopped or not yet running while ``clk`` runs. ``clk`` may
be stopped only while ``STATUS`` bit 0 reads 0, and a register access made
then is performed when it runs again.

In scan shift both clocks run at 100 MHz. Chain 15 holds the ``reg_clk``
flip-flops, and the other 15 chains hold ``clk`` flip-flops.

Port budgets count from the mean arrival of each clock at the slice's own
registers, so the parent balances its side of each interface against that
arrival and not against the clock pin. The timing models are written with
the routed clock tree, so their arcs at the clock pins already contain the
insertion delay. The slice's own limit holds every port register within
53.3 ps of the mean arrival. In run S's sign-off the port registers were
within 35.3 ps of it at SS in revision 1 and within 29.2 ps in revision 2.


Resets
======

``rst_n`` and ``reg_rst_n`` are active low. They may be asserted
asynchronously, must be held for at least four cycles of their own clock, and
are released through a synchronizer in the slice. No removal or recovery check
applies at the pins. The assertion is bounded by one ``clk`` period
(1,066.67 ps) from the pin.

``rst_n`` must also reset the crosspoint's CHI port that faces the slice and
the memory controller's AXI slave port, in the same assertion. Credits,
outstanding transactions and IDs then restart at both ends together, and a
partner that kept its state would misread the first transfers after release.

A reset of ``rst_n`` alone clears the SLC and the snoop filter. The filter
then no longer records which lines the clusters hold, so the clusters' caches
must be flushed or invalidated before ``rst_n`` is asserted without a reset of
the clusters. Dirty SLC lines are lost without a memory write, and this
includes lines that the clusters wrote back to the slice before the reset. The
slice has no operation that writes its dirty lines to memory on request. The register
file also returns to its reset values, so ``NODE_ID``, ``CLUSTER_ID0`` to
``CLUSTER_ID3`` and the partition masks must be written again before traffic
resumes unless their reset values suit the system. After release the slice
clears its tag and filter arrays for 256 cycles, and requests that arrive
meanwhile wait in its queue.

``reg_rst_n`` alone resets only the ``reg_clk`` half of the register port and
leaves the cache and the register values untouched.


Link credits
============

The slice grants 8 RXREQ, 4 RXRSP and 4 RXDAT credits, one ``lcrdv`` pulse
per cycle after reset. It counts up to 15 credits on each outbound channel,
and the crosspoint must never leave more than 15 unused credits outstanding on
one channel.

Hits return at 30 GB/s (one 64-byte line every two cycles) when the
crosspoint grants eight TXDAT credits more than its return latency, the
cycles from a beat on the TXDAT pins to the ``lcrdv`` pulse that returns its
credit. A read takes its credits when it issues, and a returned credit is
registered at the pins and counted before the issue check sees it, so each
credit is out of use for eight cycles plus the return latency while hits use
one a cycle. A crosspoint that returns credits two cycles after their beats
must therefore grant ten. With fewer credits the slice stays correct, but hits
issue only as credits return. The testbench's workload run grants ten TXDAT
credits, each returned two cycles after its beat, and measured 30.0 GB/s in
the whole sign-off of run S.


Port budgets
============

The budgets are the specification's locked limits (``signoff/slc_slice.limits.toml``)
as the mode constraints apply them. Outside delays are given against the mean
clock arrival described above. The inside budget is what the slice keeps after
the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 16 20

   * - Ports
     - Clock
     - Outside, max and min (ps)
     - Inside (ps)
     - Output load (fF)
     - Notes
   * - ``chi_*``
     - ``clk``
     - 430, 0
     - 606.7
     - 4
     - Crosspoint abuts the west edge
   * - ``axi_*``
     - ``clk``
     - 590, 0
     - 446.7
     - 10
     - Memory controller across a channel to the east
   * - ``cfg_*``
     - ``reg_clk``
     - 4,500, 0
     - 5,470
     - 4
     - See below for the held fields
   * - ``scan_*``
     - ``clk``, or ``reg_clk`` for chain 15
     - 4,500, 0
     - 5,470 in shift
     - 4
     - Setup checked in shift only
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 1,066.67 maximum delay
     -
     -
     - No hold or removal check

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and the hold
uncertainty is 8 ps. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are also
read by ``clk`` registers straight from the pins, which the constraints allow
5,566.67 ps (4.5 ns outside and one ``clk`` period), because the requester
holds them stable while ``cfg_req`` is high.

Run P's sign-off meets every port budget of revision 1 at SS, TT and FF.
Revision 2's setup misses at SS are listed in ``signoff/pending``.


Supplies and IR drop
====================

The supply pins are the straps of the M8 and M9 mesh, ``VDD`` and ``VSS``.
Both layers use the same pattern.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - VDD to VSS spacing (um)
   * - M9
     - vertical
     - 1.6
     - 27.0
     - 1.6
   * - M8
     - horizontal
     - 1.6
     - 27.0
     - 1.6

The first strap of each layer lies 4.0 um inside the core edge. Signals
inside the block use M1 to M7 and the mesh takes M8 and M9, so the abstract
obstructs every layer up to M9. The parent's grid meets the straps from above
or where they reach the block's edge, and no parent signal is routed over the
block.

Static IR drop is limited to 2% of the supply on each rail, which is 14 mV at
0.7 V. The slice is one level, so it uses the whole 2% itself, counted from
its own supply straps. In the chip the parent's drop to those
straps adds to the slice's drop, so the chip's budget must cover both, or the
slice must be signed off again with a smaller share. The sign-off of run S
measured 1.59% on VSS (11.1 mV) and 1.50% on VDD in revision 1, and
1.60% (11.2 mV) and 1.54% in revision 2, within the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load at TT
     - Power (mW)
     - Source
   * - Standard cells, sustained workload
     - 18.1
     - Idle-power check of run S, revision 1, on its final netlist and
       parasitics
   * - Standard cells, idle with clocks running
     - 2.5
     - Same
   * - Nine fakeram7_256x256 and four fakeram7_128x64
     - 51
     - Stated estimates of 5 mW and 1.5 mW, since the macros have no power
       model

The workload total of about 69 mW draws about 98 mA at 0.7 V. Both figures
are estimates because the array share rests on the stated values.


Floorplans
==========

Two revisions are built from the same frozen netlist, because the image
signal processor to the north may grow by a line buffer that awaits the
customer's approval. Revision 1 fits the chip floorplan with the processor at
its present size. Revision 2 fits the floorplan in which the processor has
taken the added buffer and the slice's north edge has moved south.

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - Revision
     - Die (um)
     - Utilization
     - Status
   * - 1 (``slc_slice``)
     - 313.20 x 263.52, core 308.88 x 259.20
     - 50% at RTL freeze
     - Not signed off (run S: setup, clock slew and skew missed)
   * - 2 (``slc_slice_r2``)
     - 313.20 x 235.44, core 308.88 x 231.12
     - 56%
     - Not signed off (run S: setup, clock slew and skew missed)

The core is 2.16 um inside the die on every side. Both revisions keep the
macros in place. The west, east and south pins have the same shapes, layers
and positions in both revisions, so the crosspoint, the memory controller and
the clock and reset sources need no change between them. The west and east
pins lie on M4 and M6 within the lowest 200 um of the core. The north pins
(register port and scan) keep their order but move with the north edge, so the
parent's connections to them must be routed again for revision 2.


Hand-off views
==============

Every view is built by ``make`` from the checkout and written to
``build/slc_slice/final/``, except the constraints, which are sources.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 38

   * - View
     - File
     - Target and script
     - Contents
   * - Layout
     - ``slc_slice.gds``
     - ``make gds``, ``flow/gds.py``
     - The final DEF merged with the kit's cell layouts by KLayout. The kit
       has no layout for the arrays, which stay empty cells named
       ``fakeram7_256x256`` and ``fakeram7_128x64``. Wires that end in a
       point of their own extension are drawn again from the database's
       shapes (``flow/wire_ends.py``), because KLayout shortens them.
   * - Abstract
     - ``slc_slice.lef``
     - ``make views``, ``flow/abstract.tcl``
     - Pins and an obstruction covering the block on every layer it occupies
       (``write_abstract_lef -bloat_occupied_layers``)
   * - Timing models
     - ``slc_slice_ss.lib``, ``slc_slice_tt.lib``, ``slc_slice_ff.lib``
     - ``make views``, ``flow/timing_model.tcl``
     - One model for each corner, each written in an OpenROAD session of its
       own from the final database, the ``func`` constraints, propagated
       clocks and the final parasitics
   * - Netlist
     - ``slc_slice.v``
     - ``make eco``, ``flow/eco.tcl``
     - The final netlist without fillers and tap cells
   * - Parasitics
     - ``slc_slice.spef``
     - ``make eco``, ``flow/eco.tcl``
     - One extraction with the kit's rules file, which has a single model, so
       the same SPEF serves SS, TT and FF
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - sources
     - One file for each mode, both reading ``constraints/common.sdc``

Each timing model is written in a session of its own because, with several
corners loaded, the fast model would take the slow corner's clock-to-output
delays and hide hold misses at the parent. The models ignore the input
driving cells of the constraints, which would otherwise add the clock pin's
driver to every arc, so the parent's own cells drive the ports.

``constraints/common.sdc`` sources ``/opt/signoff/sdc.tcl`` from the installed
sign-off command for the mean clock arrival. A parent that times the netlist
flat must have that file, or set the same outside delays against its own
clock arrivals.

The ECO stage writes the netlist, DEF and parasitics whether or not its repair
succeeds, and ``reports/eco.rpt`` says which pass they come from. Without a
line "views written from pass N" they are the finished layout's. Each pass's layout is written before it is
extracted, so the views keep the router's minimum-area patches. Run P's views
of both revisions pass the sign-off's routing and DRC checks.

Figures that rest on the arrays are estimates, because the fakeram7 macros
have only a typical Liberty view, read unchanged at SS and FF with a 10%
derate. This covers every slack on a path into or out of an array at any
corner, the clock skew that counts the arrays' clock pins, and the array
power and the IR drop above.
