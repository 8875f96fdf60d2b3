--- a/tb/fdeq_model.sv
+++ b/tb/fdeq_model.sv
@@ -236,6 +236,11 @@
     bit [2:0]      status;
     bit [2:0]      status_unknown;
     longint        status_set_cycle  [3];
+    bit [5:0]      error_onu;
+    bit [7:0]      error_count;
+    bit [31:0]     error_unknown;
+    longint        error_unknown_cycle;
+    bit [5:0]      error_last_onu;
     bit [ONUS-1:0] trained;
     longint        trained_set_cycle [ONUS];
     bit [3:0]      ctx_sequence      [ONUS];
@@ -269,6 +274,13 @@
     egress_t       pending   [$];
     write_t        scheduled [$];
 
+    // a control read whose sampling edge the crossing leaves open
+    longint        read_cycle;
+    bit [11:0]     read_address;
+    bit            read_taken;
+    bit [31:0]     read_value;
+    bit [31:0]     read_unknown;
+
     // statistics, and the edge at which the last scheduled write landed
     longint        landed_cycle;
     int            retrains;
@@ -291,6 +303,11 @@
         coef[i]     = '0;
       end
       landed_cycle     = -1;
+      read_cycle       = -1;
+      read_address     = '0;
+      read_taken       = 1'b0;
+      read_value       = '0;
+      read_unknown     = '0;
       retrains         = 0;
       singular_events  = 0;
       saturated_events = 0;
@@ -313,6 +330,10 @@
     function void reset_core();
       status          = '0;
       status_unknown  = '0;
+      error_onu       = '0;
+      error_count     = '0;
+      error_unknown   = '0;
+      error_last_onu  = '0;
       trained         = '0;
       bist_register   = '0;
       bist_unknown    = 1'b0;
@@ -344,6 +365,7 @@
       header_sequence      = '0;
       retrain_busy_until   = -1;
       retrain_unsure_until = -1;
+      error_unknown_cycle  = -1;
       scheduled.delete();
     endfunction
 
@@ -365,7 +387,7 @@
       bist_active   = 1'b1;
       bist_unknown  = 1'b1;
       if (header_state == HEADER_TRAINING || header_state == HEADER_PENDING)
-        status_unknown[STATUS_HDR_ERR] = 1'b1;
+        header_error_unknown(cycle);
       if (cycle <= retrain_unsure_until) begin
         status_unknown[STATUS_SINGULAR]  = 1'b1;
         status_unknown[STATUS_SATURATED] = 1'b1;
@@ -398,11 +420,42 @@
       status_set_cycle[bit_index] = cycle;
     endfunction
 
