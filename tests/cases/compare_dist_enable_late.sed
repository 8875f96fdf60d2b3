# =============================================================================
# compare_dist_enable_late.sed : distribution gate opened a cycle late
# =============================================================================

# port_valid is left out of the distribution's gate enable, so the gate
# first passes the edge after stage 1 should have loaded, as an enable
# registered from port_valid would. The first slot of every burst is lost.
# Every case with traffic must fail:
#   make compare COMPARE_PATCH=tests/cases/compare_dist_enable_late.sed
s/assign group_enable = port_valid || |stage_valid/assign group_enable = |stage_valid/
