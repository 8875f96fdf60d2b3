{
  "top": "fdeq_slice",
  "files": [
    "rtl/fdeq_pkg.sv",
    "rtl/fdeq_bist_ctrl.sv",
    "rtl/fdeq_clock_gate.sv",
    "rtl/fdeq_ctl_core.sv",
    "rtl/fdeq_ctl_front.sv",
    "rtl/fdeq_dist.sv",
    "rtl/fdeq_inv.sv",
    "rtl/fdeq_inv_cmul.sv",
    "rtl/fdeq_inv_coef_round.sv",
    "rtl/fdeq_inv_normalize.sv",
    "rtl/fdeq_inv_quotient_round.sv",
    "rtl/fdeq_inv_table.sv",
    "rtl/fdeq_lane.sv",
    "rtl/fdeq_lane_accumulators.sv",
    "rtl/fdeq_lane_bist_collar.sv",
    "rtl/fdeq_lane_coefficient_bank.sv",
    "rtl/fdeq_lane_complex_multiplier.sv",
    "rtl/fdeq_lane_delay_line.sv",
    "rtl/fdeq_lane_egress.sv",
    "rtl/fdeq_lane_estimate_update.sv",
    "rtl/fdeq_lane_ingress.sv",
    "rtl/fdeq_lane_multipliers.sv",
    "rtl/fdeq_merge.sv",
    "rtl/fdeq_ram_256x128.sv",
    "rtl/fdeq_ram_256x32.sv",
    "rtl/fdeq_ram_256x64.sv",
    "rtl/fdeq_retrain_bus.sv",
    "rtl/fdeq_rf_128x64.sv",
    "rtl/fdeq_rf_64x64.sv",
    "rtl/fdeq_seq.sv",
    "rtl/fdeq_slice.sv",
    "rtl/fdeq_sync.sv",
    "rtl/fdeq_trn_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/fdeq_tb_pkg.sv",
      "tb/fdeq_model.sv",
      "tb/fdeq_tb.sv"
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
  "model": "tb/fdeq_model.sv",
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