-    function void header_error(longint cycle);
+    // HDR_ERR_INFO keeps the ONU of the first error since HDR_ERR was clear
+    function void header_error(longint cycle, bit [5:0] onu);
+      if (!status[STATUS_HDR_ERR]) begin
+        error_onu   = onu;
+        error_count = 8'd1;
+      end else if (error_count != 8'(HDR_COUNT_MAX)) begin
+        error_count++;
+      end
+      error_last_onu = onu;
       raise_status(STATUS_HDR_ERR, cycle);
       header_errors++;
     endfunction
 
+    function void header_error_unknown(longint cycle);
+      status_unknown[STATUS_HDR_ERR] = 1'b1;
+      error_unknown                  = HDR_INFO_FIELDS;
+      error_unknown_cycle            = cycle;
+    endfunction
+
+    // Whether each training block of a run that meets a retrain counts as an
+    // error of its own is left open, so later blocks of the run blur COUNT.
+    function void header_count_unknown(longint cycle);
+      if (!status[STATUS_HDR_ERR]) begin
+        header_error_unknown(cycle);
+        return;
+      end
+      error_unknown       |= 32'h0000_FF00;
+      error_unknown_cycle  = cycle;
+    endfunction
+
+    function bit [31:0] header_error_info();
+      if (!status[STATUS_HDR_ERR])
+        return '0;
+      return {1'b1, 15'b0, error_count, 2'b0, error_onu};
+    endfunction
+
     function bit header_complete();
       return !header_bad && !header_expect_y &&
              (header_pairs == 1 || header_pairs == 2 || header_pairs == 4 || header_pairs == 8);
@@ -557,21 +610,21 @@
           if (header_complete())
             retrain(cycle, onu);
           else
-            header_error(cycle);
+            header_error(cycle, header_onu);
           header_state = HEADER_IDLE;
         end else if (onu == header_onu) begin
           if (header_complete()) begin
             header_state = HEADER_PENDING;
           end else begin
-            header_error(cycle);
+            header_error(cycle, header_onu);
             header_state = HEADER_IDLE;
           end
         end else begin
           // a complete header that another ONU discards has no documented status
           if (header_complete())
-            status_unknown[STATUS_HDR_ERR] = 1'b1;
+            header_error_unknown(cycle);
           else
-            header_error(cycle);
+            header_error(cycle, header_onu);
           header_state = HEADER_IDLE;
         end
       end else if (header_state == HEADER_PENDING) begin
@@ -579,22 +632,24 @@
           retrain(cycle, onu);
           header_state = HEADER_IDLE;
         end else if (onu != header_onu || training) begin
-          status_unknown[STATUS_HDR_ERR] = 1'b1;
+          header_error_unknown(cycle);
           header_state = HEADER_IDLE;
         end
       end else if (header_state == HEADER_ORPHAN) begin
         if (!(onu == header_onu && training))
           header_state = HEADER_IDLE;
+        else if (cycle <= retrain_unsure_until)
+          header_count_unknown(cycle);
       end
 
       // a training block outside a header may start one
       if (header_state == HEADER_IDLE && training) begin
         if (retrain_busy) begin
-          header_error(cycle);
+          header_error(cycle, onu);
           header_state = HEADER_ORPHAN;
           header_onu   = onu;
         end else if (retrain_unsure || kind == TYPE_TRAIN_Y || follows_training) begin
-          status_unknown[STATUS_HDR_ERR] = 1'b1;
+          header_error_unknown(cycle);
           header_state = HEADER_ORPHAN;
           header_onu   = onu;
           if (retrain_unsure)
@@ -744,6 +799,10 @@
           unknown = '1;
         return bist_register;
       end
+      if (address == ADDR_HDR_INFO) begin
+        unknown = error_unknown;
+        return header_error_info();
+      end
       if (address == ADDR_TRAINED0)
         return trained[31:0];
       if (address == ADDR_TRAINED1)
@@ -771,6 +830,20 @@
             status[i]         = 1'b0;
             status_unknown[i] = 1'b0;
           end
+
+        // A clear that meets a header error leaves that error as a new capture.
+        if (data[STATUS_HDR_ERR] && status_set_cycle[STATUS_HDR_ERR] != cycle) begin
+          error_onu     = '0;
+          error_count   = '0;
+          error_unknown = '0;
+        end else if (data[STATUS_HDR_ERR]) begin
+          error_onu   = error_last_onu;
+          error_count = 8'd1;
+          if (error_unknown_cycle != cycle) begin
+            error_unknown                  = '0;
+            status_unknown[STATUS_HDR_ERR] = 1'b0;
+          end
+        end
       end else if (address == ADDR_TRAINED0 || address == ADDR_TRAINED1) begin
         for (int i = 0; i < 32; i++) begin
           int onu;
@@ -798,6 +871,16 @@
       scheduled.push_back(entry);
     endfunction
 
+    // Taken ahead of the edge's ingress, because a read returns the state
+    // before the events of its cycle.
+    function void sample_read(longint cycle);
+      if (read_cycle != cycle)
+        return;
+      read_value   = read_register(read_address, read_unknown);
+      read_taken   = 1'b1;
+      landed_cycle = cycle;
+    endfunction
+
     function bit has_scheduled_after(longint cycle);
       foreach (scheduled[i])
         if (scheduled[i].cycle > cycle)
@@ -824,6 +907,8 @@
 
     function bit same_state(fdeq_model other);
       if (status != other.status || status_unknown != other.status_unknown ||
+          error_onu != other.error_onu || error_count != other.error_count ||
+          error_unknown != other.error_unknown || read_cycle != other.read_cycle ||
           trained != other.trained || bist_register != other.bist_register ||
           header_state != other.header_state || scheduled.size() != other.scheduled.size() ||
           pending.size() != other.pending.size())
@@ -886,6 +971,32 @@
       candidates = grown;
     endfunction
 
+    function void fork_read(bit [11:0] address, longint first_cycle, longint last_cycle);
+      fdeq_model grown [$];
+      fdeq_model copy;
+      foreach (candidates[i])
+        for (longint cycle = first_cycle; cycle <= last_cycle; cycle++) begin
+          copy              = candidates[i].clone();
+          copy.read_cycle   = cycle;
+          copy.read_address = address;
+          copy.read_taken   = 1'b0;
+          grown.push_back(copy);
+        end
+      candidates = grown;
+    endfunction
+
+    // a read has been sampled by the time its acknowledge is seen
+    function bit prune_unsampled();
+      fdeq_model kept [$];
+      foreach (candidates[i])
+        if (candidates[i].read_taken)
+          kept.push_back(candidates[i]);
+      if (kept.size() == 0)
+        return 1'b0;
+      candidates = kept;
+      return 1'b1;
+    endfunction
+
     // a write has landed by the time its acknowledge is seen
     function bit prune_landing_after(longint cycle);
       fdeq_model kept [$];
@@ -934,6 +1045,11 @@
         candidates[i].tick(cycle);
     endfunction
 
+    function void sample_reads(longint cycle);
+      foreach (candidates[i])
+        candidates[i].sample_read(cycle);
+    endfunction
+
     function void write_register(longint cycle, bit [11:0] address, bit [31:0] data);
       foreach (candidates[i])
         candidates[i].write_register(cycle, address, data);
@@ -1000,6 +1116,23 @@
       end
       if (kept.size() == 0)
         return 1'b0;
+      candidates = kept;
+      return 1'b1;
+    endfunction
+
+    // a read sampled at an open edge, against the value each candidate sampled
+    function bit check_sampled_read(bit [31:0] data, output bit [31:0] expected);
+      fdeq_model kept [$];
+      expected = candidates[0].read_value;
+      foreach (candidates[i])
+        if (((candidates[i].read_value ^ data) & ~candidates[i].read_unknown) == 0)
+          kept.push_back(candidates[i]);
+      foreach (candidates[i]) begin
+        candidates[i].read_cycle = -1;
+        candidates[i].read_taken = 1'b0;
+      end
+      if (kept.size() == 0)
+        return 1'b0;
       candidates = kept;
       return 1'b1;
     endfunction
--- a/tb/fdeq_tb.sv
+++ b/tb/fdeq_tb.sv
@@ -196,8 +196,10 @@
     ctl_active       = 1'b1;
     host_write_phase = write;
     host_raise_edge  = core_cycle;
-    if (forked)
+    if (forked && write)
       models.fork_write(address, data, core_cycle + 1, core_cycle + FORK_WINDOW);
+    if (forked && !write)
+      models.fork_read(address, core_cycle + 1, core_cycle + FORK_WINDOW);
     -> host_raise_event;
 
     acked     = 1'b0;
@@ -222,8 +224,10 @@
 
     if (acked) begin
       accesses_acked++;
-      if (forked && !models.prune_landing_after(core_cycle))
+      if (forked && write && !models.prune_landing_after(core_cycle))
         fail("no candidate model lands the control write by its acknowledge");
+      if (forked && !write && !models.prune_unsampled())
+        fail("no candidate model samples the control read by its acknowledge");
       -> host_ack_event;
       for (int i = 0; i < hold && rst_ctl_n; i++)
         @(negedge clk_ctl);
@@ -291,8 +295,16 @@
       @(host_done_event);
   endtask
 
+  // VALID low reads all zero, VALID high holds at least one error
+  function automatic void check_info_format(bit [31:0] data);
+    if ((data & ~HDR_INFO_FIELDS) != 0 || (!data[31] && data != 0) || (data[31] && data[15:8] == 0))
+      fail($sformatf("HDR_ERR_INFO read 0x%08h, which no capture gives", data));
+  endfunction
+
   function automatic void check_read(bit [11:0] address, bit [31:0] data);
     bit [31:0] expected;
+    if (address == ADDR_HDR_INFO)
+      check_info_format(data);
     if (!models.check_read(address, data, expected))
       fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
   endfunction
@@ -320,6 +332,21 @@
       check_read(address, data);
   endtask
 
+  // a read that may be sampled at any cycle between request and acknowledge
+  task automatic reg_check_open(input bit [11:0] address);
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit        acked;
+    host_access(1'b0, address, '0, 1'b1, 1'b0, 0, data, acked);
+    if (!acked)
+      return;
+    if (address == ADDR_HDR_INFO)
+      check_info_format(data);
+    if (!models.check_sampled_read(data, expected))
+      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h or the value of another cycle",
+                     address, data, expected));
+  endtask
+
   // ===========================================================================
   // Core monitor
   // ===========================================================================
