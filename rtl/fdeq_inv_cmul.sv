// =============================================================================
// fdeq_inv_cmul.sv : two-stage 17x17 complex multiplier
// =============================================================================

module fdeq_inv_cmul (
  input  logic               clk,
  input  logic               load,
  input  logic               capture,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [16:0] b_re,
  input  logic signed [16:0] b_im,
  output logic signed [33:0] p_re,
  output logic signed [33:0] p_im
);

  logic signed [16:0] a_re_q;
  logic signed [16:0] a_im_q;
  logic signed [16:0] b_re_q;
  logic signed [16:0] b_im_q;

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      b_re_q <= b_re;
      b_im_q <= b_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Products and sums
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (capture) begin
      p_re <= a_re_q * b_re_q - a_im_q * b_im_q;
      p_im <= a_re_q * b_im_q + a_im_q * b_re_q;
    end
  end

endmodule
