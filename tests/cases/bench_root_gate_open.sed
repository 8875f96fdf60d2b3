# =============================================================================
# bench_root_gate_open.sed : lane RTL with its root gate always enabled
# =============================================================================

# The root gate's enable register is stuck high, as sign-off's mutant of the
# reset and BIST terms does. The bench's root-gate edge check must fail in
# the idle and quarter runs:
#   sed -f tests/cases/bench_root_gate_open.sed rtl/fdeq_lane.sv > build/verif/cases/fdeq_lane.sv
s/gate_enable_q <= !rst_n || bist_mode || seq_gate_en;/gate_enable_q <= 1'b1 || seq_gate_en;/
