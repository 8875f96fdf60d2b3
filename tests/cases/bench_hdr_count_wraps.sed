# =============================================================================
# bench_hdr_count_wraps.sed : header error count that wraps at 256
# =============================================================================

# The saturation guard is gone, so COUNT wraps to 0 at the 256th error and
# counts on from there. The headers run must fail at the read after the count
# case's last three errors:
#   sed -f tests/cases/bench_hdr_count_wraps.sed rtl/fdeq_ctl_core.sv > build/verif/cases/fdeq_ctl_core.sv
/if (hdr_err_count != 8'hff)/d
