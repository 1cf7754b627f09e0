# Flat timing across the tile boundary

source [file join [file dirname [info script]] design.tcl]

set summary [open $reports/summary.partial w]
proc record {args} {
  global summary
  puts $summary [join $args \t]
}

proc path_record {kind check label path_end} {
  record $kind $check $label [ps [sta::time_sta_ui [$path_end slack]]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]
}

# Count unannotated nets that reach a load
# A net without wires (an unused SRAM output, an unread port, a full adder's spare carry)
# has no parasitics and drives nothing, so only an unannotated net with a load counts.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "unreadable parasitic annotation report: $text"
}
set handle [open $reports/unannotated.rpt w]
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "unannotated driver $name not found"
  }
  if {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects $object]
  }
  set loads 0
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "output"} {
        incr loads
      }
    }
  }
  if {$loads} {
    incr loaded
  }
  puts $handle "$name\t$loads"
}
close $handle
record annotation $unannotated $loaded
puts "timing: $unannotated drivers without parasitics, $loaded of them with a load"

# Count registers by clock
# The SRAMs have setup checks on their clock, so the timer lists them among the registers.
# The spare flops have their clock tied off, so they are counted apart, unless a metal fix
# has clocked one.
set clocked {}
foreach cell [concat [all_registers -clock clk -cells] [all_registers -clock hclk -cells]] {
  dict set clocked [get_full_name $cell] 1
}
set total 0
set srams 0
set spares 0
set spares_in_use 0
foreach cell [all_registers -cells] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    incr srams
  } elseif {[regexp {(^|/)spare_c\d+_flop_\d+$} [get_full_name $cell]] && ![dict exists $clocked [get_full_name $cell]]} {
    incr spares
  } else {
    if {[regexp {(^|/)spare_c\d+_flop_\d+$} [get_full_name $cell]]} {
      incr spares_in_use
      puts "timing: spare flop [get_full_name $cell] is clocked and counted as a register"
    }
    incr total
  }
}
puts "timing: $spares spare flops without a clock, as planned"
record spares $spares $spares_in_use
set clk_registers [llength [all_registers -clock clk -cells]]
set hclk_registers [llength [all_registers -clock hclk -cells]]
set unclocked [expr {$total + $srams - $clk_registers - $hclk_registers}]
record registers $total $srams $clk_registers $hclk_registers $unclocked
puts "timing: $total registers and $srams SRAMs, $clk_registers on clk, $hclk_registers on hclk, $unclocked unclocked"

# Report worst and total negative slack of both checks
proc report_slack {scope} {
  global reports
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set violators [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1]]
    record slack $check $scope [ps $wns] [ps $tns] $violators
    puts "timing: $check WNS [ps $wns] ps, TNS [ps $tns] ps, $violators endpoints below zero on $scope paths"
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $reports/worst_${check}_$scope.rpt
  }
}
report_slack all

# Detail the check that the corner decides
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$corner eq "FF" ? "min" : "max"}]

# Group the tile pins by interface
set interfaces {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set port [get_property $pin lib_pin_name]
    switch -glob -- $port {
      clk { continue }
      bcast_* { set interface broadcast }
      cand_* { set interface candidate }
      cost_* { set interface cost }
      rst_n { set interface reset }
      scan_* - test_mode { set interface test }
      default { set interface other }
    }
    dict lappend interfaces $interface $pin
  }
}

# Report the worst paths through each interface
set crossing_report $reports/crossing_$check.rpt
file delete $crossing_report
dict for {interface pins} $interfaces {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    record crossing $check $interface none
    puts "timing: no constrained $check path through the $interface pins"
    continue
  }
  foreach path_end [lrange $ends 0 9] {
    path_record crossing $check $interface $path_end
  }
  puts "timing: worst $check through the $interface pins [ps [sta::time_sta_ui [[lindex $ends 0] slack]]] ps"
  set handle [open $crossing_report a]
  puts $handle "== $interface"
  close $handle
  report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $crossing_report
}

# Report the worst path inside each tile
set members {}
foreach cell [all_registers -cells] {
  set level [level_of [get_full_name $cell]]
  if {$level ne "top"} {
    dict lappend members $level $cell
  }
}
foreach tile $tiles {
  if {![dict exists $members $tile]} {
    error "no registers found inside $tile"
  }
  set cells [dict get $members $tile]
  set ends [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path found inside $tile"
  }
  path_record inside $check $tile [lindex $ends 0]
  puts "timing: worst $check inside $tile [ps [sta::time_sta_ui [[lindex $ends 0] slack]]] ps"
}

# Time the paths between registers and SRAMs alone
# The SDC counts port delays from the register nearest the mean clock arrival. Flat, that
# mean takes in the tiles' registers too, so port paths here count from another register
# than in the top's own sign-off, which judges them. The ports' paths are cut last, and only
# the paths between registers decide.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
report_slack register

record end
close $summary
file rename -force $reports/summary.partial $reports/summary.txt
puts "timing: summary in $reports/summary.txt"
