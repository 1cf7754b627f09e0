# Metal-only ECO timing at FF

source flow/rosehip/setup.tcl
source flow/top_timing.tcl

set mode $::env(METAL_ECO_MODE)
set started [clock seconds]

# Load the patched top at FF in one mode
# The Liberty list holds the kit's cells as sign-off reads them and the macros' fast views.
load_top_corner fast $::env(METAL_ECO_LIBERTY) $build/final.def

# Extract the routed wires with the platform's rules
# Every net is extracted, so the figures are estimates: the rerouted nets have no
# sign-off parasitics yet.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/timing_$mode.spef
read_spef -corner fast $build/timing_$mode.spef
suppress_message STA 1010
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
puts "metal eco timing: $mode at FF loaded, [expr {[clock seconds] - $started}] s"

# Worst path of a kind, as {slack startpoint endpoint}, or an empty list
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Time the paths through every patch cell
# A gate is timed through its output, and a flop also on the paths that end at its data
# and scan inputs.
set handle [open $build/metal_eco.spares.tsv]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set table [open $build/timing_$mode.tsv w]
puts $table "patch_instance\tspare\tcheck\tslack_ps\tstartpoint\tendpoint"
set report $build/timing_$mode.rpt
file delete $report
set misses 0
set untimed {}
foreach row $rows {
  lassign [split $row \t] name master spare
  set outputs [get_pins -quiet -filter "direction == output" $spare/*]
  set ends {}
  foreach pin [get_pins -quiet -filter "direction == input" $spare/*] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend ends $pin
    }
  }
  set timed 0
  foreach side {max min} check {setup hold} {
    set found {}
    set through [worst_path $side -through $outputs]
    if {[llength $through]} {
      lappend found $through
      report_checks -path_delay $side -through $outputs -format full_clock_expanded -digits 1 >> $report
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      set into [worst_path $side -to $ends]
      if {[llength $into]} {
        lappend found $into
        report_checks -path_delay $side -to $ends -format full_clock_expanded -digits 1 >> $report
      }
    }
    foreach path $found {
      lassign $path slack startpoint endpoint
      set verdict [expr {$slack < 0 ? "MISS" : "met"}]
      incr misses [expr {$slack < 0}]
      incr timed
      puts $table [format "%s\t%s\t%s\t%.1f\t%s\t%s" $name $spare $check $slack $startpoint $endpoint]
      puts [format "metal eco timing: %-22s %-20s %-5s %8.1f ps %-4s %s -> %s" \
        $name $spare $check $slack $verdict $startpoint $endpoint]
    }
  }
  if {!$timed} {
    lappend untimed $name
    puts $table "$name\t$spare\tuntimed\t\t\t"
    puts "metal eco timing: $name ($spare) lies on no timed path"
  }
}
close $table

# Judge the patch
# A cell off every timed path, such as one fed only by a tie, is listed but not failed.
puts "metal eco timing: $mode at FF, [llength $rows] patch cells, [llength $untimed] untimed, $misses misses"
if {$misses} {
  error "metal eco timing: $misses paths through the patch miss at FF in $mode mode"
}
