# Flat figures at the timing view's points

set design $::env(MODEL_DESIGN)
set results [open $::env(MODEL_RESULTS).partial w]
puts "model: $design at $::env(MODEL_CORNER)"

proc record {args} {
  global results
  puts $results [join $args \t]
}

# Read cells, macros and the level's netlist
foreach liberty $::env(MODEL_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(MODEL_NETLIST)
link_design $design

# Read the sign-off parasitics
read_spef $::env(MODEL_SPEF)
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "unreadable parasitic annotation report: $text"
}
record annotation $unannotated
puts "model: $unannotated drivers without parasitics"

# Read the view's constraints with zero port delays
# The constraints file counts every port delay from its clock port. The clocks are declared
# built first, as for the view itself.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Find paths from inputs straight to outputs
foreach port [get_ports -quiet * -filter "direction == output"] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[$start is_top_level_port] && [sta::pin_direction $start] eq "input" && ![sta::is_clock_src $start]} {
      record combinational [get_full_name $start] [get_full_name $port]
    }
  }
}

# Leave out inputs that reach no endpoint
# The timer gives such a port a slack of zero, which would read as a constraint.
proc timed_inputs {ports} {
  set timed {}
  foreach port $ports {
    if {[llength [get_fanout -from $port -endpoints_only -flat]]} {
      lappend timed $port
    } else {
      record unloaded [get_full_name $port]
    }
  }
  return $timed
}

# Constraint of a port without exceptions
# With zero input delay and no uncertainty, the slack at the port is the check's period less
# the largest setup constraint, or the smallest hold slack is less the largest hold constraint.
proc measure_slack {point port} {
  foreach rf {rise fall} {
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port ${property}_$rf]
      record $point [get_full_name $port] $check $rf $slack
    }
  }
}

# Constraint of a port under exceptions
# A multicycle or a delay limit moves the required time, so the constraint is built from each
# path's own arrival, capture clock delay and check margin, and the largest is kept per capture
# clock. Under a delay limit that ignores clock latency the worst slack need not be the largest
# constraint, so the worst hundred endpoints of each clock are read.
proc measure_paths {point port} {
  foreach rf {rise fall} {
    foreach {check min_max} {setup max hold min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 100 \
        -endpoint_path_count 1]
      foreach end $ends {
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || [$end is_unconstrained]} continue
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$check eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        record $point [get_full_name $port] $check $rf constraint $value [get_full_name $clock]
      }
    }
  }
}

# Clock to output, early and late
# The worst arrival is read from the timer's last search, so the search is brought up to date
# first: a point that reads outputs alone would otherwise find no path.
proc measure_output {point port} {
  sta::find_requireds
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach {kind min_max} {late max early min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
      if {$path eq "NULL" || $path eq ""} continue
      record $point [get_full_name $port] $kind $rf [sta::time_sta_ui [$path arrival]]
    }
  }
}

# Set output loads
# After parasitics are read, OpenSTA 3.1.0 does not time an output port's driver again for a
# new load on the port: in a small case a second load read the first one's delay, or the
# net without its parasitics, up to 68 ps off a fresh session. The parasitics are therefore
# read again before a point whose loads changed, which gave a fresh session's figures there.
set loads {}
set loads_changed 0
proc set_loads {load ports} {
  global loads loads_changed
  foreach port $ports {
    if {![dict exists $loads $port] || [dict get $loads $port] != $load} {
      dict set loads $port $load
      set loads_changed 1
    }
  }
  set_load -pin_load $load [get_ports $ports]
}

proc reread_parasitics {point} {
  global loads_changed
  if {!$loads_changed} return
  read_spef $::env(MODEL_SPEF)
  set loads_changed 0
  record reread $point
}

# Run the plan
# Each point sets the clock slew, the data slews and the output loads, then reads every port.
set slack_ports {}
set path_ports {}
set output_ports {}
set plan [open $::env(MODEL_PLAN)]
set started [clock seconds]
set points 0
while {[gets $plan line] >= 0} {
  set words [split $line]
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    slack { if {$rest ne ""} { set slack_ports [timed_inputs [get_ports $rest]] } }
    paths { if {$rest ne ""} { set path_ports [timed_inputs [get_ports $rest]] } }
    outputs { if {$rest ne ""} { set output_ports [get_ports $rest] } }
    clock { set_input_transition [lindex $rest 1] [get_ports [lindex $rest 0]] }
    slew { set_input_transition [lindex $rest 0] [get_ports [lrange $rest 1 end]] }
    load { set_loads [lindex $rest 0] [lrange $rest 1 end] }
    point { set point [lindex $rest 0] }
    measure {
      reread_parasitics $point
      foreach port $slack_ports { measure_slack $point $port }
      foreach port $path_ports { measure_paths $point $port }
      foreach port $output_ports { measure_output $point $port }
      incr points
      puts "model: point $point measured ($points done, [expr {[clock seconds] - $started}] s)"
    }
    default { error "unknown plan line: $line" }
  }
}
close $plan

record end
close $results
file rename -force $::env(MODEL_RESULTS).partial $::env(MODEL_RESULTS)
puts "model: results written to $::env(MODEL_RESULTS)"
