# Scan insertion

# Scan twin of a flop
# SDFHx1 to x3 have the pins of DFFHQNx1 to x3 and the same inverted output, so only SE
# and SI are added. DFFHQx4 has no twin and is barred in synthesis.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace every flop that has a scan twin
# Instances keep their names and nets. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "flow: $count flops replaced by scan flops"
}

# Scan flops, all or those of one clock
proc scan_flops {{clock ""}} {
  set block [ord::get_db_block]
  set flops {}
  if {$clock eq ""} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
        lappend flops $inst
      }
    }
    return $flops
  }
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Order flops into balanced chains by location
# The flops are cut into equal bands along y, one a chain. Each band is walked in strips
# along x, turning at each end, and starting and ending on the side named by start.
proc order_chains {flops chains start} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set count [llength $placed]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $placed $first $last]
    set low [lindex $band 0 2]
    set high [lindex $band end 2]

    # Choose an even number of strips near the best height for a serpentine walk
    set area [expr {double([$core dx]) * max($high - $low, $dbu)}]
    set height [expr {sqrt(3.0 * $area / max([llength $band], 1))}]
    set strips [expr {max(2, 2 * int(round(($high - $low) / $height / 2.0)))}]
    set pitch [expr {double($high - $low + 1) / $strips}]

    set buckets [lrepeat $strips {}]
    foreach item $band {
      set strip [expr {min($strips - 1, int(([lindex $item 2] - $low) / $pitch))}]
      lset buckets $strip [linsert [lindex $buckets $strip] end $item]
    }
    set walk {}
    set strip 0
    foreach members $buckets {
      if {($start eq "right") == ($strip % 2 == 0)} {
        set members [lsort -integer -decreasing -index 1 $members]
      } else {
        set members [lsort -integer -index 1 $members]
      }
      foreach item $members {
        lappend walk [lindex $item 0]
      }
      incr strip
    }
    lappend ordered $walk
  }
  return $ordered
}

# Connect ordered chains between scan ports
# Each chain runs from its input port through SI and QN of its flops to its output port.
# An output port that the netlist drives from a tie cell, directly or through a buffer, is
# moved to the chain's last flop, and the tie cell goes once it drives nothing.
proc stitch_chains {ordered inputs outputs} {
  set block [ord::get_db_block]
  set links 0
  foreach chain $ordered input $inputs output $outputs {
    set net [port_net $input]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_[incr links]]
        $qn connect $net
      }
    }

    set bterm [$block findBTerm $output]
    set port [$bterm getNet]
    set driver ""
    if {$port ne "NULL"} {
      foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    set tie_net ""
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input_pin [$driver findITerm A]
      set tie_net [$input_pin getNet]
      $input_pin disconnect
      $input_pin connect $net
    } else {
      set tie_net $port
      $bterm disconnect
      $bterm connect $net
    }
    if {$tie_net ne "" && $tie_net ne "NULL"} {
      remove_idle_ties $tie_net
    }
    puts "flow: chain $input -> $output, [llength $chain] flops"
  }
}

proc remove_idle_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Clock sinks and child nets of a clock net
# A load is a branch if its cell is a buffer, an inverter or a clock gate, and a sink
# otherwise. Only scan flops are kept as sinks.
proc clock_loads {net} {
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [$output getNet]
        }
      }
    } elseif {[string match SDFH* $master]} {
      lappend sinks $inst
    }
  }
  return [list $sinks $branches]
}

