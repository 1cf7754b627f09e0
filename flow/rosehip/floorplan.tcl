# Top floorplan

source flow/rosehip/setup.tcl

read_views $macros
read_verilog $build/synth.v
link_design $design
read_constraints $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the tiles' chains
# Tile t's four chains must run straight between ports scan_in[4t+3:4t] and scan_out[4t+3:4t].
# This is checked on the netlist as read, before placement buffers the long port nets.
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rosehip_tile"} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    error "scan: unexpected tile [$inst getName]"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $tile + $chain}]
    foreach direction {in out} {
      set pin_net [[$inst findITerm "scan_${direction}\[$chain\]"] getNet]
      set port_net [[$block findBTerm "scan_${direction}\[$bit\]"] getNet]
      if {$pin_net eq "NULL" || $pin_net ne $port_net} {
        error "scan: [$inst getName] scan_${direction}\[$chain\] is not on port scan_${direction}\[$bit\]"
      }
    }
  }
  incr tile_count
}
puts "flow: chains of $tile_count tiles run straight to their ports"

# Find the macros by their masters
# Tiles, window banks and original banks are keyed by the indices in their instance names,
# whose brackets the database keeps escaped.
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> first second]} {
      error "floorplan: unexpected instance [$inst getName] of $master_name"
    }
    dict set found [string trim "$first $second"] $inst
  }
  return $found
}
set tiles [macros_of rosehip_tile {g_tile\\?\[(\d+)\\?\]()}]
set banks [macros_of fakeram_256x128 {g_set\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]}]
set originals [macros_of fakeram7_64x256 {g_set\\?\[(\d+)\\?\]()}]
if {[dict size $tiles] != 8 || [dict size $banks] != 8 || [dict size $originals] != 2} {
  error "floorplan: expected 8 tiles, 8 window banks and 2 original banks"
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [dict get $tiles 0]] tile_width tile_height
lassign [master_size [dict get $banks {0 0}]] bank_width bank_height
lassign [master_size [dict get $originals 0]] original_width original_height

