# Failing input of the placement stage's spare cover
# Loads the top's placed database and runs the cover that follows legalisation on it,
# without saving anything: at the flow's own reach it must add no cluster, since the stage
# has already covered every register; at a reach of 28 um the registers at the east edge
# lie beyond every bin with rows, so the cover must stop the stage. The probe fails unless
# both hold.

source flow/rosehip/setup.tcl
load_stage place $sdc $macros

set added [cover_placed_registers $spare_reach $spare_placed_margin $spare_margin $spare_bin $place_density]
puts "probe: at $spare_reach um the cover added $added clusters"
if {$added != 0} {
  error "probe: the placed top still needed clusters at its own reach"
}
if {![catch {cover_placed_registers 28 $spare_placed_margin $spare_margin $spare_bin $place_density} message]} {
  error "probe: the cover did not stop at a reach of 28 um"
}
puts "probe: at 28 um the cover stopped the stage: $message"
puts "probe: SPARE COVER PROBE PASS"
