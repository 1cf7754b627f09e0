# Rosehip-PROF

Rosehip-PROF is the affine refinement engine of an 8K encoder's motion
search. For each candidate (two or three control-point motion vectors) it
predicts a CU of up to 32 x 32 luma samples with the H.266 6-tap affine
filter, refines the prediction with optical flow (PROF), and returns the sum
of 4x4 Hadamard SATDs against the original CU, bit-exact to the reference
model at 10 bits. Eight hardened tiles score eight candidates at a time. The
top holds the reference window and the original CU in ten SRAMs, forms groups
of candidates, broadcasts the reference rows to the tiles and returns the
costs in command order. It is a hard macro on ASAP7 at 1.125 GHz.

![Routed top after the Vt ECO: four tiles each side, the window banks and feeder in the centre](doc/images/rosehip_final.png)

## Release 1.1

Release 1.1 is the post-ECO tile and top handed off with the views that
`make views` builds (doc/integration.rst). It changes no RTL, no floorplan
and no wire of release 1.0. It changes how the top's Vt ECO is timed, which
cells it swaps, and how the views are made and checked
(runs/08_release_1_1.rst):

* The top's ECO now judges its swaps as sign-off times the top, one corner
  and mode a session on the frozen run's parasitics. Release 1.0's ECO read
  input paths 8.0 ps better and output paths 21.5 ps worse than sign-off.
  `make eco-timing` compares the ECO's sessions with the post-ECO sign-off
  run for every path group (input, output, register to register, into the
  tiles and into the SRAMs) at SS and FF in both modes.
* The timing views and the handed-off SPEF come from each level's sign-off
  parasitics, and the top's ECO and sign-off read the tile's hand-off views.
  `make model-check` compares every arc of both levels' models with flat
  timing at SS, TT and FF, and `make integrator-run` times the top as an SoC
  would, from the hand-off views alone.

