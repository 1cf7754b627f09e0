# Rosehip-PROF tile sign-off after the Vt ECO, 1.125 GHz grade

include = "signoff/rosehip_tile.limits.toml"
design = "designs/rosehip_tile.json"
patience = 3

[vars]
frozen_build = "build/flow/rosehip_tile"
tile_build = "build/flow/rosehip_tile_eco"

# The ECO changes no logic, so the frozen synthesis stays the reference.
[files]
synth = "$frozen_build/synth.v"
def = "$tile_build/final.def"
gds = "$tile_build/final.gds"

# Frozen routed tile
# The ECO only swaps masters between flavours of one footprint. Every cell keeps its place,
# and every wire and via is the frozen one.
[frozen]
start = "$frozen_build/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]

# Leakage after the ECO
# The goal comes from a plan made before the first ECO run at 833 ps. The frozen tile's
# cells leak 76.1 uW at TT by their Liberty tables, 62.3 uW of it in 3,781 SLVT cells (make
# check-vt-tile on the frozen tile of commit 4917445's sources with the tile outline of
# release 1.2). The sign-off power check reads the workload's states at 0.725 of the
# Liberty figure (0.0483 of 0.0666 mW on the first 833 ps tile), so the frozen tile should
# read about 0.055 mW. At 889 ps the ECO raised two thirds of the SLVT cells with 32.8 ps
# of setup to trade; at 833 ps the frozen tile has 21.9 ps (+31.9 ps at SS, sign-off slack
# probe, down to the +10 ps margin), so the plan counts on at least 40% of them, each
# losing about 80% of its leakage as LVT: 0.055 x (1 - 0.82 x 0.8 x 0.4) = 0.041 mW.
# Leakage does not depend on the clock, so the same bound holds at both grades.
[[goal]]
figure = "leakage_power_mw"
max = 0.041

[[mode]]
name = "func"
sdc = ["constraints/rosehip_tile.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/rosehip_tile.sdc"]
vars = { GRADE = "1125" }

