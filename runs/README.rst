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
