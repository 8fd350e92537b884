Bank data buses, a trial not adopted
====================================

Global routing of the first stitched and clock-treed database (RTL of commit
6602e89) overflowed on the horizontal layers over the bank columns (x 140 to
220 um, y 0 to 170 um). With 0.25 reserved on M2 to M7 it read 41,529
overflowed edges (M4 21,197, M6 19,635), and the congestion markers lay on
``u_data_banks.macro_rdata[*]``. Above the arrays M6 is the only horizontal
layer. In ``data_banks`` the hit array register and the background read data
are each an 8-to-1 select over every macro's 256-bit read port, so all 2,048
read bits run to select gates that placement puts in two channels, and the
512-bit fill line runs to all eight macros.

The flow's fix was a layer reserve of 0.10 on M4 and none on M6, with which
the stage's own route ended without overflow after 20 extra iterations
(22 minutes, M6 at 29.8% usage).

A trial RTL then shaped the buses for the floorplan, on commit 8d6a184: each
column registered its own hit beat in cycle 4 and the column registers were
chained west in cycle 5, background reads were chained west and east, and
write data went out as one 256-bit bus over two cycles, gated per column. The
chain stages were instanced as kit cells, because as plain RTL synthesis
merged them back into trees across all four columns. Three extra global-route
iterations on each placed database gave:

.. list-table::
   :header-rows: 1

   * - Database
     - M4
     - M6
     - Total overflow
     - Cells after synthesis
     - Placed WNS (ps)
   * - commit 8d6a184
     - 235
     - 643
     - 880
     - 75,299
     - -247.7
   * - chains in plain RTL
     - 327
     - 1,056
     - 1,384
     - not recorded
     - not recorded
   * - instanced chains and per-column write gates
     - 83
     - 356
     - 441
     - 82,094
     - -193.0

Overflow halved, but synthesis grew by 6,800 cells and the write path into
the arrays went from -69 ps to -181 ps, through the buffer tree that spreads
the fill-line index over the fill buffers. With clock and hold buffers the
final layout would have come close to the 100,000-cell ceiling of the
specification, and global routing of the unchanged RTL had ended without
overflow with the reserve alone. The trial was therefore not taken into the RTL.
Neither variant was routed in detail, and no mutant, gate simulation or
equivalence check was run on it.
