// =============================================================================
// fdeq_top_lane_model.sv : behavioural lane for top-level unit tests
// =============================================================================

// Stands in for the lane partition in the top's own unit tests only. It keeps
// the lane's port timing and checks what the top sends it.
module fdeq_lane
  import fdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [1:0]              in_type,
  input  logic [5:0]              in_onu,
  input  logic [1:0]              in_slot,
  input  logic [IN_BIN_W-1:0]     in_data,
  input  logic [31:0]             trn_data,
  input  logic                    seq_gate_en,
  input  logic                    seq_acc,
  input  logic                    seq_first,
  input  logic                    seq_equalize,
  input  logic                    seq_req,
  input  logic [5:0]              seq_req_onu,
  input  logic [1:0]              seq_req_slot,
  input  logic [1:0]              seq_req_nlog2,
  input  logic [2:0]              seq_req_k,
  input  logic                    seq_req_untrained,
  input  logic                    coef_we,
  input  logic [7:0]              coef_addr,
  input  logic [COEF_WORD_W-1:0]  coef_data,
  output logic                    est_valid,
  output logic [EST_WORD_W-1:0]   est_data,
  output logic                    out_valid,
  output logic [1:0]              out_type,
  output logic [5:0]              out_onu,
  output logic [1:0]              out_slot,
  output logic [OUT_BIN_W-1:0]    out_data,
  input  logic                    bist_mode,
  input  logic                    bist_wr,
  input  logic                    bist_rd,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_pattern,
  output logic [3:0]              bist_fail,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  // ---------------------------------------------------------------------------
  // Egress, 8 + L cycles after the in_ pins
  // ---------------------------------------------------------------------------
  localparam int EGRESS_DELAY = DELAY_L + 8;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           frame_type;
    logic [5:0]           onu;
    logic [1:0]           slot;
    logic [OUT_BIN_W-1:0] data;
  } egress_t;

  egress_t pipe [EGRESS_DELAY];
  egress_t entry;

  always_comb begin
    entry.valid      = in_valid && rst_n && !bist_mode;
    entry.frame_type = in_type;
    entry.onu        = in_onu;
    entry.slot       = in_slot;
    entry.data       = (in_type == TYPE_PAYLOAD && seq_equalize) ? {8'd0, in_data} : '0;
  end

  always_ff @(posedge clk) begin
    pipe[0] <= entry;
    for (int i = 1; i < EGRESS_DELAY; i++)
      pipe[i] <= (rst_n && !bist_mode) ? pipe[i-1] : '0;
  end

  assign out_valid = pipe[EGRESS_DELAY-1].valid;
  assign out_type  = pipe[EGRESS_DELAY-1].frame_type;
  assign out_onu   = pipe[EGRESS_DELAY-1].onu;
  assign out_slot  = pipe[EGRESS_DELAY-1].slot;
  assign out_data  = pipe[EGRESS_DELAY-1].data;

  // ---------------------------------------------------------------------------
  // Estimates, EST_LAT cycles after a request
  // ---------------------------------------------------------------------------
  logic [EST_LAT-1:0]              req_pipe;
  logic [EST_LAT-1:0][EST_WORD_W-1:0] word_pipe;

  always_ff @(posedge clk) begin
    req_pipe[0]  <= seq_req && rst_n;
    word_pipe[0] <= {seq_req_untrained, seq_req_k, seq_req_nlog2, seq_req_slot, seq_req_onu,
                     {(EST_WORD_W - 14){1'b0}}};
    for (int i = 1; i < EST_LAT; i++) begin
      req_pipe[i]  <= req_pipe[i-1] && rst_n;
      word_pipe[i] <= word_pipe[i-1];
    end
  end

  assign est_valid = req_pipe[EST_LAT-1];
  assign est_data  = word_pipe[EST_LAT-1];

  // ---------------------------------------------------------------------------
  // BIST, one bit a word of a 256-word memory
  // ---------------------------------------------------------------------------
  logic [255:0] memory;
  logic [3:0]   stuck;
  logic [7:0]   stuck_addr;
  logic [3:0]   fail_pending;

  initial begin
    stuck      = '0;
    stuck_addr = 8'd17;
    void'($value$plusargs("lane_stuck=%h", stuck));
  end

  always_ff @(posedge clk) begin
    if (!bist_mode) begin
      bist_fail    <= '0;
      fail_pending <= '0;
    end else begin
      if (bist_wr)
        memory[bist_addr] <= bist_pattern;
      fail_pending <= '0;
      if (bist_rd) begin
        for (int i = 0; i < 4; i++)
          fail_pending[i] <= memory[bist_addr] != bist_pattern ||
                             (stuck[i] && bist_addr == stuck_addr && bist_pattern);
      end
      bist_fail <= bist_fail | fail_pending;
    end
  end

  assign scan_out = scan_in;

endmodule
