# =============================================================================
# own_slvt_heavy.sed : lane netlist with every RVT cell made SLVT
# =============================================================================

# The SLVT share check must fail:
#   sed -f tests/cases/own_slvt_heavy.sed build/fdeq_lane/place.v > build/own/cases/lane_slvt.v
#   make own-slvt-fdeq_lane LANE_NETLIST=build/own/cases/lane_slvt.v
s/^\( *[A-Za-z0-9]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /
