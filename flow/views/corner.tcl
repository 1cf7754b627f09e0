# Views at one corner

source flow/$::env(VIEW_DESIGN)/setup.tcl
source $::env(VIEW_HOOKS)
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)

# Name the view by mode
# The functional view keeps the name of release 1.1. The shift view is written from the
# shift constraints, and the top reads the tile's shift view in it.
set view_mode $::env(VIEW_MODEL_MODE)
set view_name [dict get {func {} shift shift_} $view_mode]$corner

# Load the routed level with this corner alone
# With two corners loaded, the fast view would take the slow clock-to-output.
set ::clock_tree_built 1
read_views {} $corner
if {$design eq "rosehip"} {
  read_lef $tile_views/rosehip_tile.lef
  read_liberty -corner $corner $tile_views/rosehip_tile_$view_name.lib
  foreach sram {fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
read_db $source/final.odb
read_constraints $::env(VIEW_SDC)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$clock_max_layer

# Read the sign-off parasitics of the corner
# The view is timed on the level's sign-off extraction, which is also the SPEF handed off.
# On the layout tool's own extraction the top's view was up to 61 ps off flat timing on
# the sign-off parasitics.
set run [file dirname [file dirname $::env(VIEW_SPEF)]]
set digest [lindex [exec sha256sum $source/final.def] 0]
set handle [open $run/report.json]
if {[string first "\"$digest\"" [read $handle]] < 0} {
  error "flow: the sign-off run in $run did not judge $source/final.def"
}
close $handle
if {$view_mode eq "func"} {
  set spef $out/${design}_$corner.spef
  file copy -force $::env(VIEW_SPEF) $spef
  # Date the copy now, because the copy keeps the sign-off file's date and make would
  # otherwise redo this session on every run.
  file mtime $spef [clock seconds]
  puts "flow: $corner parasitics of sign-off copied to $spef"
} else {
  set spef $::env(VIEW_SPEF)
}
read_spef $spef

# Time as sign-off does
# The view sessions' own hook has the timer time each input of a gate on its own, as
# sign-off's timer does. Timed as switching together, gate inputs tied to one net made the
# top's slow view 16.4 ps slower on its worst register path than sign-off, and moved two
# groups of its port arcs by up to 14 ps.
run_hook timing_view

# Report the clock arrival at the port registers
proc port_registers {inputs outputs} {
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict values $pins
}

proc mean_port_arrival {clock registers} {
  global corner
  if {![llength $registers]} {
    error "flow: no $clock port registers"
  }
  set times [lmap pin $registers {clock_pin_arrival $pin $corner $clock}]
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

if {$design eq "rosehip"} {
  set interfaces [list \
    clk [get_ports {cmd_* res_* fetch_*}] \
    hclk [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}]]
} else {
  set interfaces [list clk [get_ports {bcast_* cand_* cost_*}]]
}
set report $out/work/${design}_${view_name}_clock.rpt
if {$view_mode eq "func"} {
  set report $out/${design}_${corner}_clock.rpt
}
set handle [open $report w]
foreach {clock ports} $interfaces {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  lassign [mean_port_arrival $clock [port_registers $inputs $outputs]] count mean low high
  set line [format "%s %s port registers %d mean arrival %.1f ps from %.1f to %.1f ps" \
    $corner $clock $count $mean $low $high]
  puts $handle $line
  puts "flow: $line"
}
close $handle

# Write the timing view
set lib $out/${design}_$view_name.lib
write_timing_model -corner $corner -library_name ${design}_$view_name $lib

# Add the corner's operating conditions
# The view states only the nominal voltage and temperature, so the group is taken from
# the kit's sequential library of the same corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
set handle [open [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]]
set kit [read $handle]
close $handle
if {![regexp {operating_conditions\s*\(\s*(\w+)\s*\)\s*\{[^\}]*\}} $kit group name]} {
  error "flow: no operating conditions in the $tag sequential library"
}
set handle [open $lib]
set text [read $handle]
close $handle
set anchor [string first "  voltage_map(" $text]
if {$anchor < 0} {
  error "flow: no voltage map in $lib"
}
set text "[string range $text 0 $anchor-1]  $group\n  default_operating_conditions : $name;\n\n[string range $text $anchor end]"
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
puts "flow: $view_mode $corner timing view written to $lib"
