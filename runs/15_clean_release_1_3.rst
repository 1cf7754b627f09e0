Release 1.3: the clean run of all six configurations
====================================================

Release 1.3 (runs/14_metal_eco.rst) was signed off in development runs
only. This record is the one ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 7e8d76d with ``build/`` linked to an empty folder,
which rebuilt both levels, both Vt ECOs, the patched sources, the metal-only
ECO and the views, ran the sign-off command on all six configurations and
every own script, and ``make release`` on the same builds after it.

What changed before the run
---------------------------

* ``make signoff`` runs in two lanes (commit d9799e6). The frozen tile,
  then the frozen top beside the post-ECO tile, run first; one make then
  builds every layout and synthesis that the rest reads (``signoff-builds``);
  after it, release 1.2's post-ECO top with its own scripts and release 1.3
  (its tile, its top, then the metal-ECO top's own scripts) run side by
  side. The lanes read the same builds and write to folders of their own.
  If a build fails, the lanes run one after the other. ``make release``
  runs the release 1.2 pair and the release 1.3 pair side by side.
* Content stamps write their temporary file under the process's own name,
  so that two makes checking the same up-to-date stage cannot meet.
* The flat runner's check for cells without a Liberty view selected no cell
  (its filter compared ``is_hierarchical`` with ``false``, which the timer
  never matches), which two cases of ``make test-timing-checks`` showed.
  Fixed at 7e8d76d; ``make signoff`` now runs those tests on the post-ECO
  files (``make test-timing-checks-eco``).

A first start of the run at d9799e6 was stopped by hand 15 minutes in, after
the frozen tile's sign-off had begun, to take in that fix; it decided
nothing.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran from 12:21:42 to 15:11:44
(2 h 50 min) on 15 cores, layout at 8 threads and each sign-off run at 6.
Its summary lines, as ``make signoff`` wrote them (start lines left out)::

   signoff-tile PASS at 12:40:34 (SIGNOFF PASS rosehip_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record)
   signoff-top-tile-eco PASS at 13:13:57 (SIGNOFF PASS rosehip_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record)
   signoff-builds PASS at 13:31:58 (signoff: builds up to date)
   both lanes start at 13:31:58
   signoff-tile-metal-eco PASS at 13:49:18 (SIGNOFF PASS rosehip_tile_metal_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record)
   signoff-top-eco PASS at 14:03:10 (SIGNOFF PASS rosehip_eco: 30 passed; not applicable: antenna, rebuilt, faults, record)
   eco-timing PASS at 14:04:21 (ECO TIMING PASS rosehip)
   test-eco-timing PASS at 14:04:28 (OK)
   vt-report PASS at 14:04:51 (VT PASS)
   check-spares PASS at 14:05:15 (spares: SPARES PASS)
   test-spares PASS at 14:05:37 (OK)
   check-scan-tile PASS at 14:05:44 (SCAN PASS (traced and shifted, 7 s))
   check-scan-top PASS at 14:09:23 (SCAN PASS (traced and shifted, 218 s))
   check-reset-x PASS at 14:09:23 (reset: passed in 0 s)
   check-vt-tile PASS at 14:09:33 (VT PASS)
   check-vt-top PASS at 14:09:43 (VT PASS)
   floorplan-top PASS at 14:09:45 (check_floorplan: rosehip meets its floorplan and scan targets)
   floorplan-test PASS at 14:10:00 (OK)
   test-checks PASS at 14:15:13 (OK)
   test-vt-eco PASS at 14:17:06 (OK)
   signoff-top-metal-eco PASS at 14:20:26 (SIGNOFF PASS rosehip_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record)
   flat-timing-eco PASS at 14:23:40 (timing: FLAT TIMING PASS)
   check-scan-top-metal-eco PASS at 14:24:11 (SCAN PASS (traced and shifted, 225 s))
   check-reset-x-metal-eco PASS at 14:24:13 (reset: passed in 1 s)
   check-vt-top-metal-eco PASS at 14:24:37 (vt: counts and leakage equal to build/flow/rosehip_eco/final.def)
   check-spares-metal-eco PASS at 14:24:46 (spares: SPARES PASS)
   clock-skew-eco PASS at 14:27:32 (timing: CLOCK SKEW PASS)
   test-timing-checks-eco PASS at 14:34:06 (OK)
   views PASS at 14:35:22 (VIEWS PASS rosehip)
   flat-timing-metal-eco PASS at 14:37:59 (timing: FLAT TIMING PASS)
   test-views PASS at 14:38:56 (OK)
   clock-skew-metal-eco PASS at 14:45:39 (timing: CLOCK SKEW PASS)
   top-handoff-metal-eco PASS at 14:46:48 (VIEWS PASS rosehip)
   model-check PASS at 15:08:47 (views: TIMING VIEWS PASS)
   test-model-check PASS at 15:09:05 (OK)
   integrator-run PASS at 15:09:21 (integrator: INTEGRATOR RUN PASS)
   model-check-metal-eco PASS at 15:09:54 (views: TIMING VIEWS PASS)
   integrator-run-metal-eco PASS at 15:10:13 (integrator: INTEGRATOR RUN PASS)
   test-integrator-run PASS at 15:10:19 (OK)
   test-metal-eco-checks PASS at 15:11:44 (OK (skipped=1))
   every level signed off

``signoff-top-tile-eco`` holds both the frozen top's run (``SIGNOFF PASS
rosehip: 29 passed``) and the post-ECO tile's. So all six configurations
gave SIGNOFF PASS and every own script passed, in one run at one commit.
The record was rewritten (so its check was not compared in this run), and
runs/signoff.csv came out byte-identical to the committed one. The
metal-ECO top's DEF (sha256 ed4667f3...) and release 1.2's post-ECO top's
(4f5e9842...) are the same files as the development build's, so the
layouts rebuilt exactly.

