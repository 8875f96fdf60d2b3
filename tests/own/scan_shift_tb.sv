// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk       = 1'b0;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [19:0] scan_in   = '0;
  wire  [19:0] scan_out;

`ifdef SCAN_LANE
  localparam int CHAINS = 4;
  localparam int LANES  = 1;

  fdeq_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .bist_mode    (1'b0),
    .bist_wr      (1'b0),
    .bist_rd      (1'b0),
    .seq_gate_en  (1'b0),
    .seq_req      (1'b0),
    .coef_we      (1'b0),
    .in_valid     (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  assign scan_out[19:4] = '0;
`else
  localparam int CHAINS = 20;
  localparam int LANES  = 4;

  // both clocks shift at the same 10 ns period
  fdeq_slice dut (
    .clk_core   (clk),
    .clk_ctl    (clk),
    .rst_core_n (1'b1),
    .rst_ctl_n  (1'b1),
    .fdi_valid  (1'b0),
    .ctl_req    (1'b0),
    .bist_mode  (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real PERIOD_NS = 10.0;

  string level      = "netlist";
  int    lane_flops = 0;
  int    top_flops  = 0;
  int    limit;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Shift
  // ===========================================================================

  logic [19:0] sent [$];
  logic [19:0] seen [$];
  int          faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20)
      $display("scan_shift %s: %s", level, text);
  endfunction

  // Sample i is taken before bit i goes in, so a chain of d flip-flops shows
  // bit i - d of its input there.
  task automatic shift(input logic [19:0] bits);
    @(negedge clk);
    seen.push_back(scan_out);
    sent.push_back(bits);
    scan_in = bits;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    int    marker;
    int    lengths [20];
    int    lane_sum;
    int    top_sum;
    string lengths_text;

    void'($value$plusargs("level=%s", level));
    void'($value$plusargs("lane_flops=%d", lane_flops));
    void'($value$plusargs("top_flops=%d", top_flops));
    if (lane_flops == 0 || (LANES > 1 && top_flops == 0)) begin
      $display("scan_shift %s: FAIL, no flip-flop count given", level);
      $fatal(1);
    end
    limit = (lane_flops > top_flops ? lane_flops : top_flops) + 16;

    // Zeros flush every chain, then one marker bit and a random stream go
    // in. A chain of d inverting flip-flops shows the parity of d after the
    // flush, and the marker d samples after it went in.
    for (int t = 0; t < limit; t++)
      shift('0);
    marker = sent.size();
    shift('1);
    for (int t = 0; t < limit; t++)
      shift('0);
    for (int t = 0; t < limit; t++)
      shift(20'($urandom));
    for (int t = 0; t < limit; t++)
      shift('0);

    for (int k = 0; k < CHAINS; k++) begin
      logic flushed;
      int   wrong;
      flushed    = seen[marker][k];
      lengths[k] = 0;
      if ($isunknown(flushed)) begin
        fault($sformatf("chain %0d: scan_out unknown after %0d shifts", k, limit));
        continue;
      end
      for (int i = marker + 1; i <= marker + limit && lengths[k] == 0; i++)
        if (seen[i][k] !== flushed)
          lengths[k] = i - marker;
      if (lengths[k] == 0) begin
        fault($sformatf("chain %0d: the marker never reached scan_out", k));
        continue;
      end
      if (flushed != 1'(lengths[k] % 2))
        fault($sformatf("chain %0d: %0d flip-flops but a %s output", k, lengths[k],
                        flushed ? "inverted" : "true"));
      wrong = 0;
      for (int i = lengths[k]; i < seen.size(); i++)
        if (seen[i][k] !== (sent[i - lengths[k]][k] ^ flushed))
          wrong++;
      if (wrong > 0)
        fault($sformatf("chain %0d: %0d of %0d bits wrong after %0d flip-flops", k, wrong,
                        seen.size() - lengths[k], lengths[k]));
    end

    // Every scan flip-flop of a level lies on exactly one of its chains.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum = 0;
      for (int k = 4 * lane; k < 4 * lane + 4; k++)
        lane_sum += lengths[k];
      if (lane_sum != lane_flops)
        fault($sformatf("lane %0d: chains hold %0d flip-flops, the netlist %0d", lane, lane_sum, lane_flops));
    end
    top_sum = 0;
    if (LANES > 1) begin
      for (int k = 16; k < 20; k++)
        top_sum += lengths[k];
      if (top_sum != top_flops)
        fault($sformatf("top: chains hold %0d flip-flops, the netlist %0d", top_sum, top_flops));
    end

    lengths_text = "";
    for (int k = 0; k < CHAINS; k++)
      lengths_text = {lengths_text, $sformatf(" %0d", lengths[k])};
    if (faults == 0)
      $display("scan_shift %s: PASS %0d chains shift %0d bits each, lengths%s",
               level, CHAINS, seen.size(), lengths_text);
    else begin
      $display("scan_shift %s: FAIL %0d faults, lengths%s", level, faults, lengths_text);
      $fatal(1);
    end
    $finish;
  end

endmodule
