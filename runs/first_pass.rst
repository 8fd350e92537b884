First pass to GDS
=================

These runs took ``slc_slice`` past global route for the first time. Each ran
from its own checkout of the named commit with ``make gds``, run A at 8 threads
and runs C and D at 6.

Run A: the old bank buses
-------------------------

Run A (flow of commit 98d2c42, RTL of commit ff43e44) rebuilt the clock tree
with HB4xp67 shift padding and the chains relinked by leaf. Global route then
spent 56 minutes in extra congestion iterations and had not cleared its
overflow at iteration 25 of 50, over the bank columns as before
(``clock_tree.rst``). It was stopped there, because the chained bank buses
(``bank_buses.rst``) had cut the side route's overflow from 4,760 to 103 edges.
Its tree is recorded in ``gate_enables.rst``.

Run C: first route of the chained buses
---------------------------------------

Run C (commit 0d84d3d) placed at -51.0 ps of setup at SS (TNS -0.4 ns) and
50% utilization. After the tree the clk sinks arrived at 695 to 742 ps at SS
(47 ps of spread) and 417 to 471 ps at FF. Setup repair, now 400 moves over
every failing endpoint, took the worst slack at SS from -342.7 to -225.9 ps.
The worst paths were again AXI pin registers behind clock gates, and
``responses_due``, which took ``axi_arready`` directly (-120.6 ps). Both were
fixed in commit b00b8e9, which run D carries.

Global route ended without overflow after 12 extra iterations (529 s), with
M6 at 31.4% and M7 at 9.8%. On its parasitics, before repair::

    ss  setup wns    -381.9 ps  tns    -154022.0 ps  hold wns   -150.0 ps
    ff  setup wns     -48.1 ps  tns        -67.8 ps  hold wns   -175.0 ps

The worst hold paths run from the CHI link's RXDAT FIFO to the writeback
staging registers of the line buffers. Their capture clock arrives 305 ps after
the launch clock at SS, through tree nets of 62 to 75 fF that the tree had
balanced on placement estimates.

The stage padded 192 SI pins with 261 HB4xp67 inside an incremental route, and
the resizer's hold repair then stopped on EST-0104 (inconsistent parasitics
state). The fallback repaired hold on placement parasitics (6,420 buffers),
after which the next incremental legalization crashed in the global router
(signal 11 in ``grt::GlobalRouter::addDirtyNet``). Without the padding, the
resizer's repair on route parasitics had not finished its first pass over 3,116
endpoints after 20 minutes, because it reroutes every net it touches. The route
stage now only times the route, and hold is repaired by the ECO stage on
extracted parasitics. Detailed routing then stopped at once on DRT-0509, since
its layer options are deprecated; the layers are now set by
``set_routing_layers``.

The worst setup paths on route parasitics write the fill line into the arrays,
from ``u_tracker.bg_buffer[1]_reg`` through the fill-buffer select to
``wd_in`` of bank 3 (-381.9 ps). Three placement buffers on that path drive
routed wires far beyond their size::

    place18652/Y (BUFx5_ASAP7_75t_R)     62.32 fF  151.26  286.23
    place18651/Y (BUFx2_ASAP7_75t_R)      8.28 fF   65.12  298.61
    place15705/Y (BUFx2_ASAP7_75t_R)     24.13 fF  200.60  225.58

The ECO stage therefore repairs setup at any miss, up to 300 moves, after its
electrical repair.

Run D: the frozen RTL
---------------------

Run D (RTL of commit b00b8e9) synthesized to 79,308 standard cells with 160
clock gates, and placed at -86.1 ps of setup at SS (TNS -12.2 ns), on the
request pipeline's victim path (``s1_part_mask`` to ``look_victim_entry``) as
in earlier placements, followed by ``axi_wready`` into the write-data pin
registers' enable multiplexers (-77.0 ps)::

    ss setup: wns -86.1 ps, tns -12230 ps, target wns -53 ps, missed
    Design area 40212 um^2 51% utilization.

The 40,212 um2 of cells, taps and macros are 50.6% of the trial core and 50.2%
of the core at freeze. After the tree, sinks arrived at 698 to 739 ps at SS
(41 ps of spread) and 420 to 470 ps at FF, and setup read -176.6 ps at SS,
now on ``axi_wready`` into 257 enable multiplexers of the write-data pins,
where run C had one clock gate at -225.9 ps. Global route ended without
overflow; on its parasitics setup read -311.2 ps and hold -179.4 ps at SS.
