# Top ECO hold check

source flow/rosehip/setup.tcl
source flow/vt_eco.tcl

# Load the swapped top at FF in one mode
# The swaps move no wire, so the frozen run's parasitics hold.
set vt_setup_corners {}
set vt_hold_corners {fast}
set mode $::env(VT_MODE)
set macro_lefs [list $tile_views/rosehip_tile.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
vt_load_signoff fast $mode $build/vt_swapped.def $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF) \
  $::env(VT_LIBERTY_FAST) $macro_lefs

# Check hold and the limits
vt_check_margins hold_$mode $setup_margin $hold_margin
