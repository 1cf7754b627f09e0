# Tile clock tree

source flow/rosehip_tile/setup.tcl

load_stage place $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_max_layer
estimate_parasitics -placement

# Build the tree
# The skew bound keeps the builder from spending skew on data paths, so that the gated
# branches stay balanced against the free ones.
clock_tree_synthesis -max_skew $clock_skew -apply_ndr root_only -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size

# Read the constraints again
# With the tree built, the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_max_layer
estimate_parasitics -placement

# Stitch the chains again along the tree
# Chains stitched by location before the tree cross between leaves at almost every link,
# and each such link needs hold cells for the skew between the leaves.
restitch_by_clock clk [scan_flops clk] {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {}
estimate_parasitics -placement

# Repair setup and hold at both corners
# Hold gets a few ps in hand, because flat timing reads hold inside a tile 4 to 6 ps
# worse than the tile alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
check_design cts
report_stage cts
report_clock_tree cts