# SRAM models for the top's bench, in which the tile is tested
# Supply at the top's M8 crossings
# The top feeds each tile through via stacks where its M8 straps (20 um pitch for each
# rail) cross the tile's M5 straps (5.4 um pitch), so the drop is judged with point
# sources there, in the tile's coordinates, and not along the whole length of the pins.
[power]
sources.VDD = [["M5", 2.340, 11.036], ["M5", 2.340, 31.036], ["M5", 2.340, 51.036], ["M5", 2.340, 71.036], ["M5", 2.340, 91.036], ["M5", 2.340, 111.036], ["M5", 7.740, 11.036], ["M5", 7.740, 31.036], ["M5", 7.740, 51.036], ["M5", 7.740, 71.036], ["M5", 7.740, 91.036], ["M5", 7.740, 111.036], ["M5", 13.140, 11.036], ["M5", 13.140, 31.036], ["M5", 13.140, 51.036], ["M5", 13.140, 71.036], ["M5", 13.140, 91.036], ["M5", 13.140, 111.036], ["M5", 18.540, 11.036], ["M5", 18.540, 31.036], ["M5", 18.540, 51.036], ["M5", 18.540, 71.036], ["M5", 18.540, 91.036], ["M5", 18.540, 111.036], ["M5", 23.940, 11.036], ["M5", 23.940, 31.036], ["M5", 23.940, 51.036], ["M5", 23.940, 71.036], ["M5", 23.940, 91.036], ["M5", 23.940, 111.036], ["M5", 29.340, 11.036], ["M5", 29.340, 31.036], ["M5", 29.340, 51.036], ["M5", 29.340, 71.036], ["M5", 29.340, 91.036], ["M5", 29.340, 111.036], ["M5", 34.740, 11.036], ["M5", 34.740, 31.036], ["M5", 34.740, 51.036], ["M5", 34.740, 71.036], ["M5", 34.740, 91.036], ["M5", 34.740, 111.036], ["M5", 40.140, 11.036], ["M5", 40.140, 31.036], ["M5", 40.140, 51.036], ["M5", 40.140, 71.036], ["M5", 40.140, 91.036], ["M5", 40.140, 111.036], ["M5", 45.540, 11.036], ["M5", 45.540, 31.036], ["M5", 45.540, 51.036], ["M5", 45.540, 71.036], ["M5", 45.540, 91.036], ["M5", 45.540, 111.036], ["M5", 50.940, 11.036], ["M5", 50.940, 31.036], ["M5", 50.940, 51.036], ["M5", 50.940, 71.036], ["M5", 50.940, 91.036], ["M5", 50.940, 111.036], ["M5", 56.340, 11.036], ["M5", 56.340, 31.036], ["M5", 56.340, 51.036], ["M5", 56.340, 71.036], ["M5", 56.340, 91.036], ["M5", 56.340, 111.036]]
sources.VSS = [["M5", 1.740, 1.036], ["M5", 1.740, 21.036], ["M5", 1.740, 41.036], ["M5", 1.740, 61.036], ["M5", 1.740, 81.036], ["M5", 1.740, 101.036], ["M5", 1.740, 121.036], ["M5", 7.140, 1.036], ["M5", 7.140, 21.036], ["M5", 7.140, 41.036], ["M5", 7.140, 61.036], ["M5", 7.140, 81.036], ["M5", 7.140, 101.036], ["M5", 7.140, 121.036], ["M5", 12.540, 1.036], ["M5", 12.540, 21.036], ["M5", 12.540, 41.036], ["M5", 12.540, 61.036], ["M5", 12.540, 81.036], ["M5", 12.540, 101.036], ["M5", 12.540, 121.036], ["M5", 17.940, 1.036], ["M5", 17.940, 21.036], ["M5", 17.940, 41.036], ["M5", 17.940, 61.036], ["M5", 17.940, 81.036], ["M5", 17.940, 101.036], ["M5", 17.940, 121.036], ["M5", 23.340, 1.036], ["M5", 23.340, 21.036], ["M5", 23.340, 41.036], ["M5", 23.340, 61.036], ["M5", 23.340, 81.036], ["M5", 23.340, 101.036], ["M5", 23.340, 121.036], ["M5", 28.740, 1.036], ["M5", 28.740, 21.036], ["M5", 28.740, 41.036], ["M5", 28.740, 61.036], ["M5", 28.740, 81.036], ["M5", 28.740, 101.036], ["M5", 28.740, 121.036], ["M5", 34.140, 1.036], ["M5", 34.140, 21.036], ["M5", 34.140, 41.036], ["M5", 34.140, 61.036], ["M5", 34.140, 81.036], ["M5", 34.140, 101.036], ["M5", 34.140, 121.036], ["M5", 39.540, 1.036], ["M5", 39.540, 21.036], ["M5", 39.540, 41.036], ["M5", 39.540, 61.036], ["M5", 39.540, 81.036], ["M5", 39.540, 101.036], ["M5", 39.540, 121.036], ["M5", 44.940, 1.036], ["M5", 44.940, 21.036], ["M5", 44.940, 41.036], ["M5", 44.940, 61.036], ["M5", 44.940, 81.036], ["M5", 44.940, 101.036], ["M5", 44.940, 121.036], ["M5", 50.340, 1.036], ["M5", 50.340, 21.036], ["M5", 50.340, 41.036], ["M5", 50.340, 61.036], ["M5", 50.340, 81.036], ["M5", 50.340, 101.036], ["M5", 50.340, 121.036], ["M5", 55.740, 1.036], ["M5", 55.740, 21.036], ["M5", 55.740, 41.036], ["M5", 55.740, 61.036], ["M5", 55.740, 81.036], ["M5", 55.740, 101.036], ["M5", 55.740, 121.036], ["M5", 61.140, 1.036], ["M5", 61.140, 21.036], ["M5", 61.140, 41.036], ["M5", 61.140, 61.036], ["M5", 61.140, 81.036], ["M5", 61.140, 101.036], ["M5", 61.140, 121.036]]

[[macro]]
name = "fakeram_256x128"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram7_64x256.sv"]

# Port budgets inside the top
# The broadcast register at the top reaches the farthest tile's input pins about
# 550 ps after its clock edge (about 60 ps of clock-to-output and 490 ps of flight)
# at the latest, at either grade; the cost registers drive the collector across the
# same distance. At 833 ps the tile keeps 256 ps after the uncertainty.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "bcast_*", "cand_*", "cost_taken"]
input_ns = [0.03, 0.55]

[[timing.port]]
name = ["cost_valid", "cost_tag", "cost_value"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

[[allow]]
what = "constant_output"
names = ["cost_value[24]", "cost_value[25]", "cost_value[26]", "cost_value[27]", "cost_value[28]", "cost_value[29]", "cost_value[30]", "cost_value[31]"]
reason = "a 32 x 32 CU's cost fits in 24 bits, and the port keeps the result port's 32-bit width"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the test interface the same at every level"
