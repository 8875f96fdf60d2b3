// =============================================================================
// fdeq_merge.sv : merge from the lanes and egress port registers
// =============================================================================

module fdeq_merge
  import fdeq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              bist_active,
  output logic                              lane_rst_n,

  // lane outputs, cycle 10 + L
  input  logic [LANES-1:0]                  out_valid,
  input  logic [1:0]                        out_type,
  input  logic [5:0]                        out_onu,
  input  logic [1:0]                        out_slot,
  input  logic [LANES-1:0][OUT_BIN_W-1:0]   out_data,

  // egress ports, cycle 13 + L
  output logic                              fdo_valid,
  output logic [1:0]                        fdo_slot,
  output logic [1:0]                        fdo_type,
  output logic [5:0]                        fdo_onu,
  output logic [LANES*OUT_BIN_W-1:0]        fdo_data
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // The reset is held one cycle longer here and in the lanes, which take it
  // from this port. A lane behind a closed root gate clears on the second
  // cycle, and the merge then still drops the bin that sat in a lane's
  // output register when the reset came.
  logic reset_q;
  logic merge_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign merge_rst_n = rst_n && reset_q;
  assign lane_rst_n  = merge_rst_n;

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // Every register below loads only while a bin is at lane 0's output or in
  // the merge, or while the ports are cleared after it, so the gate stops
  // them without changing what they hold. The stretched reset and BIST enter
  // the enable without a register.
  logic first_valid;
  logic second_valid;
  logic group_enable;
  logic group_clock;

  assign group_enable = out_valid[0] || first_valid || second_valid || fdo_valid || !merge_rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  // ---------------------------------------------------------------------------
  // Merge stage 1
  // ---------------------------------------------------------------------------
  logic [1:0]                      first_type;
  logic [5:0]                      first_onu;
  logic [1:0]                      first_slot;
  logic [LANES-1:0][OUT_BIN_W-1:0] first_data;

  // Stage 1 has its own gate, because its enable comes straight from the lane
  // pins, where synthesis sees no timing and would leave a multiplexer.
  logic first_clock;

  fdeq_clock_gate u_first_gate (
    .clk     (group_clock),
    .en      (out_valid[0]),
    .test_en (test_mode),
    .gclk    (first_clock)
  );

  always_ff @(posedge group_clock) begin
    if (!merge_rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= out_valid[0];
  end

  // every lane carries the same tags, so lane 0's are taken
  always_ff @(posedge first_clock) begin
    first_type <= out_type;
    first_onu  <= out_onu;
    first_slot <= out_slot;
    first_data <= out_data;
  end

  // ---------------------------------------------------------------------------
  // Merge stage 2
  // ---------------------------------------------------------------------------
  logic [1:0]                      second_type;
  logic [5:0]                      second_onu;
  logic [1:0]                      second_slot;
  logic [LANES*OUT_BIN_W-1:0]      second_data;

  always_ff @(posedge group_clock) begin
    if (!merge_rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge group_clock) begin
    if (first_valid) begin
      second_type <= first_type;
      second_onu  <= first_onu;
      second_slot <= first_slot;
      second_data <= first_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress port registers
  // ---------------------------------------------------------------------------
  logic egress_valid;

  assign egress_valid = second_valid && !bist_active;

  always_ff @(posedge group_clock) begin
    if (!merge_rst_n)
      fdo_valid <= 1'b0;
    else
      fdo_valid <= egress_valid;
  end

  // Tags and data are reset and cleared after the last valid cycle, because
  // the ports must read zero whenever fdo_valid is low.
  always_ff @(posedge group_clock) begin
    if (!merge_rst_n) begin
      fdo_type <= '0;
      fdo_onu  <= '0;
      fdo_slot <= '0;
      fdo_data <= '0;
    end else if (egress_valid) begin
      fdo_type <= second_type;
      fdo_onu  <= second_onu;
      fdo_slot <= second_slot;
      fdo_data <= second_data;
    end else if (fdo_valid) begin
      fdo_type <= '0;
      fdo_onu  <= '0;
      fdo_slot <= '0;
      fdo_data <= '0;
    end
  end

endmodule
