// =============================================================================
// fdeq_inv_tb.sv : self-checking unit testbench of the inversion pipeline
// =============================================================================

`timescale 1ps / 1ps

module fdeq_inv_tb;

  import fdeq_pkg::*;

  parameter int MULTS = INV_MULTS;

  localparam int INTERVAL   = (MULTS == 3) ? 3 : 4;
  localparam int LATENCY    = (MULTS == 3) ? 12 : 14;
  localparam int BURSTS     = 150;
  localparam int SWEEP_BINS = 20000;

  // ---------------------------------------------------------------------------
  // Clock and design
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_est;
  logic [3:0]   in_bin;
  logic [5:0]   in_onu;
  logic         out_valid;
  logic [95:0]  out_coef;
  logic [3:0]   out_bin;
  logic [5:0]   out_onu;
  logic         out_singular;
  logic         out_saturated;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  fdeq_inv #(
    .MULTS (MULTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_est        (in_est),
    .in_bin        (in_bin),
    .in_onu        (in_onu),
    .out_valid     (out_valid),
    .out_coef      (out_coef),
    .out_bin       (out_bin),
    .out_onu       (out_onu),
    .out_singular  (out_singular),
    .out_saturated (out_saturated)
  );

  // ---------------------------------------------------------------------------
  // Reference model of the inversion arithmetic
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [95:0] coef;
    logic        singular;
    logic        saturated;
    logic [3:0]  bin;
    logic [5:0]  onu;
    longint      due;
  } result_t;

  longint largest_qn = 0;

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [11:0] clamp12(longint value);
    if (value > 2047) begin
      return 12'h7FF;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return 12'(value);
  endfunction

  function automatic logic outside12(longint value);
    return (value > 2047) || (value < -2048);
  endfunction

  function automatic longint magnitude_of(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic result_t invert(logic [127:0] est);
    result_t result;
    longint  re [4];
    longint  im [4];
    longint  det_re;
    longint  det_im;
    longint  dq_re;
    longint  dq_im;
    longint  m;
    longint  idx;
    longint  rt;
    longint  qn_re;
    longint  qn_im;
    longint  adj_re [4];
    longint  adj_im [4];
    longint  p_re;
    longint  p_im;
    longint  w_re;
    longint  w_im;
    int      n;
    int      sh;
    int      coef_shift;

    result.coef      = '0;
    result.singular  = 1'b0;
    result.saturated = 1'b0;

    for (int k = 0; k < 4; k++) begin
      re[k] = longint'(signed'(est[32*k +: 16]));
      im[k] = longint'(signed'(est[32*k+16 +: 16]));
    end

    // det = e11 e22 - e12 e21, elements in order e11, e12, e21, e22
    det_re = (re[0] * re[3] - im[0] * im[3]) - (re[1] * re[2] - im[1] * im[2]);
    det_im = (re[0] * im[3] + im[0] * re[3]) - (re[1] * im[2] + im[1] * re[2]);
    dq_re  = round_shift(det_re, 16);
    dq_im  = round_shift(det_im, 16);
    m      = dq_re * dq_re + dq_im * dq_im;

    if (m < 16) begin
      result.singular = 1'b1;
      return result;
    end

    n = 0;
    while ((m >> (n + 1)) != 0) begin
      n++;
    end
    idx   = ((m << 8) >> n) - 256;
    rt    = (((longint'(1) << 24) / (256 + idx)) + 1) >> 1;
    sh    = (n + 1) >> 1;
    qn_re = round_shift(dq_re * rt, sh);
    qn_im = round_shift(-dq_im * rt, sh);

    if (magnitude_of(qn_re) > largest_qn) begin
      largest_qn = magnitude_of(qn_re);
    end

    adj_re[0] = re[3];
    adj_im[0] = im[3];
    adj_re[1] = -re[1];
    adj_im[1] = -im[1];
    adj_re[2] = -re[2];
    adj_im[2] = -im[2];
    adj_re[3] = re[0];
    adj_im[3] = im[0];

    coef_shift = 9 + n / 2;
    for (int k = 0; k < 4; k++) begin
      p_re = adj_re[k] * qn_re - adj_im[k] * qn_im;
      p_im = adj_re[k] * qn_im + adj_im[k] * qn_re;
      w_re = round_shift(p_re, coef_shift);
      w_im = round_shift(p_im, coef_shift);
      result.coef[24*k +: 12]    = clamp12(w_re);
      result.coef[24*k+12 +: 12] = clamp12(w_im);
      if (outside12(w_re) || outside12(w_im)) begin
        result.saturated = 1'b1;
      end
    end

    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] limit16(longint value);
    if (value > 32767) begin
      return 16'sh7FFF;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic longint spread(int range);
    return longint'($urandom_range(2 * range)) - range;
  endfunction

  function automatic logic [31:0] element(longint value_re, longint value_im);
    return {limit16(value_im), limit16(value_re)};
  endfunction

  function automatic logic [31:0] extreme();
    logic [15:0] values [8] = '{16'h8000, 16'h8001, 16'hFFFF, 16'h0000,
                                16'h0001, 16'h7FFF, 16'h2000, 16'hE000};
    return {values[$urandom_range(7)], values[$urandom_range(7)]};
  endfunction

  // E as e11, e12, e21, e22 from bit 0
  function automatic logic [127:0] draw(int kind);
    logic [127:0] est;
    longint       scale_re;
    longint       scale_im;
    longint       x [4];
    longint       y [4];
    int           range;

    case (kind)
      // full range
      0: est = {$urandom(), $urandom(), $urandom(), $urandom()};

      // small parts, |det|^2 near the floor
      1: begin
        range = 1 << $urandom_range(5);
        for (int k = 0; k < 4; k++) begin
          est[32*k +: 32] = element(spread(range), spread(range));
        end
      end

      // near singular, second row close to a multiple of the first
      2: begin
        est[31:0]  = $urandom();
        est[63:32] = $urandom();
        scale_re   = spread(32768);
        scale_im   = spread(32768);
        range      = $urandom_range(64);
        for (int k = 0; k < 2; k++) begin
          x[k] = longint'(signed'(est[32*k +: 16]));
          y[k] = longint'(signed'(est[32*k+16 +: 16]));
          est[64+32*k +: 32] = element(((scale_re * x[k] - scale_im * y[k]) >>> 15) + spread(range),
                                       ((scale_re * y[k] + scale_im * x[k]) >>> 15) + spread(range));
        end
      end

      // exactly singular, E the outer product of two complex vectors
      3: begin
        range = 1 << $urandom_range(7);
        for (int k = 0; k < 4; k++) begin
          x[k] = spread(range);
          y[k] = spread(range);
        end
        est[31:0]   = element(x[0] * x[2] - y[0] * y[2], x[0] * y[2] + y[0] * x[2]);
        est[63:32]  = element(x[0] * x[3] - y[0] * y[3], x[0] * y[3] + y[0] * x[3]);
        est[95:64]  = element(x[1] * x[2] - y[1] * y[2], x[1] * y[2] + y[1] * x[2]);
        est[127:96] = element(x[1] * x[3] - y[1] * y[3], x[1] * y[3] + y[1] * x[3]);
      end

      // scaled identity, 8192 I in one draw of eight
      4: begin
        range = ($urandom_range(7) == 0) ? 8192 : int'(spread(32768));
        est   = {element(range, 0), 32'd0, 32'd0, element(range, 0)};
      end

      // wide spread of the diagonal, large determinants that still clamp
      5: begin
        est[31:0]   = element(32767 - spread(4096), spread(4096));
        est[63:32]  = element(spread(256), spread(256));
        est[95:64]  = element(spread(256), spread(256));
        est[127:96] = element(spread(2048), spread(2048));
      end

      // dq of a few units, on both sides of the floor
      6: begin
        x[0]        = spread(12);
        y[0]        = spread(12);
        est[31:0]   = element(256, 0);
        est[63:32]  = element(spread(1), 0);
        est[95:64]  = element(spread(1), 0);
        est[127:96] = element(256 * x[0], 256 * y[0]);
      end

      // |W11| between 1500 and 2047, where a table entry one off shows
      8: begin
        do begin
          x[0] = spread(2800);
          y[0] = spread(2800);
        end while (x[0] * x[0] + y[0] * y[0] < 2050 * 2050 || x[0] * x[0] + y[0] * y[0] > 2800 * 2800);
        est[31:0]   = element(x[0], y[0]);
        est[63:32]  = element(spread(64), spread(64));
        est[95:64]  = element(spread(64), spread(64));
        est[127:96] = {$urandom()};
      end

      // part extremes, -32768 among them
      default: begin
        for (int k = 0; k < 4; k++) begin
          est[32*k +: 32] = extreme();
        end
      end
    endcase

    return est;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  result_t expected [$];
  longint  cycle       = 0;
  int      checked     = 0;
  int      failures    = 0;
  int      singulars   = 0;
  int      saturations = 0;
  int      plain       = 0;
  int      dropped     = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic idle(int cycles);
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send(logic [127:0] est);
    result_t result;
    result     = invert(est);
    result.bin = 4'($urandom());
    result.onu = 6'($urandom());
    result.due = cycle + LATENCY;
    expected.push_back(result);
    in_valid = 1'b1;
    in_est   = est;
    in_bin   = result.bin;
    in_onu   = result.onu;
    @(negedge clk);
    in_valid = 1'b0;
    in_est   = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_bin   = 4'($urandom());
    in_onu   = 6'($urandom());
    repeat (INTERVAL - 1) @(negedge clk);
  endtask

  task automatic burst(int count, int kind);
    for (int b = 0; b < count; b++) begin
      send(draw((kind < 0) ? $urandom_range(8) : kind));
    end
  endtask

  // Bins due after the cycle in which reset is sampled never come out, and
  // a bin presented in reset is ignored.
  task automatic reset_for(int cycles, logic with_bin);
    rst_n    = 1'b0;
    in_valid = with_bin;
    in_est   = {$urandom(), $urandom(), $urandom(), $urandom()};
    while (expected.size() > 0 && expected[$].due > cycle) begin
      void'(expected.pop_back());
      dropped++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic directed();
    // E = 8192 I gives W = 512 I
    result_t identity;
    identity = invert({32'd8192, 32'd0, 32'd0, 32'd8192});
    if (identity.coef !== {24'd512, 24'd0, 24'd0, 24'd512} || identity.singular || identity.saturated) begin
      $display("FAIL model: 8192 I gives %h", identity.coef);
      failures++;
    end

    send({32'd8192, 32'd0, 32'd0, 32'd8192});
    send({32'h0000_E000, 32'd0, 32'd0, 32'h0000_E000});
    send({4{32'h8000_8000}});
    send({32'h7FFF_7FFF, 32'h8000_8000, 32'h8000_7FFF, 32'h8000_8000});
    send('0);

    // widest qn, 32831 at dq = 32831
    send({32'h8001_7FFF, 32'h0000_7F06, 32'h0000_FF7D, 32'h7FFF_7FFF});
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_est   = '0;
    in_bin   = '0;
    in_onu   = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    directed();
    idle(LATENCY + 3);

    // retrains of 16 bins, then a gap on the grid or a long one
    for (int b = 0; b < BURSTS; b++) begin
      burst(($urandom_range(3) == 0) ? 1 + $urandom_range(15) : BINS, -1);
      if ($urandom_range(1) == 0) begin
        idle(INTERVAL * $urandom_range(1, 6) - INTERVAL);
      end else begin
        idle(LATENCY + $urandom_range(20));
      end
    end

    // long stream on the grid, sensitive to every table entry
    burst(SWEEP_BINS, 8);
    idle(LATENCY);

    // reset in mid-burst, with a bin presented during reset
    burst(9, -1);
    reset_for(2, 1'b1);

    // a bin in the first cycle after reset
    burst(BINS, -1);
    reset_for(3, 1'b0);
    send(draw(0));
    burst(BINS - 1, -1);
    idle(LATENCY + 4);

    if (expected.size() != 0) begin
      $display("FAIL %0d results never came out", expected.size());
      failures++;
    end
    if (singulars == 0 || saturations == 0 || plain == 0 || dropped == 0) begin
      $display("FAIL coverage: %0d singular, %0d saturated, %0d plain, %0d dropped",
               singulars, saturations, plain, dropped);
      failures++;
    end
    if (largest_qn != 32831) begin
      $display("FAIL coverage: largest |qn| %0d, expected 32831", largest_qn);
      failures++;
    end

    $display("MULTS %0d, latency %0d: %0d bins checked, %0d singular, %0d saturated, %0d dropped by reset",
             MULTS, LATENCY, checked, singulars, saturations, dropped);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (expected.size() > 0 && expected[0].due == cycle) begin
      result_t want;
      want = expected.pop_front();
      checked++;
      if (want.singular) begin
        singulars++;
      end else if (want.saturated) begin
        saturations++;
      end else begin
        plain++;
      end
      if (out_valid !== 1'b1
          || out_coef !== want.coef
          || out_bin !== want.bin
          || out_onu !== want.onu
          || out_singular !== want.singular
          || out_saturated !== want.saturated) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL cycle %0d: valid %b coef %h bin %0d onu %0d singular %b saturated %b, expected coef %h bin %0d onu %0d singular %b saturated %b",
                   cycle, out_valid, out_coef, out_bin, out_onu, out_singular, out_saturated,
                   want.coef, want.bin, want.onu, want.singular, want.saturated);
        end
      end
    end else if (out_valid !== 1'b0) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL cycle %0d: out_valid %b with no result due", cycle, out_valid);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    repeat (500000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
