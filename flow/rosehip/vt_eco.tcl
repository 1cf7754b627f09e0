# Top threshold voltage ECO

source flow/rosehip/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed top as sign-off times it at SS
# The layout tool's own timer reads output paths against a reference register with clock
# reconvergence credit, and state-dependent arcs under case analysis, differently from
# sign-off's, so the swaps are judged in OpenROAD. Setup is judged here, at SS in the
# functional mode, and hold and the fast corner's limits in sessions of their own
# (vt_eco_check.tcl), because each corner chooses its own port reference register.
set vt_setup_corners {slow}
set vt_hold_corners {}
set macro_lefs [list $tile_views/rosehip_tile.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
vt_load_signoff slow func $::env(VT_FROZEN_DEF) $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF) $::env(VT_LIBERTY_SLOW) \
  $macro_lefs

# Keep the full and half adders
# After a swap, OpenROAD's incremental timing misreads the arc between the carry and sum
# outputs of these cells (18.3 ps for the 28.7 ps that a fresh load of the same layout
# reads), which hid 11 ps of lost setup slack.
set vt_fixed_masters {FAx1 HAxp5}

# Margins
# Setup keeps the flow's setup margin. Raising a threshold only slows a data path, so hold
# is judged after the swaps. Fresh sessions check both margins on the swapped layout
# (vt_eco_check.tcl).
set vt_setup_margin $setup_margin
set vt_hold_margin $hold_margin
file delete $build/vt_eco.summary
vt_check_margins start $vt_setup_margin $vt_hold_margin
vt_report start

# Swap to higher thresholds
vt_swap $vt_setup_margin $vt_hold_margin 0
vt_check_margins final $vt_setup_margin $vt_hold_margin
vt_report final
write_def $build/vt_swapped.def