The one skipped test: ``test_joined_spare_shifts`` of ``make
test-metal-eco-checks`` joins a spare flop to the fabric chain itself only
when the judged build holds none; the ECO build joins its own, which
``check-scan-top-metal-eco`` shifted in the same run (115 registers on the
fabric chain, inverting).

Figures of the run
------------------

======================================= ==================== ==================== ===================
Figure                                  Frozen               Release 1.2 post-ECO Release 1.3
======================================= ==================== ==================== ===================
Tile setup SS / hold FF                 +42.8 / +6.3 ps      +10.1 / +6.3 ps      +10.1 / +6.3 ps
Top setup SS / hold FF                  +65.1 / +7.5 ps      +15.0 / +7.5 ps      +15.0 / +7.5 ps
Top static IR drop, VDD / VSS           0.804 / 0.591%       0.795 / 0.591%       0.795 / 0.591%
Tile static IR drop, VDD / VSS          0.522 / 0.306%       0.520 / 0.304%       0.520 / 0.304%
Top power at TT                         149.59 mW            148.47 mW            148.47 mW
Top mutants, all / control              30 of 30, 19 of 20   30 of 30, 19 of 20   30 of 30, 19 of 20
Top lines / branches covered            99.394 / 98.936%     99.394 / 98.936%     99.396 / 98.936%
Goals of the metal ECO                                                            cells added, removed, resized, moved 0; nets rerouted 32 (at most 32)
Frozen items of the metal ECO                                                     base layers, ports, pins, outline, clock tree (one change, the used flop, allowed), V5 to M9: 0 changes
Flat setup SS / hold FF, registers                           +10.1 / +7.5 ps      +10.1 / +7.5 ps
Flat clock spread SS / FF                                    55.1 / 51.1 ps       55.1 / 51.1 ps
Model minimum period at SS, top clk                          874.07 ps            874.07 ps (sign-off 873.98)
Integrator run, worst AHB output setup                       +521.4 ps            +503.5 ps (``hrdata[2]``)
======================================= ==================== ==================== ===================

Each figure is from the sign-off command's report of that configuration in
this run, or from the own script's log of this run (flat timing, skew,
model check, integrator run). The tile under the patched bench
(``rosehip_tile_metal_eco``) is the post-ECO tile's GDS and gives the same
layout figures. The integrator run's loss at ``hrdata[2]`` is the patch's
added load on ``phase_select[4]`` (runs/14_metal_eco.rst).

Release
-------

``make -o tile-vt-eco -o tile-eco-views -o top-vt-eco -o release-1-3-sources
-o metal-eco -o top-metal-eco-synth release`` ran on the same builds from
15:11:44 to 16:02:38 (51 min), the release 1.2 pair beside the release 1.3
pair, each run with the command's release bars and runs/signoff.csv
compared::

   SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rosehip_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rosehip_tile_metal_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rosehip_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each top's ``levels`` check read its own tile's release run (``-D
tile_run``). Release 1.3 is the post-ECO tile and the metal-ECO top of
commit 7e8d76d.

CI beside the run
-----------------

``.ci/run`` with an empty HOME, in a fresh clone of bb7561d (7e8d76d with the
``hrdata[2]`` trace and documents), ran beside the two lanes: 16 passed, 0
failed, in 1,211 s, 11 s past the 20-minute aim; the release 1.3 bench
steps took 129 and 388 s.

Report lines of each sign-off run and script are in
runs/excerpts/release_1_3.txt.

What is not covered
-------------------

* The sign-off command's mutant draw placed no mutant in the ERROR logic in
  this run either (its one register-file mutant inverts a geometry clock
  enable, and is caught); the eleven hand-made mutants of tb/README.rst
  stand for it.
* One test of ``make test-metal-eco-checks`` is skipped by design on the
  ECO build (above); its case is shifted by ``check-scan-top-metal-eco``.
* The open items of README (SRAM views typical only, tied inputs timed one
  by one, no ATPG and the rest) are unchanged by this run.
