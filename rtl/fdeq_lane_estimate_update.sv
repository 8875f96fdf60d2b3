// =============================================================================
// fdeq_lane_estimate_update.sv : running estimate read, update and write
// =============================================================================

module fdeq_lane_estimate_update
  import fdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // request pins
  input  logic                   seq_req,
  input  logic [5:0]             seq_req_onu,
  input  logic [1:0]             seq_req_slot,
  input  logic [1:0]             seq_req_nlog2,
  input  logic [2:0]             seq_req_k,
  input  logic                   seq_req_untrained,

  // header sums of the requested slot
  output logic [1:0]             slot,
  input  logic [8*ACC_W-1:0]     sums,

  // estimate macro
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic [EST_WORD_W-1:0]  ram_wdata,
  input  logic [EST_WORD_W-1:0]  ram_rdata,

  // estimate out, five cycles after the request pin
  output logic                   est_valid,
  output logic [EST_WORD_W-1:0]  est_data
);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  // sat_16(Round(sum, 10 + log2 N))
  function automatic logic [EST_W-1:0] average(input logic [ACC_W-1:0] sum, input logic [1:0] nlog2);
    logic signed [ACC_W:0] bias;
    logic signed [ACC_W:0] scaled;

    bias = '0;
    bias[AVG_SHIFT - 1 + int'(nlog2)] = 1'b1;
    scaled = ($signed({sum[ACC_W-1], sum}) + bias) >>> (AVG_SHIFT + int'(nlog2));

    if (scaled > 32767)
      return 16'h7fff;
    else if (scaled < -32768)
      return 16'h8000;
    else
      return scaled[EST_W-1:0];
  endfunction

  // E + ((A - E) >>> k), which lies between E and A
  function automatic logic [EST_W-1:0] update(input logic [EST_W-1:0] estimate, input logic [EST_W-1:0] target, input logic [2:0] shift);
    logic signed [EST_W:0] step;

    step = ($signed({target[EST_W-1], target}) - $signed({estimate[EST_W-1], estimate})) >>> shift;
    return estimate + step[EST_W-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  // The fields are held from the request to the write back, so requests must
  // be at least five cycles apart.
  logic       request_q;
  logic [5:0] onu_q;
  logic [1:0] slot_q;
  logic [1:0] nlog2_q;
  logic [2:0] shift_q;
  logic       untrained_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      request_q <= 1'b0;
    else
      request_q <= seq_req;
  end

  always_ff @(posedge clk) begin
    if (seq_req) begin
      onu_q       <= seq_req_onu;
      slot_q      <= seq_req_slot;
      nlog2_q     <= seq_req_nlog2;
      shift_q     <= seq_req_k;
      untrained_q <= seq_req_untrained;
    end
  end

  assign slot = slot_q;

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  // read, read data, update, then est_valid with the write back
  logic                  read_q;
  logic                  data_q;
  logic                  update_q;
  logic [EST_WORD_W-1:0] estimate_q;
  logic [EST_WORD_W-1:0] average_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q    <= 1'b0;
      data_q    <= 1'b0;
      update_q  <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      read_q    <= request_q;
      data_q    <= read_q;
      update_q  <= data_q;
      est_valid <= update_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_q && !untrained_q)
      estimate_q <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (data_q) begin
      for (int p = 0; p < 8; p++)
        average_q[p*EST_W +: EST_W] <= average(sums[p*ACC_W +: ACC_W], nlog2_q);
    end
  end

  always_ff @(posedge clk) begin
    if (update_q) begin
      for (int p = 0; p < 8; p++) begin
        if (untrained_q)
          est_data[p*EST_W +: EST_W] <= average_q[p*EST_W +: EST_W];
        else
          est_data[p*EST_W +: EST_W] <= update(estimate_q[p*EST_W +: EST_W], average_q[p*EST_W +: EST_W], shift_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  // An untrained ONU takes E = A, so its old estimate is not read.
  assign ram_ce    = (read_q && !untrained_q) || est_valid;
  assign ram_we    = est_valid;
  assign ram_addr  = {onu_q, slot_q};
  assign ram_wdata = est_data;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) request_q |-> !(read_q || data_q || update_q || est_valid))
    else $error("estimate requests less than five cycles apart");

endmodule
