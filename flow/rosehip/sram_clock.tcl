# SRAM clocks

# Each SRAM gets a clock buffer of its own beside its clock pin, of the kind that drives
# the nearest free-running leaf of the registers that feed the SRAM. The buffer is driven
# from the lowest net above that leaf that clocks the SRAM no later than the earliest of
# those registers at both corners. A net behind a clock gate is never taken, because the
# SRAM clock runs free.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets from the lowest free-running one up to the root
proc free_clock_path {net} {
  set path [list $net]
  while {[set driver [clock_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set path {}
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "sram clock: unexpected cell $master in the clock tree at [$inst getName]"
    }
    lappend path $net
  }
  return $path
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Path from the free-running leaf nearest the SRAM's clock pin up to the root
proc sram_clock_path {sram} {
  set block [ord::get_db_block]
  lassign [pin_centre [$sram findITerm clk]] pin_x pin_y
  set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
  set best ""
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
    set name [get_full_name $register]
    if {$name eq "" || $name eq [$sram getName]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set register_clock [$inst findITerm CLK]] eq "NULL"} continue
    set path [free_clock_path [$register_clock getNet]]
    if {[llength $path] < 2} continue
    lassign [pin_centre [clock_driver [lindex $path 0]]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $path]
    }
  }
  if {$best eq ""} {
    error "sram clock: no free-running clock net above the registers of [$sram getName]"
  }
  lindex $best 1
}

# Put a buffer beside each SRAM's clock pin, on the leaf's parent net
proc hang_srams {srams} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [pin_centre $clock_pin] pin_x pin_y
    set path [sram_clock_path $sram]
    set master [[[clock_driver [lindex $path 0]] getInst] getMaster]
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
    $buffer setLocation [expr {$pin_x + $side * round(1.5 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $path 1]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    incr count
  }
  global_connect
}

# Drive each SRAM's buffer from the lowest net that clocks the SRAM in time
# Wires are estimated from the placement or the global routes, as named. On global
# routes each change is routed at once, so that the estimate sees it. The SRAM must lead
# its registers by the given time, which covers the estimate's error against extraction.
proc level_sram_clocks {estimate lead} {
  foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    set sram [[ord::get_db_block] findInst [get_full_name $cell]]
    set path [sram_clock_path $sram]
    set buffer_input [[clock_driver [[$sram findITerm clk] getNet]] getInst]
    set buffer_input [$buffer_input findITerm A]
    for {set level 1} {$level < [llength $path]} {incr level} {
      if {[$buffer_input getNet] ne [lindex $path $level]} {
        if {$estimate eq "global_routing"} {
          global_route -start_incremental
        }
        $buffer_input disconnect
        $buffer_input connect [lindex $path $level]
        if {$estimate eq "global_routing"} {
          global_route -end_incremental
        }
        estimate_parasitics -$estimate
      }
      set late -1e9
      foreach corner {slow fast} {
        lassign [sram_clock_arrivals [$sram getName] $corner] own earliest
        set late [expr {max($late, $own - $earliest)}]
      }
      if {$late <= -$lead} break
    }
    puts [format "flow: %s clocked from %s, %d levels above its nearest leaf %s, %.1f ps %s its registers" \
      [$sram getName] [[$buffer_input getNet] getName] $level [[lindex $path 0] getName] [expr {abs($late)}] \
      [expr {$late <= 0 ? "ahead of" : "behind"}]]
  }
}
