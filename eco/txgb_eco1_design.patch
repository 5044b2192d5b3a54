diff -Nru a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -170,6 +170,13 @@
             expect(decoded != blocks, f"mode {three_lane} trial {trial}: flip not seen")
 
 
+# STATUS COUNTERS
+
+def check_credit_errors():
+    for drops, field in ((0, 0), (1, 1), (65534, 0xFFFE), (65535, 0xFFFF), (65536, 0xFFFF), (200000, 0xFFFF)):
+        expect(model.credit_errors(drops) == field, f"{drops} drops must read {field:04x}")
+
+
 # GOLDEN CASES
 
 def read_hex(path, digits):
@@ -271,6 +278,7 @@
     check("round trip two-lane", check_round_trip, 0, 150)
     check("round trip three-lane", check_round_trip, 1, 150)
     check("decoder rejects flips", check_decoder_rejects)
+    check("credit errors", check_credit_errors)
 
     summary = []
     for name in case_names(arguments.cases):
diff -Nru a/model/txgb_model.py b/model/txgb_model.py
--- a/model/txgb_model.py
+++ b/model/txgb_model.py
@@ -307,3 +307,12 @@
 
     return scramble(coded, seed)
 
+
+# STATUS COUNTERS
+
+CREDIT_ERROR_BITS = 16
+
+
+def credit_errors(drops):
+    """The credit_errors field after a number of drops since core_rst_n."""
+    return min(drops, mask(CREDIT_ERROR_BITS))
diff -Nru a/rtl/txgb_link.sv b/rtl/txgb_link.sv
--- a/rtl/txgb_link.sv
+++ b/rtl/txgb_link.sv
@@ -427,7 +427,8 @@
       if (count_frame) begin
         fec_frames <= fec_frames + 1'b1;
       end
-      if (credit_error) begin
+      // credit_errors stops at all ones until core_rst_n, so that a storm of drops never reads as few
+      if (credit_error && credit_errors != '1) begin
         credit_errors <= credit_errors + 1'b1;
       end
       if (restart_counted) begin
