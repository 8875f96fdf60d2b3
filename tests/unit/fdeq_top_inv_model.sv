// =============================================================================
// fdeq_top_inv_model.sv : fixed-latency inversion for top-level unit tests
// =============================================================================

// Stands in for the inversion in the top's own unit tests only. Its latency
// is 24 cycles, the largest allowed, unless the plusarg inv_latency gives
// another, so that the coefficient deadline is checked at its limit.
module fdeq_inv
  import fdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [EST_WORD_W-1:0]   in_est,
  input  logic [3:0]              in_bin,
  input  logic [5:0]              in_onu,
  output logic                    out_valid,
  output logic [COEF_WORD_W-1:0]  out_coef,
  output logic [3:0]              out_bin,
  output logic [5:0]              out_onu,
  output logic                    out_singular,
  output logic                    out_saturated
);

  localparam int MAX_LATENCY = 40;

  int latency;

  initial begin
    latency = 24;
    void'($value$plusargs("inv_latency=%d", latency));
  end

  typedef struct packed {
    logic                   valid;
    logic [COEF_WORD_W-1:0] coef;
    logic [3:0]             bin;
    logic [5:0]             onu;
    logic                   singular;
    logic                   saturated;
  } stage_t;

  stage_t pipe [MAX_LATENCY];
  int     since_last;

  always_ff @(posedge clk) begin
    pipe[0].valid     <= in_valid && rst_n;
    pipe[0].coef      <= in_est[EST_WORD_W-1 -: COEF_WORD_W];
    pipe[0].bin       <= in_bin;
    pipe[0].onu       <= in_onu;
    pipe[0].singular  <= in_est[EST_WORD_W-1];
    pipe[0].saturated <= in_est[EST_WORD_W-2];
    for (int i = 1; i < MAX_LATENCY; i++) begin
      pipe[i]       <= pipe[i-1];
      pipe[i].valid <= pipe[i-1].valid && rst_n;
    end
  end

  // input rate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= INV_II;
    end else if (in_valid) begin
      if (since_last < INV_II)
        $error("inversion input %0d cycles after the previous one", since_last);
      since_last <= 1;
    end else if (since_last < INV_II) begin
      since_last <= since_last + 1;
    end
  end

  assign out_valid     = pipe[latency-1].valid;
  assign out_coef      = pipe[latency-1].coef;
  assign out_bin       = pipe[latency-1].bin;
  assign out_onu       = pipe[latency-1].onu;
  assign out_singular  = pipe[latency-1].singular;
  assign out_saturated = pipe[latency-1].saturated;

endmodule
