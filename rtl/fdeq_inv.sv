// =============================================================================
// fdeq_inv.sv : 2x2 Jones matrix inversion pipeline
// =============================================================================

module fdeq_inv
  import fdeq_pkg::*;
#(
  parameter int MULTS = INV_MULTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_active,
  input  logic         in_valid,
  input  logic [127:0] in_est,
  input  logic [3:0]   in_bin,
  input  logic [5:0]   in_onu,
  output logic         out_valid,
  output logic [95:0]  out_coef,
  output logic [3:0]   out_bin,
  output logic [5:0]   out_onu,
  output logic         out_singular,
  output logic         out_saturated
);

  localparam int INV_LAT    = (MULTS == 3) ? 12 : 14;
  localparam int INTERVAL   = (MULTS == 3) ? 3 : 4;
  localparam int EST_STAGES = 3;
  localparam int TAG_STAGES = (INV_LAT - 1) / INTERVAL + 1;

  // ---------------------------------------------------------------------------
  // Complex helpers, {im, re} with 17-bit parts
  // ---------------------------------------------------------------------------
  function automatic logic [33:0] extend(logic [31:0] element);
    logic signed [16:0] re;
    logic signed [16:0] im;
    re = 17'(signed'(element[15:0]));
    im = 17'(signed'(element[31:16]));
    return {im, re};
  endfunction

  function automatic logic [33:0] negate(logic [31:0] element);
    logic signed [16:0] re;
    logic signed [16:0] im;
    re = 17'(signed'(element[15:0]));
    im = 17'(signed'(element[31:16]));
    return {-im, -re};
  endfunction

  // ---------------------------------------------------------------------------
  // Bin ages
  // ---------------------------------------------------------------------------
  // age[k] is high while a bin that entered k cycles ago is in flight, and
  // every register load and multiplier issue below is keyed to it.
  logic [INV_LAT:0] age;

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // Every register of the pipeline loads only while a bin is in flight, so
  // the gate stops it between retrains without changing what it holds.
  // Reset and BIST enter the enable without a register.
  logic group_enable;
  logic group_clock;

  assign group_enable = in_valid || |age[INV_LAT:1] || !rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      age[INV_LAT:1] <= '0;
    end else begin
      age[INV_LAT:1] <= age[INV_LAT-1:0];
    end
  end

  assign age[0] = in_valid;

  // ---------------------------------------------------------------------------
  // Estimate and tag stages, one per bin interval
  // ---------------------------------------------------------------------------
  logic [127:0] est [EST_STAGES];
  logic [9:0]   tag [TAG_STAGES];

  always_ff @(posedge group_clock) begin
    if (age[0]) begin
      est[0] <= in_est;
      tag[0] <= {in_bin, in_onu};
    end
  end

  for (genvar j = 1; j < EST_STAGES; j++) begin : g_est
    always_ff @(posedge group_clock) begin
      if (age[j*INTERVAL]) begin
        est[j] <= est[j-1];
      end
    end
  end

  for (genvar j = 1; j < TAG_STAGES; j++) begin : g_tag
    always_ff @(posedge group_clock) begin
      if (age[j*INTERVAL]) begin
        tag[j] <= tag[j-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared complex multipliers
  // ---------------------------------------------------------------------------
  logic [3:0]        issue [MULTS];
  logic [MULTS-1:0]  load;
  logic [MULTS-1:0]  capture;
  logic [67:0]       operand [MULTS];
  logic [33:0]       product_re [MULTS];
  logic [33:0]       product_im [MULTS];

  for (genvar i = 0; i < MULTS; i++) begin : g_mult
    assign load[i] = |issue[i];

    fdeq_inv_cmul u_cmul (
      .clk     (group_clock),
      .load    (load[i]),
      .capture (capture[i]),
      .a_re    (operand[i][16:0]),
      .a_im    (operand[i][33:17]),
      .b_re    (operand[i][50:34]),
      .b_im    (operand[i][67:51]),
      .p_re    (product_re[i]),
      .p_im    (product_im[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Determinant and its rounded copy dq
  // ---------------------------------------------------------------------------
  // Both determinant products come from multipliers 0 and 1. Each part of
  // det lies within +-(2^32 - 2^16), so 33 bits hold it and dq fits 17.
  logic [32:0]        det_re;
  logic [32:0]        det_im;
  logic signed [16:0] dq_re;
  logic signed [16:0] dq_im;
  logic [33:0]        dq;
  logic [33:0]        dq_conj;
  logic [33:0]        dq_conj_q;

  assign det_re  = product_re[0][32:0] - product_re[1][32:0];
  assign det_im  = product_im[0][32:0] - product_im[1][32:0];
  assign dq_re   = 17'((det_re + 33'd32768) >> 16);
  assign dq_im   = 17'((det_im + 33'd32768) >> 16);
  assign dq      = {dq_im, dq_re};
  assign dq_conj = {-dq_im, dq_re};

  always_ff @(posedge group_clock) begin
    if (age[3]) begin
      dq_conj_q <= dq_conj;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalizer and reciprocal table
  // ---------------------------------------------------------------------------
  logic [32:0] magnitude;
  logic        singular_next;
  logic [5:0]  lead_next;
  logic [7:0]  index_next;

  logic        singular;
  logic [7:0]  index;
  logic [3:0]  quotient_shift;
  logic [3:0]  coef_shift;
  logic        singular_late;
  logic [3:0]  coef_shift_late;
  logic [15:0] table_out;
  logic [33:0] reciprocal;

  fdeq_inv_normalize u_normalize (
    .magnitude (magnitude),
    .singular  (singular_next),
    .lead      (lead_next),
    .index     (index_next)
  );

  always_ff @(posedge group_clock) begin
    if (age[5]) begin
      singular       <= singular_next;
      index          <= index_next;
      quotient_shift <= 4'((lead_next - 6'd1) >> 1);
      coef_shift     <= 4'((lead_next - 6'd4) >> 1);
    end
  end

  always_ff @(posedge group_clock) begin
    if (age[5+INTERVAL]) begin
      singular_late   <= singular;
      coef_shift_late <= coef_shift;
    end
  end

  fdeq_inv_table u_table (
    .index      (index),
    .reciprocal (table_out)
  );

  // A singular bin multiplies by a zero reciprocal, so qn, P and W all come
  // out zero and nothing is clamped.
  assign reciprocal = {17'd0, 1'b0, singular ? 16'd0 : table_out};

  // ---------------------------------------------------------------------------
  // Rounded quotient qn
  // ---------------------------------------------------------------------------
  logic [31:0]        quotient_re;
  logic [31:0]        quotient_im;
  logic signed [16:0] qn_re;
  logic signed [16:0] qn_im;
  logic [33:0]        qn;
  logic [33:0]        qn_q;

  fdeq_inv_quotient_round u_quotient_re (
    .value   (quotient_re),
    .shift   (quotient_shift),
    .rounded (qn_re)
  );

  fdeq_inv_quotient_round u_quotient_im (
    .value   (quotient_im),
    .shift   (quotient_shift),
    .rounded (qn_im)
  );

  assign qn = {qn_im, qn_re};

  always_ff @(posedge group_clock) begin
    if (age[8]) begin
      qn_q <= qn;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient rounding, one pair per multiplier
  // ---------------------------------------------------------------------------
  logic [23:0]      rounded [MULTS];
  logic [MULTS-1:0] clamped;

  for (genvar i = 0; i < MULTS; i++) begin : g_round
    logic clamped_re;
    logic clamped_im;

    fdeq_inv_coef_round u_round_re (
      .value   (product_re[i][31:0]),
      .shift   (coef_shift_late),
      .coef    (rounded[i][11:0]),
      .clamped (clamped_re)
    );

    fdeq_inv_coef_round u_round_im (
      .value   (product_im[i][31:0]),
      .shift   (coef_shift_late),
      .coef    (rounded[i][23:12]),
      .clamped (clamped_im)
    );

    assign clamped[i] = clamped_re | clamped_im;
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // Each product is issued on the multiplier and at the bin age below, and
  // its result is read two cycles later. No multiplier repeats an issue age
  // modulo INTERVAL, so bins on the grid never collide.
  //
  //   product          MULTS = 2   MULTS = 3
  //   e11 * e22        0 at 1      0 at 1
  //   e12 * e21        1 at 1      1 at 1
  //   dq * conj(dq)    0 at 3      2 at 3
  //   conj(dq) * rt    1 at 6      0 at 6
  //   e22 * qn         0 at 8      0 at 8
  //   -e12 * qn        1 at 8      1 at 8
  //   -e21 * qn        0 at 10     2 at 8
  //   e11 * qn         1 at 11     1 at 9
  logic [23:0] coef [4];
  logic [3:0]  coef_clamped;

  if (MULTS == 3) begin : g_three

    logic [127:0] adj;

    assign adj = est[2];

    always_comb begin
      operand[0] = ({68{age[1]}} & {extend(est[0][127:96]), extend(est[0][31:0])})
                 | ({68{age[6]}} & {reciprocal, dq_conj_q})
                 | ({68{age[8]}} & {qn, extend(adj[127:96])});

      operand[1] = ({68{age[1]}} & {extend(est[0][95:64]), extend(est[0][63:32])})
                 | ({68{age[8]}} & {qn, negate(adj[63:32])})
                 | ({68{age[9]}} & {qn_q, extend(adj[31:0])});

      operand[2] = ({68{age[3]}} & {dq_conj, dq})
                 | ({68{age[8]}} & {qn, negate(adj[95:64])});
    end

    assign issue[0]   = {1'b0, age[8], age[6], age[1]};
    assign issue[1]   = {1'b0, age[9], age[8], age[1]};
    assign issue[2]   = {2'b0, age[8], age[3]};
    assign capture[0] = age[2] | age[7] | age[9];
    assign capture[1] = age[2] | age[9] | age[10];
    assign capture[2] = age[4] | age[9];

    assign magnitude   = product_re[2][32:0];
    assign quotient_re = product_re[0][31:0];
    assign quotient_im = product_im[0][31:0];

    always_ff @(posedge group_clock) begin
      if (age[10]) begin
        coef[0]         <= rounded[0];
        coef[1]         <= rounded[1];
        coef[2]         <= rounded[2];
        coef_clamped[0] <= clamped[0];
        coef_clamped[1] <= clamped[1];
        coef_clamped[2] <= clamped[2];
      end
      if (age[11]) begin
        coef[3]         <= rounded[1];
        coef_clamped[3] <= clamped[1];
      end
    end

  end else begin : g_two

    logic [127:0] adj_early;
    logic [127:0] adj_late;

    assign adj_early = est[1];
    assign adj_late  = est[2];

    always_comb begin
      operand[0] = ({68{age[1]}}  & {extend(est[0][127:96]), extend(est[0][31:0])})
                 | ({68{age[3]}}  & {dq_conj, dq})
                 | ({68{age[8]}}  & {qn, extend(adj_early[127:96])})
                 | ({68{age[10]}} & {qn_q, negate(adj_late[95:64])});

      operand[1] = ({68{age[1]}}  & {extend(est[0][95:64]), extend(est[0][63:32])})
                 | ({68{age[6]}}  & {reciprocal, dq_conj_q})
                 | ({68{age[8]}}  & {qn, negate(adj_early[63:32])})
                 | ({68{age[11]}} & {qn_q, extend(adj_late[31:0])});
    end

    assign issue[0]   = {age[10], age[8], age[3], age[1]};
    assign issue[1]   = {age[11], age[8], age[6], age[1]};
    assign capture[0] = age[2] | age[4] | age[9] | age[11];
    assign capture[1] = age[2] | age[7] | age[9] | age[12];

    assign magnitude   = product_re[0][32:0];
    assign quotient_re = product_re[1][31:0];
    assign quotient_im = product_im[1][31:0];

    always_ff @(posedge group_clock) begin
      if (age[10]) begin
        coef[0]         <= rounded[0];
        coef[1]         <= rounded[1];
        coef_clamped[0] <= clamped[0];
        coef_clamped[1] <= clamped[1];
      end
      if (age[12]) begin
        coef[2]         <= rounded[0];
        coef_clamped[2] <= clamped[0];
      end
      if (age[13]) begin
        coef[3]         <= rounded[1];
        coef_clamped[3] <= clamped[1];
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  logic singular_out;

  always_ff @(posedge group_clock) begin
    if (age[INV_LAT-1]) begin
      singular_out <= singular_late;
    end
  end

  assign out_valid     = age[INV_LAT];
  assign out_coef      = {coef[3], coef[2], coef[1], coef[0]};
  assign out_bin       = tag[TAG_STAGES-1][9:6];
  assign out_onu       = tag[TAG_STAGES-1][5:0];
  assign out_singular  = singular_out;
  assign out_saturated = |coef_clamped;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Bins in flight must lie on one grid of INTERVAL cycles. The sequencer
  // pulls a retrain's bins at exactly that spacing, and retrains lie
  // further apart than INV_LAT.
  always_ff @(posedge group_clock) begin
    if (rst_n && in_valid) begin
      for (int k = 1; k < INV_LAT; k++) begin
        assert (!age[k] || (k % INTERVAL) == 0)
          else $error("fdeq_inv: bin %0d cycles after another is off the grid", k);
      end
    end
  end

  for (genvar i = 0; i < MULTS; i++) begin : g_check
    always_ff @(posedge group_clock) begin
      if (rst_n) begin
        assert ($onehot0(issue[i]))
          else $error("fdeq_inv: multiplier %0d issued twice in one cycle", i);
      end
    end
  end

endmodule
