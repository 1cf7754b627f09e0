# Standalone constraints

source flow/$::env(VIEW_DESIGN)/setup.tcl
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_OUT)
set view_mode $::env(VIEW_MODE)

# Load the routed level at the sign-off corners
# The constraints are read as after the tree, so that each port delay counts from the
# register nearest the mean clock arrival at both corners.
set ::clock_tree_built 1
if {$design eq "rosehip"} {
  read_views $macros
} else {
  read_views
}
read_db $source/final.odb
read_constraints $sdc

# Write the resolved constraints
# The other speed grade's constraints are written from the same layout, under the grade's
# name, because only the period and the bounds derived from it differ.
set file $out/${design}_$view_mode.sdc
if {[info exists ::env(VIEW_GRADE)]} {
  set file $out/${design}_$::env(VIEW_GRADE)_$view_mode.sdc
}
write_sdc -digits 4 $file

# Drop the libraries from driving cells and derated cells
# The writer names the libraries of this session, the slow corner's and the renamed fast
# copies of the SRAM views, which a session at one corner lacks. The timing views are
# written without drivers, because a driver on the clock port would be counted into every
# arc of the view.
set timing_view [string match *view $view_mode]
set handle [open $file]
set lines [split [read $handle] \n]
close $handle
set kept {}
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    if {$timing_view} continue
    regsub { -library \S+} $line {} line
  }
  # The shift view leaves scan_en and test_mode free, so that the model has their arcs at
  # the shift clock. Under the case analysis of the shift constraints they would be
  # constants and have none.
  if {$view_mode eq "shift_view" && [string match "set_case_analysis *" $line]} continue
  regsub -all {get_lib_cells \{[^/ ]+/} $line "get_lib_cells \{*/" line
  if {[string match "set_timing_derate *" $line] && $line in $kept} continue
  lappend kept $line
}
set handle [open $file w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "flow: $view_mode constraints written to $file"
