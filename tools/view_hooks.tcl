# Timing view hooks

# Time gate inputs one by one
# The layout tool's timer times inputs of a gate that are tied to one net as switching
# together, and sign-off's timer times each on its own. The views must agree with sign-off,
# so the hand-off sessions time the inputs one by one. On the post-ECO top at SS this moved
# the view's minimum period on clk from 890.4 to 873.9 ps, against 874.0 ps at sign-off.
proc hook_timing_view {} {
  set_joint_inputs 0
}
