--- a/rtl/txgb.sv
+++ b/rtl/txgb.sv
@@ -418,6 +418,7 @@
   txgb_ring u_ring (
     .clk          (ring_clk),
     .rst_n        (ring_reset_n),
+    .core_rst_n   (core_rst_n),
     .ring_in      (ring_in),
     .ring_capture (ring_capture),
     .ring_shift   (ring_shift),
--- a/rtl/txgb_ring.sv
+++ b/rtl/txgb_ring.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   core_rst_n,
 
   // RING
   input  logic                   ring_in,
@@ -73,8 +74,11 @@
   logic [1:0] ack_sync_filled;
   logic       cfg_ack_seen;
 
+  logic       core_reset_seen_n;
+  logic       handshake_rst_n;
+
   // A ring reset clears the acknowledge synchronizer while the core's acknowledge can still be
-  // high, so the acknowledge counts as high until the synchronizer has sampled it twice.
+  // high, so no load starts until the synchronizer has sampled the acknowledge twice.
   always_ff @(posedge clk) begin
     ack_sync_filled <= {ack_sync_filled[0], rst_n};
   end
@@ -82,6 +86,22 @@
   assign cfg_ack_seen = cfg_ack_sync || !ack_sync_filled[1];
   assign cfg_load = (cfg_pending || cfg_need_sync) && !cfg_req && !cfg_loaded && !cfg_ack_seen;
 
+  // A core whose synchronizer has taken the request answers it whenever core_clk runs, so a ring
+  // reset alone leaves a handshake under way to complete: the request falls only on an
+  // acknowledge that the synchronizer shows. The request and the load are cleared only while
+  // core_rst_n is asserted as well, as this synchronizer shows it, since the core takes no copy
+  // from a request that it saw before its own reset.
+  txgb_sync #(
+    .WIDTH (1)
+  ) u_core_reset_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (core_rst_n),
+    .q     (core_reset_seen_n)
+  );
+
+  assign handshake_rst_n = rst_n || core_reset_seen_n;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_pending <= 1'b0;
@@ -93,7 +113,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!handshake_rst_n) begin
       cfg_loaded <= 1'b0;
       cfg_req <= 1'b0;
     end else if (cfg_load) begin
@@ -101,13 +121,12 @@
     end else if (cfg_loaded) begin
       cfg_loaded <= 1'b0;
       cfg_req <= 1'b1;
-    end else if (cfg_req && cfg_ack_seen) begin
+    end else if (cfg_req && cfg_ack_sync) begin
       cfg_req <= 1'b0;
     end
   end
 
-  // The data has no reset, so a ring reset that drops the request cannot change it while the
-  // core may still be sampling it.
+  // The data has no reset, so no reset changes it while the core may still be sampling it.
   always_ff @(posedge clk) begin
     if (cfg_load) begin
       cfg_data <= update_register;
