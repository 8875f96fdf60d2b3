// =============================================================================
// fdeq_slice.sv : Simpsonite-FDEQ slice top level
// =============================================================================

module fdeq_slice
  import fdeq_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_ctl,
  input  logic                        rst_core_n,
  input  logic                        rst_ctl_n,

  // ingress
  input  logic                        fdi_valid,
  input  logic [1:0]                  fdi_slot,
  input  logic [1:0]                  fdi_type,
  input  logic [5:0]                  fdi_onu,
  input  logic [LANES*IN_BIN_W-1:0]   fdi_data,

  // egress
  output logic                        fdo_valid,
  output logic [1:0]                  fdo_slot,
  output logic [1:0]                  fdo_type,
  output logic [5:0]                  fdo_onu,
  output logic [LANES*OUT_BIN_W-1:0]  fdo_data,

  // control
  input  logic                        ctl_req,
  input  logic                        ctl_wr,
  input  logic [11:0]                 ctl_addr,
  input  logic [31:0]                 ctl_wdata,
  output logic                        ctl_ack,
  output logic [31:0]                 ctl_rdata,

  // test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [19:0]                 scan_in,
  output logic [19:0]                 scan_out,
  input  logic                        bist_mode,
  output logic                        bist_done,
  output logic                        bist_fail
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic ctl_rst_n;

  fdeq_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_n)
  );

  fdeq_sync u_ctl_reset_sync (
    .clk (clk_ctl),
    .d   (rst_ctl_n),
    .q   (ctl_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic                        bist_active;
  logic                        bist_wr;
  logic                        bist_rd;
  logic [7:0]                  bist_addr;
  logic                        bist_pattern;
  logic [LANES-1:0][3:0]       lane_fail;
  logic [LANES-1:0]            store_fail;
  logic [BIST_MACROS+1:0]      bist_result;

  fdeq_bist_ctrl u_bist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode),
    .bist_active  (bist_active),
    .bist_wr      (bist_wr),
    .bist_rd      (bist_rd),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .lane_fail    (lane_fail),
    .store_fail   (store_fail),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .result       (bist_result)
  );

  // ---------------------------------------------------------------------------
  // Ingress and distribution
  // ---------------------------------------------------------------------------
  logic                             port_valid;
  logic                             port_training;
  logic                             port_accept;
  logic [1:0]                       port_slot;
  logic [1:0]                       port_type;
  logic [5:0]                       port_onu;
  logic                             flag_acc;
  logic                             flag_first;
  logic                             flag_equalize;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][1:0]            lane_type;
  logic [LANES-1:0][5:0]            lane_onu;
  logic [LANES-1:0][1:0]            lane_slot;
  logic [LANES-1:0][IN_BIN_W-1:0]   lane_data;
  logic [LANES-1:0]                 lane_acc;
  logic [LANES-1:0]                 lane_first;
  logic [LANES-1:0]                 lane_equalize;

  fdeq_dist u_dist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_active   (bist_active),
    .fdi_valid     (fdi_valid),
    .fdi_slot      (fdi_slot),
    .fdi_type      (fdi_type),
    .fdi_onu       (fdi_onu),
    .fdi_data      (fdi_data),
    .port_valid    (port_valid),
    .port_training (port_training),
    .port_accept   (port_accept),
    .port_slot     (port_slot),
    .port_type     (port_type),
    .port_onu      (port_onu),
    .flag_acc      (flag_acc),
    .flag_first    (flag_first),
    .flag_equalize (flag_equalize),
    .lane_valid    (lane_valid),
    .lane_type     (lane_type),
    .lane_onu      (lane_onu),
    .lane_slot     (lane_slot),
    .lane_data     (lane_data),
    .lane_acc      (lane_acc),
    .lane_first    (lane_first),
    .lane_equalize (lane_equalize)
  );

  // ---------------------------------------------------------------------------
  // Burst sequencer
  // ---------------------------------------------------------------------------
  logic                   seq_train_read;
  logic [5:0]             seq_train_addr;
  logic                   seq_train_pol;
  logic [LANES-1:0]       gate_en;
  logic [LANES-1:0]       req;
  logic [1:0]             req_slot;
  logic [5:0]             req_onu;
  logic [1:0]             req_nlog2;
  logic [2:0]             req_k;
  logic                   req_untrained;
  logic                   retrain_start;
  logic [LANES-1:0]       coef_we;
  logic                   header_error;
  logic [5:0]             header_error_onu;
  logic                   ctx_write;
  logic                   ctx_read;
  logic [5:0]             ctx_onu;
  logic [6:0]             ctx_wdata;
  logic [6:0]             ctx_read_data;
  logic                   trained_clear;
  logic                   trained_clear_high;
  logic [31:0]            trained_clear_mask;
  logic [ONUS-1:0]        trained;

  fdeq_seq u_seq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .port_valid         (port_valid),
    .port_training      (port_training),
    .port_accept        (port_accept),
    .port_slot          (port_slot),
    .port_type          (port_type),
    .port_onu           (port_onu),
    .flag_acc           (flag_acc),
    .flag_first         (flag_first),
    .flag_equalize      (flag_equalize),
    .train_read         (seq_train_read),
    .train_addr         (seq_train_addr),
    .train_pol          (seq_train_pol),
    .gate_en            (gate_en),
    .req                (req),
    .req_slot           (req_slot),
    .req_onu            (req_onu),
    .req_nlog2          (req_nlog2),
    .req_k              (req_k),
    .req_untrained      (req_untrained),
    .retrain_start      (retrain_start),
    .coef_we            (coef_we),
    .header_error       (header_error),
    .header_error_onu   (header_error_onu),
    .ctx_write          (ctx_write),
    .ctx_read           (ctx_read),
    .ctx_onu            (ctx_onu),
    .ctx_wdata          (ctx_wdata),
    .ctx_read_data      (ctx_read_data),
    .trained_clear      (trained_clear),
    .trained_clear_high (trained_clear_high),
    .trained_clear_mask (trained_clear_mask),
    .trained            (trained)
  );

  // ---------------------------------------------------------------------------
  // Inversion and its registers
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                  est_valid;
  logic [LANES-1:0][EST_WORD_W-1:0]  est_data;
  logic                              inv_valid;
  logic [EST_WORD_W-1:0]             inv_est;
  logic [3:0]                        inv_bin;
  logic [5:0]                        inv_onu;
  logic                              inv_out_valid;
  logic [COEF_WORD_W-1:0]            inv_out_coef;
  logic [3:0]                        inv_out_bin;
  logic [5:0]                        inv_out_onu;
  logic                              inv_out_singular;
  logic                              inv_out_saturated;
  logic [7:0]                        coef_addr;
  logic [COEF_WORD_W-1:0]            coef_data;
  logic                              singular;
  logic                              saturated;

  fdeq_retrain_bus u_retrain_bus (
    .clk               (clk_core),
    .test_mode         (test_mode),
    .rst_n             (core_rst_n),
    .bist_active       (bist_active),
    .retrain_start     (retrain_start),
    .retrain_onu       (req_onu),
    .est_valid         (est_valid),
    .est_data          (est_data),
    .inv_valid         (inv_valid),
    .inv_est           (inv_est),
    .inv_bin           (inv_bin),
    .inv_onu           (inv_onu),
    .inv_out_valid     (inv_out_valid),
    .inv_out_coef      (inv_out_coef),
    .inv_out_bin       (inv_out_bin),
    .inv_out_onu       (inv_out_onu),
    .inv_out_singular  (inv_out_singular),
    .inv_out_saturated (inv_out_saturated),
    .coef_we           (coef_we),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .singular          (singular),
    .saturated         (saturated)
  );

  fdeq_inv u_inv (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_active   (bist_active),
    .in_valid      (inv_valid),
    .in_est        (inv_est),
    .in_bin        (inv_bin),
    .in_onu        (inv_onu),
    .out_valid     (inv_out_valid),
    .out_coef      (inv_out_coef),
    .out_bin       (inv_out_bin),
    .out_onu       (inv_out_onu),
    .out_singular  (inv_out_singular),
    .out_saturated (inv_out_saturated)
  );

  // ---------------------------------------------------------------------------
  // Training spectrum store
  // ---------------------------------------------------------------------------
  logic                   train_write;
  logic                   train_read;
  logic [8:0]             train_addr;
  logic [31:0]            train_wdata;
  logic                   train_read_grant;
  logic                   train_read_done;
  logic [31:0]            train_read_data;
  logic [LANES-1:0][31:0] trn_data;

  fdeq_trn_store u_trn_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .bist_active    (bist_active),
    .train_read     (seq_train_read),
    .train_addr     (seq_train_addr),
    .train_pol      (seq_train_pol),
    .ctl_write      (train_write),
    .ctl_read       (train_read),
    .ctl_addr       (train_addr),
    .ctl_wdata      (train_wdata),
    .ctl_read_grant (train_read_grant),
    .ctl_read_done  (train_read_done),
    .ctl_read_data  (train_read_data),
    .bist_wr        (bist_wr),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_fail      (store_fail),
    .trn_data       (trn_data)
  );

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------
  logic        front_req;
  logic        front_answer;
  logic        front_wr;
  logic [11:0] front_addr;
  logic [31:0] front_wdata;
  logic        core_ack;
  logic        core_reset_flag;
  logic [31:0] core_rdata;

  fdeq_ctl_front u_ctl_front (
    .clk             (clk_ctl),
    .rst_n           (ctl_rst_n),
    .ctl_req         (ctl_req),
    .ctl_wr          (ctl_wr),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .core_req        (front_req),
    .core_answer     (front_answer),
    .core_wr         (front_wr),
    .core_addr       (front_addr),
    .core_wdata      (front_wdata),
    .core_ack        (core_ack),
    .core_reset_flag (core_reset_flag),
    .core_rdata      (core_rdata)
  );

  fdeq_ctl_core u_ctl_core (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .front_req          (front_req),
    .front_answer       (front_answer),
    .front_wr           (front_wr),
    .front_addr         (front_addr),
    .front_wdata        (front_wdata),
    .ack                (core_ack),
    .reset_flag         (core_reset_flag),
    .rdata              (core_rdata),
    .ctx_write          (ctx_write),
    .ctx_read           (ctx_read),
    .ctx_onu            (ctx_onu),
    .ctx_wdata          (ctx_wdata),
    .ctx_read_data      (ctx_read_data),
    .trained_clear      (trained_clear),
    .trained_clear_high (trained_clear_high),
    .trained_clear_mask (trained_clear_mask),
    .trained            (trained),
    .header_error       (header_error),
    .header_error_onu   (header_error_onu),
    .singular           (singular),
    .saturated          (saturated),
    .bist_result        (bist_result),
    .train_write        (train_write),
    .train_read         (train_read),
    .train_addr         (train_addr),
    .train_wdata        (train_wdata),
    .train_read_grant   (train_read_grant),
    .train_read_done    (train_read_done),
    .train_read_data    (train_read_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                  out_valid;
  logic [1:0]                        out_type;
  logic [5:0]                        out_onu;
  logic [1:0]                        out_slot;
  logic [LANES-1:0][OUT_BIN_W-1:0]   out_data;
  logic                              lane_rst_n;
  logic [LANES-1:0]                  lane_gate_en;

  // The lanes clear on the merge's stretched reset, low in the core reset's
  // cycle and the next. Their root gates open on busy or the core reset
  // itself, so a closed gate passes the second cycle and no later one.
  assign lane_gate_en = gate_en | {LANES{!core_rst_n}};

  // A lane's root gate passes the edge that ends a cycle when its enable was
  // high in the cycle before, so nothing may reach a lane earlier than that.
  for (genvar p = 0; p < LANES; p++) begin : g_lane_open
    assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1 || test_mode !== 1'b0)
      (lane_valid[p] || req[p] || coef_we[p]) |-> $past(lane_gate_en[p] || bist_active))
      else $error("lane %0d takes an input at an edge its root gate holds back", p);
  end

  // Lanes 1 to 3 carry the same egress tags as lane 0, so theirs are left open.
  fdeq_lane u_lane0 (
    .clk               (clk_core),
    .rst_n             (lane_rst_n),
    .in_valid          (lane_valid[0]),
    .in_type           (lane_type[0]),
    .in_onu            (lane_onu[0]),
    .in_slot           (lane_slot[0]),
    .in_data           (lane_data[0]),
    .trn_data          (trn_data[0]),
    .seq_gate_en       (lane_gate_en[0]),
    .seq_acc           (lane_acc[0]),
    .seq_first         (lane_first[0]),
    .seq_equalize      (lane_equalize[0]),
    .seq_req           (req[0]),
    .seq_req_onu       (req_onu),
    .seq_req_slot      (req_slot),
    .seq_req_nlog2     (req_nlog2),
    .seq_req_k         (req_k),
    .seq_req_untrained (req_untrained),
    .coef_we           (coef_we[0]),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .est_valid         (est_valid[0]),
    .est_data          (est_data[0]),
    .out_valid         (out_valid[0]),
    .out_type          (out_type),
    .out_onu           (out_onu),
    .out_slot          (out_slot),
    .out_data          (out_data[0]),
    .bist_mode         (bist_active),
    .bist_wr           (bist_wr),
    .bist_rd           (bist_rd),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_fail         (lane_fail[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  fdeq_lane u_lane1 (
    .clk               (clk_core),
    .rst_n             (lane_rst_n),
    .in_valid          (lane_valid[1]),
    .in_type           (lane_type[1]),
    .in_onu            (lane_onu[1]),
    .in_slot           (lane_slot[1]),
    .in_data           (lane_data[1]),
    .trn_data          (trn_data[1]),
    .seq_gate_en       (lane_gate_en[1]),
    .seq_acc           (lane_acc[1]),
    .seq_first         (lane_first[1]),
    .seq_equalize      (lane_equalize[1]),
    .seq_req           (req[1]),
    .seq_req_onu       (req_onu),
    .seq_req_slot      (req_slot),
    .seq_req_nlog2     (req_nlog2),
    .seq_req_k         (req_k),
    .seq_req_untrained (req_untrained),
    .coef_we           (coef_we[1]),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .est_valid         (est_valid[1]),
    .est_data          (est_data[1]),
    .out_valid         (out_valid[1]),
    .out_type          (),
    .out_onu           (),
    .out_slot          (),
    .out_data          (out_data[1]),
    .bist_mode         (bist_active),
    .bist_wr           (bist_wr),
    .bist_rd           (bist_rd),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_fail         (lane_fail[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  fdeq_lane u_lane2 (
    .clk               (clk_core),
    .rst_n             (lane_rst_n),
    .in_valid          (lane_valid[2]),
    .in_type           (lane_type[2]),
    .in_onu            (lane_onu[2]),
    .in_slot           (lane_slot[2]),
    .in_data           (lane_data[2]),
    .trn_data          (trn_data[2]),
    .seq_gate_en       (lane_gate_en[2]),
    .seq_acc           (lane_acc[2]),
    .seq_first         (lane_first[2]),
    .seq_equalize      (lane_equalize[2]),
    .seq_req           (req[2]),
    .seq_req_onu       (req_onu),
    .seq_req_slot      (req_slot),
    .seq_req_nlog2     (req_nlog2),
    .seq_req_k         (req_k),
    .seq_req_untrained (req_untrained),
    .coef_we           (coef_we[2]),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .est_valid         (est_valid[2]),
    .est_data          (est_data[2]),
    .out_valid         (out_valid[2]),
    .out_type          (),
    .out_onu           (),
    .out_slot          (),
    .out_data          (out_data[2]),
    .bist_mode         (bist_active),
    .bist_wr           (bist_wr),
    .bist_rd           (bist_rd),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_fail         (lane_fail[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  fdeq_lane u_lane3 (
    .clk               (clk_core),
    .rst_n             (lane_rst_n),
    .in_valid          (lane_valid[3]),
    .in_type           (lane_type[3]),
    .in_onu            (lane_onu[3]),
    .in_slot           (lane_slot[3]),
    .in_data           (lane_data[3]),
    .trn_data          (trn_data[3]),
    .seq_gate_en       (lane_gate_en[3]),
    .seq_acc           (lane_acc[3]),
    .seq_first         (lane_first[3]),
    .seq_equalize      (lane_equalize[3]),
    .seq_req           (req[3]),
    .seq_req_onu       (req_onu),
    .seq_req_slot      (req_slot),
    .seq_req_nlog2     (req_nlog2),
    .seq_req_k         (req_k),
    .seq_req_untrained (req_untrained),
    .coef_we           (coef_we[3]),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .est_valid         (est_valid[3]),
    .est_data          (est_data[3]),
    .out_valid         (out_valid[3]),
    .out_type          (),
    .out_onu           (),
    .out_slot          (),
    .out_data          (out_data[3]),
    .bist_mode         (bist_active),
    .bist_wr           (bist_wr),
    .bist_rd           (bist_rd),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_fail         (lane_fail[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // top chains are stitched in layout
  assign scan_out[19:16] = '0;

  // ---------------------------------------------------------------------------
  // Merge and egress
  // ---------------------------------------------------------------------------
  fdeq_merge u_merge (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .bist_active (bist_active),
    .lane_rst_n  (lane_rst_n),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_onu     (out_onu),
    .out_slot    (out_slot),
    .out_data    (out_data),
    .fdo_valid   (fdo_valid),
    .fdo_slot    (fdo_slot),
    .fdo_type    (fdo_type),
    .fdo_onu     (fdo_onu),
    .fdo_data    (fdo_data)
  );

endmodule
