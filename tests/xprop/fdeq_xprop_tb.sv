// =============================================================================
// fdeq_xprop_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module fdeq_xprop_tb;

  // ===========================================================================
  // Design under test, every input known and no traffic
  // ===========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_ctl    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;
  logic         fdo_valid;
  logic [1:0]   fdo_slot;
  logic [1:0]   fdo_type;
  logic [5:0]   fdo_onu;
  logic [191:0] fdo_data;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [19:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  fdeq_slice dut (
    .clk_core   (clk_core),
    .clk_ctl    (clk_ctl),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .fdi_valid  (1'b0),
    .fdi_slot   (2'b0),
    .fdi_type   (2'b0),
    .fdi_onu    (6'b0),
    .fdi_data   (160'b0),
    .fdo_valid  (fdo_valid),
    .fdo_slot   (fdo_slot),
    .fdo_type   (fdo_type),
    .fdo_onu    (fdo_onu),
    .fdo_data   (fdo_data),
    .ctl_req    (1'b0),
    .ctl_wr     (1'b0),
    .ctl_addr   (12'b0),
    .ctl_wdata  (32'b0),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'b0),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam int CORE_CHECKS = 600;
  localparam int CTL_CHECKS  = 60;

  always #0.470 clk_core = ~clk_core;

  initial begin
    #3.217;
    forever #5.0 clk_ctl = ~clk_ctl;
  end

  // Assertions stay off until the core reset has reached every flop, because
  // the design's own assertions would otherwise judge the unknown start state.
  initial begin
    $assertoff(0, dut);
    repeat (8)
      @(negedge clk_core);
    $asserton(0, dut);
  end

  // both resets from time zero, the control side released first
  initial begin
    repeat (6)
      @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    repeat (4)
      @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  // ===========================================================================
  // Checks from the cycle after each reset has acted
  // ===========================================================================

  int core_unknown = 0;
  int ctl_unknown  = 0;
  int data_unknown = 0;
  int core_checked = 0;
  int ctl_checked  = 0;

  initial begin : core_checks
    repeat (8)
      @(negedge clk_core);
    repeat (CORE_CHECKS) begin
      @(negedge clk_core);
      core_checked++;
      if ($isunknown({fdo_valid, fdo_slot, fdo_type, fdo_onu, bist_done, bist_fail})) begin
        core_unknown++;
        if (core_unknown <= 10)
          $display("unknown at %0.3f ns: fdo_valid %b fdo_slot %b fdo_type %b fdo_onu %b bist_done %b bist_fail %b",
                   $realtime, fdo_valid, fdo_slot, fdo_type, fdo_onu, bist_done, bist_fail);
      end
      if ($isunknown(fdo_data))
        data_unknown++;
    end
  end

  initial begin : control_checks
    repeat (4)
      @(negedge clk_ctl);
    repeat (CTL_CHECKS) begin
      @(negedge clk_ctl);
      ctl_checked++;
      if ($isunknown({ctl_ack, ctl_rdata})) begin
        ctl_unknown++;
        if (ctl_unknown <= 10)
          $display("unknown at %0.3f ns: ctl_ack %b ctl_rdata %h", $realtime, ctl_ack, ctl_rdata);
      end
    end
  end

  initial begin : verdict
    #700.0;
    $display("core edges checked %0d with %0d unknown, control edges checked %0d with %0d unknown",
             core_checked, core_unknown, ctl_checked, ctl_unknown);
    $display("fdo_data unknown in %0d core edges (not judged)", data_unknown);
    if (core_checked < CORE_CHECKS || ctl_checked < CTL_CHECKS) begin
      $error("the checks did not run to the end");
      $display("XPROP FAIL");
    end else if (core_unknown != 0 || ctl_unknown != 0) begin
      $error("a control output is unknown after reset");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
