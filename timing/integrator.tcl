# SoC timing of the hand-off macro

set corner $::env(INTEGRATOR_CORNER)
set mode $::env(INTEGRATOR_MODE)
set reports $::env(INTEGRATOR_REPORTS)
file mkdir $reports
puts "integrator: $mode mode at the $corner corner"

# Read the kit cells, the macro's model and the SoC
foreach liberty $::env(INTEGRATOR_LIBERTY) {
  read_liberty $liberty
}
read_liberty $::env(INTEGRATOR_MODEL)
read_verilog $::env(INTEGRATOR_NETLIST)
link_design soc

set macro [get_cells u_rosehip]
if {[get_property $macro liberty_cell] eq "NULL"} {
  error "u_rosehip has no timing model"
}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    error "[get_full_name $cell] has no Liberty view"
  }
}

# Read the standalone constraints
# The file is sourced in an interpreter of its own, whose commands only record the figures,
# because its ports are pins of u_rosehip here. A command that it does not know stops the run.
set reader [interp create]
interp eval $reader {
  set clocks {}
  set delays {}
  set cases {}
  set false_paths {}
  set derates {}
  set loads {}
  set inside {}

  proc unknown {args} {
    error "standalone constraints: unknown command [lindex $args 0]"
  }
  proc objects {names} {
    return $names
  }
  foreach command {get_ports get_pins get_clocks get_lib_cells get_cells get_nets} {
    interp alias {} $command {} objects
  }
  proc current_design {args} {}
  proc set_propagated_clock {args} {}
  proc set_driving_cell {args} {}

  proc options {arguments flags valued} {
    set found {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in $flags} {
        dict set found $word 1
      } elseif {$word in $valued} {
        incr index
        dict set found $word [lindex $arguments $index]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        error "standalone constraints: unexpected option $word"
      } else {
        lappend rest $word
      }
    }
    dict set found rest $rest
    return $found
  }

  proc create_clock {args} {
    global clocks
    set found [options $args {} {-name -period -waveform}]
    dict set clocks [dict get $found -name] period [dict get $found -period]
  }

  proc set_clock_uncertainty {args} {
    global clocks
    set found [options $args {-setup -hold} {}]
    lassign [dict get $found rest] value clock
    foreach check {setup hold} {
      if {[dict exists $found -$check] || (![dict exists $found -setup] && ![dict exists $found -hold])} {
        dict set clocks $clock $check $value
      }
    }
  }

  proc port_delay {direction arguments} {
    global delays
    set found [options $arguments {-min -max -add_delay} {-clock -reference_pin}]
    lassign [dict get $found rest] value ports
    foreach side {min max} {
      if {[dict exists $found -$side] || (![dict exists $found -min] && ![dict exists $found -max])} {
        foreach port $ports {
          dict set delays $port direction $direction
          dict set delays $port clock [dict get $found -clock]
          dict set delays $port $side $value
        }
      }
    }
  }
  proc set_input_delay {args} {
    port_delay input $args
  }
  proc set_output_delay {args} {
    port_delay output $args
  }

  proc set_case_analysis {value ports} {
    global cases
    foreach port $ports {
      dict set cases $port $value
    }
  }

  proc set_false_path {args} {
    global false_paths inside
    set found [options $args {-setup -hold} {-from -to -through}]
    if {[dict exists $found -through]} {
      error "standalone constraints: false path through [dict get $found -through]"
    }
    set check both
    foreach side {setup hold} {
      if {[dict exists $found -$side]} {
        set check $side
      }
    }
    set from [expr {[dict exists $found -from] ? [dict get $found -from] : {}}]
    set to [expr {[dict exists $found -to] ? [dict get $found -to] : {}}]
    lappend false_paths [list $check $from $to]
  }

  proc set_max_delay {args} {
    global inside
    lappend inside [concat set_max_delay $args]
  }
  proc set_multicycle_path {args} {
    global inside
    lappend inside [concat set_multicycle_path $args]
  }

  proc set_timing_derate {args} {
    global derates
    set found [options $args {-early -late -cell_delay -net_delay -cell_check -data -clock} {}]
    lappend derates $found
  }

  proc set_load {args} {
    global loads
    set found [options $args {-pin_load -wire_load -subtract_pin_load} {-min -max}]
    lassign [dict get $found rest] value ports
    foreach port $ports {
      dict set loads $port $value
    }
  }
}
interp eval $reader [list source $::env(INTEGRATOR_SDC)]
foreach name {clocks delays cases false_paths derates loads inside} {
  set standalone_$name [interp eval $reader [list set $name]]
}
interp delete $reader
puts "integrator: [dict size $standalone_delays] port delays, [dict size $standalone_clocks] clocks,\
  [llength $standalone_false_paths] false paths read from $::env(INTEGRATOR_SDC)"

# Clocks
# The clocks are propagated, so that the edge at u_rosehip/clk is ideal and the model's arcs
# apply as written. With ideal clocks the timer takes the model's clock tree path arcs off
# every arc of the macro, which counts its internal latency twice.
dict for {clock figures} $standalone_clocks {
  create_clock -name $clock -period [dict get $figures period] [get_ports $clock]
  set_clock_uncertainty -setup [dict get $figures setup] [get_clocks $clock]
  set_clock_uncertainty -hold [dict get $figures hold] [get_clocks $clock]
  puts "integrator: $clock period [dict get $figures period] ps, uncertainty\
    [dict get $figures setup] ps setup and [dict get $figures hold] ps hold"
}
set_propagated_clock [all_clocks]

