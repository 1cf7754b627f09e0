# Setup of a routed level in the layout tool's session, beside sign-off's
# The ECOs' end-of-stage report reads setup below sign-off on the post-ECO levels. This
# session loads the level as that report does, but with the given sign-off run's parasitics
# read before the constraints, so that the register nearest the mean clock arrival is
# chosen on extracted wires, and reports the worst setup path at SS twice: as the layout
# tool times by default, and with the view sessions' hook, which times gate inputs tied to
# one net one by one as sign-off does. With GAP_PORT it also reports that output port's
# worst setup path, whose output delay is taken from the port's register.

set level $::env(GAP_LEVEL)
source flow/$level/setup.tcl
if {![info exists macros]} {
  set macros {}
}
set ::clock_tree_built 1
read_views $macros
read_db $::env(GAP_DB)
read_spef -corner slow $::env(GAP_PARASITICS)/SS.spef
read_spef -corner fast $::env(GAP_PARASITICS)/FF.spef
read_constraints $sdc

proc gap_report {name} {
  set report $::build/stage_gap_$name.rpt
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {input_pins} \
    -digits 2 > $report
  puts [format "gap: %s: worst setup at SS %.2f ps, hold at FF %.2f ps (%s)" $name \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] $report]
  # Into registers: the worst path of the clk group among the registers' data pins
  set report $::build/stage_gap_${name}_registers.rpt
  report_checks -path_delay max -corner slow -to [all_registers -data_pins] -group_path_count 1 \
    -format full_clock_expanded -digits 2 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set slack {}
  foreach section [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[regexp -line {^Path Group: clk$} $section] && [regexp -line {^\s*(-?[0-9.]+)\s+slack} $section -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "stage gap: no path of the clk group in $report"
  }
  puts [format "gap: %s: worst setup at SS into registers, clk group %.2f ps (%s)" $name $slack $report]
  if {[info exists ::env(GAP_PORT)] && $::env(GAP_PORT) ne ""} {
    set port [get_ports $::env(GAP_PORT)]
    set report $::build/stage_gap_${name}_port.rpt
    report_checks -path_delay max -corner slow -to $port -format full_clock_expanded -digits 2 > $report
    puts [format "gap: %s: %s setup at SS %.2f ps (%s)" $name $::env(GAP_PORT) \
      [get_property $port slack_max] $report]
  }
}

gap_report default
source $::env(VIEW_HOOKS)
run_hook timing_view
gap_report inputs_one_by_one
puts "gap: end"
