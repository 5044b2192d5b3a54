diff -Nru a/tb/txgb_tb.sv b/tb/txgb_tb.sv
--- a/tb/txgb_tb.sv
+++ b/tb/txgb_tb.sv
@@ -467,12 +467,62 @@
     end
   end
 
+  // LANES IN RESET
+  // Lane 2 drives zeros from the fall of its reset port on, and lanes 0 and 1
+  // from the first lane01_clk edge of their reset, whether the clock runs
+  // after that or not. The pins are checked just after every change and on a
+  // timer, because a lane whose clock stands gives the monitors above no
+  // edge. Ports that only start low have not fallen, and the monitors cover
+  // their first edges.
+  localparam realtime RESET_PIN_SETTLE_NS = 0.01;
+  localparam realtime RESET_PIN_TIMER_NS = 1.0;
+  localparam int      RESET_PIN_REPORTS = 3;       // in each reset
+
+  realtime lane_reset_fall [2] = '{default: -1.0};  // lanes 0 and 1, lane 2
+  int      reset_pin_faults [2] = '{default: 0};
+
+  function automatic void reset_fell(int group);
+    lane_reset_fall[group] = $realtime;
+    reset_pin_faults[group] = 0;
+  endfunction
+
+  always @(negedge lane01_rst_n) reset_fell(0);
+  always @(negedge lane2_rst_n) reset_fell(1);
+
+  function automatic void check_reset_pins();
+    if (lane_reset_fall[0] >= 0.0 && lane01_rst_n === 1'b0 && reset_edges[RESET_LANE01] >= 1
+        && {lane0_data, lane1_data} !== '0) begin
+      if (reset_pin_faults[0] < RESET_PIN_REPORTS)
+        fail($sformatf("lanes 0 and 1 drive %h %h at %0t, %0d lane01_clk edges into the reset from %0t",
+                       lane0_data, lane1_data, $realtime, reset_edges[RESET_LANE01], lane_reset_fall[0]));
+      reset_pin_faults[0]++;
+    end
+    if (lane_reset_fall[1] >= 0.0 && lane2_rst_n === 1'b0 && lane2_data !== '0) begin
+      if (reset_pin_faults[1] < RESET_PIN_REPORTS)
+        fail($sformatf("lane 2 drives %h at %0t, with lane2_rst_n asserted since %0t",
+                       lane2_data, $realtime, lane_reset_fall[1]));
+      reset_pin_faults[1]++;
+    end
+  endfunction
+
+  always @(lane01_rst_n or lane2_rst_n or lane0_data or lane1_data or lane2_data) begin
+    #(RESET_PIN_SETTLE_NS);
+    check_reset_pins();
+  end
+
+  initial forever begin
+    #(RESET_PIN_TIMER_NS);
+    check_reset_pins();
+  end
+
   // LAUNCH TIMING
   // These assertions are the proof of the lane data multicycle in the func
   // constraints, LANE DATA. Every forwarded clock edge must come in the time
   // step of its lane clock edge, and a word may change only in the time step
-  // of a rising edge of its own forwarded clock. The events of one step come
-  // in any order, so a step is judged when the lane's next event arrives.
+  // of a rising edge of its own forwarded clock, or to zero while the lane's
+  // reset port is low. The events of one step come in any order, so a step is
+  // judged when the lane's next event arrives. Time zero only settles the
+  // initial values and is not judged.
   realtime     step_time [3];
   bit          step_seen [3];
   logic        clock_level [3];
@@ -483,13 +533,15 @@
   int          fwd_rises [3];
   int          fwd_falls [3];
   bit          word_moved [3];
+  bit          moved_in_reset [3];
 
   function automatic string lane_clock_name(int lane);
     return lane == 2 ? "lane2_clk" : "lane01_clk";
   endfunction
 
   function automatic void judge_lane_step(int lane);
-    launch_on_fwd_rise: assert (!word_moved[lane] || fwd_rises[lane] > 0)
+    launch_on_fwd_rise: assert (!word_moved[lane] || fwd_rises[lane] > 0 || step_time[lane] == 0.0
+                                || (moved_in_reset[lane] && word_level[lane] === '0))
       else fail($sformatf("lane %0d: lane%0d_data changed at %0t without a rising edge of lane%0d_fwd_clk",
                           lane, lane, step_time[lane], lane));
     fwd_follows_clock: assert (fwd_rises[lane] == clock_rises[lane] && fwd_falls[lane] == clock_falls[lane])
@@ -501,6 +553,7 @@
     fwd_rises[lane] = 0;
     fwd_falls[lane] = 0;
     word_moved[lane] = 1'b0;
+    moved_in_reset[lane] = 1'b0;
   endfunction
 
   // Only changes between known levels count as edges.
@@ -529,6 +582,7 @@
     end
     if (word !== word_level[lane]) begin
       word_moved[lane] = 1'b1;
+      if ((lane == 2 ? lane2_rst_n : lane01_rst_n) === 1'b0) moved_in_reset[lane] = 1'b1;
       word_level[lane] = word;
     end
   endfunction
@@ -2221,6 +2275,209 @@
     report_phases("drift two-lane", "lane2_clk", lane2_phases[1]);
   endtask
 
+  // LANE CLOCKS STOPPED IN RESET
+  // Power-up in two-lane operation with lane2_clk gated throughout, so lane 2
+  // never leaves reset and its output registers never see an edge. lane01_clk
+  // starts well after its reset, and later stops after one to three edges in
+  // a reset of lanes 0 and 1, which must then hold zeros while it stands.
+  task automatic test_lane2_gated();
+    realtime t;
+    int edges;
+
+    // POWER-UP
+    // The reset ports start high, so that they fall at 100 ps in every
+    // simulator, in two states and in a netlist from a random start as well.
+    lane01_enable = 1'b0;
+    lane2_enable = 1'b0;
+    {core_rst_n, lane01_rst_n, lane2_rst_n, ring_rst_n} = '1;
+    #0.1;
+    {core_rst_n, lane01_rst_n, lane2_rst_n, ring_rst_n} = '0;
+    sb.core_reset(0.0);
+    monitor2_on = 1'b1;
+    #(20 + rng_real() * 20);
+    note("lane01_clk starts");
+    lane01_enable = 1'b1;
+    #(10 + rng_real() * 10);
+    release_core_reset(1'b0);
+    #(5 + rng_real() * 10);
+    lane01_rst_n = 1'b1;
+    monitor01_on = 1'b1;
+    #(5 + rng_real() * 10);
+    ring_rst_n = 1'b1;
+    note("core_rst_n, lane01_rst_n and ring_rst_n released, lane2_clk gated");
+    #100;
+
+    // TWO-LANE TRAFFIC
+    start_traffic(1'b0, random_seed(), SENDER_RANDOM, 0.5, 1000000);
+    #(1500 + rng_real() * 500);
+
+    // LANES 0 AND 1 STOPPED IN RESET
+    wait_link_up(10, "before lanes 0 and 1 are stopped");
+    @(negedge lane01_clk);
+    #(rng_real() * 0.8);
+    lane01_rst_n = 1'b0;
+    sb.restart_cause($realtime);
+    t = $realtime;
+    edges = rng_range(1, 3);
+    repeat (edges) @(posedge lane01_clk);
+    lane01_enable = 1'b0;
+    note($sformatf("lane01_clk stopped after %0d edges in lane01_rst_n", edges));
+    #(100 + rng_real() * 100);
+    lane01_enable = 1'b1;
+    #(10 + rng_real() * 10);
+    expect_no_start(t, $realtime, "lanes 0 and 1 are in reset");
+    lane01_rst_n = 1'b1;
+    wait_link_up(2000, "after lanes 0 and 1 were stopped in reset");
+    #(1000 + rng_real() * 500);
+    finish_traffic();
+  endtask
+
+  // PHY B leaves three-lane operation: lane2_rst_n falls on the last lane2_clk
+  // edge before the clock stops, so lane 2's output registers keep the word of
+  // that edge. The pins must go to zero at once and stay there through the
+  // two-lane link that follows.
+  task automatic test_lane2_stop();
+    realtime t;
+    start_traffic(1'b1, random_seed(), SENDER_RANDOM, 0.5, 1000000);
+    #(500 + rng_real() * 300);
+    @(negedge lane2_fwd_clk);
+    if (lane2_data == '0) fail("lane 2 drives zeros in a three-lane link before its reset");
+    @(posedge lane2_clk);
+    lane2_rst_n = 1'b0;
+    lane2_enable = 1'b0;
+    sb.restart_cause($realtime);
+    t = $realtime;
+    note("lane2_rst_n asserted on the last lane2_clk edge before the clock stops");
+    wait_link_down(200, "after lane 2 was reset in three-lane operation");
+    #300;
+    expect_no_start(t, $realtime, "lane 2 is in reset in three-lane operation");
+
+    // two-lane operation with lane 2 still stopped
+    configure(1'b0, 1'b1, applied_seed);
+    configure(1'b1, 1'b0, random_seed());
+    wait_link_up(1000, "fresh two-lane start with lane 2 stopped");
+    #(1500 + rng_real() * 500);
+    finish_traffic();
+  endtask
+
+  // RING RESET INSIDE A CONFIGURATION HANDSHAKE
+  // Ring edge U updates the configuration with link_enable set. The ring raises
+  // its request on edge U+2 and the core acknowledges about 3 ns later, then
+  // core_clk stops before edge U+4.5, so the core never sees the request fall
+  // on edge U+5 and its acknowledge stays high. A ring reset follows, and the
+  // ring's first working edge after it updates the configuration with the
+  // shift register's reset value. That update must reach the core once
+  // core_clk runs, although the ring's acknowledge synchronizer restarts from
+  // zero while the acknowledge is still high. Lanes 0 and 1 stay in reset, so
+  // the core's copy shows in applied_enable and a wrong copy cannot start a
+  // link before it is read.
+  localparam int  RING_RESET_ROUNDS = 6;
+  localparam real CORE_STOP_WINDOW_NS = 14.0;    // from 0.5 ns after edge U+3, last core edge before U+4.5
+
+  longint ring_edges = 0;
+
+  always @(posedge ring_clk) ring_edges++;
+
+  function automatic string mode_name(bit three_lane);
+    return three_lane ? "three-lane" : "two-lane";
+  endfunction
+
+  task automatic test_ring_reset_update();
+    ring_fields_t f;
+    ring_t bits, out;
+    longint update_edge, release_edge;
+    realtime t;
+    lane01_rst_n = 1'b0;
+    sb.restart_cause($realtime);
+    #100;
+
+    for (int round = 0; round < RING_RESET_ROUNDS; round++) begin
+      bit three_lane;
+      seed_t seed;
+      int held_edges;
+      real stop_after, restart_after;
+
+      // The simulators order the calls within one expression differently, so
+      // each draw has a statement of its own.
+      three_lane = rng_chance(0.5);
+      seed = random_seed();
+      held_edges = rng_range(1, 3);
+      stop_after = 0.5 + (round + rng_real()) * CORE_STOP_WINDOW_NS / RING_RESET_ROUNDS;
+      restart_after = rng_range(100, 299);
+      restart_after += 0.25 * (round % 4) + rng_real() * 0.25;
+
+      // UPDATE ON EDGE U
+      bits = random_ring();
+      bits[24:0] = config_bits(1'b1, three_lane, seed);
+      ring_access(bits, 1'b0, 1'b0, out);
+      @(negedge ring_clk);
+      ring_update = 1'b1;
+      update_edge = ring_edges + 1;
+      wait (ring_edges >= update_edge);
+      ring_config = bits[24:0];
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+
+      // CORE CLOCK STOPPED WITH THE ACKNOWLEDGE HIGH
+      wait (ring_edges >= update_edge + 3);
+      #(stop_after);
+      core_enable = 1'b0;
+
+      // RING RESET AFTER EDGE U+5
+      wait (ring_edges >= update_edge + 5);
+      #(0.5 + rng_real() * 9.0);
+      ring_rst_n = 1'b0;
+      release_edge = ring_edges + held_edges;
+      wait (ring_edges >= release_edge);
+      #(ring_half / 2.0);
+      ring_rst_n = 1'b1;
+
+      // UPDATE ON THE THIRD EDGE AFTER THE RELEASE
+      wait (ring_edges >= release_edge + 2);
+      @(negedge ring_clk);
+      ring_update = 1'b1;
+      wait (ring_edges >= release_edge + 3);
+      t = $realtime;
+      ring_config = config_bits(1'b0, 1'b1, RESET_SEED);
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+
+      // CORE CLOCK BACK AND THE RING READ
+      wait_until(t + restart_after);
+      core_enable = 1'b1;
+      @(posedge core_clk);
+      @(posedge ring_clk);
+      note($sformatf("round %0d: %s seed %06h, core_clk stopped %0.3f ns after edge U+3, ring_rst_n low over %0d edges, core_clk back %0.3f ns after the update with its edges %0.3f ns before ring_clk's",
+                     round, mode_name(three_lane), seed, stop_after, held_edges, restart_after,
+                     core_offset()));
+      #2000;
+      ring_read(f);
+      check_field($sformatf("applied_enable in round %0d after the update following ring_rst_n", round),
+                  f.applied_enable, 0);
+      check_field($sformatf("link_enable in round %0d after the update following ring_rst_n", round),
+                  f.link_enable, 0);
+      check_field($sformatf("three_lane in round %0d after the update following ring_rst_n", round),
+                  f.three_lane, 1);
+      check_field($sformatf("seed in round %0d after the update following ring_rst_n", round),
+                  f.seed, RESET_SEED);
+
+      // LANES 0 AND 1 OUT OF RESET
+      t = $realtime;
+      lane01_rst_n = 1'b1;
+      #1000;
+      expect_no_start(t, $realtime, "the last configuration written has link_enable clear");
+      if (lane0_zero_run == 0)
+        fail($sformatf("a link runs after round %0d, although the last update cleared link_enable", round));
+      lane01_rst_n = 1'b0;
+      sb.restart_cause($realtime);
+      #100;
+    end
+
+    lane01_rst_n = 1'b1;
+    #200;
+    finish_traffic();
+  endtask
+
   // RUN CONTROL
   initial begin : main
     real period;
@@ -2246,6 +2503,12 @@
       finish_run();
     end
 
+    // lane 2 gated from power-up, with resets of its own
+    if (test_name == "lane2_gated") begin
+      test_lane2_gated();
+      finish_run();
+    end
+
     // resets: ring first so that the core fetches a settled configuration
     sb.core_reset(0.0);
     #(30 + rng_real() * 20);
@@ -2279,6 +2542,8 @@
       "fill":     test_fill();
       "handshake": test_handshake();
       "drift":    test_drift();
+      "lane2_stop": test_lane2_stop();
+      "ring_reset_update": test_ring_reset_update();
       default:    fail($sformatf("no test named %s", test_name));
     endcase
 
@@ -2290,6 +2555,9 @@
         "handshake": test_handshake();
         "drift":    test_drift();
         "saturate": test_saturate();
+        "resets":   test_resets();
+        "modes":    test_modes();
+        "lane2_stop": test_lane2_stop();
         default:    fail($sformatf("no test named %s to follow", then_name));
       endcase
     end
diff -Nru a/tb/txgb_xprop_tb.sv b/tb/txgb_xprop_tb.sv
--- a/tb/txgb_xprop_tb.sv
+++ b/tb/txgb_xprop_tb.sv
@@ -61,11 +61,27 @@
     .scan_out      (scan_out)
   );
 
+  // MODES
+  // With +lane2_gated, lane2_clk never toggles and lane2_rst_n, unknown at
+  // first, falls at 100 ps and stays low, in two-lane operation.
+  localparam realtime LANE2_ASSERT_NS = 0.1;
+  localparam realtime LANE2_TIMER_NS = 0.8;
+  bit lane2_gated;
+
+  initial begin
+    lane2_gated = $test$plusargs("lane2_gated");
+    if (lane2_gated) begin
+      lane2_rst_n = 1'bx;
+      #(LANE2_ASSERT_NS);
+      lane2_rst_n = 1'b0;
+    end
+  end
+
   // CLOCKS
   // Every clock runs from time zero, at odd phases to one another.
   initial #0.13 forever #0.5 core_clk = ~core_clk;
   initial #0.41 forever #1.0 lane01_clk = ~lane01_clk;
-  initial #0.77 forever #0.8 lane2_clk = ~lane2_clk;
+  initial if (!$test$plusargs("lane2_gated")) #0.77 forever #0.8 lane2_clk = ~lane2_clk;
   initial #1.9 forever #5.0 ring_clk = ~ring_clk;
 
   // OUTPUT MONITORS
@@ -115,6 +131,21 @@
   always @(negedge lane2_clk)
     if (lane2_data !== '0 && !$isunknown(lane2_data)) lane_words[2]++;
 
+  // Lane 2 without a clock is watched on a timer from its reset's fall, and
+  // every sample must be known and zero.
+  initial begin
+    #(LANE2_ASSERT_NS + 0.05);
+    if (lane2_gated) begin
+      edges[LANE2] = RESET_EDGES;
+      armed_at[LANE2] = $realtime;
+      forever begin
+        sample(LANE2, $isunknown({lane2_data, lane2_fwd_clk}), "lane2_data or lane2_fwd_clk");
+        if (lane2_data !== '0 && !$isunknown(lane2_data)) lane_words[2]++;
+        #(LANE2_TIMER_NS);
+      end
+    end
+  end
+
   // TRANSPORT SENDER
   // One transfer for each credit returned, with a counting payload.
   int credits = 0;
@@ -194,12 +225,12 @@
     #300.29;
     core_rst_n = 1'b1;
     #3.1 lane01_rst_n = 1'b1;
-    #2.3 lane2_rst_n = 1'b1;
+    #2.3 if (!lane2_gated) lane2_rst_n = 1'b1;
     #7.7 ring_rst_n = 1'b1;
     #200;
 
-    // three-lane traffic
-    ring_write({23'h2B_C3D1, 1'b1, 1'b1});
+    // three-lane traffic, or two-lane with lane 2 gated
+    ring_write({23'h2B_C3D1, !lane2_gated, 1'b1});
     #600;
     sending = 1'b1;
     #1500;
@@ -208,7 +239,8 @@
     // each domain's reset alone, with traffic running
     pulse_reset(LANE01, 20.0);
     #800;
-    pulse_reset(LANE2, 20.0);
+    if (lane2_gated) #20.37;
+    else pulse_reset(LANE2, 20.0);
     #800;
     pulse_reset(RING, 60.0);
     #400;
@@ -231,7 +263,17 @@
       $display("XPROP FAIL the outputs were known before any reset acted");
       failed++;
     end
-    if (sent == 0 || lane_words[0] == 0 || lane_words[1] == 0 || lane_words[2] == 0) begin
+    if (lane2_gated) begin
+      $display("XPROP mode: lane2_gated");
+      if (sent == 0 || lane_words[0] == 0 || lane_words[1] == 0) begin
+        $display("XPROP FAIL the traffic phase did not reach lanes 0 and 1");
+        failed++;
+      end
+      if (lane_words[2] != 0) begin
+        $display("XPROP FAIL lane 2 drove nonzero words with its clock gated and its reset asserted");
+        failed++;
+      end
+    end else if (sent == 0 || lane_words[0] == 0 || lane_words[1] == 0 || lane_words[2] == 0) begin
       $display("XPROP FAIL the traffic phase did not reach every lane");
       failed++;
     end
