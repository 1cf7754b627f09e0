# Abstract and netlist

source flow/$::env(VIEW_DESIGN)/setup.tcl
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_OUT)

if {$design eq "rosehip"} {
  read_views $macros
} else {
  read_views
}
read_db $source/final.odb

# Write the abstract
# Every layer in use is blocked over the whole macro, so the SoC routes over it only on
# the layers above and reaches it at its pins.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "flow: abstract written to $out/$design.lef"

# Write the netlist without taps, decaps and fillers
# These cells have no timing view, and a netlist for timing or simulation must link without them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match DECAP* $master] || [string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/$design.v
puts "flow: netlist written to $out/$design.v, without [llength $physical] physical-only cell types"
