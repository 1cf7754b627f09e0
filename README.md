# Rosehip-PROF

Rosehip-PROF is the affine refinement engine of an 8K encoder's motion
search. For each candidate (two or three control-point motion vectors) it
predicts a CU of up to 32 x 32 luma samples with the H.266 6-tap affine
filter, refines the prediction with optical flow (PROF), and returns the sum
of 4x4 Hadamard SATDs against the original CU, bit-exact to the reference
model at 10 bits. Eight hardened tiles score eight candidates at a time. The
top holds the reference window and the original CU in ten SRAMs, forms groups
of candidates, broadcasts the reference rows to the tiles and returns the
costs in command order. It is a hard macro on ASAP7, signed off at two speed
grades from one layout: 1.2 GHz (833 ps) and 1.125 GHz (889 ps).

![Routed top of release 2.0.1 after the Vt ECO: four tiles each side, the window banks and feeder in the centre](doc/images/rosehip_final.png)

## Release 2.0.1

Release 2.0.1 mends three faults of release 2.0 and lays out both levels
again in release 2.0's outline, floorplan, pins, power grid, IR split and
spare plan, at both speed grades:

* The register file drops an AHB-Lite phase that has waited four cycles in
  the fabric reset at the end of the fourth, so `hreadyout` rises in the
  fifth cycle in reset, as the specification (Resets) gives it. The locked
  bench was copied again and wants that cycle.
* The broadcast carries bits 2:0 of the first candidate's integer position
  (`bcast_first_x`, `bcast_first_y`), the only bits that a tile reads, from
  the vector stepper to the tile's input register.
* Each structure allowance of the six sign-off configurations names its
  bits, and the layout tool's allowance for the tile's arc-less pins names
  `cost_value[31:24]` (tools/README.rst).
* The top's chain restitch recognises every synchronizer first stage, and
  the clock-tree stage stops where a first-stage pattern matches no flop.
* The placement stage judges the spare clusters' reach again on the legal
  places and adds a cluster where a register lies beyond it; the top gained
  one (`make test-spare-cover`).
* `make views` passes the top's layout flags, which hold commas, whole.

Status: Release 2.0.1 is signed off by the sign-off command at
commit 6db4a1c. One `make signoff SIGNOFF_FLAGS=--record` from a fresh
clone with an empty `build/` (from 14:26) gave SIGNOFF PASS on all six
configurations: `rosehip_tile_1200` (27 checks), `rosehip_1200` (29),
`rosehip_tile_1200_eco` (28), `rosehip_1200_eco` (30), `rosehip_tile_eco`
(28) and `rosehip_eco` (30). `make release`'s commands on the same builds
gave SIGNOFF PASS with the release bars on all four post-ECO
configurations (29, 31, 29 and 31 checks). Of the own scripts, 19 passed
in the run, among them `check-spares` (top reach 37.0 um) and the mended
`test-spares`; `make views` failed on the top's
layout flags, fixed at 7b0bdcd, and the views, model check and integrator
run then ran on the same builds at 7b0bdcd and 30562f9: `views`,
`test-views`, `integrator-run` (smallest setup +20.1 ps at SS, AHB-Lite
input hold +19.6 ps at FF), `model-check` and their tests passed
(runs/19_clean_release_2_0_1.rst,
runs/excerpts/clean_release_2_0_1_6db4a1c.txt). The tile is byte-identical
to that of 02375be; the top gained one spare cluster and was laid out
again from the clock tree on. Release 2.0, signed off at 6a2e19a, is
described below and rebuilds from 6bbdc90.

## Release 2.0

Release 2.0 closes the design at the SoC's 1.2 GHz grade on a new base in
release 1.2's outline, floorplan, pins, power grid, IR split and spare plan
(the specification, Release 2.0: the 1.2 GHz grade). Every mask is new, so
release 1.3's AHB-Lite ERROR response is now in the RTL and the testbench:
the RTL and bench were frozen again with release 1.3's two patches applied
in place (commit 77898b5), and `tb/` equals the specification's locked
copy. The metal-only ECO of release 1.3 has left the main line.

* One period figure for each grade (`constraints/grade.tcl`, `GRADE=1200`
  or `1125`) feeds both constraint files and the bounds derived from the
  period. The layout flow runs at 1.2 GHz, and the grade is a stage input.
