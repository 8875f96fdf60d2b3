// =============================================================================
// fdeq_lane.sv : lane partition, one bin a cycle
// =============================================================================

module fdeq_lane
  import fdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ingress bin
  input  logic                   in_valid,
  input  logic [1:0]             in_type,
  input  logic [5:0]             in_onu,
  input  logic [1:0]             in_slot,
  input  logic [IN_BIN_W-1:0]    in_data,

  // training reference
  input  logic [31:0]            trn_data,

  // sequencer
  input  logic                   seq_gate_en,
  input  logic                   seq_acc,
  input  logic                   seq_first,
  input  logic                   seq_equalize,
  input  logic                   seq_req,
  input  logic [5:0]             seq_req_onu,
  input  logic [1:0]             seq_req_slot,
  input  logic [1:0]             seq_req_nlog2,
  input  logic [2:0]             seq_req_k,
  input  logic                   seq_req_untrained,

  // coefficient write
  input  logic                   coef_we,
  input  logic [7:0]             coef_addr,
  input  logic [COEF_WORD_W-1:0] coef_data,

  // estimate out
  output logic                   est_valid,
  output logic [EST_WORD_W-1:0]  est_data,

  // egress bin
  output logic                   out_valid,
  output logic [1:0]             out_type,
  output logic [5:0]             out_onu,
  output logic [1:0]             out_slot,
  output logic [OUT_BIN_W-1:0]   out_data,

  // memory BIST
  input  logic                   bist_mode,
  input  logic                   bist_wr,
  input  logic                   bist_rd,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_pattern,
  output logic [3:0]             bist_fail,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------
  // The enable register and the test enable stay on the free clock, so that a
  // closed gate never holds back its own opening or shift. The top raises
  // seq_gate_en in the first cycle of a core reset, so the gate opens for
  // the second, in which rst_n is still low.
  logic gate_enable_q;
  logic gated_clock;

  always_ff @(posedge clk) begin
    gate_enable_q <= bist_mode || seq_gate_en;
  end

  fdeq_clock_gate u_root_gate (
    .clk     (clk),
    .en      (gate_enable_q),
    .test_en (test_mode),
    .gclk    (gated_clock)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  logic        write_valid;
  logic [50:0] write_word;
  logic        training;
  logic        training_first;
  logic [31:0] reference;

  fdeq_lane_ingress u_ingress (
    .clk            (gated_clock),
    .reset_n        (rst_n),
    .in_valid       (in_valid),
    .in_type        (in_type),
    .in_onu         (in_onu),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .trn_data       (trn_data),
    .seq_acc        (seq_acc),
    .seq_first      (seq_first),
    .seq_equalize   (seq_equalize),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .training       (training),
    .training_first (training_first),
    .reference      (reference)
  );

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  logic        bist_active;
  logic        delay_we;
  logic [6:0]  delay_waddr;
  logic [63:0] delay_wdata;
  logic        delay_re;
  logic [6:0]  delay_raddr;
  logic        delay_read_valid;

  fdeq_lane_delay_line u_delay (
    .clk         (gated_clock),
    .reset_n     (rst_n),
    .flush       (bist_active),
    .write_valid (write_valid),
    .write_word  (write_word),
    .ram_we      (delay_we),
    .ram_waddr   (delay_waddr),
    .ram_wdata   (delay_wdata),
    .ram_re      (delay_re),
    .ram_raddr   (delay_raddr),
    .read_valid  (delay_read_valid)
  );

  // ---------------------------------------------------------------------------
  // Coefficient bank
  // ---------------------------------------------------------------------------
  // Read at 4 + L from the tags at the register file's output register.
  logic [63:0]            delay_rdata;
  logic                   coefficient_read;
  logic [7:0]             coefficient_read_addr;
  logic                   coefficient_ce;
  logic                   coefficient_we;
  logic [7:0]             coefficient_addr;
  logic [COEF_WORD_W-1:0] coefficient_wdata;
  logic [COEF_WORD_W-1:0] coefficient_rdata;
  logic [COEF_WORD_W-1:0] coefficient;

  assign coefficient_read      = delay_read_valid && delay_rdata[50];
  assign coefficient_read_addr = {delay_rdata[49:44], delay_rdata[41:40]};

  fdeq_lane_coefficient_bank u_coefficients (
    .clk         (gated_clock),
    .reset_n     (rst_n),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .read        (coefficient_read),
    .read_addr   (coefficient_read_addr),
    .ram_ce      (coefficient_ce),
    .ram_we      (coefficient_we),
    .ram_addr    (coefficient_addr),
    .ram_wdata   (coefficient_wdata),
    .ram_rdata   (coefficient_rdata),
    .coefficient (coefficient)
  );

  // ---------------------------------------------------------------------------
  // Multipliers and egress
  // ---------------------------------------------------------------------------
  logic                payload;
  logic [IN_BIN_W-1:0] payload_bin;
  logic [3:0][26:0]    product_re;
  logic [3:0][26:0]    product_im;

  fdeq_lane_multipliers u_multipliers (
    .clk          (gated_clock),
    .reset_n      (rst_n),
    .training     (training),
    .reference    (reference),
    .training_bin (write_word[IN_BIN_W-1:0]),
    .payload      (payload),
    .coefficient  (coefficient),
    .payload_bin  (payload_bin),
    .product_re   (product_re),
    .product_im   (product_im)
  );

  fdeq_lane_egress u_egress (
    .clk         (gated_clock),
    .reset_n     (rst_n),
    .flush       (bist_active),
    .read_valid  (delay_read_valid),
    .read_word   (delay_rdata[50:0]),
    .payload     (payload),
    .payload_bin (payload_bin),
    .product_re  (product_re),
    .product_im  (product_im),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_onu     (out_onu),
    .out_slot    (out_slot),
    .out_data    (out_data)
  );

  // ---------------------------------------------------------------------------
  // Accumulators and estimate update
  // ---------------------------------------------------------------------------
  logic [1:0]            request_slot;
  logic [8*ACC_W-1:0]    sums;
  logic                  estimate_ce;
  logic                  estimate_we;
  logic [7:0]            estimate_addr;
  logic [EST_WORD_W-1:0] estimate_wdata;
  logic [EST_WORD_W-1:0] estimate_rdata;

  fdeq_lane_accumulators u_accumulators (
    .clk            (gated_clock),
    .reset_n        (rst_n),
    .training       (training),
    .training_first (training_first),
    .training_type  (write_word[43:42]),
    .training_slot  (write_word[41:40]),
    .product_x_re   (product_re[0]),
    .product_x_im   (product_im[0]),
    .product_y_re   (product_re[1]),
    .product_y_im   (product_im[1]),
    .read_slot      (request_slot),
    .sums           (sums)
  );

  fdeq_lane_estimate_update u_estimate (
    .clk               (gated_clock),
    .reset_n           (rst_n),
    .seq_req           (seq_req),
    .seq_req_onu       (seq_req_onu),
    .seq_req_slot      (seq_req_slot),
    .seq_req_nlog2     (seq_req_nlog2),
    .seq_req_k         (seq_req_k),
    .seq_req_untrained (seq_req_untrained),
    .slot              (request_slot),
    .sums              (sums),
    .ram_ce            (estimate_ce),
    .ram_we            (estimate_we),
    .ram_addr          (estimate_addr),
    .ram_wdata         (estimate_wdata),
    .ram_rdata         (estimate_rdata),
    .est_valid         (est_valid),
    .est_data          (est_data)
  );

  // ---------------------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------------------
  logic                   estimate_ram_ce;
  logic                   estimate_ram_we;
  logic [7:0]             estimate_ram_addr;
  logic [EST_WORD_W-1:0]  estimate_ram_wdata;
  logic                   coefficient_ram_ce;
  logic                   coefficient_ram_we;
  logic [7:0]             coefficient_ram_addr;
  logic [COEF_WORD_W-1:0] coefficient_ram_wdata;
  logic                   delay_ram_we;
  logic [6:0]             delay_ram_waddr;
  logic [63:0]            delay_ram_wdata;
  logic                   delay_ram_re;
  logic [6:0]             delay_ram_raddr;

  fdeq_lane_bist_collar u_bist (
    .clk                   (gated_clock),
    .bist_mode             (bist_mode),
    .bist_wr               (bist_wr),
    .bist_rd               (bist_rd),
    .bist_addr             (bist_addr),
    .bist_pattern          (bist_pattern),
    .bist_fail             (bist_fail),
    .mode                  (bist_active),
    .estimate_ce           (estimate_ce),
    .estimate_we           (estimate_we),
    .estimate_addr         (estimate_addr),
    .estimate_wdata        (estimate_wdata),
    .coefficient_ce        (coefficient_ce),
    .coefficient_we        (coefficient_we),
    .coefficient_addr      (coefficient_addr),
    .coefficient_wdata     (coefficient_wdata),
    .delay_we              (delay_we),
    .delay_waddr           (delay_waddr),
    .delay_wdata           (delay_wdata),
    .delay_re              (delay_re),
    .delay_raddr           (delay_raddr),
    .estimate_ram_ce       (estimate_ram_ce),
    .estimate_ram_we       (estimate_ram_we),
    .estimate_ram_addr     (estimate_ram_addr),
    .estimate_ram_wdata    (estimate_ram_wdata),
    .estimate_ram_rdata    (estimate_rdata),
    .coefficient_ram_ce    (coefficient_ram_ce),
    .coefficient_ram_we    (coefficient_ram_we),
    .coefficient_ram_addr  (coefficient_ram_addr),
    .coefficient_ram_wdata (coefficient_ram_wdata),
    .coefficient_ram_rdata (coefficient_rdata),
    .delay_ram_we          (delay_ram_we),
    .delay_ram_waddr       (delay_ram_waddr),
    .delay_ram_wdata       (delay_ram_wdata),
    .delay_ram_re          (delay_ram_re),
    .delay_ram_raddr       (delay_ram_raddr),
    .delay_ram_rdata       (delay_rdata)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  fdeq_ram_256x128 u_estimate_ram (
    .clk   (gated_clock),
    .ce    (estimate_ram_ce),
    .we    (estimate_ram_we),
    .addr  (estimate_ram_addr),
    .wdata (estimate_ram_wdata),
    .rdata (estimate_rdata)
  );

  fdeq_ram_256x64 u_coefficient_low_ram (
    .clk   (gated_clock),
    .ce    (coefficient_ram_ce),
    .we    (coefficient_ram_we),
    .addr  (coefficient_ram_addr),
    .wdata (coefficient_ram_wdata[63:0]),
    .rdata (coefficient_rdata[63:0])
  );

  fdeq_ram_256x32 u_coefficient_high_ram (
    .clk   (gated_clock),
    .ce    (coefficient_ram_ce),
    .we    (coefficient_ram_we),
    .addr  (coefficient_ram_addr),
    .wdata (coefficient_ram_wdata[COEF_WORD_W-1:64]),
    .rdata (coefficient_rdata[COEF_WORD_W-1:64])
  );

  fdeq_rf_128x64 u_delay_ram (
    .wclk  (gated_clock),
    .we    (delay_ram_we),
    .waddr (delay_ram_waddr),
    .wdata (delay_ram_wdata),
    .wmask ({64{1'b1}}),
    .rclk  (gated_clock),
    .re    (delay_ram_re),
    .raddr (delay_ram_raddr),
    .rdata (delay_rdata)
  );

endmodule
