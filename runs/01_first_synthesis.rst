First synthesis and the lane count
==================================

The tile was synthesized at full size with two and with three horizontal
filter lanes, at SS with RVT and LVT cells, registers kept as the RTL names
them and the flow's list of cells not to use. The top was synthesized with the
eight tiles as black boxes and all ten SRAMs.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Slack at 889 ps (ps)
   * - Tile, three lanes
     - 24,467
     - 5,861
     - 3,862
     - +10 (estimate)
   * - Tile, two lanes
     - 23,485
     - 5,686
     - 3,710
     - +3 (estimate)
   * - Top without tiles
     - 18,680
     - 6,005
     - 17,113
     - not placed

Three lanes come nearer the plan's 27,000 cells a tile and keep the subblock
period at 16 cycles (8 samples a cycle), so ``HORIZONTAL_LANES`` is 3. The
two-lane tile saves only 4% of the cells because the footprint buffer,
vertical filter, correction and SATD do not depend on the lane count.

The top's own logic is 18,680 cells against the plan's 14,000. The command
queue (16 entries of 120 bits) and the collector (16 entries) account for
most of its registers. The area includes the SRAMs (about 14,300 um2).

The slack figures are the synthesis tool's own estimate before placement.
The placed figures are in the run table.
