// =============================================================================
// fdeq_inv_coef_round.sv : coefficient rounding shift and 12-bit clamp
// =============================================================================

module fdeq_inv_coef_round (
  input  logic signed [31:0] value,
  input  logic [3:0]         shift,
  output logic signed [11:0] coef,
  output logic               clamped
);

  logic signed [21:0] coarse;
  logic signed [21:0] shifted;
  logic signed [21:0] half;
  logic signed [20:0] rounded;

  // ---------------------------------------------------------------------------
  // Round(value, 11 + shift)
  // ---------------------------------------------------------------------------
  // |P| stays below 1.53e9 because |Re qn| + |Im qn| <= 46432, so the
  // increment below cannot overflow 22 bits.
  assign coarse  = value[31:10];
  assign shifted = coarse >>> shift;
  assign half    = shifted + 22'sd1;
  assign rounded = half[21:1];

  // ---------------------------------------------------------------------------
  // Clamp to 12 bits
  // ---------------------------------------------------------------------------
  assign clamped = (rounded[20:11] != {10{rounded[11]}});

  always_comb begin
    if (!clamped) begin
      coef = rounded[11:0];
    end else if (rounded[20]) begin
      coef = 12'sh800;
    end else begin
      coef = 12'sh7FF;
    end
  end

endmodule