* Six sign-off configurations: `rosehip_tile_1200` and `rosehip_1200` (the
  frozen levels) and `rosehip_tile_1200_eco` and `rosehip_1200_eco` (the
  post-ECO levels) against the 1.2 GHz limits, and `rosehip_tile_eco` and
  `rosehip_eco`, the same post-ECO layouts, against the 1.125 GHz limits.
  Each bench and power workload runs `clk` at its own grade's period, and
  each top's `levels` check reads its own grade's tile run.
* Both levels closed at 833 ps with repair alone; no pipeline stage was
  added, so the latency budget is unchanged. The top's hold repair now keeps
  the setup margin, and the tile's core is held at release 1.2's 1,126 sites
  (runs/16_release_2_0.rst).
* The spare placement counts registers that global placement leaves over a
  macro at the nearest bin with rows, the restitch moves a chain's end off a
  synchronizer's first stage that it recognises, and the top's routed ECO takes back hold cells that a path
  whose setup misses its margin no longer needs (runs/17_clean_release_2_0.rst).
* `hresp` is driven by logic in every build and left the constant-output
  allowances. Release 2.0's fabric chain held 115 registers and inverted;
  release 2.0.1's chains are in doc/integration.rst (Test).
* The tile unit bench (`make tile-unit`) runs in `make signoff` and CI.
* `make views` also writes the 1.125 GHz grade's constraints from the same
  layout.
* The design review gained rows 16 to 19 and R20-1 to R20-9
  (doc/design_review.rst).

Release 2.0 rebuilds from commit 6bbdc90 in a fresh clone with an empty
`build/`: `make signoff`, then `make -o tile-vt-eco -o tile-eco-views -o
top-vt-eco release` (runs/17_clean_release_2_0.rst). Releases 1.3 and 1.2
rebuild from commit 7e8d76d in a fresh clone with an empty `build/`: `make signoff`, then `make -o tile-vt-eco -o tile-eco-views
-o top-vt-eco -o release-1-3-sources -o metal-eco -o top-metal-eco-synth
release` (runs/15_clean_release_1_3.rst). Release 1.1 rebuilds from fefd3fc
and release 1.0 from 99add4c the same way (runs/08_release_1_1.rst,
runs/07_clean_signoff.rst). The specification's lock now holds the 1.2 GHz
limits, the release 1.3 testbench and the AHB-Lite model that wants the
stale phase dropped in the fifth cycle in reset, so at any of these earlier
commits the sign-off command's `lock` check fails on the newly locked files
alone, and every configuration of that commit then reads FAIL. Their other
checks are unchanged.

## Targets and results

Figures are at SS, 0.63 V, 100 C with 5% OCV unless noted. Each comes from
the sign-off command's report or the own script of the release 2.0.1 clean
run at commit 6db4a1c, unless the row names another run.

