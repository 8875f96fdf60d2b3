# =============================================================================
# compare_bist_short_reset.sed : BIST controller gate closed to a reset
# =============================================================================

# The reset term is left out of the controller's gate enable. Outside BIST
# the gate is then closed, and a core reset does not clear the BIST register.
# Case reset_one_cycle_bist_read must fail:
#   make -f scripts/compare.mk compare COMPARE_PATCH=tests/cases/compare_bist_short_reset.sed
s/assign group_enable = bist_active || !rst_n || state != STATE_IDLE/assign group_enable = bist_active || state != STATE_IDLE/
