# Top settings

source flow/common.tcl

set design rosehip
set sdc constraints/rosehip.sdc

# Macro views
# The SRAMs have one typical view, used at both corners and derated in the constraints.
set tile_views $::env(TILE_VIEWS)
set macros [list \
  [list $tile_views/rosehip_tile_slow.lib $tile_views/rosehip_tile_fast.lib $tile_views/rosehip_tile.lef] \
  [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x128.lib $platform/lef/fakeram_256x128.lef] \
  [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram7_64x256.lib $platform/lef/fakeram7_64x256.lef]]

# Floorplan
# Widths along the strip, west to east, in um. Macros stand on the M4 track pitch, so that
# their M4 pins meet the top's tracks.
set west_column 14.0
set tile_channel 10.0
set bank_channel 10.0
set bank_gap 2.0
set feeder_column 10.0
set original_gap 4.0
set east_margin 1.08
set macro_bottom 3.504
set macro_pitch 0.048
set core_margin 0.54
set macro_halo_x 1.08
set macro_halo_y [expr {$macro_bottom + 0.1}]
set tap_distance 25
set fence_density 0.5
set channel_density 30

# Pins
set edge_pin_layers {M4 M5}

# Routing
# Signals stay on M2 to M7, and M8 and M9 carry the power mesh alone.
set min_layer M2
set max_layer M7

# Placement
set place_density 0.60
