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
state) once more. The fallback repaired hold on placement parasitics (6,420
buffers), after which the next incremental legalization crashed in the global
router (signal 11 in ``grt::GlobalRouter::addDirtyNet``). Buffers that a
script writes into the database are not known to the estimator as routed nets,
so the stage now leaves hold to the resizer alone, as the stock flow does, and
the ECO stage no longer pads either.
