Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Figures are at SS, 0.63 V, 100 C with 5% OCV unless a row says
otherwise. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Tile first synthesis
     - 62692f5
     - tile
     - synthesis
     - +6 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 3,941 cells area
     - 01_first_synthesis.rst
   * - Tile placement
     - fd92bb3
     - tile
     - detailed placement
     - +21.3
     - 0
     - -5.4
     - not run
     - not run
     - 4,357
     - 02_placement.rst
   * - Top placement
     - fd92bb3
     - top
     - detailed placement
     - +50.3
     - 0
     - -60.5
     - not run
     - not run
     - 5,334 cells, 106,970 die
     - 02_placement.rst
   * - Tile route and final
     - 333c851
     - tile
     - final (routed, GDS)
     - +23.5
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 4,603 cells
     - 03_route.rst
   * - Top route and final
     - 333c851
     - top
     - final (routed, GDS)
     - +24.6
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 5,123 cells
     - 03_route.rst
   * - Tile sign-off 3
     - d073e7e
     - tile
     - SIGNOFF PASS
     - +30.3
     - 0
     - +6.7
     - 0
     - 0
     - 4,540 cells
     - 04_signoff.rst
   * - Top sign-off 3
     - acfa945
     - top
     - SIGNOFF FAIL (levels only)
     - +28.7
     - 0
     - +5.5
     - 0
     - 0
     - 4,522 cells
     - 04_signoff.rst
   * - Tile sign-off 4
     - acfa945
     - tile
     - SIGNOFF PASS
     - +30.3
     - 0
     - +6.7
     - 0
     - 0
     - 4,540 cells
     - 04_signoff.rst
   * - Top sign-off 4
     - acfa945
     - top
     - SIGNOFF PASS
     - +28.7
     - 0
     - +5.5
     - 0
     - 0
     - 4,522 cells
     - 04_signoff.rst
   * - Flat timing and skew
     - acfa945
     - both
     - flat STA
     - +30.3
     - 0
     - +5.5
     - not run
     - not run
     - 66.3 ps spread
     - 04_signoff.rst
   * - make signoff, clean checkout
     - 8ac7aac
     - both
     - SIGNOFF PASS at both levels
     - +30.3 tile, +28.7 top
     - 0
     - +6.7 tile, +5.5 top
     - 0
     - 0
     - as above
     - 04_signoff.rst
