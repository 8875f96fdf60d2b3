# =============================================================================
# fdeq_slice.toml : sign-off configuration of the top level
# =============================================================================

include  = "signoff/fdeq_slice_common.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/fdeq_slice/synth.v"
def   = "build/fdeq_slice/final.def"
gds   = "build/fdeq_slice/final.gds"
