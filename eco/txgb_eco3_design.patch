--- a/rtl/txgb.sv
+++ b/rtl/txgb.sv
@@ -327,9 +327,12 @@
   logic lane01_underrun_toggle;
   logic lane2_underrun_toggle;
 
+  // Lanes 0 and 1 keep synchronous resets and scan flops at their pins, whose windows have no
+  // room for a slower register. They drive zeros from the first lane01_clk edge of their reset.
   txgb_lane_out #(
-    .WIDTH (WIDE_WORD_BITS),
-    .LANES (2)
+    .WIDTH       (WIDE_WORD_BITS),
+    .LANES       (2),
+    .ASYNC_RESET (1'b0)
   ) u_lane01_out (
     .clk             (lane01_clk),
     .rst_n           (lane01_reset_n),
@@ -345,8 +348,9 @@
   );
 
   txgb_lane_out #(
-    .WIDTH (NARROW_WORD_BITS),
-    .LANES (1)
+    .WIDTH       (NARROW_WORD_BITS),
+    .LANES       (1),
+    .ASYNC_RESET (1'b1)
   ) u_lane2_out (
     .clk             (lane2_clk),
     .rst_n           (lane2_reset_n),
--- a/rtl/txgb_lane_out.sv
+++ b/rtl/txgb_lane_out.sv
@@ -1,7 +1,8 @@
 // Lane read control, output registers and forwarded clocks.
 module txgb_lane_out #(
   parameter int WIDTH = 80,
-  parameter int LANES = 2
+  parameter int LANES = 2,
+  parameter bit ASYNC_RESET = 1'b0
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
@@ -61,11 +62,24 @@
   end
 
   // OUTPUT REGISTERS
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      lane_data <= '0;
-    end else begin
-      lane_data <= drive ? fifo_word : '0;
+  // A lane whose clock may stand in reset clears its output registers when the reset is
+  // asserted, because a synchronous reset waits for a clock edge. No scan flop has an
+  // asynchronous reset, so those registers stay out of the scan chains.
+  if (ASYNC_RESET) begin : g_async_reset
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        lane_data <= '0;
+      end else begin
+        lane_data <= drive ? fifo_word : '0;
+      end
+    end
+  end else begin : g_sync_reset
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        lane_data <= '0;
+      end else begin
+        lane_data <= drive ? fifo_word : '0;
+      end
     end
   end
 
--- a/rtl/txgb_ring.sv
+++ b/rtl/txgb_ring.sv
@@ -67,11 +67,20 @@
   assign ring_out = shift_register[0];
 
   // CONFIGURATION HANDSHAKE
-  logic cfg_pending;
-  logic cfg_loaded;
-  logic cfg_load;
+  logic       cfg_pending;
+  logic       cfg_loaded;
+  logic       cfg_load;
+  logic [1:0] ack_sync_filled;
+  logic       cfg_ack_seen;
 
-  assign cfg_load = (cfg_pending || cfg_need_sync) && !cfg_req && !cfg_loaded && !cfg_ack_sync;
+  // A ring reset clears the acknowledge synchronizer while the core's acknowledge can still be
+  // high, so the acknowledge counts as high until the synchronizer has sampled it twice.
+  always_ff @(posedge clk) begin
+    ack_sync_filled <= {ack_sync_filled[0], rst_n};
+  end
+
+  assign cfg_ack_seen = cfg_ack_sync || !ack_sync_filled[1];
+  assign cfg_load = (cfg_pending || cfg_need_sync) && !cfg_req && !cfg_loaded && !cfg_ack_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -92,7 +101,7 @@
     end else if (cfg_loaded) begin
       cfg_loaded <= 1'b0;
       cfg_req <= 1'b1;
-    end else if (cfg_req && cfg_ack_sync) begin
+    end else if (cfg_req && cfg_ack_seen) begin
       cfg_req <= 1'b0;
     end
   end
