--- a/rtl/txgb_link.sv
+++ b/rtl/txgb_link.sv
@@ -128,7 +128,9 @@
 
   // A request that is already high when the synchronizer first shows it after reset may carry a
   // value from before the reset. It is acknowledged without a copy, and cfg_need then asks the
-  // ring for the update register as it stands.
+  // ring for the update register as it stands. cfg_need waits until the synchronizer has shown
+  // the request low, because the ring may have dropped that request without our acknowledge and
+  // must not take the acknowledge as the answer to the copy that cfg_need asks for.
   logic [1:0] cfg_sync_filled;
   logic       cfg_req_valid;
   logic       cfg_stale;
@@ -156,7 +158,7 @@
       if (cfg_copy) begin
         config_valid <= 1'b1;
       end
-      cfg_need <= !config_valid && !cfg_copy;
+      cfg_need <= !config_valid && !cfg_copy && !cfg_stale;
     end
   end
 
--- a/rtl/txgb_ring.sv
+++ b/rtl/txgb_ring.sv
@@ -75,7 +75,9 @@
   logic       cfg_ack_seen;
 
   logic       core_reset_seen_n;
-  logic       handshake_rst_n;
+  logic       cfg_req_recent;
+  logic       handshake_clear;
+  logic       cfg_cleared;
 
   // A ring reset clears the acknowledge synchronizer while the core's acknowledge can still be
   // high, so no load starts until the synchronizer has sampled the acknowledge twice.
@@ -84,13 +86,12 @@
   end
 
   assign cfg_ack_seen = cfg_ack_sync || !ack_sync_filled[1];
-  assign cfg_load = (cfg_pending || cfg_need_sync) && !cfg_req && !cfg_loaded && !cfg_ack_seen;
+  assign cfg_load = ((cfg_pending && !cfg_cleared) || cfg_need_sync) && !cfg_req && !cfg_loaded &&
+                    !cfg_ack_seen;
 
   // A core whose synchronizer has taken the request answers it whenever core_clk runs, so a ring
   // reset alone leaves a handshake under way to complete: the request falls only on an
-  // acknowledge that the synchronizer shows. The request and the load are cleared only while
-  // core_rst_n is asserted as well, as this synchronizer shows it, since the core takes no copy
-  // from a request that it saw before its own reset.
+  // acknowledge that the synchronizer shows, and no request rises while the ring is in reset.
   txgb_sync #(
     .WIDTH (1)
   ) u_core_reset_sync (
@@ -100,7 +101,27 @@
     .q     (core_reset_seen_n)
   );
 
-  assign handshake_rst_n = rst_n || core_reset_seen_n;
+  // The request is cleared without an acknowledge only while both resets are seen, and only if
+  // it rose no later than the edge on which the synchronizer sampled core_rst_n low, or the ring
+  // was in reset on that edge. The core then met the request first in its own reset and takes no
+  // copy from it. A younger request is kept, since core_rst_n may have released within the
+  // synchronizer's lag and the core may have taken it.
+  always_ff @(posedge clk) begin
+    cfg_req_recent <= !cfg_req && ack_sync_filled[0];
+  end
+
+  assign handshake_clear = !rst_n && !core_reset_seen_n && !cfg_req_recent;
+
+  // The core still acknowledges a request that was cleared once its clock runs, so after a clear
+  // only the core's own request for a copy starts a load. The core asks only after it has seen
+  // the request low.
+  always_ff @(posedge clk) begin
+    if (handshake_clear) begin
+      cfg_cleared <= 1'b1;
+    end else if (cfg_load) begin
+      cfg_cleared <= 1'b0;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -113,13 +134,17 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!handshake_rst_n) begin
+    if (!rst_n) begin
       cfg_loaded <= 1'b0;
+    end else begin
+      cfg_loaded <= cfg_load;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (handshake_clear) begin
       cfg_req <= 1'b0;
-    end else if (cfg_load) begin
-      cfg_loaded <= 1'b1;
-    end else if (cfg_loaded) begin
-      cfg_loaded <= 1'b0;
+    end else if (cfg_loaded && rst_n) begin
       cfg_req <= 1'b1;
     end else if (cfg_req && cfg_ack_sync) begin
       cfg_req <= 1'b0;
