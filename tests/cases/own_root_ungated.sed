# =============================================================================
# own_root_ungated.sed : lane netlist with a register on the free clock
# =============================================================================

# The lane reset register moves from the root gate's output to the clock
# port. The clock gating check must fail:
#   sed -f tests/cases/own_root_ungated.sed build/fdeq_lane/place.v > build/own/cases/lane_root.v
#   make own-gating-fdeq_lane LANE_NETLIST=build/own/cases/lane_root.v
/\\reset_n_q\$_DFF_P_ /,/;$/ s/\.CLK([^)]*)/.CLK(clk)/
