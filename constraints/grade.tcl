# Compute clock speed grades

# Release 2.0 is signed off at both grades on one layout. Sign-off names the grade in each
# mode's variables, and make sets it for the layout flow, so that the constraints, the
# bounds derived from the period and the bench all take the same figure.
set grade_periods [dict create 1200 833 1125 889]
if {![info exists ::env(GRADE)]} {
  error "GRADE is not set: give 1200 or 1125"
}
if {![dict exists $grade_periods $::env(GRADE)]} {
  error "GRADE $::env(GRADE) is not a speed grade: give 1200 or 1125"
}
set func_period [dict get $grade_periods $::env(GRADE)]
