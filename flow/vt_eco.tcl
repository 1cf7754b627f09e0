# Threshold voltage ECO

# Cells swap one flavour up at a time, SLVT to LVT and LVT to RVT, with the master's
# name otherwise kept, so that the footprint family stays the same.
set vt_next_flavour {SL L L R}

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_raised_name {master_name} {
  global vt_next_flavour
  set flavour [vt_flavour $master_name]
  if {![dict exists $vt_next_flavour $flavour]} {
    return ""
  }
  regsub "_$flavour\$" $master_name "_[dict get $vt_next_flavour $flavour]" raised
  return $raised
}

# Check that a sign-off run judged this DEF
proc vt_check_run {run def} {
  set digest [lindex [exec sha256sum $def] 0]
  set handle [open $run/report.json]
  set text [read $handle]
  close $handle
  if {[string first "\"$digest\"" $text] < 0} {
    error "flow: vt the run in $run did not judge $def"
  }
}

# Read the frozen sign-off run's parasitics
# The ECO moves no wire, so the run's SS and FF parasitics of the frozen layout hold for
# every swap. The run must have judged exactly the frozen DEF.
proc vt_read_parasitics {run def} {
  vt_check_run $run $def
  read_spef -corner slow $run/parasitics/SS.spef
  read_spef -corner fast $run/parasitics/FF.spef
  puts "flow: vt parasitics of the run in $run, which judged $def"
}

# Load one corner and mode of a routed DEF as sign-off times it
# The run must have judged the DEF named judged, whose wires the loaded DEF keeps. One
# corner, the run's parasitics of that corner read ahead of the constraints, and the
# constraints read in the sign-off mode. The constraints choose the port reference
# register at this corner alone, on these parasitics, as sign-off does. The Liberty list
# holds the kit's cells with the clock gate condition dropped, as sign-off reads them, and
# the macros' views of the corner.
proc vt_load_signoff {corner mode def run judged liberty_list macro_lefs} {
  global platform sdc
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners $corner
  set handle [open $liberty_list]
  foreach file [split [string trim [read $handle]] \n] {
    read_liberty -corner $corner $file
  }
  close $handle
  read_def $def
  vt_check_run $run $judged
  # The two clocks have no common period, which each path search repeats.
  suppress_message STA 1010
  read_spef -corner $corner $run/parasitics/[dict get {slow SS typical TT fast FF} $corner].spef
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  puts "flow: vt $mode mode at $corner on $def with the parasitics of the run in $run"
}

# LEF views of the level's macros, from the setup's {slow_lib fast_lib lef} triples
proc vt_macro_lefs {} {
  if {![info exists ::macros]} {
    return {}
  }
  lmap macro $::macros {lindex $macro 2}
}

# Shapes of a master: size, every pin's geometry and the obstructions on wiring layers
# The implant layers of the flavour are left out, since they are what differs.
proc vt_master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes obstructions [lsort $boxes]
  return $shapes
}

# Find the raised master, or NULL where its pins or outline differ
# Only a master with the same size, pin shapes and obstructions is taken, so that the
# routed wires still land on every pin and no net needs a new route.
proc vt_raised_master {master} {
  global vt_raised_cache
  set name [$master getName]
  if {[info exists vt_raised_cache($name)]} {
    return $vt_raised_cache($name)
  }
  set raised "NULL"
  set raised_name [vt_raised_name $name]
  if {$raised_name ne ""} {
    set candidate [[ord::get_db] findMaster $raised_name]
    if {$candidate ne "NULL" && [vt_master_shapes $candidate] eq [vt_master_shapes $master]} {
      set raised $candidate
    } elseif {$candidate ne "NULL"} {
      puts "flow: vt $raised_name differs from $name in outline or pins, not used"
    }
  }
  set vt_raised_cache($name) $raised
  return $raised
}

# Collect the clock tree's cells
# From each clock source, every cell that a clock net reaches is part of the tree, up to
# the clock pins of registers and macros. Clock gates and muxes are passed through.
proc vt_clock_tree_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set tree [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}

