# Rosehip top constraints

# Times are in ps and loads in fF, as in the ASAP7 libraries.

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset and times
# the functional clocks with scan_en and test_mode free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
source constraints/grade.tcl
set clk_period $func_period
set hclk_period 2000
if {$mode eq "shift"} {
  set clk_period 5000
  set hclk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 60 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views
# The SRAM models have a typical view only, so their own delays take 10 % either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Test mode
# Functional mode holds the chains, the clock gate test enables and the reset bypass off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds scan_en high, which opens every clock gate, and bypasses the reset
# synchronizers with the raw resets.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
set hclk_registers [at_mean_arrival hclk]

# Command and result ports
set controller_inputs [get_ports {cmd_valid cmd_id* cmd_buffer cmd_last cmd_release cmd_six_parameter cmd_mv* res_ready}]
set controller_outputs [get_ports {cmd_ready res_valid res_id* res_cost*}]
set_input_delay {*}$clk_registers -max 356 $controller_inputs
set_input_delay {*}$clk_registers -min 0 $controller_inputs
set_output_delay {*}$clk_registers -max 356 $controller_outputs
set_output_delay {*}$clk_registers -min 0 $controller_outputs

# Fetch port
set fetch_inputs [get_ports {fetch_valid fetch_data* fetch_buffer fetch_last}]
set_input_delay {*}$clk_registers -max 445 $fetch_inputs
set_input_delay {*}$clk_registers -min 0 $fetch_inputs
set_output_delay {*}$clk_registers -max 445 [get_ports fetch_ready]
set_output_delay {*}$clk_registers -min 0 [get_ports fetch_ready]

# AHB-Lite port
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$hclk_registers -max 900 $bus_inputs
set_input_delay {*}$hclk_registers -min 0 $bus_inputs
set_output_delay {*}$hclk_registers -max 900 $bus_outputs
set_output_delay {*}$hclk_registers -min 0 $bus_outputs

# Inputs that drive nothing
# The register file decodes word addresses and only the fields that it holds, and the
# top 8 bits of a fetch beat are unused. In the layout flow these ports count their
# budgets from the clock alone, because the layout tool lists a port that drives nothing
# as an unconstrained endpoint once its delay counts from a register's clock pin.
if {$mode eq "flow"} {
  set unread_fetch [get_ports {fetch_data[120] fetch_data[121] fetch_data[122] fetch_data[123]
    fetch_data[124] fetch_data[125] fetch_data[126] fetch_data[127]}]
  set unread_bus [get_ports {haddr[0] haddr[1] htrans[0] hsize* hburst* hprot* hwdata[15]
    hwdata[23] hwdata[24] hwdata[25] hwdata[26] hwdata[27] hwdata[28] hwdata[29] hwdata[30] hwdata[31]}]
  set_input_delay -clock clk -max 445 $unread_fetch
  set_input_delay -clock clk -min 0 $unread_fetch
  set_input_delay -clock hclk -max 900 $unread_bus
  set_input_delay -clock hclk -min 0 $unread_bus
}

# Resets
# Both resets are asserted asynchronously and released through two-stage synchronizers,
# so they have no cycle budget. Each is bounded to one functional period of its clock in
# every mode, which keeps the wire to its synchronizer and, in test mode, to the flop
# behind the bypass short. Their delay counts from the clock port, because the bound
# leaves out clock latency and a reference pin would put the tree's latency back in.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
# The release is retimed by the synchronizer, so the asynchronous reset has no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock-domain crossing
# The configuration copy holds its data stable while a request crosses two synchronizer
# stages, and each status bit crosses through its own two stages. One compute period
# bounds the data and the first stage in both directions, so that the data settle before
# the synchronized request is seen.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The two clocks have no phase relation, so the crossing has no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan ports
# Bit 35 is the fabric chain on hclk, the others the compute chains of the top and the
# tiles on clk. The shifter outside is given a fifth of the 5 ns shift period.
set compute_scan_in {}
set compute_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend compute_scan_in [get_ports "scan_in\[$bit\]"]
  lappend compute_scan_out [get_ports "scan_out\[$bit\]"]
}
set fabric_scan_in [get_ports {scan_in[35]}]
set fabric_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$clk_registers -max 1000 $compute_scan_in
set_input_delay {*}$clk_registers -min 0 $compute_scan_in
set_output_delay {*}$clk_registers -max 1000 $compute_scan_out
set_output_delay {*}$clk_registers -min 0 $compute_scan_out
set_input_delay {*}$hclk_registers -max 1000 $fabric_scan_in
set_input_delay {*}$hclk_registers -min 0 $fabric_scan_in
set_output_delay {*}$hclk_registers -max 1000 $fabric_scan_out
set_output_delay {*}$hclk_registers -min 0 $fabric_scan_out
# Chains shift only at the 5 ns shift clock, so their setup is timed in shift mode alone.
# Their hold stays timed in every mode.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Test inputs
# scan_en and test_mode are static in both sign-off modes, and are timed on clk in the
# layout flow so that their trees are built.
set_input_delay {*}$clk_registers 0 [get_ports {scan_en test_mode}]
# In the layout flow they get five cycles, because the tester holds each for a whole 5 ns
# shift period before the edge that uses it. In one cycle they would have to cross the strip
# and every tile's own scan_en tree, which the tile's view gives as over 600 ps of setup.
if {$mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
  # The fabric registers get the same five cycles, in place of the crossing's bound of one
  # period, which would also count the tree's latency that the port's delay carries.
  set_max_delay [expr {5 * $clk_period}] -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}