| Target | Specification | 1.2 GHz grade | 1.125 GHz grade | Run |
|---|---|---|---|---|
| Compute clock, setup at SS | 833 ps / 889 ps | +10.0 ps tile, +15.0 ps top | +66.0 ps tile, +71.0 ps top | post-ECO sign-off runs of each grade |
| Hold at FF | met | +8.3 ps tile, +5.9 ps top | the same layouts and hold | post-ECO sign-off runs |
| Frozen levels at SS (Vt ECO start margins +10 / +15 ps) | met | +29.3 ps tile, +25.6 ps top (hold +8.4 / +5.9 ps) | judged at 1.2 GHz only | `rosehip_tile_1200`, `rosehip_1200` |
| Layout tool's end-of-stage setup beside sign-off | | frozen +24.5 / +20.8 ps (tile / top), against +29.3 / +25.6 ps | | each level's `final.log`; release 2.0's post-ECO gap and its cause are in runs/17_clean_release_2_0.rst |
| Fabric clock | 2 ns | met | met | post-ECO top sign-off |
| Luma samples per 1,000 cycles, queue never empty | at least 7,100 | 7,984 | 7,984 | post-ECO top sign-off (bench) |
| Cost latency, no other cost waiting | at most 30 cycles | 22 | 22 | post-ECO top sign-off (bench) |
| Costs bit-exact against the model | all | all, 12 runs, RTL and both netlists | all | sign-off bench and gatesim, every configuration |
| Tile unit bench (tile's share at most 20 cycles) | pass | 99 costs, 0 failed | | `make tile-unit` |
| Clock skew, each level's own registers | at most 100 ps | 23.1 ps tile, 39.9 ps top (port registers 14.2 and 28.0 ps, against 41.65 ps) | the same | post-ECO sign-off runs |
| Clock skew across tiles and top (flat) | at most 100 ps | 63.9 ps SS, 59.1 ps FF | the same tree | `make clock-skew-eco` |
| Flat setup and hold across the hierarchy | met | +10.0 ps setup SS, +5.9 ps hold FF between registers | | `make flat-timing-eco` |
| Port budgets (cmd/res 356 ps, fetch 445 ps, AHB 900 ps) | met against the mean port-register arrival | met; arrival 526.6 ps SS, 367.2 ps FF | met | post-ECO top sign-off (sdc, clocks), the ECO's clock report |
| ECO timing against sign-off | every path group within 1 ps | within 1 ps at both levels | | `make eco-timing` |
| Timing models | minimum period at or under the clock | met on every arc of both modes at SS, TT and FF, minimum period 823.12 ps tile, 818.07 ps top at SS | | `make model-check`, run at 30562f9 on the 6db4a1c run's builds |
| Port budgets seen from the SoC | met | met in both modes, smallest setup +20.1 ps (result outputs at SS), AHB-Lite input hold +19.6 ps at FF; the top model's minimum period 818.1 ps at SS | | `make integrator-run`, run at 30562f9 on the 6db4a1c run's builds |
| Outline | 6:1; top at most 107,000 um2, tile at most 7,700 um2 | 815.2 x 131.2 um (106,968 um2), tile 61.884 x 124.2 um (7,686 um2), release 1.2's | | goals of every run |
| Cells as placed | about 230,000 | 245,758 (8 x 27,224 + 27,966), of which 4,335 spares | | frozen sign-off runs (placement) |
| Spare cells | every register within 20 um (tile) and 40 um (top) of a cluster | met: 29 clusters a tile, tile reach 18.2 um; 23 at the top, top reach 37.0 um | | `make check-spares` |
| Top hold cells | about 700 planned | 1,086 (569 behind input ports); 1,561 in release 2.0 | | `checks/cell_classes.py` on the post-ECO top DEF |
| Tile utilization | 58% | 60.6% with spares, 60.1% without (58.9% at the floorplan) | | the frozen tile's end-of-stage summary |
| Static IR drop | 1% tile, 2% top | 0.556% tile, 0.838% top | 0.521% tile, 0.785% top | post-ECO sign-off runs |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | 4.3% SLVT, 76.5% RVT (13.0% and 57.7% before the ECO) | the same cells | `make vt-report` |
| Vt mix, top | SLVT at most 25%, RVT at least 30% | 4.2% SLVT, 84.0% RVT (26.9% and 61.7% before the ECO, over the SLVT bound, which only the post-ECO top must meet) | the same cells | `make vt-report` |
| Leakage at TT on the workload | recovered by the Vt ECO; goals 0.041 mW tile, 1.350 mW top | tile 0.0485 to 0.0340 mW, top 1.3946 to 1.3384 mW | the same | frozen and post-ECO sign-off runs |
| Power at TT on the workload | | 156.3 mW | 148.3 mW | post-ECO top sign-off of each grade |
| Scan | every register on a chain but the synchronizers | 36 chains shift; top compute chains 2,009, 2,010 and 2,010 flops (bit 32 inverting), fabric chain 114, not inverting; tile chains 1,465 and 1,466; off the chains 4 synchronizer flops and the 255 spare flops | | `make check-scan-top` |
| Coverage, mutants | 90% lines and branches; mutant bars | 99.4% lines, 98.9% branches (top); mutants 100% and 95% caught (top), 96.7% and 85% (tile) | | post-ECO sign-off runs |

## What is closed and what is open

Closed: the specification with its 1.2 GHz section and release 2.0.1's
figures, the interface, the review table (rows 1 to 25, R13 and R20 rows)
and the integration notes with release 2.0.1's clock table; the reference
model and its cases; the RTL of both levels at full size with three
horizontal lanes, with release 2.0.1's register file and 3-bit broadcast of
the first candidate's position; the locked testbench, copied again with its
new AHB-Lite model; the tile unit bench in `make` and CI; one period figure
for each grade; both levels laid out again at 833 ps on release 1.2's
outline, with chains stitched along the clock tree and off every
synchronizer first stage, and spares within the plan's reach at both
levels; the Vt ECO of both levels; SIGNOFF PASS of all six configurations
(frozen and post-ECO levels at 1.2 GHz, post-ECO levels at 1.125 GHz) and
of the four post-ECO release runs in the clean run at 6db4a1c; release
2.0's signed-off state at 6a2e19a (runs/17_clean_release_2_0.rst); CI
(`make ci`, 14 steps, 14 of 14 in the development tree at f0502ef).

Open:

* The clean run at 6db4a1c did not pass in one piece: `make views` failed
  on the top's layout flags (fixed at 7b0bdcd), and the views, the model
  check, the integrator run and their tests then ran on the same builds
  after the clone was fast-forwarded to 30562f9, which changed no layout or
  sign-off input (runs/19_clean_release_2_0_1.rst). One `make signoff` of
  the landed tree from an empty `build/` has not been run.
* The SRAMs have typical-only views and no GDS, so SRAM timing, SRAM power
  and the GDS over the SRAMs are estimates or unchecked.
* The sign-off command's mutant draw places one mutant in the register file
  (a clock gate enable) and none in the ERROR logic. The testbench's own
  eleven mutants of that logic, from release 1.3, are each caught
  (tb/README.rst), but none is planted by the command.
* The top holds 1,086 hold cells in release 2.0.1 (1,561 in release 2.0,
  1,114 in release 1.2) against the 700 planned, 569 of them behind input
  ports, whose budgets start at 0 ps from the mean port-register arrival.
  366 come from the global-route stage's hold repair (495 in release 2.0);
  the routed ECO added none. Sign-off hold at FF is +5.9 ps, so the cost is
  area and power, not a miss. The frozen top before the Vt ECO holds 26.9%
  SLVT, over the 25% bound that the released top meets (4.2%).
* Both ECOs keep the full and half adders at their flavour, because
  OpenROAD's incremental timing misread a swapped adder's arc between its
  outputs.
* The layout tool times gate inputs tied to one net as switching together,
  and an output delay's register clock at the early derate with
  reconvergence credit; sign-off's timer does neither. On release 2.0's
  post-ECO layouts (6a2e19a) its end-of-stage report therefore read -1.0 ps
  (tile) and +0.6 ps (top) where sign-off read +10.0 and +15.0 ps; timed one input at a time
  its register paths read +9.94 and +14.96 ps, and `fetch_ready` reads
  30.9 ps under sign-off (`make stage-gap`, `make timer-ports`). The report
  is left out of the judgement. The layout stages still repair against the
  layout tool's default, which is pessimistic on those paths (10.9 ps on the
  tile's worst register path and 14.4 ps at the top's), while the views and
  sign-off time inputs one at a time (runs/11_view_arcs.rst). Changing the
  layout stages would change every layout and needs a clean run of its own;
  no check of the flow covers the effect.