# Collect the cells between the ports and the first registers
# From each input port forward and from each output port backward, every cell up to a
# register or macro belongs to the port's cone. Clock ports are left to the clock tree.
proc vt_port_cone_cells {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set cone [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
      lappend nets [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]} continue
        if {[dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL"} continue
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $cone
}

# List the instances that may change flavour
# Taps, tie cells, fill and decaps keep theirs, and so does every cell of the clock tree
# and every cell whose master is named in vt_fixed_masters. Spare cells (spare*) keep
# theirs as well, so that a later functional ECO finds them as they were placed.
# With keep_ports set, the cells of the port cones keep theirs too. A block does so,
# because the level above times those paths through the block's views at its own input
# slews, which the block's constraints do not model.
set vt_fixed_masters {}

proc vt_candidates {{keep_ports 0}} {
  set tree [vt_clock_tree_cells]
  set ports [expr {$keep_ports ? [vt_port_cone_cells] : [dict create]}]
  set candidates {}
  set kept [dict create clock_tree 0 physical 0 spare 0 rvt 0 ports 0 fixed 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [vt_flavour $name] eq ""} continue
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)} $name]} {
      dict incr kept physical
    } elseif {[string match spare* [$inst getName]]} {
      dict incr kept spare
    } elseif {[dict exists $tree [$inst getName]]} {
      dict incr kept clock_tree
    } elseif {[dict exists $ports [$inst getName]]} {
      dict incr kept ports
    } elseif {[vt_flavour $name] eq "R"} {
      dict incr kept rvt
    } elseif {[regsub {_ASAP7_75t_\w+$} $name {}] in $::vt_fixed_masters} {
      dict incr kept fixed
    } else {
      lappend candidates $inst
    }
  }
  puts "flow: vt [llength $candidates] candidates; kept [dict get $kept clock_tree] clock tree cells,\
    [dict get $kept ports] port cone cells, [dict get $kept physical] taps, ties and fill, [dict get $kept spare] spare cells,\
    [dict get $kept rvt] RVT cells, [dict get $kept fixed] cells of fixed masters"
  return $candidates
}

# Worst slack of each instance over its pins, late paths at every corner
proc vt_instance_slack {} {
  set slack [dict create]
  foreach pin [get_pins -of_objects [get_cells *]] {
    set value [get_property $pin slack_max]
    if {![string is double -strict $value]} continue
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $slack $inst] || $value < [dict get $slack $inst]} {
      dict set slack $inst $value
    }
  }
  return $slack
}

# Instance part of a pin's name, empty for a port
proc vt_pin_instance {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

# Instances on the paths that miss a margin, with the loads of those paths' nets
# The loads count too, because a swapped load changes its driver's delay through its
# input capacitance.
proc vt_path_instances {delay corner margin} {
  set block [ord::get_db_block]
  set found [dict create]
  set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [vt_pin_instance [get_full_name [get_property $point pin]]]
      if {$inst eq ""} continue
      dict set found $inst 1
      set db_inst [$block findInst $inst]
      if {$db_inst eq "NULL"} continue
      foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          dict set found [[$load getInst] getName] 1
        }
      }
    }
  }
  return [list [llength $ends] $found]
}

# Instances at pins over a slew, capacitance or fanout limit, with their nets' drivers
# The report is captured here and not through with_output_to_variable, which in OpenROAD
# runs its body in a scope of its own and swallows any error there. Reading the corner
# variable failed in that scope, so the report was empty and no limit was ever seen.
proc vt_limit_instances {} {
  set block [ord::get_db_block]
  set found [dict create]
  set count 0
  foreach corner [lsort -unique [concat $::vt_setup_corners $::vt_hold_corners]] {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error "flow: vt the limit report at $corner failed: $message"
    }
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      incr count
      set inst [vt_pin_instance [lindex $line 0]]
      if {$inst eq ""} continue
      dict set found $inst 1
      set db_inst [$block findInst $inst]
      if {$db_inst eq "NULL"} continue
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            dict set found [[$other getInst] getName] 1
          }
        }
      }
    }
  }
  return [list $count $found]
}

# Corners that each margin is judged at
# A session that loads one corner alone leaves the other list empty, and another session
# judges that corner.
set vt_setup_corners {slow}
set vt_hold_corners {fast}

