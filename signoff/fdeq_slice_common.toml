# =============================================================================
# fdeq_slice_common.toml : top settings shared by both grades
# =============================================================================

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

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# =============================================================================
# Power
# =============================================================================
# Bump feed points on the M9 straps under each 16 um bump pad, as the top's
# power grid script computes them into build/fdeq_slice/power_sources.toml
# at the floorplan. The floorplan stage fails when the two differ. Full load
# is measured over the workload's steady window. The training macros' Liberty
# power stands, and the lanes bring their own run's power.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [
  ["M9",    43.580,    24.000],
  ["M9",    43.580,    27.000],
  ["M9",    43.580,    30.000],
  ["M9",    43.580,    33.000],
  ["M9",    43.580,    36.000],
  ["M9",    43.580,   124.000],
  ["M9",    43.580,   127.000],
  ["M9",    43.580,   130.000],
  ["M9",    43.580,   133.000],
  ["M9",    43.580,   136.000],
  ["M9",    93.580,    74.000],
  ["M9",    93.580,    77.000],
  ["M9",    93.580,    80.000],
  ["M9",    93.580,    83.000],
  ["M9",    93.580,    86.000],
  ["M9",    93.580,   174.000],
  ["M9",    93.580,   177.000],
  ["M9",    93.580,   180.000],
  ["M9",    93.580,   183.000],
  ["M9",    93.580,   186.000],
  ["M9",   143.580,    24.000],
  ["M9",   143.580,    27.000],
  ["M9",   143.580,    30.000],
  ["M9",   143.580,    33.000],
  ["M9",   143.580,    36.000],
  ["M9",   143.580,   124.000],
  ["M9",   143.580,   127.000],
  ["M9",   143.580,   130.000],
  ["M9",   143.580,   133.000],
  ["M9",   143.580,   136.000],
  ["M9",   193.580,    74.000],
  ["M9",   193.580,    77.000],
  ["M9",   193.580,    80.000],
  ["M9",   193.580,    83.000],
  ["M9",   193.580,    86.000],
  ["M9",   193.580,   174.000],
  ["M9",   193.580,   177.000],
  ["M9",   193.580,   180.000],
  ["M9",   193.580,   183.000],
  ["M9",   193.580,   186.000],
  ["M9",   243.580,    24.000],
  ["M9",   243.580,    27.000],
  ["M9",   243.580,    30.000],
  ["M9",   243.580,    33.000],
  ["M9",   243.580,    36.000],
  ["M9",   243.580,   124.000],
  ["M9",   243.580,   127.000],
  ["M9",   243.580,   130.000],
  ["M9",   243.580,   133.000],
  ["M9",   243.580,   136.000],
  ["M9",   293.580,    74.000],
  ["M9",   293.580,    77.000],
  ["M9",   293.580,    80.000],
  ["M9",   293.580,    83.000],
  ["M9",   293.580,    86.000],
  ["M9",   293.580,   174.000],
  ["M9",   293.580,   177.000],
  ["M9",   293.580,   180.000],
  ["M9",   293.580,   183.000],
  ["M9",   293.580,   186.000],
]
sources.VSS = [
  ["M9",    38.580,    74.000],
  ["M9",    38.580,    77.000],
  ["M9",    38.580,    80.000],
  ["M9",    38.580,    83.000],
  ["M9",    38.580,    86.000],
  ["M9",    48.580,    74.000],
  ["M9",    48.580,    77.000],
  ["M9",    48.580,    80.000],
  ["M9",    48.580,    83.000],
  ["M9",    48.580,    86.000],
  ["M9",    38.580,   174.000],
  ["M9",    38.580,   177.000],
  ["M9",    38.580,   180.000],
  ["M9",    38.580,   183.000],
  ["M9",    38.580,   186.000],
  ["M9",    48.580,   174.000],
  ["M9",    48.580,   177.000],
  ["M9",    48.580,   180.000],
  ["M9",    48.580,   183.000],
  ["M9",    48.580,   186.000],
  ["M9",    88.580,    24.000],
  ["M9",    88.580,    27.000],
  ["M9",    88.580,    30.000],
  ["M9",    88.580,    33.000],
  ["M9",    88.580,    36.000],
  ["M9",    98.580,    24.000],
  ["M9",    98.580,    27.000],
  ["M9",    98.580,    30.000],
  ["M9",    98.580,    33.000],
  ["M9",    98.580,    36.000],
  ["M9",    88.580,   124.000],
  ["M9",    88.580,   127.000],
  ["M9",    88.580,   130.000],
  ["M9",    88.580,   133.000],
  ["M9",    88.580,   136.000],
  ["M9",    98.580,   124.000],
  ["M9",    98.580,   127.000],
  ["M9",    98.580,   130.000],
  ["M9",    98.580,   133.000],
  ["M9",    98.580,   136.000],
  ["M9",   138.580,    74.000],
  ["M9",   138.580,    77.000],
  ["M9",   138.580,    80.000],
  ["M9",   138.580,    83.000],
  ["M9",   138.580,    86.000],
  ["M9",   148.580,    74.000],
  ["M9",   148.580,    77.000],
  ["M9",   148.580,    80.000],
  ["M9",   148.580,    83.000],
  ["M9",   148.580,    86.000],
  ["M9",   138.580,   174.000],
  ["M9",   138.580,   177.000],
  ["M9",   138.580,   180.000],
  ["M9",   138.580,   183.000],
  ["M9",   138.580,   186.000],
  ["M9",   148.580,   174.000],
  ["M9",   148.580,   177.000],
  ["M9",   148.580,   180.000],
  ["M9",   148.580,   183.000],
  ["M9",   148.580,   186.000],
  ["M9",   188.580,    24.000],
  ["M9",   188.580,    27.000],
  ["M9",   188.580,    30.000],
  ["M9",   188.580,    33.000],
  ["M9",   188.580,    36.000],
  ["M9",   198.580,    24.000],
  ["M9",   198.580,    27.000],
  ["M9",   198.580,    30.000],
  ["M9",   198.580,    33.000],
  ["M9",   198.580,    36.000],
  ["M9",   188.580,   124.000],
  ["M9",   188.580,   127.000],
  ["M9",   188.580,   130.000],
  ["M9",   188.580,   133.000],
  ["M9",   188.580,   136.000],
  ["M9",   198.580,   124.000],
  ["M9",   198.580,   127.000],
  ["M9",   198.580,   130.000],
  ["M9",   198.580,   133.000],
  ["M9",   198.580,   136.000],
  ["M9",   238.580,    74.000],
  ["M9",   238.580,    77.000],
  ["M9",   238.580,    80.000],
  ["M9",   238.580,    83.000],
  ["M9",   238.580,    86.000],
  ["M9",   248.580,    74.000],
  ["M9",   248.580,    77.000],
  ["M9",   248.580,    80.000],
  ["M9",   248.580,    83.000],
  ["M9",   248.580,    86.000],
  ["M9",   238.580,   174.000],
  ["M9",   238.580,   177.000],
  ["M9",   238.580,   180.000],
  ["M9",   238.580,   183.000],
  ["M9",   238.580,   186.000],
  ["M9",   248.580,   174.000],
  ["M9",   248.580,   177.000],
  ["M9",   248.580,   180.000],
  ["M9",   248.580,   183.000],
  ["M9",   248.580,   186.000],
  ["M9",   288.580,    24.000],
  ["M9",   288.580,    27.000],
  ["M9",   288.580,    30.000],
  ["M9",   288.580,    33.000],
  ["M9",   288.580,    36.000],
  ["M9",   298.580,    24.000],
  ["M9",   298.580,    27.000],
  ["M9",   298.580,    30.000],
  ["M9",   298.580,    33.000],
  ["M9",   298.580,    36.000],
  ["M9",   288.580,   124.000],
  ["M9",   288.580,   127.000],
  ["M9",   288.580,   130.000],
  ["M9",   288.580,   133.000],
  ["M9",   288.580,   136.000],
  ["M9",   298.580,   124.000],
  ["M9",   298.580,   127.000],
  ["M9",   298.580,   130.000],
  ["M9",   298.580,   133.000],
  ["M9",   298.580,   136.000],
]

# =============================================================================
# Crossings
# =============================================================================
# bist_mode is asynchronous too, but every mode holds it by case analysis,
# so it starts no crossing here.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_ctl_n"]
reason = "outside pins, asynchronous to both clocks"

# control port handshake between clk_ctl and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl_front.core_req", "u_ctl_front.core_answer", "u_ctl_core.ack", "u_ctl_core.reset_flag"]
reason = "four-phase request and acknowledge levels and the core's reset flag with its answer, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl_front.core_wr", "u_ctl_front.core_addr", "u_ctl_front.core_wdata"]
reason = "held from before the request rises until the acknowledge returns, and loaded by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl_core.rdata"]
reason = "held while the acknowledge is high, and loaded into ctl_rdata only on the synchronized acknowledge"

# The top's constraints cut scan_in's setup check outside shift, so the
# search takes the port as asynchronous where it meets the lanes' views.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func", "bist"]
reason = "scan_in carries chain data only in shift; in func and bist every scan flip-flop's scan enable is held at 0, which the project's flat timing check proves for every path from scan_in"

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
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4
