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
  ["M9",   13.580,   21.500],
  ["M9",   13.580,   24.500],
  ["M9",   13.580,   27.500],
  ["M9",   13.580,   30.500],
  ["M9",   13.580,   33.500],
  ["M9",   23.580,   21.500],
  ["M9",   23.580,   24.500],
  ["M9",   23.580,   27.500],
  ["M9",   23.580,   30.500],
  ["M9",   23.580,   33.500],
  ["M9",   13.580,  121.500],
  ["M9",   13.580,  124.500],
  ["M9",   13.580,  127.500],
  ["M9",   13.580,  130.500],
  ["M9",   13.580,  133.500],
  ["M9",   23.580,  121.500],
  ["M9",   23.580,  124.500],
  ["M9",   23.580,  127.500],
  ["M9",   23.580,  130.500],
  ["M9",   23.580,  133.500],
  ["M9",   63.580,   71.500],
  ["M9",   63.580,   74.500],
  ["M9",   63.580,   77.500],
  ["M9",   63.580,   80.500],
  ["M9",   63.580,   83.500],
  ["M9",   73.580,   71.500],
  ["M9",   73.580,   74.500],
  ["M9",   73.580,   77.500],
  ["M9",   73.580,   80.500],
  ["M9",   73.580,   83.500],
  ["M9",   63.580,  171.500],
  ["M9",   63.580,  174.500],
  ["M9",   63.580,  177.500],
  ["M9",   63.580,  180.500],
  ["M9",   63.580,  183.500],
  ["M9",   73.580,  171.500],
  ["M9",   73.580,  174.500],
  ["M9",   73.580,  177.500],
  ["M9",   73.580,  180.500],
  ["M9",   73.580,  183.500],
  ["M9",  113.580,   21.500],
  ["M9",  113.580,   24.500],
  ["M9",  113.580,   27.500],
  ["M9",  113.580,   30.500],
  ["M9",  113.580,   33.500],
  ["M9",  123.580,   21.500],
  ["M9",  123.580,   24.500],
  ["M9",  123.580,   27.500],
  ["M9",  123.580,   30.500],
  ["M9",  123.580,   33.500],
  ["M9",  113.580,  121.500],
  ["M9",  113.580,  124.500],
  ["M9",  113.580,  127.500],
  ["M9",  113.580,  130.500],
  ["M9",  113.580,  133.500],
  ["M9",  123.580,  121.500],
  ["M9",  123.580,  124.500],
  ["M9",  123.580,  127.500],
  ["M9",  123.580,  130.500],
  ["M9",  123.580,  133.500],
  ["M9",  163.580,   71.500],
  ["M9",  163.580,   74.500],
  ["M9",  163.580,   77.500],
  ["M9",  163.580,   80.500],
  ["M9",  163.580,   83.500],
  ["M9",  173.580,   71.500],
  ["M9",  173.580,   74.500],
  ["M9",  173.580,   77.500],
  ["M9",  173.580,   80.500],
  ["M9",  173.580,   83.500],
  ["M9",  163.580,  171.500],
  ["M9",  163.580,  174.500],
  ["M9",  163.580,  177.500],
  ["M9",  163.580,  180.500],
  ["M9",  163.580,  183.500],
  ["M9",  173.580,  171.500],
  ["M9",  173.580,  174.500],
  ["M9",  173.580,  177.500],
  ["M9",  173.580,  180.500],
  ["M9",  173.580,  183.500],
  ["M9",  213.580,   21.500],
  ["M9",  213.580,   24.500],
  ["M9",  213.580,   27.500],
  ["M9",  213.580,   30.500],
  ["M9",  213.580,   33.500],
  ["M9",  223.580,   21.500],
  ["M9",  223.580,   24.500],
  ["M9",  223.580,   27.500],
  ["M9",  223.580,   30.500],
  ["M9",  223.580,   33.500],
  ["M9",  213.580,  121.500],
  ["M9",  213.580,  124.500],
  ["M9",  213.580,  127.500],
  ["M9",  213.580,  130.500],
  ["M9",  213.580,  133.500],
  ["M9",  223.580,  121.500],
  ["M9",  223.580,  124.500],
  ["M9",  223.580,  127.500],
  ["M9",  223.580,  130.500],
  ["M9",  223.580,  133.500],
  ["M9",  263.580,   71.500],
  ["M9",  263.580,   74.500],
  ["M9",  263.580,   77.500],
  ["M9",  263.580,   80.500],
  ["M9",  263.580,   83.500],
  ["M9",  273.580,   71.500],
  ["M9",  273.580,   74.500],
  ["M9",  273.580,   77.500],
  ["M9",  273.580,   80.500],
  ["M9",  273.580,   83.500],
  ["M9",  263.580,  171.500],
  ["M9",  263.580,  174.500],
  ["M9",  263.580,  177.500],
  ["M9",  263.580,  180.500],
  ["M9",  263.580,  183.500],
  ["M9",  273.580,  171.500],
  ["M9",  273.580,  174.500],
  ["M9",  273.580,  177.500],
  ["M9",  273.580,  180.500],
  ["M9",  273.580,  183.500],
  ["M9",  313.580,   21.500],
  ["M9",  313.580,   24.500],
  ["M9",  313.580,   27.500],
  ["M9",  313.580,   30.500],
  ["M9",  313.580,   33.500],
  ["M9",  323.580,   21.500],
  ["M9",  323.580,   24.500],
  ["M9",  323.580,   27.500],
  ["M9",  323.580,   30.500],
  ["M9",  323.580,   33.500],
  ["M9",  313.580,  121.500],
  ["M9",  313.580,  124.500],
  ["M9",  313.580,  127.500],
  ["M9",  313.580,  130.500],
  ["M9",  313.580,  133.500],
  ["M9",  323.580,  121.500],
  ["M9",  323.580,  124.500],
  ["M9",  323.580,  127.500],
  ["M9",  323.580,  130.500],
  ["M9",  323.580,  133.500],
]
sources.VSS = [
  ["M9",   18.580,   71.500],
  ["M9",   18.580,   74.500],
  ["M9",   18.580,   77.500],
  ["M9",   18.580,   80.500],
  ["M9",   18.580,   83.500],
  ["M9",   18.580,  171.500],
  ["M9",   18.580,  174.500],
  ["M9",   18.580,  177.500],
  ["M9",   18.580,  180.500],
  ["M9",   18.580,  183.500],
  ["M9",   68.580,   21.500],
  ["M9",   68.580,   24.500],
  ["M9",   68.580,   27.500],
  ["M9",   68.580,   30.500],
  ["M9",   68.580,   33.500],
  ["M9",   68.580,  121.500],
  ["M9",   68.580,  124.500],
  ["M9",   68.580,  127.500],
  ["M9",   68.580,  130.500],
  ["M9",   68.580,  133.500],
  ["M9",  118.580,   71.500],
  ["M9",  118.580,   74.500],
  ["M9",  118.580,   77.500],
  ["M9",  118.580,   80.500],
  ["M9",  118.580,   83.500],
  ["M9",  118.580,  171.500],
  ["M9",  118.580,  174.500],
  ["M9",  118.580,  177.500],
  ["M9",  118.580,  180.500],
  ["M9",  118.580,  183.500],
  ["M9",  168.580,   21.500],
  ["M9",  168.580,   24.500],
  ["M9",  168.580,   27.500],
  ["M9",  168.580,   30.500],
  ["M9",  168.580,   33.500],
  ["M9",  168.580,  121.500],
  ["M9",  168.580,  124.500],
  ["M9",  168.580,  127.500],
  ["M9",  168.580,  130.500],
  ["M9",  168.580,  133.500],
  ["M9",  218.580,   71.500],
  ["M9",  218.580,   74.500],
  ["M9",  218.580,   77.500],
  ["M9",  218.580,   80.500],
  ["M9",  218.580,   83.500],
  ["M9",  218.580,  171.500],
  ["M9",  218.580,  174.500],
  ["M9",  218.580,  177.500],
  ["M9",  218.580,  180.500],
  ["M9",  218.580,  183.500],
  ["M9",  268.580,   21.500],
  ["M9",  268.580,   24.500],
  ["M9",  268.580,   27.500],
  ["M9",  268.580,   30.500],
  ["M9",  268.580,   33.500],
  ["M9",  268.580,  121.500],
  ["M9",  268.580,  124.500],
  ["M9",  268.580,  127.500],
  ["M9",  268.580,  130.500],
  ["M9",  268.580,  133.500],
  ["M9",  318.580,   71.500],
  ["M9",  318.580,   74.500],
  ["M9",  318.580,   77.500],
  ["M9",  318.580,   80.500],
  ["M9",  318.580,   83.500],
  ["M9",  318.580,  171.500],
  ["M9",  318.580,  174.500],
  ["M9",  318.580,  177.500],
  ["M9",  318.580,  180.500],
  ["M9",  318.580,  183.500],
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
