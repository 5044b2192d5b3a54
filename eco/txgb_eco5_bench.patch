--- a/tb/txgb_tb.sv
+++ b/tb/txgb_tb.sv
@@ -2915,6 +2915,356 @@
     finish_traffic();
   endtask
 
+  // RING RESET JUST AFTER A CORE RESET
+  // Each round holds core_rst_n over a few ring edges and updates the
+  // configuration to B, with link_enable set, on ring edge U. core_rst_n is
+  // released early in the ring cycle after edge U+1, so the core is out of
+  // reset and its synchronizer has shown the request low when it rises on
+  // edge U+2. core_clk stops on its first edge behind edge U+2, with the
+  // request in the first stage of the core's synchronizer only, and
+  // ring_rst_n falls before edge U+3, while the ring's synchronizer of
+  // core_rst_n still shows the core in reset. The core copies B once
+  // core_clk runs. The third or fourth edge after edge R, the last with
+  // ring_rst_n low, updates the configuration to W, the shift register's
+  // reset value, and core_clk gives two edges around edge R+5, where a ring
+  // that has dropped the request for B loads W. The core must end with W.
+  // Lanes 0 and 1 stay in reset, so the core's copy shows in applied_enable
+  // alone.
+  localparam int  CORE_RELEASE_ROUNDS = 24;
+  localparam real CORE_RELEASE_ROUND_NS = 5000.0;  // watchdog allowance per round
+  localparam real CORE_RELEASE_SETTLE_NS = 500.0;  // W copied and in a snapshot
+
+  // Keeps both edges of a two-edge core_clk burst, the second at this
+  // offset, out of the time steps of ring_clk edges.
+  function automatic real clear_core_pair(real second);
+    real first = clear_of_ring_edges(second - 2.0 * core_half);
+    return clear_of_ring_edges(first + 2.0 * core_half);
+  endfunction
+
+  function automatic void check_core_release_round(int round, string draws, ring_fields_t f);
+    check_round_field(round, draws, "applied_enable", f.applied_enable, 0);
+    check_round_field(round, draws, "link_enable", f.link_enable, 0);
+    check_round_field(round, draws, "three_lane", f.three_lane, 1);
+    check_round_field(round, draws, "seed", f.seed, RESET_SEED);
+    check_round_field(round, draws, "applied_three_lane", f.applied_three_lane, applied_three);
+    check_round_field(round, draws, "applied_seed", f.applied_seed, applied_seed);
+  endfunction
+
+  // The access that shifts in B of one round captures the result of the
+  // round before, which saves a ring access in every round. Ring edges are
+  // counted by event controls from the middle of a ring cycle, because each
+  // wait on ring_edges adds a trigger that the sign-off build evaluates in
+  // every time step of every run, whichever test runs.
+  task automatic test_ring_reset_after_core_reset();
+    ring_fields_t f;
+    ring_t bits, out;
+    string draws, previous_draws;
+    bit three_lane;
+    seed_t seed;
+    realtime t;
+    int last_round = CORE_RELEASE_ROUNDS - 1;
+    lane01_rst_n = 1'b0;
+    sb.restart_cause($realtime);
+    watchdog_ns += CORE_RELEASE_ROUNDS * CORE_RELEASE_ROUND_NS;
+    #100;
+
+    for (int round = 0; round < CORE_RELEASE_ROUNDS; round++) begin
+      real lag, release_after, reset_after, second_edge, restart_after;
+      int reset_edges, held_edges, update_after;
+      realtime edge_time, released, stopped, asserted, release_time, load_time, second_time;
+
+      three_lane = rng_chance(0.5);
+      seed = random_seed();
+      lag = RING_EDGE_CLEARANCE_NS
+            + ((round % CORE_PHASE_SETS) + rng_real()) * (2.0 * core_half - 2.0 * RING_EDGE_CLEARANCE_NS)
+            / CORE_PHASE_SETS;
+      reset_edges = rng_range(3, 5);
+      release_after = 0.5 + rng_real() * 4.0;
+      reset_after = 0.25 + rng_real() * 8.0;
+      held_edges = rng_range(1, 3);
+      update_after = rng_range(WORKING_EDGE, WORKING_EDGE + 1);
+      second_edge = -6.0 * ring_half + (round + rng_real()) * 8.0 * ring_half / CORE_RELEASE_ROUNDS;
+      second_edge = clear_core_pair(second_edge);
+      restart_after = 30.0 + rng_real() * 200.0;
+
+      // B SHIFTED IN, CORE CLOCK ALIGNED
+      bits = random_ring();
+      bits[24:0] = config_bits(1'b1, three_lane, seed);
+      ring_access(bits, 1'b1, 1'b0, out);
+      if (round > 0) check_core_release_round(round - 1, previous_draws, ring_fields_t'(out));
+      align_core_clk(lag);
+
+      // CORE RESET OVER A FEW RING EDGES
+      @(negedge ring_clk);
+      assert_core_reset();
+      applied_three = 1'b1;
+      applied_seed = RESET_SEED;
+      link_was_enabled = 1'b0;
+      repeat (reset_edges) @(posedge ring_clk);
+
+      // UPDATE B ON EDGE U, CORE RESET RELEASED AFTER EDGE U+1
+      @(negedge ring_clk);
+      ring_update = 1'b1;
+      @(posedge ring_clk);
+      ring_config = bits[24:0];
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+      @(posedge ring_clk);
+      edge_time = $realtime;
+      #(release_after);
+      release_core_reset(1'b0);
+      released = $realtime - edge_time;
+
+      // CORE CLOCK STOPPED BEHIND EDGE U+2, RING RESET BEFORE EDGE U+3
+      @(posedge ring_clk);
+      edge_time = $realtime;
+      @(posedge core_clk);
+      core_enable = 1'b0;
+      stopped = $realtime - edge_time;
+      #(reset_after);
+      ring_rst_n = 1'b0;
+      asserted = $realtime - edge_time;
+      repeat (held_edges) @(posedge ring_clk);
+      release_time = $realtime;
+      #(ring_half / 2.0);
+      ring_rst_n = 1'b1;
+      load_time = release_time + FIRST_LOAD_EDGE * 2.0 * ring_half;
+
+      // UPDATE W ON EDGE R+3 OR R+4, CORE EDGES AROUND EDGE R+5
+      fork
+        begin
+          repeat (update_after - 1) @(posedge ring_clk);
+          @(negedge ring_clk);
+          ring_update = 1'b1;
+          @(posedge ring_clk);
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
+      // CORE CLOCK BACK
+      wait_until(second_time + restart_after);
+      core_enable = 1'b1;
+      draws = $sformatf("core_clk %0.3f ns behind ring_clk, B %s seed %06h, core_rst_n low over %0d ring edges and released %0.3f ns after edge U+1, core_clk stopped %0.3f ns and ring_rst_n low %0.3f ns after edge U+2 up to edge R = U+%0d, W on edge R+%0d, second core_clk edge %0.3f ns %s edge R+%0d, core_clk back %0.3f ns after it",
+                        lag, mode_name(three_lane), seed, reset_edges, released, stopped, asserted,
+                        2 + held_edges, update_after,
+                        second_time < load_time ? load_time - second_time : second_time - load_time,
+                        second_time < load_time ? "before" : "after", FIRST_LOAD_EDGE, restart_after);
+      note($sformatf("round %0d: %s", round, draws));
+      previous_draws = draws;
+      #(CORE_RELEASE_SETTLE_NS);
+    end
+
+    // LAST ROUND READ
+    ring_read(f);
+    check_core_release_round(last_round, draws, f);
+
+    // LANES 0 AND 1 OUT OF RESET
+    t = $realtime;
+    lane01_rst_n = 1'b1;
+    #1000;
+    expect_no_start(t, $realtime, "the last configuration written has link_enable clear");
+    if (lane0_zero_run == 0)
+      fail($sformatf("a link runs after round %0d, although the last update cleared link_enable, with %s",
+                     last_round, draws));
+    three_lane = rng_chance(0.5);
+    seed = random_seed();
+    configure(1'b1, three_lane, seed);
+    wait_link_up(2000, $sformatf("after round %0d of the core resets", last_round));
+    #300;
+    finish_traffic();
+  endtask
+
+  // CLEARED REQUEST ANSWERED LATE
+  // Each round updates the configuration to V, with link_enable clear, on
+  // ring edge K-3 while core_rst_n is asserted, so its request rises on edge
+  // K-1. core_rst_n is released early in the next ring cycle, and core_clk
+  // stops after one or two working edges with V in the core's synchronizer.
+  // ring_rst_n falls after edge K, so the ring sees both resets on edge K+1
+  // and clears V without an acknowledge. After edge R, the last with
+  // ring_rst_n low, W1 (the shift register's reset value) is updated on edge
+  // R+3 or R+4 and W, with link_enable set, on edge R+6 to R+8. core_clk then
+  // gives single edges about 25 ns apart from edge R+5 on, and answers V as
+  // stale on its first or second edge. A ring that loads on edge R+5, on
+  // cfg_need or on the pending W1, takes that answer as the end of its own
+  // request, which the core copies later. The acknowledge of that copy then
+  // ends the request of W when the ring loads W just after the copy. The
+  // core must end with W. Lanes 0 and 1 stay in reset, so the copy shows in
+  // applied_enable alone.
+  localparam int  LATE_ACK_ROUNDS = 24;
+  localparam real LATE_ACK_ROUND_NS = 5000.0;    // watchdog allowance per round
+  localparam real LATE_ACK_SETTLE_NS = 500.0;    // W copied and in a snapshot
+  localparam int  SLOW_CORE_EDGES = 8;
+  localparam real SLOW_CORE_PERIOD_NS = 24.0;    // up to 2 ns more
+  localparam int  SLOW_CORE_FIRST_EDGE = 5;      // from edge R
+
+  // Only a few ring cycles fit between the ring reset and W, so W is the
+  // reset contents of the shift register moved on by one to four shifts,
+  // which sets link_enable.
+  function automatic logic [24:0] shifted_reset_config(int shifts);
+    ring_fields_t reset_fields = '0;
+    reset_fields.three_lane = 1'b1;
+    reset_fields.seed = RESET_SEED;
+    reset_fields.applied_three_lane = 1'b1;
+    reset_fields.applied_seed = RESET_SEED;
+    return 25'(ring_t'(reset_fields) >> shifts);
+  endfunction
+
+  function automatic void check_late_ack_round(int round, string draws, logic [24:0] expected,
+                                               ring_fields_t f);
+    check_round_field(round, draws, "applied_enable", f.applied_enable, expected[0]);
+    check_round_field(round, draws, "link_enable", f.link_enable, expected[0]);
+    check_round_field(round, draws, "three_lane", f.three_lane, expected[1]);
+    check_round_field(round, draws, "seed", f.seed, expected[24:2]);
+    check_round_field(round, draws, "applied_three_lane", f.applied_three_lane, applied_three);
+    check_round_field(round, draws, "applied_seed", f.applied_seed, applied_seed);
+  endfunction
+
+  // The access that shifts in V of one round captures the result of the
+  // round before.
+  task automatic test_ring_clear_late_ack();
+    ring_fields_t f;
+    ring_t bits, out;
+    string draws, previous_draws;
+    logic [24:0] expected, previous_expected;
+    int last_round = LATE_ACK_ROUNDS - 1;
+    lane01_rst_n = 1'b0;
+    sb.restart_cause($realtime);
+    watchdog_ns += LATE_ACK_ROUNDS * LATE_ACK_ROUND_NS;
+    #100;
+
+    for (int round = 0; round < LATE_ACK_ROUNDS; round++) begin
+      bit three_lane;
+      seed_t seed;
+      real lag, release_after, reset_after, first_offset, period, restart_after;
+      int reset_edges, working_edges, held_edges, first_update, second_update;
+      realtime edge_time, released, stopped, asserted, release_time, last_edge;
+
+      three_lane = rng_chance(0.5);
+      seed = random_seed();
+      lag = RING_EDGE_CLEARANCE_NS
+            + ((round % CORE_PHASE_SETS) + rng_real()) * (2.0 * core_half - 2.0 * RING_EDGE_CLEARANCE_NS)
+            / CORE_PHASE_SETS;
+      reset_edges = rng_range(3, 5);
+      release_after = 0.5 + rng_real() * 4.0;
+      working_edges = rng_range(1, 2);
+      reset_after = 0.5 + rng_real() * 8.5;
+      held_edges = rng_range(1, 3);
+      first_update = rng_range(3, 4);
+      second_update = rng_range(6, 8);
+      first_offset = RING_EDGE_CLEARANCE_NS
+                     + ((5 * round) % LATE_ACK_ROUNDS + rng_real())
+                     * (2.0 * ring_half - 2.0 * RING_EDGE_CLEARANCE_NS) / LATE_ACK_ROUNDS;
+      period = SLOW_CORE_PERIOD_NS + rng_real() * 2.0;
+      restart_after = 30.0 + rng_real() * 200.0;
+      expected = shifted_reset_config(second_update - first_update - 1);
+
+      // V SHIFTED IN, CORE CLOCK ALIGNED
+      bits = random_ring();
+      bits[24:0] = config_bits(1'b0, three_lane, seed);
+      ring_access(bits, 1'b1, 1'b0, out);
+      if (round > 0) check_late_ack_round(round - 1, previous_draws, previous_expected, ring_fields_t'(out));
+      align_core_clk(lag);
+
+      // CORE RESET OVER A FEW RING EDGES
+      @(negedge ring_clk);
+      assert_core_reset();
+      applied_three = 1'b1;
+      applied_seed = RESET_SEED;
+      link_was_enabled = 1'b0;
+      repeat (reset_edges) @(posedge ring_clk);
+
+      // UPDATE V ON EDGE K-3, CORE RESET RELEASED AFTER EDGE K-1
+      @(negedge ring_clk);
+      ring_update = 1'b1;
+      @(posedge ring_clk);
+      ring_config = bits[24:0];
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+      @(posedge ring_clk);
+      @(posedge ring_clk);
+      edge_time = $realtime;
+      #(release_after);
+      release_core_reset(1'b0);
+      released = $realtime - edge_time;
+
+      // CORE CLOCK STOPPED WITH V IN ITS SYNCHRONIZER, RING RESET AFTER EDGE K
+      repeat (WORKING_EDGE - 1 + working_edges) @(posedge core_clk);
+      core_enable = 1'b0;
+      stopped = $realtime - edge_time;
+      @(posedge ring_clk);
+      edge_time = $realtime;
+      #(reset_after);
+      ring_rst_n = 1'b0;
+      asserted = $realtime - edge_time;
+      repeat (held_edges) @(posedge ring_clk);
+      release_time = $realtime;
+      #(ring_half / 2.0);
+      ring_rst_n = 1'b1;
+
+      // W1 AND W AFTER THE RING RESET, SLOW CORE EDGES FROM EDGE R+5
+      fork
+        begin
+          repeat (first_update - 1) @(posedge ring_clk);
+          ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
+          ring_config = config_bits(1'b0, 1'b1, RESET_SEED);
+          repeat (second_update - first_update - 1) ring_cycle(1'b0, 1'b1, 1'b0, 1'b0);
+          ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
+          ring_config = expected;
+          ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
+        end
+        begin
+          real offset;
+          for (int edge_index = 0; edge_index < SLOW_CORE_EDGES; edge_index++) begin
+            offset = clear_of_ring_edges(SLOW_CORE_FIRST_EDGE * 2.0 * ring_half + first_offset
+                                         + edge_index * period);
+            wait_until(release_time + offset - core_half);
+            core_clk_edges(1);
+          end
+          last_edge = $realtime;
+        end
+      join
+
+      // CORE CLOCK BACK
+      wait_until(last_edge + restart_after);
+      core_enable = 1'b1;
+      draws = $sformatf("core_clk %0.3f ns behind ring_clk, V %s seed %06h, core_rst_n low over %0d ring edges and released %0.3f ns after edge K-1, core_clk stopped %0.3f ns after edge K-1, ring_rst_n low %0.3f ns after edge K up to edge R = K+%0d, W1 on edge R+%0d, W on edge R+%0d, slow core_clk edges %0.3f ns apart from %0.3f ns after edge R+%0d, core_clk back %0.3f ns after the last",
+                        lag, mode_name(three_lane), seed, reset_edges, released, stopped, asserted,
+                        held_edges, first_update, second_update, period, first_offset, SLOW_CORE_FIRST_EDGE,
+                        restart_after);
+      note($sformatf("round %0d: %s", round, draws));
+      previous_draws = draws;
+      previous_expected = expected;
+      #(LATE_ACK_SETTLE_NS);
+    end
+
+    // LAST ROUND READ
+    ring_read(f);
+    check_late_ack_round(last_round, draws, expected, f);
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
   // RUN CONTROL
   initial begin : main
     real period;
@@ -2985,6 +3335,8 @@
       "ring_reset_late_ack": test_ring_reset_late_ack();
       "ring_reset_first_update": test_ring_reset_first_update();
       "ring_core_reset": test_ring_core_reset();
+      "ring_reset_after_core_reset": test_ring_reset_after_core_reset();
+      "ring_clear_late_ack": test_ring_clear_late_ack();
       default:    fail($sformatf("no test named %s", test_name));
     endcase
     follow_on();
@@ -3006,6 +3358,8 @@
         "ring_reset_late_ack": test_ring_reset_late_ack();
         "ring_reset_first_update": test_ring_reset_first_update();
         "ring_core_reset": test_ring_core_reset();
+        "ring_reset_after_core_reset": test_ring_reset_after_core_reset();
+        "ring_clear_late_ack": test_ring_clear_late_ack();
         default:    fail($sformatf("no test named %s to follow", then_name));
       endcase
     end
