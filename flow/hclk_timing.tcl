# Fabric clock timing on sign-off parasitics

source flow/rosehip/setup.tcl
source flow/top_timing.tcl

set corner $::env(HCLK_CORNER)
set mode $::env(HCLK_MODE)
set label $::env(HCLK_LABEL)
set started [clock seconds]

# Load one top build at one corner, with the parasitics of its sign-off run
load_top_corner $corner $::env(HCLK_LIBERTY) $::env(HCLK_DEF)
read_spef -corner $corner $::env(HCLK_SPEF)
suppress_message STA 1010
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
puts "hclk timing: $label $mode $corner loaded, [expr {[clock seconds] - $started}] s"

# Report the worst setup and hold of the paths that hclk captures
# Register paths and the AHB-Lite outputs are both in hclk's path group.
set out [open $::env(HCLK_OUT) w]
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_group hclk -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "hclk timing: no $check path in hclk's group"
  }
  set path [lindex $paths 0]
  set line [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $label $mode $corner $check \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts "hclk timing: $line"
  report_checks -path_group hclk -path_delay $side -format full_clock_expanded -digits 1 \
    > [file rootname $::env(HCLK_OUT)]_$check.rpt
}
close $out

# Report the clock arrival at named registers
# The arrival is the time at the register's clock pin on the capture side of its worst
# hold path, read from the expanded report.
if {[info exists ::env(HCLK_REGISTERS)] && $::env(HCLK_REGISTERS) ne ""} {
  set out [open [file rootname $::env(HCLK_OUT)].arrival w]
  foreach pattern $::env(HCLK_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "hclk timing: no register matches $pattern"
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      sta::redirect_string_begin
      report_checks -to $name/D -path_delay min -format full_clock_expanded -digits 1
      set text [sta::redirect_string_end]
      set arrival {}
      foreach line [split [string range $text [string first "data arrival time" $text] end] \n] {
        if {[string first "$name/CLK" $line] >= 0} {
          set arrival [lindex $line 1]
        }
      }
      if {$arrival eq {}} {
        error "hclk timing: no clock arrival found for $name"
      }
      puts $out [format "%s\t%s\t%s\t%s\t%s" $label $mode $corner $name $arrival]
      puts "hclk timing: clock arrival at $name $arrival ps"
    }
  }
  close $out
}

# Trace named output ports
# Each port's worst setup path is written stage by stage with its loads and slews, so that a
# port whose slack moved between the builds can be read where it moved.
if {[info exists ::env(HCLK_PORTS)] && $::env(HCLK_PORTS) ne ""} {
  foreach pattern $::env(HCLK_PORTS) {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "hclk timing: no port matches $pattern"
    }
    set name [regsub -all {[^A-Za-z0-9]+} $pattern _]
    report_checks -to $ports -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
      > [file rootname $::env(HCLK_OUT)]_port_$name.rpt
    puts "hclk timing: $pattern traced"
  }
}
