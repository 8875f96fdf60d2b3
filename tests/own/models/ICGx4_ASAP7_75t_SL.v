// =============================================================================
// ICGx4_ASAP7_75t_SL.v : simulation model of the group clock gate
// =============================================================================

module ICGx4_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  initial
    fdeq_tb_pkg::gate_instances++;

  always @(posedge CLK) begin
    if (enable_latch)
      fdeq_tb_pkg::gate_pulses++;
  end

  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
