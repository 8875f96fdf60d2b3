# =============================================================================
# bench_clamp_flag_early.sed : inversion with W22's clamp flag taken early
# =============================================================================

# With three multipliers the clamp flag of W22 is loaded on every cycle but
# its own, as sign-off's mutant of the age[11] condition does, so it holds
# the flag of W12. The headers run must fail on STATUS.SATURATED after the
# W22 case:
#   sed -f tests/cases/bench_clamp_flag_early.sed rtl/fdeq_inv.sv > build/verif/cases/fdeq_inv.sv
312d
313a\
      if (!age[11])\
        coef_clamped[3] <= clamped[1];
