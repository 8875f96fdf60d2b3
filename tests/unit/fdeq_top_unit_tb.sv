// =============================================================================
// fdeq_top_unit_tb.sv : directed checks of the top's own units
// =============================================================================

`timescale 1ps/100fs

module fdeq_top_unit_tb;
  import fdeq_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  localparam real CORE_HALF = 470.5;
  localparam real CTL_HALF  = 5000.0;

  logic                       clk_core = 1'b0;
  logic                       clk_ctl  = 1'b0;
  logic                       rst_core_n;
  logic                       rst_ctl_n;
  logic                       fdi_valid;
  logic [1:0]                 fdi_slot;
  logic [1:0]                 fdi_type;
  logic [5:0]                 fdi_onu;
  logic [LANES*IN_BIN_W-1:0]  fdi_data;
  logic                       fdo_valid;
  logic [1:0]                 fdo_slot;
  logic [1:0]                 fdo_type;
  logic [5:0]                 fdo_onu;
  logic [LANES*OUT_BIN_W-1:0] fdo_data;
  logic                       ctl_req;
  logic                       ctl_wr;
  logic [11:0]                ctl_addr;
  logic [31:0]                ctl_wdata;
  logic                       ctl_ack;
  logic [31:0]                ctl_rdata;
  logic                       test_mode;
  logic                       scan_en;
  logic [19:0]                scan_in;
  logic [19:0]                scan_out;
  logic                       bist_mode;
  logic                       bist_done;
  logic                       bist_fail;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(CTL_HALF)  clk_ctl  = !clk_ctl;

  fdeq_slice dut (.*);

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int errors;
  int cycle;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR at core cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  int header_errors;
  int triggers;
  int trigger_cycle;
  int last_trigger_onu;
  int requests;
  int request_errors;
  int coef_writes;
  int acc_cycles;
  int first_cycles;
  int equalize_cycles;
  int lane_valid_cycles;
  int train_reads;
  int train_addr_errors;
  int expected_train_seq;
  int performed;
  int ctx_writes;
  int acks;
  int acks_in_reset;
  int store_writes;
  int egress_in_bist;
  int wait_cycles;

  always @(posedge clk_core) begin
    if (dut.u_seq.header_error)
      header_errors <= header_errors + 1;

    if (dut.u_seq.trigger_now) begin
      triggers         <= triggers + 1;
      trigger_cycle    <= cycle;
      last_trigger_onu <= int'(dut.port_onu);
    end

    // bin b's request stands in cycle t_p + 1 + INV_II b
    if (|dut.req) begin
      int offset;
      int bin;
      offset = cycle - trigger_cycle - 1;
      bin    = offset / INV_II;
      requests <= requests + 1;
      if (offset % INV_II != 0 || bin > 15 || dut.req != 4'(1 << (bin % 4)) ||
          dut.req_slot != 2'(bin / 4))
        request_errors <= request_errors + 1;
    end

    if (|dut.coef_we)
      coef_writes <= coef_writes + 1;

    if (dut.lane_valid[0]) begin
      lane_valid_cycles <= lane_valid_cycles + 1;
      acc_cycles        <= acc_cycles + int'(dut.lane_acc[0]);
      first_cycles      <= first_cycles + int'(dut.lane_first[0]);
      equalize_cycles   <= equalize_cycles + int'(dut.lane_equalize[0]);
    end

    if (dut.seq_train_read) begin
      train_reads <= train_reads + 1;
      if (dut.seq_train_addr[5:2] != 4'(expected_train_seq) || dut.seq_train_addr[1:0] != dut.port_slot)
        train_addr_errors <= train_addr_errors + 1;
    end

    if (dut.u_ctl_core.finish)
      performed <= performed + 1;

    if (dut.ctx_write)
      ctx_writes <= ctx_writes + 1;

    if (dut.u_ctl_core.train_wait)
      wait_cycles <= wait_cycles + 1;

    if (|dut.u_trn_store.write_enable)
      store_writes <= store_writes + 1;

    if (fdo_valid && dut.bist_active)
      egress_in_bist <= egress_in_bist + 1;
  end

  // egress D cycles after ingress, with zero ports between valid cycles
  typedef struct packed {
    int         due;
    logic [1:0] slot;
    logic [1:0] frame_type;
    logic [5:0] onu;
  } expected_t;

  expected_t egress_queue[$];
  int        egress_count;
  int        egress_errors;

  // bins in flight are dropped by a core reset or BIST
  always @(posedge clk_core) begin
    if (!dut.core_rst_n || dut.bist_active)
      egress_queue.delete();
    else if (dut.lane_valid[0])
      egress_queue.push_back('{cycle + LATENCY_D - 2, dut.lane_slot[0], dut.lane_type[0], dut.lane_onu[0]});
    if (fdo_valid) begin
      expected_t expected;
      egress_count++;
      if (egress_queue.size() == 0) begin
        egress_errors++;
      end else begin
        expected = egress_queue.pop_front();
        if (expected.due != cycle || expected.slot != fdo_slot || expected.frame_type != fdo_type ||
            expected.onu != fdo_onu)
          egress_errors++;
      end
    end else if (|{fdo_slot, fdo_type, fdo_onu, fdo_data}) begin
      egress_errors++;
    end
  end

  // lane gates held LANE_HOLD cycles after the last valid ingress
  int last_valid_cycle;
  int gate_errors;

  always @(posedge clk_core) begin
    if (!dut.core_rst_n)
      last_valid_cycle <= -LANE_HOLD - 1;
    else if (dut.port_valid)
      last_valid_cycle <= cycle;
    if (dut.core_rst_n && dut.gate_en != {LANES{cycle - last_valid_cycle <= LANE_HOLD}}) begin
      gate_errors++;
      $display("gate enable %b at cycle %0d, last valid ingress at %0d", dut.gate_en, cycle, last_valid_cycle);
    end
  end

  // lane references stand at the pins in cycle 3, from the word of their bin
  logic [31:0] reference [SEQS][BINS][2];
  int          reference_checks;
  int          reference_errors;
  int          reference_seq;
  logic [3:0]  reference_due;
  logic [1:0]  reference_slot [4];
  logic        reference_pol [4];

  always @(posedge clk_core) begin
    reference_due <= {reference_due[2:0], dut.port_training && dut.port_accept};
    for (int i = 3; i > 0; i--) begin
      reference_slot[i] <= reference_slot[i-1];
      reference_pol[i]  <= reference_pol[i-1];
    end
    reference_slot[0] <= dut.port_slot;
    reference_pol[0]  <= dut.port_type == TYPE_TRAIN_Y;
    if (reference_due[2] && reference_seq >= 0) begin
      reference_checks++;
      for (int p = 0; p < LANES; p++)
        if (dut.trn_data[p] != reference[reference_seq][4 * reference_slot[2] + p][reference_pol[2]])
          reference_errors++;
    end
  end

  // ctl_ack never rises while either reset pin or the front end's reset is low
  always @(posedge ctl_ack) begin
    acks <= acks + 1;
    if (!rst_ctl_n || !rst_core_n || !dut.ctl_rst_n) begin
      acks_in_reset <= acks_in_reset + 1;
      $display("acknowledge in reset at %0t", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  task automatic drive(input logic valid, input logic [1:0] slot, input logic [1:0] frame_type,
                       input logic [5:0] onu);
    @(negedge clk_core);
    fdi_valid = valid;
    fdi_slot  = slot;
    fdi_type  = frame_type;
    fdi_onu   = onu;
    for (int j = 0; j < LANES; j++)
      fdi_data[j*IN_BIN_W +: IN_BIN_W] = {IN_BIN_W{1'b0}} | IN_BIN_W'({cycle[15:0], 2'(j), slot});
  endtask

  task automatic idle(input int count);
    repeat (count)
      drive(1'b0, 2'd0, TYPE_OTHER, 6'd0);
  endtask

  task automatic block(input logic [1:0] frame_type, input logic [5:0] onu);
    for (int s = 0; s < SLOTS; s++)
      drive(1'b1, 2'(s), frame_type, onu);
  endtask

  task automatic header(input int pairs, input logic [5:0] onu);
    repeat (pairs) begin
      block(TYPE_TRAIN_X, onu);
      block(TYPE_TRAIN_Y, onu);
    end
  endtask

  task automatic payload(input int blocks, input logic [5:0] onu);
    repeat (blocks)
      block(TYPE_PAYLOAD, onu);
  endtask

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------
  task automatic raise(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge clk_ctl);
    ctl_req   = 1'b1;
    ctl_wr    = write;
    ctl_addr  = addr;
    ctl_wdata = wdata;
  endtask

  task automatic finish_access(output logic [31:0] rdata, input string what);
    int waited;
    waited = 0;
    while (!ctl_ack && waited < 400) begin
      @(negedge clk_ctl);
      waited++;
    end
    check(ctl_ack, {what, ": no acknowledge"});
    rdata   = ctl_rdata;
    ctl_req = 1'b0;
    waited  = 0;
    while (ctl_ack && waited < 400) begin
      @(negedge clk_ctl);
      waited++;
    end
    check(!ctl_ack, {what, ": acknowledge stuck high"});
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    raise(write, addr, wdata);
    finish_access(rdata, $sformatf("access to 0x%03h", addr));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
    check(unused == 32'd0, $sformatf("write to 0x%03h returned data", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check(rdata == value, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, value));
  endtask

  function automatic logic [11:0] train_address(input int seq, input int bin, input int pol);
    return 12'(ADDR_TRAIN + 32 * seq + 2 * bin + pol);
  endfunction

  function automatic logic [31:0] train_word(input int seq, input int bin, input int pol);
    return {4'(seq), 4'(bin), 8'(pol), 16'h5a00 + 16'(seq * 37 + bin * 3 + pol)};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    repeat (4) @(posedge clk_ctl);
    check(!$isunknown({fdo_valid, fdo_slot, fdo_type, fdo_onu, fdo_data, ctl_ack, ctl_rdata,
                       bist_done, bist_fail, scan_out}), "unknown output in reset");
    check(!$isunknown({dut.gate_en, dut.req, dut.lane_valid, dut.lane_acc, dut.lane_first,
                       dut.lane_equalize, dut.coef_we, dut.inv_valid, dut.bist_active,
                       dut.bist_wr, dut.bist_rd}), "unknown lane control in reset");
    rst_core_n = 1'b1;
    rst_ctl_n  = 1'b1;
    repeat (4) @(posedge clk_ctl);
  endtask

  // one core cycle wide, so shorter than a clk_ctl period
  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer checks
  // ---------------------------------------------------------------------------
  task automatic clear_counts();
    header_errors     = 0;
    triggers          = 0;
    requests          = 0;
    request_errors    = 0;
    coef_writes       = 0;
    acc_cycles        = 0;
    first_cycles      = 0;
    equalize_cycles   = 0;
    lane_valid_cycles = 0;
    train_reads       = 0;
    train_addr_errors = 0;
  endtask

  task automatic burst(input int pairs, input logic [5:0] onu, input int seq, input string what);
    clear_counts();
    expected_train_seq = seq;
    header(pairs, onu);
    payload(4, onu);
    idle(140);
    check(triggers == 1, {what, ": no retrain"});
    check(header_errors == 0, {what, ": header error"});
    check(requests == 16 && request_errors == 0, $sformatf("%s: %0d requests, %0d out of order", what, requests, request_errors));
    check(coef_writes == 16, $sformatf("%s: %0d coefficient writes", what, coef_writes));
    check(acc_cycles == 8 * pairs, $sformatf("%s: %0d accumulated cycles", what, acc_cycles));
    check(first_cycles == 8, $sformatf("%s: %0d first-pair cycles", what, first_cycles));
    check(equalize_cycles == 16, $sformatf("%s: %0d equalized cycles", what, equalize_cycles));
    check(train_reads == 8 * pairs && train_addr_errors == 0, $sformatf("%s: %0d training reads, %0d at a wrong address", what, train_reads, train_addr_errors));
    check(dut.req_nlog2 == 2'($clog2(pairs)), $sformatf("%s: log2 N is %0d", what, dut.req_nlog2));
  endtask

  task automatic broken(input string what, input int expected_errors);
    idle(140);
    check(triggers == 0, {what, ": retrained"});
    check(header_errors == expected_errors, $sformatf("%s: %0d header errors, expected %0d", what, header_errors, expected_errors));
  endtask

  task automatic test_sequencer();
    logic [31:0] rdata;

    $display("sequencer: header rules");
    write_register(ADDR_CTX + 12'd3, {25'd0, 3'd2, 4'd5});
    write_register(ADDR_CTX + 12'd4, {25'd0, 3'd5, 4'd9});
    expect_register(ADDR_CTX + 12'd3, 32'h25);

    // untrained ONU, valid headers of 1, 2, 4 and 8 pairs
    burst(1, 6'd3, 5, "one pair");
    check(dut.req_untrained && dut.req_k == 3'd2 && dut.req_onu == 6'd3, "one pair: request tags");
    expect_register(ADDR_TRAINED0, 32'h8);
    burst(2, 6'd3, 5, "two pairs");
    check(!dut.req_untrained, "two pairs: ONU still untrained");
    burst(4, 6'd4, 9, "four pairs");
    check(dut.req_k == 3'd5, "four pairs: k");
    burst(8, 6'd3, 5, "eight pairs");
    expect_register(ADDR_TRAINED0, 32'h18);

    // singular from untrained, saturated from k = 5 in the stand-in inversion
    expect_register(ADDR_STATUS, 32'h6);
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h4);
    write_register(ADDR_STATUS, 32'h7);
    expect_register(ADDR_STATUS, 32'h0);

    // three pairs
    clear_counts();
    header(3, 6'd3);
    payload(1, 6'd3);
    broken("three pairs", 1);

    // incomplete pair
    clear_counts();
    block(TYPE_TRAIN_X, 6'd3);
    block(TYPE_TRAIN_X, 6'd3);
    block(TYPE_TRAIN_Y, 6'd3);
    payload(1, 6'd3);
    broken("incomplete pair", 1);

    // broken block, slot 2 missing
    clear_counts();
    drive(1'b1, 2'd0, TYPE_TRAIN_X, 6'd3);
    drive(1'b1, 2'd1, TYPE_TRAIN_X, 6'd3);
    drive(1'b1, 2'd3, TYPE_TRAIN_X, 6'd3);
    block(TYPE_TRAIN_Y, 6'd3);
    payload(1, 6'd3);
    broken("broken block", 1);

    // gaps between blocks and between slots are allowed
    clear_counts();
    expected_train_seq = 5;
    drive(1'b1, 2'd0, TYPE_TRAIN_X, 6'd3);
    idle(2);
    drive(1'b1, 2'd1, TYPE_TRAIN_X, 6'd3);
    drive(1'b1, 2'd2, TYPE_TRAIN_X, 6'd3);
    drive(1'b1, 2'd3, TYPE_TRAIN_X, 6'd3);
    idle(3);
    block(TYPE_TRAIN_Y, 6'd3);
    idle(1);
    payload(1, 6'd3);
    idle(140);
    check(triggers == 1 && header_errors == 0, "gaps: no retrain");

    // interrupted by another ONU, whose own header then retrains
    clear_counts();
    block(TYPE_TRAIN_X, 6'd3);
    block(TYPE_TRAIN_X, 6'd7);
    block(TYPE_TRAIN_Y, 6'd7);
    payload(1, 6'd7);
    idle(140);
    check(header_errors == 1 && triggers == 1 && last_trigger_onu == 7, "other ONU: outcome");

    // payload of another ONU after a valid header
    clear_counts();
    header(1, 6'd3);
    payload(1, 6'd8);
    broken("payload of another ONU", 1);

    // OTHER blocks of the same ONU between header and payload
    clear_counts();
    header(1, 6'd3);
    block(TYPE_OTHER, 6'd3);
    payload(1, 6'd3);
    idle(140);
    check(triggers == 1 && header_errors == 0, "OTHER before payload: no retrain");

    // training while a retrain is in progress
    clear_counts();
    header(1, 6'd3);
    payload(1, 6'd3);
    header(1, 6'd3);
    payload(1, 6'd3);
    idle(140);
    check(triggers == 1 && header_errors == 2, $sformatf("training in a retrain: %0d retrains, %0d errors", triggers, header_errors));

    // payload of an untrained ONU leaves unequalized
    clear_counts();
    payload(2, 6'd9);
    idle(20);
    check(equalize_cycles == 0 && lane_valid_cycles == 8, "untrained payload equalized");

    // a trained flag cleared by its W1C bit
    write_register(ADDR_TRAINED0, 32'h8);
    expect_register(ADDR_TRAINED0, 32'h90);
    clear_counts();
    payload(1, 6'd3);
    idle(20);
    check(equalize_cycles == 0, "cleared ONU equalized");

    // ingress after a core reset waits for slot 0
    rst_core_n = 1'b0;
    idle(4);
    rst_core_n = 1'b1;
    idle(1);
    clear_counts();
    drive(1'b1, 2'd2, TYPE_TRAIN_X, 6'd3);
    drive(1'b1, 2'd3, TYPE_TRAIN_X, 6'd3);
    header(1, 6'd3);
    payload(1, 6'd3);
    idle(140);
    check(lane_valid_cycles == 12 && triggers == 1 && header_errors == 0, "slots before slot 0 accepted after reset");
    expect_register(ADDR_TRAINED0, 32'h8);
    expect_register(ADDR_CTX + 12'd3, 32'h0);
    access(1'b0, ADDR_STATUS, 32'd0, rdata);
    check(rdata == 32'h2, "status after reset and one untrained retrain");
  endtask

  // ---------------------------------------------------------------------------
  // Control port checks
  // ---------------------------------------------------------------------------
  task automatic test_control();
    logic [31:0] rdata;
    int          performed_before;
    int          acks_before;
    int          writes_before;
    int          waited;

    $display("control: registers");
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_BIST, 32'h0);
    expect_register(ADDR_TRAINED1, 32'h0);
    expect_register(12'h003, 32'h0);
    write_register(12'h003, 32'hffff_ffff);
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_CTX + 12'd63, 32'hffff_ffff);
    expect_register(ADDR_CTX + 12'd63, 32'h7f);
    expect_register(ADDR_CTX + 12'd62, 32'h0);

    $display("control: training store");
    for (int seq = 0; seq < SEQS; seq += 5)
      for (int bin = 0; bin < BINS; bin += 3)
        for (int pol = 0; pol < 2; pol++)
          write_register(train_address(seq, bin, pol), train_word(seq, bin, pol));
    for (int seq = 0; seq < SEQS; seq += 5)
      for (int bin = 0; bin < BINS; bin += 3)
        for (int pol = 0; pol < 2; pol++)
          expect_register(train_address(seq, bin, pol), train_word(seq, bin, pol));

    // a header's references reach the lanes from its sequence
    $display("control: lane references");
    for (int bin = 0; bin < BINS; bin++)
      for (int pol = 0; pol < 2; pol++) begin
        write_register(train_address(11, bin, pol), train_word(11, bin, pol));
        reference[11][bin][pol] = train_word(11, bin, pol);
      end
    write_register(ADDR_CTX + 12'd6, 32'h0b);
    reference_checks = 0;
    reference_errors = 0;
    reference_seq    = 11;
    header(2, 6'd6);
    idle(6);
    reference_seq    = -1;
    check(reference_checks == 16 && reference_errors == 0,
          $sformatf("lane references: %0d checked, %0d wrong", reference_checks, reference_errors));
    payload(1, 6'd6);
    idle(140);

    // a control read waits for the training reads of a header
    $display("control: read during training");
    write_register(ADDR_CTX + 12'd5, 32'h0);
    wait_cycles = 0;
    fork
      begin
        header(12, 6'd5);
        idle(1);
      end
      begin
        repeat (2) @(negedge clk_ctl);
        access(1'b0, train_address(10, 3, 1), 32'd0, rdata);
        check(rdata == train_word(10, 3, 1), "read during training: data");
      end
    join
    check(wait_cycles > 10, $sformatf("read during training waited %0d cycles", wait_cycles));
    idle(140);

    // core reset alone, with the request raised while it is held
    $display("control: core reset alone");
    performed_before = performed;
    acks_before      = acks;
    writes_before    = ctx_writes;
    rst_core_n = 1'b0;
    raise(1'b1, ADDR_CTX + 12'd9, 32'h11);
    repeat (6) @(negedge clk_ctl);
    check(!ctl_ack, "acknowledge while the core is in reset");
    rst_core_n = 1'b1;
    finish_access(rdata, "write held over a core reset");
    check(ctx_writes - writes_before == 1 && acks - acks_before == 1, "write held over a core reset: not performed once");
    expect_register(ADDR_CTX + 12'd9, 32'h11);
    expect_register(ADDR_CTX + 12'd63, 32'h0);

    // one-cycle core reset while a TRAIN read waits behind training
    $display("control: one-cycle core reset while a request waits");
    performed_before = performed;
    acks_before      = acks;
    fork
      begin
        header(12, 6'd5);
        idle(1);
      end
      begin
        raise(1'b0, train_address(15, 9, 0), 32'd0);
        waited = 0;
        while (!dut.u_ctl_core.train_wait && waited < 100) begin
          @(negedge clk_core);
          waited++;
        end
        check(dut.u_ctl_core.train_wait, "one-cycle reset: the read did not wait");
        pulse_core_reset();
        finish_access(rdata, "read over a one-cycle core reset");
        check(rdata == train_word(15, 9, 0), "read over a one-cycle core reset: data");
      end
    join
    idle(140);
    check(acks - acks_before == 1 && performed - performed_before == 1, "one-cycle reset: access not performed once");

    // one-cycle core reset after the acknowledge, before the request falls
    $display("control: core reset after an acknowledge");
    writes_before = ctx_writes;
    acks_before   = acks;
    raise(1'b1, ADDR_CTX + 12'd10, 32'h22);
    waited = 0;
    while (!ctl_ack && waited < 400) begin
      @(negedge clk_ctl);
      waited++;
    end
    pulse_core_reset();
    repeat (3) @(negedge clk_ctl);
    finish_access(rdata, "write acknowledged before a core reset");
    repeat (20) @(negedge clk_ctl);
    check(ctx_writes - writes_before == 1 && acks - acks_before == 1, "acknowledged write performed twice");

    // core reset after the core's acknowledge, while the request is still high
    // on the core side
    $display("control: core reset in the acknowledge window");
    writes_before = ctx_writes;
    acks_before   = acks;
    raise(1'b1, ADDR_CTX + 12'd13, 32'h55);
    @(posedge dut.core_ack);
    @(posedge clk_ctl);
    pulse_core_reset();
    finish_access(rdata, "write acknowledged around a core reset");
    repeat (20) @(negedge clk_ctl);
    check(ctx_writes - writes_before == 1 && acks - acks_before == 1,
          $sformatf("write around a core reset: %0d writes, %0d acknowledges", ctx_writes - writes_before, acks - acks_before));

    // access in the first cycle after a core reset
    $display("control: access right after a core reset");
    writes_before = ctx_writes;
    @(negedge clk_ctl);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_ctl);
    rst_core_n = 1'b1;
    raise(1'b1, ADDR_CTX + 12'd11, 32'h33);
    finish_access(rdata, "write right after a core reset");
    check(ctx_writes - writes_before == 1, "write right after a core reset: not performed once");
    expect_register(ADDR_CTX + 12'd11, 32'h33);

    // control reset alone, while a TRAIN read waits
    $display("control: control reset alone");
    performed_before = performed;
    acks_before      = acks;
    fork
      begin
        header(40, 6'd5);
        idle(1);
      end
      begin
        raise(1'b0, train_address(0, 0, 0), 32'd0);
        repeat (2) @(negedge clk_ctl);
        rst_ctl_n = 1'b0;
        ctl_req   = 1'b0;
        repeat (3) @(negedge clk_ctl);
        check(!ctl_ack, "acknowledge while the front end is in reset");
        rst_ctl_n = 1'b1;

        // access in the first cycle after the control reset
        raise(1'b1, ADDR_CTX + 12'd12, 32'h44);
        finish_access(rdata, "write right after a control reset");
      end
    join
    idle(140);
    check(acks - acks_before == 1, $sformatf("control reset: %0d acknowledges", acks - acks_before));
    expect_register(ADDR_CTX + 12'd12, 32'h44);
    expect_register(train_address(0, 0, 0), train_word(0, 0, 0));

    // both resets together
    $display("control: both resets");
    reset_both();
    expect_register(ADDR_CTX + 12'd12, 32'h0);
    expect_register(train_address(5, 6, 1), train_word(5, 6, 1));
    check(acks_in_reset == 0, $sformatf("%0d acknowledges given in reset", acks_in_reset));
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST checks
  // ---------------------------------------------------------------------------
  task automatic run_bist(input logic [31:0] expected, input string what);
    int          waited;
    int          writes_before;
    logic [31:0] rdata;

    writes_before = store_writes;
    bist_mode     = 1'b1;
    idle(4);
    waited        = 4;
    while (!bist_done && waited < 3000) begin
      drive(1'b1, 2'(waited), TYPE_PAYLOAD, 6'd3);
      waited++;
    end
    check(bist_done, {what, ": no done within 3,000 cycles"});
    check(bist_fail == expected[1], {what, ": fail port"});
    check(lane_valid_cycles == 0, {what, ": ingress taken during BIST"});
    check(egress_in_bist == 0, {what, ": egress during BIST"});
    $display("%s: done after %0d cycles", what, waited);

    // TRAIN writes are dropped and reads return zero
    write_register(train_address(1, 1, 0), 32'hdead_beef);
    expect_register(train_address(1, 1, 0), 32'h0);
    expect_register(ADDR_BIST, expected);
    check(store_writes - writes_before == 5 * 64, $sformatf("%s: %0d store writes", what, store_writes - writes_before));

    idle(1);
    bist_mode = 1'b0;
    idle(4);
    check(!bist_done && !bist_fail, {what, ": done or fail high after bist_mode fell"});
    expect_register(ADDR_BIST, expected);
  endtask

  task automatic test_bist();
    $display("bist: clean run");
    burst(1, 6'd3, 0, "before BIST");
    expect_register(ADDR_TRAINED0, 32'h8);
    clear_counts();
    egress_in_bist = 0;
    run_bist(32'h1, "clean run");
    expect_register(ADDR_TRAINED0, 32'h0);

    // ingress after BIST waits for slot 0
    clear_counts();
    drive(1'b1, 2'd1, TYPE_PAYLOAD, 6'd3);
    block(TYPE_PAYLOAD, 6'd3);
    idle(4);
    check(lane_valid_cycles == 4, "ingress after BIST");

    $display("bist: training store fault");
    clear_counts();
    force dut.u_trn_store.macro_data[2][5] = 1'b1;
    run_bist(32'h3 | (32'h1 << 20), "store fault");
    release dut.u_trn_store.macro_data[2][5];

    $display("bist: lane fault");
    clear_counts();
    dut.u_lane1.stuck = 4'b0100;
    run_bist(32'h3 | (32'h1 << 8), "lane fault");
    dut.u_lane1.stuck = 4'b0000;

    rst_core_n = 1'b0;
    idle(4);
    rst_core_n = 1'b1;
    idle(4);
    expect_register(ADDR_BIST, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    string test;

    errors     = 0;
    cycle      = 0;
    fdi_valid  = 1'b0;
    fdi_slot   = '0;
    fdi_type   = '0;
    fdi_onu    = '0;
    fdi_data   = '0;
    ctl_req    = 1'b0;
    ctl_wr     = 1'b0;
    ctl_addr   = '0;
    ctl_wdata  = '0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    bist_mode  = 1'b0;
    acks       = 0;
    acks_in_reset = 0;
    performed  = 0;
    ctx_writes = 0;
    store_writes = 0;
    egress_in_bist = 0;
    trigger_cycle = 0;
    expected_train_seq = 0;
    egress_count       = 0;
    egress_errors      = 0;
    last_valid_cycle   = -LANE_HOLD - 1;
    gate_errors        = 0;
    reference_seq      = -1;
    reference_checks   = 0;
    reference_errors   = 0;
    reference_due      = '0;
    clear_counts();

    if (!$value$plusargs("test=%s", test))
      test = "all";

    if (test == "sequencer" || test == "all") begin
      reset_both();
      test_sequencer();
    end
    if (test == "control" || test == "all") begin
      reset_both();
      test_control();
    end
    if (test == "bist" || test == "all") begin
      reset_both();
      test_bist();
    end

    idle(LATENCY_D + 8);
    check(egress_errors == 0 && egress_queue.size() == 0,
          $sformatf("egress: %0d wrong of %0d, %0d missing", egress_errors, egress_count, egress_queue.size()));
    check(gate_errors == 0, $sformatf("lane gate enables: %0d wrong cycles", gate_errors));

    if (errors == 0)
      $display("UNIT PASS %s", test);
    else
      $fatal(1, "UNIT FAIL %s: %0d errors", test, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