* Flat timing with the ports reads -13.8 ps of hold at FF on
  `fetch_data[92]` and -14.2 ps of setup at SS on `res_valid` and
  `fetch_ready` in release 2.0.1 (-0.9 ps of hold in release 2.0), because
  the flat session takes the port delays from the mean clock arrival of all
  registers, tiles included (313.8 ps at FF there), where the top's
  constraints take them from the top's port registers (367.2 ps); the top's
  own sign-off with the ports passes (+15.0 / +5.9 ps) and the SoC view of
  the ports is judged by `make integrator-run`. The flat check judges paths
  between registers (+10.0 ps setup, +5.9 ps hold).
* The top model's minimum period covers the top's own register paths; the
  tiles' own figure stands in the tile's model. The shift models also hold
  the functional paths, and their `scan_en` and `test_mode` arcs are timed
  at 5 ns without the layout's five-cycle allowance.
* The spare placement covers the registers greedily, so the tile holds 29
  clusters where a regular pattern might need fewer. The
  `dont_touch` flags are read from a listing that the layout session writes
  beside the DEF, because DEF does not carry them.
* The testbench's clock-gate checks bind into the design, which the sign-off
  command's design check refuses, so they run in `tb/run_bench.sh` and not
  in the command's bench. `tb/run_bench.sh` is locked and runs `clk` at
  889 ps only.
