# =============================================================================
# fdeq_lane.toml : lane sign-off at 1.0625 GHz, on the 1.25 GHz layout
# =============================================================================

include = ["signoff/fdeq_lane.limits.toml", "signoff/fdeq_lane_common.toml"]
design  = "designs/fdeq_lane_1062.json"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fdeq_lane.sdc"]
vars = { FDEQ_GRADE = "1062" }

[[mode]]
name = "shift"
sdc  = ["constraints/fdeq_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fdeq_lane.sdc"]
vars = { FDEQ_GRADE = "1062" }

# =============================================================================
# Port budgets
# =============================================================================
# The top side of each lane port gets 60% of the period, counted from the
# mean clock arrival at the lane's port registers.
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.5646]
output_ns = [0.0, 0.5646]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
