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

Before is the frozen layout and after is the post-ECO layout, both from the
clean-checkout ``make signoff`` of release 1.1 (``make vt-report`` in that
run, commit e8538a8). The tile's figures equal release 1.0's. At the top the
ECO now times as sign-off does and keeps the full and half adders at their
flavour, so it swaps 6,371 cells where release 1.0 swapped 6,540, and the
layout analysis runs in OpenROAD. The last column names where each figure comes from.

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
     - 16,552 (61.7%)
     - 21,631 (80.6%)
     - 19,027 (70.0%)
     - 23,644 (87.0%)
     - at least 30%
     - DEF
   * - LVT cells
     - 7,724 (28.8%)
     - 4,384 (16.3%)
     - 2,832 (10.4%)
     - 2,751 (10.1%)
     -
     - DEF
   * - SLVT cells
     - 2,569 (9.6%)
     - 830 (3.1%)
     - 5,319 (19.6%)
     - 783 (2.9%)
     - at most 25%
     - DEF
   * - Cells counted
     - 26,845
     - 26,845
     - 27,178
     - 27,178
     -
     - DEF
   * - Leakage at SS, layout analysis (uW)
     - 309.5
     - 242.5
     - 555.3
     - 298.0
     -
     - ECO session
   * - Leakage at SS, Liberty sum (uW)
     - 416.1
     - 297.3
     - 699.0
     - 360.6
     -
     - DEF and Liberty
   * - Leakage at TT, Liberty sum (uW)
     - 59.1
     - 40.9
     - 109.3
     - 52.5
     -
     - DEF and Liberty
   * - Leakage at TT, workload (mW)
     - 0.0439
     - 0.0331
     - 1.3650
     - 1.3305
     -
     - sign-off power
   * - Total power at TT, workload (mW)
     - 9.762
     - 9.671
     - 148.713
     - 147.725
     -
     - sign-off power
   * - Power of the top's own cells at TT, workload (mW)
     -
     -
     - 10.247
     - 9.985
     -
     - sign-off power, less the tiles' and SRAMs'
   * - Setup WNS at SS (ps)
     - +39.7
     - +14.1
     - +44.3
     - +15.0
     - at least 0
     - sign-off slack
   * - Hold WNS at FF (ps)
     - +8.0
     - +7.9
     - +7.7
     - +7.7
     - at least 0
     - sign-off slack

The top's total power holds the eight tiles' power from their own sign-off
runs and the SRAMs' from their views. Both clock trees are built from SLVT
buffers (Closure in the design review), which the ECO leaves alone: 418 of
the tile's 830 SLVT cells after the ECO and 434 of the top's 783 are clock
buffers.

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
