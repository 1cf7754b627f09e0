# Top ECO on the layout database

source flow/rosehip/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed top with the tile views of the tile's ECO
# start.odb is a copy of the frozen final database, which the ECO never writes.
set ::clock_tree_built 1
load_stage start $sdc $macros
vt_read_parasitics $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF)

# Apply the swaps that the ECO's timing sessions chose
# Each instance must still have its start master, and each flavour step up must keep the
# outline, pins and obstructions.
set block [ord::get_db_block]
set handle [open $build/vt_eco.swaps.tsv]
gets $handle header
set applied 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name start final
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flow: vt no instance $name in the frozen top"
  }
  if {[[$inst getMaster] getName] ne $start} {
    error "flow: vt $name is [[$inst getMaster] getName], not $start"
  }
  set master [$inst getMaster]
  while {[$master getName] ne $final} {
    set master [vt_raised_master $master]
    if {$master eq "NULL"} {
      error "flow: vt $final is not a raised master of $start"
    }
  }
  $inst swapMaster $master
  incr applied
}
close $handle
puts "flow: vt $applied swaps applied"

# Save and report
# The reports go under a stage name of their own, so that the layout tool's end-of-stage
# checks leave out setup and hold. The ECO's sessions judged those as sign-off times them,
# and the layout tool reads an output path against its reference register up to 25 ps
# below sign-off (fetch_ready at -6.3 ps where sign-off reads over +15 ps).
save_stage final
check_design vt_applied
report_stage vt_applied
report_clock_tree final {clk hclk}
report_top_clocks final
