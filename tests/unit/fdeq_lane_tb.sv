// =============================================================================
// fdeq_lane_tb.sv : lane unit testbench against a bit-exact model
// =============================================================================

`timescale 1ns/1ps

module fdeq_lane_tb;
  import fdeq_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD_NS   = 0.941;
  localparam int  CYCLES      = 3000;
  localparam int  FIRST_CHECK = 12;                // after the opening reset
  localparam int  CHECKPOINT  = 1460;              // enable totals counted up to here
  localparam int  LANE_DELAY  = DELAY_L + 8;       // in_ pin to out_ pin
  localparam int  MIN_IDLE    = 500;
  localparam int  SHOWN       = 20;                // errors printed in full

  // ---------------------------------------------------------------------------
  // Stimulus and expected values, one entry a cycle
  // ---------------------------------------------------------------------------
  typedef struct {
    bit         rst_n;
    bit         gate;
    bit         test_mode;
    bit         in_valid;
    bit [1:0]   in_type;
    bit [5:0]   in_onu;
    bit [1:0]   in_slot;
    bit [39:0]  in_data;
    bit [31:0]  trn_data;
    bit         acc;
    bit         first;
    bit         equalize;
    bit         req;
    bit [5:0]   req_onu;
    bit [1:0]   req_slot;
    bit [1:0]   req_nlog2;
    bit [2:0]   req_k;
    bit         req_untrained;
    bit         coef_we;
    bit [7:0]   coef_addr;
    bit [95:0]  coef_data;
    bit         bist_mode;
    bit         bist_wr;
    bit         bist_rd;
    bit [7:0]   bist_addr;
    bit         bist_pattern;
    int         fault_on;                          // macro index + 1
    bit         fault_off;
  } stimulus_t;

  typedef struct {
    bit         out_care;
    bit         out_valid;
    bit [1:0]   out_type;
    bit [5:0]   out_onu;
    bit [1:0]   out_slot;
    bit [47:0]  out_data;
    bit         est_valid;
    bit [127:0] est_data;
    bit         fail_care;
    bit [3:0]   fail;
    bit         active;
  } expect_t;

  typedef struct {
    int         cycle;
    bit [1:0]   kind;
    int         onu;
    int         slot;
    bit         equalize;
    bit [39:0]  data;
  } bin_t;

  typedef struct {
    int         cycle;
    int         addr;
    bit [95:0]  word;
  } write_t;

  stimulus_t stimulus [CYCLES];
  expect_t   expected [CYCLES];
  bin_t      sent [$];
  write_t    writes [$];
  int        flushes [$];                          // pin cycles of BIST entry or reset

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------
  longint accumulator [4][4][2];                   // slot, a11 a12 a21 a22, re im
  int     estimate    [256][4][2];

  // expected enable totals up to CHECKPOINT
  int     expect_delay_writes;
  int     expect_delay_reads;
  int     expect_coefficient_ce;
  int     expect_coefficient_we;
  int     expect_estimate_ce;
  int     expect_estimate_we;

  // ---------------------------------------------------------------------------
  // Random values
  // ---------------------------------------------------------------------------
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // full range of a signed field, ends one time in four
  function automatic int random_value(input int bits);
    int span;
    int unsigned pick;

    span = 1 << bits;
    pick = next_random() % 8;
    if (pick == 0)
      return -(span / 2);
    else if (pick == 1)
      return span / 2 - 1;
    else
      return int'(next_random() % span) - span / 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Fixed-point model
  // ---------------------------------------------------------------------------
  function automatic longint field(input bit [127:0] word, input int lsb, input int width);
    longint value;

    value = longint'((word >> lsb) & ((128'd1 << width) - 1));
    if (value >= (longint'(1) << (width - 1)))
      value = value - (longint'(1) << width);
    return value;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;

    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high)
      return high;
    else if (value < -high - 1)
      return -high - 1;
    else
      return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  // one part of an egress bin, W row (j, j+1) against rx and ry
  function automatic bit [11:0] egress_model(input bit [95:0] w, input bit [39:0] data, input int row, input bit imaginary);
    longint rx_re;
    longint rx_im;
    longint ry_re;
    longint ry_im;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint sum;

    rx_re = field(128'(data), 0, 10);
    rx_im = field(128'(data), 10, 10);
    ry_re = field(128'(data), 20, 10);
    ry_im = field(128'(data), 30, 10);
    a_re  = field(128'(w), 48 * row, 12);
    a_im  = field(128'(w), 48 * row + 12, 12);
    b_re  = field(128'(w), 48 * row + 24, 12);
    b_im  = field(128'(w), 48 * row + 36, 12);

    if (imaginary)
      sum = a_re * rx_im + a_im * rx_re + b_re * ry_im + b_im * ry_re;
    else
      sum = a_re * rx_re - a_im * rx_im + b_re * ry_re - b_im * ry_im;

    return 12'(saturate(round_shift(sum, 8), 12));
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario steps
  // ---------------------------------------------------------------------------
  task automatic mark_active(input int from, input int to);
    for (int c = from; c <= to && c < CYCLES; c++)
      expected[c].active = 1'b1;
  endtask

  task automatic put_bin(input int cycle, input bit [1:0] kind, input int onu, input int slot,
                         input bit accumulate, input bit first, input bit equalize);
    int     rx_re;
    int     rx_im;
    int     ry_re;
    int     ry_im;
    int     c_re;
    int     c_im;
    int     column;
    longint product [2][2];
    bin_t   bin;

    rx_re = random_value(10);
    rx_im = random_value(10);
    ry_re = random_value(10);
    ry_im = random_value(10);

    stimulus[cycle].in_valid = 1'b1;
    stimulus[cycle].in_type  = kind;
    stimulus[cycle].in_onu   = 6'(onu);
    stimulus[cycle].in_slot  = 2'(slot);
    stimulus[cycle].in_data  = {10'(ry_im), 10'(ry_re), 10'(rx_im), 10'(rx_re)};
    stimulus[cycle].acc      = accumulate;
    stimulus[cycle].first    = first;
    stimulus[cycle].equalize = equalize;
    mark_active(cycle, cycle + LANE_DELAY + 4);

    if (accumulate) begin
      c_re = random_value(16);
      c_im = random_value(16);
      stimulus[cycle + 1].trn_data = {16'(c_im), 16'(c_re)};

      product[0][0] = longint'(rx_re) * c_re - longint'(rx_im) * c_im;
      product[0][1] = longint'(rx_re) * c_im + longint'(rx_im) * c_re;
      product[1][0] = longint'(ry_re) * c_re - longint'(ry_im) * c_im;
      product[1][1] = longint'(ry_re) * c_im + longint'(ry_im) * c_re;

      column = (kind == TYPE_TRAIN_Y) ? 1 : 0;
      for (int row = 0; row < 2; row++) begin
        for (int p = 0; p < 2; p++) begin
          if (first)
            accumulator[slot][2 * row + column][p] = product[row][p];
          else
            accumulator[slot][2 * row + column][p] += product[row][p];
        end
      end
    end

    bin.cycle    = cycle;
    bin.kind     = kind;
    bin.onu      = onu;
    bin.slot     = slot;
    bin.equalize = equalize;
    bin.data     = stimulus[cycle].in_data;
    sent.push_back(bin);

    if (cycle < CHECKPOINT) begin
      expect_delay_writes++;
      expect_delay_reads++;
      if (kind == TYPE_PAYLOAD && equalize)
        expect_coefficient_ce++;
    end
  endtask

  task automatic put_request(input int cycle, input int onu, input int slot, input int nlog2,
                             input int shift, input bit untrained);
    int     address;
    longint average;
    int     updated;

    stimulus[cycle].req           = 1'b1;
    stimulus[cycle].req_onu       = 6'(onu);
    stimulus[cycle].req_slot      = 2'(slot);
    stimulus[cycle].req_nlog2     = 2'(nlog2);
    stimulus[cycle].req_k         = 3'(shift);
    stimulus[cycle].req_untrained = untrained;
    mark_active(cycle, cycle + EST_LAT + 4);

    address = 4 * onu + slot;
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 2; p++) begin
        average = saturate(round_shift(accumulator[slot][e][p], AVG_SHIFT + nlog2), 16);
        if (untrained)
          updated = int'(average);
        else
          updated = estimate[address][e][p] + ((int'(average) - estimate[address][e][p]) >>> shift);
        estimate[address][e][p] = updated;
        expected[cycle + EST_LAT].est_data[32 * e + 16 * p +: 16] = 16'(updated);
      end
    end
    expected[cycle + EST_LAT].est_valid = 1'b1;

    if (cycle < CHECKPOINT) begin
      expect_estimate_ce += untrained ? 1 : 2;
      expect_estimate_we++;
    end
  endtask

  // small words stay near unity gain (512), others take the full range
  task automatic put_coefficient(input int cycle, input int onu, input int slot, input bit full_range);
    bit [95:0] word;
    int        part;
    write_t    write;

    for (int j = 0; j < 8; j++) begin
      if (full_range)
        part = random_value(12);
      else
        part = ((j == 0 || j == 6) ? 512 : 0) + int'(next_random() % 128) - 64;
      word[12 * j +: 12] = 12'(part);
    end

    stimulus[cycle].coef_we   = 1'b1;
    stimulus[cycle].coef_addr = 8'(4 * onu + slot);
    stimulus[cycle].coef_data = word;
    mark_active(cycle, cycle + COEF_LAT + 4);

    write.cycle = cycle;
    write.addr  = 4 * onu + slot;
    write.word  = word;
    writes.push_back(write);

    if (cycle < CHECKPOINT) begin
      expect_coefficient_ce++;
      expect_coefficient_we++;
    end
  endtask

  // A header of pairs (none for payload alone), the retrain of all four slots
  // and payload blocks. Returns the last valid pin cycle.
  task automatic put_burst(input int start, input int onu, input int pairs, input int shift,
                           input bit untrained, input int blocks, input int plain_block,
                           input int other_block, input int gap_block, input bit full_range,
                           output int last);
    int       cycle;
    int       payload_start;
    int       nlog2;
    bit [1:0] kind;

    cycle = start;
    nlog2 = $clog2(pairs > 0 ? pairs : 1);

    for (int p = 0; p < pairs; p++) begin
      for (int column = 0; column < 2; column++) begin
        for (int s = 0; s < 4; s++) begin
          put_bin(cycle, column == 0 ? TYPE_TRAIN_X : TYPE_TRAIN_Y, onu, s, 1'b1, p == 0, 1'b0);
          cycle++;
        end
      end
    end

    payload_start = cycle;
    for (int b = 0; b < blocks; b++) begin
      kind = (b == other_block) ? TYPE_OTHER : TYPE_PAYLOAD;
      for (int s = 0; s < 4; s++) begin
        put_bin(cycle, kind, onu, s, 1'b0, 1'b0, b != plain_block);
        last = cycle;
        cycle++;
      end
      if (b == gap_block)
        cycle += 3;
    end

    if (pairs > 0) begin
      for (int s = 0; s < 4; s++)
        put_request(payload_start + 1 + 16 * s, onu, s, nlog2, shift, untrained);
      for (int s = 0; s < 4; s++)
        put_coefficient(payload_start + 14 + 16 * s, onu, s, full_range);
    end

    // as the sequencer: busy from cycle 1 to LANE_HOLD after the last ingress
    for (int c = start - 1; c <= last + LANE_HOLD - 2 && c < CYCLES; c++)
      stimulus[c].gate = 1'b1;
  endtask

  // Writes and reads of both patterns over a few words, with a stuck read
  // data bit in one macro (fault 0 to 3) or none (-1). Returns the cycle
  // in which bist_mode falls.
  task automatic put_bist(input int start, input int fault, input bit stuck, output int finish);
    int        addresses [7] = '{0, 1, 77, 127, 128, 200, 255};
    int        cycle;
    int        mismatch_cycle [$];
    int        mismatch_macro [$];
    bit [3:0]  flags;
    bit        settled;

    cycle = start + 2;
    for (int pattern = 0; pattern < 2; pattern++) begin
      foreach (addresses[a]) begin
        stimulus[cycle].bist_wr      = 1'b1;
        stimulus[cycle].bist_addr    = 8'(addresses[a]);
        stimulus[cycle].bist_pattern = pattern[0];
        cycle++;
      end
      foreach (addresses[a]) begin
        stimulus[cycle].bist_rd      = 1'b1;
        stimulus[cycle].bist_addr    = 8'(addresses[a]);
        stimulus[cycle].bist_pattern = pattern[0];
        if (fault >= 0 && pattern[0] != stuck && (fault != 3 || addresses[a] < 128)) begin
          mismatch_cycle.push_back(cycle);
          mismatch_macro.push_back(fault);
        end
        cycle++;
      end
    end
    finish = cycle + 6;

    for (int c = start; c < finish; c++)
      stimulus[c].bist_mode = 1'b1;
    if (fault >= 0) begin
      stimulus[start].fault_on   = fault + 1;
      stimulus[finish].fault_off = 1'b1;
    end
    mark_active(start, finish + 4);

    // a read's result is due within four cycles
    for (int c = start; c <= finish; c++) begin
      flags   = 4'd0;
      settled = 1'b1;
      foreach (mismatch_cycle[m]) begin
        if (mismatch_cycle[m] + 4 <= c)
          flags[mismatch_macro[m]] = 1'b1;
        else if (mismatch_cycle[m] < c && !flags[mismatch_macro[m]])
          settled = 1'b0;
      end
      expected[c].fail      = flags;
      expected[c].fail_care = settled && c < finish;
    end
  endtask

  // BIST entry or reset at this pin cycle drops every bin still in flight
  task automatic put_flush(input int cycle);
    flushes.push_back(cycle);
    for (int c = cycle; c < cycle + 4; c++)
      expected[c].out_care = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Egress expectations, once every coefficient write is known
  // ---------------------------------------------------------------------------
  task automatic expect_egress();
    int        out_cycle;
    int        read_cycle;
    bit        dropped;
    bit        found;
    bit [95:0] w;

    foreach (sent[i]) begin
      out_cycle  = sent[i].cycle + LANE_DELAY;
      read_cycle = sent[i].cycle + DELAY_L + 2;

      dropped = 1'b0;
      foreach (flushes[f]) begin
        if (sent[i].cycle < flushes[f] && out_cycle >= flushes[f])
          dropped = 1'b1;
      end
      if (dropped || out_cycle >= CYCLES)
        continue;

      expected[out_cycle].out_valid = 1'b1;
      expected[out_cycle].out_type  = sent[i].kind;
      expected[out_cycle].out_onu   = 6'(sent[i].onu);
      expected[out_cycle].out_slot  = 2'(sent[i].slot);

      if (sent[i].kind == TYPE_PAYLOAD && sent[i].equalize) begin
        found = 1'b0;
        foreach (writes[j]) begin
          if (writes[j].addr == 4 * sent[i].onu + sent[i].slot && writes[j].cycle + COEF_LAT <= read_cycle) begin
            w     = writes[j].word;
            found = 1'b1;
          end
          if (writes[j].cycle + 1 == read_cycle)
            $fatal(1, "scenario puts a coefficient write on a payload read in cycle %0d", read_cycle);
        end
        if (!found)
          $fatal(1, "scenario reads coefficients never written, bin at cycle %0d", sent[i].cycle);
        expected[out_cycle].out_data = {egress_model(w, sent[i].data, 1, 1'b1),
                                        egress_model(w, sent[i].data, 1, 1'b0),
                                        egress_model(w, sent[i].data, 0, 1'b1),
                                        egress_model(w, sent[i].data, 0, 1'b0)};
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------
  task automatic build();
    int last;
    int finish;

    for (int c = 0; c < CYCLES; c++) begin
      stimulus[c]          = '{default: 0};
      stimulus[c].rst_n    = c >= 10;
      expected[c]          = '{default: 0};
      expected[c].out_care = c >= FIRST_CHECK;
      expected[c].fail_care = c >= FIRST_CHECK;
    end
    mark_active(0, 14);

    // N = 1, untrained, unequalized and OTHER blocks, a gap
    put_burst(40, 5, 1, 0, 1'b1, 8, 2, 4, 5, 1'b0, last);

    // root gate opened by test_mode alone
    for (int c = 230; c < 234; c++)
      stimulus[c].test_mode = 1'b1;

    // N = 2, trained with k = 3, full-range W
    put_burst(330, 5, 2, 3, 1'b0, 6, -1, -1, -1, 1'b1, last);

    // N = 8, untrained
    put_burst(620, 9, 8, 0, 1'b1, 4, 1, -1, -1, 1'b0, last);

    // N = 1, trained with k = 7
    put_burst(950, 9, 1, 7, 1'b0, 4, -1, 3, -1, 1'b1, last);

    // N = 4, trained with k = 0, the shortest burst's 16 blocks
    put_burst(1230, 5, 4, 0, 1'b0, 16, -1, -1, 7, 1'b0, last);

    // BIST, clean, then a stuck bit in each macro
    put_bist(1500, -1, 1'b0, finish);
    put_bist(1560, 0, 1'b0, finish);
    put_bist(1620, 1, 1'b1, finish);
    put_bist(1680, 2, 1'b0, finish);
    put_bist(1740, 3, 1'b1, finish);

    // after BIST: N = 2, untrained, full-range W
    put_burst(1850, 12, 2, 0, 1'b1, 6, 3, -1, -1, 1'b1, last);

    // BIST entered with payload in the delay line, some of it due after BIST
    put_burst(2150, 12, 0, 0, 1'b0, 16, -1, -1, -1, 1'b0, last);
    put_flush(2265);
    put_bist(2265, -1, 1'b0, finish);

    // reset with payload in the delay line, a burst from the second cycle after it
    put_burst(2450, 12, 0, 0, 1'b0, 8, -1, -1, -1, 1'b0, last);
    put_flush(2570);
    for (int c = 2570; c < 2576; c++)
      stimulus[c].rst_n = 1'b0;
    mark_active(2570, 2580);
    put_burst(2577, 12, 1, 1, 1'b0, 4, -1, -1, -1, 1'b1, last);

    expect_egress();
  endtask

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   in_valid;
  logic [1:0]             in_type;
  logic [5:0]             in_onu;
  logic [1:0]             in_slot;
  logic [IN_BIN_W-1:0]    in_data;
  logic [31:0]            trn_data;
  logic                   seq_gate_en;
  logic                   seq_acc;
  logic                   seq_first;
  logic                   seq_equalize;
  logic                   seq_req;
  logic [5:0]             seq_req_onu;
  logic [1:0]             seq_req_slot;
  logic [1:0]             seq_req_nlog2;
  logic [2:0]             seq_req_k;
  logic                   seq_req_untrained;
  logic                   coef_we;
  logic [7:0]             coef_addr;
  logic [COEF_WORD_W-1:0] coef_data;
  logic                   est_valid;
  logic [EST_WORD_W-1:0]  est_data;
  logic                   out_valid;
  logic [1:0]             out_type;
  logic [5:0]             out_onu;
  logic [1:0]             out_slot;
  logic [OUT_BIN_W-1:0]   out_data;
  logic                   bist_mode;
  logic                   bist_wr;
  logic                   bist_rd;
  logic [7:0]             bist_addr;
  logic                   bist_pattern;
  logic [3:0]             bist_fail;
  logic                   scan_en;
  logic                   test_mode;
  logic [3:0]             scan_in;
  logic [3:0]             scan_out;

  fdeq_lane dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  task automatic apply(input int c);
    rst_n             = stimulus[c].rst_n;
    seq_gate_en       = stimulus[c].gate;
    test_mode         = stimulus[c].test_mode;
    in_valid          = stimulus[c].in_valid;
    in_type           = stimulus[c].in_type;
    in_onu            = stimulus[c].in_onu;
    in_slot           = stimulus[c].in_slot;
    in_data           = stimulus[c].in_data;
    trn_data          = stimulus[c].trn_data;
    seq_acc           = stimulus[c].acc;
    seq_first         = stimulus[c].first;
    seq_equalize      = stimulus[c].equalize;
    seq_req           = stimulus[c].req;
    seq_req_onu       = stimulus[c].req_onu;
    seq_req_slot      = stimulus[c].req_slot;
    seq_req_nlog2     = stimulus[c].req_nlog2;
    seq_req_k         = stimulus[c].req_k;
    seq_req_untrained = stimulus[c].req_untrained;
    coef_we           = stimulus[c].coef_we;
    coef_addr         = stimulus[c].coef_addr;
    coef_data         = stimulus[c].coef_data;
    bist_mode         = stimulus[c].bist_mode;
    bist_wr           = stimulus[c].bist_wr;
    bist_rd           = stimulus[c].bist_rd;
    bist_addr         = stimulus[c].bist_addr;
    bist_pattern      = stimulus[c].bist_pattern;
    scan_en           = 1'b0;
    scan_in           = 4'd0;

    // stuck read data bits
    case (stimulus[c].fault_on)
      1: force dut.u_estimate_ram.u_macro.rd_out[77] = 1'b0;
      2: force dut.u_coefficient_low_ram.u_macro.rd_out[5] = 1'b1;
      3: force dut.u_coefficient_high_ram.u_macro.rd_out[30] = 1'b0;
      4: force dut.u_delay_ram.u_macro.rdata_out[50] = 1'b1;
      default: ;
    endcase
    if (stimulus[c].fault_off) begin
      release dut.u_estimate_ram.u_macro.rd_out[77];
      release dut.u_coefficient_low_ram.u_macro.rd_out[5];
      release dut.u_coefficient_high_ram.u_macro.rd_out[30];
      release dut.u_delay_ram.u_macro.rdata_out[50];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int errors;
  int bins_compared;
  int estimates_compared;
  int fails_compared;
  int idle_cycles;
  int idle_enables;
  int gate_edges;
  int gate_edges_seen;
  int gate_errors;
  int closed_cycles;
  int delay_writes;
  int delay_reads;
  int coefficient_ce;
  int coefficient_high_ce;
  int coefficient_we;
  int estimate_ce;
  int estimate_we;

  always @(posedge dut.gated_clock) gate_edges++;

  task automatic report(input int c, input string what, input logic [127:0] seen, input logic [127:0] wanted);
    errors++;
    if (errors <= SHOWN)
      $display("cycle %0d: %s is %h, expected %h", c, what, seen, wanted);
  endtask

  function automatic bit gate_pins(input int c);
    return !stimulus[c].rst_n || stimulus[c].bist_mode || stimulus[c].gate;
  endfunction

  task automatic check(input int c);
    expect_t want;
    int      edges;
    bit      enables;

    want = expected[c];

    // gate: an edge at the start of cycle c when the pins asked for it two
    // cycles ago, or test_mode in the cycle before
    edges           = gate_edges - gate_edges_seen;
    gate_edges_seen = gate_edges;
    if (c >= 3) begin
      if (edges != int'(gate_pins(c - 2) || stimulus[c - 1].test_mode)) begin
        gate_errors++;
        report(c, "gated clock edges", 128'(edges), 128'(gate_pins(c - 2) || stimulus[c - 1].test_mode));
      end
      if (edges == 0)
        closed_cycles++;
    end

    if (c < FIRST_CHECK)
      return;

    // known control outputs (four-state simulators only)
    if ($isunknown({out_valid, est_valid, bist_fail, out_type, out_onu, out_slot, out_data}))
      report(c, "unknown control output", 128'({out_valid, est_valid, bist_fail}), 128'(0));

    // egress
    if (want.out_care) begin
      if (out_valid !== want.out_valid)
        report(c, "out_valid", 128'(out_valid), 128'(want.out_valid));
      if ({out_type, out_onu, out_slot} !== {want.out_type, want.out_onu, want.out_slot})
        report(c, "out tags", 128'({out_type, out_onu, out_slot}), 128'({want.out_type, want.out_onu, want.out_slot}));
      if (out_data !== want.out_data)
        report(c, "out_data", 128'(out_data), 128'(want.out_data));
      if (want.out_valid)
        bins_compared++;
    end

    // estimates
    if (est_valid !== want.est_valid)
      report(c, "est_valid", 128'(est_valid), 128'(want.est_valid));
    if (want.est_valid) begin
      estimates_compared++;
      if (est_data !== want.est_data)
        report(c, "est_data", est_data, want.est_data);
    end

    // BIST flags
    if (want.fail_care) begin
      fails_compared++;
      if (bist_fail !== want.fail)
        report(c, "bist_fail", 128'(bist_fail), 128'(want.fail));
    end

    // macro enables, taken at the next edge
    enables = dut.u_estimate_ram.u_macro.ce_in || dut.u_coefficient_low_ram.u_macro.ce_in ||
              dut.u_coefficient_high_ram.u_macro.ce_in || dut.u_delay_ram.u_macro.wen_in ||
              dut.u_delay_ram.u_macro.ren_in;
    if (!want.active) begin
      idle_cycles++;
      if (enables !== 1'b0) begin
        idle_enables++;
        report(c, "macro enable on an idle cycle", 128'(enables), 128'(0));
      end
    end

    if (c < CHECKPOINT) begin
      delay_writes        += int'(dut.u_delay_ram.u_macro.wen_in);
      delay_reads         += int'(dut.u_delay_ram.u_macro.ren_in);
      coefficient_ce      += int'(dut.u_coefficient_low_ram.u_macro.ce_in);
      coefficient_high_ce += int'(dut.u_coefficient_high_ram.u_macro.ce_in);
      coefficient_we      += int'(dut.u_coefficient_low_ram.u_macro.ce_in && dut.u_coefficient_low_ram.u_macro.we_in);
      estimate_ce         += int'(dut.u_estimate_ram.u_macro.ce_in);
      estimate_we         += int'(dut.u_estimate_ram.u_macro.ce_in && dut.u_estimate_ram.u_macro.we_in);
    end
  endtask

  task automatic compare_total(input string what, input int seen, input int wanted);
    $display("  %-28s %6d  expected %6d", what, seen, wanted);
    if (seen != wanted)
      report(CHECKPOINT, what, 128'(seen), 128'(wanted));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;

    build();
    apply(0);

    for (int c = 1; c < CYCLES; c++) begin
      @(negedge clk);
      check(c);
      apply(c);
    end

    $display("egress bins compared      %0d of %0d sent", bins_compared, sent.size());
    $display("estimates compared        %0d", estimates_compared);
    $display("BIST flag cycles compared %0d", fails_compared);
    $display("gate-closed cycles        %0d, gate edge errors %0d", closed_cycles, gate_errors);
    $display("idle cycles               %0d, macro enables on them %0d", idle_cycles, idle_enables);
    $display("macro enables up to cycle %0d:", CHECKPOINT);
    compare_total("delay line writes", delay_writes, expect_delay_writes);
    compare_total("delay line reads", delay_reads, expect_delay_reads);
    compare_total("coefficient enables, low", coefficient_ce, expect_coefficient_ce);
    compare_total("coefficient enables, high", coefficient_high_ce, expect_coefficient_ce);
    compare_total("coefficient writes", coefficient_we, expect_coefficient_we);
    compare_total("estimate enables", estimate_ce, expect_estimate_ce);
    compare_total("estimate writes", estimate_we, expect_estimate_we);

    // checks that could not run fail too
    if (bins_compared < 300 || estimates_compared < 20 || fails_compared < 200)
      report(CYCLES, "too few comparisons", 128'(bins_compared), 128'(300));
    if (idle_cycles < MIN_IDLE || closed_cycles < MIN_IDLE)
      report(CYCLES, "too few idle or gate-closed cycles", 128'(idle_cycles), 128'(MIN_IDLE));

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "lane unit bench failed");
    end
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (CYCLES + 50));
    $display("BENCH FAIL on the watchdog");
    $fatal(1, "lane unit bench did not finish");
  end

endmodule
