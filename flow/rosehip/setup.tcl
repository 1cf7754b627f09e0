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
# The stacked original banks are blocked to their edges on M4, so they stand two M4
# pitches apart for the wide-metal spacing of 0.072 um, too little for a row between.
set original_stack_gap 0.096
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

# Spares
# Every register of the top's own logic lies within 40 um of a complete cluster, aimed
# 5 um closer. The clusters take 0.75% of the standard-cell area, in bins of 5 um, half
# the width of a channel between tiles. After legalisation every register must lie within
# 39 um, or clusters are added.
set spare_reach 40
set spare_margin 5
set spare_placed_margin 1
set spare_share 0.0075
set spare_bin 5

# Clock tree
# The trunk runs along the strip on M6 and M7, over the tiles, and the branches drop to
# M4 and M5 between the macros. Clock wires are estimated at the resistance of M6 and M7.
set clock_min_layer M4
set clock_max_layer M7
set clock_skew 30
set hold_margin 5
# Trunk and branches use the strongest SLVT buffers, spaced about two tiles apart on M6 and
# M7, to shorten the insertion that the far tiles set for the whole tree.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_buffer_distance 150
# Each SRAM is clocked at least this much ahead of its registers on the global routes
set sram_clock_lead 10
# Scan chains never end on these synchronizer first stages
# Each pattern is braced as a list element, so that its escaped brackets reach the match.
set synchronizer_first_stages [list {u_config_copy.request_sync\[0\]*} {u_config_copy.acknowledge_sync\[0\]*} \
  {u_status_sync.first_stage*}]
# Setup repair aims past zero, to leave room for the difference between the layout
# tool's extraction and sign-off's.
set setup_margin 15

source flow/rosehip/clock_report.tcl
source flow/rosehip/sram_clock.tcl
