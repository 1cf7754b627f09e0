# Top ECO on the routed layout

source flow/rosehip/setup.tcl
source flow/eco.tcl

set ::clock_tree_built 1
load_stage route $sdc $macros
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layers {M6 M7}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Take back hold cells that cost setup below the flow's margin
# The kit's hold cells are at most 0.45 times as slow at FF as at SS.
set taken_back [excess_hold_cells $setup_margin $hold_margin 10 0.45]

# Repair what the routed layout misses, if anything
set violations [eco_violations $hold_margin]
if {[llength $taken_back]} {
  lappend violations "[llength $taken_back] hold cells to take back"
}
if {[llength $violations]} {
  puts "flow: eco repairs [join $violations {, }]"
  eco_repair $hold_margin $taken_back
  check_antenna_rules final
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  puts "flow: eco has nothing to repair"
}

save_stage final
check_design final
report_stage final
report_clock_tree final {clk hclk}
report_top_clocks final
