# =============================================================================
# read_netlist.tcl : one level's netlist, linked on its physical views
# =============================================================================

# OWN_LEVEL names the level and OWN_NETLIST its netlist. The top needs the
# lane's abstract in OWN_LANE_LEF, since its netlist holds the lanes as
# blocks.
set level   $::env(OWN_LEVEL)
set netlist $::env(OWN_NETLIST)

if {![file exists $netlist]} {
  puts "$check $level: FAIL, no netlist $netlist"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "fdeq_slice"} {
  if {![file exists $::env(OWN_LANE_LEF)]} {
    puts "$check $level: FAIL, no lane abstract $::env(OWN_LANE_LEF)"
    exit 1
  }
  read_lef $::env(OWN_LANE_LEF)
}

read_verilog $netlist
link_design $level
set block [ord::get_db_block]
