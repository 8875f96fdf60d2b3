// =============================================================================
// fdeq_trn_store.sv : training spectrum store with its BIST collar
// =============================================================================

module fdeq_trn_store
  import fdeq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          bist_active,

  // training read, cycle 0
  input  logic                          train_read,
  input  logic [5:0]                    train_addr,
  input  logic                          train_pol,

  // control access, offset within TRAIN
  input  logic                          ctl_write,
  input  logic                          ctl_read,
  input  logic [8:0]                    ctl_addr,
  input  logic [31:0]                   ctl_wdata,
  output logic                          ctl_read_grant,
  output logic                          ctl_read_done,
  output logic [31:0]                   ctl_read_data,

  // BIST commands
  input  logic                          bist_wr,
  input  logic                          bist_rd,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_pattern,
  output logic [LANES-1:0]              bist_fail,

  // lane references, cycle 3
  output logic [LANES-1:0][31:0]        trn_data
);

  // ---------------------------------------------------------------------------
  // Control address fields
  // ---------------------------------------------------------------------------
  logic       ctl_pol;
  logic [1:0] ctl_lane;
  logic [5:0] ctl_entry;
  logic       bist_in_range;

  assign ctl_pol       = ctl_addr[0];
  assign ctl_lane      = ctl_addr[2:1];
  assign ctl_entry     = {ctl_addr[8:5], ctl_addr[4:3]};
  assign bist_in_range = bist_addr[7:6] == 2'd0;

  // ---------------------------------------------------------------------------
  // Read port, cycle 1
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] read_enable;
  logic [5:0]       read_addr;
  logic             read_pol;
  logic             read_control;
  logic             read_bist;
  logic             read_pattern;

  // A training read takes the port first, and a control read waits for a
  // free cycle. The grant reaches the control core one cycle late, so a
  // request still standing in the cycle after its grant is not granted again.
  logic grant;

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // The registers below load only on a training read, a control access or
  // BIST, or while their own strobes run down, so the gate stops them
  // without changing what they hold. The macros keep their own gates on the
  // free clock.
  logic [LANES-1:0] write_enable;
  logic [LANES-1:0] data_valid;
  logic             data_control;
  logic             data_bist;
  logic             group_enable;
  logic             group_clock;

  assign group_enable = train_read || ctl_read || ctl_write || |read_enable || read_control || read_bist ||
                        |write_enable || |data_valid || data_control || data_bist || ctl_read_done ||
                        |bist_fail || !rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  assign grant          = ctl_read && !train_read && !read_control && !bist_active;
  assign ctl_read_grant = read_control;

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      read_enable  <= '0;
      read_control <= 1'b0;
      read_bist    <= 1'b0;
    end else begin
      read_control <= grant;
      read_bist    <= bist_active && bist_rd && bist_in_range;
      for (int p = 0; p < LANES; p++) begin
        if (bist_active)
          read_enable[p] <= bist_rd && bist_in_range;
        else
          read_enable[p] <= train_read || (ctl_read && !read_control && ctl_lane == 2'(p));
      end
    end
  end

  always_ff @(posedge group_clock) begin
    if (bist_active) begin
      read_addr    <= bist_addr[5:0];
      read_pattern <= bist_pattern;
    end else if (train_read) begin
      read_addr    <= train_addr;
      read_pol     <= train_pol;
    end else if (grant) begin
      read_addr    <= ctl_entry;
      read_pol     <= ctl_pol;
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  logic [5:0]       write_addr;
  logic [31:0]      write_data;
  logic [1:0]       write_half;

  // TRAIN writes from the control port are dropped during BIST
  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        if (bist_active)
          write_enable[p] <= bist_wr && bist_in_range;
        else
          write_enable[p] <= ctl_write && ctl_lane == 2'(p);
      end
    end
  end

  always_ff @(posedge group_clock) begin
    if (bist_active && bist_wr) begin
      write_addr <= bist_addr[5:0];
      write_data <= {32{bist_pattern}};
      write_half <= 2'b11;
    end else if (!bist_active && ctl_write) begin
      write_addr <= ctl_entry;
      write_data <= ctl_wdata;
      write_half <= {ctl_pol, !ctl_pol};
    end
  end

  // ---------------------------------------------------------------------------
  // Macros and their clock gates
  // ---------------------------------------------------------------------------
  logic                   write_clock;
  logic                   read_clock;
  logic [LANES-1:0][63:0] macro_data;

  fdeq_clock_gate u_write_gate (
    .clk     (clk),
    .en      (|write_enable),
    .test_en (test_mode),
    .gclk    (write_clock)
  );

  fdeq_clock_gate u_read_gate (
    .clk     (clk),
    .en      (|read_enable),
    .test_en (test_mode),
    .gclk    (read_clock)
  );

  for (genvar p = 0; p < LANES; p++) begin : g_macro
    fdeq_rf_64x64 u_ram (
      .wclk  (write_clock),
      .we    (write_enable[p]),
      .waddr (write_addr),
      .wdata ({write_data, write_data}),
      .wmask ({{32{write_half[1]}}, {32{write_half[0]}}}),
      .rclk  (read_clock),
      .re    (read_enable[p]),
      .raddr (read_addr),
      .rdata (macro_data[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data, cycle 2
  // ---------------------------------------------------------------------------
  logic             data_pol;
  logic             data_pattern;

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      data_valid   <= '0;
      data_control <= 1'b0;
      data_bist    <= 1'b0;
    end else begin
      data_valid   <= read_enable & {LANES{!read_bist}};
      data_control <= read_control;
      data_bist    <= read_bist;
    end
  end

  always_ff @(posedge group_clock) begin
    if (|read_enable) begin
      data_pol     <= read_pol;
      data_pattern <= read_pattern;
    end
  end

  // lane reference, or the control read result
  always_ff @(posedge group_clock) begin
    for (int p = 0; p < LANES; p++) begin
      if (data_valid[p])
        trn_data[p] <= data_pol ? macro_data[p][63:32] : macro_data[p][31:0];
    end
  end

  always_ff @(posedge group_clock) begin
    if (!rst_n)
      ctl_read_done <= 1'b0;
    else
      ctl_read_done <= data_control;
  end

  assign ctl_read_data = trn_data[ctl_lane];

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge group_clock) begin
    if (!rst_n || !bist_active) begin
      bist_fail <= '0;
    end else if (data_bist) begin
      for (int p = 0; p < LANES; p++)
        bist_fail[p] <= bist_fail[p] || macro_data[p] != {64{data_pattern}};
    end
  end

endmodule
