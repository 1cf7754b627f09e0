# Clock arrival across the levels

source [file join [file dirname [info script]] design.tcl]

set summary [open $reports/summary.partial w]
proc record {args} {
  global summary
  puts $summary [join $args \t]
}

# Take a pin's arrival midway between its early and late values, which with the symmetric
# derates of the SDC is the underated arrival. A pin that no clock edge reaches reads as
# infinite and gives an empty arrival.
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  foreach time [list $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e9} {
      return ""
    }
  }
  expr {($late + $early) / 2}
}

# Collect the clock pins of the compute clock
# A register's active edge decides which arrival counts, and the SRAMs are kept apart.
set arrivals {}
set sram_arrivals {}
set unreached {}
foreach {edge clock_pins} [list rise [all_registers -rise_clock clk -edge_triggered -clock_pins] \
    fall [all_registers -fall_clock clk -edge_triggered -clock_pins]] {
  foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin $edge]
    if {$time eq ""} {
      lappend unreached [get_full_name $cell]
    } elseif {[string match fakeram* [get_property $cell ref_name]]} {
      dict set sram_arrivals [get_full_name $cell] $time
    } else {
      dict set arrivals [get_full_name $cell] [list [level_of [get_full_name $cell]] [get_full_name $pin] $time]
    }
  }
}
if {![dict size $arrivals]} {
  error "no register is clocked by clk"
}

# Count the registers that no clock reaches
set hclk_registers {}
foreach cell [all_registers -clock hclk -cells] {
  dict set hclk_registers [get_full_name $cell] 1
}
# The spare flops have their clock tied off, so they are counted apart, unless a metal fix
# has clocked one
set spares 0
set spares_in_use 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {(^|/)spare_c\d+_flop_\d+$} $name]} {
    if {[dict exists $arrivals $name] || [dict exists $hclk_registers $name]} {
      incr spares_in_use
      puts "timing: spare flop $name is clocked and counted as a register"
    } else {
      incr spares
    }
    continue
  }
  if {![dict exists $arrivals $name] && ![dict exists $sram_arrivals $name] && ![dict exists $hclk_registers $name]} {
    lappend unreached $name
  }
}
puts "timing: $spares spare flops without a clock, as planned"
record spares $spares $spares_in_use
set unreached [lsort -unique $unreached]
set unclocked [llength $unreached]
set handle [open $reports/unclocked.rpt w]
puts $handle [join $unreached \n]
close $handle

# Write every arrival
set handle [open $reports/arrivals.tsv w]
puts $handle "level\tpin\tarrival_ps"
dict for {cell entry} $arrivals {
  lassign $entry level pin time
  puts $handle "$level\t$pin\t[ps $time]"
}
dict for {cell time} $sram_arrivals {
  puts $handle "sram\t$cell/clk\t[ps $time]"
}
close $handle

# Report the spread over every register of both levels
set low {}
set high {}
set levels {}
dict for {cell entry} $arrivals {
  lassign $entry level pin time
  dict lappend levels $level $time
  if {$low eq "" || $time < [lindex $low 1]} {
    set low [list $pin $time]
  }
  if {$high eq "" || $time > [lindex $high 1]} {
    set high [list $pin $time]
  }
}
set spread [expr {[lindex $high 1] - [lindex $low 1]}]
record registers [dict size $arrivals] $unclocked
record spread [ps $spread] [lindex $low 0] [ps [lindex $low 1]] [lindex $high 0] [ps [lindex $high 1]]
puts "timing: $unclocked registers without a clock"
set range "[ps [lindex $low 1]] to [ps [lindex $high 1]] ps"
puts "timing: [dict size $arrivals] clk registers from $range, spread [ps $spread] ps"

# Report each level's mean and range
foreach level [concat top $tiles] {
  if {![dict exists $levels $level]} {
    error "no clk register found in $level"
  }
  set times [dict get $levels $level]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  record level $level [llength $times] [ps $mean] [ps $earliest] [ps $latest]
  puts "timing: $level [llength $times] registers, mean [ps $mean] ps"
}

# Compare each SRAM clock pin with the registers that drive its inputs
foreach cell [lsort [dict keys $sram_arrivals]] {
  set own [dict get $sram_arrivals $cell]
  set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
  set earliest {}
  set drivers 0
  foreach driver [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set name [get_full_name $driver]
    if {![dict exists $arrivals $name]} continue
    incr drivers
    set time [lindex [dict get $arrivals $name] 2]
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list [lindex [dict get $arrivals $name] 1] $time]
    }
  }
  if {!$drivers} {
    error "no clk register drives $cell"
  }
  set margin [expr {[lindex $earliest 1] - $own}]
  record sram $cell [ps $own] $drivers [lindex $earliest 0] [ps [lindex $earliest 1]] [ps $margin]
  puts "timing: $cell/clk at [ps $own] ps, $drivers registers drive it from [ps [lindex $earliest 1]] ps"
}

record end
close $summary
file rename -force $reports/summary.partial $reports/summary.txt
puts "timing: summary in $reports/summary.txt"
