// =============================================================================
// fdeq_ctl_core.sv : core side of the control handshake and register decode
// =============================================================================

module fdeq_ctl_core
  import fdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    bist_active,

  // from the front end, held while front_req is high
  input  logic                    front_req,
  input  logic                    front_answer,
  input  logic                    front_wr,
  input  logic [11:0]             front_addr,
  input  logic [31:0]             front_wdata,

  // to the front end
  output logic                    ack,
  output logic                    reset_flag,
  output logic [31:0]             rdata,

  // sequencer
  output logic                    ctx_write,
  output logic                    ctx_read,
  output logic [5:0]              ctx_onu,
  output logic [6:0]              ctx_wdata,
  input  logic [6:0]              ctx_read_data,
  output logic                    trained_clear,
  output logic                    trained_clear_high,
  output logic [31:0]             trained_clear_mask,
  input  logic [ONUS-1:0]         trained,

  // status events
  input  logic                    header_error,
  input  logic [5:0]              header_error_onu,
  input  logic                    singular,
  input  logic                    saturated,

  // BIST result
  input  logic [BIST_MACROS+1:0]  bist_result,

  // training store
  output logic                    train_write,
  output logic                    train_read,
  output logic [8:0]              train_addr,
  output logic [31:0]             train_wdata,
  input  logic                    train_read_grant,
  input  logic                    train_read_done,
  input  logic [31:0]             train_read_data
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic req_seen;
  logic answer_seen;

  fdeq_sync u_req_sync (
    .clk (clk),
    .d   (front_req),
    .q   (req_seen)
  );

  fdeq_sync u_answer_sync (
    .clk (clk),
    .d   (front_answer),
    .q   (answer_seen)
  );

  // ---------------------------------------------------------------------------
  // Group clock gate
  // ---------------------------------------------------------------------------
  // The registers below change only during an access, on a status event, on
  // the front end's answer or on a training-store grant, so the gate stops
  // them between accesses without changing what they hold. The synchronizers
  // stay on the free clock.
  logic busy;
  logic primed;
  logic group_enable;
  logic group_clock;

  assign group_enable = req_seen || answer_seen || busy || primed || ack || train_read_grant ||
                        header_error || singular || saturated || !rst_n || bist_active;

  fdeq_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .test_en (test_mode),
    .gclk    (group_clock)
  );

  // ---------------------------------------------------------------------------
  // Reset flag
  // ---------------------------------------------------------------------------
  // Held from a core reset until the front end answers with its request low,
  // so that a reset shorter than a clk_ctl period is still seen there.
  always_ff @(posedge group_clock) begin
    if (!rst_n)
      reset_flag <= 1'b1;
    else if (answer_seen && !req_seen)
      reset_flag <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Access register
  // ---------------------------------------------------------------------------
  logic        start;
  logic        cmd_wr;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;

  assign start = req_seen && !reset_flag && !ack && !busy;

  always_ff @(posedge group_clock) begin
    if (start) begin
      cmd_wr    <= front_wr;
      cmd_addr  <= front_addr;
      cmd_wdata <= front_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic is_train;
  logic is_ctx;
  logic is_status;
  logic is_trained_low;
  logic is_trained_high;
  logic train_wait;
  logic finish;
  logic cancel;
  logic read_issued;

  assign is_train        = cmd_addr[11:9] == ADDR_TRAIN[11:9];
  assign is_ctx          = cmd_addr[11:6] == ADDR_CTX[11:6];
  assign is_status       = cmd_addr == ADDR_STATUS;
  assign is_trained_low  = cmd_addr == ADDR_TRAINED0;
  assign is_trained_high = cmd_addr == ADDR_TRAINED1;

  // Every access takes a second cycle, in which the context table's read
  // register is loaded, so that the table's read multiplexer and the read
  // data multiplexer fall in separate cycles.
  assign train_wait = busy && is_train && !cmd_wr && !bist_active && !train_read_done;
  assign finish     = busy && primed && !train_wait;

  // A request that falls before its TRAIN read is answered belongs to a front
  // end reset, so the access is dropped and never acknowledged.
  assign cancel     = train_wait && !req_seen;

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      primed      <= 1'b0;
      read_issued <= 1'b0;
      ack         <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (finish || cancel)
        busy <= 1'b0;

      primed <= busy && !finish && !cancel;

      if (finish || cancel)
        read_issued <= 1'b0;
      else if (train_read_grant)
        read_issued <= 1'b1;

      if (finish)
        ack <= 1'b1;
      else if (!req_seen)
        ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  logic perform_write;

  assign perform_write      = finish && cmd_wr;

  assign ctx_write          = perform_write && is_ctx;
  assign ctx_read           = busy && !primed && is_ctx && !cmd_wr;
  assign ctx_onu            = cmd_addr[5:0];
  assign ctx_wdata          = cmd_wdata[6:0];

  assign trained_clear      = perform_write && (is_trained_low || is_trained_high);
  assign trained_clear_high = is_trained_high;
  assign trained_clear_mask = cmd_wdata;

  assign train_write        = perform_write && is_train && !bist_active;
  assign train_read         = train_wait && !read_issued;
  assign train_addr         = cmd_addr[8:0];
  assign train_wdata        = cmd_wdata;

  // ---------------------------------------------------------------------------
  // Status register
  // ---------------------------------------------------------------------------
  logic [2:0] status;
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_clear = (perform_write && is_status) ? cmd_wdata[2:0] : 3'd0;

  always_comb begin
    status_set                   = '0;
    status_set[STATUS_HDR_ERR]   = header_error;
    status_set[STATUS_SINGULAR]  = singular;
    status_set[STATUS_SATURATED] = saturated;
  end

  // an event in the cycle of its clear wins
  always_ff @(posedge group_clock) begin
    if (!rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // ---------------------------------------------------------------------------
  // Header error capture
  // ---------------------------------------------------------------------------
  // The register follows STATUS.HDR_ERR, which is its valid bit. An error in
  // the cycle of a clear starts a new capture, as it keeps HDR_ERR set.
  logic       hdr_err_clear;
  logic       hdr_err_first;
  logic [5:0] hdr_err_onu;
  logic [7:0] hdr_err_count;

  assign hdr_err_clear = status_clear[STATUS_HDR_ERR];
  assign hdr_err_first = hdr_err_clear || !status[STATUS_HDR_ERR];

  always_ff @(posedge group_clock) begin
    if (!rst_n) begin
      hdr_err_onu   <= '0;
      hdr_err_count <= '0;
    end else if (header_error && hdr_err_first) begin
      hdr_err_onu   <= header_error_onu;
      hdr_err_count <= 8'd1;
    end else if (header_error) begin
      if (hdr_err_count != 8'hff)
        hdr_err_count <= hdr_err_count + 8'd1;
    end else if (hdr_err_clear) begin
      hdr_err_onu   <= '0;
      hdr_err_count <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_train)
      read_value = bist_active ? '0 : train_read_data;
    else if (is_ctx)
      read_value = {25'd0, ctx_read_data};
    else begin
      case (cmd_addr)
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_STATUS:       read_value = {29'd0, status};
        ADDR_BIST:         read_value = {{(32 - BIST_MACROS - 2){1'b0}}, bist_result};
        ADDR_HDR_ERR_INFO: read_value = {status[STATUS_HDR_ERR], 15'd0, hdr_err_count, 2'd0, hdr_err_onu};
        ADDR_TRAINED0:     read_value = trained[31:0];
        ADDR_TRAINED1:     read_value = trained[63:32];
        default:           read_value = '0;
      endcase
    end
  end

  always_ff @(posedge group_clock) begin
    if (finish && !cmd_wr)
      rdata <= read_value;
  end

endmodule
