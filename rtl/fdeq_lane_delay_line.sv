// =============================================================================
// fdeq_lane_delay_line.sv : payload delay line addressing and tracking
// =============================================================================

module fdeq_lane_delay_line
  import fdeq_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,

  // write, cycle 4
  input  logic        write_valid,
  input  logic [50:0] write_word,

  // register file
  output logic        ram_we,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic        ram_re,
  output logic [6:0]  ram_raddr,

  // read data valid, cycle 4 + L
  output logic        read_valid
);

  // written at cycle 4, read at 3 + L
  localparam int SPAN = DELAY_L - 1;

  // ---------------------------------------------------------------------------
  // Address
  // ---------------------------------------------------------------------------
  // The pointer advances on every lane clock, so an entry is read SPAN cycles
  // after its write at pointer - SPAN. The gate stays open while entries are due.
  logic [6:0] pointer;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pointer <= '0;
    else
      pointer <= pointer + 7'd1;
  end

  // ---------------------------------------------------------------------------
  // Due entries
  // ---------------------------------------------------------------------------
  logic [SPAN-1:0] due;

  always_ff @(posedge clk) begin
    if (!reset_n || flush)
      due <= '0;
    else
      due <= {due[SPAN-2:0], write_valid};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush)
      read_valid <= 1'b0;
    else
      read_valid <= ram_re;
  end

  // ---------------------------------------------------------------------------
  // Register file port
  // ---------------------------------------------------------------------------
  assign ram_we    = write_valid;
  assign ram_waddr = pointer;
  assign ram_wdata = {13'd0, write_word};
  assign ram_re    = due[SPAN-1];
  assign ram_raddr = pointer - 7'(SPAN);

endmodule
