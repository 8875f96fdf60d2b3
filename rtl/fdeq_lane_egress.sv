// =============================================================================
// fdeq_lane_egress.sv : payload pipeline, rounding and output registers
// =============================================================================

module fdeq_lane_egress
  import fdeq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  flush,

  // delay line word, cycle 4 + L
  input  logic                  read_valid,
  input  logic [50:0]           read_word,

  // multiplier operands, cycle 6 + L
  output logic                  payload,
  output logic [IN_BIN_W-1:0]   payload_bin,

  // products, cycle 8 + L
  input  logic [3:0][26:0]      product_re,
  input  logic [3:0][26:0]      product_im,

  // pins, cycle 10 + L
  output logic                  out_valid,
  output logic [1:0]            out_type,
  output logic [5:0]            out_onu,
  output logic [1:0]            out_slot,
  output logic [OUT_BIN_W-1:0]  out_data
);

  // cycles 5 + L to 9 + L
  localparam int                 STAGES   = 5;
  localparam logic signed [23:0] ROUNDING = 24'sd1 <<< (OUT_SHIFT - 1);

  // sat_12(Round(sum, 8))
  function automatic logic [OUT_W-1:0] egress_part(input logic signed [23:0] sum);
    logic signed [23:0] scaled;

    scaled = (sum + ROUNDING) >>> OUT_SHIFT;

    if (scaled > 2047)
      return 12'h7ff;
    else if (scaled < -2048)
      return 12'h800;
    else
      return scaled[OUT_W-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Tags: {equalize, onu, type, slot}
  // ---------------------------------------------------------------------------
  logic [STAGES-1:0] valid_q;
  logic [10:0]       tag_q [STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n || flush)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES-2:0], read_valid};
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      tag_q[0] <= read_word[50:40];
    for (int s = 1; s < STAGES; s++) begin
      if (valid_q[s-1])
        tag_q[s] <= tag_q[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Bin to the multipliers
  // ---------------------------------------------------------------------------
  logic [IN_BIN_W-1:0] bin_q;

  always_ff @(posedge clk) begin
    if (read_valid)
      bin_q <= read_word[IN_BIN_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (valid_q[0] && tag_q[0][10])
      payload_bin <= bin_q;
  end

  assign payload = valid_q[1] && tag_q[1][10];

  // ---------------------------------------------------------------------------
  // Sums, cycle 9 + L
  // ---------------------------------------------------------------------------
  // Payload products fit 23 bits, so 24 bits hold each sum exactly.
  logic signed [23:0] x_re_q;
  logic signed [23:0] x_im_q;
  logic signed [23:0] y_re_q;
  logic signed [23:0] y_im_q;

  always_ff @(posedge clk) begin
    if (valid_q[3] && tag_q[3][10]) begin
      x_re_q <= 24'(product_re[0]) + 24'(product_re[1]);
      x_im_q <= 24'(product_im[0]) + 24'(product_im[1]);
      y_re_q <= 24'(product_re[2]) + 24'(product_re[3]);
      y_im_q <= 24'(product_im[2]) + 24'(product_im[3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic leaving;
  logic leaving_equalized;

  assign leaving           = valid_q[STAGES-1] && reset_n && !flush;
  assign leaving_equalized = leaving && tag_q[STAGES-1][10];

  always_ff @(posedge clk) begin
    out_valid <= leaving;
  end

  // Loaded also in reset and after the last bin, so that the tags and data
  // read zero whenever out_valid is low.
  always_ff @(posedge clk) begin
    if (leaving || out_valid || !reset_n) begin
      if (leaving) begin
        out_slot <= tag_q[STAGES-1][1:0];
        out_type <= tag_q[STAGES-1][3:2];
        out_onu  <= tag_q[STAGES-1][9:4];
      end else begin
        out_slot <= '0;
        out_type <= '0;
        out_onu  <= '0;
      end

      if (leaving_equalized)
        out_data <= {egress_part(y_im_q), egress_part(y_re_q), egress_part(x_im_q), egress_part(x_re_q)};
      else
        out_data <= '0;
    end
  end

endmodule
