# Rosehip-PROF top sign-off for release 1.3

include = "signoff/rosehip.limits.toml"
design = "designs/rosehip_metal_eco.json"
patience = 4

[vars]
frozen_build = "build/flow/rosehip_eco"
top_build = "build/flow/rosehip_metal_eco"
tile_build = "build/flow/rosehip_tile_eco"
tile_run = "build/signoff/rosehip_tile_metal_eco"
tile_views = "build/views/rosehip_tile"
sources = "build/release_1_3"

# The ECO changes the logic, so the reference is the patched RTL, synthesized with the
# frozen top's script and settings.
[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# Release 1.2 post-ECO top
# The ERROR response is wired in metal from spare cells that release 1.2 placed. Every
# cell keeps its master and place, and the wires and vias from V5 up are release 1.2's, so
# that only the masks up to M5 change (M1 only by the landing pads of new V1 vias).
[frozen]
start = "$frozen_build/final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c10_flop_1"]
reason = "the spare flop that holds response_second joins the clock tree at the ungated hclk leaf of the register file's address-phase registers"

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins the gate-level patch changes
# 16 new nets between the patch's cells, 12 release 1.2 nets that the patch taps or whose
# pins move (the phase registers' outputs, the delayed reset, release 1.2 hreadyout, the
# chain's last flop, the hclk leaf and the fabric scan enable), the tie that fed hresp, and
# the tie nets of clusters c10 and c12. Every other wire is release 1.2's.
[[goal]]
figure = "nets_rerouted"
max = 32

[[mode]]
name = "func"
sdc = ["constraints/rosehip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosehip.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["$sources/sim/rosehip_sram_trace_pkg.sv", "$sources/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$sources/sim/rosehip_sram_trace_pkg.sv", "$sources/sim/fakeram7_64x256.sv"]

# The release 1.2 post-ECO tile, judged by its release 1.3 run
# Its views are the hand-off views, timed on the parasitics of its release 1.2 run.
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
names = ["hrdata", "res_cost"]
reason = "register bits that the interface defines as reading 0, and the cost bits above the 24 that a 32 x 32 CU can reach"

[[allow]]
what = "unread_input"
names = ["fetch_data", "hsize", "hburst", "hprot", "haddr", "htrans", "hwdata"]
reason = "bits that the interface says are ignored: fetch_data[127:120] and the unused bits of original beats, hsize, hburst, hprot, haddr[1:0], htrans[0] and the write-data bits of fields that do not exist"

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
