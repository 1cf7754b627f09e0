# Metal-only ECO of the top

source flow/rosehip/setup.tcl

set start_def $::env(METAL_ECO_START)
set patch_file $::env(METAL_ECO_PATCH)
set started [clock seconds]

# Net of a patch name, or NULL
# DEF escapes the brackets of bus bits, and a patch may name either form.
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Location of a pin in um
proc pin_location {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$term getObjectType] eq "dbBTerm"} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
    lassign [$term getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Mean location of a list of pins
proc mean_location {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [pin_location $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
}

proc net_pins {net} {
  concat [$net getITerms] [$net getBTerms]
}

# Read the routed top from its DEF, with its views and constraints
# The routing below needs a session from DEF, because held nets become special nets.
set ::clock_tree_built 1
read_views $macros
read_def $start_def
read_constraints $sdc
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch
# One cell a statement: master, instance and named connections. A name that is no
# instance yet is a new gate, and an existing instance has the listed pins moved.
set handle [open $patch_file]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
set gates {}
set gate_master [dict create]
set gate_pins [dict create]
set moves {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master_name name body]} {
    error "metal eco: unread patch statement: $statement"
  }
  set name [string trimleft $name \\]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "metal eco: $name has an unknown master $master_name"
  }
  set pins [dict create]
  foreach {- pin value} [regexp -all -inline {\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "metal eco: $master_name has no pin $pin ($name)"
    }
    if {$value eq ""} {
      error "metal eco: $name pin $pin is left open"
    }
    dict set pins $pin [string trimleft $value \\]
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    if {[[$inst getMaster] getName] ne $master_name} {
      error "metal eco: $name is a [[$inst getMaster] getName], not a $master_name"
    }
    lappend moves $inst $pins
    continue
  }
  # A new gate names every signal pin of its master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins [$mterm getName]]} {
      error "metal eco: $name leaves pin [$mterm getName] of $master_name unnamed"
    }
  }
  if {[dict exists $gate_pins $name]} {
    error "metal eco: $name is placed twice"
  }
  lappend gates $name
  dict set gate_master $name $master_name
  dict set gate_pins $name $pins
}
puts "metal eco: [llength $gates] new gates and [expr {[llength $moves] / 2}] moved cells in $patch_file"

