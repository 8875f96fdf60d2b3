# =============================================================================
# fdeq_grade.sdc : core clock and port budgets of each speed grade
# =============================================================================

# FDEQ_GRADE names the grade by its core clock in MHz. The layout is built
# for the 1250 grade and signed off at both. The budget of the 1062 grade is
# 612 ps, since 65% of 941 ps is 611.65 ps and the specification holds 612.
set grade 1250
if {[info exists ::env(FDEQ_GRADE)]} {
  set grade $::env(FDEQ_GRADE)
}

#            core period   frequency-domain budget
switch -- $grade {
  1062 {
    set core_period 941
    set fd_budget   612
  }
  1250 {
    set core_period 800
    set fd_budget   520
  }
  default {
    error "fdeq_grade.sdc: no speed grade $grade"
  }
}
