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
in ``runs/06_vt_eco.rst``.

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
Taps (``TAPCELL*``)                                 no
Fill cells and decaps (``FILLER*``, ``DECAP*``)     no
SRAMs and tile instances                            no
=================================================== =======

The ECO leaves the clock tree's cells, taps, ties, fill and decaps at their
flavour, and at the tile also the cells between each port and its first
register. The top times those tile paths through the tile's views at its own
input slews, which the tile's constraints do not model.

Figures before and after the ECO
--------------------------------

Before is the frozen layout of commit acfa945. After is the post-ECO layout.
The last column names where each figure comes from.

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
     - 17,945 (63.4%)
     - 22,963 (81.2%)
     - 21,639 (71.1%)
     - 26,968 (88.6%)
     - at least 30%
     - DEF
   * - LVT cells
     - 7,922 (28.0%)
     - 4,577 (16.2%)
     - 3,476 (11.4%)
     - 3,064 (10.1%)
     -
     - DEF
   * - SLVT cells
     - 2,423 (8.6%)
     - 750 (2.7%)
     - 5,317 (17.5%)
     - 400 (1.3%)
     - at most 25%
     - DEF
   * - Cells counted
     - 28,290
     - 28,290
     - 30,432
     - 30,432
     -
     - DEF
   * - Leakage at SS, layout analysis (uW)
     - 201.6
     - 137.0
     - 446.1
     - 150.4
     -
     - ECO session
   * - Leakage at SS, Liberty sum (uW)
     - 301.8
     - 186.3
     - 577.5
     - 179.5
     -
     - DEF and Liberty
   * - Leakage at TT, Liberty sum (uW)
     - 39.4
     - 21.8
     - 87.9
     - 21.5
     -
     - DEF and Liberty
   * - Leakage at TT, workload (mW)
     - 0.0272
     - 0.0167
     - 1.346
     - 1.306
     -
     - sign-off power
   * - Total power at TT, workload (mW)
     - 9.773
     - 9.688
     - 150.7
     - 149.8 (estimate)
     -
     - sign-off power
   * - Setup WNS at SS (ps)
     - +30.3
     - +15.0
     - +28.7
     - +7.7
     - at least 0
     - sign-off slack
   * - Hold WNS at FF (ps)
     - +6.7
     - +6.5
     - +5.5
     - +5.5
     - at least 0
     - sign-off slack

The figures before come from tile sign-off 4 and top sign-off 4
(``runs/04_signoff.rst``); the tile's were measured again on the same DEF for
this table, with equal results. The figures after come from the Vt ECO runs
in ``runs/06_vt_eco.rst``. The top's total power after the ECO is an estimate,
because its run counted the top's own cells and SRAMs (72.3 mW) but not the
tiles, to which 8 x 9.688 mW is added here. The top's own cells took 12.19 mW
before and 11.91 mW after.

Leakage is given three ways, because each has its limits. The layout analysis
is the ECO session's own power analysis at SS, with an input activity of 0.1
a cycle at a duty of 0.5, over the level's own cells. The Liberty sum adds the
unconditional leakage of each counted cell, with no state dependence. The
workload figure is the sign-off command's power check at TT, on the
testbench's workload with extracted parasitics. At the top it includes the
SRAMs' leakage (1.29 mW), which the ECO cannot change, and the tiles count
with their own runs.

Producing the report
--------------------

You run ``make vt-report`` from the repository root once both ECOs are built
and the sign-off command has run on the frozen and the post-ECO
configurations. It reads the frozen and post-ECO DEFs, each ECO's summary in
``build/flow/rosehip_tile_eco/vt_eco.summary`` and
``build/flow/rosehip_eco/vt_eco.summary``, and the four runs' ``report.json``.
By default these are the command's own folders under ``build/signoff``, and
``VT_TILE_BEFORE_RUN``, ``VT_TILE_AFTER_RUN``, ``VT_TOP_BEFORE_RUN`` and
``VT_TOP_AFTER_RUN`` name others. Each level's table is written to
``build/vt/vt_LEVEL.txt`` and ``.csv``.

The report fails, and prints no table, if any of the following holds:

* a DEF, summary or run is missing, or a figure is missing from a run,
* a run judged another DEF than the one that the report counts,
* a run's slack or power check did not pass,
* the ECO's summary counts other cells than the DEF holds,
* the post-ECO mix misses a bound, or a post-ECO slack is negative.

``make test-vt-eco`` shows each of these failures on damaged copies, and shows
the ECO's margin check failing on a loaded tile whose worst path was raised
to RVT and on a slew limit that no cell meets.
