# Tile timing view

source flow/rosehip_tile/setup.tcl

# Load the routed tile with one corner
# The view carries the tree's insertion delay, so the constraints are read as after the
# tree, and the wires are extracted.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_views {} $corner
read_db $build/final.odb
read_constraints $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "flow: %s mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]

# Time as sign-off does
# The view sessions' hook has the timer time each input of a gate on its own, as the
# hand-off views do, so that the top is laid out and signed off on the same arcs.
source $::env(VIEW_HOOKS)
run_hook timing_view

# Write the view
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
puts "flow: timing view for $corner written"
