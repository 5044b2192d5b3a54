diff -Nru a/tb/txgb_tb.sv b/tb/txgb_tb.sv
--- a/tb/txgb_tb.sv
+++ b/tb/txgb_tb.sv
@@ -45,6 +45,7 @@
   string   test_name = "workload";
   string   then_name = "";
   int      run_seed = 1;
+  realtime watchdog_ns = 100000;
   bit      setup_done = 1'b0;
 
   localparam int SENDER_OFF     = 0;
@@ -238,6 +239,8 @@
   int      first_credit_edge = -1; // core edge after the release that launched the first credit
   int      first_cycle_transfer = -1;  // index of the transfer on the first working edge
   int      core_edges_out = 0;     // core edges since core_rst_n rose
+  int      flood_taken = 0;        // transfers still to send that the buffer takes
+  int      flood_drops = 0;        // transfers still to send on a full buffer
 
   always @(negedge core_clk) begin
     if (!core_rst_n) begin
@@ -308,6 +311,14 @@
         pending_drop = next_is_drop;
         next_is_drop = 1'b0;
         credits--;
+      end else if (flood_taken > 0) begin
+        go = 1'b1;
+        flood_taken--;
+        credits--;
+      end else if (flood_drops > 0) begin
+        go = 1'b1;
+        pending_drop = 1'b1;
+        flood_drops--;
       end else if (credits > 0 && epoch_sent < send_limit) begin
         case (sender_mode)
           SENDER_BACKLOG: go = 1'b1;
@@ -574,6 +585,13 @@
       fail($sformatf("ring field %s reads %0d, expected %0d", name, seen, expected));
   endfunction
 
+  // credit_errors stops at all ones and holds there until core_rst_n
+  localparam int CREDIT_ERRORS_FULL = 16'hFFFF;
+
+  function automatic longint credit_errors_after(int drops);
+    return drops < CREDIT_ERRORS_FULL ? drops : CREDIT_ERRORS_FULL;
+  endfunction
+
   // Stops the link in order, reads the ring and compares every field with
   // what the lanes showed since the last core reset.
   task automatic finish_traffic();
@@ -602,7 +620,7 @@
     check_field("applied_three_lane", f.applied_three_lane, applied_three);
     check_field("applied_seed", f.applied_seed, applied_seed);
     check_field("data_blocks", f.data_blocks, epoch_sent);
-    check_field("credit_errors", f.credit_errors, epoch_drops);
+    check_field("credit_errors", f.credit_errors, credit_errors_after(epoch_drops));
     if (expect_underruns >= 0) check_field("lane_underruns", f.lane_underruns, expect_underruns);
     else check_field("lane_underruns", f.lane_underruns, cut_streams);
     if (credit_count != INGRESS_ENTRIES + f.data_blocks)
@@ -930,6 +948,134 @@
     finish_traffic();
   endtask
 
