// =============================================================================
// compare_tb.sv : port comparison against release 2.1
// =============================================================================

`timescale 1ns/1ps

module compare_tb;

  import fdeq_tb_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real CORE_PERIOD_NS = 0.8;
  localparam real CTL_PERIOD_NS  = 10.0;
  localparam int  MISMATCH_LINES = 20;
  localparam int  ACK_TIMEOUT    = 300;
  localparam int  TIME_LIMIT_NS  = 60_000;
  localparam int  SWEEP_LIMIT_NS = 400_000;

  localparam int  TEST           = 0;
  localparam int  RELEASE        = 1;
  localparam int  COPIES         = 2;

  string case_name = "random";
  int    seed      = 1;

  // ===========================================================================
  // Inputs, shared by both copies
  // ===========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_ctl    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;

  logic         fdi_valid  = 1'b0;
  logic [1:0]   fdi_slot   = '0;
  logic [1:0]   fdi_type   = '0;
  logic [5:0]   fdi_onu    = '0;
  logic [159:0] fdi_data   = '0;

  logic         ctl_req    = 1'b0;
  logic         ctl_wr     = 1'b0;
  logic [11:0]  ctl_addr   = '0;
  logic [31:0]  ctl_wdata  = '0;

  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [19:0]  scan_in    = '0;
  logic         bist_mode  = 1'b0;

  // ===========================================================================
  // Outputs of each copy
  // ===========================================================================

  logic         fdo_valid_test;
  logic [1:0]   fdo_slot_test;
  logic [1:0]   fdo_type_test;
  logic [5:0]   fdo_onu_test;
  logic [191:0] fdo_data_test;
  logic         ctl_ack_test;
  logic [31:0]  ctl_rdata_test;
  logic [19:0]  scan_out_test;
  logic         bist_done_test;
  logic         bist_fail_test;

  logic         fdo_valid_release;
  logic [1:0]   fdo_slot_release;
  logic [1:0]   fdo_type_release;
  logic [5:0]   fdo_onu_release;
  logic [191:0] fdo_data_release;
  logic         ctl_ack_release;
  logic [31:0]  ctl_rdata_release;
  logic [19:0]  scan_out_release;
  logic         bist_done_release;
  logic         bist_fail_release;

  // ===========================================================================
  // RTL under test and release 2.1
  // ===========================================================================

  fdeq_slice test_copy (
    .clk_core   (clk_core),
    .clk_ctl    (clk_ctl),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .fdi_valid  (fdi_valid),
    .fdi_slot   (fdi_slot),
    .fdi_type   (fdi_type),
    .fdi_onu    (fdi_onu),
    .fdi_data   (fdi_data),
    .fdo_valid  (fdo_valid_test),
    .fdo_slot   (fdo_slot_test),
    .fdo_type   (fdo_type_test),
    .fdo_onu    (fdo_onu_test),
    .fdo_data   (fdo_data_test),
    .ctl_req    (ctl_req),
    .ctl_wr     (ctl_wr),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack_test),
    .ctl_rdata  (ctl_rdata_test),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out_test),
    .bist_mode  (bist_mode),
    .bist_done  (bist_done_test),
    .bist_fail  (bist_fail_test)
  );

  r21_fdeq_slice release_copy (
    .clk_core   (clk_core),
    .clk_ctl    (clk_ctl),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .fdi_valid  (fdi_valid),
    .fdi_slot   (fdi_slot),
    .fdi_type   (fdi_type),
    .fdi_onu    (fdi_onu),
    .fdi_data   (fdi_data),
    .fdo_valid  (fdo_valid_release),
    .fdo_slot   (fdo_slot_release),
    .fdo_type   (fdo_type_release),
    .fdo_onu    (fdo_onu_release),
    .fdo_data   (fdo_data_release),
    .ctl_req    (ctl_req),
    .ctl_wr     (ctl_wr),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack_release),
    .ctl_rdata  (ctl_rdata_release),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out_release),
    .bist_mode  (bist_mode),
    .bist_done  (bist_done_release),
    .bist_fail  (bist_fail_release)
  );

  // ===========================================================================
  // Lane pins and memory write enables of each copy
  // ===========================================================================

  logic [COPIES-1:0]            core_reset_low;
  logic [COPIES-1:0][LANES-1:0] estimate_write;
  logic [COPIES-1:0][LANES-1:0] coefficient_write;
  logic [COPIES-1:0][LANES-1:0] estimate_request;
  logic [COPIES-1:0][LANES-1:0] lane_bist;
  logic [COPIES-1:0][LANES-1:0] root_enable;

  assign core_reset_low[TEST]    = test_copy.core_rst_n !== 1'b1;
  assign core_reset_low[RELEASE] = release_copy.core_rst_n !== 1'b1;

`define COMPARE_LANE_PROBES(copy, index, lane) \
  assign estimate_write[index][lane]    = copy.u_lane``lane.u_estimate_ram.ce === 1'b1 && \
                                          copy.u_lane``lane.u_estimate_ram.we === 1'b1; \
  assign coefficient_write[index][lane] = copy.u_lane``lane.u_coefficient_low_ram.ce === 1'b1 && \
                                          copy.u_lane``lane.u_coefficient_low_ram.we === 1'b1 || \
                                          copy.u_lane``lane.u_coefficient_high_ram.ce === 1'b1 && \
                                          copy.u_lane``lane.u_coefficient_high_ram.we === 1'b1; \
  assign estimate_request[index][lane]  = copy.u_lane``lane.seq_req === 1'b1; \
  assign lane_bist[index][lane]         = copy.u_lane``lane.bist_mode === 1'b1; \
  assign root_enable[index][lane]       = copy.u_lane``lane.u_root_gate.en !== 1'b0;

  `COMPARE_LANE_PROBES(test_copy, TEST, 0)
  `COMPARE_LANE_PROBES(test_copy, TEST, 1)
  `COMPARE_LANE_PROBES(test_copy, TEST, 2)
  `COMPARE_LANE_PROBES(test_copy, TEST, 3)
  `COMPARE_LANE_PROBES(release_copy, RELEASE, 0)
  `COMPARE_LANE_PROBES(release_copy, RELEASE, 1)
  `COMPARE_LANE_PROBES(release_copy, RELEASE, 2)
  `COMPARE_LANE_PROBES(release_copy, RELEASE, 3)

