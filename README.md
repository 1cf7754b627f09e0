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

## Release 1.0

Release 1.0 is the post-ECO tile and top built at commit 10025ad, handed off
with the views that `make views` builds (doc/integration.rst). `make release`
judged both with the sign-off command's release bars, the record compared,
and gave `SIGNOFF PASS rosehip_tile_eco` (29 checks) and `SIGNOFF PASS
rosehip_eco` (31 checks) at commit 99add4c. Later commits change the
floorplan check's buffer pattern, the release target's folders and the
documents, none of which the builds read.

A `make signoff` from a clean checkout of commit 10025ad rebuilt both levels
to GDS, applied the Vt ECO to each and gave SIGNOFF PASS on all four
configurations: the frozen tile (27 checks), the post-ECO tile (28), the
frozen top (29) and the post-ECO top (30). It took 117 minutes on 15 cores
(runs/07_clean_signoff.rst). The own scripts that followed passed (the Vt
report, scan shift through all 36 chains, four-state reset, the Vt mix of
each level, the tests of the checks and of the Vt report, flat timing and
cross-level skew of the post-ECO levels, and the hand-off views with their
tests), except the top's floorplan check. That check failed on a fault of
its own: it did not follow `scan_in[30]` through a clock inverter that
design repair had put on that long net, while the scan shift check of the
same run shifted the chain whole. Commit 3206dae mends the check, and on the
same build the check and its tests pass.

A second `make signoff` from a clean checkout of commit 3206dae, comparing
with the record instead of writing it, passed every part: SIGNOFF PASS on
all four configurations (the record check included) and every own script,
the top's floorplan check among them. It ended at 09:22:23 after 115 minutes
(runs/07_clean_signoff.rst). Its builds equal those of 10025ad.

## Targets and results

Figures are at SS, 0.63 V, 100 C with 5% OCV unless noted, from the post-ECO
levels that are handed off. Each comes from the sign-off command's report or
the own script of the clean run named above, commit 10025ad, unless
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
| Port budgets (cmd/res 356 ps, fetch 445 ps, AHB 900 ps) | met against the mean port-register arrival | met; arrival 472 ps SS, 323 ps FF (709 and 404 at acfa945) | post-ECO top sign-off (sdc, clocks) |
| Outline | 6:1; top at most 107,000 um2, tile at most 7,700 um2 | 815.2 x 131.2 um (106,968 um2), tile 7,686 um2 | goals of both runs |
| Cells as placed | about 230,000 | 241,938 (8 x 26,845 + 27,178) | specification, Sizes and margins |
| Tile utilization | 58% | 59.2% (cell area over core), 59.8% by the router | frozen tile sign-off (placement), router |
| Routing layers | tile M1-M5, top to M7, M8/M9 power | met | sign-off routing checks |
| Static IR drop | 1% tile, 2% top (3% a rail) | 0.50% tile, 0.79% top | post-ECO sign-off runs |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | 3.1% SLVT, 80.6% RVT (9.6% and 61.7% before the ECO) | `make vt-report` |
| Vt mix, top | SLVT at most 25%, RVT at least 30% | 2.6% SLVT, 87.0% RVT (19.6% and 70.0% before the ECO) | `make vt-report` |
| Leakage at TT on the workload | recovered by the Vt ECO | tile 0.0439 to 0.0331 mW, top 1.365 to 1.330 mW (SRAMs 1.289 mW of it) | frozen and post-ECO sign-off runs |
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
ECO of both levels and its report; the hand-off views of both levels
(`make views`); CI (`make ci`, 13 steps, about 13 minutes).

Open:

* The SRAMs have typical-only views and no GDS, so SRAM timing, SRAM power
  and the GDS over the SRAMs are estimates or unchecked.
* The top still holds 1,308 hold cells against the 700 planned. Of these 854
  sit behind input ports, whose budgets start at 0 ps from the mean
  port-register arrival (runs/05_closure.rst).
* The top's post-ECO setup slack is +15.0 ps, the ECO's own margin. On the
  acfa945 builds the ECO's timing read input-port paths about 8 ps better
  than sign-off, and the cause was not found (runs/06_vt_eco.rst).
* The testbench's clock-gate checks bind into the design, which the sign-off
  command's design check refuses, so they run in `tb/run_bench.sh` and not
  in the command's bench. The mutants that hold a gate's enable at 1 are
  caught there and still survive the command's draw. One tile mutant (a
  reset value that is always overwritten) survives both (tb/README.rst).
* No ATPG was run, and no SoC-level timing run has read the timing models
  (doc/integration.rst, What was not checked).
* Code duplication found by the duplicates tool remains in the horizontal
  and vertical filter RTL, the per-level layout scripts and the post-ECO
  tile's view rules, which repeat the frozen tile's.

`signoff/pending` is absent because no sign-off item fails.

## Building

The flow needs the tools named in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-checks, the generated files, the four sign-off configurations, the cell class tests, the sign-off command's function checks at both levels, the tile through global placement with its equivalence proof, early sign-off of both levels and the tile's floorplan check |
| `make tile-gds`, `make top-gds` | Each level from synthesis to its final DEF and GDS (about 2 minutes each) |
| `make tile-vt-eco`, `make top-vt-eco` | The Vt ECO on a copy of each level's final database (the top's needs the frozen top's sign-off run) |
| `make signoff` | Both levels to GDS, both ECOs, the sign-off command on all four configurations, and every own script (about 117 minutes); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | The post-ECO configurations with the command's release bars |
| `make views` | The hand-off views of both post-ECO levels (doc/integration.rst) |
| `make vt-report` | The Vt report before and after the ECO (doc/vt_report.rst) |
| `tb/run_bench.sh` | The testbench runs in Verilator with the clock-gate checks (`make bench-four-state` in four states) |

`build/` holds every built file and is never committed. The documents are in
`doc/`: the specification, the interface, the integration notes, the Vt
report and the design review. Runs are recorded in `runs/`.
