# Top placement

source flow/rosehip/setup.tcl

load_stage global_place $sdc $macros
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
check_design place
report_stage place

# Report the paths between the top and the tiles
# Broadcast and candidate paths end at the tiles' input pins, cost paths start at their
# output pins, all with the tile's own share taken from its timing view.
set tile_cells [get_cells -filter "ref_name == rosehip_tile" *]
set report $build/place.boundary.rpt
set handle [open $report w]
close $handle
foreach {group pattern direction} {broadcast bcast_* -to candidate cand_* -to cost cost_* -through} {
  set pins [get_pins -of_objects $tile_cells -filter "lib_pin_name =~ $pattern"]
  report_checks -path_delay max -corner slow $direction $pins -group_path_count 3 -digits 1 >> $report
  set slack [get_property [find_timing_paths -path_delay max -corner slow $direction $pins] slack]
  puts [format "flow: %s paths between top and tiles, worst slack %.1f ps at SS" $group $slack]
}