`undef COMPARE_LANE_PROBES

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin : core_clock
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0) clk_core = 1'b0;
    end
  end

  // The control clock's phase moves with the seed. Every phase in the list
  // keeps its edges at least 3 ps away from the core clock's edges, which
  // fall on multiples of 400 ps.
  initial begin : control_clock
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(3.217 + 0.731 * (phase_seed % 11));
    forever begin
      clk_ctl = 1'b1;
      #(CTL_PERIOD_NS / 2.0);
      clk_ctl = 1'b0;
      #(CTL_PERIOD_NS / 2.0);
    end
  end

  // ===========================================================================
  // Port comparison
  // ===========================================================================

  longint core_cycle          = 0;
  longint ctl_cycle           = 0;
  longint mismatches          = 0;
  longint first_mismatch      = -1;
  string  first_mismatch_port = "";
  int     bench_errors        = 0;

  function automatic void check_port(string clock, longint cycle, string port,
                                     logic [191:0] test_value, logic [191:0] release_value);
    if (test_value === release_value)
      return;
    mismatches++;
    if (first_mismatch_port == "") begin
      first_mismatch      = core_cycle;
      first_mismatch_port = port;
    end
    if (mismatches <= MISMATCH_LINES)
      $display("mismatch at %s cycle %0d (core cycle %0d, %0.3f ns): %s rtl %0h, release 2.1 %0h",
               clock, cycle, core_cycle, $realtime, port, test_value, release_value);
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("bench error at core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, text);
  endfunction

  // ===========================================================================
  // Lane memory writes after a core reset
  // ===========================================================================
  // From the cycle after a core reset, no lane may write its estimate or
  // coefficient memory until its next estimate request or BIST. Every
  // coefficient write of a retrain follows the request of its own bin in the
  // same lane, so a write at the coefficient pin does not end the wait.

  string            copy_name              [COPIES] = '{"rtl", "release 2.1"};
  int               core_resets            [COPIES] = '{default: 0};
  int               leaking_resets         [COPIES] = '{default: 0};
  longint           reset_cycle            [COPIES] = '{default: 0};
  int               reset_width            [COPIES] = '{default: 0};
  realtime          reset_time             [COPIES] = '{default: 0.0};
  logic [LANES-1:0] root_enable_at_reset   [COPIES] = '{default: '0};
  logic [LANES-1:0] waiting                [COPIES] = '{default: '0};
  bit               reset_low_last         [COPIES] = '{default: 1'b0};
  bit               leaked_since_reset     [COPIES] = '{default: 1'b0};
  string            estimate_leak          [COPIES] = '{default: ""};
  string            coefficient_leak       [COPIES] = '{default: ""};
  longint           last_coefficient_write [COPIES] = '{default: 0};
  int               leak_lines                      = 0;

  // Each kind of memory keeps a list of the cycles after the reset (R+n) at
  // which a lane wrote it.
  function automatic void note_leak(int copy, int lane, string memory, inout string cycles);
    string after;
    after = $sformatf("R+%0d", core_cycle - reset_cycle[copy]);
    if (!leaked_since_reset[copy])
      leaking_resets[copy]++;
    leaked_since_reset[copy] = 1'b1;
    if (cycles == "")
      cycles = after;
    else if (cycles.substr(cycles.len() - after.len(), cycles.len() - 1) != after)
      cycles = {cycles, ",", after};
    if (leak_lines < 2 * MISMATCH_LINES) begin
      leak_lines++;
      $display("%s lane %0d writes its %s memory in cycle %s after the core reset in core cycle %0d",
               copy_name[copy], lane, memory, after, reset_cycle[copy]);
    end
  endfunction

  function automatic void watch_writes(int copy);
    if (core_reset_low[copy]) begin
      if (!reset_low_last[copy]) begin
        core_resets[copy]++;
        reset_width[copy]          = 0;
        reset_time[copy]           = $realtime;
        root_enable_at_reset[copy] = root_enable[copy];
        leaked_since_reset[copy]   = 1'b0;
        estimate_leak[copy]        = "";
        coefficient_leak[copy]     = "";
      end
      reset_cycle[copy] = core_cycle;
      reset_width[copy]++;
      waiting[copy] = '0;
    end else if (reset_low_last[copy]) begin
      waiting[copy] = '1;
    end
    reset_low_last[copy] = core_reset_low[copy];

    for (int lane = 0; lane < LANES; lane++) begin
      if (coefficient_write[copy][lane])
        last_coefficient_write[copy] = core_cycle;
      if (!waiting[copy][lane])
        continue;
      if (estimate_write[copy][lane])
        note_leak(copy, lane, "estimate", estimate_leak[copy]);
      if (coefficient_write[copy][lane])
        note_leak(copy, lane, "coefficient", coefficient_leak[copy]);
      if (estimate_request[copy][lane] || lane_bist[copy][lane])
        waiting[copy][lane] = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Expected difference
  // ===========================================================================
  // Release 2.1 lets a write of a cut retrain land after a one-cycle core
  // reset, and a leaked bin can set STATUS.SINGULAR or STATUS.SATURATED
  // about 15 cycles later. Those two bits of a STATUS read are left out only
  // in the cases with a reset in mid-retrain, and only once release 2.1 has
  // leaked a write since its last reset.

  bit        status_difference_allowed = 1'b0;
  int        expected_differences      = 0;
  bit        access_differs            = 1'b0;
  bit        access_open               = 1'b0;
  bit        access_write              = 1'b0;
  bit [11:0] access_address            = '0;

  function automatic logic [31:0] status_difference_mask();
    if (status_difference_allowed && leaked_since_reset[RELEASE] && access_open && !access_write &&
        access_address == ADDR_STATUS)
      return 32'((1 << STATUS_SINGULAR) | (1 << STATUS_SATURATED));
    return '0;
  endfunction

  function automatic void check_control_data(string clock, longint cycle);
    logic [31:0] mask;
    mask = status_difference_mask();
    if (((ctl_rdata_test ^ ctl_rdata_release) & mask) !== '0 && !access_differs) begin
      access_differs = 1'b1;
      expected_differences++;
      if (expected_differences <= MISMATCH_LINES)
        $display("expected difference at %s cycle %0d (core cycle %0d): STATUS rtl %0h, release 2.1 %0h, %s",
                 clock, cycle, core_cycle, ctl_rdata_test, ctl_rdata_release,
                 "SINGULAR or SATURATED from a write that release 2.1 leaked past the core reset");
    end
    check_port(clock, cycle, "ctl_rdata", (ctl_rdata_test & ~mask) | (ctl_rdata_release & mask), ctl_rdata_release);
  endfunction

  // ===========================================================================
  // Comparison on every edge
  // ===========================================================================
  // Values are read as they stood before the edge, since every register of
  // both copies updates in the edge's nonblocking region.

  always @(posedge clk_core) begin : core_compare
    core_cycle++;
    check_port("clk_core", core_cycle, "fdo_valid", fdo_valid_test, fdo_valid_release);
    check_port("clk_core", core_cycle, "fdo_slot",  fdo_slot_test,  fdo_slot_release);
    check_port("clk_core", core_cycle, "fdo_type",  fdo_type_test,  fdo_type_release);
    check_port("clk_core", core_cycle, "fdo_onu",   fdo_onu_test,   fdo_onu_release);
    check_port("clk_core", core_cycle, "fdo_data",  fdo_data_test,  fdo_data_release);
    check_port("clk_core", core_cycle, "ctl_ack",   ctl_ack_test,   ctl_ack_release);
    check_control_data("clk_core", core_cycle);
    check_port("clk_core", core_cycle, "scan_out",  scan_out_test,  scan_out_release);
    check_port("clk_core", core_cycle, "bist_done", bist_done_test, bist_done_release);
    check_port("clk_core", core_cycle, "bist_fail", bist_fail_test, bist_fail_release);
    watch_writes(TEST);
    watch_writes(RELEASE);
  end

  always @(posedge clk_ctl) begin : control_compare
    ctl_cycle++;
    check_port("clk_ctl", ctl_cycle, "ctl_ack", ctl_ack_test, ctl_ack_release);
    check_control_data("clk_ctl", ctl_cycle);
  end

  // ===========================================================================
  // Activity seen at the ports of the RTL under test
  // ===========================================================================

  longint egress_cycles    = 0;
  longint equalized_cycles = 0;
  int     bist_done_rises  = 0;
  logic   bist_done_last   = 1'b0;
  bit     header_error_read = 1'b0;

  always @(posedge clk_core) begin : activity
    if (fdo_valid_test === 1'b1)
      egress_cycles++;
    if (fdo_valid_test === 1'b1 && fdo_type_test === TYPE_PAYLOAD && fdo_data_test !== '0)
      equalized_cycles++;
    if (bist_done_test === 1'b1 && bist_done_last !== 1'b1)
      bist_done_rises++;
    bist_done_last = bist_done_test;
  end

  // ===========================================================================
  // Ingress driver and core reset
  // ===========================================================================

  fdeq_stimulus stimulus;

  bit     ingress_held       = 1'b0;
  int     core_reset_left    = 8;
  bit     core_reset_pending = 1'b1;
  longint marked_cycle       = 0;
  event   payload_marked;

  // The core reset is driven here with the ingress, so that a burst can
  // start on the first edge that samples rst_core_n high.
  always @(negedge clk_core) begin : ingress_driver
    ingress_cycle_t item;

    if (core_reset_left > 0) begin
      rst_core_n = 1'b0;
      core_reset_left--;
    end else if (core_reset_pending) begin
      rst_core_n         = 1'b1;
      core_reset_pending = 1'b0;
      ingress_held       = 1'b0;
    end

    if (stimulus != null) begin
      if (ingress_held || stimulus.pending.size() == 0)
        item = stimulus.idle_cycle();
      else
        item = stimulus.pending.pop_front();
      fdi_valid = item.valid;
      fdi_slot  = item.slot;
      fdi_type  = item.kind;
      fdi_onu   = item.onu;
      fdi_data  = item.data;
      if (item.valid && item.mark) begin
        marked_cycle = core_cycle + 1;
        -> payload_marked;
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_sent();
    while (stimulus.pending.size() != 0)
      @(negedge clk_core);
  endtask

  // rst_core_n is sampled low by exactly width rising edges
  task automatic pulse_core_reset(input int width);
    @(negedge clk_core);
    $display("core reset of %0d cycles from core cycle %0d, %0d cycles after the last marked payload",
             width, core_cycle + 1, core_cycle + 1 - marked_cycle);
    core_reset_left    = width;
    core_reset_pending = 1'b1;
    wait (!core_reset_pending);
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  task automatic send_burst(input int onu, input int pairs, input int payload_blocks);
    stimulus.queue_burst(onu, pairs, payload_blocks);
    stimulus.queue_idle(GUARD_CYCLES + stimulus.random_range(0, 40));
  endtask

  task automatic send_payload(input int onu, input int payload_blocks);
    stimulus.queue_blocks(TYPE_PAYLOAD, onu, payload_blocks);
    stimulus.queue_idle(GUARD_CYCLES + stimulus.random_range(0, 40));
  endtask

  // headers that give no retrain and set STATUS.HDR_ERR
  task automatic send_broken_burst(input int onu, input int variant, input int payload_blocks);
    case (variant % 5)
      0: begin
        stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
      end
      1: begin
        for (int pair = 0; pair < 3; pair++) begin
          stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
          stimulus.queue_block(TYPE_TRAIN_Y, onu, 1'b0);
        end
      end
      2: begin
        stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
        stimulus.queue_block(TYPE_TRAIN_Y, onu, 1'b0);
        stimulus.queue_block(TYPE_TRAIN_X, (onu + 1) % ONUS, 1'b0);
        stimulus.queue_block(TYPE_TRAIN_Y, onu, 1'b0);
      end
      3: begin
        stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
        for (int slot = 0; slot < SLOTS; slot++)
          stimulus.queue_slot(TYPE_TRAIN_Y, onu, slot ^ 1, 1'b0);
      end
      default: begin
        stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
        stimulus.queue_block(TYPE_TRAIN_Y, onu, 1'b0);
        for (int slot = 0; slot < SLOTS - 1; slot++)
          stimulus.queue_slot(TYPE_TRAIN_X, onu, slot, 1'b0);
        stimulus.queue_block(TYPE_TRAIN_Y, onu, 1'b0);
      end
    endcase
    for (int i = 0; i < payload_blocks; i++)
      stimulus.queue_block(TYPE_PAYLOAD, onu, i == 0);
    stimulus.queue_idle(GUARD_CYCLES + stimulus.random_range(0, 40));
  endtask

  function automatic int random_pairs();
    case (stimulus.random_range(0, 3))
      0:       return 1;
      1:       return 2;
      2:       return 4;
      default: return 8;
    endcase
  endfunction

  // ===========================================================================
  // Control host
  // ===========================================================================

  bit host_busy    = 1'b0;
  int accesses     = 0;
  int acknowledged = 0;

  // Four-phase access on the falling edges of clk_ctl. An access that a
  // control reset cuts returns with acked low.
  task automatic ctl_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acked);
    int waited;

    while (host_busy)
      @(negedge clk_ctl);
    host_busy = 1'b1;
    accesses++;

    @(negedge clk_ctl);
    while (!rst_ctl_n)
      @(negedge clk_ctl);
    ctl_wr    = write;
    ctl_addr  = address;
    ctl_wdata = data;
    ctl_req   = 1'b1;

    access_open    = 1'b1;
    access_differs = 1'b0;
    access_write   = write;
    access_address = address;

    acked     = 1'b0;
    read_data = '0;
    waited    = 0;
    forever begin
      @(negedge clk_ctl);
      if (!rst_ctl_n)
        break;
      if (ctl_ack_test === 1'b1) begin
        acked     = 1'b1;
        read_data = ctl_rdata_test;
        break;
      end
      if (rst_core_n && ++waited > ACK_TIMEOUT) begin
        bench_error($sformatf("no acknowledge for the access to 0x%03h", address));
        break;
      end
    end
    ctl_req   = 1'b0;
    ctl_wr    = stimulus.random_word() % 2;
    ctl_addr  = stimulus.random_word() % 4096;
    ctl_wdata = stimulus.random_word();

    waited = 0;
    while (ctl_ack_test !== 1'b0 && rst_ctl_n) begin
      @(negedge clk_ctl);
      if (++waited > ACK_TIMEOUT) begin
        bench_error("ctl_ack does not fall after the request");
        break;
      end
    end
    access_open = 1'b0;

    if (acked)
      acknowledged++;
    if (acked && !write && address == ADDR_STATUS && read_data[STATUS_HDR_ERR])
      header_error_read = 1'b1;
    host_busy = 1'b0;
  endtask

  task automatic ctl_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        acked;
    ctl_access(1'b1, address, data, unused, acked);
  endtask

  task automatic ctl_read(input bit [11:0] address);
    bit [31:0] unused;
    bit        acked;
    ctl_access(1'b0, address, '0, unused, acked);
  endtask

  // rst_ctl_n is sampled low by exactly width rising edges of clk_ctl
  task automatic pulse_ctl_reset(input int width);
    @(posedge clk_ctl);
    #1.0;
    $display("control reset of %0d cycles from core cycle %0d", width, core_cycle);
    rst_ctl_n = 1'b0;
    ctl_req   = 1'b0;
    repeat (width)
      @(posedge clk_ctl);
    #1.0;
    rst_ctl_n = 1'b1;
  endtask

  task automatic load_sequence(input int seq);
    for (int b = 0; b < BINS; b++)
      for (int polarization = 0; polarization < 2; polarization++)
        ctl_write(train_address(seq, b, polarization), stimulus.reference_word[seq][b][polarization]);
  endtask

  task automatic configure(input int onu, input int seq, input int shift);
    ctl_write(ADDR_CTX + 12'(onu), 32'((shift << 4) | seq));
  endtask

  task automatic random_access();
    int onu;
    onu = stimulus.random_range(0, 7);
    case (stimulus.random_range(0, 11))
      0:  ctl_read(ADDR_STATUS);
      1:  ctl_write(ADDR_STATUS, stimulus.random_word() % 8);
      2:  ctl_read(ADDR_HDR_INFO);
      3:  ctl_read(stimulus.random_range(0, 1) ? ADDR_TRAINED1 : ADDR_TRAINED0);
      4:  ctl_write(stimulus.random_range(0, 1) ? ADDR_TRAINED1 : ADDR_TRAINED0, stimulus.random_word());
      5:  configure(onu, stimulus.random_range(0, 3) == 0, stimulus.random_range(0, 7));
      6:  ctl_read(ADDR_CTX + 12'(onu));
      7:  ctl_write(train_address(stimulus.random_range(1, SEQUENCES - 1), stimulus.random_range(0, BINS - 1),
                                  stimulus.random_range(0, 1)), stimulus.random_word());
      8:  ctl_read(train_address(stimulus.random_range(0, 1), stimulus.random_range(0, BINS - 1),
                                 stimulus.random_range(0, 1)));
      9:  ctl_read(ADDR_BIST);
      10: ctl_read(ADDR_ID);
      default: ctl_read(12'(stimulus.random_range(6, 4095)));
    endcase
  endtask

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  task automatic wait_bist_done();
    int waited;
    waited = 0;
    while (bist_done_test !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > BIST_LIMIT + 100) begin
        bench_error("bist_done did not rise");
        return;
      end
    end
  endtask

  // bist_mode is held until bist_done rises, then for hold cycles more
  task automatic run_bist(input int hold);
    @(negedge clk_core);
    bist_mode = 1'b1;
    wait_bist_done();
    wait_core(hold);
    bist_mode = 1'b0;
  endtask

  task automatic abort_bist(input int width);
    @(negedge clk_core);
    bist_mode = 1'b1;
    wait_core(width);
    bist_mode = 1'b0;
  endtask

  // ===========================================================================
  // Start and end of a case
  // ===========================================================================

  task automatic start_up();
    ingress_held = 1'b1;
    wait_core(4);
    @(posedge clk_ctl);
    #1.0;
    rst_ctl_n = 1'b1;
    wait (!core_reset_pending);
    wait_core(8);
  endtask

  function automatic void require(bit condition, string text);
    if (!condition)
      bench_error($sformatf("the case did not reach its aim: %s", text));
  endfunction

  task automatic drain();
    wait_sent();
    wait_core(PAYLOAD_LATENCY + 40);
    while (host_busy)
      @(negedge clk_core);
    wait_core(4);
  endtask

  task automatic verdict();
    $display("compare %s: %0d egress cycles, %0d equalized, %0d BIST runs, %0d of %0d accesses acknowledged",
             case_name, egress_cycles, equalized_cycles, bist_done_rises, acknowledged, accesses);
    $display("compare %s: %0d core resets, lane memory writes after %0d of them in rtl and %0d in release 2.1, %0d STATUS reads with the expected difference",
             case_name, core_resets[TEST], leaking_resets[TEST], leaking_resets[RELEASE], expected_differences);
    if (mismatches == 0 && bench_errors == 0 && leaking_resets[TEST] == 0) begin
      $display("compare %s: PASS, %0d core cycles compared", case_name, core_cycle);
      $finish;
    end
    if (mismatches == 0)
      $display("compare %s: FAIL, rtl writes after %0d core resets, %0d bench errors, no mismatch in %0d core cycles",
               case_name, leaking_resets[TEST], bench_errors, core_cycle);
    else
      $display("compare %s: FAIL, %0d mismatches in %0d core cycles, first at core cycle %0d on %s, rtl writes after %0d core resets, %0d bench errors",
               case_name, mismatches, core_cycle, first_mismatch, first_mismatch_port, leaking_resets[TEST], bench_errors);
    $fatal(1, "compare %s failed", case_name);
  endtask

  // The sweep runs one burst for each reset position, so it gets more time.
  initial begin : time_limit
    string name;
    int    limit_ns;
    name = case_name;
    void'($value$plusargs("case=%s", name));
    limit_ns = name == "reset_sweep" ? SWEEP_LIMIT_NS : TIME_LIMIT_NS;
    #(limit_ns * 1.0);
    bench_error($sformatf("time limit of %0d ns", limit_ns));
    $display("compare %s: FAIL, time limit, %0d mismatches in %0d core cycles", case_name, mismatches, core_cycle);
    $fatal(1, "compare %s ran out of time", case_name);
  end

  // ===========================================================================
  // Case reset_one_cycle_bist_read
  // ===========================================================================

  // The first read is raised before the one-cycle reset and served after it,
  // the second is raised in the first control cycle after it.
  task automatic case_reset_one_cycle_bist_read();
    start_up();
    run_bist(4);
    wait_core(20);
    load_sequence(0);

    send_burst(3, 2, 16);
    for (int round = 0; round < 2; round++) begin
      send_burst(3, 1, 30);
      @(payload_marked);
      wait_core(40);
      if (round == 0) begin
        fork
          ctl_read(ADDR_BIST);
          begin
            @(posedge ctl_req);
            wait_core(2);
            pulse_core_reset(1);
          end
        join
      end else begin
        pulse_core_reset(1);
        ctl_read(ADDR_BIST);
      end
      ctl_read(ADDR_STATUS);
      ctl_read(ADDR_BIST);
      ctl_read(ADDR_TRAINED0);
      wait_sent();
    end

    send_burst(3, 2, 20);
    send_burst(5, 4, 16);
    drain();
    require(bist_done_rises == 1, "one BIST run");
    require(equalized_cycles > 0, "equalized payload");
    verdict();
  endtask

  // ===========================================================================
  // Case reset_mid_retrain
  // ===========================================================================

  // A STATUS read follows each reset, after the time a leaked bin needs to
  // reach the status register.
  task automatic case_reset_mid_retrain();
    int first_width;
    int offset;
    status_difference_allowed = 1'b1;
    start_up();
    load_sequence(0);

    first_width = stimulus.random_range(0, 3);
    for (int round = 0; round < 4; round++) begin
      send_burst(7, random_pairs(), 24);
      @(payload_marked);
      offset = 20 + stimulus.random_range(-2, 2);
      while (core_cycle < marked_cycle + offset)
        @(negedge clk_core);
      pulse_core_reset(1 + (first_width + round) % 4);
      wait_core(24);
      ctl_read(ADDR_STATUS);
      wait_sent();
      send_burst(7, random_pairs(), 20);
      send_payload(7, 12);
      wait_sent();
    end
    drain();
    require(equalized_cycles > 0, "equalized payload after a reset");
    verdict();
  endtask

  // ===========================================================================
  // Case bist_done_cycle
  // ===========================================================================

  task automatic case_bist_done_cycle();
    start_up();

    fork
      run_bist(stimulus.random_range(0, 12));
      begin
        ctl_read(ADDR_BIST);
        ctl_read(ADDR_STATUS);
        ctl_write(train_address(0, 1, 0), 32'h1234_5678);
        ctl_read(train_address(0, 1, 0));
        ctl_read(ADDR_TRAINED0);
      end
    join
    ctl_read(ADDR_BIST);
    load_sequence(0);
    send_burst(2, 2, 16);

    send_burst(2, 1, 40);
    @(payload_marked);
    wait_core(60);
    fork
      run_bist(stimulus.random_range(0, 12));
      begin
        wait_core(200);
        ctl_read(ADDR_BIST);
        ctl_read(train_address(0, 2, 1));
      end
    join
    stimulus.pending.delete();
    ctl_read(ADDR_BIST);
    ctl_read(ADDR_STATUS);
    ctl_read(ADDR_TRAINED0);
    load_sequence(0);
    send_burst(2, 4, 20);
    send_payload(2, 8);
    drain();
    require(bist_done_rises == 2, "two BIST runs");
    require(equalized_cycles > 0, "equalized payload after BIST");
    verdict();
  endtask

  // ===========================================================================
  // Case bist_abort
  // ===========================================================================

  task automatic case_bist_abort();
    start_up();
    load_sequence(0);
    send_burst(4, 1, 16);
    wait_sent();

    send_burst(4, 2, 24);
    @(payload_marked);
    while (core_cycle < marked_cycle + 30)
      @(negedge clk_core);
    abort_bist(stimulus.random_range(2, 40));
    wait_sent();
    ctl_read(ADDR_BIST);
    load_sequence(0);
    send_burst(4, 4, 20);
    send_payload(4, 8);
    drain();
    require(bist_done_rises == 0, "no finished BIST run");
    require(equalized_cycles > 0, "equalized payload after the abort");
    verdict();
  endtask

  // ===========================================================================
  // Case retrain_cut_by_bist
  // ===========================================================================

  task automatic case_retrain_cut_by_bist();
    int offset;
    start_up();
    load_sequence(0);

    send_burst(6, 2, 24);
    @(payload_marked);
    offset = stimulus.random_range(10, 60);
    while (core_cycle < marked_cycle + offset)
      @(negedge clk_core);
    run_bist(stimulus.random_range(0, 8));
    stimulus.pending.delete();
    wait_core(GUARD_CYCLES);
    ctl_read(ADDR_BIST);
    ctl_read(ADDR_TRAINED0);
    load_sequence(0);
    send_burst(6, 1, 20);
    send_payload(6, 8);
    drain();
    require(bist_done_rises == 1, "one BIST run");
    require(equalized_cycles > 0, "equalized payload after BIST");
    verdict();
  endtask

  // ===========================================================================
  // Case scan_entry_exit
  // ===========================================================================

  task automatic case_scan_entry_exit();
    start_up();
    load_sequence(0);
    send_burst(1, 2, 16);
    wait_sent();

    @(negedge clk_core);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < 300 + stimulus.random_range(0, 100); i++) begin
      scan_in = 20'(stimulus.random_word());
      @(negedge clk_core);
    end
    scan_en = 1'b0;
    wait_core(2);
    test_mode = 1'b0;
    scan_in   = '0;
    wait_core(4);

    pulse_core_reset(3);
    ctl_read(ADDR_STATUS);
    ctl_read(ADDR_TRAINED0);
    send_burst(1, 1, 20);
    send_payload(1, 8);
    drain();
    require(equalized_cycles > 0, "equalized payload after scan");
    verdict();
  endtask

  // ===========================================================================
  // Case idle_wakeup
  // ===========================================================================

  task automatic case_idle_wakeup();
    start_up();
    load_sequence(0);

    for (int round = 0; round < 3; round++) begin
      send_burst(8 + round, random_pairs(), 16);
      wait_sent();
      wait_core(stimulus.random_range(300, 700));

      // the burst waits for the first edge after the reset
      ingress_held = 1'b1;
      send_burst(8 + round, random_pairs(), 16);
      pulse_core_reset(stimulus.random_range(1, 4));
      ctl_read(ADDR_STATUS);
      wait_sent();
      wait_core(stimulus.random_range(300, 700));

      pulse_ctl_reset(stimulus.random_range(1, 3));
      ctl_read(ADDR_TRAINED0);
      send_payload(8 + round, 8);
      wait_sent();
    end
    drain();
    require(equalized_cycles > 0, "equalized payload after a reset");
    verdict();
  endtask

  // ===========================================================================
  // Case random
  // ===========================================================================

  bit traffic_done = 1'b0;

  task automatic random_traffic();
    int onu;
    for (int burst = 0; burst < 12; burst++) begin
      onu = stimulus.random_range(0, 7);
      if (burst != 2 && stimulus.random_range(0, 9) < 7)
        send_burst(onu, random_pairs(), stimulus.random_range(4, 24));
      else
        send_broken_burst(onu, stimulus.random_range(0, 4), stimulus.random_range(4, 12));
      if (stimulus.random_range(0, 3) == 0)
        send_payload(onu, stimulus.random_range(2, 10));
      wait_sent();
    end
    traffic_done = 1'b1;
  endtask

  task automatic random_control();
    while (!traffic_done) begin
      random_access();
      wait_core(stimulus.random_range(0, 60));
    end
  endtask

  // One full BIST run at most, which leaves the training store at zero, so
  // the store is loaded again after it.
  task automatic random_events();
    bit bist_done_once;
    int choice;
    bist_done_once = 1'b0;
    for (int count = 0; !traffic_done; count++) begin
      wait_core(stimulus.random_range(300, 1200));
      if (traffic_done)
        break;
      choice = count < 2 ? count * 2 : stimulus.random_range(0, 5);
      case (choice)
        0, 1: pulse_core_reset(stimulus.random_range(1, 6));
        2, 3: pulse_ctl_reset(stimulus.random_range(1, 3));
        4:    abort_bist(stimulus.random_range(2, 60));
        default: begin
          if (!bist_done_once) begin
            run_bist(stimulus.random_range(0, 8));
            bist_done_once = 1'b1;
            load_sequence(0);
          end
        end
      endcase
    end
  endtask

  task automatic case_random();
    start_up();
    load_sequence(0);
    configure(5, 1, 2);
    configure(6, 0, 3);
    fork
      random_traffic();
      random_control();
      random_events();
    join
    ctl_read(ADDR_STATUS);
    drain();
    require(equalized_cycles > 0, "equalized payload");
    verdict();
  endtask

  // ===========================================================================
  // Case reset_sweep
  // ===========================================================================
  // One burst for each position of a one-cycle core reset, from the cycle in
  // which the header's first slot stands in the ingress port register
  // (position 0) to the cycle after the retrain's last coefficient write.
  // Each burst is followed by a STATUS read and a full retrain of its ONU.

  localparam int SWEEP_ONU     = 12;
  localparam int SWEEP_LEAD    = 4;
  localparam int SWEEP_PAYLOAD = 20;

  // rst_core_n is sampled low by the one edge that ends pin_cycle
  task automatic reset_core_at(input longint pin_cycle);
    if (core_cycle >= pin_cycle) begin
      bench_error($sformatf("the reset for core cycle %0d comes too late", pin_cycle));
      return;
    end
    while (core_cycle < pin_cycle - 1)
      @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // The queue is filled just after an edge, so the driver takes its first
  // entry at the next falling edge and the header's place is known.
  task automatic queue_sweep_burst(input int pairs, output longint header_pin);
    @(posedge clk_core);
    #0.1;
    if (stimulus.pending.size() != 0)
      bench_error("ingress still queued before a swept burst");
    stimulus.queue_idle(SWEEP_LEAD);
    for (int pair = 0; pair < pairs; pair++) begin
      stimulus.queue_block(TYPE_TRAIN_X, SWEEP_ONU, pair == 0);
      stimulus.queue_block(TYPE_TRAIN_Y, SWEEP_ONU, 1'b0);
    end
    stimulus.queue_blocks(TYPE_PAYLOAD, SWEEP_ONU, SWEEP_PAYLOAD);
    stimulus.queue_idle(GUARD_CYCLES + stimulus.random_range(0, 40));
    header_pin = core_cycle + 1 + SWEEP_LEAD;
  endtask

  function automatic string after_reset(string cycles);
    return cycles == "" ? "none" : cycles;
  endfunction

  function automatic string from_trigger(int cycles);
    return cycles < 0 ? $sformatf("t_p-%0d", -cycles) : $sformatf("t_p+%0d", cycles);
  endfunction

  task automatic case_reset_sweep();
    int     pairs;
    int     span;
    int     trigger;
    longint header_pin;
    longint from_ps;
    int     estimate_positions;
    int     coefficient_positions;

    status_difference_allowed = 1'b1;
    start_up();
    load_sequence(0);
    configure(SWEEP_ONU, 0, stimulus.random_range(0, 3));

    // a retrain without a reset gives the span of the positions
    pairs   = random_pairs();
    trigger = 8 * pairs;
    queue_sweep_burst(pairs, header_pin);
    wait_sent();
    if (marked_cycle != header_pin)
      bench_error($sformatf("header at the pins in core cycle %0d, not %0d", marked_cycle, header_pin));
    span = int'(last_coefficient_write[TEST] - (header_pin + 1));
    if (span <= trigger || span > trigger + DELAY_L)
      bench_error($sformatf("last coefficient write %0d cycles after the header of %0d pairs", span, pairs));
    $display("compare reset_sweep: %0d pairs, trigger at position %0d, last coefficient write at position %0d",
             pairs, trigger, span);

    estimate_positions    = 0;
    coefficient_positions = 0;
    for (int position = 0; position <= span + 1 && bench_errors == 0; position++) begin
      case (stimulus.random_range(0, 3))
        0:       stimulus.set_channel(SWEEP_ONU, STYLE_SINGULAR, 0.8, 0.0);
        1:       stimulus.set_channel(SWEEP_ONU, STYLE_WEAK_Y, 0.85, 0.1);
        default: stimulus.set_channel(SWEEP_ONU, STYLE_UNITARY, 0.6 + 0.3 * stimulus.random_real(), 0.0);
      endcase

      // R, the cycle in which core_rst_n is low, is two cycles after the pin
      queue_sweep_burst(pairs, header_pin);
      reset_core_at(header_pin + position - 1);
      wait_sent();
      if (marked_cycle != header_pin)
        bench_error($sformatf("header at the pins in core cycle %0d, not %0d", marked_cycle, header_pin));
      if (reset_cycle[TEST] != header_pin + 1 + position || reset_width[TEST] != 1)
        bench_error($sformatf("position %0d: core_rst_n low for %0d cycles up to core cycle %0d",
                              position, reset_width[TEST], reset_cycle[TEST]));

      ctl_read(ADDR_STATUS);
      send_burst(SWEEP_ONU, random_pairs(), SWEEP_PAYLOAD);
      wait_sent();

      if (estimate_leak[RELEASE] != "")
        estimate_positions++;
      if (coefficient_leak[RELEASE] != "")
        coefficient_positions++;
      from_ps = longint'(reset_time[TEST] * 1000.0);
      $display("sweep position %0d (%s): reset in cycle %0d, from %0d ps to %0d ps, rtl estimate %s coefficient %s, release 2.1 estimate %s coefficient %s",
               position, from_trigger(position - trigger), reset_cycle[TEST], from_ps, longint'($realtime * 1000.0),
               after_reset(estimate_leak[TEST]), after_reset(coefficient_leak[TEST]),
               after_reset(estimate_leak[RELEASE]), after_reset(coefficient_leak[RELEASE]));
    end

    drain();
    $display("compare reset_sweep: release 2.1 writes an estimate after the reset at %0d positions and a coefficient at %0d",
             estimate_positions, coefficient_positions);
    require(estimate_positions > 0, "a position at which release 2.1 writes an estimate after the reset");
    require(coefficient_positions > 0, "a position at which release 2.1 writes a coefficient after the reset");
    verdict();
  endtask

  // ===========================================================================
  // Case reset_gate_closed
  // ===========================================================================
  // A one-cycle core reset once every lane's root gate has closed after a
  // burst, then a header and payload from 0 to 8 cycles after the reset, and
  // a STATUS read raised in the first control cycle after it.

  task automatic case_reset_gate_closed();
    int onu;
    int waited;
    int resets;

    start_up();
    load_sequence(0);

    for (int round = 0; round < 3; round++) begin
      onu = 20 + round;
      send_burst(onu, random_pairs(), 16);
      wait_sent();
      wait_core(stimulus.random_range(0, 200));

      waited = 0;
      while (root_enable[TEST] != '0 || root_enable[RELEASE] != '0) begin
        @(negedge clk_core);
        if (++waited > LANE_HOLD + GUARD_CYCLES) begin
          bench_error("a lane's root gate stays open in idle");
          break;
        end
      end

      ingress_held = 1'b1;
      stimulus.queue_idle(stimulus.random_range(0, 8));
      send_burst(onu, random_pairs(), 16);
      resets = core_resets[TEST];
      pulse_core_reset(1);
      fork
        ctl_read(ADDR_STATUS);
        begin
          wait_core(4);
          if (core_resets[TEST] != resets + 1 || reset_width[TEST] != 1)
            bench_error("core_rst_n was not low for one cycle");
          for (int copy = 0; copy < COPIES; copy++)
            if (root_enable_at_reset[copy] != '0)
              bench_error($sformatf("%s root gate enables %b at the reset", copy_name[copy],
                                    root_enable_at_reset[copy]));
        end
      join
      ctl_read(ADDR_TRAINED0);
      wait_sent();
      send_payload(onu, 8);
      wait_sent();
    end
    drain();
    require(equalized_cycles > 0, "equalized payload after resets with the root gates closed");
    verdict();
  endtask

  // ===========================================================================
  // Case selection
  // ===========================================================================

  initial begin : run_case
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    $display("compare %s: seed %0d", case_name, seed);

    case (case_name)
      "reset_one_cycle_bist_read": case_reset_one_cycle_bist_read();
      "reset_mid_retrain":         case_reset_mid_retrain();
      "bist_done_cycle":           case_bist_done_cycle();
      "bist_abort":                case_bist_abort();
      "retrain_cut_by_bist":       case_retrain_cut_by_bist();
      "scan_entry_exit":           case_scan_entry_exit();
      "idle_wakeup":               case_idle_wakeup();
      "random":                    case_random();
      "reset_sweep":               case_reset_sweep();
      "reset_gate_closed":         case_reset_gate_closed();
      default: begin
        $display("compare %s: FAIL, no such case", case_name);
        $fatal(1, "unknown case %s", case_name);
      end
    endcase
  end

endmodule
