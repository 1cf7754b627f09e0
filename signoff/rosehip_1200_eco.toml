# Rosehip-PROF top sign-off after the Vt ECO, 1.2 GHz grade

include = "signoff/rosehip_1200.limits.toml"
design = "designs/rosehip_1200.json"
patience = 4

[vars]
frozen_build = "build/flow/rosehip"
top_build = "build/flow/rosehip_eco"
tile_build = "build/flow/rosehip_tile_eco"
tile_run = "build/signoff/rosehip_tile_1200_eco"
tile_views = "build/views/rosehip_tile"

# The ECO changes no logic, so the frozen synthesis stays the reference.
[files]
synth = "$frozen_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# Frozen routed top
# The ECO only swaps masters between flavours of one footprint. Every cell and macro keeps
# its place, and every wire and via is the frozen one.
[frozen]
start = "$frozen_build/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Leakage after the ECO
# The goal comes from a plan made before the first ECO run at 833 ps. The SRAMs leak
# 1.289 mW, which the ECO leaves alone. The frozen top's own cells leak 111.8 uW at TT by
# their Liberty tables, 104.2 uW of it in 5,503 SLVT cells (make check-vt-top on the frozen
# top of commit 4917445's sources with the tile outline of release 1.2). The sign-off
# power check reads the workload's states at 0.725 of the Liberty figure, as in the tile,
# so the own cells should read about 0.081 mW. The plan counts on the ECO raising at least
# 40% of the SLVT cells, each losing about 80% of its leakage as LVT:
# 0.081 x (1 - 0.93 x 0.8 x 0.4) = 0.057 mW, so 1.346 mW in all, kept at 1.350 mW.
# Leakage does not depend on the clock, so the same bound holds at both grades.
[[goal]]
figure = "leakage_power_mw"
max = 1.350

[[mode]]
name = "func"
sdc = ["constraints/rosehip.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/rosehip.sdc"]
vars = { GRADE = "1200" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram7_64x256.sv"]

# The post-ECO tile, judged by its own post-ECO run
# Its views are the hand-off views, timed on that run's parasitics.
[[macro]]
name = "rosehip_tile"
lef = "$tile_views/rosehip_tile.lef"
gds = "$tile_build/final.gds"
lib = { slow = "$tile_views/rosehip_tile_slow.lib", typical = "$tile_views/rosehip_tile_typical.lib", fast = "$tile_views/rosehip_tile_fast.lib" }
report = "$tile_run/report.json"

# Port budgets in shift mode
# The specification gives budgets for the functional mode only; shift keeps
# the same absolute budgets on the 5 ns clocks, and the scan ports get a fifth
# of the shift period in both modes.
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is released through its domain's two-stage synchronizer"

[[allow]]
what = "constant_output"
names = ["hrdata[15]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]",
         "hrdata[29]", "hrdata[31]",
         "res_cost[24]", "res_cost[25]", "res_cost[26]", "res_cost[27]", "res_cost[28]", "res_cost[29]", "res_cost[30]", "res_cost[31]"]
reason = "hrdata bits 15, 23 to 27, 29 and 31, which the interface defines as reading 0, and res_cost bits 31:24, above the 24 that a 32 x 32 CU can reach"

[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot",
         "fetch_data[120]", "fetch_data[121]", "fetch_data[122]", "fetch_data[123]", "fetch_data[124]", "fetch_data[125]", "fetch_data[126]", "fetch_data[127]",
         "haddr[0]", "haddr[1]", "htrans[0]",
         "hwdata[15]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bits that the interface says are ignored: hsize, hburst and hprot whole, fetch_data[127:120], haddr[1:0], htrans[0], and hwdata[15] and hwdata[31:23], the write-data bits of fields that do not exist"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_copy.request", "u_config_copy.acknowledge", "u_status_sync.source"]
reason = "the configuration copy's four-phase request and acknowledge, and the STATUS bits, each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_copy.holding"]
to = ["u_config_copy.enable_copy", "u_config_copy.g_geometry[*].column", "u_config_copy.g_geometry[*].height", "u_config_copy.g_geometry[*].line", "u_config_copy.g_geometry[*].width"]
reason = "the holding register is stable while the acknowledge is high, and the compute side copies it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data reaches a flop only with scan_en high, which the functional mode holds low"
