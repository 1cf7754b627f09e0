# Rosehip tile constraints

# Times are in ps and loads in fF, as in the ASAP7 libraries.

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset and times
# the functional clock with scan_en and test_mode free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Compute clock
source constraints/grade.tcl
set clk_period $func_period
if {$mode eq "shift"} {
  set clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Timing views are written with TIMING_VIEW set, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Test mode
# Functional mode holds the chains and the clock gate test enables off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds scan_en high, which also opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set registers [at_mean_arrival clk]

# Broadcast, candidate and reset inputs
# A top register drives each of these in one cycle, with up to 490 ps of flight to the
# farthest tile after about 60 ps of clock-to-output. The earliest change is that register's
# clock-to-output at the fast corner, and the top's own timing of the tile views covers the
# skew between the levels.
set top_inputs [get_ports {rst_n bcast_* cand_* cost_taken}]
set_input_delay {*}$registers -max 550 $top_inputs
set_input_delay {*}$registers -min 30 $top_inputs

# Cost outputs
# The collector register at the top captures the cost after up to 490 ps of flight and
# about 30 ps of setup.
set cost_outputs [get_ports {cost_valid cost_tag* cost_value*}]
set_output_delay {*}$registers -max 520 $cost_outputs
set_output_delay {*}$registers -min 0 $cost_outputs

# Scan ports
# The chains run from top-level ports across the strip, so they are given 2 ns of the
# 5 ns shift period outside the tile.
set_input_delay {*}$registers -max 2000 [get_ports scan_in*]
set_input_delay {*}$registers -min 0 [get_ports scan_in*]
set_output_delay {*}$registers -max 2000 [get_ports scan_out*]
set_output_delay {*}$registers -min 0 [get_ports scan_out*]
# Chains shift only at the 5 ns shift clock, so their setup is timed in shift mode alone.
# Their hold stays timed in every mode.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Test inputs
# scan_en and test_mode are static in both sign-off modes, and are timed in the layout flow
# so that their trees are built.
set_input_delay {*}$registers 0 [get_ports {scan_en test_mode}]
