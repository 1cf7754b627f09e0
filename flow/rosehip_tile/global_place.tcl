# Tile global placement

source flow/rosehip_tile/setup.tcl

load_stage floorplan $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Place
global_placement -timing_driven -density $place_density

# Stitch the scan chains on the placed flops
source flow/rosehip_tile/scan.tcl

# Add the spare clusters after the chains, so that no chain takes a spare flop
insert_spares $spare_reach $spare_margin $spare_share $spare_bin $place_density

estimate_parasitics -placement
save_stage global_place
check_design global_place
report_stage global_place
