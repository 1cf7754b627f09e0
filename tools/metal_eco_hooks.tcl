# Layout tool hooks of the metal-only ECO

# The stages of the flow keep their hooks. This file stays apart from layout_hooks.tcl,
# which every layout stage's stamp reads, so that the ECO's own checks change no stamp of
# release 1.2.
source tools/layout_hooks.tcl
rename hook_stage_end hook_flow_stage_end

# Checks at the end of the ECO's sessions
# The routing session holds every other net as special wires. The tool then judges their
# line ends and areas afresh (38,257 route violations on the release 1.2 top, none on a
# rerouted net) and reads held wires over cells as blocked layers, so that session is
# judged on its supply grid and routing, and by the ECO's own checks. The save session
# judges placement and routing on a fresh read of the spliced DEF.
proc hook_stage_end {stage} {
  switch $stage {
    metal_eco {check_run {power_grid routed}}
    metal_eco_save {check_run {placement power_grid routed}}
    default {hook_flow_stage_end $stage}
  }
}
