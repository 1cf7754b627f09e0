# ECO margin check

source flow/$::env(VT_DESIGN)/setup.tcl
source flow/vt_eco.tcl

# Load the swapped layout afresh at one corner in one mode
# The swaps move no wire, so the frozen run's parasitics hold. SS judges setup and FF hold,
# each with the limits at that corner.
lassign [split $::env(VT_CHECK) _] mode corner
set vt_setup_corners [expr {$corner eq "slow" ? "slow" : ""}]
set vt_hold_corners [expr {$corner eq "fast" ? "fast" : ""}]
set liberty [expr {$corner eq "slow" ? $::env(VT_LIBERTY_SLOW) : $::env(VT_LIBERTY_FAST)}]
vt_load_signoff $corner $mode $build/vt_swapped.def $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF) $liberty \
  [vt_macro_lefs]

# Check the margins and the limits
vt_check_margins check_${mode}_$corner $setup_margin $hold_margin
