# Layout tool hooks

# Checks at the end of each stage
# Under --no-guess the run ends with these of the tool's own checks. A floorplan has open
# scan inputs and no placement yet, so it is judged by its power grid alone. Cells of a
# global placement stand off the rows, so their rails are judged after legalisation. Limits
# wait for the clock tree, because an unbuffered clock breaks pulse width at every flop.
proc hook_stage_end {stage} {
  switch -glob $stage {
    floorplan {check_run power_grid}
    global_place {check_run {clocked timed}}
    default {check_run {placement power_grid clocked timed}}
  }
}
