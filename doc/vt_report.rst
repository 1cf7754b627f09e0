Threshold voltage report
========================

Every standard cell of Rosehip-PROF comes in three ASAP7 threshold flavours:
RVT, LVT and SLVT, named by the suffix ``_R``, ``_L`` or ``_SL`` of the
master. The SoC's leakage budget bounds the mix at each level. SLVT may be at
most 25% and RVT must be at least 30% of the level's cells. The frozen layout
of both levels already met both bounds, so the Vt ECO spends the remaining
setup slack on leakage. At each level it swaps cells one flavour up where
setup at SS and hold at FF keep their margins, on a copy of the frozen routed
database. No cell moves and no wire changes, because the three flavours of a
cell share their outline, pins and routing obstructions. The ECO is recorded
in the Vt ECO run record.

Cells counted
-------------

The shares count the cell classes marked yes below. At the top, the tiles
and SRAMs are macros, so the top's count holds only its own cells.

=================================================== =======
Cell class                                          Counted
=================================================== =======
Logic cells and registers                           yes
Clock tree buffers and clock gates                  yes
Hold and repair buffers                             yes
Tie cells                                           yes
Spare cells (``spare_c*``, all RVT)                 yes
Taps (``TAPCELL*``)                                 no
Fill cells and decaps (``FILLER*``, ``DECAP*``)     no
SRAMs and tile instances                            no
=================================================== =======

The ECO leaves the clock tree's cells, the spares, taps, ties, fill and
decaps at their flavour, and at the tile also the cells between each port and its first
register. The top times those tile paths through the tile's views at its own
input slews, which the tile's constraints do not model.

Figures before and after the ECO
--------------------------------

The figures are those of release 2.0, the 1.2 GHz grade (833 ps), from the
clean-checkout ``make signoff`` run at commit 6a2e19a. Before is the frozen
layout, judged by ``rosehip_tile_1200`` and ``rosehip_1200``, and after is the
post-ECO layout, judged by ``rosehip_tile_1200_eco`` and ``rosehip_1200_eco``.
Both include their spare cells. The table repeats what ``make vt-report``
wrote in that run (``build/vt/vt_rosehip_tile.txt`` and ``vt_rosehip.txt``),
and its last column names where each figure comes from. Both ECOs time with
the parasitics of the frozen 1.2 GHz sign-off runs and keep the full and half
adders at their flavour. The tile's ECO swaps 6,572 cells and the top's 7,102
(the ECOs' ``swap.log``, and ``cells_resized`` of the post-ECO runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
     - Bound
     - Source
   * - RVT cells
     - 15,514 (57.2%)
     - 20,913 (77.1%)
     - 18,949 (66.9%)
     - 23,860 (84.2%)
     - at least 30%
     - DEF
   * - LVT cells
     - 7,838 (28.9%)
     - 5,035 (18.6%)
     - 3,346 (11.8%)
     - 3,391 (12.0%)
     -
     - DEF
   * - SLVT cells
     - 3,781 (13.9%)
     - 1,185 (4.4%)
     - 6,038 (21.3%)
     - 1,082 (3.8%)
     - at most 25%
     - DEF
   * - Cells counted (spares included)
     - 27,133
     - 27,133
     - 28,333
     - 28,333
     -
     - DEF
   * - Leakage at SS, layout analysis (uW)
     - 365.9
     - 263.2
     - 648.0
     - 352.0
     -
     - ECO session
   * - Leakage at SS, Liberty sum (uW)
     - 522.5
     - 352.9
     - 790.4
     - 410.9
     -
     - DEF and Liberty
   * - Leakage at TT, Liberty sum (uW)
     - 76.1
     - 49.1
     - 123.8
     - 60.1
     -
     - DEF and Liberty
   * - Leakage at TT, workload (mW)
     - 0.0526
     - 0.0355
     - 1.3760
     - 1.3370
     -
     - sign-off power
   * - Total power at TT, workload (mW)
     - 10.792
     - 10.671
     - 160.035
     - 158.780
     -
     - sign-off power
   * - Power of the top's own cells at TT, workload (mW)
     -
     -
     - 11.276
     - 10.986
     -
     - sign-off power, less the tiles' and SRAMs'
   * - Setup WNS at SS (ps)
     - +31.9
     - +10.0
     - +17.5
     - +15.0
     - at least 0
     - sign-off slack
   * - Hold WNS at FF (ps)
     - +8.5
     - +8.5
     - +8.8
     - +8.5
     - at least 0
     - sign-off slack

Swapping stops at the flow's setup margin, which the post-ECO runs read as
+10.0 ps in the tile and +15.0 ps at the top. Hold at FF reads +8.5 ps
at both levels (+8.8 ps on the frozen top), as the ECO's check sessions on the swapped layouts also read,
and ``make eco-timing`` found every path group of both post-ECO
levels, in both modes at SS and FF, within 1.0 ps of the sign-off runs (the
largest difference it prints is 0.00 ps).

The leakage goals of the post-ECO configurations come from a plan made before
the first ECO run at 833 ps. They are 0.041 mW for the tile and 1.350 mW for
the top, at both grades, because leakage does not depend on the clock. Both
goals are met. The tile reads 0.0355 mW, 0.0055 mW under its goal, and the top
1.3370 mW, 0.0130 mW under, and the goals check of every post-ECO run passes.
The goals were planned on the top of a9ef1cd, whose ECO ended at 1.3291 mW;
the top laid out again at 6a2e19a holds 686 more cells, most of them hold
cells (``runs/17_clean_release_2_0.rst``).
In release 1.2 (889 ps, commit 970e08e) the ECO left 1,152 SLVT cells in the
tile and 759 at the top, with 0.0350 and 1.3283 mW of workload leakage;
release 2.0 ends 33 and 323 SLVT cells and 0.0005 and 0.0087 mW above it.

The same post-ECO layouts are also signed off at the 1.125 GHz grade (889 ps)
by ``rosehip_tile_eco`` and ``rosehip_eco``. Each run's workload clocks
``clk`` at its grade's period, so power falls with the slower clock while
leakage stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 833 ps
     - Tile, 889 ps
     - Top, 833 ps
     - Top, 889 ps
     - Goal or bound
   * - Sign-off configuration
     - ``rosehip_tile_1200_eco``
     - ``rosehip_tile_eco``
     - ``rosehip_1200_eco``
     - ``rosehip_eco``
     -
   * - Setup WNS at SS (ps)
     - +10.0
     - +66.0
     - +15.0
     - +71.0
     - at least 0
   * - Hold WNS at FF (ps)
     - +8.5
     - +8.5
     - +8.5
     - +8.5
     - at least 0
   * - Leakage at TT, workload (mW)
     - 0.0355
     - 0.0355
     - 1.3370
     - 1.3371
     - at most 0.041 (tile), 1.350 (top)
   * - Total power at TT, workload (mW)
     - 10.671
     - 10.003
     - 158.780
     - 150.660
     -
   * - Power of the top's own cells at TT, workload (mW)
     -
     -
     - 10.986
     - 10.302
     -

The top's total power holds the eight tiles' power from the tile run of the
same grade (10.67 mW each at 833 ps, 10.00 mW at 889 ps) and the SRAMs' from
their views. The SRAM views are abstract, so the top's total power is an
estimate. Both clock trees are built from SLVT buffers (Closure in the design
review), which the ECO leaves alone.

Leakage is given three ways, because each has its limits. The layout analysis
is the ECO session's own power analysis at SS, with an input activity of 0.1
a cycle at a duty of 0.5, over the level's own cells. The Liberty sum adds the
unconditional leakage of each counted cell, with no state dependence. The
workload figure is the sign-off command's power check at TT, on the
testbench's workload with extracted parasitics. At the top it includes the
SRAMs' leakage (1.289 mW by their Liberty views, from ``make check-vt-top``
in the same run), which the ECO cannot change, and leaves out the tiles,
which count in their runs.

