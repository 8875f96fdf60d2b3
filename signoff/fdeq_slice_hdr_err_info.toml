# =============================================================================
# fdeq_slice_hdr_err_info.toml : sign-off of the top after ECO 1
# =============================================================================

include  = "signoff/fdeq_slice_common.toml"
design   = "eco/hdr_err_info/design.json"
patience = 3

# The reference is the patched RTL's synthesis. The layout is release 1.0's
# routed top with the ECO stage applied.
[files]
synth = "build/fdeq_slice_hdr_err_info/synth.v"
def   = "build/fdeq_slice_hdr_err_info/final.def"
gds   = "build/fdeq_slice_hdr_err_info/final.gds"

# =============================================================================
# Frozen layout
# =============================================================================
[frozen]
start  = "build/fdeq_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max    = 0