# Worst setup or hold slack over the corners judged, empty with none
proc vt_worst {side corners} {
  set worst ""
  foreach corner $corners {
    set slack [worst_slack -$side -corner $corner]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_format_slack {slack} {
  expr {$slack eq "" ? "not judged" : [format "%.1f ps" $slack]}
}

# Check setup at SS, hold at FF and the electrical limits against the margins
# Returns a list of what is missed, empty when all are kept.
proc vt_missed {setup_margin hold_margin} {
  set missed {}
  foreach corner $::vt_setup_corners {
    set setup [worst_slack -max -corner $corner]
    if {$setup < $setup_margin} {
      lappend missed [format "setup %.1f ps at %s is under the margin of %s ps" $setup $corner $setup_margin]
    }
  }
  foreach corner $::vt_hold_corners {
    set hold [worst_slack -min -corner $corner]
    if {$hold < $hold_margin} {
      lappend missed [format "hold %.1f ps at %s is under the margin of %s ps" $hold $corner $hold_margin]
    }
  }
  lassign [vt_limit_instances] limits
  if {$limits} {
    lappend missed "$limits pins over a slew, capacitance or fanout limit"
  }
  return $missed
}

# Fail unless the margins are kept
proc vt_check_margins {stage setup_margin hold_margin} {
  set missed [vt_missed $setup_margin $hold_margin]
  if {[llength $missed]} {
    foreach item $missed {
      puts "flow: FAIL vt $stage $item"
    }
    error "flow: vt $stage misses its margins"
  }
  puts "flow: vt $stage keeps its margins, setup [vt_format_slack [vt_worst max $::vt_setup_corners]],\
    hold [vt_format_slack [vt_worst min $::vt_hold_corners]]"
}

# Swap the instances of one batch and revert those that break a margin
# After the swap, each pass reverts the batch's instances that lie on a path under a
# margin or beside a pin over a limit, until nothing is missed. A batch with none of its
# instances there is reverted whole. Returns the instances kept.
proc vt_swap_batch {batch setup_margin hold_margin} {
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach inst $batch {
    set master [$inst getMaster]
    set raised [vt_raised_master $master]
    if {$raised eq "NULL"} continue
    dict set swapped [$inst getName] [list $inst $master]
    $inst swapMaster $raised
  }

  while {[dict size $swapped]} {
    set culprits [dict create]
    foreach corner $::vt_setup_corners {
      if {[worst_slack -max -corner $corner] < $setup_margin} {
        lassign [vt_path_instances max $corner $setup_margin] ends found
        set culprits [dict merge $culprits $found]
      }
    }
    foreach corner $::vt_hold_corners {
      if {[worst_slack -min -corner $corner] < $hold_margin} {
        lassign [vt_path_instances min $corner $hold_margin] ends found
        set culprits [dict merge $culprits $found]
      }
    }
    lassign [vt_limit_instances] limits found
    if {$limits} {
      set culprits [dict merge $culprits $found]
    }
    if {![dict size $culprits]} break

    set reverted 0
    foreach name [dict keys $swapped] {
      if {![dict exists $culprits $name]} continue
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      incr reverted
    }
    if {!$reverted} {
      dict for {name entry} $swapped {
        lassign $entry inst master
        $inst swapMaster $master
      }
      set swapped [dict create]
    }
  }

  set kept {}
  dict for {name entry} $swapped {
    lappend kept [lindex $entry 0]
  }
  return $kept
}

# Raise the flavour of every candidate that keeps the margins
# Each round swaps SLVT cells to LVT first, because that step saves about ten times the
# leakage of the step from LVT to RVT, and then LVT cells to RVT. Candidates go in batches,
# the highest setup slack first, and only those with more slack than the margin are tried.
# A cell that was reverted is not tried again in that round. A batch reverts every one of
# its cells on a failing path, so the next round tries the reverted cells again in batches
# of an eighth of the size, where fewer of them share a path.
proc vt_swap {setup_margin hold_margin keep_ports {batch_size 200} {rounds 3}} {
  global build
  set candidates [vt_candidates $keep_ports]
  set start [dict create]
  foreach inst $candidates {
    dict set start [$inst getName] [[$inst getMaster] getName]
  }
  set refused [dict create]

  for {set round 1} {$round <= $rounds} {incr round} {
    set round_swaps 0
    if {$round > 1} {
      set refused [dict create]
      set batch_size [expr {max(1, $batch_size / 8)}]
    }
    foreach flavour {SL L} {
      set slack [vt_instance_slack]
      set ranked {}
      foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $refused $name] || [vt_flavour [[$inst getMaster] getName]] ne $flavour} continue
        if {![dict exists $slack $name] || [dict get $slack $name] <= $setup_margin} continue
        lappend ranked [list $inst [dict get $slack $name]]
      }
      set ranked [lsort -real -decreasing -index 1 $ranked]
      set tried [llength $ranked]
      set kept_count 0
      for {set first 0} {$first < $tried} {incr first $batch_size} {
        set batch {}
        foreach entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
          lappend batch [lindex $entry 0]
        }
        set kept [vt_swap_batch $batch $setup_margin $hold_margin]
        set kept_names [dict create]
        foreach inst $kept {
          dict set kept_names [$inst getName] 1
        }
        foreach inst $batch {
          if {![dict exists $kept_names [$inst getName]]} {
            dict set refused [$inst getName] 1
          }
        }
        incr kept_count [llength $kept]
      }
      puts [format "flow: vt round %d, %s to %s in batches of %d: %d tried, %d kept, setup %s, hold %s" \
        $round $flavour [dict get $::vt_next_flavour $flavour] $batch_size $tried $kept_count \
        [vt_format_slack [vt_worst max $::vt_setup_corners]] [vt_format_slack [vt_worst min $::vt_hold_corners]]]
      incr round_swaps $kept_count
    }
    if {!$round_swaps} break
  }

  # Write every changed instance with its masters
  set handle [open $build/vt_eco.swaps.tsv w]
  puts $handle "instance\tstart\tfinal"
  set changed 0
  foreach inst $candidates {
    set final [[$inst getMaster] getName]
    set name [$inst getName]
    if {$final ne [dict get $start $name]} {
      puts $handle "$name\t[dict get $start $name]\t$final"
      incr changed
    }
  }
  close $handle
  puts "flow: vt $changed cells changed flavour, listed in $build/vt_eco.swaps.tsv"
  return $changed
}

