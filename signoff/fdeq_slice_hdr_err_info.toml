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

# The ECO moves no cell of the release and removes none, since it replaces
# no logic. Fillers are not counted.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Sign-off slack no more than 5 ps below release 1.0's +21.6 and +11.2 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.0166

[[goal]]
figure = "hold_slack_ns"
min    = 0.0062
