diff -ru a/rtl/txgb_link.sv b/rtl/txgb_link.sv
--- a/rtl/txgb_link.sv
+++ b/rtl/txgb_link.sv
@@ -441,7 +441,10 @@
   // The snapshot is loaded one cycle before the request rises and held until the acknowledge
   // has fallen again, so the ring samples it without a synchronizer. After a core reset the
   // ring may still sample a request that the reset cut short, so the snapshot holds through
-  // the reset and the first load waits for the reset wait to end.
+  // the reset. The first load waits for the reset wait and for the end of a configuration copy
+  // whose request rose after the reset, since a request already high then is acknowledged
+  // without a copy. The ring ends such a copy at least one ring edge after the last edge on
+  // which it can sample a cut status request, however slow ring_clk runs.
   logic status_open;
   logic sts_loaded;
   logic sts_load;
@@ -451,7 +454,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_open <= 1'b0;
-    end else if (wait_done) begin
+    end else if (wait_done && config_valid && !cfg_ack) begin
       status_open <= 1'b1;
     end
   end
