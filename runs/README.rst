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
