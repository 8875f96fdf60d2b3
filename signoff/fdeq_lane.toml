# =============================================================================
# fdeq_lane.toml : sign-off configuration of the lane partition
# =============================================================================

include = "signoff/fdeq_lane.limits.toml"
design  = "designs/fdeq_lane.json"

# The power workload's bench builds the lane's final netlist in the top's
# bench, which took over an hour to compile.
patience = 3

[files]
synth = "build/fdeq_lane/synth.v"
def   = "build/fdeq_lane/final.def"
gds   = "build/fdeq_lane/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fdeq_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdeq_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fdeq_lane.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The lane is tested where it stands, in the top's bench, which also holds
# the training store.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the first placement; test_mode only opens the clock gates for shift, which the scan shift simulation covers"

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

# =============================================================================
# Power
# =============================================================================
# Full load is measured over the workload's steady window. The macros'
# Liberty gives them 13.9 mW a lane at full load, more than the 7.0 mW that
# the specification counts (2.5 mW for the 256x128 macro, 1.5 mW for each
# other), so the Liberty figure stands and the drop is on the safe side.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
