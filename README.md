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

## Release 1.3

Release 1.3 adds the AHB-Lite ERROR response to an unmapped word of the
register space and to a write of IDENTITY or STATUS (the specification,
Release 1.3: ERROR response; the interface, Registers). It is release 1.2's
post-ECO tile with release 1.2's post-ECO top changed in metal and vias up to
M5 alone, on spare cells that release 1.2 placed. The RTL and testbench stay
frozen; the change is `eco/rtl.patch`, `eco/testbench.patch` and the
gate-level patch `eco/error_response.v` (eco/README.rst), which `make
metal-eco` applies to the routed top (`flow/metal_eco.tcl`).

* The patch uses 16 spares: every logic spare of the cluster beside the
  register file and one buffer of the next cluster for the scan link's hold.
  It reroutes exactly the 32 nets whose pins change and holds every other
  wire; sign-off's frozen check holds the base layers, ports, pins, outline,
  clock tree (but the used spare flop) and every layer from V5 up.
* The response register is clocked from the ungated `hclk` leaf of the
  AHB-Lite phase registers and appended to the fabric chain (115 registers,
  now inverting).
* Two new sign-off configurations: `rosehip_tile_metal_eco` (the post-ECO
  tile under the patched bench, which the top's `levels` check needs) and
  `rosehip_metal_eco` (the metal-ECO top, proved equal to the patched RTL
  resynthesised).
* The design review gained rows 11 to 15 and R13-1 to R13-19
  (doc/design_review.rst), and runs/14_metal_eco.rst records the patch,
  the spares, the nets, the masks and the timing before and after.

Status: signed off. One `make signoff SIGNOFF_FLAGS=--record` from a fresh
clone of commit 7e8d76d with an empty `build/` rebuilt every layout and gave
SIGNOFF PASS on all six configurations, with every own script passing in
the same run (2 h 50 min): the frozen tile (27 checks), the post-ECO tile
(28), the frozen top (29), the post-ECO top (30), the tile under the
patched bench `rosehip_tile_metal_eco` (28) and the metal-ECO top
`rosehip_metal_eco` (30: frozen, equivalence to the patched RTL, bench,
coverage, mutants, drc, lvs, levels and the goals among them). `make
release` on the same builds then gave, with the release bars and the record
compared, SIGNOFF PASS `rosehip_tile_eco` (29), `rosehip_eco` (31),
`rosehip_tile_metal_eco` (29) and `rosehip_metal_eco` (31)
(runs/15_clean_release_1_3.rst).
Release 1.3 is those builds of commit 7e8d76d: release 1.2's post-ECO tile
and the metal-ECO top.

![Release 1.3 metal-only ECO at the top's west end: rerouted wires (red), used spares (yellow), spares left (blue), beside tile 0](doc/images/rosehip_metal_eco.png)

Release 1.2's figures below come from its clean run at 970e08e and release
1.3's from the clean run at 7e8d76d, except the rows that name another run;
the 7e8d76d run gave the same release 1.2 figures again.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| Cells added, removed, moved, resized | | 0, 0, 0, 0 | metal-ECO top sign-off (goals) |
| Nets rerouted | | 32 (goal 32, from the patch) | metal-ECO top sign-off (goals) |
| Spares used | | 16 of 374 (15 in the cluster beside the register file, one buffer of the next) | `make metal-eco` |
| Setup SS / hold FF, worst (clk) | +15.02 / +7.48 ps | +15.02 / +7.48 ps | post-ECO and metal-ECO top sign-off |
| `hclk` setup SS / hold FF | +414.3 / +9.2 ps | +418.8 / +9.2 ps | `make metal-eco-hclk` on both development sign-off runs (2aa8ebd, again after bb7561d) |
| Hold through the patch at FF | | +22.8 ps (scan link in +82.5 ps) | `make metal-eco-timing` (own extraction, development build of eab8c0b's sources) |
| Static IR drop | 0.795% | 0.795% | post-ECO and metal-ECO top sign-off |
| Fabric scan chain | 114 registers | 115, inverting | `make check-scan-top-metal-eco` |
| Top hold cells | 1,114 | 1,114 | counted in the post-ECO top's DEF of the 970e08e clean run; the ECO adds no cell (goals) |
| Flat setup SS / hold FF, registers | +10.1 / +7.5 ps | +10.1 / +7.5 ps | `make flat-timing-eco`, `make flat-timing-metal-eco` |
| Flat clock spread SS / FF | 55.1 / 51.1 ps | 55.1 / 51.1 ps | `make clock-skew-eco`, `make clock-skew-metal-eco` |
| Integrator run, worst AHB output setup at SS | +521.4 ps | +503.5 ps (`hrdata[2]`, traced to the patch's load) | `make integrator-run`, `make integrator-run-metal-eco` |

Release 1.2 rebuilds from this checkout with `make signoff` as before: the
release 1.3 steps read copies under `build/release_1_3` and
`build/flow/rosehip_metal_eco`, and change no input of release 1.2's stages.
The 7e8d76d run rebuilt release 1.2's post-ECO levels with the same sign-off
figures as release 1.2's own clean run, and `make release` released them
again (`make release-1-2` runs that pair alone, on builds already made). Release 1.2 also still
rebuilds from its own commit, 970e08e, in a fresh clone with an empty
`build/`: `make signoff`, then `make -o tile-vt-eco -o tile-eco-views -o
top-vt-eco release`.

## Release 1.2

Release 1.2 is the post-ECO tile and top with spare cells designed into
their base layers, so that a functional fix after tape-out can be made in
metal alone. The RTL (frozen at 3acabad), the outline, floorplan, pins and
clocks are release 1.1's. It changes:

* Spare cells. Each tile holds 28 clusters of 17 RVT cells (inverters, a
  buffer, NAND2, NOR2, AOI22, OAI22, XNOR2, an `SDFHx1` scan flop and tie
  cells), every register within 20 um of one; the top holds 22, every
  register of its own logic within 40 um. They are placed after global
  placement in the design's whitespace by `flow/spares.tcl`, and `make
  check-spares` judges them (the specification, Spare cells;
  runs/10_spare_cells.rst). The integration notes say how the SoC treats
  them.
* The tile's Vt ECO now times as sign-off times it, as the top's does, and
  `make eco-timing` covers both levels (runs/12_tile_eco_timing.rst).
* The hand-off models time gate inputs tied to one net one by one, as
  sign-off does. The top's slow model's minimum period fell from 890.4 to
  873.9 ps, the model check's two release 1.1 misses are gone, and shift-mode
  models with `scan_in`, `scan_out`, `scan_en` and `test_mode` arcs are
  handed off, checked by `make model-check` and `make integrator-run`
  (runs/11_view_arcs.rst).

A `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
970e08e rebuilt both levels, both ECOs and the views in a fresh clone with
an empty `build/`, and gave SIGNOFF PASS on all four configurations: the
frozen tile (27 checks), the post-ECO tile (28), the frozen top (29) and the
post-ECO top (30), the record being rewritten (runs/13_release_1_2.rst). Its
record is committed as runs/signoff.csv. The release runs of `make
release`, on the same builds with the release bars and that record
compared, gave `SIGNOFF PASS rosehip_tile_eco` (29 checks) and `SIGNOFF
PASS rosehip_eco` (31 checks). Release 1.2 is those post-ECO builds of commit
970e08e. Every own script of the run passed except `make flat-timing-eco`
and `make clock-skew-eco`, which counted the 246 spare flops as registers
without a clock; commit 58c67c9 counts them apart, and both then passed on
the same builds. `make model-check` passed on both modes of both levels, every model's minimum period at or under the clock (878.96 ps tile, 874.07 ps top at SS). CI (`.ci/run` with an empty HOME): 13
passed, 0 failed at 49dddad.

Release 1.1 is the post-ECO build of commit fefd3fc
(runs/09_model_check_loads.rst). It stays buildable from its commit: check
out fefd3fc into a fresh clone, link `build/` to an empty folder, and run
`make signoff` and then `make -o tile-vt-eco -o tile-eco-views -o
top-vt-eco release`, about three and a half hours on 15 cores. Release 1.0
is the post-ECO build of commit 10025ad, released at 99add4c, and rebuilds
the same way from 99add4c with `make signoff SIGNOFF_FLAGS=--record` and
`make release` (runs/07_clean_signoff.rst).

## Targets and results

Figures are at SS, 0.63 V, 100 C with 5% OCV unless noted, from the post-ECO
levels of release 1.2. Each comes from the sign-off command's report or the
own script of the release 1.2 clean run named above, commit 970e08e, unless
the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Luma samples per 1,000 cycles, queue never empty | at least 7,100 | 7,984 | post-ECO top sign-off (bench) |
| Cost latency, no other cost waiting | at most 30 cycles | 22 | post-ECO top sign-off (bench) |
| Costs bit-exact against the model | all | all, 9 runs, RTL and both netlists | sign-off bench and gatesim, both levels |
| Compute clock, setup at SS | 889 ps | +10.1 ps tile, +15.0 ps top | post-ECO sign-off runs |
| Hold at FF | met | +6.3 ps tile, +7.5 ps top | post-ECO sign-off runs |
| Fabric clock | 2 ns | met (the top's slack covers both clocks) | post-ECO top sign-off |
| Clock skew, each level's own registers | at most 100 ps | 17.7 ps tile, 40.1 ps top | post-ECO sign-off runs |
| Clock skew across tiles and top (flat) | at most 100 ps | 55.1 ps SS, 51.1 ps FF | `make clock-skew-eco` in the clean run at 7e8d76d, with the cell check mended (first at 58c67c9, see below) |
| Flat setup and hold across the hierarchy | met | +10.1 ps setup SS, +7.5 ps hold FF | `make flat-timing-eco` in the clean run at 7e8d76d, with the cell check mended (first at 58c67c9, see below) |
| Port budgets (cmd/res 356 ps, fetch 445 ps, AHB 900 ps) | met against the mean port-register arrival | met; arrival 475 ps SS, 333 ps FF through the BUFx2 of the constraints, 454.9 and 322.5 ps from the pin (709 and 404 at acfa945) | post-ECO top sign-off (sdc, clocks), hand-off clock reports |
| Port budgets seen from the SoC | met at SS (setup) and FF (hold) | met in both modes; smallest setup +23.3 ps (`fetch_ready`) | `make integrator-run` |
| ECO timing against sign-off | every path group within 1 ps | within 0.005 ps at both levels, every group of both modes at SS and FF | `make eco-timing` |
| Timing models against flat timing | 3 ps or 3% optimistic, 10 ps pessimistic; minimum period at or under 889 ps | met on every arc of both modes at SS, TT and FF; minimum period at SS 878.96 ps tile, 874.07 ps top (sign-off 878.93 and 873.98) | `make model-check` |
| Outline | 6:1; top at most 107,000 um2, tile at most 7,700 um2 | 815.2 x 131.2 um (106,968 um2), tile 7,686 um2 | goals of both runs |
| Cells as placed | about 230,000 | 245,354 (8 x 27,231 + 27,506), of which 4,182 spares; 241,172 without | frozen sign-off runs (placement) |
| Spare cells, share of standard-cell area | 0.5 to 1% a level | 0.87% tile (28 clusters, 476 cells), 0.70% top (22 clusters, 374 cells), all RVT | `make check-spares` |
| Spare reach, register to a complete cluster | 20 um tile, 40 um top | 18.3 um tile, 38.2 um top | `make check-spares` |
| Tile utilization | 58% | 60.3% with spares, 59.8% without (59.2% in release 1.1) | frozen tile sign-off (placement) |
| Routing layers | tile M1-M5, top to M7, M8/M9 power | met | sign-off routing checks |
| Static IR drop | 1% tile, 2% top (3% a rail) | 0.52% tile, 0.80% top | post-ECO sign-off runs |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | 4.2% SLVT, 81.3% RVT (13.2% and 64.1% before the ECO) | `make vt-report` |
| Vt mix, top | SLVT at most 25%, RVT at least 30% | 2.8% SLVT, 88.2% RVT (18.3% and 70.7% before the ECO) | `make vt-report` |
| Leakage at TT on the workload | recovered by the Vt ECO | tile 0.0506 to 0.0350 mW, top 1.3625 to 1.3283 mW (SRAMs 1.289 mW of it) | frozen and post-ECO sign-off runs |
| Power at TT on the workload | | 148.5 mW (top with eight tiles and ten SRAMs) | post-ECO top sign-off |
| Scan | every register on a chain but the synchronizers | 36 chains shift; off the chains 4 synchronizer flops and 246 spare flops | `make check-scan-top` |
| Coverage, mutants | 90% lines and branches; mutant bars | 99.4% / 98.9% (top); 100% and 95% caught (top), 96.7% and 85% (tile) | post-ECO sign-off runs |

## What is closed and what is open

Closed: the specification, the interface, the review table and the
integration notes; the reference model and its cases; the RTL of both levels
at full size with three horizontal lanes, frozen again at commit 3acabad
after one change found by the testbench (the clock gates of the corner-vector
and decision stages); the testbench, with its clock-gate idle checks; both
levels taken to GDS with their chains stitched along the clock tree and
spare clusters in their base layers (`make check-spares`); the Vt ECO of
both levels, timed as sign-off times them and checked group by group
against sign-off (`make eco-timing`), and its report; the hand-off views of
both levels and both modes on the sign-off parasitics (`make views`),
checked against flat timing and sign-off's minimum period (`make
model-check`) and in an SoC-level run (`make integrator-run`); release 1.3,
the ERROR response as a metal-only ECO of the top on spares alone, proved
equal to the patched RTL and signed off with all six configurations and
every own script in one clean run at 7e8d76d, then released (`make
release`); CI (`make ci`, 16 steps).

Open:

* The SRAMs have typical-only views and no GDS, so SRAM timing, SRAM power
  and the GDS over the SRAMs are estimates or unchecked.
* The sign-off command's mutant draw placed no mutant in the release 1.3
  ERROR logic. The testbench's own eleven mutants of the patched register
  file are each caught (tb/README.rst), but none is planted by the command.
* The release 1.3 netlist reset check holds `hready` high during `hresetn`,
  because an unknown otherwise loops from `hreadyout` through the bench's
  `hready` at gate level. The release 1.3 spare check reads the
  `dont_touch` flags from release 1.2's listing.
* The integrator run's worst AHB output (`hrdata[2]`) loses 17.9 ps of
  setup at SS in release 1.3, still with +503.5 ps. Traced on the
  development build's sign-off parasitics (runs/14_metal_eco.rst): the
  patch's select decode reads `phase_select[4]` (GEOMETRY1), whose output
  net now has a third load, so its clock-to-output grows by 10.8 ps and its
  slower edge costs the next stages about 7 ps more.
* `make test-timing-checks` failed 5 of its 9 tests at 7caf629. Three
  read a report that only an earlier flat run writes; `make signoff` now
  runs the tests on the post-ECO files after that run (`make
  test-timing-checks-eco`). The other two showed a real fault: the flat
  runner's check for cells without a Liberty view selected no cell at all
  (its filter compared `is_hierarchical` with `false`, which the timer never
  matches), so flat timing and skew would have run on with a black box.
  Fixed at 7e8d76d; 9 of 9 pass on the development build. Every flat timing
  and skew figure before that commit was made without that check.
* CI carries the release 1.3 configurations' bench, coverage and mutants:
  `.ci/run` with an empty HOME in a fresh clone of bb7561d passed 16 of 16
  steps in 20 min 11 s (with the clean sign-off run's lanes beside it), past
  the 20-minute aim; the two release 1.3 bench steps took 129 and 388 s
  (21 min 11 s at 5d8d7a1).
* The top holds 1,114 hold cells (release 1.2 and 1.3; 1,308 in release
  1.1) against the 700 planned, most behind input ports, whose budgets
  start at 0 ps from the mean port-register arrival (runs/05_closure.rst).
* Both ECOs keep the full and half adders at their flavour, because
  OpenROAD's incremental timing misread a swapped adder's arc between its
  outputs. The layout tool's own end-of-stage report on each applied layout
  reads setup below sign-off (the release 1.2 tile's -0.6 ps where sign-off
  reads +10.07 ps, cause not traced), so it is left out of the judgement;
  the ECOs' fresh sessions and sign-off judge setup and hold
  (runs/12_tile_eco_timing.rst).
* Sign-off and now the views time gate inputs tied to one net one at a
  time. Timed as switching together, as the layout tool does by default,
  the top's worst register path at SS misses 889 ps by 1.4 ps and the
  AHB-Lite early clock-to-output is up to 14 ps shorter. No check of the
  flow covers that effect (runs/11_view_arcs.rst).
* The top model's minimum period covers the top's own register paths; the
  tiles' own figure stands in the tile's model. The shift models also hold
  the functional paths, and their `scan_en` and `test_mode` arcs are timed
  at 5 ns without the layout's five-cycle allowance.
* The spare placement covers the registers greedily, so the tile holds 28
  clusters (0.87% of its cell area) where a regular pattern might need
  fewer. The `dont_touch` flags are read from a listing that the layout
  session writes beside the DEF, because DEF does not carry them. The
  post-ECO tile's leakage goal was derived again from the build with
  spares (0.036 mW; runs/13_release_1_2.rst).
* The testbench's clock-gate checks bind into the design, which the sign-off
  command's design check refuses, so they run in `tb/run_bench.sh` and not
  in the command's bench. The mutants that hold a gate's enable at 1 are
  caught there and still survive the command's draw. One tile mutant (a
  reset value that is always overwritten) survives both (tb/README.rst).
* No ATPG was run, so the chains' fault coverage is unknown.
* Code duplication found by the duplicates tool remains in the horizontal
  and vertical filter RTL, the per-level layout scripts, the session
  runners of the model check and the integrator run, which repeat parts of
  the flat timing runner, the DEF readers of the spare check and the cell
  class check, and a few repeated steps in the tests of the ECO timing,
  the model check and the spare check. Four tests now share their file helpers
  (`tests/support.py`); the model check, spare check, cell class and Vt ECO
  tests keep their own copies. Release 1.3 adds: the gate-level bench
  repeats the scan check's netlist simulation steps, the ECO's pin averaging
  repeats a centre helper of the scan stitching, and the top timing loader repeats the Liberty loop of
  the Vt ECO's sessions, which are release 1.2 inputs and were left as
  they are.
* `flow/eco.tcl` and `flow/common.tcl` read reports through
  `with_output_to_variable`, which in OpenROAD swallowed an error and gave
  an empty limit report in the ECO sessions (fixed there). They run only in
  the layout tool, where a margin test sees them fail, but would need the
  same change to run in OpenROAD.

No item of the sign-off command fails, and `signoff/pending` holds no row.

## Building

The flow needs the tools named in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-checks, the generated files, the release 1.3 patches applied to a copy, the six sign-off configurations, the cell class tests, the sign-off command's function checks at both levels and on both release 1.3 configurations, the tile through global placement with its equivalence proof, early sign-off of both levels and the tile's floorplan check |
| `make tile-gds`, `make top-gds` | Each level from synthesis to its final DEF and GDS (about 2 minutes each) |
| `make tile-vt-eco`, `make top-vt-eco` | The Vt ECO on a copy of each level's final database (each needs its frozen level's sign-off run; the top's also the post-ECO tile's, whose parasitics time the tile's views) |
| `make signoff` | Both levels to GDS, both ECOs and the metal-only ECO, the sign-off command on all six configurations, and every own script, release 1.2's top ECO and release 1.3 in two lanes side by side after one build of every layout (2 h 50 min on 15 cores); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | The post-ECO configurations of releases 1.2 and 1.3 with the command's release bars, both releases side by side |
| `make views` | The hand-off views of both post-ECO levels (doc/integration.rst), from their sign-off runs' parasitics |
| `make eco-timing` | Each level's ECO timing sessions against its post-ECO sign-off run, group by group (`make test-eco-timing` shows it failing) |
| `make check-spares` | The spare cells of each level's frozen and post-ECO layouts against the specification's spare plan (`make test-spares` shows it failing) |
| `make spare-pictures` | Pictures of both post-ECO levels with the spare clusters marked |
| `make model-check` | Every arc of both levels' timing models of both modes against flat timing at SS, TT and FF, and each model's minimum period against sign-off (`make test-model-check`) |
| `make integrator-run` | The top timed as an SoC would, from its hand-off views alone (`make test-integrator-run`) |
| `make timer-paths` | The two paths behind release 1.1's slow model misses, in OpenSTA and in the timer that writes the models, with and without the views' hooks (after `make model-check`) |
| `make vt-report` | The Vt report before and after the ECO (doc/vt_report.rst) |
| `make release-1-3-sources` | The frozen RTL, testbench and models copied to `build/release_1_3` with `eco/rtl.patch` and `eco/testbench.patch` applied |
| `make metal-eco` | The metal-only ECO of release 1.3 on the post-ECO top, with its own checks (`make test-metal-eco` shows them failing); `make metal-eco-timing` times the patch at FF, `make metal-eco-hclk` times `hclk` before and after on sign-off parasitics, `make metal-eco-picture` draws it |
| `make check-gate-bench` | The release 1.3 ERROR runs on the metal-ECO netlist with the tiles' netlists |
| `make metal-eco-checks` | The own scripts on the metal-ECO top of release 1.3: scan, reset, Vt, spares, flat timing, skew, views, model check and integrator run (checks/README.rst; `make test-metal-eco-checks` shows them failing) |
| `tb/run_bench.sh` | The testbench runs in Verilator with the clock-gate checks (`make bench-four-state` in four states) |

`build/` holds every built file and is never committed. The documents are in
`doc/`: the specification, the interface, the integration notes, the Vt
report and the design review. Runs are recorded in `runs/`.