# Apply the swaps that the ECO's timing sessions chose
# Each instance must still have its start master, must not be a spare cell, and each
# flavour step up must keep the outline, pins and obstructions.
proc vt_apply_swaps {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  gets $handle header
  set applied 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name start final
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "flow: vt no instance $name in the frozen layout"
    }
    if {[string match spare* $name]} {
      error "flow: vt $name is a spare cell"
    }
    if {[[$inst getMaster] getName] ne $start} {
      error "flow: vt $name is [[$inst getMaster] getName], not $start"
    }
    set master [$inst getMaster]
    while {[$master getName] ne $final} {
      set master [vt_raised_master $master]
      if {$master eq "NULL"} {
        error "flow: vt $final is not a raised master of $start"
      }
    }
    $inst swapMaster $master
    incr applied
  }
  close $handle
  puts "flow: vt $applied swaps applied"
  return $applied
}

# Count the cells by flavour and report leakage at the slow corner
# Leakage takes the default activity at the inputs, 0.1 a cycle with a duty of 0.5, which
# sets the state probabilities. It sums the sequential, combinational and clock groups, so
# that macros, whose views may carry no power, are left out. Each line goes to the ECO's
# summary.
proc vt_report {stage} {
  global build
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set flavour [vt_flavour $name]
    if {$flavour eq "" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts $flavour
  }
  set_power_activity -input -activity 0.1 -duty 0.5
  set power [sta::design_power slow]
  if {[llength $power] != 24} {
    error "flow: vt the power analysis gave [llength $power] figures, not 24"
  }
  set leakage [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
  set line [format "%s cells_rvt %d cells_lvt %d cells_slvt %d leakage_slow_w %.6e" \
    $stage [dict get $counts R] [dict get $counts L] [dict get $counts SL] $leakage]
  if {"slow" in $::vt_setup_corners} {
    append line [format " setup_slow_ps %.2f" [worst_slack -max -corner slow]]
  }
  if {"fast" in $::vt_hold_corners} {
    append line [format " hold_fast_ps %.2f" [worst_slack -min -corner fast]]
  }
  set handle [open $build/vt_eco.summary a]
  puts $handle $line
  close $handle
  puts [format "flow: vt %s RVT %d, LVT %d, SLVT %d, leakage at SS %.2f uW" $stage \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {$leakage * 1e6}]]
}

# Worst slack of each path group, written as a table
# Groups by the path's ends: input (from a port), output (to a port), tile and SRAM (into
# a macro pin), clock gate (into a clock gate's enable), register (the rest). Each endpoint
# counts its worst path.
proc vt_group_slacks {side corner file} {
  set worst [dict create]
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    if {[$start is_top_level_port]} {
      set group input
    } elseif {[$endpoint is_top_level_port]} {
      set group output
    } else {
      set master [[sta::sta_to_db_inst [$endpoint instance]] getMaster]
      if {[$master getName] eq "rosehip_tile"} {
        set group tile
      } elseif {[string match fakeram* [$master getName]]} {
        set group sram
      } elseif {[string match ICG* [$master getName]]} {
        set group clock_gate
      } else {
        set group register
      }
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [get_full_name $endpoint] [get_full_name $start]]
    }
  }
  set handle [open $file w]
  puts $handle "group\tslack_ps\tendpoint\tstartpoint"
  dict for {group entry} $worst {
    lassign $entry slack endpoint start
    puts $handle [format "%s\t%.3f\t%s\t%s" $group $slack $endpoint $start]
    puts [format "flow: vt %s %s at %s: worst %.2f ps, %s to %s" $group $side $corner $slack $start $endpoint]
  }
  close $handle
  puts "flow: vt [llength $ends] endpoints, group slacks in $file"
}
