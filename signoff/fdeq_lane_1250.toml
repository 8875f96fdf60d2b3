# =============================================================================
# fdeq_lane_1250.toml : lane sign-off at 1.25 GHz
# =============================================================================

include = ["signoff/fdeq_lane_1250.limits.toml", "signoff/fdeq_lane_common.toml"]
design  = "designs/fdeq_lane.json"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fdeq_lane.sdc"]
vars = { FDEQ_GRADE = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/fdeq_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fdeq_lane.sdc"]
vars = { FDEQ_GRADE = "1250" }

# =============================================================================
# Port budgets
# =============================================================================
# The top side of each lane port gets 60% of the period, counted from the
# mean clock arrival at the lane's port registers.
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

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