@@ -520,6 +547,7 @@
     posted_write_t write;
 
     now = core_cycle;
+    models.sample_reads(now);
 
     // core reset, seen at the edges that sample the pin
     if (!captured_reset_n && previous_reset_n) begin
@@ -659,6 +687,13 @@
     wait_driven();
   endtask
 
+  // TRAIN_X without its TRAIN_Y, one header error at the marked payload
+  task automatic send_incomplete_pair(input int onu);
+    stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
+    stimulus.queue_block(TYPE_PAYLOAD, onu, 1'b1);
+    wait_driven();
+  endtask
+
   // a block that carries one bin value in all four lanes
   task automatic send_flat_block(input bit [1:0] kind, input int onu, input logic [39:0] value);
     for (int slot = 0; slot < SLOTS; slot++)
@@ -723,6 +758,11 @@
     reg_check(ADDR_TRAINED1);
   endtask
 
+  task automatic check_header_info();
+    check_registers();
+    reg_check(ADDR_HDR_INFO);
+  endtask
+
   task automatic check_reset_values();
     reg_check(ADDR_ID);
     reg_check(ADDR_STATUS);
@@ -731,7 +771,7 @@
     reg_check(ADDR_TRAINED1);
     reg_check(ADDR_CTX);
     reg_check(ADDR_CTX + 12'd63);
-    reg_check(12'h003);
+    reg_check(ADDR_HDR_INFO);
     reg_check(12'h0FF);
   endtask
 
@@ -1278,6 +1318,9 @@
     burst(6, 1, 16);
     settle();
     check_registers();
+    send_incomplete_pair(7);
+    settle();
+    check_header_info();
 
     // reset in the middle of payload; ingress and an access in the first cycle after
     count_before = train_write_episodes;
@@ -1321,6 +1364,17 @@
     settle();
     check_registers();
 
+    // a core reset clears the capture, read in the first cycle after it
+    send_incomplete_pair(7);
+    send_incomplete_pair(6);
+    settle();
+    check_header_info();
+    pulse_core_reset(1, 4);
+    reg_check(ADDR_HDR_INFO);
+    reg_check(ADDR_STATUS);
+    configure(6, 0, 1);
+    configure(7, 0, 3);
+
     // 1-cycle resets as a lone payload block leaves the delay line
     for (int delay = 100; delay < 104; delay++) begin
       fork
@@ -1439,6 +1493,7 @@
     int        count_before;
     bit        acked;
     bit [31:0] unused;
+    bit [31:0] data;
 
     start_up();
     check_reset_values();
@@ -1452,6 +1507,9 @@
     settle();
     reg_write(ADDR_STATUS, 32'h0);
     check_registers();
+    send_incomplete_pair(8);
+    settle();
+    check_header_info();
 
     // reset with no access during traffic
     fork
@@ -1463,7 +1521,7 @@
       end
     join
     settle();
-    check_registers();
+    check_header_info();
     reg_check(ADDR_CTX + 12'd6);
 
     // reset during an access, then an access in the first cycle after
@@ -1527,6 +1585,17 @@
     reg_check(train_address(9, 2, 1));
     reg_check(train_address(9, 3, 0));
 
+    // the capture survives a control reset, read in the first cycle after it
+    send_incomplete_pair(6);
+    settle();
+    pulse_ctl_reset(3);
+    host_access(1'b0, ADDR_HDR_INFO, '0, 1'b0, 1'b1, 0, data, acked);
+    if (acked)
+      check_read(ADDR_HDR_INFO, data);
+    else
+      fail("read in the first cycle after a control reset was not acknowledged");
+    reg_check(ADDR_STATUS);
+
     stimulus.drift_channel(6);
     burst(6, 1, 16);
     settle();
@@ -1553,6 +1622,9 @@
     burst(2, 1, 16);
     settle();
     check_registers();
+    send_incomplete_pair(4);
+    settle();
+    check_header_info();
 
     // BIST raised in the middle of payload, after the retrain
     stimulus.drift_channel(2);
@@ -1565,10 +1637,19 @@
     send_slot(TYPE_PAYLOAD, 2, 2);
     send_slot(TYPE_PAYLOAD, 2, 3);
     send_blocks(TYPE_PAYLOAD, 2, 15);
-    idle(GUARD_CYCLES);
+    fork
+      begin
+        send_incomplete_pair(3);
+        idle(GUARD_CYCLES);
+      end
+      begin
+        reg_check(ADDR_STATUS);
+        reg_check(ADDR_HDR_INFO);
+      end
+    join
     wait_bist_done(-1);
     lower_bist();
-    check_registers();
+    check_header_info();
     load_sequence(0);
     load_sequence(1);
     idle(10);
@@ -1641,7 +1722,7 @@
     // headerless burst of an untrained ONU after reset
     send_blocks(TYPE_PAYLOAD, 8, 8);
     settle();
-    check_registers();
+    check_header_info();
 
     // N = 1, 2, 4, 8, then again with trained estimates
     burst(9, 1, 8);
@@ -1662,19 +1743,19 @@
     idle(GUARD_CYCLES);
     burst(12, 1, 4);
     settle();
-    check_registers();
+    check_header_info();
 
     // an ONU above 31 and its flag in TRAINED1
     configure(40, 1, 2);
     stimulus.set_channel(40, STYLE_UNITARY, 0.75, 0.0);
     burst(40, 2, 4);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_TRAINED1, 32'hFFFF_FFFF);
-    check_registers();
+    check_header_info();
     burst(40, 1, 4);
     settle();
-    check_registers();
+    check_header_info();
 
     // OTHER blocks of the same ONU between a complete header and its payload,
     // and after an incomplete one
@@ -1688,7 +1769,7 @@
     send_blocks(TYPE_OTHER, 10, 1);
     send_blocks(TYPE_PAYLOAD, 10, 4);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h1);
 
     // headerless burst of a trained ONU keeps its coefficients
@@ -1698,15 +1779,18 @@
     // three pairs
     burst(13, 3, 6);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h6);
     reg_check(ADDR_STATUS);
+    reg_check(ADDR_HDR_INFO);
     reg_write(ADDR_STATUS, 32'h1);
     reg_check(ADDR_STATUS);
+    reg_check(ADDR_HDR_INFO);
 
     // nine pairs
     burst(14, 9, 4);
-    idle(GUARD_CYCLES);
+    settle();
+    check_header_info();
 
     // incomplete pair: TRAIN_X alone, then TRAIN_X TRAIN_X TRAIN_Y
     send_block(TYPE_TRAIN_X, 9);
@@ -1717,7 +1801,7 @@
     send_block(TYPE_TRAIN_Y, 10);
     send_blocks(TYPE_PAYLOAD, 10, 4);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h1);
 
     // header broken by another ONU
@@ -1728,7 +1812,7 @@
     idle(GUARD_CYCLES);
     send_blocks(TYPE_PAYLOAD, 11, 4);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h1);
 
     // a complete header followed by another ONU's payload retrains neither
@@ -1738,7 +1822,7 @@
     idle(GUARD_CYCLES);
     send_blocks(TYPE_PAYLOAD, 12, 2);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h1);
 
     // training blocks while a retrain is in progress start no header
@@ -1746,32 +1830,40 @@
     idle(24);
     burst(14, 1, 4);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h7);
 
+    // a lone TRAIN_X of another ONU during a retrain is that ONU's error
+    burst(9, 1, 1);
+    idle(24);
+    send_incomplete_pair(15);
+    settle();
+    check_header_info();
+    reg_write(ADDR_STATUS, 32'h1);
+
     // singular and near-singular channels
     burst(16, 1, 6);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h2);
     reg_check(ADDR_STATUS);
     burst(17, 2, 6);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h4);
     reg_check(ADDR_STATUS);
     burst(18, 1, 6);
     idle(GUARD_CYCLES);
     burst(17, 1, 6);
     settle();
