// =============================================================================
// fdeq_retrain_bus.sv : estimate and coefficient registers around the inversion
// =============================================================================

module fdeq_retrain_bus
  import fdeq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              bist_active,
  input  logic                              retrain_start,
  input  logic [5:0]                        retrain_onu,

  // lane estimates
  input  logic [LANES-1:0]                  est_valid,
  input  logic [LANES-1:0][EST_WORD_W-1:0]  est_data,

  // inversion input
  output logic                              inv_valid,
  output logic [EST_WORD_W-1:0]             inv_est,
  output logic [3:0]                        inv_bin,
  output logic [5:0]                        inv_onu,

  // inversion output
  input  logic                              inv_out_valid,
  input  logic [COEF_WORD_W-1:0]            inv_out_coef,
  input  logic [3:0]                        inv_out_bin,
  input  logic [5:0]                        inv_out_onu,
  input  logic                              inv_out_singular,
  input  logic                              inv_out_saturated,

  // lane coefficient writes
  output logic [LANES-1:0]                  coef_we,
  output logic [7:0]                        coef_addr,
  output logic [COEF_WORD_W-1:0]            coef_data,

  // status events
  output logic                              singular,
  output logic                              saturated
);

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // The registers below load only on an estimate, an inversion result, the
  // clear of their valid bits, or retrain_start, so the gate stops them
  // between retrains without changing what they hold. est_count is cleared
  // only by retrain_start, which therefore enters the enable without a
  // register, as reset and BIST do.
  logic group_enable;
  logic group_clock;

  assign group_enable = |est_valid || inv_valid || inv_out_valid || |coef_we || singular || saturated ||
                        retrain_start || !rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  // ---------------------------------------------------------------------------
  // Estimate register
  // ---------------------------------------------------------------------------
  logic [EST_WORD_W-1:0] est_selected;
  logic [3:0]            est_count;

  // at most one lane answers in a cycle
  always_comb begin
    est_selected = '0;
    for (int p = 0; p < LANES; p++)
      est_selected = est_selected | (est_data[p] & {EST_WORD_W{est_valid[p]}});
  end

  always_ff @(posedge group_clock) begin
    if (!rst_n)
      inv_valid <= 1'b0;
    else
      inv_valid <= |est_valid;
  end

  // The estimate register has its own gate, because its enable comes straight
  // from the lane pins, where synthesis sees no timing.
  logic est_clock;

  fdeq_clock_gate u_est_gate (
    .clk     (group_clock),
    .en      (|est_valid),
    .test_en (test_mode),
    .gclk    (est_clock)
  );

  always_ff @(posedge est_clock) begin
    inv_est <= est_selected;
  end

  // estimates return in bin order
  always_ff @(posedge group_clock) begin
    if (retrain_start)
      est_count <= '0;
    else if (|est_valid)
      est_count <= est_count + 4'd1;
  end

  always_ff @(posedge est_clock) begin
    inv_bin <= est_count;
  end

  assign inv_onu = retrain_onu;

  // ---------------------------------------------------------------------------
  // Coefficient register
  // ---------------------------------------------------------------------------
  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      coef_we   <= '0;
      singular  <= 1'b0;
      saturated <= 1'b0;
    end else begin
      for (int p = 0; p < LANES; p++)
        coef_we[p] <= inv_out_valid && inv_out_bin[1:0] == 2'(p);
      singular  <= inv_out_valid && inv_out_singular;
      saturated <= inv_out_valid && inv_out_saturated;
    end
  end

  always_ff @(posedge group_clock) begin
    if (inv_out_valid) begin
      coef_addr <= {inv_out_onu, inv_out_bin[3:2]};
      coef_data <= inv_out_coef;
    end
  end

endmodule
