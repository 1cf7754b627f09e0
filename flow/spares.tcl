# Spare cells

# Cluster contents
# Each entry is a name, an RVT master, a count and the tie level of its inputs. Gates whose
# inputs are tied high rest with their output low, the others with it high or low by type.
set spare_mix {
  inv    INVx1_ASAP7_75t_R    4 lo
  buf    BUFx2_ASAP7_75t_R    1 lo
  nand2  NAND2xp5_ASAP7_75t_R 3 hi
  nor2   NOR2xp33_ASAP7_75t_R 2 lo
  aoi22  AOI22xp5_ASAP7_75t_R 2 lo
  oai22  OAI22xp5_ASAP7_75t_R 1 hi
  xnor2  XNOR2xp5_ASAP7_75t_R 1 lo
  flop   SDFHx1_ASAP7_75t_R   1 lo
}
set spare_ties {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}

# Area of one master in um2
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Say whether an instance counts as a standard cell
# Taps, fill, decaps and macros do not.
proc standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match DECAP* $name] && ![string match FILLER* $name] && ![string match TAPCELL* $name]}]
}

# Sum the standard-cell area, spares apart
proc standard_cell_areas {} {
  set design 0.0
  set spares 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![standard_cell $inst]} continue
    set area [master_area [$inst getMaster]]
    if {[string match spare* [$inst getName]]} {
      set spares [expr {$spares + $area}]
    } else {
      set design [expr {$design + $area}]
    }
  }
  return [list $design $spares]
}

# Area of one cluster, ties included
proc spare_cluster_area {} {
  global spare_mix spare_ties
  set db [ord::get_db]
  set area 0.0
  foreach {type master count tie} $spare_mix {
    set area [expr {$area + $count * [master_area [$db findMaster $master]]}]
  }
  foreach {level master} $spare_ties {
    set area [expr {$area + [master_area [$db findMaster $master]]}]
  }
  return $area
}

# Free area and cell area of each bin
# The core is cut into square bins of the given side. A bin's free area is the row area
# that no macro covers, and its density the standard-cell area placed in it over that.
proc spare_bins {side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($dbu) / $side))}]
  set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / double($dbu) / $side))}]
  set bins [dict create x0 $x0 y0 $y0 side $side columns $columns lines $lines]

  # Add up the row area of each bin
  set free [lrepeat [expr {$columns * $lines}] 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_box_area free $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu 1.0
  }

  # Take out the area under macros
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    add_box_area free $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu -1.0
  }

  # Add up the standard cells placed in each bin
  set used [lrepeat [expr {$columns * $lines}] 0.0]
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    set box [$inst getBBox]
    add_box_area used $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu 1.0
  }
  dict set bins free $free
  dict set bins used $used
  return $bins
}

# Spread a box's area over the bins that it overlaps
proc add_box_area {listName bins xl yl xh yh dbu sign} {
  upvar $listName list
  set x0 [dict get $bins x0]
  set y0 [dict get $bins y0]
  set side [dict get $bins side]
  set columns [dict get $bins columns]
  set lines [dict get $bins lines]
  set xl [expr {$xl / double($dbu) - $x0}]
  set xh [expr {$xh / double($dbu) - $x0}]
  set yl [expr {$yl / double($dbu) - $y0}]
  set yh [expr {$yh / double($dbu) - $y0}]
  set first_column [expr {max(0, int(floor($xl / $side)))}]
  set last_column [expr {min($columns - 1, int(floor($xh / $side)))}]
  set first_line [expr {max(0, int(floor($yl / $side)))}]
  set last_line [expr {min($lines - 1, int(floor($yh / $side)))}]
  for {set line $first_line} {$line <= $last_line} {incr line} {
    set height [expr {min($yh, ($line + 1) * $side) - max($yl, $line * $side)}]
    if {$height <= 0} continue
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set width [expr {min($xh, ($column + 1) * $side) - max($xl, $column * $side)}]
      if {$width <= 0} continue
      set index [expr {$line * $columns + $column}]
      lset list $index [expr {[lindex $list $index] + $sign * $width * $height}]
    }
  }
}

# Centres of the registers, macros left out
# Global placement may leave a register over a macro, where no row lies, and legalisation
# then moves it to rows beside the macro. Such registers are returned apart, so that they
# can be counted at the nearest bin with rows.
proc register_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set centres {}
  set over_macros {}
  set names {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set over 0
    foreach macro $macro_boxes {
      lassign $macro xl yl xh yh
      if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
        set over 1
        break
      }
    }
    if {$over} {
      lappend over_macros [expr {$x / $dbu}] [expr {$y / $dbu}]
      lappend names [$inst getName]
    } else {
      lappend centres [expr {$x / $dbu}] [expr {$y / $dbu}]
    }
  }
  if {[llength $names]} {
    puts "spares: [llength $names] registers lie over a macro after global placement:\
      [join [lrange $names 0 9] {, }]"
  }
  return [list $centres $over_macros]
}

