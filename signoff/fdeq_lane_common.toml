# =============================================================================
# fdeq_lane_common.toml : lane settings shared by both grades
# =============================================================================

# The power workload's bench builds the lane's final netlist in the top's
# bench, which took over an hour to compile.
patience = 3

[files]
synth = "build/fdeq_lane/synth.v"
def   = "build/fdeq_lane/final.def"
gds   = "build/fdeq_lane/final.gds"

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
