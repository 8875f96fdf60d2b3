# =============================================================================
# compare_dist_stage_late.sed : distribution stage 2 loading a cycle late
# =============================================================================

# The lane pin registers take their enable from lane_valid in place of
# stage_valid, so every bin reaches its lane with the tags and data of the
# bin before it. Every case with traffic must fail:
#   make -f scripts/compare.mk compare COMPARE_PATCH=tests/cases/compare_dist_stage_late.sed
/Distribution stage 2/,/^  \/\/ flags/ s/if (stage_valid\[p\]) begin/if (lane_valid[p]) begin/
