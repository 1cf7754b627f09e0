# Top clock tree

source flow/rosehip/setup.tcl

load_stage place $sdc $macros
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# Left on the tree, the SRAMs would be balanced as macros against the tiles and come
# later than the registers that drive them. They are hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram7_64x256}} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    error "cts: [$inst getName] clk is not on the clk port"
  }
  $pin disconnect
  lappend srams $inst
}
puts "flow: [llength $srams] SRAM clock pins taken off the tree"

# Build the tree
# The tiles' clock pins are balanced with the insertion delay of their timing view. The
# skew bound keeps the builder from spending skew on data paths. Inverters are left out
# so that every net of the tree has the polarity of clk.
clock_tree_synthesis -max_skew $clock_skew -apply_ndr root_only -no_inverters \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -distance_between_buffers $clock_buffer_distance

# Hang each SRAM on the register tree
hang_srams $srams

# Read the constraints again
# With the tree built, the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# Stitch the chains again along the tree
# Chains stitched by location before the tree cross between leaves at almost every link,
# and each such link needs hold cells for the skew between the leaves. Along the tree, a
# link crosses leaves only where a leaf's flops end.
check_first_stages [concat [scan_flops clk] [scan_flops hclk]] $synchronizer_first_stages
restitch_by_clock clk [scan_flops clk] {scan_in[32] scan_in[33] scan_in[34]} \
  {scan_out[32] scan_out[33] scan_out[34]} $synchronizer_first_stages
restitch_by_clock hclk [scan_flops hclk] {scan_in[35]} {scan_out[35]} $synchronizer_first_stages

# Clock each SRAM no later than its registers
level_sram_clocks placement $sram_clock_lead

# Repair setup and hold at both corners
# Most hold cells go on the scan links between flops on different branches of the deep
# tree, and on the SRAM inputs, whose view asks 50 ps at every corner.
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold repair keeps the setup margin too. Without it, a hold cell behind a weak fetch input
# buffer took that path from above the margin to +9 ps at 833 ps.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
check_design cts
report_stage cts
report_clock_tree cts {clk hclk}
report_top_clocks cts
