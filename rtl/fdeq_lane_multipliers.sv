// =============================================================================
// fdeq_lane_multipliers.sv : four complex multipliers, training and payload
// =============================================================================

module fdeq_lane_multipliers
  import fdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // training operands, cycle 4
  input  logic                   training,
  input  logic [31:0]            reference,
  input  logic [IN_BIN_W-1:0]    training_bin,

  // payload operands, cycle 6 + L
  input  logic                   payload,
  input  logic [COEF_WORD_W-1:0] coefficient,
  input  logic [IN_BIN_W-1:0]    payload_bin,

  // products two cycles later: rx * c, ry * c in training
  output logic [3:0][26:0]       product_re,
  output logic [3:0][26:0]       product_im
);

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------
  logic [IN_BIN_W-1:0]       bin;
  logic signed [IN_W-1:0]    rx_re;
  logic signed [IN_W-1:0]    rx_im;
  logic signed [IN_W-1:0]    ry_re;
  logic signed [IN_W-1:0]    ry_im;
  logic signed [REF_W-1:0]   reference_re;
  logic signed [REF_W-1:0]   reference_im;
  logic signed [COEF_W-1:0]  w_re [4];
  logic signed [COEF_W-1:0]  w_im [4];
  logic signed [REF_W-1:0]   a_re [2];
  logic signed [REF_W-1:0]   a_im [2];

  assign bin          = training ? training_bin : payload_bin;
  assign rx_re        = bin[0*IN_W +: IN_W];
  assign rx_im        = bin[1*IN_W +: IN_W];
  assign ry_re        = bin[2*IN_W +: IN_W];
  assign ry_im        = bin[3*IN_W +: IN_W];
  assign reference_re = reference[REF_W-1:0];
  assign reference_im = reference[2*REF_W-1:REF_W];

  // w11, w12, w21, w22
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      w_re[j] = coefficient[2*COEF_W*j +: COEF_W];
      w_im[j] = coefficient[2*COEF_W*j + COEF_W +: COEF_W];
    end
  end

  // multipliers 0 and 1 take the reference in training
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      a_re[j] = training ? reference_re : REF_W'(w_re[j]);
      a_im[j] = training ? reference_im : REF_W'(w_im[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage enables
  // ---------------------------------------------------------------------------
  logic load_products;
  logic load_sums;
  logic load_payload_sums;

  assign load_products = training || payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_sums         <= 1'b0;
      load_payload_sums <= 1'b0;
    end else begin
      load_sums         <= load_products;
      load_payload_sums <= payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------
  logic signed [REF_W+IN_W:0]  wide_re [2];
  logic signed [REF_W+IN_W:0]  wide_im [2];
  logic signed [COEF_W+IN_W:0] narrow_re [2];
  logic signed [COEF_W+IN_W:0] narrow_im [2];

  // W11 * rx, or rx * c
  fdeq_lane_complex_multiplier #(
    .A_WIDTH (REF_W),
    .B_WIDTH (IN_W)
  ) u_multiplier_0 (
    .clk           (clk),
    .load_products (load_products),
    .load_sums     (load_sums),
    .a_re          (a_re[0]),
    .a_im          (a_im[0]),
    .b_re          (rx_re),
    .b_im          (rx_im),
    .product_re    (wide_re[0]),
    .product_im    (wide_im[0])
  );

  // W12 * ry, or ry * c
  fdeq_lane_complex_multiplier #(
    .A_WIDTH (REF_W),
    .B_WIDTH (IN_W)
  ) u_multiplier_1 (
    .clk           (clk),
    .load_products (load_products),
    .load_sums     (load_sums),
    .a_re          (a_re[1]),
    .a_im          (a_im[1]),
    .b_re          (ry_re),
    .b_im          (ry_im),
    .product_re    (wide_re[1]),
    .product_im    (wide_im[1])
  );

  // W21 * rx
  fdeq_lane_complex_multiplier #(
    .A_WIDTH (COEF_W),
    .B_WIDTH (IN_W)
  ) u_multiplier_2 (
    .clk           (clk),
    .load_products (payload),
    .load_sums     (load_payload_sums),
    .a_re          (w_re[2]),
    .a_im          (w_im[2]),
    .b_re          (rx_re),
    .b_im          (rx_im),
    .product_re    (narrow_re[0]),
    .product_im    (narrow_im[0])
  );

  // W22 * ry
  fdeq_lane_complex_multiplier #(
    .A_WIDTH (COEF_W),
    .B_WIDTH (IN_W)
  ) u_multiplier_3 (
    .clk           (clk),
    .load_products (payload),
    .load_sums     (load_payload_sums),
    .a_re          (w_re[3]),
    .a_im          (w_im[3]),
    .b_re          (ry_re),
    .b_im          (ry_im),
    .product_re    (narrow_re[1]),
    .product_im    (narrow_im[1])
  );

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      product_re[j]     = wide_re[j];
      product_im[j]     = wide_im[j];
      product_re[j + 2] = 27'(narrow_re[j]);
      product_im[j + 2] = 27'(narrow_im[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The upstream guard keeps training and delayed payload apart.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(training && payload))
    else $error("training and payload met in the multipliers");

endmodule
