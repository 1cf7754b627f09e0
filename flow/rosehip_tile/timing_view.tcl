# Tile timing view

source flow/rosehip_tile/setup.tcl

# Load the placed tile with one corner
set corner $::env(VIEW_CORNER)
read_views {} $corner
read_db $build/place.odb
read_constraints $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement

# Write the view
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
puts "flow: timing view for $corner written"
