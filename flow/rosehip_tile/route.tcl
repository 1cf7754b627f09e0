# Tile routing

source flow/rosehip_tile/setup.tcl

# Load the tree as built, with port budgets counted from it
set ::clock_tree_built 1
load_stage cts $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_max_layer

# Route globally
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
# The routes are updated in place for the cells that repair adds or moves.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# Fill the rows
# Fillers go in before detailed routing, so that the router sees them and no decap
# cell lands beside a finished wire.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $build/route.drc.rpt -verbose 1
check_antenna_rules route

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
save_stage route
check_design route
report_stage route
report_clock_tree route