* No ATPG was run, so the chains' fault coverage is unknown.
* No CI step builds the top's views, so a fault in their rules shows only in
  a full run: the layout flags' commas broke them from 1a049c4 until the
  clean run at 6db4a1c reached them.
* Code duplication found by the duplicates tool remains in the horizontal
  and vertical filter RTL, the per-level layout scripts, the session
  runners of the model check and the integrator run, which repeat parts of
  the flat timing runner, the DEF readers of the spare check and the cell
  class check, and a few repeated steps in the tests of the ECO timing,
  the model check and the spare check. Release 2.0 adds three repeated runs
  inside the locked testbench's release 1.3 ERROR code, which is not edited.
* `flow/eco.tcl` and `flow/common.tcl` read reports through
  `with_output_to_variable`, which in OpenROAD swallowed an error and gave
  an empty limit report in the ECO sessions (fixed there). They run only in
  the layout tool, where a margin test sees them fail, but would need the
  same change to run in OpenROAD.

In the clean run at 6db4a1c no item of the sign-off command fails, in the
six sign-off runs or the four release runs. `signoff/pending` and
`tb/pending` are empty. Every own script passed on the run's builds.

## Building

The flow needs the tools named in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-checks, the generated files, the six sign-off configurations, the cell class tests, the tile unit bench, the sign-off command's function checks (bench, coverage, mutants) of both 1.2 GHz levels, the tile through global placement with its equivalence proof, early sign-off of both levels and the tile's floorplan check |
| `make tile-gds`, `make top-gds` | Each level from synthesis to its final DEF and GDS at the grade in `GRADE` (1200 by default, about 3 minutes each) |
| `make tile-vt-eco`, `make top-vt-eco` | The Vt ECO on a copy of each level's final database (each needs its frozen level's sign-off run; the top's also the post-ECO tile's, whose parasitics time the tile's views) |
| `make signoff` | Both levels to GDS and both ECOs, the sign-off command on all six configurations and every own script, the 1.2 GHz post-ECO top with the own scripts beside the 1.125 GHz pair after one build of every layout; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | The four post-ECO configurations with the command's release bars, both grades side by side |
| `make views` | The hand-off views of both post-ECO levels (doc/integration.rst), from their 1.2 GHz sign-off runs' parasitics, with the 1.125 GHz constraints beside them |
| `make eco-timing` | Each level's ECO timing sessions against its post-ECO sign-off run, group by group (`make test-eco-timing` shows it failing) |
| `make check-spares` | The spare cells of each level's frozen and post-ECO layouts against the specification's spare plan (`make test-spares` shows it failing) |
| `make spare-pictures` | Pictures of both post-ECO levels with the spare clusters marked |
| `make model-check` | Every arc of both levels' timing models of both modes against flat timing at SS, TT and FF, and each model's minimum period against sign-off (`make test-model-check`) |
| `make integrator-run` | The top timed as an SoC would, from its hand-off views alone, with the neighbours clocked at the integration notes' arrivals, which must lie within 1 ps of the views' clock reports (`make test-integrator-run`) |
| `make timer-paths` | The two paths behind release 1.1's slow model misses, in OpenSTA and in the timer that writes the models, with and without the views' hooks (after `make model-check`) |
| `make timer-ports` | `fetch_ready`'s setup path in OpenSTA and in the layout tool against the same register's clock (after `make model-check`) |
| `make stage-gap` | Each post-ECO level's setup in the layout tool's session with sign-off's parasitics, as it times by default and with the views' hook (after `make signoff`; a probe, not a check) |
| `make vt-report` | The Vt report before and after the ECO (doc/vt_report.rst) |
| `make tile-unit` | The tile unit bench with three and with two lanes |
| `tb/run_bench.sh` | The testbench runs in Verilator with the clock-gate checks (`make bench-four-state` in four states) |

`build/` holds every built file and is never committed. The documents are in
`doc/`: the specification, the interface, the integration notes, the Vt
report and the design review. Runs are recorded in `runs/`.
