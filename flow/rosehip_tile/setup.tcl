# Tile settings

source flow/common.tcl

set design rosehip_tile
set sdc constraints/rosehip_tile.sdc

# Floorplan
# The tile is as tall as the strip allows. Its width was sized from the cell area of the
# first synthesis at 58% utilisation and is held since the RTL freeze, because the top's
# outline is built around it. The floorplan prints the utilisation that it gives.
set target_utilisation 0.58
set core_rows 456
set core_sites 1126
set core_margin 0.54
set tap_distance 25

# Pins face the centre on the inner edge, which is the east edge at R0.
set pin_edge right
set pin_layer M4

# Routing
set min_layer M2
set max_layer M5

# Placement
set place_density 0.66

# Spares
# Every register lies within 20 um of a complete cluster, aimed 2.5 um closer to leave
# room for legalisation and repair. The clusters take 0.75% of the standard-cell area,
# in bins of 4 um. After legalisation every register must lie within 19 um, or clusters
# are added.
set spare_reach 20
set spare_margin 2.5
set spare_placed_margin 1
set spare_share 0.0075
set spare_bin 4

# Clock tree
# Clock wires run on M4 and M5, and are estimated at M5's resistance, far below the
# platform's default for clock nets.
set clock_min_layer M4
set clock_max_layer M5
set clock_skew 20
set hold_margin 6
# The tree takes SLVT buffers, which shorten the insertion delay that the top must match.
# Leaf clusters stay at 20 flops and buffers at BUFx12f, because a BUFx16f leaf at the
# east edge, beyond the last VDD strap, dropped VDD by 1.007%.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
# Setup repair aims past zero, to leave room for the difference between the layout
# tool's extraction and sign-off's.
set setup_margin 10