-    check_registers();
+    check_header_info();
     reg_write(ADDR_STATUS, 32'h7);
 
     // a weak Y polarization clamps the second row of W in some bins only
     for (int round = 0; round < 3; round++) begin
       burst(19, 1, 8);
       settle();
-      check_registers();
+      check_header_info();
       reg_write(ADDR_STATUS, 32'h4);
       stimulus.drift_channel(19);
     end
@@ -1787,14 +1879,14 @@
     burst(22, 1, 8);
     settle();
     check_w22_alone(22);
-    check_registers();
+    check_header_info();
     stimulus.noise_amplitude = 1;
     reg_write(ADDR_STATUS, 32'h7);
     reg_write(ADDR_TRAINED0, 32'hFFFF_FFFF);
-    check_registers();
+    check_header_info();
     burst(10, 1, 4);
     settle();
-    check_registers();
+    check_header_info();
 
     // full-scale training against full-scale references
     // A clamps to 32767 in the even bins and reaches its lowest value,
@@ -1810,10 +1902,11 @@
       end
       send_blocks(TYPE_PAYLOAD, 21, 4);
       settle();
-      check_registers();
+      check_header_info();
     end
 
     test_broken_blocks();
+    test_error_count();
   endtask
 
   // ===========================================================================
@@ -1952,7 +2045,7 @@
       if (macro_writes[MACRO_COEF_LOW] != writes_before)
         fail($sformatf("broken block case %0d: a header with a broken block wrote %0d coefficients",
                        variant, macro_writes[MACRO_COEF_LOW] - writes_before));
-      check_registers();
+      check_header_info();
       reg_write(ADDR_STATUS, 32'h1);
 
       idle(GUARD_CYCLES);
@@ -1963,12 +2056,60 @@
       if (macro_writes[MACRO_COEF_LOW] - writes_before != BINS)
         fail($sformatf("broken block case %0d: the next valid header wrote %0d coefficients, expected %0d",
                        variant, macro_writes[MACRO_COEF_LOW] - writes_before, BINS));
-      check_registers();
+      check_header_info();
       idle(GUARD_CYCLES);
     end
   endtask
 
   // ===========================================================================
+  // Error count (part of run headers)
+  // ===========================================================================
+
+  // TRAIN_X blocks of two ONUs in turn end each other's headers, and a
+  // payload block ends the last one, so every block gives one error.
+  task automatic send_error_train(input int first_onu, input int second_onu, input int errors);
+    int onu;
+    for (int i = 0; i < errors; i++) begin
+      onu = (i % 2 == 0) ? first_onu : second_onu;
+      stimulus.queue_block(TYPE_TRAIN_X, onu, 1'b0);
+    end
+    stimulus.queue_block(TYPE_PAYLOAD, onu, 1'b0);
+    wait_driven();
+  endtask
+
+  task automatic expect_error_count(input int count);
+    if (models.first().error_count != count)
+      fail($sformatf("count case: the model holds COUNT %0d, expected %0d",
+                     models.first().error_count, count));
+  endtask
+
+  task automatic test_error_count();
+    reg_write(ADDR_STATUS, 32'h1);
+    send_error_train(16, 17, HDR_COUNT_MAX - 1);
+    settle();
+    expect_error_count(HDR_COUNT_MAX - 1);
+    check_header_info();
+
+    send_error_train(18, 19, 1);
+    settle();
+    expect_error_count(HDR_COUNT_MAX);
+    reg_check(ADDR_HDR_INFO);
+
+    // saturated: ONU and COUNT stay
+    send_error_train(19, 18, 3);
+    settle();
+    expect_error_count(HDR_COUNT_MAX);
+    check_header_info();
+
+    reg_write(ADDR_STATUS, 32'h1);
+    reg_check(ADDR_HDR_INFO);
+    send_incomplete_pair(12);
+    settle();
+    check_header_info();
+    reg_write(ADDR_STATUS, 32'h1);
+  endtask
+
+  // ===========================================================================
   // Run: collide (requests that meet)
   // ===========================================================================
 
@@ -1996,6 +2137,7 @@
     configure(22, 6, 2);
     configure(23, 5, 3);
     configure(24, 5, 1);
+    configure(25, 6, 0);
     for (int seq = 4; seq < 7; seq++)
       load_sequence(seq);
     stimulus.set_channel(20, STYLE_UNITARY, 0.8, 0.0);
@@ -2123,8 +2265,76 @@
       models.merge();
       idle(GUARD_CYCLES);
     end
+
+    // HDR_ERR cleared as ONU 24's error arrives, over two errors of ONU 25
+    for (int attempt = 0; attempt < 9; attempt++) begin
+      reg_write(ADDR_STATUS, 32'h1);
+      send_incomplete_pair(25);
+      send_incomplete_pair(25);
+      settle();
+      fork
+        reg_write_open(ADDR_STATUS, 32'h1);
+        begin
+          @(host_raise_event);
+          start_edge = host_raise_edge + latency + (attempt - 4) - 4;
+          wait_edge(start_edge);
+          send_incomplete_pair(24);
+          payload_edge = marked_edge;
+        end
+      join
+      settle();
+      reg_check(ADDR_STATUS);
+      reg_check(ADDR_HDR_INFO);
+      report_candidates("HDR_ERR cleared against a new capture", payload_edge);
+      models.merge();
+      idle(GUARD_CYCLES);
+    end
+
+    // STATUS written with bit 0 low as an error is counted
+    for (int attempt = 0; attempt < 5; attempt++) begin
+      fork
+        reg_write_open(ADDR_STATUS, 32'h6);
+        begin
+          @(host_raise_event);
+          start_edge = host_raise_edge + latency + (attempt - 2) - 4;
+          wait_edge(start_edge);
+          send_incomplete_pair(25);
+          payload_edge = marked_edge;
+        end
+      join
+      settle();
+      reg_check(ADDR_STATUS);
+      reg_check(ADDR_HDR_INFO);
+      report_candidates("STATUS bit 0 low against a count", payload_edge);
+      models.merge();
+      idle(GUARD_CYCLES);
+    end
+
+    // HDR_ERR_INFO read as an error is captured (even attempts) or counted
+    for (int attempt = 0; attempt < 18; attempt++) begin
+      reg_write(ADDR_STATUS, 32'h1);
+      if (attempt % 2 == 1) begin
+        send_incomplete_pair(25);
+        settle();
+      end
+      fork
+        reg_check_open(ADDR_HDR_INFO);
+        begin
+          @(host_raise_event);
+          start_edge = host_raise_edge + latency + (attempt / 2 - 4) - 4;
+          wait_edge(start_edge);
+          send_incomplete_pair(24);
+          payload_edge = marked_edge;
+        end
+      join
+      settle();
+      report_candidates(attempt % 2 == 0 ? "HDR_ERR_INFO read against a capture" :
+                                           "HDR_ERR_INFO read against a count", payload_edge);
+      models.merge();
+      idle(GUARD_CYCLES);
+    end
     stimulus.noise_amplitude = 1;
-    check_registers();
+    check_header_info();
   endtask
 
   // ===========================================================================
--- a/tb/fdeq_tb_pkg.sv
+++ b/tb/fdeq_tb_pkg.sv
@@ -42,6 +42,7 @@
   localparam bit [11:0] ADDR_ID       = 12'h000;
   localparam bit [11:0] ADDR_STATUS   = 12'h001;
   localparam bit [11:0] ADDR_BIST     = 12'h002;
+  localparam bit [11:0] ADDR_HDR_INFO = 12'h003;
   localparam bit [11:0] ADDR_TRAINED0 = 12'h004;
   localparam bit [11:0] ADDR_TRAINED1 = 12'h005;
   localparam bit [11:0] ADDR_CTX      = 12'h100;
@@ -53,6 +54,10 @@
   localparam int STATUS_SINGULAR  = 1;
   localparam int STATUS_SATURATED = 2;
 
+  // HDR_ERR_INFO fields
+  localparam bit [31:0] HDR_INFO_FIELDS = 32'h8000_FF3F;
+  localparam int        HDR_COUNT_MAX   = 255;
+
   // ===========================================================================
   // Macro kinds, in the order of the BIST register's fail flags
   // ===========================================================================
