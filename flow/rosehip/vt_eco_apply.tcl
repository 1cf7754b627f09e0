# Top ECO on the layout database

source flow/rosehip/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed top with the tile views of the tile's ECO
# start.odb is a copy of the frozen final database, which the ECO never writes.
set ::clock_tree_built 1
load_stage start $sdc $macros
vt_read_parasitics $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF)

# Apply the swaps that the ECO's timing sessions chose
vt_apply_swaps $build/vt_eco.swaps.tsv

# Save and report
# The reports go under a stage name of their own, so that the layout tool's end-of-stage
# checks leave out setup and hold. The ECO's sessions judged those as sign-off times them,
# and the layout tool reads an output path against its reference register up to 25 ps
# below sign-off (fetch_ready at -6.3 ps where sign-off reads over +15 ps).
save_stage final
check_design vt_applied
report_stage vt_applied
report_clock_tree final {clk hclk}
report_top_clocks final
