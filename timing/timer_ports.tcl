# An output port's setup path against a register's clock, in the session's timer
# The netlist, the sign-off parasitics and the model check's flat constraints of the top at
# SS are read as the model check reads them. The output delay of PORTS_PORT is then given as
# the top's constraints give it, from the clock pin of PORTS_REFERENCE, or where that is
# unset from the register nearest the mean clock arrival, which this session chooses with
# the constraints' own helper and prints. The path is reported in full, with both clocks.

source [file join [file dirname [info script]] timer_load.tcl]
# The model check's flat constraints carry no uncertainty; this is the specification's setup
# uncertainty of clk, as constraints/rosehip.sdc gives it.
set_clock_uncertainty -setup 27 [get_clocks clk]

if {[info exists ::env(PORTS_REFERENCE)] && $::env(PORTS_REFERENCE) ne ""} {
  set reference [get_pins $::env(PORTS_REFERENCE)]
} else {
  source $::env(PORTS_HELPER)
  set reference [lindex [at_mean_arrival clk] end]
}
puts "ports: reference [get_full_name $reference]"
set port [get_ports $::env(PORTS_PORT)]
set_output_delay -clock clk -max $::env(PORTS_DELAY) -reference_pin $reference $port
set_output_delay -clock clk -min 0 -reference_pin $reference $port

puts "ports: path"
report_checks -path_delay max -to $port -format full_clock_expanded -digits 2
puts "ports: end"
