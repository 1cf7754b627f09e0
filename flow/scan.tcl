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
      if {[string match SDFH* [[$inst getMaster] getName]]} {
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
