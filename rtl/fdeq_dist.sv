// =============================================================================
// fdeq_dist.sv : ingress port registers and distribution to the lanes
// =============================================================================

module fdeq_dist
  import fdeq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              bist_active,

  // ingress ports
  input  logic                              fdi_valid,
  input  logic [1:0]                        fdi_slot,
  input  logic [1:0]                        fdi_type,
  input  logic [5:0]                        fdi_onu,
  input  logic [LANES*IN_BIN_W-1:0]         fdi_data,

  // port registers, cycle 0
  output logic                              port_valid,
  output logic                              port_training,
  output logic                              port_accept,
  output logic [1:0]                        port_slot,
  output logic [1:0]                        port_type,
  output logic [5:0]                        port_onu,

  // sequencer flags, cycle 1
  input  logic                              flag_acc,
  input  logic                              flag_first,
  input  logic                              flag_equalize,

  // lane inputs, cycle 2
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][1:0]             lane_type,
  output logic [LANES-1:0][5:0]             lane_onu,
  output logic [LANES-1:0][1:0]             lane_slot,
  output logic [LANES-1:0][IN_BIN_W-1:0]    lane_data,
  output logic [LANES-1:0]                  lane_acc,
  output logic [LANES-1:0]                  lane_first,
  output logic [LANES-1:0]                  lane_equalize
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic [LANES*IN_BIN_W-1:0] port_data;
  logic                      ingress_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      port_training <= 1'b0;
    end else begin
      port_valid    <= fdi_valid;
      port_training <= fdi_valid && (fdi_type == TYPE_TRAIN_X || fdi_type == TYPE_TRAIN_Y);
    end
  end

  // These registers load on every cycle and take no clock gate. An enable
  // from fdi_valid would reach a gate clocked ahead of the mean, which leaves
  // too little of the 800 ps period behind the port budget. Their content is
  // read only while port_valid is high.
  always_ff @(posedge clk) begin
    port_slot <= fdi_slot;
    port_type <= fdi_type;
    port_onu  <= fdi_onu;
    port_data <= fdi_data;
  end

  // Ingress opens at the first slot 0 after reset or BIST, so that a block
  // cut by either is never taken as part of a header. The local copy of the
  // BIST mode keeps the synchronizer's wide fan-out off this path.
  logic ingress_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ingress_blocked <= 1'b1;
    else
      ingress_blocked <= bist_active;
  end

  assign port_accept = port_valid && !ingress_blocked && (ingress_open || port_slot == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || ingress_blocked)
      ingress_open <= 1'b0;
    else if (port_accept)
      ingress_open <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // Both stages load only while a valid bin is at the port register or in
  // them, so the gate stops them without changing what they hold. Reset and
  // BIST enter the enable without a register, so that a one-cycle reset still
  // clears the valid bits.
  logic [LANES-1:0] stage_valid;
  logic             group_enable;
  logic             group_clock;

  assign group_enable = port_valid || |stage_valid || |lane_valid || !rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  // ---------------------------------------------------------------------------
  // Distribution stage 1
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][1:0]           stage_type;
  logic [LANES-1:0][5:0]           stage_onu;
  logic [LANES-1:0][1:0]           stage_slot;
  logic [LANES-1:0][IN_BIN_W-1:0]  stage_data;

  always_ff @(posedge group_clock) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {LANES{port_accept}};
  end

  always_ff @(posedge group_clock) begin
    for (int p = 0; p < LANES; p++) begin
      if (port_accept) begin
        stage_type[p] <= port_type;
        stage_onu[p]  <= port_onu;
        stage_slot[p] <= port_slot;
        stage_data[p] <= port_data[p*IN_BIN_W +: IN_BIN_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Distribution stage 2, at the lane pins
  // ---------------------------------------------------------------------------
  always_ff @(posedge group_clock) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= stage_valid;
  end

  always_ff @(posedge group_clock) begin
    for (int p = 0; p < LANES; p++) begin
      if (stage_valid[p]) begin
        lane_type[p] <= stage_type[p];
        lane_onu[p]  <= stage_onu[p];
        lane_slot[p] <= stage_slot[p];
        lane_data[p] <= stage_data[p];
      end
    end
  end

  // flags
  always_ff @(posedge group_clock) begin
    for (int p = 0; p < LANES; p++) begin
      if (!rst_n) begin
        lane_acc[p]      <= 1'b0;
        lane_first[p]    <= 1'b0;
        lane_equalize[p] <= 1'b0;
      end else if (stage_valid[p]) begin
        lane_acc[p]      <= flag_acc;
        lane_first[p]    <= flag_first;
        lane_equalize[p] <= flag_equalize;
      end
    end
  end

endmodule
