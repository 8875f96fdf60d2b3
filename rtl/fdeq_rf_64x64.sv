// =============================================================================
// fdeq_rf_64x64.sv : fakeregfile_64x64 two-port macro wrapper
// =============================================================================

module fdeq_rf_64x64 (
  input  logic         wclk,
  input  logic         we,
  input  logic [5:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  input  logic         rclk,
  input  logic         re,
  input  logic [5:0]   raddr,
  output logic [63:0]  rdata
);

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
