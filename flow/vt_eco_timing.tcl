# ECO timing by path group

source flow/$::env(VT_DESIGN)/setup.tcl
source flow/vt_eco.tcl

# Load a routed layout at one corner and mode, as the ECO does
# VT_JUDGED names the DEF that the run judged, where VT_DEF keeps its wires.
set corner $::env(VT_CORNER)
set mode $::env(VT_MODE)
set judged [expr {[info exists ::env(VT_JUDGED)] ? $::env(VT_JUDGED) : $::env(VT_DEF)}]
vt_load_signoff $corner $mode $::env(VT_DEF) $::env(VT_RUN) $judged $::env(VT_LIBERTY) [vt_macro_lefs]

# Write the worst slack of each path group
set side [expr {$corner eq "slow" ? "max" : "min"}]
vt_group_slacks $side $corner $build/groups_${mode}_$corner.tsv