# Neighbours' registers at the mean port register arrival of the corner
foreach {clock arrival} $::env(INTEGRATOR_ARRIVALS) {
  set pins [get_pins -quiet -of_objects [get_nets $clock] -filter "lib_pin_name == CLK"]
  if {![llength $pins]} {
    error "no neighbour registers on $clock"
  }
  set_clock_latency $arrival $pins
  puts "integrator: [llength $pins] neighbour registers on $clock at $arrival ps"
}

# Mode
dict for {port value} $standalone_cases {
  set_case_analysis $value [get_pins u_rosehip/$port]
  puts "integrator: u_rosehip/$port held at $value"
}

# On-chip variation
# The model was written under the block's own derates, and each neighbour register's arc
# stands for a budget that the standalone constraints do not derate either. Only the net
# part of each derate is kept, and the SoC's nets are ideal here.
foreach derate $standalone_derates {
  set value [lindex [dict get $derate rest] 0]
  set cells [lrange [dict get $derate rest] 1 end]
  if {[llength $cells] || ([dict exists $derate -cell_delay] && ![dict exists $derate -net_delay])} {
    continue
  }
  foreach side {-early -late} {
    if {[dict exists $derate $side]} {
      set_timing_derate -net_delay $side $value
      puts "integrator: net derate $side $value"
    }
  }
}

# Budgets outside the block
# A launch register's clock-to-output arc is the input's delay outside the block, and a
# capture register's setup and hold checks are the output's, so each path holds its whole
# budget in one figure.
set budgets {}
dict for {port figures} $standalone_delays {
  set pin [get_pins -quiet u_rosehip/$port]
  if {$pin eq ""} {
    error "u_rosehip has no pin $port"
  }
  set nets [get_nets -quiet -of_objects $pin]
  set register ""
  foreach candidate [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets]] {
    if {[get_full_name $candidate] ne "u_rosehip"} {
      set register [get_full_name $candidate]
    }
  }
  if {$register eq ""} {
    if {$port in {rst_n hresetn} || [dict exists $standalone_cases $port]} {
      continue
    }
    error "no neighbour register on u_rosehip/$port"
  }
  set max [dict get $figures max]
  set min [dict get $figures min]
  if {[dict get $figures direction] eq "input"} {
    set_assigned_delay -cell -max -from [get_pins $register/CLK] -to [get_pins $register/QN] $max
    set_assigned_delay -cell -min -from [get_pins $register/CLK] -to [get_pins $register/QN] $min
  } else {
    set_assigned_check -setup -from [get_pins $register/CLK] -to [get_pins $register/D] $max
    set_assigned_check -hold -from [get_pins $register/CLK] -to [get_pins $register/D] [expr {-$min}]
    if {[dict exists $standalone_loads $port]} {
      set_load [dict get $standalone_loads $port] $nets
    }
  }
  dict set budgets $port [list $register [dict get $figures direction] [dict get $figures clock] $max $min]
}
puts "integrator: [dict size $budgets] port budgets placed on neighbour registers"

# Port exceptions
# Exceptions between clocks or from the resets stay inside the model. A false path from an
# input port ends at the macro's pin, and one to an output port passes through it.
set false_ports {}
foreach exception $standalone_false_paths {
  lassign $exception check from to
  set options [expr {$check eq "both" ? {} : "-$check"}]
  if {[llength $from] && ![llength $to] && [dict exists $budgets [lindex $from 0]]} {
    set_false_path {*}$options -to [get_pins [lmap port $from { string cat u_rosehip/ $port }]]
  } elseif {[llength $to] && ![llength $from] && [dict exists $budgets [lindex $to 0]]} {
    set_false_path {*}$options -through [get_pins [lmap port $to { string cat u_rosehip/ $port }]]
  } else {
    puts "integrator: inside the model: false path $check from {$from} to {$to}"
    continue
  }
  foreach port [concat $from $to] {
    dict lappend false_ports $port $check
  }
}
foreach exception $standalone_inside {
  puts "integrator: inside the model: [string range $exception 0 100]"
}

# Slack at every budgeted pin
proc slack_of {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set summary [open $reports/summary.partial w]
dict for {port budget} $budgets {
  lassign $budget register direction clock max min
  set pin [get_pins u_rosehip/$port]
  set excepted [expr {[dict exists $false_ports $port] ? [join [dict get $false_ports $port] ,] : "none"}]
  puts $summary [join [list pin $port $direction $clock $register $max $min \
    [slack_of $pin max] [slack_of $pin min] $excepted] \t]
}

# Minimum period of the macro's clock pins
with_output_to_variable text { report_check_types -min_period -verbose }
set periods 0
foreach {match pin period limit slack} [regexp -all -inline \
    {Pin: (\S+)\s+([-\d.]+)\s+period\s+([-\d.]+)\s+min period\s+-+\s+([-\d.]+)\s+slack} $text] {
  puts $summary [join [list period $pin $period [expr {-$limit}] $slack] \t]
  puts "integrator: $pin minimum period [expr {-$limit}] ps against $period ps, slack $slack ps"
  incr periods
}
if {!$periods && [string match *Pin:* $text]} {
  error "unreadable minimum period report: $text"
}
puts $summary end
close $summary
file rename -force $reports/summary.partial $reports/summary.txt

# Worst paths of each neighbour
foreach neighbour {controller fetcher master tester} {
  set pins {}
  dict for {port budget} $budgets {
    if {[string match ${neighbour}_* [lindex $budget 0]]} {
      lappend pins [get_pins u_rosehip/$port]
    }
  }
  foreach {check side} {setup max hold min} {
    report_checks -through $pins -path_delay $side -group_path_count 3 -fields {slew cap} -digits 2 \
      > $reports/${neighbour}_$check.rpt
  }
}
puts "integrator: summary written to $reports/summary.txt"
