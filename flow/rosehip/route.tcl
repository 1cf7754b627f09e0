# Top routing

source flow/rosehip/setup.tcl

# Load the tree as built, with port budgets counted from it
set ::clock_tree_built 1
load_stage cts $sdc $macros
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layers {M6 M7}

# Route globally
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Clock each SRAM no later than its registers
# This is done again on the routes, which are much faster than the placement's estimate
# on the long clock nets.
level_sram_clocks global_routing $sram_clock_lead

# Repair on global routes
# The routes are updated in place for the cells that repair adds or moves.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold repair keeps the setup margin too. Without it, a hold cell behind a weak fetch input
# buffer took that path from above the margin to +9 ps at 833 ps.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
report_clock_tree route {clk hclk}
report_top_clocks route
