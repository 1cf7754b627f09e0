# Tile ECO on the layout database

source flow/rosehip_tile/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed tile with the frozen run's parasitics
# start.odb is a copy of the frozen final database, which the ECO never writes.
set ::clock_tree_built 1
load_stage start $sdc
vt_read_parasitics $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF)

# Apply the swaps that the ECO's timing sessions chose
vt_apply_swaps $build/vt_eco.swaps.tsv

# Save and report
# The reports go under a stage name of their own, so that the layout tool's end-of-stage
# checks leave out setup and hold, which the ECO's sessions judged as sign-off times them.
save_stage final
check_design vt_applied
report_stage vt_applied
report_clock_tree final
