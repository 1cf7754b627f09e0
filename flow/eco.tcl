# Routed ECO

# Find what is violated on the extracted layout
# Setup at the slow corner, hold against the level's margin at the fast corner, and the
# slew, capacitance and fanout limits.
proc eco_violations {hold_margin} {
  set found {}
  set setup [worst_slack -max -corner slow]
  if {$setup < 0} {
    lappend found [format "setup %.1f ps" $setup]
  }
  set hold [worst_slack -min -corner fast]
  if {$hold < $hold_margin} {
    lappend found [format "hold %.1f ps against a margin of %s ps" $hold $hold_margin]
  }
  foreach corner {slow fast} {
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner}
    if {[string match *VIOLATED* $limits]} {
      lappend found "limits at $corner"
    }
  }
  return $found
}

# Pins of each signal net, to find the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Repair on the routed layout
# Only new and resized cells move, and only nets whose pins changed lose their wires, so
# that the router redoes the edit alone.
proc eco_repair {hold_margin {taken_back {}}} {
  set block [ord::get_db_block]

  # Note cells and nets before the edit
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  # Repair on the routes
  remove_fillers
  global_route -start_incremental
  # An empty list would strip every buffer, the clock tree too.
  if {[llength $taken_back]} {
    remove_buffers {*}$taken_back
    puts "flow: eco takes back [llength $taken_back] hold cells"
  }
  repair_design
  repair_timing -setup -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

  # Place the changed cells alone
  set held {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "flow: eco placed $changed new or resized cells"

  # Drop the wires of the nets whose pins changed or moved
  set pins_after [net_pins]
  set rewired 0
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
      }
    }
  }
  puts "flow: eco reroutes $rewired nets"
  global_route -end_incremental

  # Fill and route the edit
  global fill_cells
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -verbose 1
}

# Hold cells that the routed layout no longer needs
# Hold repair on placement and global-route estimates can leave a chain of hold cells on a
# path that the extracted layout gives ample hold, and no stage takes them back, so the
# path's setup pays for them. On each chain whose end misses the setup target, cells are
# taken back, largest first, while the hold slack at the chain's end keeps the hold margin
# and a guard. A cell's delay at the fast corner is taken as a share of its delay at the
# slow one, which the kit's hold cells stay under.
proc excess_hold_cells {setup_target hold_margin guard fast_share} {
  set block [ord::get_db_block]
  set hold_cell {^hold\d+$}
  set chains {}
  foreach inst [$block getInsts] {
    if {![regexp $hold_cell [$inst getName]]} continue
    set input [$inst findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp $hold_cell [[$driver getInst] getName]]} continue
    # Follow the chain while each cell drives one hold cell alone
    set chain [list $inst]
    while 1 {
      set net [[[lindex $chain end] findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp $hold_cell [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
    lappend chains $chain
  }
  set taken {}
  foreach chain $chains {
    set end [get_pins [[lindex $chain end] getName]/Y]
    set setup [get_property $end slack_max]
    set hold [get_property $end slack_min]
    if {$setup >= $setup_target} continue
    set delays {}
    foreach inst $chain {
      set name [$inst getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_max] - [get_property [get_pins $name/A] arrival_max]}]
      lappend delays [list $name [expr {$fast_share * $delay}]]
    }
    set room [expr {$hold - $hold_margin - $guard}]
    foreach item [lsort -real -decreasing -index 1 $delays] {
      lassign $item name delay
      if {$delay <= $room} {
        lappend taken $name
        set room [expr {$room - $delay}]
      }
    }
  }
  return $taken
}
