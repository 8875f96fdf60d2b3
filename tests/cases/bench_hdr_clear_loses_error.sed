# =============================================================================
# bench_hdr_clear_loses_error.sed : HDR_ERR_INFO clear that wins over an error
# =============================================================================

# A write of 1 to STATUS bit 0 clears the capture even in the cycle of a new
# header error, while STATUS.HDR_ERR stays set, so the register reads VALID
# with a zero COUNT. The collide run must fail in the sweep of a clear
# against a new capture:
#   sed -f tests/cases/bench_hdr_clear_loses_error.sed rtl/fdeq_ctl_core.sv > build/verif/cases/fdeq_ctl_core.sv
/end else if (header_error && hdr_err_first) begin/i\
    end else if (hdr_err_clear) begin\
      hdr_err_onu   <= '0;\
      hdr_err_count <= '0;