# List the free spares by master
# A spare is free while every input is on a tie net of its own cluster and no output is
# connected.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set tied [expr {$tied && $net ne "NULL" && [$net getName] in [list spare_${cluster}_lo spare_${cluster}_hi]}]
    } elseif {$net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    set box [$inst getBBox]
    dict lappend free [[$inst getMaster] getName] [list $inst $cluster \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}


# Take the nearest free spare of a master
proc choose_spare {name master_name target} {
  global free choice table
  lassign $target x y
  if {![dict exists $free $master_name] || ![llength [dict get $free $master_name]]} {
    error "metal eco: no free spare $master_name is left for $name"
  }
  set best -1
  set best_distance 1e12
  set index 0
  foreach spare [dict get $free $master_name] {
    lassign $spare inst cluster spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex [dict get $free $master_name] $best] inst cluster spare_x spare_y
  dict set free $master_name [lreplace [dict get $free $master_name] $best $best]
  dict set choice $name [list $inst $cluster $spare_x $spare_y]
  lappend table [list $name $master_name [$inst getName] $cluster [format %.2f $best_distance]]
  puts [format "metal eco: %-24s %-22s %-20s %-4s %7.2f um" $name $master_name [$inst getName] $cluster $best_distance]
}

# Place the gates that touch existing nets
# Each aims at the mean of the pins of the existing nets that it names, in patch order.
set later {}
foreach name $gates {
  set terms {}
  dict for {pin value} [dict get $gate_pins $name] {
    if {$value in {1'b0 1'b1}} continue
    set net [patch_net $value]
    if {$net ne "NULL"} {
      lappend terms {*}[net_pins $net]
    }
  }
  if {[llength $terms]} {
    choose_spare $name [dict get $gate_master $name] [mean_location $terms]
  } else {
    lappend later $name
  }
}

# Place the gates on new nets only
# Each aims at the mean of its placed neighbours on those nets: the spares already
# chosen and the existing cells whose pins the patch moves there.
while {[llength $later]} {
  set still {}
  foreach name $later {
    set points {}
    dict for {pin value} [dict get $gate_pins $name] {
      if {$value in {1'b0 1'b1}} continue
      foreach other $gates {
        if {$other eq $name || ![dict exists $choice $other]} continue
        if {$value in [dict values [dict get $gate_pins $other]]} {
          lappend points [lrange [dict get $choice $other] 2 3]
        }
      }
      foreach {inst pins} $moves {
        dict for {moved_pin moved_value} $pins {
          if {$moved_value eq $value} {
            lappend points [pin_location [$inst findITerm $moved_pin]]
          }
        }
      }
    }
    if {![llength $points]} {
      lappend still $name
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    choose_spare $name [dict get $gate_master $name] \
      [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  if {[llength $still] == [llength $later]} {
    error "metal eco: [join $still {, }] join no existing net and no placed gate"
  }
  set later $still
}

# Write the choices
set handle [open $build/metal_eco.spares.tsv w]
puts $handle "patch_instance\tmaster\tspare\tcluster\tdistance_um"
foreach row $table {
  puts $handle [join $row \t]
}
close $handle

# Connect the spares and move the pins
# Each pin leaves its old net, a spare's input its tie, and goes to the named net, which
# is created if it is new. A constant is the chosen spare's own cluster tie.
set changed [dict create]
set new_nets {}
proc connect_pin {iterm value cluster} {
  global changed new_nets
  set block [ord::get_db_block]
  if {$value eq "1'b0" || $value eq "1'b1"} {
    if {$cluster eq ""} {
      error "metal eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no spare pin and cannot take a constant"
    }
    set net [$block findNet spare_${cluster}_[expr {$value eq "1'b1" ? "hi" : "lo"}]]
  } else {
    set net [patch_net $value]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $value]
      lappend new_nets $value
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}
foreach name $gates {
  lassign [dict get $choice $name] inst cluster
  dict for {pin value} [dict get $gate_pins $name] {
    connect_pin [$inst findITerm $pin] $value $cluster
  }
}
foreach {inst pins} $moves {
  dict for {pin value} $pins {
    connect_pin [$inst findITerm $pin] $value ""
  }
}

# Check the drivers of the changed nets
# A new net must have exactly one driver, and no changed net more than one.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  if {$drivers > 1 || ($drivers == 0 && $name in $new_nets)} {
    error "metal eco: net $name has $drivers drivers after the patch"
  }
  if {[llength [net_pins $net]] < 2} {
    puts "metal eco: warning, net $name has [llength [net_pins $net]] pin after the patch"
  }
}
set changed [lsort [dict keys $changed]]
set handle [open $build/metal_eco.nets w]
puts $handle [join $changed \n]
close $handle
puts "metal eco: [llength $changed] nets change pins ([llength $new_nets] new)"

# Hold every other wire
# Each routed net that keeps its pins becomes a special net with its wires and vias as
# special shapes, so that the router sees them as fixed and routes the changed nets
# alone. The router moves regular neighbours and ignores a FIXED wire type.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Add the held nets' rectangle patches
# The wire path iterator leaves out the patches that fill a wire to its minimum area,
# so they come from the start DEF. Without them the router counted 38,000 violations on
# the held wires and passed a new wire too near a patch that it did not see.
exec python3 flow/metal_eco_def.py patches --start $start_def --out $build/metal_eco.patches >@ stdout 2>@ stderr
set handle [open $build/metal_eco.patches]
set patches 0
while {[gets $handle line] >= 0} {
  lassign [split $line] name layer x1 y1 x2 y2
  if {$name in $changed} continue
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $handle
puts "metal eco: $held nets held with $shapes shapes and $patches patches, [expr {[clock seconds] - $started}] s"

# Route the changed nets on M2 to M5
set_routing_layers -signal M2-M5
global_route -congestion_report_file $build/metal_eco.congestion.rpt -verbose
file delete $build/metal_eco.drc.rpt
detailed_route -output_drc $build/metal_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
puts "metal eco: routed, [expr {[clock seconds] - $started}] s"
write_def $build/metal_eco.routed.def

# Splice the new routes into the start DEF and check the result
exec python3 flow/metal_eco_def.py splice --start $start_def --routed $build/metal_eco.routed.def \
  --nets $build/metal_eco.nets --out $build/final.def >@ stdout 2>@ stderr
exec python3 flow/metal_eco_def.py check --start $start_def --final $build/final.def --patch $patch_file \
  --spares $build/metal_eco.spares.tsv --nets $build/metal_eco.nets --drc $build/metal_eco.drc.rpt \
  --lef $platform/lef/asap7_tech_1x_201209.lef >@ stdout 2>@ stderr
puts "metal eco: done, [expr {[clock seconds] - $started}] s"
run_hook stage_end metal_eco