+  // SATURATION OF CREDIT_ERRORS
+  // Drop counts since core_rst_n at which the ring is read: one below all
+  // ones, at all ones, and past it.
+  localparam int SATURATION_READS [4] = '{65534, 65535, 65536, 65540};
+  localparam int LATE_DROPS = 3000;
+  localparam int DROPS_AFTER_RESET = 5;
+
+  // One transfer in every core cycle whatever the credits: first those that
+  // the buffer takes, then those sent on a full buffer.
+  task automatic flood(int taken, int drops);
+    flood_taken = taken;
+    flood_drops = drops;
+    wait (flood_taken == 0 && flood_drops == 0);
+    @(posedge core_clk);
+    #0.5;
+  endtask
+
+  // Valid once every credit owed has come back.
+  function automatic int free_entries();
+    return credit_count - epoch_sent;
+  endfunction
+
+  // A capture shows the last snapshot that arrived, so the counters must
+  // stand for a snapshot's age before it.
+  task automatic read_settled(output ring_fields_t f);
+    #(SNAPSHOT_AGE_NS);
+    ring_read(f);
+  endtask
+
+  // With the link off only credit_errors may move, and no credit comes back.
+  task automatic check_drops(ring_fields_t baseline, int credits_before);
+    ring_fields_t f;
+    read_settled(f);
+    note($sformatf("%0d drops since core_rst_n: credit_errors %04h", epoch_drops, f.credit_errors));
+    check_field($sformatf("credit_errors after %0d drops", epoch_drops), f.credit_errors,
+                credit_errors_after(epoch_drops));
+    check_field("data_blocks while transfers are dropped", f.data_blocks, baseline.data_blocks);
+    check_field("idle_blocks while transfers are dropped", f.idle_blocks, baseline.idle_blocks);
+    check_field("fec_frames while transfers are dropped", f.fec_frames, baseline.fec_frames);
+    check_field("lane_underruns while transfers are dropped", f.lane_underruns, baseline.lane_underruns);
+    check_field("applied_enable while transfers are dropped", f.applied_enable, 0);
+    if (credit_count != credits_before)
+      fail($sformatf("%0d credits came back while every transfer was dropped on a full buffer",
+                     credit_count - credits_before));
+  endtask
+
+  // A sender that ignores its credits fills the buffer with the link off and
+  // then sends in every core cycle, past the drop that takes credit_errors to
+  // all ones. The count must hold there through more drops, a ring reset and
+  // a drain, and count from zero again after core_rst_n.
+  task automatic test_saturate();
+    ring_fields_t baseline, f;
+    int credits_before;
+
+    // The drops alone take 65.5 us.
+    watchdog_ns += 150000;
+    sender_mode = SENDER_OFF;
+    read_settled(baseline);
+    check_field("credit_errors before the drops", baseline.credit_errors, credit_errors_after(epoch_drops));
+    if (credit_count != INGRESS_ENTRIES + epoch_sent)
+      fail($sformatf("%0d credits back for %0d transfers, the ingress buffer is not empty before the drops",
+                     credit_count, epoch_sent));
+    credits_before = credit_count;
+
+    // DROPS ACROSS ALL ONES
+    note($sformatf("%0d transfers fill the buffer, then one is dropped in every core cycle", free_entries()));
+    foreach (SATURATION_READS[i]) begin
+      flood(i == 0 ? free_entries() : 0, SATURATION_READS[i] - epoch_drops);
+      check_drops(baseline, credits_before);
+    end
+    flood(0, LATE_DROPS);
+    check_drops(baseline, credits_before);
+
+    // RING RESET
+    // Only the ring's copy clears, and the next snapshot carries the count.
+    note("ring_rst_n asserted with credit_errors at all ones");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_reset_release();
+    ring_config = config_bits(1'b0, 1'b1, RESET_SEED);
+    check_drops(baseline, credits_before);
+
+    // DRAIN
+    // The transfers held through the drops go out intact.
+    configure(1'b1, 1'b1, random_seed());
+    wait_link_up(1000, "with credit_errors at all ones");
+    finish_traffic();
+
+    // CORE RESET
+    // The buffer is full and the count at all ones when core_rst_n falls.
+    // Transfers in reset and on the first two edges after it are ignored,
+    // and the one on the first working edge is taken.
+    flood(free_entries(), 8);
+    note("core_rst_n asserted with a full buffer and credit_errors at all ones");
+    send_in_reset = 1'b1;
+    first_cycle_transfer = -1;
+    assert_core_reset();
+    repeat (rng_range(4, 12)) @(posedge core_clk);
+    release_core_reset(1'b1);
+    read_settled(f);
+    note($sformatf("after core_rst_n: credit_errors %04h, data_blocks %0d, %0d credits returned",
+                   f.credit_errors, f.data_blocks, credit_count));
+    check_field("credit_errors after core_rst_n", f.credit_errors, 0);
+    check_field("data_blocks after core_rst_n", f.data_blocks, 0);
+    check_field("idle_blocks after core_rst_n", f.idle_blocks, 0);
+    check_field("fec_frames after core_rst_n", f.fec_frames, 0);
+    check_field("lane_underruns after core_rst_n", f.lane_underruns, 0);
+    check_field("applied_enable after core_rst_n", f.applied_enable, 0);
+    check_field("applied_three_lane after core_rst_n", f.applied_three_lane, 1);
+    check_field("applied_seed after core_rst_n", f.applied_seed, RESET_SEED);
+    if (first_cycle_transfer < 0) fail("no transfer went out on the first working core edge");
+    if (credit_count != INGRESS_ENTRIES)
+      fail($sformatf("%0d credits returned after core_rst_n with the link off, expected 256", credit_count));
+
+    // COUNT FROM ZERO
+    credits_before = credit_count;
+    flood(free_entries(), DROPS_AFTER_RESET);
+    check_drops(f, credits_before);
+    configure(1'b1, 1'b1, random_seed());
+    wait_link_up(1000, "after the core reset");
+    finish_traffic();
+    if (first_cycle_transfer >= 0 && first_cycle_transfer < sb.xfer_fate.size()
+        && sb.xfer_fate[first_cycle_transfer] != 1)
+      fail($sformatf("transfer %0d, on core edge %0d after core_rst_n rose, was not taken",
+                     first_cycle_transfer, WORKING_EDGE));
+  endtask
+
   // Lane word with the first bit of each transfer, against its arrival.
   // Each call gives both lane clocks a new phase against core_clk and
   // records it for the mode.
@@ -2076,8 +2222,6 @@
   endtask
 
   // RUN CONTROL
-  realtime watchdog_ns = 100000;
-
   initial begin : main
     real period;
     $timeformat(-9, 3, " ns", 12);
@@ -2125,6 +2269,7 @@
       "workload": test_workload();
       "two_lane": test_two_lane();
       "credit":   test_credit();
+      "saturate": test_saturate();
       "latency":  test_latency();
       "resets":   test_resets();
       "modes":    test_modes();
@@ -2144,14 +2289,16 @@
       case (then_name)
         "handshake": test_handshake();
         "drift":    test_drift();
+        "saturate": test_saturate();
         default:    fail($sformatf("no test named %s to follow", then_name));
       endcase
     end
     finish_run();
   end
 
+  // A test can move the deadline on while it runs.
   initial begin : watchdog
-    #(watchdog_ns);
+    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
     $display("BENCH FAIL: watchdog at %0t in test %s", $realtime, test_name);
     $finish;
   end
