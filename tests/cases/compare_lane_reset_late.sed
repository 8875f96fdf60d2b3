# =============================================================================
# compare_lane_reset_late.sed : lane reset registered once more
# =============================================================================

# For lanes whose registers clear on rst_n directly. Their reset passes
# through one more register, so a lane clears one edge after the top, and a
# one-cycle core reset in mid-retrain lets an estimate write and a
# coefficient write land after it, as in release 2.1. Case reset_sweep must
# fail:
#   make compare-reset_sweep COMPARE_PATCH=tests/cases/compare_lane_reset_late.sed
/^module fdeq_lane$/,/^endmodule$/ {
  /^);$/a\
\
  logic reset_late_n;\
\
  always_ff @(posedge clk) begin\
    reset_late_n <= rst_n;\
  end
  s/^\(    \.reset_n *\)(rst_n)/\1(reset_late_n)/
}
