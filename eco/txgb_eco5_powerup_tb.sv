`timescale 1ns/1ps

module txgb_eco5_powerup_tb;
  import txgb_pkg::*;

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {SEED_RESET, 1'b1, 1'b0};
  localparam int      TRIALS = 500;
  localparam realtime SETTLE_NS = 600.0;         // the handshake ends well inside this
  localparam int      BAD_TRIAL_REPORTS = 10;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [127:0] tl_data = '0;
  logic [3:0]   tl_ctrl = '0;
  logic         tl_valid = 1'b0;
  wire          tl_credit;
  logic         lane01_clk = 1'b0;
  logic         lane01_rst_n = 1'b1;
  logic         lane2_clk = 1'b0;
  logic         lane2_rst_n = 1'b1;
  wire  [79:0]  lane0_data;
  wire          lane0_fwd_clk;
  wire  [79:0]  lane1_data;
  wire          lane1_fwd_clk;
  wire  [63:0]  lane2_data;
  wire          lane2_fwd_clk;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  wire          ring_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  txgb dut (.*);

  // CLOCKS
  // A clock that is switched off finishes its cycle low, and one switched on rises half a
  // period later. The lanes stay in reset throughout, so the link never starts.
  bit core_run = 1'b1;
  bit ring_run = 1'b0;

  initial forever begin
    wait (core_run);
    #0.5 core_clk = 1'b1;
    #0.5 core_clk = 1'b0;
  end

  initial forever begin
    wait (ring_run);
    #5.0 ring_clk = 1'b1;
    #5.0 ring_clk = 1'b0;
  end

  initial #0.3 forever #1.0 lane01_clk = ~lane01_clk;
  initial #0.7 forever #0.8 lane2_clk = ~lane2_clk;

  longint ring_edges = 0;
  always @(posedge ring_clk) ring_edges++;

  task automatic wait_ring_edges(int count);
    longint target = ring_edges + count;
    wait (ring_edges >= target);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic core_edges(int count);
    core_run = 1'b1;
    repeat (count) @(posedge core_clk);
    core_run = 1'b0;
  endtask

  function automatic real draw(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  // CORE COPIES
  // The core copies cfg_data on a core_clk edge with cfg_copy high. Each trial names the values
  // that it may copy.
  logic [CONFIG_BITS-1:0] allowed [$];
  int                     wrong_copies = 0;
  string                  wrong_copy = "";

  logic [CONFIG_BITS-1:0] copy_data;

  always @(posedge core_clk) begin
    copy_data = dut.u_link.cfg_data;
    if (dut.u_link.cfg_copy !== 1'b0 && dut.core_reset_n === 1'b1) begin
      if (dut.u_link.cfg_copy !== 1'b1 || $isunknown(copy_data) || !(copy_data inside {allowed})) begin
        wrong_copies++;
        if (wrong_copy == "")
          wrong_copy = $sformatf("copy of %h at %0t with cfg_copy %b", copy_data, $realtime, dut.u_link.cfg_copy);
      end
    end
  end

  // Empty when the handshake is idle and the core holds the expected value.
  function automatic string handshake_state(logic [CONFIG_BITS-1:0] expected);
    string faults = "";
    if (dut.u_ring.cfg_req !== 1'b0) faults = {faults, " cfg_req high"};
    if (dut.u_ring.cfg_loaded !== 1'b0) faults = {faults, " load pending"};
    if (dut.u_ring.cfg_pending !== 1'b0) faults = {faults, " update pending"};
    if (dut.u_link.cfg_ack !== 1'b0) faults = {faults, " cfg_ack high"};
    if (dut.u_link.cfg_need !== 1'b0) faults = {faults, " cfg_need high"};
    if (dut.u_link.config_valid !== 1'b1) faults = {faults, " no copy made"};
    if (dut.u_link.config_copy !== expected)
      faults = {faults, $sformatf(" core holds %h, expected %h", dut.u_link.config_copy, expected)};
    return faults;
  endfunction

  // Verdict of one trial, after its settle time.
  int bad_trials [string];

  function automatic void judge(string loop, int trial, logic [CONFIG_BITS-1:0] expected, string draws);
    string faults = handshake_state(expected);
    if (wrong_copies != 0) faults = {$sformatf(" %0d wrong copies, first %s,", wrong_copies, wrong_copy), faults};
    if (faults == "") return;
    bad_trials[loop]++;
    if (bad_trials[loop] <= BAD_TRIAL_REPORTS)
      $display("%t %s trial %0d bad:%s, with %s", $realtime, loop, trial, faults, draws);
  endfunction

  function automatic void start_trial(logic [CONFIG_BITS-1:0] values [$]);
    allowed = values;
    wrong_copies = 0;
    wrong_copy = "";
  endfunction

  // The ring's update register takes a value from the shift register as its port would, without
  // the 170 ring cycles of an access. A forced value stays in a variable after its release.
  logic [RING_BITS-1:0] shift_deposit;

  task automatic update_on_next_edge(logic [CONFIG_BITS-1:0] value);
    @(negedge ring_clk);
    shift_deposit = dut.u_ring.shift_register;
    shift_deposit[CONFIG_BITS-1:0] = value;
    force dut.u_ring.shift_register = shift_deposit;
    release dut.u_ring.shift_register;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // POWER-UP WITH RING_CLK STILL
  // Per trial, ring_clk stands with both resets asserted, and the ring's handshake flops take
  // random values as a power-up leaves them. core_rst_n is released, and ring_clk starts later
  // with ring_rst_n asserted over its first edges. The core may copy only the update
  // register's reset value.
  logic                   powerup_req;
  logic                   powerup_loaded;
  logic                   powerup_pending;
  logic [CONFIG_BITS-1:0] powerup_data;
  logic [1:0]             powerup_filled;
  logic                   powerup_recent;
  logic                   powerup_cleared;
  logic [5:0]             powerup_core_sync;
  logic [1:0]             powerup_core_reset_sync;

  task automatic deposit_powerup_state();
    powerup_req = 1'($urandom);
    powerup_loaded = 1'($urandom);
    powerup_pending = 1'($urandom);
    powerup_data = CONFIG_BITS'($urandom);
    powerup_filled = 2'($urandom);
    powerup_recent = 1'($urandom);
    powerup_cleared = 1'($urandom);
    powerup_core_sync = 6'($urandom);
    powerup_core_reset_sync = 2'($urandom);
    force dut.u_ring.cfg_req = powerup_req;
    force dut.u_ring.cfg_loaded = powerup_loaded;
    force dut.u_ring.cfg_pending = powerup_pending;
    force dut.u_ring.cfg_data = powerup_data;
    force dut.u_ring.ack_sync_filled = powerup_filled;
    force dut.u_ring.cfg_req_recent = powerup_recent;
    force dut.u_ring.cfg_cleared = powerup_cleared;
    force dut.u_ring.u_core_sync.stage_q = powerup_core_sync;
    force dut.u_ring.u_core_reset_sync.stage_q = powerup_core_reset_sync;
    #0.01;
    release dut.u_ring.cfg_req;
    release dut.u_ring.cfg_loaded;
    release dut.u_ring.cfg_pending;
    release dut.u_ring.cfg_data;
    release dut.u_ring.ack_sync_filled;
    release dut.u_ring.cfg_req_recent;
    release dut.u_ring.cfg_cleared;
    release dut.u_ring.u_core_sync.stage_q;
    release dut.u_ring.u_core_reset_sync.stage_q;
  endtask

  task automatic powerup_trial(int trial);
    realtime core_alone, release_offset;
    int held_edges;
    string draws, state;

    start_trial('{CONFIG_RESET});
    core_alone = draw(5.0, 300.0);
    held_edges = $urandom_range(1, 4);
    release_offset = draw(1.0, 9.0);

    // BOTH RESETS, RING_CLK STILL
    ring_run = 1'b0;
    #20;
    core_run = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat ($urandom_range(3, 10)) @(posedge core_clk);
    #(draw(0.1, 0.9));
    deposit_powerup_state();
    state = $sformatf("cfg_req %b cfg_loaded %b cfg_pending %b cfg_data %h ack_sync_filled %b cfg_req_recent %b cfg_cleared %b core_sync %h core_reset_sync %b",
                      powerup_req, powerup_loaded, powerup_pending, powerup_data, powerup_filled, powerup_recent, powerup_cleared,
                      powerup_core_sync, powerup_core_reset_sync);

    // CORE OUT OF RESET
    @(posedge core_clk);
    #(draw(0.1, 0.9));
    core_rst_n = 1'b1;
    #(core_alone);

    // RING CLOCK STARTED IN RING RESET
    ring_run = 1'b1;
    wait_ring_edges(held_edges);
    #(release_offset);
    ring_rst_n = 1'b1;
    draws = $sformatf("%s, ring_clk started %0.3f ns after core_rst_n rose, ring_rst_n released %0.3f ns after ring edge %0d",
                      state, core_alone, release_offset, held_edges);
    #(SETTLE_NS);
    judge("powerup", trial, CONFIG_RESET, draws);
  endtask

  // RING RESET JUST AFTER A CORE RESET
  // Per trial, with both clocks running, core_rst_n is held over a few ring edges and B is
  // updated on ring edge U. core_rst_n is released in the ring cycle after edge U+1, ring_rst_n
  // falls near edge U+2, and core_clk stops after one to three of its edges behind edge U+2 or
  // not at all. W is updated on the third to fifth edge after the ring reset, and a stopped
  // core_clk gives a burst of edges near W's load and then runs on. The core must end with W.
  task automatic late_ack_trial(int trial);
    logic [CONFIG_BITS-1:0] first, second;
    int reset_edges, stop_edges, held_edges, update_after, burst_edges;
    real release_after, assert_after, burst_after, restart_after;
    longint update_edge, release_edge;
    realtime edge_time, release_time;
    string draws, core_note;

    first = CONFIG_BITS'($urandom);
    second = CONFIG_BITS'($urandom);
    reset_edges = $urandom_range(3, 5);
    release_after = draw(0.3, 9.7);
    assert_after = draw(-8.0, 12.0);
    stop_edges = $urandom_range(0, 3);
    held_edges = $urandom_range(1, 3);
    update_after = $urandom_range(3, 5);
    burst_edges = $urandom_range(1, 3);
    burst_after = draw(15.0, 60.0);
    restart_after = draw(30.0, 230.0);
    start_trial('{first, second, CONFIG_RESET});

    // CORE RESET OVER A FEW RING EDGES
    core_run = 1'b1;
    @(negedge ring_clk);
    #(draw(0.1, 4.9));
    core_rst_n = 1'b0;
    wait_ring_edges(reset_edges);

    // B ON EDGE U, THEN CORE RESET RELEASE, CORE CLOCK STOP AND RING RESET
    update_on_next_edge(first);
    update_edge = ring_edges;
    wait (ring_edges >= update_edge + 1);
    edge_time = $realtime;
    fork
      begin
        #(release_after);
        core_rst_n = 1'b1;
      end
      if (stop_edges != 0) begin
        wait (ring_edges >= update_edge + 2);
        repeat (stop_edges) @(posedge core_clk);
        core_run = 1'b0;
      end
      begin
        wait_until(edge_time + 10.0 + assert_after);
        ring_rst_n = 1'b0;
        release_edge = ring_edges + held_edges;
        wait (ring_edges >= release_edge);
        release_time = $realtime;
        #5.0;
        ring_rst_n = 1'b1;
      end
    join

    // W AFTER THE RING RESET, CORE EDGES NEAR ITS LOAD
    fork
      begin
        wait (ring_edges >= release_edge + update_after - 1);
        update_on_next_edge(second);
      end
      if (stop_edges != 0) begin
        wait_until(release_time + burst_after);
        core_edges(burst_edges);
        #(restart_after);
        core_run = 1'b1;
      end
    join

    if (stop_edges == 0) core_note = "running";
    else core_note = $sformatf("stopped after %0d edges behind edge U+2, %0d edges %0.3f ns after edge R and back %0.3f ns later",
                               stop_edges, burst_edges, burst_after, restart_after);
    draws = $sformatf("B %h W %h, core_rst_n low over %0d ring edges and released %0.3f ns after edge U+1, ring_rst_n low %0.3f ns from edge U+2 up to edge R = U+%0d, W on edge R+%0d, core_clk %s",
                      first, second, reset_edges, release_after, assert_after, release_edge - update_edge,
                      update_after, core_note);
    #(SETTLE_NS);
    judge("late ack", trial, second, draws);
  endtask

  // CLEARED REQUEST ANSWERED LATE
  // Per trial, V is updated on ring edge K-3 with core_rst_n asserted, and core_rst_n is released
  // after edge K-1, on which the request rose. core_clk stops after one or two working edges with
  // V in the core's synchronizer, and ring_rst_n falls after edge K, so the ring clears V without
  // an acknowledge. W1 and W are updated after the ring reset, and core_clk comes back as single
  // edges 15 to 35 ns apart and then runs on. The core must end with W and never copy V.
  task automatic cleared_trial(int trial);
    logic [CONFIG_BITS-1:0] stale, first, second;
    int reset_edges, working_edges, held_edges, first_update, second_update, slow_edges;
    real release_after, assert_after, first_edge, period, restart_after;
    longint update_edge, release_edge;
    realtime edge_time, release_time;
    string draws;

    stale = CONFIG_BITS'($urandom);
    first = CONFIG_BITS'($urandom);
    second = CONFIG_BITS'($urandom);
    reset_edges = $urandom_range(3, 5);
    release_after = draw(0.3, 9.7);
    working_edges = $urandom_range(1, 2);
    assert_after = draw(0.3, 9.7);
    held_edges = $urandom_range(1, 3);
    first_update = $urandom_range(3, 5);
    second_update = $urandom_range(first_update + 2, 13);
    first_edge = draw(30.0, 80.0);
    period = draw(15.0, 35.0);
    slow_edges = $urandom_range(4, 10);
    restart_after = draw(30.0, 230.0);
    start_trial('{first, second});

    // CORE RESET OVER A FEW RING EDGES
    core_run = 1'b1;
    @(negedge ring_clk);
    #(draw(0.1, 4.9));
    core_rst_n = 1'b0;
    wait_ring_edges(reset_edges);

    // V ON EDGE K-3, CORE RESET RELEASED AFTER EDGE K-1
    update_on_next_edge(stale);
    update_edge = ring_edges;
    wait (ring_edges >= update_edge + 2);
    edge_time = $realtime;
    #(release_after);
    core_rst_n = 1'b1;

    // CORE CLOCK STOPPED WITH V IN ITS SYNCHRONIZER, RING RESET AFTER EDGE K
    repeat (2 + working_edges) @(posedge core_clk);
    core_run = 1'b0;
    wait_until(edge_time + 10.0 + assert_after);
    ring_rst_n = 1'b0;
    release_edge = ring_edges + held_edges;
    wait (ring_edges >= release_edge);
    release_time = $realtime;
    #5.0;
    ring_rst_n = 1'b1;

    // W1 AND W AFTER THE RING RESET, SLOW CORE EDGES
    fork
      begin
        wait (ring_edges >= release_edge + first_update - 1);
        update_on_next_edge(first);
        wait (ring_edges >= release_edge + second_update - 1);
        update_on_next_edge(second);
      end
      begin
        wait_until(release_time + first_edge - 0.5);
        repeat (slow_edges) begin
          core_edges(1);
          #(period - 0.5);
        end
        #(restart_after);
        core_run = 1'b1;
      end
    join

    draws = $sformatf("V %h W1 %h W %h, core_rst_n low over %0d ring edges and released %0.3f ns after edge K-1, core_clk stopped after %0d working edges, ring_rst_n low %0.3f ns after edge K up to edge R = K+%0d, W1 on edge R+%0d, W on edge R+%0d, %0d core_clk edges %0.3f ns apart from %0.3f ns after edge R, core_clk back %0.3f ns later",
                      stale, first, second, reset_edges, release_after, working_edges, assert_after, held_edges,
                      first_update, second_update, slow_edges, period, first_edge, restart_after);
    #(SETTLE_NS);
    judge("cleared", trial, second, draws);
  endtask

  // RUN
  initial begin
    int trials;
    int failed;
    $timeformat(-9, 3, " ns", 12);
    trials = TRIALS;
    failed = 0;
    void'($value$plusargs("trials=%d", trials));

    // The ports fall after time zero, so the reset synchronizers clear in four states.
    #0.1;
    {core_rst_n, lane01_rst_n, lane2_rst_n, ring_rst_n} = '0;
    #50;
    bad_trials["powerup"] = 0;
    bad_trials["late ack"] = 0;
    bad_trials["cleared"] = 0;

    for (int trial = 0; trial < trials; trial++) powerup_trial(trial);
    $display("POWERUP %0d bad trials of %0d", bad_trials["powerup"], trials);

    // The second loop starts from a finished handshake with both clocks running.
    ring_run = 1'b1;
    for (int trial = 0; trial < trials; trial++) late_ack_trial(trial);
    $display("LATE ACK %0d bad trials of %0d", bad_trials["late ack"], trials);

    for (int trial = 0; trial < trials; trial++) cleared_trial(trial);
    $display("CLEARED %0d bad trials of %0d", bad_trials["cleared"], trials);

    foreach (bad_trials[loop]) failed += bad_trials[loop];
    if (failed != 0) begin
      $error("%0d bad trials", failed);
      $display("FAIL powerup bench: %0d bad trials", failed);
    end else begin
      $display("PASS powerup bench: %0d trials in each loop", trials);
    end
    $finish;
  end

endmodule
