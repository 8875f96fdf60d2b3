// =============================================================================
// fdeq_seq.sv : burst sequencer, ONU contexts and estimate requests
// =============================================================================

module fdeq_seq
  import fdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   bist_active,

  // port registers, cycle 0
  input  logic                   port_valid,
  input  logic                   port_training,
  input  logic                   port_accept,
  input  logic [1:0]             port_slot,
  input  logic [1:0]             port_type,
  input  logic [5:0]             port_onu,

  // per-bin flags, cycle 1
  output logic                   flag_acc,
  output logic                   flag_first,
  output logic                   flag_equalize,

  // training store read, cycle 0
  output logic                   train_read,
  output logic [5:0]             train_addr,
  output logic                   train_pol,

  // lane clock enables
  output logic [LANES-1:0]       gate_en,

  // estimate requests
  output logic [LANES-1:0]       req,
  output logic [1:0]             req_slot,
  output logic [5:0]             req_onu,
  output logic [1:0]             req_nlog2,
  output logic [2:0]             req_k,
  output logic                   req_untrained,
  output logic                   retrain_start,
  input  logic [LANES-1:0]       coef_we,

  // status event
  output logic                   header_error,
  output logic [5:0]             header_error_onu,

  // control access
  input  logic                   ctx_write,
  input  logic                   ctx_read,
  input  logic [5:0]             ctx_onu,
  input  logic [6:0]             ctx_wdata,
  output logic [6:0]             ctx_read_data,
  input  logic                   trained_clear,
  input  logic                   trained_clear_high,
  input  logic [31:0]            trained_clear_mask,
  output logic [ONUS-1:0]        trained
);

  // ---------------------------------------------------------------------------
  // ONU context table
  // ---------------------------------------------------------------------------
  // The table has a gate of its own, since only control accesses and reset
  // change it.
  logic [ONUS-1:0][6:0] onu_context;
  logic [6:0]           port_context;
  logic                 port_trained;
  logic                 context_enable;
  logic                 context_clock;

  assign context_enable = ctx_write || ctx_read || !rst_n || bist_active;

  fdeq_clock_gate u_context_gate (
    .clk     (clk),
    .en      (context_enable),
    .test_en (test_mode),
    .gclk    (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (!rst_n)
      onu_context <= '0;
    else if (ctx_write)
      onu_context[ctx_onu] <= ctx_wdata;
  end

  always_ff @(posedge context_clock) begin
    if (ctx_read)
      ctx_read_data <= onu_context[ctx_onu];
  end

  assign port_context  = onu_context[port_onu];
  assign port_trained  = trained[port_onu];

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // Block and header tracking, flags, trained flags, the retrain window,
  // requests and the lane enables change only on an accepted bin, a control
  // clear, reset or BIST, or while one of the registered terms below is
  // still running down, so the gate stops them without changing what they
  // hold. No term passes through a further register, so the gate opens for
  // the edge after the port register, as these registers load.
  logic       block_open;
  logic       request_active;
  logic [6:0] retrain_age;
  logic       burst_open;
  logic       group_enable;
  logic       group_clock;

  assign group_enable = port_valid || block_open || request_active || retrain_age != '0 || retrain_start ||
                        burst_open || gate_en[0] || header_error || trained_clear || !rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  // ---------------------------------------------------------------------------
  // Burst guard
  // ---------------------------------------------------------------------------
  // A burst ends in the GUARD-th cycle in a row without a valid cycle at the
  // port register, and the block and header state of the burst ends with it.
  localparam int GUARD = 128;

  logic [6:0] quiet_count;
  logic       burst_end;

  assign burst_end = burst_open && !port_valid && quiet_count == 7'(GUARD - 1);

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      burst_open  <= 1'b0;
      quiet_count <= '0;
    end else if (port_valid) begin
      burst_open  <= 1'b1;
      quiet_count <= '0;
    end else if (burst_open) begin
      burst_open  <= !burst_end;
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Block tracking
  // ---------------------------------------------------------------------------
  logic       block_full;
  logic       block_ok;
  logic       block_in_header;
  logic [1:0] block_next;
  logic [1:0] block_type;
  logic [5:0] block_onu;

  logic       slot_start;
  logic       block_continues;

  assign slot_start      = port_accept && port_slot == 2'd0;
  assign block_continues = port_accept && port_slot != 2'd0 && block_open &&
                           port_slot == block_next && port_type == block_type &&
                           port_onu == block_onu;

  // ---------------------------------------------------------------------------
  // Header tracking
  // ---------------------------------------------------------------------------
  logic       header_active;
  logic       header_ok;
  logic       header_open_pair;
  logic [3:0] header_pairs;
  logic [5:0] header_onu;
  logic [3:0] header_seq;
  logic       retrain_busy;

  logic       close_header;
  logic       block_training;
  logic       follows_training;
  logic [3:0] pairs_closed;
  logic       ok_closed;
  logic       header_complete;
  logic       header_same;
  logic       continue_header;

  // previous block closed by this slot 0
  assign close_header     = header_active && block_in_header;
  assign block_training   = block_type == TYPE_TRAIN_X || block_type == TYPE_TRAIN_Y;
  assign follows_training = block_training && block_onu == port_onu;
  assign ok_closed        = header_ok && (!close_header || (block_ok && block_full));
  assign header_same      = header_active && port_onu == header_onu;
  assign continue_header  = close_header && port_onu == header_onu;

  // pair count saturates at 9, one past the largest valid header
  always_comb begin
    pairs_closed = header_pairs;
    if (close_header && block_type == TYPE_TRAIN_Y && header_pairs != 4'd9)
      pairs_closed = header_pairs + 4'd1;
  end

  assign header_complete = ok_closed && !header_open_pair &&
                           (pairs_closed == 4'd1 || pairs_closed == 4'd2 ||
                            pairs_closed == 4'd4 || pairs_closed == 4'd8);

  // block decision at slot 0
  logic start_header;
  logic continue_x;
  logic continue_y;
  logic keep_header;
  logic trigger;
  logic error;

  always_comb begin
    start_header = 1'b0;
    continue_x   = 1'b0;
    continue_y   = 1'b0;
    keep_header  = 1'b0;
    trigger      = 1'b0;
    error        = header_active;

    case (port_type)
      TYPE_TRAIN_X: begin
        if (retrain_busy) begin
          error = 1'b1;
        end else if (continue_header) begin
          continue_x = 1'b1;
          error      = 1'b0;
        end else if (!follows_training) begin
          start_header = 1'b1;
        end
      end

      TYPE_TRAIN_Y: begin
        if (retrain_busy) begin
          error = 1'b1;
        end else if (continue_header) begin
          continue_y = 1'b1;
          error      = 1'b0;
        end
      end

      TYPE_PAYLOAD: begin
        if (header_same && header_complete) begin
          trigger = 1'b1;
          error   = 1'b0;
        end
      end

      default: begin
        if (header_same && header_complete) begin
          keep_header = 1'b1;
          error       = 1'b0;
        end
      end
    endcase
  end

  logic header_block;
  logic pair_broken;
  logic trigger_now;

  assign header_block = start_header || continue_x || continue_y;
  assign pair_broken  = (continue_x && header_open_pair) || (continue_y && !header_open_pair);
  assign trigger_now  = slot_start && trigger;

  always_ff @(posedge group_clock) begin
    if (!rst_n || bist_active || burst_end) begin
      header_active    <= 1'b0;
      header_ok        <= 1'b0;
      header_open_pair <= 1'b0;
      header_pairs     <= '0;
    end else if (slot_start) begin
      header_active    <= header_block || keep_header;
      header_ok        <= start_header || (ok_closed && !pair_broken);
      header_open_pair <= start_header || continue_x || (header_open_pair && !continue_y);
      header_pairs     <= start_header ? 4'd0 : pairs_closed;
    end
  end

  always_ff @(posedge group_clock) begin
    if (slot_start && start_header) begin
      header_onu <= port_onu;
      header_seq <= port_context[3:0];
    end
  end

  always_ff @(posedge group_clock) begin
    if (!rst_n || bist_active || burst_end) begin
      block_open      <= 1'b0;
      block_full      <= 1'b0;
      block_ok        <= 1'b0;
      block_in_header <= 1'b0;
      block_type      <= TYPE_OTHER;
    end else if (slot_start) begin
      block_open      <= 1'b1;
      block_full      <= 1'b0;
      block_ok        <= 1'b1;
      block_in_header <= header_block;
      block_type      <= port_type;
    end else if (block_continues) begin
      block_open      <= port_slot != 2'd3;
      block_full      <= port_slot == 2'd3;
    end else if (port_accept || block_open) begin
      // a slot out of order or a cycle without a slot breaks the block
      block_open      <= 1'b0;
      block_ok        <= 1'b0;
    end
  end

  always_ff @(posedge group_clock) begin
    if (slot_start) begin
      block_onu  <= port_onu;
      block_next <= 2'd1;
    end else if (block_continues) begin
      block_next <= block_next + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-bin flags
  // ---------------------------------------------------------------------------
  logic acc;
  logic first;
  logic equalize;

  always_comb begin
    if (slot_start) begin
      acc   = header_block;
      first = start_header || ((continue_x || continue_y) && pairs_closed == 4'd0);
    end else begin
      acc   = block_continues && block_in_header;
      first = block_continues && block_in_header && header_pairs == 4'd0;
    end
  end

  assign equalize = port_type == TYPE_PAYLOAD && (port_trained || trigger_now);

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      flag_acc      <= 1'b0;
      flag_first    <= 1'b0;
      flag_equalize <= 1'b0;
    end else if (port_accept) begin
      flag_acc      <= acc;
      flag_first    <= first;
      flag_equalize <= equalize;
    end
  end

  // ---------------------------------------------------------------------------
  // Training store read
  // ---------------------------------------------------------------------------
  // Every training cycle at the port register reads the store, also one that
  // is ignored, so that the read does not wait for the header decision. A
  // header's first block takes its sequence from the context table, and every
  // later block from the header.
  logic use_context;

  assign use_context = port_slot == 2'd0 && !continue_header;
  assign train_read  = port_training;
  assign train_pol   = port_type == TYPE_TRAIN_Y;
  assign train_addr  = {use_context ? port_context[3:0] : header_seq, port_slot};

  // ---------------------------------------------------------------------------
  // Trained flags
  // ---------------------------------------------------------------------------
  logic [ONUS-1:0] clear_mask;
  logic [ONUS-1:0] set_mask;

  always_comb begin
    clear_mask = '0;
    set_mask   = '0;
    if (trained_clear) begin
      if (trained_clear_high)
        clear_mask[63:32] = trained_clear_mask;
      else
        clear_mask[31:0]  = trained_clear_mask;
    end
    set_mask[port_onu] = trigger_now;
  end

  // a retrain in the cycle of a clear wins
  always_ff @(posedge group_clock) begin
    if (!rst_n || bist_active)
      trained <= '0;
    else if (trigger_now || trained_clear)
      trained <= (trained & ~clear_mask) | set_mask;
  end

  // ---------------------------------------------------------------------------
  // Retrain window
  // ---------------------------------------------------------------------------
  always_ff @(posedge group_clock) begin
    if (!rst_n)
      retrain_age <= '0;
    else if (trigger_now)
      retrain_age <= 7'd1;
    else if (retrain_age == 7'(DELAY_L))
      retrain_age <= '0;
    else if (retrain_age != '0)
      retrain_age <= retrain_age + 7'd1;
  end

  assign retrain_busy = retrain_age != '0;

  always_ff @(posedge group_clock) begin
    if (!rst_n)
      retrain_start <= 1'b0;
    else
      retrain_start <= trigger_now;
  end

  // Every coefficient write of a retrain must land in its bank before the
  // first payload read of the burst at t_p + 4 + DELAY_L.
  property coef_in_time;
    @(posedge clk) disable iff (rst_n !== 1'b1 || bist_active !== 1'b0)
      |coef_we |-> retrain_busy && retrain_age <= 7'(DELAY_L - COEF_LAT);
  endproperty

  assert property (coef_in_time)
    else $error("coefficient write at retrain cycle %0d lands after the first payload read", retrain_age);

  // ---------------------------------------------------------------------------
  // Estimate requests, one bin every INV_II cycles in bin order
  // ---------------------------------------------------------------------------
  logic [1:0] request_phase;
  logic [3:0] request_bin;
  logic [3:0] next_bin;

  assign next_bin = request_bin + 4'd1;

  always_ff @(posedge group_clock) begin
    if (!rst_n || bist_active) begin
      request_active <= 1'b0;
      request_phase  <= '0;
      request_bin    <= '0;
      req            <= '0;
    end else if (trigger_now) begin
      request_active <= 1'b1;
      request_phase  <= '0;
      request_bin    <= '0;
      req            <= 4'b0001;
    end else if (request_active) begin
      if (request_phase == 2'(INV_II - 1)) begin
        request_phase  <= '0;
        request_bin    <= next_bin;
        request_active <= request_bin != 4'(BINS - 1);
        for (int p = 0; p < LANES; p++)
          req[p] <= request_bin != 4'(BINS - 1) && next_bin[1:0] == 2'(p);
      end else begin
        request_phase <= request_phase + 2'd1;
        req           <= '0;
      end
    end
  end

  always_ff @(posedge group_clock) begin
    if (trigger_now)
      req_slot <= 2'd0;
    else if (request_active && request_phase == 2'(INV_II - 1))
      req_slot <= next_bin[3:2];
  end

  // held for the whole retrain
  always_ff @(posedge group_clock) begin
    if (trigger_now) begin
      req_onu       <= port_onu;
      req_nlog2     <= {pairs_closed[3] | pairs_closed[2], pairs_closed[3] | pairs_closed[1]};
      req_k         <= port_context[6:4];
      req_untrained <= !port_trained;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane clock enables
  // ---------------------------------------------------------------------------
  // The lanes' root gates stay open for LANE_HOLD cycles after the last valid
  // cycle and while a header is open, so that they pass the edge of a
  // trigger's first request however long the gap before its payload.
  logic lanes_busy;

  assign lanes_busy = port_valid || header_active || (burst_open && quiet_count < 7'(LANE_HOLD - 1));

  // one register per lane, so that each can be placed beside its lane
  always_ff @(posedge group_clock) begin
    if (!rst_n)
      gate_en <= '0;
    else
      gate_en <= {LANES{lanes_busy}};
  end

  // ---------------------------------------------------------------------------
  // Status event
  // ---------------------------------------------------------------------------
  always_ff @(posedge group_clock) begin
    if (!rst_n)
      header_error <= 1'b0;
    else
      header_error <= (slot_start && error) || (burst_end && header_active);
  end

  // An open header is the one that failed, also at the end of its burst.
  // Otherwise the error is a training block during a retrain, which names its
  // own ONU.
  always_ff @(posedge clk) begin
    header_error_onu <= header_active ? header_onu : port_onu;
  end

endmodule
