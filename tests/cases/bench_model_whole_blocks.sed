# =============================================================================
# bench_model_whole_blocks.sed : reference model that ignores broken blocks
# =============================================================================

# A broken block no longer spoils its header, so the model expects a retrain
# where the design gives none. The headers run must fail at the first broken
# block case:
#   sed -f tests/cases/bench_model_whole_blocks.sed tb/fdeq_model.sv > build/verif/cases/fdeq_model.sv
/if (block_open && block_in_header)/,+1d
/if (broken && block_in_header)/,+3d
