# Layout tool hooks of the metal-only ECO

# The stages of the flow keep their hooks. This file stays apart from layout_hooks.tcl,
# which every layout stage's stamp reads, so that the ECO's own checks change no stamp of
# release 1.2.
source tools/layout_hooks.tcl
rename hook_stage_end hook_flow_stage_end

# Checks at the end of the ECO's sessions
# The routing session holds every other net as special wires, which the tool reads over
# cells as blocked layers, so it is judged on its supply grid and routing. The save
# session judges placement and routing on a fresh read of the spliced DEF.
proc hook_stage_end {stage} {
  switch $stage {
    metal_eco {check_run {power_grid routed route_violations}}
    metal_eco_save {check_run {placement power_grid routed}}
    default {hook_flow_stage_end $stage}
  }
}