A `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
e8538a8 first rebuilt both levels, both ECOs and the views in 149 minutes
and gave SIGNOFF PASS on all four configurations, with every own script
passing except `make model-check` (runs/08_release_1_1.rst). Its record is
committed as runs/signoff.csv. That model check timed its flat figures
wrongly after the first port load, because OpenSTA 3.1.0 keeps an output
driver's delay from the load before once parasitics are read; commit
fefd3fc makes the check read the parasitics again after each change of
load, and tests it (runs/09_model_check_loads.rst).

A `make signoff` from a clean checkout of commit fefd3fc, the record
compared, then rebuilt the same layouts (equal DEF digests) in 162 minutes
and gave SIGNOFF PASS on all four configurations: the frozen tile (28
checks), the post-ECO tile (29), the frozen top (30) and the post-ECO top
(31). Every own script passed (among them `make eco-timing`, `make
integrator-run` and the tests of all three new checks) except `make
model-check`, which fails on two groups of the top's slow model, both
pessimistic, as listed under Open. `make release` then judged the same
builds with the release bars and the record compared: `SIGNOFF PASS
rosehip_tile_eco` (29 checks) and `SIGNOFF PASS rosehip_eco` (31 checks). The
release recipe ran with its build prerequisites marked up to date (`make -o
tile-vt-eco -o tile-eco-views -o top-vt-eco release`) after the sign-off
run. Release 1.1 is those builds of commit fefd3fc, whose layouts equal
those of e8538a8. Later commits add `make timer-paths`, which times the two
paths behind the model check's remaining misses in both timers and which
neither `make signoff` nor the release runs, the two rows of
`signoff/pending`, a helper shared by two of the model check's tests, and
documents. CI (`.ci/run` with an empty HOME): 13
passed, 0 failed, 12 min 29 s at fefd3fc and 12 min 50 s at 87ee6a8.

Release 1.0 is the post-ECO build of commit 10025ad, released by `make
release` at commit 99add4c (runs/07_clean_signoff.rst). It stays buildable
from its commit: check out 99add4c into a fresh clone, link `build/` to an
empty folder, and run `make signoff SIGNOFF_FLAGS=--record` and then `make
release`, about two hours on 15 cores.

## Targets and results

Figures are at SS, 0.63 V, 100 C with 5% OCV unless noted, from the post-ECO
levels of release 1.1. Each comes from the sign-off command's report or the
own script of the release 1.1 clean run named above, commit fefd3fc, unless
the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Luma samples per 1,000 cycles, queue never empty | at least 7,100 | 7,984 | post-ECO top sign-off (bench) |
| Cost latency, no other cost waiting | at most 30 cycles | 22 | post-ECO top sign-off (bench) |
| Costs bit-exact against the model | all | all, 9 runs, RTL and both netlists | sign-off bench and gatesim, both levels |
| Compute clock, setup at SS | 889 ps | +14.1 ps tile, +15.0 ps top | post-ECO sign-off runs |
| Hold at FF | met | +7.9 ps tile, +7.7 ps top | post-ECO sign-off runs |
| Fabric clock | 2 ns | met (the top's slack covers both clocks) | post-ECO top sign-off |
| Clock skew, each level's own registers | at most 100 ps | 18.2 ps tile, 31.1 ps top | post-ECO sign-off runs |
| Clock skew across tiles and top (flat) | at most 100 ps | 52.3 ps SS, 45.6 ps FF | `make clock-skew-eco` |
| Flat setup and hold across the hierarchy | met | +14.1 ps setup SS, +7.7 ps hold FF | `make flat-timing-eco` |
| Port budgets (cmd/res 356 ps, fetch 445 ps, AHB 900 ps) | met against the mean port-register arrival | met; arrival 472 ps SS, 323 ps FF through the BUFx2 of the constraints, 450.6 and 312.9 ps from the pin (709 and 404 at acfa945) | post-ECO top sign-off (sdc, clocks), hand-off clock reports |
| Port budgets seen from the SoC | met at SS (setup) and FF (hold) | smallest setup +39.8 ps (`fetch_ready`), hold +22.8 ps (AHB-Lite inputs) | `make integrator-run` |
| ECO timing against sign-off | every path group within 1 ps | within 0.005 ps, both modes, SS and FF | `make eco-timing` |
| Timing models against flat timing | 3 ps or 3% optimistic, 10 ps pessimistic | tile within 0.6 ps at every corner; top within at TT and FF; top at SS 14.10 ps pessimistic on AHB-Lite early clock-to-output and 10.52 ps on reset setup (missed) | `make model-check` |
| Outline | 6:1; top at most 107,000 um2, tile at most 7,700 um2 | 815.2 x 131.2 um (106,968 um2), tile 7,686 um2 | goals of both runs |
| Cells as placed | about 230,000 | 241,938 (8 x 26,845 + 27,178) | specification, Sizes and margins |
| Tile utilization | 58% | 59.2% (cell area over core), 59.8% by the router | frozen tile sign-off (placement), router |
| Routing layers | tile M1-M5, top to M7, M8/M9 power | met | sign-off routing checks |
| Static IR drop | 1% tile, 2% top (3% a rail) | 0.50% tile, 0.79% top | post-ECO sign-off runs |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | 3.1% SLVT, 80.6% RVT (9.6% and 61.7% before the ECO) | `make vt-report` |
| Vt mix, top | SLVT at most 25%, RVT at least 30% | 2.9% SLVT, 87.0% RVT (19.6% and 70.0% before the ECO) | `make vt-report` |
| Leakage at TT on the workload | recovered by the Vt ECO | tile 0.0439 to 0.0331 mW, top 1.365 to 1.3305 mW (SRAMs 1.289 mW of it) | frozen and post-ECO sign-off runs |
| Power at TT on the workload | | 147.7 mW (top with eight tiles and ten SRAMs) | post-ECO top sign-off |
| Scan | every register on a chain but the synchronizers | 36 chains shift, 4 flops off-chain | `make check-scan-top` |
| Coverage, mutants | 90% lines and branches; mutant bars | 99.4% / 98.9% (top); 100% and 95% caught (top), 96.7% and 85% (tile) | post-ECO sign-off runs |

## What is closed and what is open

Closed: the specification, the interface, the review table and the
integration notes; the reference model and its cases; the RTL of both levels
at full size with three horizontal lanes, frozen again at commit 3acabad
after one change found by the testbench (the clock gates of the corner-vector
and decision stages); the testbench, with its clock-gate idle checks; both
levels taken to GDS with their chains stitched along the clock tree; the Vt
ECO of both levels and its report, the top's timed as sign-off times it and
checked group by group against sign-off (`make eco-timing`); the hand-off
views of both levels on the sign-off parasitics (`make views`), the tile's
models and the top's TT and FF models within the bound of flat timing
(`make model-check`, its flat session now reading each port load afresh)
and the top's models in an SoC-level run (`make integrator-run`); CI (`make
ci`, 13 steps, about 13 minutes).

Open:

* The SRAMs have typical-only views and no GDS, so SRAM timing, SRAM power
  and the GDS over the SRAMs are estimates or unchecked.
* The top still holds 1,308 hold cells against the 700 planned. Of these 854
  sit behind input ports, whose budgets start at 0 ps from the mean
  port-register arrival (runs/05_closure.rst).
* The top's ECO keeps the full and half adders at their flavour, because
  OpenROAD's incremental timing misread a swapped adder's arc between its
  outputs. The layout tool's own end-of-stage checks on the applied layout
  leave out setup and hold, which it reads up to 25 ps below sign-off on
  output paths; the ECO's fresh sessions and sign-off judge them. The
  tile's ECO, now timed the same way, keeps its full adders too
  (runs/12_tile_eco_timing.rst).
* The testbench's clock-gate checks bind into the design, which the sign-off
  command's design check refuses, so they run in `tb/run_bench.sh` and not
  in the command's bench. The mutants that hold a gate's enable at 1 are
  caught there and still survive the command's draw. One tile mutant (a
  reset value that is always overwritten) survives both (tb/README.rst).
* No ATPG was run, so the chains' fault coverage is unknown.
* Code duplication found by the duplicates tool remains in the horizontal
  and vertical filter RTL, the per-level layout scripts, and the session
  runners of the model check and the integrator run, which repeat parts of
  the flat timing runner.

No item of the sign-off command fails. The views of both modes now meet
`make model-check` on the release 1.1 builds, so its two rows have left
`signoff/pending`, which is removed; a clean `make signoff` has not been run
since (runs/11_view_arcs.rst).

## Building

The flow needs the tools named in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-checks, the generated files, the four sign-off configurations, the cell class tests, the sign-off command's function checks at both levels, the tile through global placement with its equivalence proof, early sign-off of both levels and the tile's floorplan check |
| `make tile-gds`, `make top-gds` | Each level from synthesis to its final DEF and GDS (about 2 minutes each) |
| `make tile-vt-eco`, `make top-vt-eco` | The Vt ECO on a copy of each level's final database (the top's needs the frozen top's sign-off run and the post-ECO tile's, whose parasitics time the tile's views) |
| `make signoff` | Both levels to GDS, both ECOs, the sign-off command on all four configurations, and every own script (about 117 minutes); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | The post-ECO configurations with the command's release bars |
| `make views` | The hand-off views of both post-ECO levels (doc/integration.rst), from their sign-off runs' parasitics |
| `make eco-timing` | The top ECO's timing sessions against the post-ECO top's sign-off run, group by group (`make test-eco-timing` shows it failing) |
| `make model-check` | Every arc of both levels' timing models against flat timing at SS, TT and FF (`make test-model-check`) |
| `make integrator-run` | The top timed as an SoC would, from its hand-off views alone (`make test-integrator-run`) |
| `make timer-paths` | The two paths behind the top's slow model misses, in OpenSTA and in the timer that writes the models (after `make model-check`) |
| `make vt-report` | The Vt report before and after the ECO (doc/vt_report.rst) |
| `tb/run_bench.sh` | The testbench runs in Verilator with the clock-gate checks (`make bench-four-state` in four states) |

`build/` holds every built file and is never committed. The documents are in
`doc/`: the specification, the interface, the integration notes, the Vt
report and the design review. Runs are recorded in `runs/`.
