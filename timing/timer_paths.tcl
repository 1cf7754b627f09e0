# Two paths of the top's slow model check, timed in the session's timer
# The netlist, the sign-off parasitics and the model check's flat constraints are read as the
# model check reads them, and the two paths on which release 1.1's slow model of the top
# missed the bound are reported in full. The same script runs in OpenSTA and in the timer
# that writes the models, with and without the view sessions' hooks.

source [file join [file dirname [info script]] timer_load.tcl]

# Time as the view sessions do, where their hooks are given
if {[info exists ::env(PATHS_HOOKS)]} {
  source $::env(PATHS_HOOKS)
  hook_timing_view
}

# The model check's point: clock slew 20 ps, data slew 0 ps, 1.1651 fF on hrdata[2]
set_input_transition 20 [get_ports {clk hclk}]
set_input_transition 0 [get_ports {rst_n hresetn}]
set_load -pin_load 1.1651 [get_ports {hrdata[2]}]

puts "paths: early clock-to-output of hrdata\[2\], fall"
report_checks -path_delay min -fall_to [get_ports {hrdata[2]}] -format full -fields {slew cap input_pins} -digits 2
puts "paths: rst_n to the reset delay register"
report_checks -path_delay max -from [get_ports rst_n] -to [get_pins {u_clk_reset.delay1$_DFF_P_/D}] \
  -format full -fields {slew cap input_pins} -digits 2
puts "paths: delay tables of _21063_ from A2 to Y"
report_dcalc -from [get_pins _21063_/A2] -to [get_pins _21063_/Y] -min -digits 2
puts "paths: end"
