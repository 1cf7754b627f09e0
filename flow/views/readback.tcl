# Constraints read back alone

source flow/$::env(VIEW_DESIGN)/setup.tcl
set out $::env(VIEW_OUT)
set view_mode $::env(VIEW_MODE)

# Link the hand-off netlist at the slow corner
read_views {} slow
if {$design eq "rosehip"} {
  read_lef $tile_views/rosehip_tile.lef
  read_liberty $tile_views/rosehip_tile_slow.lib
  foreach sram {fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
    read_liberty $platform/lib/NLDM/$sram.lib
  }
}
read_verilog $out/$design.v
link_design $design

# Read the constraints with nothing else and write them again
set file $out/${design}_$view_mode.sdc
read_sdc $file
set again $build/${design}_${view_mode}_readback.sdc
write_sdc -digits 4 $again

# Compare the clocks, port delays and exceptions
# Comments carry the writer's stamp and library list, and the driving and derated cells
# name their library again, so these are left out of the comparison.
proc constraint_lines {file} {
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regsub { -library \S+} $line {} line
    regsub -all {get_lib_cells \{[^/ ]+/} $line "get_lib_cells \{*/" line
    if {$line in $lines} continue
    lappend lines $line
  }
  close $handle
  return $lines
}
set written [constraint_lines $file]
set read_back [constraint_lines $again]
set missing [lmap line $written {expr {$line in $read_back ? [continue] : $line}}]
set added [lmap line $read_back {expr {$line in $written ? [continue] : $line}}]
foreach line [lrange $missing 0 9] {
  puts "flow: lost on reading back: $line"
}
foreach line [lrange $added 0 9] {
  puts "flow: new on reading back: $line"
}
if {[llength $missing] || [llength $added]} {
  error "flow: $file reads back with [llength $missing] lines lost and [llength $added] new"
}
set clocks [llength [lsearch -all $written "create_clock *"]]
set delays [llength [lsearch -all -regexp $written {^set_(input|output)_delay }]]
puts "flow: $file reads back alone, $clocks clocks and $delays port delays unchanged"
