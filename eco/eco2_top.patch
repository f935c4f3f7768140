--- a/rtl/rae_merge.sv
+++ b/rtl/rae_merge.sv
@@ -16,7 +16,8 @@
   output logic [31:0]      lw_addr,
   output logic [511:0]     lw_data,
   input  logic             lw_ready,
-  output logic             event_line
+  output logic             event_line,
+  output logic             event_nonfinite
 );
 
   wire  [3:0]         request_next;
@@ -38,6 +39,7 @@
   logic               output_load;
   logic               skid_clk;
   logic               output_clk;
+  logic               nonfinite;
 
   // LINE BUFFERS
   // Each slice fills its three buffers in turn and they leave in the same
@@ -219,11 +221,22 @@
     end
   end
 
+  // NON-FINITE LINE
+  // The output register holds the line unchanged until it is taken, so the
+  // flag is decoded from lw_data.
+  always_comb begin
+    nonfinite = 1'b0;
+    for (int i = 0; i < 16; i++) begin
+      nonfinite = nonfinite | (&lw_data[32 * i + 23 +: 8]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lw_valid <= 1'b0;
       skid_valid <= 1'b0;
       event_line <= 1'b0;
+      event_nonfinite <= 1'b0;
     end else begin
       if (output_free) begin
         lw_valid <= skid_valid | chosen_valid;
@@ -232,6 +245,7 @@
         skid_valid <= 1'b1;
       end
       event_line <= lw_valid & lw_ready;
+      event_nonfinite <= lw_valid & lw_ready & nonfinite;
     end
   end
 
--- a/rtl/rae_regs.sv
+++ b/rtl/rae_regs.sv
@@ -19,6 +19,7 @@
   input  logic            event_gap,
   input  logic            event_group_drop,
   input  logic            event_line,
+  input  logic            event_nonfinite,
 
   // slice status
   input  logic [3:0]      reuse_drop,
@@ -75,10 +76,10 @@
   logic            command_write;
   logic            command_error;
 
-  logic [3:0]      int_status;
-  logic [3:0]      int_enable;
-  logic [3:0]      int_set;
-  logic [3:0]      int_clear;
+  logic [4:0]      int_status;
+  logic [4:0]      int_enable;
+  logic [4:0]      int_set;
+  logic [4:0]      int_clear;
   logic [31:0]     count_accepted;
   logic [31:0]     count_duplicate;
   logic [31:0]     count_gap;
@@ -120,10 +121,10 @@
     read_value = 32'h0000_0000;
     address_error = 1'b0;
     case (request_addr)
-      ADDR_ID: read_value = {16'h5241, 8'h01, LANES};
+      ADDR_ID: read_value = {16'h5241, 8'h02, LANES};
       ADDR_STATUS: read_value = {31'd0, walk_busy};
-      ADDR_INT_STATUS: read_value = {28'd0, int_status};
-      ADDR_INT_ENABLE: read_value = {28'd0, int_enable};
+      ADDR_INT_STATUS: read_value = {27'd0, int_status};
+      ADDR_INT_ENABLE: read_value = {27'd0, int_enable};
       ADDR_CNT_ACCEPTED: read_value = count_accepted;
       ADDR_CNT_DUPLICATE: read_value = count_duplicate;
       ADDR_CNT_GAP: read_value = count_gap;
@@ -288,18 +289,18 @@
   end
 
   // INTERRUPTS
-  assign int_set = {|reuse_flag, event_group_drop, event_duplicate, event_gap};
-  assign int_clear = (write_access & (request_addr == ADDR_INT_STATUS)) ? request_wdata[3:0] : 4'b0000;
+  assign int_set = {event_nonfinite, |reuse_flag, event_group_drop, event_duplicate, event_gap};
+  assign int_clear = (write_access & (request_addr == ADDR_INT_STATUS)) ? request_wdata[4:0] : 5'b00000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      int_status <= 4'b0000;
-      int_enable <= 4'b0000;
+      int_status <= 5'b00000;
+      int_enable <= 5'b00000;
       interrupt <= 1'b0;
     end else begin
       int_status <= (int_status & ~int_clear) | int_set;
       if (write_access & (request_addr == ADDR_INT_ENABLE)) begin
-        int_enable <= request_wdata[3:0];
+        int_enable <= request_wdata[4:0];
       end
       interrupt <= |(int_status & int_enable);
     end
--- a/rtl/rae_top.sv
+++ b/rtl/rae_top.sv
@@ -60,6 +60,7 @@
   logic              event_gap;
   logic              event_group_drop;
   logic              event_line;
+  logic              event_nonfinite;
   logic              drop_valid;
   logic [1:0]        drop_slice;
 
@@ -214,19 +215,20 @@
 
   // LINE WRITE
   rae_merge u_merge (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .beat_valid (beat_valid),
-    .beat_data  (beat_data),
-    .beat_addr  (beat_addr),
-    .beat_last  (beat_last),
-    .out_credit (out_credit),
-    .lw_valid   (lw_valid),
-    .lw_addr    (lw_addr),
-    .lw_data    (lw_data),
-    .lw_ready   (lw_ready),
-    .event_line (event_line)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .beat_valid      (beat_valid),
+    .beat_data       (beat_data),
+    .beat_addr       (beat_addr),
+    .beat_last       (beat_last),
+    .out_credit      (out_credit),
+    .lw_valid        (lw_valid),
+    .lw_addr         (lw_addr),
+    .lw_data         (lw_data),
+    .lw_ready        (lw_ready),
+    .event_line      (event_line),
+    .event_nonfinite (event_nonfinite)
   );
 
   // REGISTERS
@@ -269,6 +271,7 @@
     .event_gap        (event_gap),
     .event_group_drop (event_group_drop),
     .event_line       (event_line),
+    .event_nonfinite  (event_nonfinite),
     .reuse_drop       (reuse_drop),
     .open_lines       (open_lines),
     .rob_used         (rob_used),
