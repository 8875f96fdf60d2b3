# =============================================================================
# bench_w22_crosstalk.sed : W22 case with crosstalk into the weak polarization
# =============================================================================

# The channel keeps its random rotation, so W21 clamps beside W22. The
# bench's check of the case must fail:
#   sed -f tests/cases/bench_w22_crosstalk.sed tb/fdeq_tb.sv > build/verif/cases/fdeq_tb.sv
/stimulus.channel_theta\[22\]/d
