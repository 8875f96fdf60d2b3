--- a/rtl/fdeq_ctl_core.sv
+++ b/rtl/fdeq_ctl_core.sv
@@ -34,6 +34,7 @@
 
   // status events
   input  logic                    header_error,
+  input  logic [5:0]              header_error_onu,
   input  logic                    singular,
   input  logic                    saturated,
 
@@ -201,6 +202,35 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Header error capture
+  // ---------------------------------------------------------------------------
+  // The register follows STATUS.HDR_ERR, which is its valid bit. An error in
+  // the cycle of a clear starts a new capture, as it keeps HDR_ERR set.
+  logic       hdr_err_clear;
+  logic       hdr_err_first;
+  logic [5:0] hdr_err_onu;
+  logic [7:0] hdr_err_count;
+
+  assign hdr_err_clear = status_clear[STATUS_HDR_ERR];
+  assign hdr_err_first = hdr_err_clear || !status[STATUS_HDR_ERR];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hdr_err_onu   <= '0;
+      hdr_err_count <= '0;
+    end else if (header_error && hdr_err_first) begin
+      hdr_err_onu   <= header_error_onu;
+      hdr_err_count <= 8'd1;
+    end else if (header_error) begin
+      if (hdr_err_count != 8'hff)
+        hdr_err_count <= hdr_err_count + 8'd1;
+    end else if (hdr_err_clear) begin
+      hdr_err_onu   <= '0;
+      hdr_err_count <= '0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
   logic [31:0] read_value;
@@ -213,12 +243,13 @@
       read_value = {25'd0, ctx_read_data};
     else begin
       case (cmd_addr)
-        ADDR_ID:       read_value = ID_VALUE;
-        ADDR_STATUS:   read_value = {29'd0, status};
-        ADDR_BIST:     read_value = {{(32 - BIST_MACROS - 2){1'b0}}, bist_result};
-        ADDR_TRAINED0: read_value = trained[31:0];
-        ADDR_TRAINED1: read_value = trained[63:32];
-        default:       read_value = '0;
+        ADDR_ID:           read_value = ID_VALUE;
+        ADDR_STATUS:       read_value = {29'd0, status};
+        ADDR_BIST:         read_value = {{(32 - BIST_MACROS - 2){1'b0}}, bist_result};
+        ADDR_HDR_ERR_INFO: read_value = {status[STATUS_HDR_ERR], 15'd0, hdr_err_count, 2'd0, hdr_err_onu};
+        ADDR_TRAINED0:     read_value = trained[31:0];
+        ADDR_TRAINED1:     read_value = trained[63:32];
+        default:           read_value = '0;
       endcase
     end
   end
--- a/rtl/fdeq_pkg.sv
+++ b/rtl/fdeq_pkg.sv
@@ -61,15 +61,16 @@
   // ---------------------------------------------------------------------------
   // Control registers (word addresses)
   // ---------------------------------------------------------------------------
-  localparam logic [11:0] ADDR_ID       = 12'h000;
-  localparam logic [11:0] ADDR_STATUS   = 12'h001;
-  localparam logic [11:0] ADDR_BIST     = 12'h002;
-  localparam logic [11:0] ADDR_TRAINED0 = 12'h004;
-  localparam logic [11:0] ADDR_TRAINED1 = 12'h005;
-  localparam logic [11:0] ADDR_CTX      = 12'h100;      // 0x100 to 0x13F
-  localparam logic [11:0] ADDR_TRAIN    = 12'h400;      // 0x400 to 0x5FF
+  localparam logic [11:0] ADDR_ID           = 12'h000;
+  localparam logic [11:0] ADDR_STATUS       = 12'h001;
+  localparam logic [11:0] ADDR_BIST         = 12'h002;
+  localparam logic [11:0] ADDR_HDR_ERR_INFO = 12'h003;
+  localparam logic [11:0] ADDR_TRAINED0     = 12'h004;
+  localparam logic [11:0] ADDR_TRAINED1     = 12'h005;
+  localparam logic [11:0] ADDR_CTX          = 12'h100;      // 0x100 to 0x13F
+  localparam logic [11:0] ADDR_TRAIN        = 12'h400;      // 0x400 to 0x5FF
 
-  localparam logic [31:0] ID_VALUE      = 32'h4644_5131;
+  localparam logic [31:0] ID_VALUE          = 32'h4644_5131;
 
   localparam int STATUS_HDR_ERR   = 0;
   localparam int STATUS_SINGULAR  = 1;
--- a/rtl/fdeq_seq.sv
+++ b/rtl/fdeq_seq.sv
@@ -42,6 +42,7 @@
 
   // status event
   output logic                   header_error,
+  output logic [5:0]             header_error_onu,
 
   // control access
   input  logic                   ctx_write,
@@ -439,4 +440,10 @@
       header_error <= slot_start && error;
   end
 
+  // An open header is the one that failed. Otherwise the error is a training
+  // block during a retrain, which names its own ONU.
+  always_ff @(posedge clk) begin
+    header_error_onu <= header_active ? header_onu : port_onu;
+  end
+
 endmodule
--- a/rtl/fdeq_slice.sv
+++ b/rtl/fdeq_slice.sv
@@ -153,6 +153,7 @@
   logic                   retrain_start;
   logic [LANES-1:0]       coef_we;
   logic                   header_error;
+  logic [5:0]             header_error_onu;
   logic                   ctx_write;
   logic                   ctx_read;
   logic [5:0]             ctx_onu;
@@ -189,6 +190,7 @@
     .retrain_start      (retrain_start),
     .coef_we            (coef_we),
     .header_error       (header_error),
+    .header_error_onu   (header_error_onu),
     .ctx_write          (ctx_write),
     .ctx_read           (ctx_read),
     .ctx_onu            (ctx_onu),
@@ -348,6 +350,7 @@
     .trained_clear_mask (trained_clear_mask),
     .trained            (trained),
     .header_error       (header_error),
+    .header_error_onu   (header_error_onu),
     .singular           (singular),
     .saturated          (saturated),
     .bist_result        (bist_result),
