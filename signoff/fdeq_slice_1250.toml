# =============================================================================
# fdeq_slice_1250.toml : top sign-off at 1.25 GHz
# =============================================================================

include  = ["signoff/fdeq_slice_1250.limits.toml", "signoff/fdeq_slice_common.toml"]
design   = "design.json"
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
vars = { FDEQ_GRADE = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/fdeq_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fdeq_slice.sdc"]
vars = { FDEQ_GRADE = "1250" }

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
report = "build/signoff/fdeq_lane_1250/report.json"

# =============================================================================
# Test port budgets
# =============================================================================
# Scan and BIST result ports take half the period outside the block.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "bist_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# =============================================================================
# Margins
# =============================================================================
# The grade's own margins at sign-off, above the specification's zero
[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
