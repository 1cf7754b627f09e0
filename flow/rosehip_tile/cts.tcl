# Tile clock tree

source flow/rosehip_tile/setup.tcl

load_stage place $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_max_layer
estimate_parasitics -placement

# Build the tree
# The skew bound keeps the builder from spending skew on data paths, so that the gated
# branches stay balanced against the free ones.
clock_tree_synthesis -max_skew $clock_skew -apply_ndr root_only

# Read the constraints again
# With the tree built, the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_max_layer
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
