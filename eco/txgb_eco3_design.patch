--- a/rtl/txgb.sv
+++ b/rtl/txgb.sv
@@ -327,9 +327,13 @@
   logic lane01_underrun_toggle;
   logic lane2_underrun_toggle;
 
+  // Lanes 0 and 1 drive their pins from the registers alone, since a gate on the way would take
+  // the few picoseconds left in their pin windows. They drive zeros from the first lane01_clk
+  // edge of their reset.
   txgb_lane_out #(
-    .WIDTH (WIDE_WORD_BITS),
-    .LANES (2)
+    .WIDTH            (WIDE_WORD_BITS),
+    .LANES            (2),
+    .RESET_GATES_PINS (1'b0)
   ) u_lane01_out (
     .clk             (lane01_clk),
     .rst_n           (lane01_reset_n),
@@ -338,15 +342,16 @@
     .fifo_clear      (lane01_clear),
     .fifo_word       ({fifo1_rd_word, fifo0_rd_word}),
     .fifo_written    ({fifo1_rd_written, fifo0_rd_written}),
-    .lane_data       ({lane1_data, lane0_data}),
+    .pin_data        ({lane1_data, lane0_data}),
     .fwd_clk         ({lane1_fwd_clk, lane0_fwd_clk}),
     .stopped         (lane01_stopped),
     .underrun_toggle (lane01_underrun_toggle)
   );
 
   txgb_lane_out #(
-    .WIDTH (NARROW_WORD_BITS),
-    .LANES (1)
+    .WIDTH            (NARROW_WORD_BITS),
+    .LANES            (1),
+    .RESET_GATES_PINS (1'b1)
   ) u_lane2_out (
     .clk             (lane2_clk),
     .rst_n           (lane2_reset_n),
@@ -355,7 +360,7 @@
     .fifo_clear      (lane2_clear),
     .fifo_word       (fifo2_rd_word),
     .fifo_written    (fifo2_rd_written),
-    .lane_data       (lane2_data),
+    .pin_data        (lane2_data),
     .fwd_clk         (lane2_fwd_clk),
     .stopped         (lane2_stopped),
     .underrun_toggle (lane2_underrun_toggle)
--- a/rtl/txgb_lane_out.sv
+++ b/rtl/txgb_lane_out.sv
@@ -1,7 +1,8 @@
 // Lane read control, output registers and forwarded clocks.
 module txgb_lane_out #(
   parameter int WIDTH = 80,
-  parameter int LANES = 2
+  parameter int LANES = 2,
+  parameter bit RESET_GATES_PINS = 1'b0
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
@@ -10,7 +11,7 @@
   output logic                   fifo_clear,
   input  logic [LANES*WIDTH-1:0] fifo_word,
   input  logic [LANES-1:0]       fifo_written,
-  output logic [LANES*WIDTH-1:0] lane_data,
+  output logic [LANES*WIDTH-1:0] pin_data,
   output logic [LANES-1:0]       fwd_clk,
   output logic                   stopped,
   output logic                   underrun_toggle
@@ -61,6 +62,8 @@
   end
 
   // OUTPUT REGISTERS
+  logic [LANES*WIDTH-1:0] lane_data;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_data <= '0;
@@ -69,6 +72,15 @@
     end
   end
 
+  // The registers clear only on a clock edge. A lane whose clock may stand in reset gates its
+  // pins with the reset, so that they are zero while it is asserted, and its release meets
+  // registers already cleared.
+  if (RESET_GATES_PINS) begin : g_reset_gate
+    assign pin_data = lane_data & {(LANES*WIDTH){rst_n}};
+  end else begin : g_register_pins
+    assign pin_data = lane_data;
+  end
+
   // FORWARDED CLOCKS
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     txgb_clock_driver u_fwd_clock_driver (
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
