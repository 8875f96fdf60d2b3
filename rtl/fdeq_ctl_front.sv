// =============================================================================
// fdeq_ctl_front.sv : control port front end on clk_ctl
// =============================================================================

module fdeq_ctl_front (
  input  logic        clk,
  input  logic        rst_n,

  // control port
  input  logic        ctl_req,
  input  logic        ctl_wr,
  input  logic [11:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  // toward the core, held while core_req is high
  output logic        core_req,
  output logic        core_answer,
  output logic        core_wr,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,

  // from the core
  input  logic        core_ack,
  input  logic        core_reset_flag,
  input  logic [31:0] core_rdata
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic reset_seen;

  fdeq_sync u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  fdeq_sync u_reset_flag_sync (
    .clk (clk),
    .d   (core_reset_flag),
    .q   (reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  logic host_req;

  always_ff @(posedge clk) begin
    if (!rst_n)
      host_req <= 1'b0;
    else
      host_req <= ctl_req;
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUSY,
    STATE_DONE
  } state_t;

  state_t state;
  logic   issue;

  // a new request waits for the core's acknowledge to fall and for any core
  // reset to have been answered
  assign issue = state == STATE_IDLE && host_req && !ack_seen && !reset_seen && !core_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      core_req  <= 1'b0;
      ctl_ack   <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (issue) begin
            state    <= STATE_BUSY;
            core_req <= 1'b1;
          end
        end

        // An acknowledge seen together with a core reset still counts,
        // because the access behind it was performed.
        STATE_BUSY: begin
          if (ack_seen) begin
            state     <= STATE_DONE;
            core_req  <= 1'b0;
            ctl_ack   <= 1'b1;
            ctl_rdata <= core_wr ? '0 : core_rdata;
          end else if (reset_seen) begin
            state    <= STATE_IDLE;
            core_req <= 1'b0;
          end
        end

        default: begin
          if (!host_req) begin
            state     <= STATE_IDLE;
            ctl_ack   <= 1'b0;
            ctl_rdata <= '0;
          end
        end
      endcase
    end
  end

  // answer to a core reset, given with the request low
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_answer <= 1'b0;
    else
      core_answer <= reset_seen && state != STATE_BUSY;
  end

  // ---------------------------------------------------------------------------
  // Held access
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (issue) begin
      core_wr    <= ctl_wr;
      core_addr  <= ctl_addr;
      core_wdata <= ctl_wdata;
    end
  end

endmodule
