# =============================================================================
# bench_root_clock_unseen.sed : bench package that finds no lane macro
# =============================================================================

# No estimate macro is taken as a lane's, so the root-gate edges are not
# counted. The bench must fail in every run on the instance count:
#   sed -f tests/cases/bench_root_clock_unseen.sed tb/fdeq_tb_pkg.sv > build/verif/cases/fdeq_tb_pkg.sv
s/== "u_lane"/== "u_lanes"/
