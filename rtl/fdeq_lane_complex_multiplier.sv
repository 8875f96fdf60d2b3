// =============================================================================
// fdeq_lane_complex_multiplier.sv : exact complex product, two stages
// =============================================================================

module fdeq_lane_complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 10
) (
  input  logic                              clk,
  input  logic                              load_products,
  input  logic                              load_sums,
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_im
);

  localparam int PART_WIDTH = A_WIDTH + B_WIDTH;

  // ---------------------------------------------------------------------------
  // Real products
  // ---------------------------------------------------------------------------
  logic signed [PART_WIDTH-1:0] re_re_q;
  logic signed [PART_WIDTH-1:0] im_im_q;
  logic signed [PART_WIDTH-1:0] re_im_q;
  logic signed [PART_WIDTH-1:0] im_re_q;

  always_ff @(posedge clk) begin
    if (load_products) begin
      re_re_q <= a_re * b_re;
      im_im_q <= a_im * b_im;
      re_im_q <= a_re * b_im;
      im_re_q <= a_im * b_re;
    end
  end

  // ---------------------------------------------------------------------------
  // Complex sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load_sums) begin
      product_re <= re_re_q - im_im_q;
      product_im <= re_im_q + im_re_q;
    end
  end

endmodule