Producing the report
--------------------

You run ``make vt-report`` from the repository root once both ECOs are built
and the sign-off command has run on the frozen and the post-ECO
configurations. It reads the frozen and post-ECO DEFs, each ECO's summary in
``build/flow/rosehip_tile_eco/vt_eco.summary`` and
``build/flow/rosehip_eco/vt_eco.summary``, and the ``report.json`` of four
runs, ``rosehip_tile_1200`` and ``rosehip_tile_1200_eco`` for the tile and
``rosehip_1200`` and ``rosehip_1200_eco`` for the top. By default these are
the command's own folders under ``build/signoff``, and
``VT_TILE_BEFORE_RUN``, ``VT_TILE_AFTER_RUN``, ``VT_TOP_BEFORE_RUN`` and
``VT_TOP_AFTER_RUN`` name others. The 1.125 GHz runs are not read. Each
level's table is written to ``build/vt/vt_LEVEL.txt`` and ``.csv``, and
the log shows ``VT PASS`` for each level that passes.

The report fails, and prints no table, if any of the following holds:

* a DEF, summary or run is missing, or a figure is missing from a run,
* a run judged another DEF than the one that the report counts,
* a run's slack or power check did not pass,
* the ECO's summary counts other cells than the DEF holds.

It writes the table and then fails if the post-ECO mix misses a bound or a
post-ECO setup or hold slack is negative.

``make test-vt-eco`` shows the report failing on damaged copies of the tile's
inputs (a post-ECO slack check marked failed, the leakage figure taken out of
the post-ECO run, the frozen run given as the post-ECO one, a summary whose
counts differ from the DEF, and a post-ECO DEF with every RVT cell turned
SLVT). It also shows the ECO's margin check failing on a loaded tile whose
worst path was raised to RVT and on a slew limit that no cell meets.
