# Save and check the metal-only ECO top

source flow/rosehip/setup.tcl

# Read the spliced DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef [lindex $macro 2]
}
read_def $build/final.def
set block [ord::get_db_block]

# Check the rules around the rerouted nets
# Every net is a regular net again here, so this check sees the new wires beside the
# held ones as the router would in a full route, without the routing session's special
# shapes. It covers the box of each rerouted net's wiring, 1 um wider.
set handle [open $build/metal_eco.nets]
set changed [split [string trim [read $handle]] \n]
close $handle
set margin [expr {[$block getDbUnitsPerMicron]}]
set violations 0
set boxes 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set report $build/metal_eco_check_drc_$boxes.rpt
  drt::check_drc -box $area -output_file $report
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "metal eco: $name, [expr {$count}] violations in $area"
  incr violations $count
  incr boxes
}
if {$violations} {
  error "metal eco: $violations violations around the rerouted nets"
}
puts "metal eco: no violation around the $boxes rerouted nets"

# Write the database and the netlist
write_db $build/final.odb
write_verilog $build/final.v
run_hook stage_end metal_eco_save
