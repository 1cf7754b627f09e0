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

Before is the frozen layout and after is the post-ECO layout, both with
their spare cells, from the clean-checkout ``make signoff`` of release 1.2
(``make vt-report`` in that run, commit 970e08e). The tile's ECO now times
as sign-off does, as the top's did in release 1.1, and both keep the full
and half adders at their flavour. The tile's ECO swaps 5,681 cells and the
top's 6,349. The last column names where each figure comes from.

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
     - 17,451 (64.1%)
     - 22,138 (81.3%)
     - 19,451 (70.7%)
     - 24,249 (88.2%)
     - at least 30%
     - DEF
   * - LVT cells
     - 6,188 (22.7%)
     - 3,941 (14.5%)
     - 3,017 (11.0%)
     - 2,498 (9.1%)
     -
     - DEF
   * - SLVT cells
     - 3,592 (13.2%)
     - 1,152 (4.2%)
     - 5,038 (18.3%)
     - 759 (2.8%)
     - at most 25%
     - DEF
   * - Cells counted (spares included)
     - 27,231
     - 27,231
     - 27,506
     - 27,506
     -
     - DEF
   * - Leakage at SS, layout analysis (uW)
     - 352.0
     - 258.0
     - 555.9
     - 285.7
     -
     - ECO session
   * - Leakage at SS, Liberty sum (uW)
     - 489.1
     - 334.1
     - 683.5
     - 345.9
     -
     - DEF and Liberty
   * - Leakage at TT, Liberty sum (uW)
     - 71.8
     - 46.9
     - 106.4
     - 50.0
     -
     - DEF and Liberty
   * - Leakage at TT, workload (mW)
     - 0.0506
     - 0.0350
     - 1.3625
     - 1.3283
     -
     - sign-off power
   * - Total power at TT, workload (mW)
     - 9.882
     - 9.774
     - 149.588
     - 148.474
     -
     - sign-off power
   * - Power of the top's own cells at TT, workload (mW)
     -
     -
     - 10.164
     - 9.915
     -
     - sign-off power, less the tiles' and SRAMs'
   * - Setup WNS at SS (ps)
     - +42.8
     - +10.1
     - +65.1
     - +15.0
     - at least 0
     - sign-off slack
   * - Hold WNS at FF (ps)
     - +6.3
     - +6.3
     - +7.5
     - +7.5
     - at least 0
     - sign-off slack

Release 1.1's figures were 2,569 and 830 SLVT cells in the tile and 5,319
and 783 at the top, before and after, with 0.0439 and 0.0331 mW of tile
leakage and 1.3650 and 1.3305 mW at the top. The frozen tile laid out with
spares leaves more SLVT cells after repair, which the release 1.2 run
record explains.

The top's total power holds the eight tiles' power from their own sign-off
runs and the SRAMs' from their views. Both clock trees are built from SLVT
buffers (Closure in the design review), which the ECO leaves alone.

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
