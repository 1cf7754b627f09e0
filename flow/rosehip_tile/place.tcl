# Tile placement

source flow/rosehip_tile/setup.tcl

load_stage global_place $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement

# Buffer every port, so that no port meets logic directly
buffer_ports

# Repair slew, load and setup
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement

# Judge the clusters' reach on the legal places, and add clusters where it falls short
cover_placed_registers $spare_reach $spare_placed_margin $spare_margin $spare_bin $place_density

# Fix the spares where they were legalised
fix_spares

estimate_parasitics -placement
save_stage place
report_stage place
