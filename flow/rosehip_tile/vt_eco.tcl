# Tile threshold voltage ECO

source flow/rosehip_tile/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed tile
# start.odb is a copy of the frozen final database, which the ECO never writes. The tile is
# timed on the layout tool's own extraction, which reads its setup slack about 7 ps below
# sign-off's (23.5 against 30.3 ps on the frozen tile). The tile's timing views are
# extracted the same way, so their minimum period stays within the clock period.
set ::clock_tree_built 1
load_stage start $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_max_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Margins
# Setup keeps the flow's setup margin, and hold the flow's hold margin, which covers the
# 4 to 6 ps that hold inside a tile loses in flat timing.
set vt_setup_margin $setup_margin
set vt_hold_margin $hold_margin
file delete $build/vt_eco.summary
vt_check_margins start $vt_setup_margin $vt_hold_margin
vt_report start

# Swap to higher thresholds
vt_swap $vt_setup_margin $vt_hold_margin 1
vt_check_margins final $vt_setup_margin $vt_hold_margin
vt_report final

save_stage final
check_design final
report_stage final
report_clock_tree final