# Size the die
# Four tiles and three channels on each side of the centre. The centre holds set A, the
# feeder column, the stacked original banks and set B, with a tile channel at each end. Each
# set is two mirrored pairs of banks, and each pair shares one pin channel. With the tile's
# abstract at 61.884 x 124.2 um the centre is 2 x 10 + 2 x (2 x (2 x 16.72 + 10) + 2) + 10 +
# 33.25 + 4 = 245.0 um, and the die 14 + 2 x (4 x 61.884 + 3 x 10) + 245.0 + 1.08 = 815.2 um
# by 124.2 + 2 x 3.504 = 131.2 um, an aspect ratio of 6.2.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set set_width [expr {2 * $pair_width + $bank_gap}]
set side_width [expr {4 * $tile_width + 3 * $tile_channel}]
set centre_width [expr {2 * $tile_channel + 2 * $set_width + $feeder_column + $original_width + $original_gap}]
set die_height [expr {ceil(($tile_height + 2 * $macro_bottom) / 0.27) * 0.27}]
set die_width [expr {ceil(($west_column + 2 * $side_width + $centre_width + $east_margin) / 0.054) * 0.054}]
puts [format "flow: tile %.3f x %.3f um, centre %.2f um, die %.3f x %.3f um, aspect %.2f" \
  $tile_width $tile_height $centre_width $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros
# West tiles stand at R0 and east tiles at MY, so that every tile's pins face the centre.
# In each pair of banks the west one is mirrored, so both pin edges face the shared channel.
# The original banks are stacked with their pins toward the feeder column on their west.
proc snap {value} {
  global macro_pitch
  expr {round($value / $macro_pitch) * $macro_pitch}
}
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set x $west_column
for {set tile 0} {$tile < 4} {incr tile} {
  put [dict get $tiles $tile] $x $macro_bottom R0
  set x [expr {$x + $tile_width + $tile_channel}]
}
set centre_start [expr {$x - $tile_channel}]
set centre_end [expr {$centre_start + $centre_width}]

set x [expr {$centre_start + $tile_channel}]
foreach set {0 1} {
  foreach {west east} {0 1 2 3} {
    put [dict get $banks "$set $west"] $x $macro_bottom MY
    put [dict get $banks "$set $east"] [expr {$x + $bank_width + $bank_channel}] $macro_bottom R0
    set x [expr {$x + $pair_width + $bank_gap}]
  }
  if {$set == 0} {
    set x [expr {$x - $bank_gap + $feeder_column}]
    set feeder_start [expr {$x - $feeder_column}]
    put [dict get $originals 0] $x $macro_bottom R0
    put [dict get $originals 1] $x [expr {$macro_bottom + $original_height + $original_stack_gap}] R0
    set x [expr {$x + $original_width + $original_gap}]
  }
}

set x $centre_end
for {set tile 4} {$tile < 8} {incr tile} {
  put [dict get $tiles $tile] $x $macro_bottom MY
  set x [expr {$x + $tile_width + $tile_channel}]
}

# Replace flops by scan flops
swap_scan_flops scan_en

# Fence the registers that drive or take the long wires
# Each broadcast copy stands at its own end of the centre, above the outer pair of banks,
# so that it reaches its four tiles in one cycle as planned. The result collector, which
# takes every tile's cost, stands above the feeder column. Each fence is as wide as its
# members need at the fence density, and spans the rows above the banks.
proc fence {name pattern x_anchor side} {
  global dbu fence_bottom fence_top fence_density
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {![llength $members]} {
    error "floorplan: fence $name holds no instance"
  }
  set width [expr {$area / $fence_density / ($fence_top - $fence_bottom)}]
  switch $side {
    west {set x_low $x_anchor}
    east {set x_low [expr {$x_anchor - $width}]}
    middle {set x_low [expr {$x_anchor - $width / 2}]}
  }
  set x_high [expr {$x_low + $width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($fence_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "flow: fence %s holds %d instances, %.1f um2, in %.1f-%.1f x %.1f-%.1f um" \
    $name [llength $members] $area $x_low $x_high $fence_bottom $fence_top]
}
set fence_bottom [expr {$macro_bottom + $bank_height + $macro_halo_y}]
set fence_top [expr {$die_height - $core_margin}]
fence broadcast_west {^u_feeder\.g_copy\\?\[0\\?\]\.} [expr {$centre_start + $tile_channel}] west
fence broadcast_east {^u_feeder\.g_copy\\?\[1\\?\]\.} [expr {$centre_end - $tile_channel}] east
fence collector {^u_result_collector\.} [expr {$feeder_start + $feeder_column / 2}] middle

# Place taps
# The vertical halo removes the rows above and below the tiles, which are too thin for logic.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep logic out of the macro channels
# Partial blockages hold the channels between tiles and the banks' pin channels to a low
# density, so that global placement does not fill them with logic but can still put the
# repeaters of the long wires there, as the plan has it. Repair adds its buffers freely.
proc keep_clear {x_low x_high} {
  global dbu die_height channel_density
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x_low * $dbu)}] 0 \
    [expr {round($x_high * $dbu)}] [expr {round($die_height * $dbu)}]]
  $blockage setMaxDensity $channel_density
}
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  set x_low [expr {double([$box xMin]) / $dbu}]
  set x_high [expr {double([$box xMax]) / $dbu}]
  if {$x_low > $west_column + 1} {
    keep_clear [expr {$x_low - $tile_channel}] $x_low
  }
  if {$x_high < $die_width - $east_margin - 1} {
    keep_clear $x_high [expr {$x_high + $tile_channel}]
  }
}
foreach set {0 1} {
  foreach west {0 2} {
    set box [[dict get $banks "$set $west"] getBBox]
    set x_low [expr {double([$box xMax]) / $dbu}]
    keep_clear $x_low [expr {$x_low + $bank_channel}]
  }
}

# Build the power grid
source flow/rosehip/power.tcl

# Place pins
# Command and result pins stand on the north edge above the dispatcher, fetch pins on the
# south edge below the banks, and clocks, resets, AHB-Lite and test pins on the west edge.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set centre_region [format "%.2f-%.2f" [expr {$centre_start + $tile_channel}] [expr {$centre_end - $tile_channel}]]
set_io_pin_constraint -pin_names [port_names {cmd_* res_*}] -region top:$centre_region
set_io_pin_constraint -pin_names [port_names {fetch_*}] -region bottom:$centre_region
set_io_pin_constraint -pin_names [port_names {clk rst_n h* scan_* test_mode}] -region left:*
place_pins -hor_layers [lindex $edge_pin_layers 0] -ver_layers [lindex $edge_pin_layers 1] -corner_avoidance 2

save_stage floorplan
check_design floorplan {supplies macros}
report_stage floorplan
