// =============================================================================
// fdeq_lane_bist_collar.sv : macro access and compare for memory BIST
// =============================================================================

module fdeq_lane_bist_collar
  import fdeq_pkg::*;
(
  input  logic                   clk,

  // BIST pins
  input  logic                   bist_mode,
  input  logic                   bist_wr,
  input  logic                   bist_rd,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_pattern,
  output logic [3:0]             bist_fail,

  // registered bist_mode, which flushes the payload path
  output logic                   mode,

  // functional requests
  input  logic                   estimate_ce,
  input  logic                   estimate_we,
  input  logic [7:0]             estimate_addr,
  input  logic [EST_WORD_W-1:0]  estimate_wdata,
  input  logic                   coefficient_ce,
  input  logic                   coefficient_we,
  input  logic [7:0]             coefficient_addr,
  input  logic [COEF_WORD_W-1:0] coefficient_wdata,
  input  logic                   delay_we,
  input  logic [6:0]             delay_waddr,
  input  logic [63:0]            delay_wdata,
  input  logic                   delay_re,
  input  logic [6:0]             delay_raddr,

  // macro pins
  output logic                   estimate_ram_ce,
  output logic                   estimate_ram_we,
  output logic [7:0]             estimate_ram_addr,
  output logic [EST_WORD_W-1:0]  estimate_ram_wdata,
  input  logic [EST_WORD_W-1:0]  estimate_ram_rdata,
  output logic                   coefficient_ram_ce,
  output logic                   coefficient_ram_we,
  output logic [7:0]             coefficient_ram_addr,
  output logic [COEF_WORD_W-1:0] coefficient_ram_wdata,
  input  logic [COEF_WORD_W-1:0] coefficient_ram_rdata,
  output logic                   delay_ram_we,
  output logic [6:0]             delay_ram_waddr,
  output logic [63:0]            delay_ram_wdata,
  output logic                   delay_ram_re,
  output logic [6:0]             delay_ram_raddr,
  input  logic [63:0]            delay_ram_rdata
);

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------
  logic       write_q;
  logic       read_q;
  logic [7:0] addr_q;
  logic       pattern_q;
  logic       delay_word;

  always_ff @(posedge clk) begin
    mode      <= bist_mode;
    write_q   <= bist_wr;
    read_q    <= bist_rd;
    addr_q    <= bist_addr;
    pattern_q <= bist_pattern;
  end

  // the delay line has 128 words
  assign delay_word = !addr_q[7];

  // ---------------------------------------------------------------------------
  // Macro select
  // ---------------------------------------------------------------------------
  always_comb begin
    if (mode) begin
      estimate_ram_ce       = write_q || read_q;
      estimate_ram_we       = write_q;
      estimate_ram_addr     = addr_q;
      estimate_ram_wdata    = {EST_WORD_W{pattern_q}};
      coefficient_ram_ce    = write_q || read_q;
      coefficient_ram_we    = write_q;
      coefficient_ram_addr  = addr_q;
      coefficient_ram_wdata = {COEF_WORD_W{pattern_q}};
      delay_ram_we          = write_q && delay_word;
      delay_ram_waddr       = addr_q[6:0];
      delay_ram_wdata       = {64{pattern_q}};
      delay_ram_re          = read_q && delay_word;
      delay_ram_raddr       = addr_q[6:0];
    end else begin
      estimate_ram_ce       = estimate_ce;
      estimate_ram_we       = estimate_we;
      estimate_ram_addr     = estimate_addr;
      estimate_ram_wdata    = estimate_wdata;
      coefficient_ram_ce    = coefficient_ce;
      coefficient_ram_we    = coefficient_we;
      coefficient_ram_addr  = coefficient_addr;
      coefficient_ram_wdata = coefficient_wdata;
      delay_ram_we          = delay_we;
      delay_ram_waddr       = delay_waddr;
      delay_ram_wdata       = delay_wdata;
      delay_ram_re          = delay_re;
      delay_ram_raddr       = delay_raddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  logic       check_q;
  logic       check_delay_q;
  logic       expected_q;
  logic [3:0] mismatch_q;

  always_ff @(posedge clk) begin
    check_q       <= mode && read_q;
    check_delay_q <= mode && read_q && delay_word;
    expected_q    <= pattern_q;
  end

  always_ff @(posedge clk) begin
    mismatch_q[0] <= check_q && (estimate_ram_rdata != {EST_WORD_W{expected_q}});
    mismatch_q[1] <= check_q && (coefficient_ram_rdata[63:0] != {64{expected_q}});
    mismatch_q[2] <= check_q && (coefficient_ram_rdata[COEF_WORD_W-1:64] != {(COEF_WORD_W-64){expected_q}});
    mismatch_q[3] <= check_delay_q && (delay_ram_rdata != {64{expected_q}});
  end

  // ---------------------------------------------------------------------------
  // Fail flags
  // ---------------------------------------------------------------------------
  // Cleared from the pin, because the root gate closes one edge after
  // bist_mode falls and the registered copy would leave the flags set.
  always_ff @(posedge clk) begin
    if (!bist_mode)
      bist_fail <= 4'd0;
    else
      bist_fail <= bist_fail | mismatch_q;
  end

endmodule
