# Tile ECO on the routed layout

source flow/rosehip_tile/setup.tcl
source flow/eco.tcl

set ::clock_tree_built 1
load_stage route $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_max_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Repair what the routed layout misses, if anything
set violations [eco_violations $hold_margin]
if {[llength $violations]} {
  puts "flow: eco repairs [join $violations {, }]"
  eco_repair $hold_margin
  check_antenna_rules final
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  puts "flow: eco has nothing to repair"
}

save_stage final
check_design final
report_stage final
report_clock_tree final
