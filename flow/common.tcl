# Layout flow library

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
file mkdir $build

source flow/scan.tcl
source flow/spares.tcl

# Read technology, cells and timing views
# Both corners are loaded from the start: slow for setup, fast for hold. The typical
# corner serves only a timing view of its own. Macro views are given as
# {slow_lib fast_lib lef} triples. A timing view is written with its own corner alone,
# because with both loaded the fast view takes the slow clock-to-output.
proc read_views {{macros {}} {corners {slow fast}}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef [lindex $macro 2]
  }

  define_corners {*}$corners
  foreach {corner tag} {slow SS fast FF typical TT} {
    if {$corner ni $corners} continue
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner \
          [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib*]
      }
    }
  }
  # A macro with one view for both corners gets a renamed copy for the fast one, because
  # one library name cannot be read twice.
  global build
  foreach macro $macros {
    lassign $macro slow_view fast_view
    if {$slow_view eq $fast_view} {
      set name [file rootname [file tail $fast_view]]
      set fast_view $build/${name}_fast.lib
      set handle [open $slow_view]
      set text [read $handle]
      close $handle
      regsub {library\s*\(\s*[^)]+\)} $text "library(${name}_fast)" text
      set handle [open $fast_view w]
      puts -nonewline $handle $text
      close $handle
    }
    foreach corner $corners {
      read_liberty -corner $corner [expr {$corner eq "slow" ? $slow_view : $fast_view}]
    }
  }
}

# Read constraints and wire values
proc read_constraints {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance. These are the extraction rules' values,
  # which the power grid analysis needs.
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
  run_hook after_constraints
}

# Hooks
# A tool-specific file named by FLOW_HOOKS may define hook_NAME procs, which run at the
# named points of the flow.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
proc run_hook {name args} {
  if {[info commands hook_$name] ne ""} {
    puts "flow: hook $name $args"
    hook_$name {*}$args
  }
}

# Load a saved stage
proc load_stage {stage sdc {macros {}}} {
  global build
  read_views $macros
  read_db $build/$stage.odb
  read_constraints $sdc
}

# Save a stage as database, DEF and netlist
proc save_stage {stage} {
  global build
  puts "flow: saving $stage"
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
  write_spare_listing $build/$stage.spares
}

# Report area, utilisation and slow-corner timing
proc report_stage {stage} {
  global build
  set report $build/$stage.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow >> $report

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set registers 0
  set spare_area 0.0
  set spares 0
  set spare_registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # Fillers and decaps count in neither figure, taps only in the area
    if {[$master getType] eq "CORE_SPACER"
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set spare [string match spare* [$inst getName]]
    if {$spare} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr registers
      incr spare_registers $spare
    }
  }

  set wns [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  # Utilisation counts the cells over the core that the macros leave free
  set free_area [expr {$core_area - $macro_area}]
  set summary [format "%s: cells %d (%d spare), registers %d (%d spare), cell area %.1f um2 (%.1f spare), macro area %.1f um2, core %.1f um2, utilisation %.1f %% (%.1f %% without spares), WNS %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $stage $cells $spares $registers $spare_registers $cell_area $spare_area $macro_area $core_area \
    [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area - $spare_area) / $free_area}] $wns $tns $hold]
  puts "flow: $summary"
  set handle [open $build/$stage.summary w]
  puts $handle $summary
  close $handle
  run_hook stage_end $stage
}

# Fail on gaps in the constraints, the supplies or the macros
# The list of unconstrained endpoints must be empty, every instance must have its supply
# pins on VDD and VSS, and every macro must be fixed inside the core, on the manufacturing
# grid and clear of the others. A floorplan, whose scan inputs are still open, skips the first.
proc check_design {stage {checks {constraints supplies macros}}} {
  global build
  set block [ord::get_db_block]
  set failures {}

  if {"constraints" in $checks} {
    # Time the design once first, so that library warnings go to the log and not the report
    worst_slack -max
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
      -multiple_clock -loops -generated_clocks > $build/$stage.check_setup.rpt
    set handle [open $build/$stage.check_setup.rpt]
    set text [string trim [read $handle]]
    close $handle
    # Pass over the spare flops, whose clocks are tied off, when they are the only
    # unclocked pins
    set spare_clocks {}
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n?)+)(.*)$} $text -> count pins rest]} {
      set pins [split [string trim $pins] \n]
      set spare_clocks [lsearch -all -inline -regexp $pins {^\s*spare_c\d+_flop_\d+/CLK$}]
      if {[llength $spare_clocks] == $count && [llength $pins] == $count} {
        puts "flow: $count spare flops are unclocked, as planned"
        set text [string trim $rest]
      }
    }
    if {$text ne ""} {
      lappend failures "constraints: see $build/$stage.check_setup.rpt"
    }
  }

  if {"supplies" in $checks} {
    set unpowered 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr unpowered
        }
      }
    }
    if {$unpowered} {
      lappend failures "supplies: $unpowered supply pins not on a supply net"
    }
  }

  if {"macros" in $checks} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set illegal 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
          || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
          || $x % $grid || $y % $grid} {
        puts "flow: illegal macro [$inst getName]"
        incr illegal
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          puts "flow: macros [$inst getName] and [$other getName] overlap"
          incr illegal
        }
      }
      lappend macros $inst
    }
    if {$illegal} {
      lappend failures "macros: $illegal illegal or overlapping"
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "flow: FAIL $failure"
    }
    error "flow: $stage checks failed"
  }
  puts "flow: $stage checks passed"
}

# Report clock insertion delay and skew at each corner
# The mean arrival at the registers is what the port budgets count from.
proc report_clock_tree {stage {clocks clk}} {
  global build
  set report $build/$stage.clock.rpt
  set handle [open $report w]
  foreach corner {slow fast} {
    foreach clock $clocks {
      puts $handle "== $clock at $corner"
      with_output_to_variable latency {report_clock_latency -clock $clock -corner $corner -digits 1}
      with_output_to_variable setup_skew {report_clock_skew -clock $clock -corner $corner -digits 1}
      with_output_to_variable hold_skew {report_clock_skew -hold -clock $clock -corner $corner -digits 1}
      puts $handle "$latency\n$setup_skew\n$hold_skew"
      puts "flow: $clock at $corner\n$latency\n$setup_skew"
      set mean [mean_clock_arrival $clock $corner]
      puts $handle [format "mean register arrival %.1f ps" $mean]
      puts [format "flow: %s mean register clock arrival %.1f ps at %s" $clock $mean $corner]
    }
  }
  close $handle
  puts "flow: clock report in $report"
}

# Filler cells of every flavour, decaps first
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Check antennas
# ASAP7's technology LEF states no antenna rules, so there is nothing to check or repair
# there and the log says so. With rules, any violation left fails the stage.
proc check_antenna_rules {stage} {
  global build platform
  set handle [open $platform/lef/asap7_tech_1x_201209.lef]
  set rules [regexp -nocase {\mANTENNA} [read $handle]]
  close $handle
  if {!$rules} {
    puts "flow: $stage antenna check not applicable, the technology LEF has no antenna rules"
    return 0
  }
  set violations [check_antennas -report_file $build/$stage.antenna.rpt]
  puts "flow: $stage antenna violations $violations"
  if {$violations} {
    error "flow: $stage has $violations antenna violations"
  }
  return 0
}

# Rising clock arrival at a pin, midway between early and late
proc clock_pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "flow: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}
