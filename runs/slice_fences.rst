Tap slices fenced into their bands
==================================

Runs B1 and P6 in the runs table. They decided that each tap slice is held in
the band below its own SRAM during global placement.

B1 took the placement of run P2 through the clock tree and global route. The
placement estimate read -0.32 ns and the clock tree -0.35 ns after repair, but
the first global route read -2.9 ns and, after repair, -4.8 ns, with no
overflow on any layer. The routed and extracted database later read -5.18 ns.
The worst paths had single gates driving 0.14 to 0.21 pF::

   g_slice[1].u_slice/_11863_/Y (sg13g2_o21ai_1)   cap 0.21 pF   2.31 ns
   g_slice[1].u_slice/_14875_/Y (sg13g2_xnor2_1)   cap 0.14 pF   1.38 ns
   slack (VIOLATED)                                              -4.83

The placer had spread each slice's update multiplier over both sides of a tap
SRAM. The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so a net
between cells on the two sides must go round the SRAM's end, up to twice its
784 um length. The placement estimate takes the straight line across the SRAM
and misses this. 162 nets of the partition crossed a SRAM so.

The floorplan now gives each slice an inclusive region over the rows below its
SRAM, as wide as the slice's cell area needs at the placement density with 20%
growth (about 1,070 um of the 1,501 um core width), and leaves the east strip
to the shared logic. The regions steer global placement only and are dropped
before legalization, because repair and clock buffers join no group and the
legalizer would push them out of the fences.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - clock tree
     - first global route
     - global route after repair
     - wire length
   * - B1 (no fences)
     - -0.320 ns
     - -0.347 ns
     - -2.916 ns
     - -4.825 ns
     - 2.91 m
   * - P6 (fences)
     - -0.418 ns
     - -0.607 ns
     - -1.141 ns
     - -1.113 ns
     - 3.57 m

With the fences the worst path became the filter lanes' 12x18 product from
the SRAM's read register, which is logic depth, not wire. The product is now
taken in two stages (three partial products by 4-bit digits of x, then their
sum), which adds one cycle of residual latency (17 cycles from the transmit
handshake).

Not checked: the fences were not tried at other widths, and the middle SRAM's
orientation item of the floorplan check was not re-read on P6.
