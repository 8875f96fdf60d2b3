// =============================================================================
// fdeq_inv_normalize.sv : leading-one position and table index of |det|^2
// =============================================================================

module fdeq_inv_normalize
  import fdeq_pkg::*;
(
  input  logic [32:0] magnitude,
  output logic        singular,
  output logic [5:0]  lead,
  output logic [7:0]  index
);

  logic [32:0] value;
  logic [4:0]  zeros;

  // ---------------------------------------------------------------------------
  // Left justify
  // ---------------------------------------------------------------------------
  always_comb begin
    value = magnitude;
    zeros = '0;

    if (value[32:17] == '0) begin
      value    = value << 16;
      zeros[4] = 1'b1;
    end

    if (value[32:25] == '0) begin
      value    = value << 8;
      zeros[3] = 1'b1;
    end

    if (value[32:29] == '0) begin
      value    = value << 4;
      zeros[2] = 1'b1;
    end

    if (value[32:31] == '0) begin
      value    = value << 2;
      zeros[1] = 1'b1;
    end

    if (!value[32]) begin
      value    = value << 1;
      zeros[0] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // Below the floor of 16 the lead and index are meaningless, and the
  // reciprocal is forced to zero downstream.
  assign singular = (magnitude < 33'(DET_FLOOR));
  assign lead     = 6'd32 - 6'(zeros);
  assign index    = value[31:24];

endmodule
