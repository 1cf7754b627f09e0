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

![Routed top: four tiles each side, the window banks and feeder in the centre](doc/images/rosehip_final.png)

## Targets and results

Figures are at SS, 0.63 V, 100 C with 5% OCV unless noted. Each comes from
the sign-off command's report of the run named (see `runs/`), on the commit
given. The RTL is frozen at commit acfa945.

Both levels pass the sign-off command whole. A `make signoff` from a clean
checkout of commit 8ac7aac rebuilt both levels to GDS and gave `SIGNOFF PASS
rosehip_tile` (27 checks) and `SIGNOFF PASS rosehip` (30 checks, its levels
check reading the tile's passing run), and its scan shift, four-state reset,
Vt and floorplan scripts passed. Its flat-timing and cross-level skew steps
had not finished when this commit was made; run separately on the builds of
commit acfa945 they pass (figures below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Luma samples per 1,000 cycles, queue never empty | at least 7,100 | 7,984 | top sign-off 4 (bench), acfa945 |
| Cost latency, no other cost waiting | at most 30 cycles | 22 | top sign-off 4 (bench), acfa945 |
| Costs bit-exact against the model | all | all, 9 runs, RTL and both netlists | top sign-off 4 (bench, gatesim), acfa945 |
| Compute clock, setup at SS | 889 ps | +30.3 ps tile, +28.7 ps top | tile sign-off 4, top sign-off 4, acfa945 |
| Hold at FF | met | +6.7 ps tile, +5.5 ps top | same runs |
| Fabric clock | 2 ns | met (top slack above covers both clocks) | top sign-off 4, acfa945 |
| Clock skew, each level's own registers | at most 100 ps | 14 ps tile, 60 ps top | same runs |
| Clock skew across tiles and top (flat) | at most 100 ps | 66.3 ps SS, 50.7 ps FF | `make clock-skew`, acfa945 |
| Flat setup and hold across the hierarchy | met | +30.3 ps setup SS, +5.5 ps hold FF | `make flat-timing`, acfa945 |
| Port budgets (cmd/res 356 ps, fetch 445 ps, AHB 900 ps) | met against the mean port-register arrival | met; arrival 709 ps SS, 404 ps FF | top sign-off 4, acfa945 |
| Outline | 6:1 | 815.2 x 131.2 um, 6.21:1 | top sign-off 4, acfa945 |
| Tile utilization | 58% | 58.2% placed, 61.2% routed | runs 02 and 03 |
| Channels between tiles | at most 12 um | 10 um | floorplan check, 333c851 |
| Routing layers | tile M1-M5, top to M7, M8/M9 power | met (sign-off routing check) | sign-off runs above |
| Static IR drop | 1% tile, 2% top (3% a rail) | 0.54% tile, 1.09% top | sign-off runs above |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | 8.6% SLVT, 63.4% RVT | `make check-vt-tile`, final, acfa945 |
| Vt mix, top | SLVT at most 25%, RVT at least 30% | 17.5% SLVT, 71.1% RVT | `make check-vt-top`, final, acfa945 |
| Scan | every register on a chain but the synchronizers | 36 chains shift, 4 flops off-chain | `make check-scan-top`, final, acfa945 |
| Coverage, mutants | 90% lines and branches; mutant bars | 99.4% / 98.9%; 100% and 95% caught | top sign-off 4, acfa945 |

## What is closed and what is open

Closed: the specification, the interface, the review table and the
integration notes; the reference model and its cases; the RTL of both levels
at full size with three horizontal lanes, frozen at acfa945; the testbench
(nine runs, 9 s in Verilator, also passing in four states); both levels taken
to GDS; CI (`make ci`, about 12 minutes).

Open:

* The Vt ECO and its own sign-off configuration with a `[frozen]` table.
  Both levels already meet the Vt bounds (8.6% and 17.5% SLVT, 63.4% and
  71.1% RVT), so the ECO has nothing to swap yet, and no before-and-after
  leakage report exists.
* The hand-off views of the top (its LEF, per-corner Liberty, netlist, SPEF
  and SDC as make targets). The tile's LEF and Liberty are built and used by
  the top.
* The top holds 4,834 hold cells against the 700 planned, most on scan links
  between leaves of its 725 ps tree. Stitching the top's chains by clock leaf
  after the tree would remove most of them.
* The SRAMs have typical-only views and no GDS, so SRAM timing figures are
  estimates and the SRAMs are black boxes in the GDS.
* Mutant survivors that no port test can see are listed in `tb/README.rst`.

`signoff/pending` is absent because no sign-off item fails.

## Building

The flow needs the tools named in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-checks, the sign-off command's function checks (lock, design, bench, coverage, mutants) at both levels, the tile through global placement with its equivalence proof, early sign-off of both levels and the floorplan check of the tile |
| `make tile-gds`, `make top-gds` | Each level from synthesis to its final DEF and GDS (about 3 minutes each) |
| `make signoff` | Both levels to GDS, the sign-off command on each, and the project's own checks: scan shift, four-state reset, Vt mix, the top's floorplan check, flat timing and cross-level skew |
| `tb/run_bench.sh` | The testbench runs in Verilator (`make bench-four-state` in four states) |

`build/` holds every built file and is never committed. The documents are in
`doc/`: the specification, the interface, the integration notes and the
design review. Runs are recorded in `runs/`.
