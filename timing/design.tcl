# Flat design of both levels

set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
file mkdir $reports
puts "timing: $::env(SIGNOFF_MODE) mode at $corner"

# Read cells and macros of the corner
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}

# Read both netlists and link the top
# The tile's netlist defines the module that each of the eight tile instances of the top names.
read_verilog $::env(TIMING_TILE_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design rosehip

# Stop on a cell without a timing view
# Fill, decap and tap cells carry no timing and have none.
set unbound {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    set master [get_property $cell ref_name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
      dict incr unbound $master
    }
  }
}
if {[dict size $unbound]} {
  error "cells without a Liberty view: $unbound"
}

set tiles [lsort [lmap cell [get_cells -filter "ref_name == rosehip_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] instances of rosehip_tile, expected 8"
}
puts "timing: tile instances [join $tiles {, }]"

# Read parasitics
# The top's SPEF holds its own nets up to the tile pins, and each tile instance takes the
# tile's SPEF under its own path.
read_spef $::env(TIMING_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TIMING_TILE_SPEF)
}

# Read the top's constraints with the tree built
# The SDC takes its port references from the mean register arrival, which it measures only
# on propagated clocks, so the clocks are declared built before it is read.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Tile of a hierarchical name, or the top
proc level_of {name} {
  global tiles
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

proc ps {time} {
  format %.1f $time
}
