# =============================================================================
# fdeq_slice.toml : top sign-off at 1.0625 GHz, on the 1.25 GHz layout
# =============================================================================

include  = ["signoff/fdeq_slice.limits.toml", "signoff/fdeq_slice_common.toml"]
design   = "designs/fdeq_slice_1062.json"
patience = 3

[files]
synth = "build/fdeq_slice/synth.v"
def   = "build/fdeq_slice/final.def"
gds   = "build/fdeq_slice/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fdeq_slice.sdc"]
vars = { FDEQ_GRADE = "1062" }

[[mode]]
name = "shift"
sdc  = ["constraints/fdeq_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fdeq_slice.sdc"]
vars = { FDEQ_GRADE = "1062" }

# =============================================================================
# Lanes
# =============================================================================
# The same lane layout serves both grades, and each grade's top reads the
# lane's run at that grade.
[[macro]]
name   = "fdeq_lane"
lef    = "build/fdeq_lane/views/fdeq_lane.lef"
gds    = "build/fdeq_lane/final.gds"
lib    = { slow = "build/fdeq_lane/views/fdeq_lane_ss.lib", fast = "build/fdeq_lane/views/fdeq_lane_ff.lib", typical = "build/fdeq_lane/views/fdeq_lane_tt.lib" }
report = "build/signoff/fdeq_lane/report.json"

# =============================================================================
# Test port budgets
# =============================================================================
# Scan and BIST result ports take half the period outside the block.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4705]
output_ns = [0.0, 0.4705]

[[timing.port]]
name      = "bist_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
