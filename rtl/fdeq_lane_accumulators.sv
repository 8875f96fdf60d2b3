// =============================================================================
// fdeq_lane_accumulators.sv : header sums for four bins
// =============================================================================

module fdeq_lane_accumulators
  import fdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // training bin, cycle 4
  input  logic                    training,
  input  logic                    training_first,
  input  logic [1:0]              training_type,
  input  logic [1:0]              training_slot,

  // rx * c and ry * c, cycle 6
  input  logic signed [26:0]      product_x_re,
  input  logic signed [26:0]      product_x_im,
  input  logic signed [26:0]      product_y_re,
  input  logic signed [26:0]      product_y_im,

  // a11, a12, a21, a22 of one slot, {im, re} each
  input  logic [1:0]              read_slot,
  output logic [8*ACC_W-1:0]      sums
);

  // ---------------------------------------------------------------------------
  // Tags to the product stage
  // ---------------------------------------------------------------------------
  logic [1:0] valid_q;
  logic [1:0] first_q;
  logic [1:0] column_q;
  logic [1:0] slot_q [2];

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_q <= 2'b00;
    else
      valid_q <= {valid_q[0], training};
  end

  always_ff @(posedge clk) begin
    if (training) begin
      first_q[0]  <= training_first;
      column_q[0] <= (training_type == TYPE_TRAIN_Y);
      slot_q[0]   <= training_slot;
    end
    if (valid_q[0]) begin
      first_q[1]  <= first_q[0];
      column_q[1] <= column_q[0];
      slot_q[1]   <= slot_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  // element order a11, a12, a21, a22: rx feeds row 1, ry row 2, TRAIN_Y column 2
  logic signed [ACC_W-1:0] sum_re [SLOTS][4];
  logic signed [ACC_W-1:0] sum_im [SLOTS][4];
  logic [1:0]              x_element;
  logic [1:0]              y_element;
  logic signed [ACC_W-1:0] next_x_re;
  logic signed [ACC_W-1:0] next_x_im;
  logic signed [ACC_W-1:0] next_y_re;
  logic signed [ACC_W-1:0] next_y_im;

  assign x_element = {1'b0, column_q[1]};
  assign y_element = {1'b1, column_q[1]};

  always_comb begin
    if (first_q[1]) begin
      next_x_re = ACC_W'(product_x_re);
      next_x_im = ACC_W'(product_x_im);
      next_y_re = ACC_W'(product_y_re);
      next_y_im = ACC_W'(product_y_im);
    end else begin
      next_x_re = sum_re[slot_q[1]][x_element] + ACC_W'(product_x_re);
      next_x_im = sum_im[slot_q[1]][x_element] + ACC_W'(product_x_im);
      next_y_re = sum_re[slot_q[1]][y_element] + ACC_W'(product_y_re);
      next_y_im = sum_im[slot_q[1]][y_element] + ACC_W'(product_y_im);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      sum_re[slot_q[1]][x_element] <= next_x_re;
      sum_im[slot_q[1]][x_element] <= next_x_im;
      sum_re[slot_q[1]][y_element] <= next_y_re;
      sum_im[slot_q[1]][y_element] <= next_y_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      sums[(2*e)*ACC_W   +: ACC_W] = sum_re[read_slot][e];
      sums[(2*e+1)*ACC_W +: ACC_W] = sum_im[read_slot][e];
    end
  end

endmodule
