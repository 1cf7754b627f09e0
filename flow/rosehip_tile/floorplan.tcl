# Tile floorplan

source flow/rosehip_tile/setup.tcl

read_views
read_verilog $build/synth.v
link_design $design
read_constraints $sdc

# Size the core
# Each flop is counted at the area of the scan flop that replaces it, so that the
# utilisation target holds for the scan netlist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "flow: cell area %.1f um2 with scan flops, core %.3f x %.3f um, utilisation %.1f %% (%d sites at %.0f %%)" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / $core_width / $core_height}] \
  [expr {int(ceil($cell_area / $target_utilisation / $core_height / $site_width))}] [expr {100.0 * $target_utilisation}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Replace flops by scan flops
swap_scan_flops scan_en

# Place taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the power grid
source flow/rosehip_tile/power.tcl

# Place pins
# Every pin is on the inner edge. From the south end: test ports, the broadcast, clock and
# reset at the middle, then costs and candidates, whose dispatcher and collector sit in the
# north half of the centre.
set die_height [expr {$core_height + 2 * $core_margin}]
set pin_groups {
  {scan_* test_mode}      0.02 0.08
  {bcast_*}               0.10 0.47
  {clk rst_n}             0.48 0.52
  {cost_*}                0.54 0.62
  {cand_*}                0.64 0.98
}
foreach {patterns low high} $pin_groups {
  set names [lmap port [get_ports $patterns] {get_full_name $port}]
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.2f-%.2f" $pin_edge [expr {$low * $die_height}] [expr {$high * $die_height}]]
}
place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 1

save_stage floorplan
report_stage floorplan
