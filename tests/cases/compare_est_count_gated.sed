# =============================================================================
# compare_est_count_gated.sed : retrain bus gate closed to retrain_start
# =============================================================================

# retrain_start is left out of the retrain bus gate enable, so est_count is
# not cleared when a retrain starts. A retrain cut after a few bins then
# leaves the next one writing its coefficients to the wrong bins. Case
# reset_mid_retrain must fail:
#   make -f scripts/compare.mk compare COMPARE_PATCH=tests/cases/compare_est_count_gated.sed
/assign group_enable = |est_valid/,/;$/ s/retrain_start || //