# Bins that are mostly rows, where a cluster can stand
proc placeable_bins {bins} {
  set side [dict get $bins side]
  set placeable {}
  set index 0
  foreach free [dict get $bins free] {
    if {$free >= 0.5 * $side * $side} {
      lappend placeable $index
    }
    incr index
  }
  return $placeable
}

# Centre of a bin in the layout's coordinates
proc bin_centre {bins index} {
  set side [dict get $bins side]
  set columns [dict get $bins columns]
  return [list [expr {[dict get $bins x0] + ($index % $columns + 0.5) * $side}] \
    [expr {[dict get $bins y0] + ($index / $columns + 0.5) * $side}]]
}

# Centre of the bin with rows nearest to a point
proc nearest_row_bin {bins x y} {
  set best {}
  set best_distance 1e9
  foreach index [placeable_bins $bins] {
    lassign [bin_centre $bins $index] bx by
    set distance [expr {hypot($bx - $x, $by - $y)}]
    if {$distance < $best_distance} {
      set best [list $bx $by]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "spares: no bin with rows in the core"
  }
  return $best
}

# Choose the cluster bins
# Candidates are bins that are mostly free rows and below the density that global
# placement aims at, the design's own whitespace. Bins are taken until every register is
# within reach, and then, up to the count that the share asks for, the candidate farthest
# from every cluster chosen so far.
proc choose_spare_bins {bins registers reach wanted density} {
  set x0 [dict get $bins x0]
  set y0 [dict get $bins y0]
  set side [dict get $bins side]
  set columns [dict get $bins columns]
  set lines [dict get $bins lines]
  set free [dict get $bins free]
  set used [dict get $bins used]

  # Find the whitespace bins
  set placeable [placeable_bins $bins]
  set whitespace {}
  foreach index $placeable {
    if {[lindex $used $index] / [lindex $free $index] < $density} {
      lappend whitespace $index
    }
  }
  puts [format "spares: %d bins of %.0f um, %d with rows, %d below the placement density of %.0f %%" \
    [expr {$columns * $lines}] $side [llength $placeable] [llength $whitespace] [expr {100 * $density}]]

  # Widen the candidates to every bin with rows if a register reaches no whitespace bin
  set candidates [dict create]
  foreach index $whitespace {
    dict set candidates $index {}
  }
  set span [expr {int(ceil($reach / $side)) + 1}]
  set register_count [expr {[llength $registers] / 2}]
  set stranded 0
  foreach {x y} $registers {
    if {[bins_within [expr {$x - $x0}] [expr {$y - $y0}] $reach $bins $span $candidates] eq {}} {
      incr stranded
    }
  }
  if {$stranded} {
    puts "spares: $stranded registers reach no whitespace bin, so every bin with rows is a candidate"
    foreach index $placeable {
      dict set candidates $index {}
    }
  }

  # List the candidates within reach of each register
  set covers [dict create]
  for {set register 0} {$register < $register_count} {incr register} {
    set x [expr {[lindex $registers [expr {2 * $register}]] - $x0}]
    set y [expr {[lindex $registers [expr {2 * $register + 1}]] - $y0}]
    set reached [bins_within $x $y $reach $bins $span $candidates]
    if {$reached eq {}} {
      error "spares: no bin with rows lies within $reach um of the register at [expr {$x + $x0}] [expr {$y + $y0}]"
    }
    foreach index $reached {
      dict lappend candidates $index $register
    }
    dict set covers $register $reached
  }

  # Cover every register
  # The register that the fewest bins reach goes first, and takes the bin among those
  # that reaches the most registers still uncovered. Edges and corners are so covered
  # from as far inside as they allow.
  set count [dict create]
  dict for {index members} $candidates {
    dict set count $index [llength $members]
  }
  set chosen {}
  set left $register_count
  while {$left > 0} {
    set register -1
    set fewest 1e9
    dict for {item reached} $covers {
      if {[llength $reached] < $fewest} {
        set register $item
        set fewest [llength $reached]
      }
    }
    set best -1
    set best_count 0
    foreach index [dict get $covers $register] {
      set members [dict get $count $index]
      if {$members > $best_count || ($members == $best_count
          && [bin_density $bins $index] < [bin_density $bins $best])} {
        set best $index
        set best_count $members
      }
    }
    lappend chosen $best
    foreach register [dict get $candidates $best] {
      if {![dict exists $covers $register]} continue
      foreach index [dict get $covers $register] {
        dict incr count $index -1
      }
      dict unset covers $register
      incr left -1
    }
  }
  set covering [llength $chosen]

  # Spread the rest, farthest first
  while {[llength $chosen] < $wanted} {
    set best -1
    set best_distance -1.0
    foreach index [dict keys $candidates] {
      if {$index in $chosen} continue
      set distance [nearest_distance $bins $index $chosen]
      if {$distance > $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} break
    lappend chosen $best
  }
  puts "spares: $covering clusters cover every register within $reach um, [expr {[llength $chosen] - $covering}] more spread"
  return $chosen
}

# Candidate bins whose centre lies within reach of a point
proc bins_within {x y reach bins span candidates} {
  set side [dict get $bins side]
  set columns [dict get $bins columns]
  set lines [dict get $bins lines]
  set column [expr {int(floor($x / $side))}]
  set line [expr {int(floor($y / $side))}]
  set reached {}
  for {set l [expr {max(0, $line - $span)}]} {$l <= min($lines - 1, $line + $span)} {incr l} {
    for {set c [expr {max(0, $column - $span)}]} {$c <= min($columns - 1, $column + $span)} {incr c} {
      set index [expr {$l * $columns + $c}]
      if {![dict exists $candidates $index]} continue
      if {abs(($c + 0.5) * $side - $x) + abs(($l + 0.5) * $side - $y) <= $reach} {
        lappend reached $index
      }
    }
  }
  return $reached
}

proc bin_density {bins index} {
  return [expr {[lindex [dict get $bins used] $index] / [lindex [dict get $bins free] $index]}]
}

# Manhattan distance from a bin's centre to the nearest chosen bin's
proc nearest_distance {bins index chosen} {
  set columns [dict get $bins columns]
  set side [dict get $bins side]
  set nearest 1e9
  foreach other $chosen {
    set distance [expr {$side * (abs($index % $columns - $other % $columns) + abs($index / $columns - $other / $columns))}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# Place the cells of one cluster
# The cells go side by side into the row that holds the bin's centre, on its site grid,
# from the centre outwards. The detailed placer legalises them with the rest.
proc place_spare_cluster {name insts x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row [nearest_row $x $y $width]
  set box [$row getBBox]
  set site [$row getSpacing]
  set start [expr {round($x * $dbu) - $width / 2}]
  set start [expr {max([$box xMin], min([$box xMax] - $width, $start))}]
  set start [expr {[$box xMin] + ($start - [$box xMin]) / $site * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $start [$box yMin]
    $inst setPlacementStatus PLACED
    incr start [[$inst getMaster] getWidth]
  }
}

# Row nearest to a point, among rows at least as long as the given width
proc nearest_row {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best NULL
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set dx [expr {max(0, max([$box xMin] - $x * $dbu, $x * $dbu - [$box xMax]))}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
    if {$dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# Insert the spare clusters
# reach is the largest distance in um from a register to a cluster, margin what
# legalisation and later stages may add to it, and share the wanted fraction of the
# standard-cell area, which must lie between 0.5 and 1 percent. Bins are squares of the
# given side, and whitespace lies below the given density.
proc insert_spares {reach margin share side density} {
  global spare_mix spare_ties
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Size the spares from the placed area
  lassign [standard_cell_areas] design_area spare_area
  if {$spare_area > 0} {
    error "spares: the design already holds spare cells"
  }
  set cluster_area [spare_cluster_area]
  set least [expr {int(ceil(0.005 * $design_area / (1 - 0.005) / $cluster_area))}]
  set most [expr {int(floor(0.01 * $design_area / (1 - 0.01) / $cluster_area))}]
  set wanted [expr {max($least, min($most, int(round($share * $design_area / (1 - $share) / $cluster_area))))}]
  puts [format "spares: standard-cell area %.1f um2, cluster %.3f um2, %d to %d clusters, %d wanted" \
    $design_area $cluster_area $least $most $wanted]

  # Choose the bins
  lassign [register_centres] registers over_macros
  set bins [spare_bins $side]
  foreach {x y} $over_macros {
    lassign [nearest_row_bin $bins $x $y] x y
    lappend registers $x $y
  }
  if {[llength $over_macros]} {
    puts "spares: [expr {[llength $over_macros] / 2}] of them counted at the nearest bin with rows"
  }
  puts "spares: [expr {[llength $registers] / 2}] registers to cover"
  set chosen [choose_spare_bins $bins $registers [expr {$reach - $margin}] $wanted $density]
  if {[llength $chosen] > $most} {
    error "spares: [llength $chosen] clusters are needed to reach every register, more than the $most that 1 percent allows"
  }

  # Create, tie and place each cluster
  set number 0
  foreach index [lsort -integer $chosen] {
    lassign [bin_centre $bins $index] x y
    create_spare_cluster [format "spare_c%02d" [incr number]] $x $y
  }
  global_connect
  lassign [standard_cell_areas] design_area spare_area
  puts [format "spares: %d clusters, %.1f um2, %.2f %% of the standard-cell area" \
    $number $spare_area [expr {100 * $spare_area / ($design_area + $spare_area)}]]
}

# Create one cluster, tie its inputs and place it at a point
proc create_spare_cluster {cluster x y} {
  global spare_mix spare_ties
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets [dict create]
  set insts {}
  foreach {level master} $spare_ties {
    set net [odb::dbNet_create $block ${cluster}_$level]
    dict set nets $level $net
    set tie [odb::dbInst_create $block [$db findMaster $master] ${cluster}_tie_$level]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend insts $tie
  }
  foreach {type master count level} $spare_mix {
    for {set item 1} {$item <= $count} {incr item} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_${type}_$item]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $level]
        }
      }
      lappend insts $inst
    }
  }

  # Keep the gates, ties and tie nets as they are
  # Flops stay free, because a fixed flop stops the clock tree builder.
  foreach inst $insts {
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
  place_spare_cluster $cluster $insts $x $y
}

# Centres of the clusters, each the mean of its cells' centres
proc spare_cluster_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[dict exists $sums $cluster]} {
      lassign [dict get $sums $cluster] sx sy n
    } else {
      lassign {0.0 0.0 0} sx sy n
    }
    dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  }
  set centres [dict create]
  dict for {cluster sum} $sums {
    lassign $sum sx sy n
    dict set centres $cluster [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  return $centres
}

# Registers farther than a distance from every cluster
# Returns the farthest register's name and distance, and the centres of those beyond.
proc registers_beyond {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clusters [dict values [spare_cluster_centres]]
  if {$clusters eq {}} {
    error "spares: the design holds no spare cluster"
  }
  set worst_name {}
  set worst -1.0
  set beyond {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach centre $clusters {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {$nearest > $distance} {
      lappend beyond $x $y
    }
  }
  return [list $worst_name $worst $beyond]
}

# Cover the registers again after legalisation
# Global placement may leave a register over a macro, and legalisation and repair move
# registers, so the clusters chosen at global placement are judged again on the legal
# places. Where a register lies farther than reach less the given margin from every
# cluster, clusters are added as at global placement, aimed margin um closer, and the
# design is legalised again. The flow stops if a register is still out of reach.
proc cover_placed_registers {reach placed_margin margin side density} {
  lassign [registers_beyond [expr {$reach - $placed_margin}]] name worst beyond
  puts [format "spares: after legalisation the farthest register, %s, lies %.1f um from a cluster" $name $worst]
  if {$beyond eq {}} {
    return 0
  }
  puts [format "spares: %d registers lie over %.1f um from a cluster" [expr {[llength $beyond] / 2}]     [expr {$reach - $placed_margin}]]

  # Choose bins for the registers beyond
  lassign [standard_cell_areas] design_area spare_area
  set most [expr {int(floor(0.01 * $design_area / (1 - 0.01) / [spare_cluster_area]))}]
  set bins [spare_bins $side]
  set chosen [choose_spare_bins $bins $beyond [expr {$reach - $margin}] 0 $density]
  set existing [dict size [spare_cluster_centres]]
  if {$existing + [llength $chosen] > $most} {
    error "spares: [expr {$existing + [llength $chosen]}] clusters are needed to reach every register, more than the $most that 1 percent allows"
  }

  # Add the clusters and legalise
  set number $existing
  foreach index [lsort -integer $chosen] {
    lassign [bin_centre $bins $index] x y
    set cluster [format "spare_c%02d" [incr number]]
    create_spare_cluster $cluster $x $y
    puts [format "spares: %s added at (%.1f, %.1f)" $cluster $x $y]
  }
  global_connect
  detailed_placement
  check_placement

  # Judge the result
  lassign [registers_beyond $reach] name worst beyond
  if {$beyond ne {}} {
    error [format "spares: %d registers still lie over %.1f um from a cluster, the farthest %s at %.1f um"       [expr {[llength $beyond] / 2}] $reach $name $worst]
  }
  lassign [standard_cell_areas] design_area spare_area
  puts [format "spares: %d clusters, %.2f %% of the standard-cell area; the farthest register, %s, lies %.1f um from one"     $number [expr {100 * $spare_area / ($design_area + $spare_area)}] $name $worst]
  return [llength $chosen]
}

# Fix the legalised spares in place
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells fixed"
}

# List the spares with their dont_touch flag
proc write_spare_listing {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]]} {
      lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]"
    }
  }
  if {$lines eq {}} return
  set handle [open $path w]
  puts $handle [join [lsort $lines] \n]
  close $handle
}