proc inst_point {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_point $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [expr {max(1, [llength $insts])}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Note the scan flops and their centre under each clock net
proc clock_subtree {net} {
  global subtree_flops subtree_centre
  lassign [clock_loads $net] sinks branches
  set flops $sinks
  foreach branch $branches {
    clock_subtree $branch
    lappend flops {*}$subtree_flops([$branch getName])
  }
  set subtree_flops([$net getName]) $flops
  set subtree_centre([$net getName]) [centre_of $flops]
}

# Order the scan flops under a clock net
# The flops of one leaf net are taken together, nearest first, and the branches of each
# net are visited nearest first, so that consecutive flops share as much of the tree as
# the placement allows.
proc clock_walk {net cursor_name} {
  global subtree_flops subtree_centre
  upvar $cursor_name cursor
  lassign [clock_loads $net] sinks branches
  set items {}
  if {[llength $sinks]} {
    lappend items [list sinks $sinks [centre_of $sinks]]
  }
  foreach branch $branches {
    if {[llength $subtree_flops([$branch getName])]} {
      lappend items [list branch $branch $subtree_centre([$branch getName])]
    }
  }

  set order {}
  while {[llength $items]} {
    set best 0
    set best_gap ""
    set index 0
    foreach item $items {
      set gap [distance [lindex $item 2] $cursor]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    lassign [lindex $items $best] kind value
    set items [lreplace $items $best $best]
    if {$kind eq "branch"} {
      lappend order {*}[clock_walk $value cursor]
      continue
    }
    while {[llength $value]} {
      set nearest 0
      set nearest_gap ""
      set index 0
      foreach flop $value {
        set gap [distance [inst_point $flop] $cursor]
        if {$nearest_gap eq "" || $gap < $nearest_gap} {
          set nearest $index
          set nearest_gap $gap
        }
        incr index
      }
      set flop [lindex $value $nearest]
      set value [lreplace $value $nearest $nearest]
      lappend order $flop
      set cursor [inst_point $flop]
    }
  }
  return $order
}

# Remove repeaters left driving nothing
# Unhooking a scan input can leave the repeaters that led to it idle. Each goes with its
# output net, back to a net that has other loads, a port or another driver. Port buffers stay.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
    set next [[$driver findITerm A] getNet]
    if {$next ne "NULL" && [llength [$next getBTerms]]} return
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Buffer that a port drives or that drives a port
proc port_buffer {name} {
  set port [[[ord::get_db_block] findBTerm $name] getNet]
  set buffers {}
  foreach iterm [$port getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || [llength [$port getITerms]] != 1} {
    error "scan: port $name is not on one port buffer"
  }
  return [lindex $buffers 0]
}

# Whether a flop is a synchronizer's first stage
proc first_stage {flop first_stages} {
  set name [string map {\\ {}} [$flop getName]]
  foreach pattern $first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stop where a first-stage pattern matches no scan flop
# A pattern that matches nothing would let a chain end on the stage that it names.
proc check_first_stages {flops first_stages} {
  foreach pattern $first_stages {
    set found 0
    foreach flop $flops {
      if {[first_stage $flop [list $pattern]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "scan: no scan flop matches the synchronizer first stage $pattern"
    }
  }
}

# Stitch chains again along the clock tree
# The scan flops of one clock are taken in the order of the walk from its port and cut into
# chains of equal length. A chain never ends on a synchronizer's first stage: such a flop
# moves to the next chain's start, and the last chain ends on its last flop that is not a
# first stage, because two first stages can lie side by side at its end.
proc restitch_by_clock {clock_port flops inputs outputs first_stages} {
  global subtree_flops subtree_centre
  array unset subtree_flops
  array unset subtree_centre
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  clock_subtree $root

  # Walk the tree from the clock pin
  set wanted [dict create]
  foreach flop $flops {
    dict set wanted [$flop getName] 1
  }
  set cursor [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set cursor [list [$cursor xMin] [$cursor yMin]]
  set walk {}
  foreach flop [clock_walk $root cursor] {
    if {[dict exists $wanted [$flop getName]]} {
      lappend walk $flop
    }
  }
  if {[llength $walk] != [llength $flops]} {
    error "scan: the walk from $clock_port reaches [llength $walk] of [llength $flops] scan flops"
  }

  # Unhook the old links
  foreach flop $walk {
    set si [$flop findITerm SI]
    set net [$si getNet]
    $si disconnect
    remove_idle_buffers $net
  }
  foreach output $outputs {
    set input_pin [[port_buffer $output] findITerm A]
    set net [$input_pin getNet]
    $input_pin disconnect
    remove_idle_buffers $net
  }

  # Cut the walk into chains
  set chains [llength $inputs]
  set count [llength $walk]
  set ordered {}
  set carry {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [concat $carry [lrange $walk $first $last]]
    set carry {}
    if {$chain < $chains - 1} {
      while {[first_stage [lindex $members end] $first_stages]} {
        set carry [linsert $carry 0 [lindex $members end]]
        set members [lrange $members 0 end-1]
      }
    } else {
      set index [expr {[llength $members] - 1}]
      while {$index >= 0 && [first_stage [lindex $members $index] $first_stages]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan: every flop of the chain to [lindex $outputs end] is a synchronizer's first stage"
      }
      set flop [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $flop]]
    }
    lappend ordered $members
  }

  # Link each chain from its input buffer to its output buffer
  set links 0
  foreach members $ordered input $inputs output $outputs {
    set net [[[port_buffer $input] findITerm Y] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_relink_[incr links]]
        $qn connect $net
      }
    }
    [[port_buffer $output] findITerm A] connect $net
    puts "flow: chain $input -> $output restitched along the $clock_port tree, [llength $members] flops"
  }
}
