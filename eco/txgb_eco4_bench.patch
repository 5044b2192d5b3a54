--- a/tb/txgb_tb.sv
+++ b/tb/txgb_tb.sv
@@ -2478,6 +2478,443 @@
     finish_traffic();
   endtask
 
+  // RING RESET WITH THE REQUEST IN THE CORE'S SYNCHRONIZER
+  // Each round updates the configuration to B on ring edge U, and core_clk
+  // stops right after its first edge behind edge U+2, so the request has
+  // reached only the first stage of the core's synchronizer. ring_rst_n is
+  // pulsed after edge U+3. The acknowledge that the core gives once core_clk
+  // runs again must end that request, and must never be taken as the answer
+  // to the request of a later update. Lanes 0 and 1 stay in reset, so the
+  // core's copy shows in applied_enable alone.
+  localparam int  CUT_REQUEST_ROUNDS = 32;
+  localparam int  CORE_PHASE_SETS = 8;
+  localparam real RING_EDGE_CLEARANCE_NS = 0.05;
+  localparam real CUT_ROUND_NS = 15000.0;         // watchdog allowance per round
+
+  // After ring_rst_n the acknowledge synchronizer samples on the third and
+  // fourth edges, so an update on the third edge loads on the fifth at the
+  // earliest. Both count from edge R, the last with ring_rst_n low.
+  localparam int  FIRST_LOAD_EDGE = 5;
+
+  // Keeps a core edge placed at this offset from a ring_clk edge out of the
+  // time step of every ring_clk edge, where the order of the two is the
+  // simulator's choice.
+  function automatic real clear_of_ring_edges(real offset);
+    real period = 2.0 * ring_half;
+    real into = offset - period * $floor(offset / period);
+    if (into < RING_EDGE_CLEARANCE_NS) return offset + RING_EDGE_CLEARANCE_NS;
+    if (into > period - RING_EDGE_CLEARANCE_NS) return offset - RING_EDGE_CLEARANCE_NS;
+    return offset;
+  endfunction
+
+  function automatic void check_round_field(int round, string draws, string name, longint seen,
+                                           longint expected);
+    if (seen != expected)
+      fail($sformatf("round %0d: ring field %s reads 'h%0h, expected 'h%0h, with %s", round, name, seen,
+                     expected, draws));
+  endfunction
+
+  // Stops core_clk and starts it again with its rising edges lag ns after
+  // those of ring_clk.
+  task automatic align_core_clk(real lag);
+    core_enable = 1'b0;
+    #(4.0 * core_half);
+    @(posedge ring_clk);
+    #(lag + core_half);
+    core_enable = 1'b1;
+  endtask
+
+  // Gives exactly count rising edges of core_clk, the first half a period
+  // after the call, with the clock stopped before and after.
+  task automatic core_clk_edges(int count);
+    core_enable = 1'b1;
+    repeat (count) @(posedge core_clk);
+    core_enable = 1'b0;
+  endtask
+
+  // Clears link_enable in the core's copy, writes B on edge U, stops core_clk
+  // behind edge U+2 and pulses ring_rst_n after edge U+3. Returns just after
+  // ring_rst_n rises, with the last edge in reset and its time.
+  task automatic cut_request(input int round, input bit enable, output longint release_edge,
+                             output realtime release_time, output string draws);
+    ring_fields_t prior;
+    ring_t bits, out;
+    bit three_lane, clear_three_lane;
+    seed_t seed, clear_seed;
+    real lag, reset_after;
+    int held_edges;
+    longint update_edge;
+    realtime t, stopped, asserted;
+
+    lag = RING_EDGE_CLEARANCE_NS
+          + ((round % CORE_PHASE_SETS) + rng_real()) * (2.0 * core_half - 2.0 * RING_EDGE_CLEARANCE_NS)
+          / CORE_PHASE_SETS;
+    clear_three_lane = rng_chance(0.5);
+    clear_seed = random_seed();
+    three_lane = rng_chance(0.5);
+    seed = random_seed();
+    reset_after = 0.5 + rng_real() * 9.0;
+    held_edges = rng_range(1, 3);
+    draws = $sformatf("core_clk %0.3f ns behind ring_clk, B %s seed %06h link_enable %0d",
+                      lag, mode_name(three_lane), seed, enable);
+
+    // CORE COPY WITH LINK_ENABLE CLEAR
+    align_core_clk(lag);
+    ring_write(1'b0, clear_three_lane, clear_seed, prior);
+    #300;
+
+    // UPDATE B ON EDGE U
+    bits = random_ring();
+    bits[24:0] = config_bits(enable, three_lane, seed);
+    ring_access(bits, 1'b1, 1'b0, out);
+    prior = ring_fields_t'(out);
+    check_round_field(round, draws, "applied_enable before B", prior.applied_enable, 0);
+    check_round_field(round, draws, "link_enable before B", prior.link_enable, 0);
+    @(negedge ring_clk);
+    ring_update = 1'b1;
+    update_edge = ring_edges + 1;
+    wait (ring_edges >= update_edge);
+    ring_config = bits[24:0];
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+
+    // CORE CLOCK STOPPED BEHIND EDGE U+2
+    wait (ring_edges >= update_edge + 2);
+    t = $realtime;
+    @(posedge core_clk);
+    core_enable = 1'b0;
+    stopped = $realtime - t;
+
+    // RING RESET AFTER EDGE U+3
+    wait (ring_edges >= update_edge + 3);
+    t = $realtime;
+    #(reset_after);
+    ring_rst_n = 1'b0;
+    asserted = $realtime - t;
+    release_edge = ring_edges + held_edges;
+    wait (ring_edges >= release_edge);
+    release_time = $realtime;
+    #(ring_half / 2.0);
+    ring_rst_n = 1'b1;
+    draws = $sformatf("%s, core_clk stopped %0.3f ns after edge U+2, ring_rst_n low %0.3f ns after edge U+3 up to edge R = U+%0d",
+                      draws, stopped, asserted, release_edge - update_edge);
+  endtask
+
+  // Round by round: the core takes B from the cut request while W, written
+  // after the ring reset, is updated on edge V. The core must end with W.
+  task automatic test_ring_reset_late_ack();
+    ring_fields_t f;
+    ring_t bits, out;
+    string draws;
+    int last_round = CUT_REQUEST_ROUNDS - 1;
+    lane01_rst_n = 1'b0;
+    sb.restart_cause($realtime);
+    watchdog_ns += CUT_REQUEST_ROUNDS * CUT_ROUND_NS;
+    #100;
+
+    for (int round = 0; round < CUT_REQUEST_ROUNDS; round++) begin
+      bit three_lane;
+      seed_t seed;
+      real gap, second_edge, restart_after;
+      longint release_edge, update_edge;
+      realtime release_time, planned_update, update_time, second_time;
+
+      three_lane = rng_chance(0.5);
+      seed = random_seed();
+      gap = 1000.0 + rng_real() * 3000.0;
+      second_edge = -2.0 * ring_half + (round + rng_real()) * 4.0 * ring_half / CUT_REQUEST_ROUNDS;
+      second_edge = clear_of_ring_edges(second_edge);
+      restart_after = 30.0 + rng_real() * 200.0;
+
+      cut_request(round, 1'b0, release_edge, release_time, draws);
+
+      // UPDATE W ON EDGE V, CORE EDGES AROUND IT
+      // The core's two edges may come before edge V, so V is fixed as the
+      // second rising edge after the access ends.
+      #(gap);
+      bits = random_ring();
+      bits[24:0] = config_bits(1'b1, three_lane, seed);
+      ring_access(bits, 1'b1, 1'b0, out);
+      planned_update = $realtime + 3.0 * ring_half;
+      fork
+        begin
+          @(negedge ring_clk);
+          ring_update = 1'b1;
+          update_edge = ring_edges + 1;
+          wait (ring_edges >= update_edge);
+          update_time = $realtime;
+          ring_config = bits[24:0];
+          @(negedge ring_clk);
+          ring_update = 1'b0;
+        end
+        begin
+          wait_until(planned_update + second_edge - 3.0 * core_half);
+          core_clk_edges(2);
+          second_time = $realtime;
+        end
+      join
+
+      // CORE CLOCK BACK AND THE RING READ
+      wait_until(second_time + restart_after);
+      core_enable = 1'b1;
+      draws = $sformatf("%s, W %s seed %06h written %0.1f ns after the release, second core_clk edge %0.3f ns %s edge V, core_clk back %0.3f ns after it",
+                        draws, mode_name(three_lane), seed, gap,
+                        second_time < update_time ? update_time - second_time : second_time - update_time,
+                        second_time < update_time ? "before" : "after", restart_after);
+      note($sformatf("round %0d: %s", round, draws));
+      #1000;
+      ring_read(f);
+      check_round_field(round, draws, "applied_enable", f.applied_enable, 1);
+      check_round_field(round, draws, "link_enable", f.link_enable, 1);
+      check_round_field(round, draws, "three_lane", f.three_lane, three_lane);
+      check_round_field(round, draws, "seed", f.seed, seed);
+      check_round_field(round, draws, "applied_three_lane", f.applied_three_lane, applied_three);
+      check_round_field(round, draws, "applied_seed", f.applied_seed, applied_seed);
+    end
+
+    // LANES 0 AND 1 OUT OF RESET
+    // The last W has link_enable set, so the link starts with its mode and seed.
+    sb.fresh_config($realtime, ring_config[1], ring_config[24:2]);
+    applied_three = ring_config[1];
+    applied_seed = ring_config[24:2];
+    link_was_enabled = 1'b1;
+    lane01_rst_n = 1'b1;
+    wait_link_up(2000, $sformatf("lanes 0 and 1 out of reset after round %0d, with %s", last_round, draws));
+    #300;
+    ring_read(f);
+    check_round_field(last_round, draws, "applied_enable with the link running", f.applied_enable, 1);
+    check_round_field(last_round, draws, "applied_three_lane with the link running", f.applied_three_lane,
+                      applied_three);
+    check_round_field(last_round, draws, "applied_seed with the link running", f.applied_seed, applied_seed);
+    finish_traffic();
+  endtask
+
+  // Round by round: B has link_enable set, and the ring's first working edge
+  // after the reset updates the configuration with the shift register's reset
+  // value. The core takes B from the cut request in the 2.5 ring cycles before
+  // the ring's load of that update, and must end with the reset value.
+  task automatic test_ring_reset_first_update();
+    ring_fields_t f;
+    string draws;
+    realtime t;
+    int last_round = CUT_REQUEST_ROUNDS - 1;
+    lane01_rst_n = 1'b0;
+    sb.restart_cause($realtime);
+    watchdog_ns += CUT_REQUEST_ROUNDS * CUT_ROUND_NS;
+    #100;
+
+    for (int round = 0; round < CUT_REQUEST_ROUNDS; round++) begin
+      real second_edge, restart_after;
+      longint release_edge;
+      realtime release_time, load_time, second_time;
+
+      second_edge = -(round + rng_real()) * 5.0 * ring_half / CUT_REQUEST_ROUNDS;
+      second_edge = clear_of_ring_edges(second_edge);
+      restart_after = 30.0 + rng_real() * 200.0;
+
+      cut_request(round, 1'b1, release_edge, release_time, draws);
+      load_time = release_time + FIRST_LOAD_EDGE * 2.0 * ring_half;
+
+      // UPDATE ON THE THIRD EDGE AFTER THE RELEASE, CORE EDGES BEFORE THE LOAD
+      fork
+        begin
+          wait (ring_edges >= release_edge + 2);
+          @(negedge ring_clk);
+          ring_update = 1'b1;
+          wait (ring_edges >= release_edge + 3);
+          ring_config = config_bits(1'b0, 1'b1, RESET_SEED);
+          @(negedge ring_clk);
+          ring_update = 1'b0;
+        end
+        begin
+          wait_until(load_time + second_edge - 3.0 * core_half);
+          core_clk_edges(2);
+          second_time = $realtime;
+        end
+      join
+
+      // CORE CLOCK BACK AND THE RING READ
+      wait_until(second_time + restart_after);
+      core_enable = 1'b1;
+      draws = $sformatf("%s, second core_clk edge %0.3f ns before edge R+%0d, core_clk back %0.3f ns after it",
+                        draws, load_time - second_time, FIRST_LOAD_EDGE, restart_after);
+      note($sformatf("round %0d: %s", round, draws));
+      #1000;
+      ring_read(f);
+      check_round_field(round, draws, "applied_enable", f.applied_enable, 0);
+      check_round_field(round, draws, "link_enable", f.link_enable, 0);
+      check_round_field(round, draws, "three_lane", f.three_lane, 1);
+      check_round_field(round, draws, "seed", f.seed, RESET_SEED);
+      check_round_field(round, draws, "applied_three_lane", f.applied_three_lane, applied_three);
+      check_round_field(round, draws, "applied_seed", f.applied_seed, applied_seed);
+    end
+
+    // LANES 0 AND 1 OUT OF RESET
+    t = $realtime;
+    lane01_rst_n = 1'b1;
+    #1000;
+    expect_no_start(t, $realtime, "the last configuration written has link_enable clear");
+    if (lane0_zero_run == 0)
+      fail($sformatf("a link runs after round %0d, although the last update cleared link_enable, with %s",
+                     last_round, draws));
+    finish_traffic();
+  endtask
+
+  // RING AND CORE RESETS TOGETHER
+  // A ring reset on its own ends the ring's status acknowledge, so the core
+  // loads a snapshot and holds its request high for as long as the reset
+  // lasts. core_clk is stopped inside that reset, and after the release an
+  // update raises a configuration request that the stopped core never sees.
+  // ring_rst_n and core_rst_n are then asserted together over four to six
+  // ring_clk edges, and after ring_rst_n the ring takes the snapshot that the
+  // stopped core still holds. core_clk runs again and core_rst_n is released.
+  // The ring must have dropped its request, so it samples the first snapshot
+  // after the reset on the 10th or 11th ring_clk edge, and a capture on the
+  // 12th shows its counters at zero. A request kept through the reset holds
+  // that snapshot back to the 13th or 14th edge, and the capture then shows
+  // the counters from before the reset.
+  localparam int  JOINT_RESET_ROUNDS = 8;
+  localparam real JOINT_ROUND_NS = 12000.0;       // watchdog allowance per round
+  localparam int  FIRST_SNAPSHOT_CAPTURE_EDGE = 12;
+
+  function automatic void check_counters(int round, string draws, string when, ring_fields_t seen,
+                                         ring_fields_t expected);
+    check_round_field(round, draws, {"data_blocks ", when}, seen.data_blocks, expected.data_blocks);
+    check_round_field(round, draws, {"idle_blocks ", when}, seen.idle_blocks, expected.idle_blocks);
+    check_round_field(round, draws, {"fec_frames ", when}, seen.fec_frames, expected.fec_frames);
+    check_round_field(round, draws, {"credit_errors ", when}, seen.credit_errors, expected.credit_errors);
+    check_round_field(round, draws, {"lane_underruns ", when}, seen.lane_underruns, expected.lane_underruns);
+    check_round_field(round, draws, {"applied_enable ", when}, seen.applied_enable, expected.applied_enable);
+    check_round_field(round, draws, {"applied_three_lane ", when}, seen.applied_three_lane,
+                      expected.applied_three_lane);
+    check_round_field(round, draws, {"applied_seed ", when}, seen.applied_seed, expected.applied_seed);
+  endfunction
+
+  task automatic test_ring_core_reset();
+    ring_fields_t stopped, held, first, cleared;
+    ring_t out;
+    string draws;
+    sender_mode = SENDER_OFF;
+    watchdog_ns += JOINT_RESET_ROUNDS * JOINT_ROUND_NS;
+
+    cleared = '0;
+    cleared.three_lane = 1'b1;
+    cleared.seed = RESET_SEED;
+    cleared.applied_three_lane = 1'b1;
+    cleared.applied_seed = RESET_SEED;
+
+    for (int round = 0; round < JOINT_RESET_ROUNDS; round++) begin
+      seed_t seed;
+      real lag, run_time, stop_after, first_fall, fall_gap, release_slot;
+      bit core_first;
+      int update_delay, both_edges, core_edges_in_reset;
+      longint reset_edge, lone_release_edge, update_edge, fall_edge, release_edge, core_release_edge;
+      realtime ring_rise, core_released;
+
+      seed = random_seed();
+      lag = RING_EDGE_CLEARANCE_NS
+            + ((round % CORE_PHASE_SETS) + rng_real()) * (2.0 * core_half - 2.0 * RING_EDGE_CLEARANCE_NS)
+            / CORE_PHASE_SETS;
+      run_time = 200.0 + rng_real() * 300.0;
+      stop_after = rng_real() * 8.0;
+      update_delay = rng_range(0, 3);
+      core_first = rng_chance(0.5);
+      first_fall = rng_real() * 2.0;
+      fall_gap = rng_real() * 2.0;
+      both_edges = rng_range(4, 6);
+      core_edges_in_reset = rng_range(4, 20);
+      // release_core_reset adds up to 1.75 ns, so a slot below 8 ns keeps the
+      // release inside the ring cycle that its edge count starts from
+      release_slot = ((3 * round) % CORE_PHASE_SETS) + rng_real();
+
+      // LINK RUN
+      configure(1'b1, 1'b0, seed);
+      wait_link_up(2000, $sformatf("round %0d of the joint resets", round));
+      #(run_time);
+      configure(1'b0, 1'b0, seed);
+      wait_link_down(2000, $sformatf("round %0d of the joint resets", round));
+      #300;
+      ring_read(stopped);
+      draws = $sformatf("seed %06h, link run %0.1f ns, idle_blocks %0d", seed, run_time, stopped.idle_blocks);
+      if (stopped.idle_blocks == 0 || stopped.fec_frames == 0)
+        fail($sformatf("round %0d: the counters did not move with the link running, with %s", round, draws));
+
+      // CORE CLOCK STOPPED IN A RING RESET
+      @(negedge ring_clk);
+      #(rng_real() * 4.0);
+      ring_rst_n = 1'b0;
+      reset_edge = ring_edges;
+      wait (ring_edges >= reset_edge + 2);
+      #(stop_after);
+      core_enable = 1'b0;
+      wait (ring_edges >= reset_edge + 3);
+      #(ring_half / 2.0);
+      ring_rst_n = 1'b1;
+      lone_release_edge = ring_edges;
+      ring_config = config_bits(1'b0, 1'b1, RESET_SEED);
+
+      // UPDATE WITH THE CORE STOPPED
+      wait (ring_edges >= lone_release_edge + WORKING_EDGE - 1 + update_delay);
+      ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
+      update_edge = ring_edges + 1;
+      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
+
+      // RING AND CORE RESETS TOGETHER
+      wait (ring_edges >= update_edge + 6);
+      @(negedge ring_clk);
+      #(first_fall);
+      if (core_first) assert_core_reset();
+      else ring_rst_n = 1'b0;
+      #(fall_gap);
+      if (core_first) ring_rst_n = 1'b0;
+      else assert_core_reset();
+      fall_edge = ring_edges;
+      wait (ring_edges >= fall_edge + both_edges);
+      #(ring_half / 2.0);
+      ring_rst_n = 1'b1;
+      release_edge = ring_edges;
+      applied_three = 1'b1;
+      applied_seed = RESET_SEED;
+      link_was_enabled = 1'b0;
+      draws = $sformatf("%s, core_clk stopped %0.3f ns after the second ring edge of ring_rst_n, update on ring edge %0d after its release, %s first and the other %0.3f ns later, both low over %0d ring edges",
+                        draws, stop_after, update_edge - lone_release_edge, core_first ? "core_rst_n" : "ring_rst_n",
+                        fall_gap, both_edges);
+
+      // SNAPSHOT FROM BEFORE THE RESET
+      wait (ring_edges >= release_edge + 10);
+      ring_read(held);
+      check_counters(round, draws, "after ring_rst_n with core_clk stopped", held, stopped);
+
+      // CORE RESET RELEASED
+      align_core_clk(lag);
+      repeat (core_edges_in_reset) @(posedge core_clk);
+      core_release_edge = ring_edges + 1;
+      wait (ring_edges >= core_release_edge);
+      ring_rise = $realtime;
+      #(release_slot);
+      release_core_reset(1'b0);
+      core_released = $realtime;
+      draws = $sformatf("%s, core_clk %0.3f ns behind ring_clk, core_rst_n released %0.3f ns after a ring_clk edge",
+                        draws, lag, core_released - ring_rise);
+
+      // CAPTURE ON THE 12TH EDGE
+      wait (ring_edges >= core_release_edge + FIRST_SNAPSHOT_CAPTURE_EDGE - 1);
+      ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
+      ring_access(random_ring(), 1'b0, 1'b0, out);
+      first = ring_fields_t'(out);
+      note($sformatf("round %0d: %s", round, draws));
+      check_counters(round, draws, $sformatf("on ring edge %0d after core_rst_n", FIRST_SNAPSHOT_CAPTURE_EDGE),
+                     first, cleared);
+      check_round_field(round, draws, "configuration after the resets", out[24:0], ring_config);
+    end
+
+    // link start after the last round
+    configure(1'b1, 1'b0, random_seed());
+    wait_link_up(2000, "after the joint resets");
+    #300;
+    finish_traffic();
+  endtask
+
   // RUN CONTROL
   initial begin : main
     real period;
@@ -2506,6 +2943,7 @@
     // lane 2 gated from power-up, with resets of its own
     if (test_name == "lane2_gated") begin
       test_lane2_gated();
+      follow_on();
       finish_run();
     end
 
@@ -2544,11 +2982,18 @@
       "drift":    test_drift();
       "lane2_stop": test_lane2_stop();
       "ring_reset_update": test_ring_reset_update();
+      "ring_reset_late_ack": test_ring_reset_late_ack();
+      "ring_reset_first_update": test_ring_reset_first_update();
+      "ring_core_reset": test_ring_core_reset();
       default:    fail($sformatf("no test named %s", test_name));
     endcase
+    follow_on();
+    finish_run();
+  end
 
-    // The bench may have at most twelve runs, so a run can take a second
-    // test after the first. Every test ends with the link stopped in order.
+  // The bench may have at most twelve runs, so a run can take a second
+  // test after the first. Every test ends with the link stopped in order.
+  task automatic follow_on();
     if ($value$plusargs("then=%s", then_name)) begin
       note($sformatf("test %s follows", then_name));
       case (then_name)
@@ -2558,11 +3003,13 @@
         "resets":   test_resets();
         "modes":    test_modes();
         "lane2_stop": test_lane2_stop();
+        "ring_reset_late_ack": test_ring_reset_late_ack();
+        "ring_reset_first_update": test_ring_reset_first_update();
+        "ring_core_reset": test_ring_core_reset();
         default:    fail($sformatf("no test named %s to follow", then_name));
       endcase
     end
-    finish_run();
-  end
+  endtask
 
   // A test can move the deadline on while it runs.
   initial begin : watchdog
