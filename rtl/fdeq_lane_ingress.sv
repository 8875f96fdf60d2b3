// =============================================================================
// fdeq_lane_ingress.sv : lane input registers and write stage
// =============================================================================

module fdeq_lane_ingress
  import fdeq_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // pins, cycle 2 (trn_data cycle 3)
  input  logic                in_valid,
  input  logic [1:0]          in_type,
  input  logic [5:0]          in_onu,
  input  logic [1:0]          in_slot,
  input  logic [IN_BIN_W-1:0] in_data,
  input  logic [31:0]         trn_data,
  input  logic                seq_acc,
  input  logic                seq_first,
  input  logic                seq_equalize,

  // write stage, cycle 4
  output logic                write_valid,
  output logic [50:0]         write_word,
  output logic                training,
  output logic                training_first,
  output logic [31:0]         reference
);

  // ---------------------------------------------------------------------------
  // Input registers, cycle 3
  // ---------------------------------------------------------------------------
  logic                valid_q;
  logic [1:0]          type_q;
  logic [5:0]          onu_q;
  logic [1:0]          slot_q;
  logic [IN_BIN_W-1:0] data_q;
  logic                accumulate_q;
  logic                first_q;
  logic                equalize_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      type_q       <= in_type;
      onu_q        <= in_onu;
      slot_q       <= in_slot;
      data_q       <= in_data;
      accumulate_q <= seq_acc;
      first_q      <= seq_first;
      equalize_q   <= seq_equalize;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage, cycle 4
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      training    <= 1'b0;
    end else begin
      write_valid <= valid_q;
      training    <= valid_q && accumulate_q;
    end
  end

  // delay line word
  always_ff @(posedge clk) begin
    if (valid_q) begin
      write_word     <= {equalize_q && (type_q == TYPE_PAYLOAD), onu_q, type_q, slot_q, data_q};
      training_first <= first_q;
    end
  end

  // reference for the bin in the input register
  always_ff @(posedge clk) begin
    if (valid_q && accumulate_q)
      reference <= trn_data;
  end

endmodule
