Clean-checkout sign-off of all four configurations
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
10025ad, with ``build/`` linked to an empty folder, on the machine's 15
cores. It rebuilt both levels from synthesis to GDS, applied the Vt ECO to
each, ran the sign-off command whole on the four configurations, recorded
their figures (``--record``, committed as runs/signoff.csv in 99add4c), and
then ran every own script. It started at 05:29:35 and ended at 07:26:49,
117 minutes of wall time. The CI run (``.ci/run`` in another clone of
ae6ff8b, 13 passed, 0 failed, 12 min 51 s) and the release run below shared
the machine with parts of it.

::

   signoff: signoff-tiles PASS at 05:49:51 (SIGNOFF PASS rosehip_tile_eco: 28 passed; ...)
   signoff: signoff-top PASS at 06:26:15 (SIGNOFF PASS rosehip: 29 passed; ...)
   signoff: signoff-top-eco PASS at 07:00:03 (SIGNOFF PASS rosehip_eco: 30 passed; ...)
   signoff: floorplan-top FAIL at 07:04:46 (make[1]: *** [ci.mk:114: floorplan-top] Error 1)
   signoff: test-views PASS at 07:26:49 (OK)
   signoff: not signed off, open: floorplan-top

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Minutes
   * - Frozen tile and post-ECO tile, side by side
     - SIGNOFF PASS, 27 and 28 checks
     - 20
   * - Frozen top
     - SIGNOFF PASS, 29 checks
     - 36
   * - Post-ECO top
     - SIGNOFF PASS, 30 checks
     - 34
   * - Vt report, scan shift of both levels, four-state reset, Vt mix of both
       levels
     - PASS
     - 5
   * - Floorplan check of the top
     - FAIL (the check's own fault, below)
     - 0
   * - Floorplan tests, tests of the checks, tests of the Vt report
     - PASS
     - 6
   * - Flat timing and cross-level skew of the post-ECO levels
     - PASS
     - 11
   * - Hand-off views of both levels and their tests
     - PASS
     - 4

The floorplan check failed with ``chain scan_in[30] stops after 0
elements``. Design repair drives the long ``scan_in[30]`` net across the
strip to tile 7 through a ``CKINVDCx20``, which the check did not take as an
inverter, so it lost the chain at that cell. The chain itself is whole: the
scan shift check of the same run shifted all 36 chains. Commit 3206dae
extends the check's buffer pattern to clock inverters. Run again on the same
placed top (``make floorplan-top floorplan-test`` at 3206dae), it passes, and
its tests pass.

A second clean-checkout ``make signoff`` ran at commit 3206dae, without
``--record``, so that each run's record check compared its figures with
runs/signoff.csv. It started at 07:27:39 and ended at 09:22:23 (115 minutes),
partly beside the release run, and every part passed::

   signoff: every level signed off

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Tile, post-ECO
     - Top
     - Top, post-ECO
   * - Setup WNS at SS (ps)
     - +39.7
     - +14.1
     - +44.3
     - +15.0
   * - Hold WNS at FF (ps)
     - +8.0
     - +7.9
     - +7.7
     - +7.7
   * - Clock skew of the level's own registers (ps)
     - 18.2
     - 18.2
     - 31.1
     - 31.1
   * - Mean port-register clock arrival, SS / FF (ps)
     - 162.1 / 103.1
     - 162.1 / 103.1
     - 472.2 / 323.1
     - 472.2 / 323.1
   * - Static IR drop (% of the supply)
     - 0.505
     - 0.504
     - 0.794
     - 0.787
   * - Power at TT on the workload (mW)
     - 9.762
     - 9.671
     - 148.7
     - 147.7
   * - Leakage at TT on the workload (mW)
     - 0.0439
     - 0.0331
     - 1.3650
     - 1.3298
   * - Placed cells, cell area (um2)
     - 26,845, 4,433
     - 26,845, 4,433
     - 27,178, 4,288
     - 27,178, 4,288

Flat timing of the post-ECO levels, on the parasitics of their sign-off runs
in OpenSTA: setup between registers +14.1 ps at SS (inside a tile), hold
+7.7 ps at FF, setup +256.6 ps at FF. The clock reaches the 53,039 ``clk``
registers of both levels between 437.2 and 489.5 ps at SS (spread 52.3 ps)
and between 295.7 and 341.3 ps at FF (45.6 ps).

Against the first whole sign-off (commit acfa945, top sign-off 4), the top's
setup slack grew from +28.7 to +44.3 ps before the ECO, hold from +5.5 to
+7.7 ps, the cross-level clock spread fell from 66.3 to 52.3 ps, the top's
placed cells from 30,432 to 27,178, its cell area from 4,522 to 4,288 um2,
its IR drop from 1.09% to 0.79%, and the whole block's power at TT from
150.7 to 148.7 mW.

Release
-------

``make release`` ran in the same clone at commit 99add4c, once
runs/signoff.csv held the four configurations' figures, on the builds of
10025ad. It judged the post-ECO tile and top with ``--release`` into
``build/signoff/release`` in 49 minutes, and its record checks compared
every main figure with runs/signoff.csv::

   SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rosehip_eco: 31 passed; not applicable: antenna, rebuilt, faults

The verdict lines of every part, of both release runs and of the flat
timing, skew and Vt report are kept in
``runs/excerpts/clean_signoff_and_release.txt``.

Not checked
-----------

The DRC deck ran on a sample of windows, as the command draws them: 36 of 91
at the tile and 230 of 1,148 at the top. The SRAMs are empty cells in the
GDS and have typical views only.
