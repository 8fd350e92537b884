Bank data buses
===============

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

Chains without registers, adopted
---------------------------------

A second trial on commit 98d2c42 kept every cycle and register of the bank
paths. Each column selects between its own two arrays with one-hot enables,
once for a hit and once for a background read, because a column can read half
0 for one and half 1 for the other in the same cycle. The selected beat is ORed
into a chain from the neighbouring column: hits run west to the array register
and background reads east to the line buffers' staging registers, which
placement puts east of the arrays. A ``keep`` attribute on the chain nets did
not hold, since ABC built one link as an OR3 of two columns and the chain, so
the links are instanced AO221x2 cells. In the synthesized netlist each array's
read port then feeds only its own column's 512 link cells. Variant A also sent
write data as one 256-bit bus over two cycles, and variant B kept the two
write halves as before. One placement was made of each variant, followed by the
same side global route as above:

.. list-table::
   :header-rows: 1

   * - Database
     - M4
     - M6
     - Total overflow
     - Placed WNS (ps)
     - Cells after synthesis
   * - main, placement run 6, 12 um channels
     - 1,311
     - 3,425
     - 4,760
     - -44.6
     - 78,781
   * - A, 12 um channels
     - 121
     - 255
     - 376
     - -139.1
     - 78,029
   * - B, 12 um channels
     - 87
     - 206
     - 294
     - -43.1
     - 78,230
   * - A, 18 um channels
     - 112
     - 68
     - 180
     - -56.8
     - 78,029
   * - B, 18 um channels
     - 24
     - 79
     - 103
     - -44.0
     - 78,230

Variant A lost the write path into the arrays, from the fill-line index through
the wider store multiplexer to eight arrays in place of four (-139.1 ps).
Variant B with 18 um channels was taken (commit 793da9a). The wider channels
shrink the east strip from 47.6 to 17.6 um. Bench, coverage and mutants passed
on both variants. The differences between rows rest on one placement each.
