# Top clock report

# Clock arrival at an SRAM, and the earliest at the registers that drive its inputs
proc sram_clock_arrivals {name corner} {
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set drivers {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin ne ""} {
      lappend drivers [clock_pin_arrival $clock_pin $corner]
    }
  }
  set own [clock_pin_arrival [get_pins $name/clk] $corner]
  list $own [tcl::mathfunc::min {*}$drivers] [llength $drivers]
}

# Report the arrivals that the levels and the SoC rely on
# At each corner: the spread over the top's registers and the tiles' registers (through
# the insertion delay of the tile's view), the tile clock pins, each SRAM clock pin against
# the registers that drive it, and the mean arrival at the SoC-facing port registers.
proc report_top_clocks {stage} {
  global build
  set block [ord::get_db_block]
  set report $build/$stage.top_clocks.rpt
  set handle [open $report w]
  set sinks {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict for {pin time} $pins {
      dict set sinks $corner [get_full_name $pin] $time
    }
  }

  # Port registers of the command, result and fetch ports
  set port_registers {}
  set inputs [get_ports {cmd_valid cmd_id* cmd_buffer cmd_last cmd_release cmd_six_parameter cmd_mv* res_ready fetch_valid fetch_data* fetch_buffer fetch_last}]
  set outputs [get_ports {cmd_ready res_valid res_id* res_cost* fetch_ready}]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict set port_registers [get_full_name $pin] 1
    }
  }

  foreach corner {slow fast} {
    puts $handle "== clk at $corner"
    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1}
    puts $handle "Registers of both levels, through the tiles' insertion delay:\n$text"

    set times [dict values [dict get $sinks $corner]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "top registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $times] $low $high $mean]

    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rosehip_tile" *] -filter "lib_pin_name == clk"] {
      puts $handle [format "tile clock pin %s: %.1f ps" [get_full_name $pin] [clock_pin_arrival $pin $corner]]
    }

    foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
      lassign [sram_clock_arrivals [get_full_name $cell] $corner] own earliest count
      puts $handle [format "SRAM clock pin %s/clk: %.1f ps, its %d registers from %.1f ps, %s" \
        [get_full_name $cell] $own $count $earliest [expr {$own <= $earliest ? "no later" : "LATER"}]]
    }

    set port_times {}
    foreach pin [dict keys $port_registers] {
      if {[dict exists $sinks $corner $pin]} {
        lappend port_times [dict get $sinks $corner $pin]
      }
    }
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    set line [format "port registers: %d, mean arrival %.1f ps, from %.1f to %.1f ps" [llength $port_times] \
      $port_mean [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
    puts $handle $line
    puts "flow: $stage $corner $line"
  }
  close $handle
  puts "flow: top clock report in $report"
}
