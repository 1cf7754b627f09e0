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

![Placed top: four tiles each side, the window banks and feeder in the centre](doc/images/rosehip_place.png)

## Targets and results

Figures are at SS, 0.63 V, 100 C with 5% OCV unless noted, and come from the
runs named, at the commits given. The design is **not signed off**: the
levels are placed, not yet routed, and the sign-off command has judged only
the function and constraint checks so far.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Luma samples per 1,000 cycles, queue never empty | at least 7,100 | 7,984 | bench `test=workload`, 8c1c394 |
| Cost latency, no other cost waiting | at most 30 cycles | 22 | bench `test=workload`, 8c1c394 |
| Costs bit-exact against the model | all | all, 9 runs | bench, sign-off `bench`, d7f4836 |
| Compute clock, tile | 889 ps | +21.3 ps WNS, ideal clock | tile placement, fd92bb3 |
| Compute clock, top | 889 ps | +50.3 ps WNS, ideal clock | top placement, fd92bb3 |
| Fabric clock | 2 ns | met with the top at placement | top placement, fd92bb3 |
| Hold at FF | met | -5.4 ps tile, -60.5 ps top, not repaired | placement, fd92bb3 |
| Clock skew across tiles and top | at most 100 ps | open, no clock tree yet | |
| Outline | 6:1 | 815.2 x 131.2 um, 6.21:1 | top floorplan, fd92bb3 |
| Tile utilization | 58% | 58.2% | tile placement, fd92bb3 |
| Channels between tiles | at most 12 um | 10 um | top floorplan, fd92bb3 |
| Routing layers | tile M1-M5, top to M7, M8/M9 power | set in the flow, not routed yet | |
| Static IR drop | 3% a rail (tile 1%, top 2%) | open | |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | 6% SLVT, 63% RVT at placement | tile placement, fd92bb3 |
| Vt mix, top | SLVT at most 25%, RVT at least 30% | 18% SLVT, 67% RVT at placement | top placement, fd92bb3 |
| Coverage and mutants | 90% lines and branches; mutant bars | pass | sign-off `coverage,mutants`, d7f4836 |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the RTL of both levels at full size with three horizontal
lanes; the testbench (nine runs, all passing, 9 s in Verilator) with coverage
and mutants passing sign-off's bars; placement of the tile and of the top
with positive setup slack.

Open: clock trees, routing, GDS, the tile's routed views, hold repair, IR
drop, the whole sign-off runs at both levels, flat timing, the scan shift and
reset simulations, the Vt ECO and the hand-off views. `signoff/pending` lists
each open sign-off item with its figure.

## Building

The flow needs the tools named in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-checks, the sign-off function checks at both levels, the tile through global placement with its equivalence proof, early sign-off of both levels and the floorplan check |
| `make tile-place`, `make top-place` | Synthesis to detailed placement of each level |
| `tb/run_bench.sh` | The testbench runs in Verilator |
| `signoff run signoff/rosehip_tile.toml` | Sign-off of the tile; then `signoff/rosehip.toml` for the top |

`build/` holds every built file and is never committed. The documents are
in `doc/`: the specification, the interface, the integration notes and the
design review. Runs are recorded in `runs/`.
