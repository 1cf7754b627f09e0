# Layout tool hooks

# Checks at the end of each stage
# Under --no-guess the run ends with these of the tool's own checks. A floorplan has open
# scan inputs and no placement yet, so it is judged by its power grid alone. Cells of a
# global placement stand off the rows, so their rails are judged after legalisation. Limits
# wait for the clock tree, because an unbuffered clock breaks pulse width at every flop.
# Routing is judged from the routed stage on, and setup, hold and limits on the final
# layout, which the ECO has repaired.
proc hook_stage_end {stage} {
  switch -glob $stage {
    floorplan {check_run power_grid}
    global_place {check_run {clocked timed}}
    global_route* {check_run {placement power_grid clocked timed}}
    route {check_run {placement power_grid clocked timed routed route_violations}}
    final {check_run {placement power_grid clocked timed routed route_violations setup hold limits}}
    default {check_run {placement power_grid clocked timed}}
  }
}

# Settings once the constraints are read
# Repair would also buffer nets against crosstalk from their neighbours, which no limit
# of the project asks for. At the top that took about 8,000 cells in placement, so it is
# turned off at every level. Port buffers are kept through later repairs, which would
# otherwise remove those that do not pay for themselves in timing.
proc hook_after_constraints {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}
