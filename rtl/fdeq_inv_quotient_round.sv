// =============================================================================
// fdeq_inv_quotient_round.sv : variable rounding shift of conj(dq) * rt
// =============================================================================

module fdeq_inv_quotient_round (
  input  logic signed [31:0] value,
  input  logic [3:0]         shift,
  output logic signed [16:0] rounded
);

  logic signed [31:0] shifted;
  logic signed [17:0] half;

  // ---------------------------------------------------------------------------
  // Round(value, shift + 1)
  // ---------------------------------------------------------------------------
  // |qn| never exceeds 32831 (exhaustive over every 17-bit dq), so the
  // shifted value fits 18 bits and the bits above only repeat the sign.
  assign shifted = value >>> shift;
  assign half    = shifted[17:0] + 18'sd1;
  assign rounded = half[17:1];

endmodule
