// =============================================================================
// fdeq_bist_ctrl.sv : March C- memory BIST controller
// =============================================================================

module fdeq_bist_ctrl
  import fdeq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        bist_mode,

  // synchronized mode
  output logic                        bist_active,

  // commands to the lanes and the training store
  output logic                        bist_wr,
  output logic                        bist_rd,
  output logic [7:0]                  bist_addr,
  output logic                        bist_pattern,

  // results
  input  logic [LANES-1:0][3:0]       lane_fail,
  input  logic [LANES-1:0]            store_fail,
  output logic                        bist_done,
  output logic                        bist_fail,
  output logic [BIST_MACROS+1:0]      result
);

  // ---------------------------------------------------------------------------
  // Mode synchronizer
  // ---------------------------------------------------------------------------
  fdeq_sync u_mode_sync (
    .clk (clk),
    .d   (bist_mode),
    .q   (bist_active)
  );

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  // Eight cycles before the first command let the lanes open their root
  // gates, and eight after the last read cover the lanes' compare latency.
  localparam int WAIT_CYCLES = 8;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // Outside BIST the controller rests in IDLE with its strobes low and holds
  // only its result, so the gate stops it without changing what it holds.
  // The mode synchronizer stays on the free clock, and bist_active enters the
  // enable without a register, so that a run starts at the same edge.
  logic group_enable;
  logic group_clock;

  assign group_enable = bist_active || !rst_n || state != STATE_IDLE || bist_wr || bist_rd;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  // elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  logic is_write;
  logic pattern;
  logic going_down;
  logic single_op;
  logic element_end;

  assign single_op   = element == 3'd0 || element == 3'd5;
  assign going_down  = element == 3'd3 || element == 3'd4;
  assign is_write    = element == 3'd0 || second_op;
  assign pattern     = second_op ? (element == 3'd1 || element == 3'd3)
                                 : (element == 3'd2 || element == 3'd4);
  assign element_end = going_down ? address == 8'd0 : address == 8'd255;

  always_ff @(posedge group_clock) begin
    if (!rst_n || !bist_active) begin
      state      <= STATE_IDLE;
      wait_count <= '0;
      element    <= '0;
      second_op  <= 1'b0;
      address    <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state      <= STATE_START;
          wait_count <= '0;
        end

        STATE_START: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(WAIT_CYCLES - 1)) begin
            state     <= STATE_RUN;
            element   <= '0;
            second_op <= 1'b0;
            address   <= '0;
          end
        end

        STATE_RUN: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              address <= going_down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state      <= STATE_DRAIN;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(WAIT_CYCLES - 1))
            state <= STATE_DONE;
        end

        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge group_clock) begin
    if (!rst_n || state != STATE_RUN) begin
      bist_wr <= 1'b0;
      bist_rd <= 1'b0;
    end else begin
      bist_wr <= is_write;
      bist_rd <= !is_write;
    end
  end

  always_ff @(posedge group_clock) begin
    if (state == STATE_RUN) begin
      bist_addr    <= address;
      bist_pattern <= pattern;
    end
  end

  // ---------------------------------------------------------------------------
  // Result register and ports
  // ---------------------------------------------------------------------------
  logic finish;

  assign finish = state == STATE_DRAIN && wait_count == 3'(WAIT_CYCLES - 1);

  // macro 4p + i is lane p's fail bit i, and macros 16 to 19 the training store
  always_ff @(posedge group_clock) begin
    if (!rst_n || (bist_active && state == STATE_IDLE))
      result <= '0;
    else if (finish)
      result <= {store_fail, lane_fail, |{store_fail, lane_fail}, 1'b1};
  end

  always_ff @(posedge group_clock) begin
    if (!rst_n || !bist_active) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (finish) begin
      bist_done <= 1'b1;
      bist_fail <= |{store_fail, lane_fail};
    end
  end

endmodule
