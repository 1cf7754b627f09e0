# Load the top for a comparison of timers
# The Liberty files, the netlist, the SPEF and the constraints are those that the calling
# script names in COMPARE_LIBERTY, COMPARE_NETLIST, COMPARE_SPEF and COMPARE_SDC, read as the
# model check reads them, with the clocks propagated.

foreach liberty $::env(COMPARE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(COMPARE_NETLIST)
link_design rosehip
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
