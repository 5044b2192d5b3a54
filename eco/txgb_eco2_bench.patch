diff -Nru a/tb/txgb_handshake_tb.sv b/tb/txgb_handshake_tb.sv
--- a/tb/txgb_handshake_tb.sv
+++ b/tb/txgb_handshake_tb.sv
@@ -0,0 +1,852 @@
+`timescale 1ns/1ps
+
+module txgb_handshake_tb;
+  // Run-time delays follow the language rules.
+  /* verilator lint_off ZERODLY */
+  import txgb_tb_pkg::*;
+
+  // PROBES
+  // The only references into the block: the status handshake between u_link and u_ring, the
+  // ring's snapshot register, which takes the torn word, and the configuration handshake, which
+  // is only counted.
+  `define PROBE_STS_REQ  dut.sts_req
+  `define PROBE_STS_ACK  dut.sts_ack
+  `define PROBE_STS_DATA dut.sts_data
+  `define PROBE_SNAPSHOT dut.u_ring.snapshot
+  `define PROBE_CFG_REQ  dut.cfg_req
+  `define PROBE_CFG_ACK  dut.cfg_ack
+
+  // DUT PORTS
+  logic         core_clk = 1'b0;
+  logic         core_rst_n = 1'b0;
+  logic [127:0] tl_data = '0;
+  logic [3:0]   tl_ctrl = '0;
+  logic         tl_valid = 1'b0;
+  wire          tl_credit;
+  logic         lane01_clk = 1'b0;
+  logic         lane01_rst_n = 1'b0;
+  logic         lane2_clk = 1'b0;
+  logic         lane2_rst_n = 1'b0;
+  wire  [79:0]  lane0_data;
+  wire          lane0_fwd_clk;
+  wire  [79:0]  lane1_data;
+  wire          lane1_fwd_clk;
+  wire  [63:0]  lane2_data;
+  wire          lane2_fwd_clk;
+  logic         ring_clk = 1'b0;
+  logic         ring_rst_n = 1'b0;
+  logic         ring_in = 1'b0;
+  logic         ring_capture = 1'b0;
+  logic         ring_shift = 1'b0;
+  logic         ring_update = 1'b0;
+  wire          ring_out;
+  logic         scan_en = 1'b0;
+  logic         test_mode = 1'b0;
+  logic [11:0]  scan_in = '0;
+  wire  [11:0]  scan_out;
+
+  txgb dut (.*);
+
+  // STATUS WORD
+  // ring bits 169:25
+  localparam int CONFIG_BITS = 25;
+  localparam int STATUS_BITS = RING_BITS - CONFIG_BITS;
+  typedef logic [STATUS_BITS-1:0] status_t;
+
+  localparam status_t STATUS_RESET = {{(STATUS_BITS - CONFIG_BITS){1'b0}}, RESET_SEED, 1'b1, 1'b0};
+  localparam int FIELDS = 8;
+  localparam int DATA_BLOCKS = 3;
+  localparam int FIELD_LOW [FIELDS]  = '{0, 1, 2, 25, 57, 89, 113, 129};
+  localparam int FIELD_HIGH [FIELDS] = '{0, 1, 24, 56, 88, 112, 128, 144};
+  localparam string FIELD_NAME [FIELDS] = '{"applied_enable", "applied_three_lane", "applied_seed",
+                                             "data_blocks", "idle_blocks", "fec_frames",
+                                             "credit_errors", "lane_underruns"};
+
+  function automatic longint field(status_t word, int index);
+    status_t shifted = word >> FIELD_LOW[index];
+    int width = FIELD_HIGH[index] - FIELD_LOW[index] + 1;
+    return longint'(shifted & ((status_t'(1) << width) - 1));
+  endfunction
+
+  function automatic string describe(status_t word);
+    string text = "";
+    for (int i = 0; i < FIELDS; i++)
+      text = {text, i == 0 ? "" : ", ", $sformatf("%s %0d", FIELD_NAME[i], field(word, i))};
+    return text;
+  endfunction
+
+  // RUN SETTINGS
+  localparam int RESET_WAIT_CYCLES = 48;     // core cycles from the end of core_rst_n to the first load
+  localparam int RESET_PULSE_CYCLES = 3;
+  localparam int NOMINAL_RING_PERIOD = 10;
+  localparam int CAPTURE_DELAY_EDGES = 24;   // three status handshakes at any ring rate
+  localparam int UPDATE_EDGES_MAX = 6;
+  localparam longint WATCHDOG_CYCLES = 4_000_000;
+
+  // One trial. Periods, offsets and widths are in core cycles.
+  typedef struct {
+    realtime core_period;   // ns
+    int      ring_period;   // across the reset
+    bit      slow_window;   // ring_period only from shortly before the cut until the first new snapshot
+    int      held_edges;    // ring edges that have taken the request when it is cut
+    int      update_edges;  // ring_update on this edge before the cut, counting the cut edge as 1, or 0
+    int      offset;        // from the ring edge that took the request to core_rst_n
+    int      width;
+    int      restart;       // from the release to the ring's next edge, or -1 with the ring running
+  } plan_t;
+
+  plan_t   plan[$];
+  string   run_name = "";
+  realtime window_ns = 0.1;
+  seed_t   link_seed;
+  string   trial_label = "bring-up";
+  int      errors = 0;
+  string   first_error = "";
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors == 1) first_error = message;
+    $display("%t ERROR %s", $realtime, message);
+  endfunction
+
+  function automatic void note(string message);
+    $display("%t %s", $realtime, message);
+  endfunction
+
+  // CLOCKS
+  // One process drives core_clk and ring_clk, so every ring_clk edge lands in the time step of
+  // a core_clk edge. The ring period is a whole number of core cycles, and a new period takes
+  // effect at the next rising edge. The lane clocks scale with core_clk to keep the link's
+  // rate ratios at any core_period.
+  realtime core_period = 1.0;
+  longint  core_edge = 0;
+  int      ring_period = NOMINAL_RING_PERIOD;
+  bit      ring_running = 1'b1;
+  longint  ring_rise_edge = 5;
+  longint  ring_fall_edge = -1;
+
+  initial begin : clocks
+    forever begin
+      core_clk = 1'b1;
+      core_edge++;
+      if (core_edge == ring_fall_edge) ring_clk = 1'b0;
+      if (ring_running && core_edge == ring_rise_edge) begin
+        ring_clk = 1'b1;
+        ring_fall_edge = core_edge + longint'(ring_period / 2);
+        ring_rise_edge = core_edge + longint'(ring_period);
+      end
+      #(core_period / 2.0);
+      core_clk = 1'b0;
+      #(core_period / 2.0);
+    end
+  end
+
+  initial begin : lane01_clock
+    #(0.3 * core_period);
+    forever begin
+      lane01_clk = 1'b1;
+      #(core_period);
+      lane01_clk = 1'b0;
+      #(core_period);
+    end
+  end
+
+  initial begin : lane2_clock
+    #(0.7 * core_period);
+    forever begin
+      lane2_clk = 1'b1;
+      #(0.8 * core_period);
+      lane2_clk = 1'b0;
+      #(0.8 * core_period);
+    end
+  end
+
+  function automatic realtime cycles(real count);
+    return count * core_period;
+  endfunction
+
+  // SENDER
+  bit sending = 1'b0;
+  int credits = 0;
+  int accepted = 0;          // transfers taken since core_rst_n fell
+
+  always @(negedge core_clk) begin
+    if (!core_rst_n) credits = 0;
+    else if (tl_credit === 1'b1) credits++;
+  end
+
+  always @(negedge core_rst_n) accepted = 0;
+
+  always @(posedge core_clk) begin
+    if (tl_valid === 1'b1 && core_rst_n === 1'b1) accepted++;
+    #(cycles(0.2));
+    tl_valid = 1'b0;
+    if (core_rst_n && sending && credits > 0 && rng_chance(0.5)) begin
+      tl_valid = 1'b1;
+      tl_ctrl = rng_header();
+      tl_data = rng_payload();
+      credits--;
+    end
+  end
+
+  // LANE 0
+  realtime lane0_word_time = -1.0;
+
+  always @(negedge lane0_fwd_clk)
+    if (lane0_data != '0) lane0_word_time = $realtime;
+
+  // CORE RESET
+  realtime reset_time = -1.0;
+  realtime release_time = -1.0;
+  longint  release_edge = 0;
+  logic    request_at_reset;
+  logic    acknowledge_at_reset;
+  logic    request_at_look;
+
+  // The core's synchronizer takes cfg_req first on the third core edge after the release.
+  task automatic look_at_request();
+    #(cycles(2.5));
+    request_at_look = `PROBE_CFG_REQ;
+  endtask
+
+  task automatic pulse_core_reset(realtime at, int width);
+    #(at - $realtime);
+    core_rst_n = 1'b0;
+    reset_time = $realtime;
+    request_at_reset = `PROBE_CFG_REQ;
+    acknowledge_at_reset = `PROBE_CFG_ACK;
+    repeat (width) @(posedge core_clk);
+    #(cycles(0.25));
+    core_rst_n = 1'b1;
+    release_time = $realtime;
+    release_edge = core_edge;
+  endtask
+
+  // REGISTER RING
+  logic [CONFIG_BITS-1:0] ring_config = config_bits(1'b0, 1'b1, RESET_SEED);
+  realtime last_capture = -1.0;
+
+  always @(posedge ring_clk)
+    if (ring_capture === 1'b1) last_capture = $realtime;
+
+  task automatic ring_cycle(bit capture, bit shift, bit update, bit data_in);
+    @(negedge ring_clk);
+    ring_capture = capture;
+    ring_shift = shift;
+    ring_update = update;
+    ring_in = data_in;
+  endtask
+
+  // Capture (optional), 170 shifts and update (optional). Returns the bits shifted out.
+  task automatic ring_access(input ring_t shift_in, input bit capture, input bit update,
+                             output ring_t shifted_out);
+    if (capture) ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
+    for (int i = 0; i < RING_BITS; i++) begin
+      @(negedge ring_clk);
+      shifted_out[i] = ring_out;
+      ring_capture = 1'b0;
+      ring_shift = 1'b1;
+      ring_update = 1'b0;
+      ring_in = shift_in[i];
+    end
+    ring_cycle(1'b0, 1'b0, update, 1'b0);
+    if (update) ring_config = shift_in[CONFIG_BITS-1:0];
+    ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
+  endtask
+
+  task automatic configure(bit enable, bit three_lane, seed_t seed);
+    ring_t bits = '0;
+    ring_t out;
+    bits[CONFIG_BITS-1:0] = config_bits(enable, three_lane, seed);
+    ring_access(bits, 1'b1, 1'b1, out);
+  endtask
+
+  // A cut request can leave the status handshake out of step, with the ring answering each
+  // request from a synchronizer value left by the one before. Every trial therefore starts
+  // from a ring reset, and the configuration is written again because the reset clears it.
+  task automatic restart_ring();
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (2) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(posedge ring_clk);
+    configure(1'b1, 1'b1, link_seed);
+  endtask
+
+  // SNAPSHOT MONITOR
+  // Every value that sts_data takes is recorded as a load. A ring edge that raises sts_ack is a
+  // sampling edge. In silicon, a sampling edge within the window of a change of sts_data takes
+  // some bits of each word. The simulator takes the old word, so the monitor writes a mix of
+  // the two into the ring's snapshot register, where the capture check must find it.
+  realtime load_latest [status_t];
+  realtime load_at[$];
+  status_t data_seen;
+  realtime change_time[$];
+  status_t change_before[$];
+  status_t change_after[$];
+
+  always @(`PROBE_STS_DATA) begin
+    status_t value;
+    value = `PROBE_STS_DATA;
+    change_time.push_back($realtime);
+    change_before.push_back(data_seen);
+    change_after.push_back(value);
+    if (change_time.size() > 8) begin
+      void'(change_time.pop_front());
+      void'(change_before.pop_front());
+      void'(change_after.pop_front());
+    end
+    data_seen = value;
+    if (!$isunknown(value)) begin
+      load_latest[value] = $realtime;
+      load_at.push_back($realtime);
+    end
+  end
+
+  function automatic realtime latest_load_at(status_t value);
+    return load_latest.exists(value) ? load_latest[value] : -1.0;
+  endfunction
+
+  function automatic realtime first_load_after(realtime t);
+    realtime found = -1.0;
+    for (int i = load_at.size() - 1; i >= 0 && load_at[i] > t; i--) found = load_at[i];
+    return found;
+  endfunction
+
+  function automatic realtime last_load_before(realtime t);
+    for (int i = load_at.size() - 1; i >= 0; i--)
+      if (load_at[i] < t) return load_at[i];
+    return -1.0;
+  endfunction
+
+  // sampling edges
+  realtime ring_rise_time = -1.0;
+  realtime sample_time = -1.0;
+  realtime sample_at[$];
+  realtime request_time = -1.0;
+  int      ring_edges = 0;
+  int      update_seen_edge = 0;
+  int      request_edge = 0;
+  int      sampling_edges = 0;
+  int      early_answers = 0;     // on the first ring edge after sts_req rose
+
+  always @(posedge ring_clk) begin
+    ring_rise_time = $realtime;
+    ring_edges++;
+    if (ring_update === 1'b1) update_seen_edge = ring_edges;
+  end
+
+  always @(posedge `PROBE_STS_REQ) begin
+    request_edge = ring_edges;
+    request_time = $realtime;
+  end
+
+  always @(posedge `PROBE_STS_ACK) begin
+    sample_time = ring_rise_time;
+    sample_at.push_back(sample_time);
+    sampling_edges++;
+    if (ring_edges - request_edge <= 1) early_answers++;
+    judge_sampling_edge(sample_time, ring_edges - request_edge - 1, request_time);
+  end
+
+  function automatic realtime first_sample_after(realtime t);
+    realtime found = -1.0;
+    for (int i = sample_at.size() - 1; i >= 0 && sample_at[i] > t; i--) found = sample_at[i];
+    return found;
+  endfunction
+
+  // index of a change within the window of the edge, or -1
+  function automatic int change_near(realtime edge_at, realtime times[$], realtime window);
+    foreach (times[i]) begin
+      realtime distance = times[i] > edge_at ? times[i] - edge_at : edge_at - times[i];
+      if (distance <= window) return i;
+    end
+    return -1;
+  endfunction
+
+  // Alternate fields of the two words, or alternate bits where the words differ in fields of
+  // one parity only, and never a word that sts_data has held.
+  function automatic status_t mix(status_t old_word, status_t new_word);
+    status_t mask;
+    status_t word;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      mask = '0;
+      for (int b = 0; b < STATUS_BITS; b++) begin
+        int index = 0;
+        while (b > FIELD_HIGH[index]) index++;
+        mask[b] = attempt < 2 ? (index % 2 == attempt) : (b % 2 == attempt - 2);
+      end
+      word = (old_word & ~mask) | (new_word & mask);
+      if (word != old_word && word != new_word && !load_latest.exists(word)) return word;
+    end
+    return new_word;
+  endfunction
+
+  // hazards
+  int      hazards = 0;
+  int      unordered = 0;
+  realtime hazard_time = -1.0;
+  status_t hazard_old;
+  status_t hazard_new;
+  realtime hazard_old_at;
+  realtime hazard_new_at;
+  status_t torn_word;
+
+  // A sampling edge must answer a request that rose after the last load and passed the ring's
+  // two synchronizer flops first. An edge that does not is ordered only by the clock ratio,
+  // even where no load falls within the window at this ratio. A sample on a load is left to the
+  // capture check.
+  task automatic judge_sampling_edge(realtime edge_at, int edges_since_request, realtime requested);
+    int i;
+    realtime loaded = last_load_before(edge_at);
+    #((window_ns > 0.0 ? window_ns : 0.0) + 0.001);
+    i = change_near(edge_at, change_time, window_ns);
+    if (i < 0 || $isunknown(change_before[i])) begin
+      if (loaded >= 0.0 && (requested <= loaded || edges_since_request < 2)) begin
+        unordered++;
+        fail($sformatf("unordered sample on the ring edge at %t (%s): the snapshot was loaded at %t and the last status request rose at %t, with %0d ring edges between that rise and the sample",
+                       edge_at, trial_label, loaded, requested, edges_since_request > 0 ? edges_since_request : 0));
+      end
+      return;
+    end
+    hazards++;
+    hazard_time = edge_at;
+    hazard_old = change_before[i];
+    hazard_new = change_after[i];
+    hazard_old_at = latest_load_at(hazard_old);
+    hazard_new_at = change_time[i];
+    torn_word = mix(hazard_old, hazard_new);
+    note($sformatf("MONITOR: the ring took sts_data on its edge at %t, %0.3f ns from the core's load at %t, so the sample mixes the snapshot loaded at %t with the one loaded at %t",
+                   edge_at, change_time[i] - edge_at, change_time[i], hazard_old_at, hazard_new_at));
+    force `PROBE_SNAPSHOT = torn_word;
+    release `PROBE_SNAPSHOT;
+  endtask
+
+  function automatic bit monitor_self_test();
+    realtime times[$];
+    times.push_back(100.0);
+    return change_near(100.0, times, window_ns) == 0 && change_near(101.0, times, window_ns) < 0
+           && change_near(99.0, times, window_ns) < 0;
+  endfunction
+
+  // CAPTURE CHECK
+  // A capture must show the ring's reset value or a word that sts_data has held.
+  localparam realtime CAPTURE_RESET = -1.0;
+  localparam realtime CAPTURE_NONE = -2.0;
+
+  int captures = 0;
+  int torn_captures = 0;
+
+  function automatic string origin(status_t word);
+    string from_old = "";
+    string from_new = "";
+    if (hazard_time < 0.0) return "unlike any pair, as the monitor saw no sampling edge on a load";
+    for (int i = 0; i < FIELDS; i++) begin
+      if (field(hazard_old, i) == field(hazard_new, i)) continue;
+      if (field(word, i) == field(hazard_old, i)) from_old = {from_old, from_old == "" ? "" : ", ", FIELD_NAME[i]};
+      else if (field(word, i) == field(hazard_new, i)) from_new = {from_new, from_new == "" ? "" : ", ", FIELD_NAME[i]};
+    end
+    return $sformatf("%s as loaded at %t, and %s as loaded at %t", from_old == "" ? "none" : from_old,
+                     hazard_old_at, from_new == "" ? "none" : from_new, hazard_new_at);
+  endfunction
+
+  // Returns the latest load of the captured word, or one of the two markers.
+  function automatic realtime check_capture(ring_t bits, string label);
+    status_t word = bits[RING_BITS-1:CONFIG_BITS];
+    captures++;
+    if (bits[CONFIG_BITS-1:0] !== ring_config)
+      fail($sformatf("capture at %t (%s, %s): configuration bits %h, expected %h", last_capture, trial_label,
+                     label, bits[CONFIG_BITS-1:0], ring_config));
+    if ($isunknown(word)) begin
+      fail($sformatf("capture at %t (%s, %s) shows unknown status bits", last_capture, trial_label, label));
+      return CAPTURE_NONE;
+    end
+    if (load_latest.exists(word)) return load_latest[word];
+    if (word == STATUS_RESET) return CAPTURE_RESET;
+    torn_captures++;
+    fail($sformatf("torn capture at %t (%s, %s): the ring shows a snapshot that the core never loaded (%s). It holds %s",
+                   last_capture, trial_label, label, describe(word), origin(word)));
+    return CAPTURE_NONE;
+  endfunction
+
+  task automatic capture(string label, output ring_fields_t fields, output realtime loaded);
+    ring_t out;
+    ring_t bits = '0;
+    bits[CONFIG_BITS-1:0] = ring_config;
+    ring_access(bits, 1'b1, 1'b0, out);
+    loaded = check_capture(out, label);
+    fields = ring_fields_t'(out);
+  endtask
+
+  // TRAFFIC
+  task automatic wait_for(ref realtime stamp, input realtime after, input realtime timeout, input string what);
+    realtime deadline = $realtime + timeout;
+    while (stamp <= after && $realtime < deadline) #10;
+    if (stamp <= after) fail($sformatf("%s: %s within %0.0f ns", trial_label, what, timeout));
+  endtask
+
+  // lane 0 carries words and the last snapshot counts data blocks
+  task automatic wait_traffic(realtime timeout);
+    realtime deadline = $realtime + timeout;
+    while ((lane0_word_time <= release_time || $isunknown(data_seen) || field(data_seen, DATA_BLOCKS) == 0)
+           && $realtime < deadline) #10;
+    if (lane0_word_time <= release_time || field(data_seen, DATA_BLOCKS) == 0)
+      fail($sformatf("%s: no traffic on the link within %0.0f ns", trial_label, timeout));
+  endtask
+
+  // CUTS
+  // A request is cut while the ring holds it in its synchronizer: high for the given number of
+  // ring edges and not yet acknowledged. Returns the last of those edges, or -1.
+  localparam int CUT_ATTEMPTS = 8;
+
+  int missed_predictions = 0;
+
+  task automatic find_open_request(int edges, output realtime found);
+    found = -1.0;
+    for (int attempt = 0; attempt < CUT_ATTEMPTS && found < 0.0; attempt++) begin
+      @(posedge `PROBE_STS_REQ);
+      repeat (edges) @(posedge ring_clk);
+      #(cycles(0.1));
+      if (`PROBE_STS_REQ === 1'b1 && `PROBE_STS_ACK === 1'b0) found = ring_rise_time;
+    end
+  endtask
+
+  // A bare update on the given ring edge. The shift register still holds the configuration of
+  // the last access, so the update writes the same value and starts a configuration handshake.
+  task automatic update_on_edge(int edge_number);
+    wait (ring_edges >= edge_number - 1);
+    @(negedge ring_clk);
+    ring_update = 1'b1;
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+  endtask
+
+  // The status handshake repeats every few ring edges, so the edge that takes the next request
+  // is known two requests ahead, and the update is placed on an edge before it. A request taken
+  // on the edge at which sts_req rises goes to the next edge, because the ring samples first.
+  task automatic find_request_after_update(int update_edges, output realtime found);
+    found = -1.0;
+    for (int attempt = 0; attempt < CUT_ATTEMPTS && found < 0.0; attempt++) begin
+      int first, second, target;
+      @(posedge `PROBE_STS_REQ);
+      first = ring_edges + 1;
+      @(posedge `PROBE_STS_REQ);
+      second = ring_edges + 1;
+      target = second;
+      do target += second - first; while (target - update_edges <= ring_edges);
+      fork
+        update_on_edge(target - update_edges + 1);
+      join_none
+      wait (ring_edges >= target);
+      #(cycles(0.1));
+      if (ring_edges == target && request_edge + 1 == target && update_seen_edge == target - update_edges + 1
+          && `PROBE_STS_REQ === 1'b1 && `PROBE_STS_ACK === 1'b0)
+        found = ring_rise_time;
+      else
+        missed_predictions++;
+    end
+  endtask
+
+  // The ring stays at the trial's period until it has sampled the first snapshot loaded after
+  // the reset, then shifts at the nominal rate to keep the run short.
+  task automatic end_slow_window(realtime timeout);
+    realtime deadline = $realtime + timeout;
+    realtime loaded;
+    do begin
+      #(cycles(1));
+      loaded = first_load_after(release_time);
+    end while ((loaded < 0.0 || first_sample_after(loaded) < 0.0) && $realtime < deadline);
+    ring_period = NOMINAL_RING_PERIOD;
+  endtask
+
+  // TRIALS
+  int      trials = 0;
+  int      trials_on_load = 0;
+  string   offsets_on_load = "";
+  int      distance_low = 0;
+  int      distance_high = 0;
+  int      arrivals = 0;
+  real     arrival_low = 0.0;
+  real     arrival_high = 0.0;
+  int      update_trials [UPDATE_EDGES_MAX+1];
+  int      requests_across = 0;
+  int      acknowledges_across = 0;
+  int      requests_seen_high = 0;
+  int      width_low = 0;
+  int      width_high = 0;
+
+  function automatic string describe_trial(plan_t p);
+    string text = "";
+    if (p.core_period != 1.0) text = $sformatf("core_clk %0.3f ns, ", p.core_period);
+    if (p.update_edges > 0)
+      text = {text, $sformatf("ring period %0d, update on ring edge %0d before the cut, ", p.ring_period, p.update_edges)};
+    if (p.restart >= 0)
+      text = {text, $sformatf("core_rst_n %0d core cycles after the edge for %0d, ring restart %0d core cycles after the release",
+                              p.offset, p.width, p.restart)};
+    else
+      text = {text, $sformatf("core_rst_n %0d core cycles after the edge for %0d, release %0d core cycles after the ring edge",
+                              p.offset, p.width, p.offset + p.width)};
+    return text;
+  endfunction
+
+  task automatic trial(plan_t p, output bit done);
+    ring_fields_t f;
+    realtime loaded, first_load, answer, deadline, cut_edge, arrival;
+    int hazards_before = hazards;
+    int torn_before = torn_captures;
+    int distance;
+    int sweep_value;
+    string first_kind;
+
+    done = 1'b0;
+    trial_label = describe_trial(p);
+    core_period = p.core_period;
+    ring_period = p.slow_window ? NOMINAL_RING_PERIOD : p.ring_period;
+    restart_ring();
+    wait_traffic(cycles(20.0 * ring_period * 100));
+    ring_period = p.ring_period;
+    if (p.update_edges > 0) find_request_after_update(p.update_edges, cut_edge);
+    else find_open_request(p.held_edges, cut_edge);
+    if (cut_edge < 0.0) begin
+      fail($sformatf("%s: no status request to cut in %0d attempts", trial_label, CUT_ATTEMPTS));
+      return;
+    end
+
+    // cut
+    if (p.restart >= 0) ring_running = 1'b0;
+    pulse_core_reset(cut_edge + cycles(p.offset + 0.25), p.width);
+    fork
+      look_at_request();
+    join_none
+    if (p.restart >= 0) begin
+      ring_rise_edge = release_edge + longint'(p.restart);
+      ring_running = 1'b1;
+    end
+    if (p.slow_window)
+      fork
+        end_slow_window(cycles(200.0 * p.ring_period));
+      join_none
+
+    // the ring's answer, then two captures at once
+    deadline = $realtime + cycles(p.offset + p.width + (p.restart > 0 ? p.restart : 0) + 40.0 * ring_period);
+    while (sample_time < reset_time && $realtime < deadline) #(cycles(1));
+    if (sample_time < reset_time) begin
+      fail($sformatf("%s: the ring never took the cut request", trial_label));
+      return;
+    end
+    answer = sample_time;
+    capture("first capture after the ring's answer", f, loaded);
+    first_kind = loaded == CAPTURE_NONE ? "torn" : loaded == CAPTURE_RESET ? "the ring's reset value" :
+                 loaded < reset_time ? "loaded before the reset" : "loaded after it";
+    capture("second capture", f, loaded);
+
+    // normal operation again
+    wait_for(lane0_word_time, release_time, cycles(5000.0 + 40.0 * ring_period), "no lane 0 data after the reset");
+    wait_traffic(cycles(5000.0 + 40.0 * ring_period));
+    repeat (CAPTURE_DELAY_EDGES) @(posedge ring_clk);
+    capture("capture after the link restarted", f, loaded);
+    if (loaded < release_time)
+      fail($sformatf("%s: the capture after the link restarted shows no snapshot loaded after the reset", trial_label));
+    if (f.applied_enable !== 1'b1 || f.applied_three_lane !== 1'b1 || f.applied_seed !== link_seed)
+      fail($sformatf("%s: applied configuration %0d, %0d, %h after the reset, expected 1, 1, %h", trial_label,
+                     f.applied_enable, f.applied_three_lane, f.applied_seed, link_seed));
+    if (f.data_blocks == 0 || f.data_blocks > accepted)
+      fail($sformatf("%s: data_blocks %0d with %0d transfers taken since the reset", trial_label, f.data_blocks,
+                     accepted));
+    if (f.idle_blocks == 0 || f.fec_frames == 0)
+      fail($sformatf("%s: idle_blocks %0d, fec_frames %0d with the link running", trial_label, f.idle_blocks,
+                     f.fec_frames));
+    if (f.credit_errors != 0 || f.lane_underruns != 0)
+      fail($sformatf("%s: credit_errors %0d, lane_underruns %0d after the reset", trial_label, f.credit_errors,
+                     f.lane_underruns));
+    if (hazards > hazards_before && torn_captures == torn_before)
+      fail($sformatf("%s: the ring sampled sts_data as it changed, but no capture showed it", trial_label));
+
+    // distance of the answer from the first load after the reset, and that load's arrival
+    first_load = first_load_after(release_time);
+    distance = int'((answer - first_load) / core_period);
+    if (trials == 0 || distance < distance_low) distance_low = distance;
+    if (trials == 0 || distance > distance_high) distance_high = distance;
+    if (p.restart < 0) begin
+      arrival = (first_sample_after(first_load) - release_time) / cycles(p.ring_period);
+      if (arrivals == 0 || arrival < arrival_low) arrival_low = arrival;
+      if (arrivals == 0 || arrival > arrival_high) arrival_high = arrival;
+      arrivals++;
+    end
+    if (trials == 0 || p.width < width_low) width_low = p.width;
+    if (trials == 0 || p.width > width_high) width_high = p.width;
+    update_trials[p.update_edges]++;
+    if (request_at_reset === 1'b1) requests_across++;
+    if (request_at_reset === 1'b1 && acknowledge_at_reset === 1'b1) acknowledges_across++;
+    if (request_at_look === 1'b1) requests_seen_high++;
+    trials++;
+    sweep_value = p.restart >= 0 ? p.restart : p.offset + p.width;
+    if (hazards > hazards_before) begin
+      trials_on_load++;
+      offsets_on_load = {offsets_on_load, offsets_on_load == "" ? "" : ", ",
+                         $sformatf("%s %0d", p.restart >= 0 ? "restart" : "release", sweep_value)};
+    end
+    note($sformatf("TRIAL %s: sampling edge %0d core cycles from the first load after the reset, first capture %s",
+                   trial_label, distance, first_kind));
+    done = 1'b1;
+  endtask
+
+  // PLANS
+  function automatic plan_t cut(realtime core_ns, int period, int held, int offset, int width, int restart);
+    plan_t p;
+    p.core_period = core_ns;
+    p.ring_period = period;
+    p.slow_window = 1'b0;
+    p.held_edges = held;
+    p.update_edges = 0;
+    p.offset = offset;
+    p.width = width;
+    p.restart = restart;
+    return p;
+  endfunction
+
+  // Steady slow ring. The release point, offset plus width, is swept in single core cycles up to
+  // 2 * period - 30, and in steps of four beyond. Near 2 * period - 52 a load at the end of the
+  // reset wait meets the ring's sample of the cut request two ring edges after the cut. There
+  // every update edge from 4 to 6 is run, because these leave the core's acknowledge from before
+  // the reset in flight or in the ring's synchronizer. Elsewhere the update edge, the offset and
+  // the width up to 40 are spread across the sweep.
+  function automatic void plan_update_slow();
+    int periods[4] = '{27, 33, 40, 46};
+    foreach (periods[i]) begin
+      int period = periods[i];
+      for (int release_at = 1; release_at <= 2 * period + 8 && release_at < period + 40; release_at++) begin
+        int low = release_at > 40 ? release_at - 40 : 0;
+        int high = release_at - 1 < period - 1 ? release_at - 1 : period - 1;
+        int first = 1 + (release_at + i) % UPDATE_EDGES_MAX;
+        int last = first;
+        if (release_at > 2 * period - 30 && release_at % 4 != 0) continue;
+        if (release_at >= 2 * period - 55 && release_at <= 2 * period - 49) begin
+          first = 4;
+          last = 6;
+        end
+        for (int update = first; update <= last; update++) begin
+          plan_t p = cut(1.0, period, 1, low + (release_at * 7 + period) % (high - low + 1), 0, -1);
+          p.slow_window = 1'b1;
+          p.update_edges = update;
+          p.width = release_at - p.offset;
+          plan.push_back(p);
+        end
+      end
+    end
+  endfunction
+
+  // Ring gated after the edge that took the request and restarted at about 100 MHz. The restart
+  // is swept in single core cycles, with the update edge, the offset within the ring period and
+  // the width spread across it.
+  function automatic void plan_update_gated(realtime core_ns);
+    int period = int'(10.0 / core_ns);
+    for (int restart = 1; restart <= 80; restart++) begin
+      plan_t p = cut(core_ns, period, 1, (restart * 3) % period, 1 + (restart * 7) % 40, restart);
+      p.update_edges = 1 + restart % UPDATE_EDGES_MAX;
+      plan.push_back(p);
+    end
+  endfunction
+
+  // RUN CONTROL
+  initial begin : main
+    int window_ps;
+    $timeformat(-9, 3, " ns", 12);
+    void'($value$plusargs("run=%s", run_name));
+    window_ps = 100;
+    void'($value$plusargs("window_ps=%d", window_ps));
+    window_ns = window_ps / 1000.0;
+    rng_seed(1);
+
+    case (run_name)
+      "stopped1", "stopped2":
+        for (int restart = 1; restart <= RESET_WAIT_CYCLES + 3 * NOMINAL_RING_PERIOD; restart++)
+          plan.push_back(cut(1.0, NOMINAL_RING_PERIOD, run_name == "stopped1" ? 1 : 2, 2, RESET_PULSE_CYCLES, restart));
+      "slow40", "slow30", "nominal10": begin
+        int period;
+        period = run_name == "slow40" ? 40 : run_name == "slow30" ? 30 : NOMINAL_RING_PERIOD;
+        for (int offset = 0; offset < period; offset++)
+          plan.push_back(cut(1.0, period, 1, offset, RESET_PULSE_CYCLES, -1));
+      end
+      "update_slow": plan_update_slow();
+      "update_gated": plan_update_gated(1.0);
+      "update_gated_slow_core": begin
+        plan_update_gated(2.5);
+        plan_update_gated(10.0 / 3.0);
+      end
+      default: begin
+        $display("BENCH FAIL %s: no such run", run_name);
+        $finish;
+      end
+    endcase
+    note($sformatf("run %s: %0d trials, monitor window %0d ps", run_name, plan.size(), window_ps));
+    if (!monitor_self_test()) begin
+      $display("BENCH FAIL %s: monitor self-test, a window of %0d ps must flag a change on the sampling edge and none a core cycle away",
+               run_name, window_ps);
+      $finish;
+    end
+
+    // bring-up
+    core_period = plan[0].core_period;
+    ring_period = plan[0].slow_window ? NOMINAL_RING_PERIOD : plan[0].ring_period;
+    #(cycles(30));
+    ring_rst_n = 1'b1;
+    #(cycles(10));
+    lane01_rst_n = 1'b1;
+    lane2_rst_n = 1'b1;
+    #(cycles(10));
+    @(posedge core_clk);
+    #(cycles(0.25));
+    core_rst_n = 1'b1;
+    release_time = $realtime;
+    do link_seed = seed_t'(rng_next() >> 20); while (link_seed == '0 || link_seed == RESET_SEED);
+    configure(1'b1, 1'b1, link_seed);
+    sending = 1'b1;
+    wait_traffic(cycles(20000.0));
+
+    foreach (plan[i]) begin
+      bit done;
+      trial(plan[i], done);
+      if (!done) break;
+    end
+    finish_run();
+  end
+
+  initial begin : watchdog
+    #1;
+    while (core_edge < WATCHDOG_CYCLES) #(cycles(1000));
+    $display("BENCH FAIL %s: watchdog at %t", run_name, $realtime);
+    $finish;
+  end
+
+  task automatic finish_run();
+    string updates = "";
+    for (int k = 1; k <= UPDATE_EDGES_MAX; k++)
+      if (update_trials[k] > 0) updates = {updates, updates == "" ? "" : " ", $sformatf("%0d", k)};
+    note($sformatf("SWEEP %s: %0d trials, sampling edge %0d to %0d core cycles from the first load after the reset, on it in %0d (%s)%s%s%s",
+                   run_name, trials, distance_low, distance_high, trials_on_load,
+                   offsets_on_load == "" ? "none" : offsets_on_load,
+                   updates == "" ? "" : $sformatf(", update on ring edge %s before the cut", updates),
+                   width_low == width_high ? "" : $sformatf(", reset %0d to %0d core cycles", width_low, width_high),
+                   arrivals == 0 ? "" : $sformatf(", first new snapshot at the ring %0.1f to %0.1f ring cycles after the release",
+                                                  arrival_low, arrival_high)));
+    if (updates != "")
+      note($sformatf("CONFIGURATION %s: request high at the reset in %0d trials, acknowledged before it in %0d, high when the core first takes it after the release in %0d, %0d cuts tried again",
+                     run_name, requests_across, acknowledges_across, requests_seen_high, missed_predictions));
+    note($sformatf("MONITOR %s: %0d sampling edges, %0d on a change of sts_data, %0d unordered, %0d on the first ring edge after a request, %0d loads",
+                   run_name, sampling_edges, hazards, unordered, early_answers, load_at.size()));
+    note($sformatf("CAPTURES %s: %0d, %0d torn", run_name, captures, torn_captures));
+    $display("%0d errors", errors);
+    if (errors == 0) $display("BENCH PASS %s", run_name);
+    else $display("BENCH FAIL %s: %s", run_name, first_error);
+    $finish;
+  endtask
+
+  `undef PROBE_STS_REQ
+  `undef PROBE_STS_ACK
+  `undef PROBE_STS_DATA
+  `undef PROBE_SNAPSHOT
+  `undef PROBE_CFG_REQ
+  `undef PROBE_CFG_ACK
+
+endmodule
