Spare cells in both levels
==========================

Release 1.1 held no spare cell, so a fix found after tape-out would have
needed new base layers. Both levels now carry clusters of spare cells, laid
out with the rest of the design after global placement, as the
specification's section on spare cells plans them. This record covers the
first builds with spares at commits b420f99 to 890c223 (development build,
not a clean checkout) and the sign-off runs that judged them.

Placement
---------

``flow/spares.tcl`` runs at the end of each level's global placement stage,
after the scan chains are stitched, so that no chain takes a spare flop. The
first tile build took the register with the most candidate bins first and
needed 30 clusters (0.95% of the cell area, close to the 1% bound). Taking
the register that the fewest bins reach first, and its best bin, needed 28
at a reach of 17.5 um. The top's first build put clusters of the channels
between tiles into the nearest row longer than 10 um, up to 160 um from the
registers that they were chosen for; the spare check failed on 392 top
registers. Rows are now taken if they are as long as the cluster (5.1 um).

::

   spares: standard-cell area 4315.0 um2, cluster 1.385 um2, 16 to 31 clusters, 24 wanted
   spares: 496 bins of 4 um, 465 with rows, 296 below the placement density of 66 %
   spares: 28 clusters cover every register within 17.5 um, 0 more spread
   spares: standard-cell area 4006.3 um2, cluster 1.385 um2, 15 to 29 clusters, 22 wanted
   spares: 4401 bins of 5 um, 781 with rows, 735 below the placement density of 60 %
   spares: 18 clusters cover every register within 35 um, 4 more spread

``make check-spares`` on the frozen final layouts::

   spares: spare area 38.8 um2 of 4476.1 um2 standard-cell area, 0.87 % (without spares 4437.3 um2; bounds 0.5 to 1.0 %)
   spares: 28 clusters, 28 complete; 0 floating inputs
   spares: largest distance from a register to a complete cluster: 18.3 um (candidate_mv0_x[15]$_DFF_P_), bound 20.0 um
   spares: spare area 30.5 um2 of 4335.9 um2 standard-cell area, 0.70 % (without spares 4305.5 um2; bounds 0.5 to 1.0 %)
   spares: 22 clusters, 22 complete; 0 floating inputs
   spares: largest distance from a register to a complete cluster: 38.2 um (u_fetch_writer.g_buffer[1].first_half[44]$_DFF_P_), bound 40.0 um

The tile's farthest register sits in its north-east corner, 18.3 um from a
cluster. The top's sits in the fetch writer, 38.2 um away, 3.2 um farther
than the script aimed, because registers moved between global and detailed
placement. ``make test-spares`` shows the check failing on a copy of the
tile with the cluster nearest to that corner register removed (its distance
then exceeds 20 um) and on a copy with one NAND input taken off its tie.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Clusters
     - 28
     - 22
   * - Spare cells (flops)
     - 476 (28)
     - 374 (22)
   * - Cells with and without spares
     - 27,231 and 26,755
     - 27,506 and 27,132
   * - Utilisation with and without spares (stage summary)
     - 60.3 and 59.8 %
     - 15.7 and 15.6 %
   * - Share of the standard-cell area
     - 0.87 %
     - 0.70 %
   * - Largest register distance, bound
     - 18.3 um, 20 um
     - 38.2 um, 40 um

The tile stays in its outline (61.9 x 124.2 um) and the floorplan check's
utilisation range (58.7% at global placement, 55 to 62%).

Checks that had to learn about spares
-------------------------------------

* The layout stages' constraint check failed on the 28 spare flops'
  clock pins, which the timer lists as unclocked. It now passes over them
  when they are the only unclocked pins, and says so.
* The floorplan check's chain test failed on the 28 spare flops. It now
  counts them beside the reset synchronizers.
* The scan shift check lists each spare flop as off the chains with its
  reason (clock and scan inputs tied off): 246 at the top with its tiles.

The netlist equivalence proof of CI (the tile through global placement)
passed with the spares in it. The sign-off command needed no entry for
them.

Sign-off of the development build
---------------------------------

::

   SIGNOFF PASS rosehip_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.065086, recorded as 0.044289 (within 0.0178)
   SIGNOFF FAIL rosehip (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The frozen top failed only the record check, on a setup slack 20.8 ps
better than release 1.1's. The post-ECO tile above was made by the tile's
old ECO, before it was timed as sign-off times it (runs/12_tile_eco_timing.rst).
The clean run of runs/13_release_1_2.rst rebuilt everything with the
record rewritten.
