# =============================================================================
# compare_merge_egress_kept.sed : merge gate closed after the last bin
# =============================================================================

# fdo_valid is left out of the merge gate enable, so the egress port
# registers miss the cycle that clears them after the last valid bin, and
# its tags and data stay at the ports. Every case with traffic must fail:
#   make -f scripts/compare.mk compare COMPARE_PATCH=tests/cases/compare_merge_egress_kept.sed
s/second_valid || fdo_valid || !merge_rst_n/second_valid || !merge_rst_n/
