// =============================================================================
// fdeq_inv_table.sv : 256-entry reciprocal table
// =============================================================================

module fdeq_inv_table (
  input  logic [7:0]  index,
  output logic [15:0] reciprocal
);

  // ---------------------------------------------------------------------------
  // Table, built at elaboration
  // ---------------------------------------------------------------------------
  // rt[i] = (floor(2^24 / (256 + i)) + 1) >> 1, from 32768 down to 16416
  function automatic logic [4095:0] build_table();
    logic [4095:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[16*i +: 16] = 16'((((1 << 24) / (256 + i)) + 1) >> 1);
    end
    return entries;
  endfunction

  localparam logic [4095:0] ENTRIES = build_table();

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  assign reciprocal = ENTRIES[16*index +: 16];

endmodule
