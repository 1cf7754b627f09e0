# Rosehip-PROF top sign-off

include = "signoff/rosehip.limits.toml"
design = "designs/rosehip.json"
patience = 4

[files]
synth = "build/flow/rosehip/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/rosehip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosehip.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/rosehip_sram_trace_pkg.sv", "sim/fakeram7_64x256.sv"]

[[macro]]
name = "rosehip_tile"

# Port budgets in shift mode
# The specification gives budgets for the functional mode only; shift keeps
# the same absolute budgets on the 5 ns clocks, and the scan ports get a fifth
# of the shift period.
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
modes = ["shift"]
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
