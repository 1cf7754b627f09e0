# Top global placement

source flow/rosehip/setup.tcl

load_stage floorplan $sdc $macros
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Place
global_placement -timing_driven -density $place_density

# Stitch the scan chains on the placed flops
source flow/rosehip/scan.tcl

# Open the macro channels
# The partial blockages steer global placement alone. The detailed placer reads them as
# hard, so they are removed here, and repair and legalisation can use the channel rows.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Add the spare clusters after the chains, so that no chain takes a spare flop
insert_spares $spare_reach $spare_margin $spare_share $spare_bin $place_density

estimate_parasitics -placement
save_stage global_place
check_design global_place
report_stage global_place
