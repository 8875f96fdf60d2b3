rtl/fdeq_pkg.sv
rtl/fdeq_sync.sv
rtl/fdeq_clock_gate.sv
rtl/fdeq_rf_64x64.sv
rtl/fdeq_dist.sv
rtl/fdeq_seq.sv
rtl/fdeq_retrain_bus.sv
rtl/fdeq_merge.sv
rtl/fdeq_trn_store.sv
rtl/fdeq_bist_ctrl.sv
rtl/fdeq_ctl_front.sv
rtl/fdeq_ctl_core.sv
rtl/fdeq_slice.sv
tests/unit/fdeq_top_lane_model.sv
tests/unit/fdeq_top_inv_model.sv
tests/unit/fdeq_top_unit_tb.sv
tb/models/fakeregfile_64x64.v
tb/models/ICGx2_ASAP7_75t_R.v
