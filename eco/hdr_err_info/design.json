{
  "top": "fdeq_slice",
  "files": [
    "build/eco_hdr_err_info/src/rtl/fdeq_pkg.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_bist_ctrl.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_clock_gate.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_ctl_core.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_ctl_front.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_dist.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_inv.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_inv_cmul.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_inv_coef_round.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_inv_normalize.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_inv_quotient_round.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_inv_table.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_accumulators.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_bist_collar.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_coefficient_bank.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_complex_multiplier.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_delay_line.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_egress.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_estimate_update.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_ingress.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_lane_multipliers.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_merge.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_ram_256x128.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_ram_256x32.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_ram_256x64.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_retrain_bus.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_rf_128x64.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_rf_64x64.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_seq.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_slice.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_sync.sv",
    "build/eco_hdr_err_info/src/rtl/fdeq_trn_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ctl",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdeq_tb",
    "files": [
      "build/eco_hdr_err_info/src/tb/fdeq_tb_pkg.sv",
      "build/eco_hdr_err_info/src/tb/fdeq_model.sv",
      "build/eco_hdr_err_info/src/tb/fdeq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=bist",
      "+test=gate",
      "+test=train_load",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=bist_mid",
      "+test=headers",
      "+test=collide",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_hdr_err_info/src/tb/fdeq_model.sv",
  "macros": [
    "fdeq_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdeq_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 100-Gb/s Real-time Burst-mode Coherent PDM-DQPSK Receiver"
    ]
  }
}
