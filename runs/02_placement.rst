Placement at both levels
========================

Both levels were taken through placement at full size with ``make tile-place``
and ``make top-place`` on 8 threads, with scan flops swapped in after the
floorplan and the chains stitched by location after global placement.
Timing is at SS with 5% OCV, the specification's uncertainty and ideal
clocks. The tile's views for the top come from this placed tile.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Util. (%)
     - WNS / TNS (ps)
     - Hold at FF (ps)
     - Vt R/L/SL (%)
   * - Tile, global placement
     - 26,076
     - 58.1
     - -59.9 / -187
     - -2.8
     - not read
   * - Tile, placed
     - 25,778
     - 58.2
     - +21.3 / 0
     - -5.4, not repaired
     - 63 / 31 / 6
   * - Top, global placement
     - 34,285
     - 17.8
     - -181.7 / -1,677
     - -60.7
     - not read
   * - Top, placed
     - 33,674
     - 17.7
     - +50.3 / 0
     - -60.5, not repaired
     - 67 / 15 / 18

The top's die is 815.184 x 131.220 um (6.21:1), derived from the tile's LEF
width of 61.884 um, seven channels of 10 um, a centre of 245 um and the west
column. The paths between the levels have room at SS: the broadcast +167 ps,
the candidate bus +166 ps and the cost return +163 ps.

Three causes were found in the paths and pictures of earlier top runs and
fixed before this one:

* ``scan_en`` and ``test_mode`` arrived 415 ps late at the far tiles, because
  the tile's view carries a 607 ps setup on ``scan_en``. In the flow's own
  mode, which times the functional clocks with the test inputs free, they get
  a multicycle of five cycles: they are static in the functional mode, and in
  shift mode the clocks run at 5 ns. Sign-off's modes hold both by case
  analysis and see no such exception.
* The placer pushed broadcast copy 0 into thin rows above and below the
  tiles. A taller tap halo removed those rows.
* Logic filled the tile and bank channels. The two broadcast copies and the
  collector are now fenced, and the channels are held to 30% density during
  global placement.

Open after this run:

* Hold is not repaired at either level. At the top it comes from the hclk
  input ports (60 ps of hold uncertainty against a zero minimum input delay)
  and the SRAM inputs; the clock tree stage repairs it.
* About 13,000 of the top's cells are repair buffers on the long nets of the
  strip. A trial that estimated wires on M6 and M7 gave the same count.
* The admission compare (``u_corner_vectors`` to ``u_dispatcher``) was the
  worst path of an earlier floorplan at -137 ps and is the worst here at
  +50.3 ps. If it misses again it is to be registered for each corner.
