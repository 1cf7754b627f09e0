# Rosehip-PROF tile sign-off

include = "signoff/rosehip_tile.limits.toml"
design = "designs/rosehip_tile.json"
patience = 3

[vars]
tile_build = "build/flow/rosehip_tile"

[files]
synth = "$tile_build/synth.v"
def = "$tile_build/final.def"
gds = "$tile_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rosehip_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosehip_tile.sdc"]

# SRAM models for the top's bench, in which the tile is tested
[[macro]]
name = "fakeram_256x128"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram7_64x256.sv"]

# Port budgets inside the top
# The broadcast register at the top reaches the farthest tile's input register
# with about 490 ps of flight, which leaves 550 ps of the 889 ps cycle before
# the tile's input pins at the latest; the cost registers drive the collector
# across the same distance.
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
names = ["bcast_first_x", "bcast_first_y"]
reason = "the capture needs only the low three bits of the offset; the upper bits feed the footprint-range assertion in simulation"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the test interface the same at every level"
