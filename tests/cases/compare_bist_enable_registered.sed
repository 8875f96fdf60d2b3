# =============================================================================
# compare_bist_enable_registered.sed : BIST gate enable through a register
# =============================================================================

# bist_active reaches the BIST controller's gate through a further
# register, so the controller leaves IDLE one cycle late and bist_done
# rises a cycle after release 2.0's. Case bist_done_cycle must fail:
#   make compare COMPARE_PATCH=tests/cases/compare_bist_enable_registered.sed
s/assign group_enable = bist_active || !rst_n/assign group_enable = bist_active_q || !rst_n/
/^  logic \[7:0\] address;$/a\
  logic bist_active_q;\
\
  always_ff @(posedge clk) begin\
    bist_active_q <= bist_active;\
  end
