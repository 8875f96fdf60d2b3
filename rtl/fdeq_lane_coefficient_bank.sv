// =============================================================================
// fdeq_lane_coefficient_bank.sv : coefficient writes, payload reads, W register
// =============================================================================

module fdeq_lane_coefficient_bank
  import fdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // write pins
  input  logic                   coef_we,
  input  logic [7:0]             coef_addr,
  input  logic [COEF_WORD_W-1:0] coef_data,

  // payload read, cycle 4 + L
  input  logic                   read,
  input  logic [7:0]             read_addr,

  // bank macros, low and high together
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic [COEF_WORD_W-1:0] ram_wdata,
  input  logic [COEF_WORD_W-1:0] ram_rdata,

  // W, cycle 6 + L
  output logic [COEF_WORD_W-1:0] coefficient
);

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------
  logic                   write_q;
  logic [7:0]             write_addr_q;
  logic [COEF_WORD_W-1:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_q <= 1'b0;
    else
      write_q <= coef_we;
  end

  always_ff @(posedge clk) begin
    if (coef_we) begin
      write_addr_q <= coef_addr;
      write_data_q <= coef_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  assign ram_ce    = write_q || read;
  assign ram_we    = write_q;
  assign ram_addr  = write_q ? write_addr_q : read_addr;
  assign ram_wdata = write_data_q;

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------
  logic read_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  always_ff @(posedge clk) begin
    if (read_q)
      coefficient <= ram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // A retrain's writes land before its burst's first payload read. The check
  // waits for a known reset, so that a four-state start does not trip it.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(write_q && read))
    else $error("coefficient write met a payload read");

endmodule
