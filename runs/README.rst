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
   * - Top, restitched chains and SLVT tree
     - 7bc3bf8
     - top
     - final, sign-off timing and a whole run
     - +64.9
     - 0
     - +7.4
     - 0
     - 0
     - 27,240 cells (router)
     - 05_closure.rst
   * - Tile, SLVT tree with BUFx16f leaves
     - f0c5616
     - tile
     - whole sign-off run, FAIL (IR drop 1.0067%)
     - +37.8
     - 0
     - +6.9
     - 0
     - 0
     - 26,764 cells
     - 05_closure.rst
   * - Tile, leaves of 20 on BUFx12f
     - 61c3c78
     - tile
     - sign-off power and IR (0.505%)
     - +32.9 (router)
     - 0
     - +8.1 (router)
     - 0
     - not run
     - 26,845 cells
     - 05_closure.rst
   * - Vt ECO on the acfa945 builds
     - 3849da1
     - both
     - sign-off with --only
     - +15.0 tile, +7.7 top
     - 0
     - +6.5 tile, +5.5 top
     - 0
     - not run
     - as frozen
     - 06_vt_eco.rst
   * - make signoff, clean checkout, all four configurations
     - 10025ad
     - both, frozen and post-ECO
     - SIGNOFF PASS four times, every own script
     - +39.7 / +14.1 tile, +44.3 / +15.0 top
     - 0
     - +8.0 / +7.9 tile, +7.7 / +7.7 top
     - 0
     - 0
     - 26,845 and 27,178 cells
     - 07_clean_signoff.rst
   * - make signoff, clean checkout, record compared
     - 3206dae
     - both, frozen and post-ECO
     - SIGNOFF PASS four times, every own script
     - as 10025ad
     - 0
     - as 10025ad
     - 0
     - 0
     - as 10025ad
     - 07_clean_signoff.rst
   * - make signoff, clean checkout, release 1.1
     - e8538a8
     - both, frozen and post-ECO
     - SIGNOFF PASS four times; every own script but model-check
     - +39.7 / +14.1 tile, +44.3 / +15.0 top
     - 0
     - +8.0 / +7.9 tile, +7.7 / +7.7 top
     - 0
     - 0
     - 26,845 and 27,178 cells
     - 08_release_1_1.rst
   * - make signoff, clean checkout, model check reading loads afresh
     - fefd3fc
     - both, frozen and post-ECO
     - SIGNOFF PASS four times; every own script but model-check (916 points of the top's SS model, pessimistic)
     - as e8538a8
     - 0
     - as e8538a8
     - 0
     - 0
     - as e8538a8
     - 09_model_check_loads.rst
   * - Spare cells, development build
     - 890c223
     - both, frozen; tile post-ECO by the old ECO
     - SIGNOFF PASS tile and post-ECO tile; top failed only record (setup better)
     - +42.8 / +14.1 tile, +65.1 top
     - 0
     - +6.3 / +6.3 tile, +7.5 top
     - 0
     - 0
     - 27,231 and 27,506 cells with spares
     - 10_spare_cells.rst
   * - Views with tied inputs timed apart, shift models
     - 5b5d17b
     - both, on the release 1.1 layouts
     - make views, model-check, integrator-run PASS (no sign-off run)
     - as fefd3fc
     - 0
     - as fefd3fc
     - 0
     - 0
     - as fefd3fc
     - 11_view_arcs.rst
   * - Tile ECO timed as sign-off times it
     - 0d490b1
     - tile, on the release 1.1 frozen tile
     - SIGNOFF PASS post-ECO tile
     - +10.0
     - 0
     - +7.9
     - 0
     - 0
     - 26,845 cells
     - 12_tile_eco_timing.rst
   * - Post-ECO tile by the new ECO, development build; first clean run
     - b60014b
     - tile post-ECO
     - SIGNOFF FAIL (goals: leakage 0.035037 against 0.035 mW); clean run stopped
     - +10.1
     - 0
     - +6.3
     - 0
     - 0
     - 27,231 cells with spares
     - 13_release_1_2.rst
   * - make signoff, clean checkout, release 1.2
     - 970e08e
     - both, frozen and post-ECO
     - SIGNOFF PASS four times, release PASS both; own scripts pass but flat timing and skew, which passed at 58c67c9
     - +42.8 / +10.1 tile, +65.1 / +15.0 top
     - 0
     - +6.3 / +6.3 tile, +7.5 / +7.5 top
     - 0
     - 0
     - 27,231 and 27,506 cells with spares
     - 13_release_1_2.rst
   * - Metal-only ECO, first patch (local buffer on the scan link), development build
     - 5c48a39
     - top metal ECO
     - ECO checks pass; FF timing of the patch: scan link into the new register -14.3 ps
     - not run
     - not run
     - -14.3 (estimate)
     - 0
     - 0
     - 0 cells added
     - 14_metal_eco.rst
   * - Tile under the patched bench, first run
     - 86d4b2d
     - tile under the patched bench
     - stopped: design failed (bench has 14 runs, at most 12); the patch was cut to 12 runs at ddb4c5b
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,909 cells (size check)
     - 14_metal_eco.rst
   * - Release 1.3, development build, first runs without a record
     - ddb4c5b
     - tile under the patched bench, metal-ECO top
     - SIGNOFF FAIL tile (record: no row); SIGNOFF FAIL top (power, IR, levels: the tile's report did not exist yet; record: no row), 27 checks passed
     - +10.1 tile, +15.0 top
     - 0
     - +6.3 tile, +7.5 top
     - 0
     - 0
     - 0 cells added, 32 nets rerouted
     - 14_metal_eco.rst
   * - Release 1.3, development build, both configurations with --record
     - eab8c0b
     - tile under the patched bench, metal-ECO top
     - SIGNOFF PASS rosehip_tile_metal_eco (28), SIGNOFF PASS rosehip_metal_eco (30); release bars PASS (29, 31); own scripts of the ECO top pass
     - +10.1 tile, +15.0 top
     - 0
     - +6.3 tile, +7.5 top
     - 0
     - 0
     - 0 cells added, 32 nets rerouted
     - 14_metal_eco.rst
   * - Flat timing's failing-input tests on the post-ECO files, development build
     - 7caf629
     - flat timing and skew, both levels
     - 5 of 9 tests failed: 3 lacked an earlier report, 2 showed the cell check selecting no cell; fixed at 7e8d76d, 9 of 9 pass
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 15_clean_release_1_3.rst
   * - make signoff, clean checkout, first start of the release 1.3 run
     - d9799e6
     - all six configurations
     - stopped by hand 15 minutes in, during the frozen tile's sign-off, to take in the cell check fix; decided nothing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15_clean_release_1_3.rst
   * - make signoff, clean checkout, releases 1.2 and 1.3
     - 7e8d76d
     - all six configurations
     - SIGNOFF PASS six times (27, 28, 29, 30, 28, 30 checks), every own script passes; release bars PASS four times (29, 31, 29, 31)
     - +10.1 tile, +15.0 top (post-ECO and metal ECO)
     - 0
     - +6.3 tile, +7.5 top
     - 0
     - 0
     - 0 cells added, 32 nets rerouted
     - 15_clean_release_1_3.rst
   * - hclk timing with hrdata[2] traced, release 1.2 post-ECO and metal-ECO tops, development build
     - bb7561d
     - top, both builds on their development sign-off parasitics
     - cause of the integrator run's -17.9 ps at hrdata[2] found: the patch's load on phase_select[4] (+10.8 ps clock-to-output, +18.2 ps at the port); hclk +414.3 / +418.8 ps setup SS, +9.2 ps hold FF
     - +418.8 (hclk)
     - 0
     - +9.2 (hclk)
     - not run
     - not run
     - 0 cells added
     - 14_metal_eco.rst
   * - CI (.ci/run, empty HOME, fresh clone), beside the clean run
     - bb7561d
     - function checks of all configurations
     - 16 passed, 0 failed, 1,211 s (11 s past the 20-minute aim)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 15_clean_release_1_3.rst
   * - First 833 ps layouts, development build
     - 77898b5
     - tile
     - final (routed, GDS)
     - +33.4 (sign-off slack probe; layout tool +26.7)
     - 0
     - +8.3
     - 0
     - not run
     - 7,726 die (over the 7,700 goal)
     - 16_release_2_0.rst
   * - First 833 ps top, development build
     - 77898b5
     - top
     - final (routed, GDS)
     - +4.8 (fetch_data[68] behind a hold cell; layout tool +9.3)
     - 0
     - +6.6
     - 0
     - not run
     - 27,731 cells
     - 16_release_2_0.rst
   * - Frozen tile sign-off, 1,132-site tile
     - 4917445
     - tile
     - sign-off
     - +33.4
     - 0
     - +8.3
     - 0
     - 0
     - SIGNOFF FAIL: goals (die_area_um2 7726.2, at most 7700) and record; 26 passed
     - 16_release_2_0.rst
   * - Top, hold repair keeps the setup margin
     - 4917445
     - top
     - final
     - +16.1 (probe; layout tool +18.4)
     - 0
     - +6.6
     - 0
     - not run
     - 27,832 cells
     - 16_release_2_0.rst
   * - Rebuilt base, tile at release 1.2's 1,126 sites, spare placement past registers over macros
     - 5b2f6ef
     - tile, top
     - final
     - +31.9 tile, +50.5 top (probes)
     - 0
     - +8.5 tile, +6.1 top
     - 0
     - not run
     - 27,133 and 27,647 cells
     - 16_release_2_0.rst
   * - Release 2.0 clean make signoff --record (fresh clone, empty build/)
     - a9ef1cd
     - all six configurations and the own scripts
     - SIGNOFF PASS six times (27, 28, 29, 30, 28, 30 checks); own scripts pass but check-spares (top 49.8 um), integrator-run (AHB hold -5.3 ps at FF) and test-integrator-run
     - +10.0 tile, +15.0 top at 833 ps; +66.0 and +71.0 at 889 ps (post-ECO)
     - 0
     - +8.5 tile, +6.1 top
     - 0
     - 0
     - 244,711 cells placed; 106,968 um2 die
     - 16_release_2_0.rst
   * - CI (.ci/run, empty HOME, fresh clone), beside the clean run
     - d9efdef
     - function checks of the 1.2 GHz configurations, flow, equivalence, early sign-off
     - 14 passed, 0 failed, 770 s
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 16_release_2_0.rst
   * - Top with the spare fix, development build
     - cd531f7
     - top
     - sign-off
     - +23.6 (probe)
     - 0
     - +6.7
     - 0
     - 0
     - SIGNOFF FAIL: crossings (first_stage[3] ends the fabric chain) and record; 28 passed; spares 35.7 um
     - 16_release_2_0.rst
   * - Top with the chain-end fix, development build
     - 2a0de5d
     - top
     - sign-off probe (crossings, structure, slack, electrical)
     - +13.3 (fetch_data[81]), under the ECO's +15 ps start margin
     - 0
     - +6.7
     - 0
     - not run
     - 28,194 cells; spares 35.7 um
     - 16_release_2_0.rst
   * - Integrator run and its tests on the clean run's views, integration notes with release 2.0's clock arrivals
     - 4f64e9f (notes), on a9ef1cd's views
     - top, from its hand-off views
     - INTEGRATOR RUN PASS; 9 of 9 tests pass (the clean run read release 1.2's arrivals and missed AHB-Lite hold by 5.3 ps)
     - +18.9 (fetch_ready, SoC view)
     - 0
     - +26.4 (AHB-Lite inputs at FF)
     - not run
     - not run
     - not run
     - 16_release_2_0.rst
   * - CI (.ci/run, empty HOME, fresh clone), beside the release runs
     - 4f64e9f
     - function checks of the 1.2 GHz configurations, flow, equivalence, early sign-off
     - 14 passed, 0 failed, 972 s
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 16_release_2_0.rst
   * - make release on the clean run's builds (release bars, record compared)
     - a9ef1cd
     - the four post-ECO configurations
     - SIGNOFF PASS four times (29, 29, 31, 31 checks)
     - +10.0 tile, +15.0 top (833 ps); +66.0, +71.0 (889 ps)
     - 0
     - +8.5 tile, +6.1 top
     - 0
     - 0
     - 106,968 um2 die
     - 16_release_2_0.rst
   * - Top with hold cells taken back by its routed ECO, development build
     - aa7043b
     - top
     - sign-off probe (structure, crossings, routing, slack, electrical) and make check-spares; whole rosehip_1200 run: 29 passed, record failed (setup differs from the recorded a9ef1cd figure)
     - +17.5
     - 0
     - +8.8
     - 0
     - not run
     - 28,333 cells; spares 35.7 um
     - 16_release_2_0.rst
   * - Top preview on the development build beside the clean run (frozen top sign-off, then its Vt ECO)
     - 6a2e19a
     - top
     - SIGNOFF FAIL rosehip_1200: levels (the build's tile GDS was newer than its copied tile run) and record; the Vt ECO then stopped on a stale start.odb that make -o had kept; not taken further, the clean run decides
     - +17.5
     - 0
     - +8.8
     - not run
     - not run
     - not run
     - 17_clean_release_2_0.rst
   * - make signoff from a fresh clone of 6a2e19a (empty build/), --record, 22:22 to 01:13
     - 6a2e19a
     - tile and top, six configurations and every own script
     - SIGNOFF PASS on all six (27, 28, 29, 30, 28, 30 checks); own scripts 30 of 30 steps PASS
     - +10.0 tile, +15.0 top post-ECO at 833 ps; +17.5 frozen top
     - 0
     - +8.5 tile, +8.5 top
     - 0
     - 0
     - 245,397 placed cells; spares 35.7 um; 1,561 top hold cells
     - 17_clean_release_2_0.rst
   * - Layout tool's post-ECO setup gap probes on the clean run's builds
     - a077abb, on 6a2e19a's builds
     - both post-ECO levels
     - make stage-gap and make timer-ports (probes)
     - tile -0.99 default, +9.94 inputs one by one; top registers +0.55 and +14.96; fetch_ready 30.5 ps lower in the layout tool
     - not judged
     - +8.45 tile, +8.52 top
     - not run
     - not run
     - not run
     - 17_clean_release_2_0.rst
   * - Integrator run and its tests on the clean run's views, notes with the 6a2e19a arrivals and the notes check
     - 5bda941 (notes, check), on 6a2e19a's views
     - top, from its hand-off views
     - INTEGRATOR RUN PASS; 10 of 10 tests pass; with the a9ef1cd table it now fails (448.6 against 464.8 ps)
     - +44.2 (command and fetch inputs, SoC view)
     - 0
     - +23.2 (AHB-Lite inputs at FF)
     - not run
     - not run
     - not run
     - 17_clean_release_2_0.rst
   * - CI (.ci/run, empty HOME, fresh clone), beside the release runs
     - a077abb
     - function checks of the 1.2 GHz configurations, flow, equivalence, early sign-off
     - 14 passed, 0 failed, 707 s
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 17_clean_release_2_0.rst
   * - make release on the clean run's builds (release bars, record compared)
     - 6a2e19a
     - the four post-ECO configurations
     - SIGNOFF PASS four times (29, 29, 31, 31 checks)
     - +10.0 tile, +15.0 top (833 ps); +66.0, +71.0 (889 ps)
     - 0
     - +8.5 tile, +8.5 top
     - 0
     - 0
     - 106,968 um2 die
     - 17_clean_release_2_0.rst
   * - CI (.ci/run, empty HOME, fresh clone) of the commit that records the clean run
     - 85eaba2
     - function checks of the 1.2 GHz configurations, flow, equivalence, early sign-off
     - 14 passed, 0 failed, 724 s
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 17_clean_release_2_0.rst
   * - CI (make ci) in the development tree, before the first clean run
     - f0502ef
     - function checks of the 1.2 GHz configurations, flow, equivalence, early sign-off
     - 14 passed, 0 failed
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 18_release_2_0_1.rst
   * - Release 2.0.1, first clean run (make signoff --record, fresh clone), stopped by hand
     - f0502ef
     - tile and top, frozen
     - frozen tile SIGNOFF PASS (27); frozen top failed crossings (fabric chain ended on a synchronizer's first stage)
     - +29.3 tile
     - 0
     - +8.4 tile
     - 0
     - 0
     - not judged
     - 18_release_2_0_1.rst
   * - Structure probes of release 2.0.1's allowances
     - e835073 and 83517fc, on the floorplan netlists of 6bbdc90 and e835073 and the frozen top of f0502ef
     - tile and top netlists
     - tile: 22 broadcast bits unread before, none after; top: fetch_data[50] left unread fails with bit-named allowances, passes with release 2.0's
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 18_release_2_0_1.rst
   * - Release 2.0.1 clean run (make signoff --record, fresh clone), with make release-1200 and release-1125 beside its lanes
     - 02375be
     - both levels, six configurations, own scripts
     - SIGNOFF PASS on all six (27, 29, 28, 30, 28, 30 checks); own scripts: 13 passed, check-spares and test-spares failed, the rest unfinished at the session's end; release: both tiles PASS (29), both tops unfinished
     - +10.0 tile, +15.0 top (833 ps)
     - 0
     - +8.3 tile, +5.8 top
     - 0
     - 0
     - 245,050 placed cells; 1,016 top hold cells; top spare reach 44.2 um (fails 40 um)
     - 18_release_2_0_1.rst
   * - Spare cover probe (make test-spare-cover, by hand, 4 threads)
     - 85c343e, on the placed tops of 02375be and 6db4a1c
     - top, placement
     - fails on 02375be's placed top (the cover still adds spare_c23), passes on 6db4a1c's (adds none at 40 um, stops the stage at 28 um)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - top spare reach 44.5 um before, 37.0 um after
     - 19_clean_release_2_0_1.rst
   * - Release 2.0.1 clean run with the spare cover (make signoff --record, fresh clone), make release's commands beside its lanes, the views and what follows run again after the view rules' fix
     - 6db4a1c (views 7b0bdcd, model check and integrator run 30562f9)
     - both levels, six configurations, own scripts
     - SIGNOFF PASS on all six (27, 29, 28, 30, 28, 30 checks); own scripts: 19 passed in the run, views failed (flag fault, fixed at 7b0bdcd); views, test-views, model-check, integrator-run and their tests passed when run again; release: all four post-ECO configurations PASS (29, 31, 29, 31)
     - +10.0 tile, +15.0 top (833 ps)
     - 0
     - +8.3 tile, +5.9 top
     - 0
     - 0
     - 245,758 placed cells; 1,086 top hold cells; top spare reach 37.0 um
     - 19_clean_release_2_0_1.rst
