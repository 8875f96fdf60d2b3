# =============================================================================
# own_scan_enable_low.sed : lane netlist with one scan enable tied low
# =============================================================================

# The root gate's enable register loads its D input in shift, so the chain
# through it carries a constant. scripts/own.mk's scan check must fail:
#   sed -f tests/cases/own_scan_enable_low.sed build/fdeq_lane/place.v > build/own/cases/lane_scan.v
#   make own-scan-fdeq_lane LANE_NETLIST=build/own/cases/lane_scan.v
/\\gate_enable_q\$_DFF_P_ /,/;$/ s/\.SE([^)]*)/.SE(1'b0)/
