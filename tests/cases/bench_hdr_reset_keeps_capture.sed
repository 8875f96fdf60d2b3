# =============================================================================
# bench_hdr_reset_keeps_capture.sed : HDR_ERR_INFO fields kept by a core reset
# =============================================================================

# The capture's ONU and COUNT lose their reset, so after a core reset the
# register shows the old fields beside a clear VALID bit. The reset_core run
# must fail at the first read of the register after a reset:
#   sed -f tests/cases/bench_hdr_reset_keeps_capture.sed rtl/fdeq_ctl_core.sv > build/verif/cases/fdeq_ctl_core.sv
/logic \[7:0\] hdr_err_count;/,/end else if (header_error && hdr_err_first) begin/{
  /hdr_err_onu   <= '0;/d
  /hdr_err_count <= '0;/d
}
