# Tile threshold voltage ECO

source flow/rosehip_tile/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed tile as sign-off times it at SS
# The layout tool's own extraction read the tile's setup slack 4 to 7 ps below sign-off's,
# so the swaps are judged in OpenROAD on the frozen tile run's parasitics, as at the top.
# Setup is judged here, at SS in the functional mode, and hold and the fast corner's
# limits in sessions of their own (vt_eco_check.tcl).
set vt_setup_corners {slow}
set vt_hold_corners {}
vt_load_signoff slow func $::env(VT_FROZEN_DEF) $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF) $::env(VT_LIBERTY_SLOW) {}

# Keep the full adders
# OpenROAD's incremental timing misreads the arc between a swapped full adder's outputs,
# as found at the top.
set vt_fixed_masters {FAx1 HAxp5}

# Margins
# Setup keeps the flow's setup margin, and hold the flow's hold margin, which covers the 4
# to 6 ps that hold inside a tile loses in flat timing. Raising a threshold only slows a
# data path, so hold is judged after the swaps, on a fresh load of the swapped tile.
set vt_setup_margin $setup_margin
set vt_hold_margin $hold_margin
file delete $build/vt_eco.summary
vt_check_margins start $vt_setup_margin $vt_hold_margin
vt_report start

# Swap to higher thresholds
# The port cones keep their flavour, because the top times them through the tile's views.
vt_swap $vt_setup_margin $vt_hold_margin 1
vt_check_margins final $vt_setup_margin $vt_hold_margin
vt_report final
write_def $build/vt_swapped.def
