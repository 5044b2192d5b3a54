`timescale 1ns/1ps

package txgb_sp_gating_pkg;

  localparam int POINTS = 43;
  localparam int REPORT_LIMIT = 5;      // messages a point and check

  typedef enum int {MISSED, EXTRA, GLITCH, BLOCKED, CHECKS} check_t;

  const string CHECK_NAME [CHECKS] = '{"access without edge", "edge in gated cycle", "glitch",
                                       "shift edge held"};

  typedef struct {
    string   name;
    longint  source_edges;
    longint  accesses;
    longint  edges;
    longint  gated_cycles;
    longint  test_edges;
    longint  unknown;                   // edges with the access or scan_en unknown
    longint  misses [CHECKS];
    bit      pending;
    realtime source_time;
    logic    access;
    logic    test;
    realtime rises [$];
  } point_t;

  point_t points [POINTS];
  bit     shift_run = 1'b0;             // every point must pass shift edges

  // EDGES
  function automatic void miss(int id, check_t check, realtime at, string detail = "");
    points[id].misses[check]++;
    if (points[id].misses[check] <= REPORT_LIMIT)
      $error("GATING %s: %s at %0.3f ns%s", points[id].name, CHECK_NAME[check], at, detail);
  endfunction

  function automatic void source_rise(int id, logic access, logic test);
    if (points[id].pending) judge(id);
    points[id].pending = 1'b1;
    points[id].source_time = $realtime;
    points[id].access = access;
    points[id].test = test;
  endfunction

  function automatic void gated_rise(int id);
    points[id].rises.push_back($realtime);
  endfunction

  // A gate's clock falls with its source, so a fall while the source is
  // still high ends a pulse that started late or was cut short.
  function automatic void gated_fall(int id, logic source);
    if (source === 1'b1) miss(id, GLITCH, $realtime, ", falling with the source high");
  endfunction

  // An edge is judged at the next falling edge of its source, once every
  // rise of the gated clock in its time step is in, whatever their order.
  function automatic void judge(int id);
    bit rose = 1'b0;

    foreach (points[id].rises[i]) begin
      if (points[id].pending && points[id].rises[i] == points[id].source_time) rose = 1'b1;
      else miss(id, GLITCH, points[id].rises[i], ", rising off a source edge");
    end
    points[id].rises.delete();
    if (!points[id].pending) return;
    points[id].pending = 1'b0;

    points[id].source_edges++;
    if (rose) points[id].edges++;
    else points[id].gated_cycles++;

    if (points[id].test === 1'b1) begin
      points[id].test_edges++;
      if (!rose) miss(id, BLOCKED, points[id].source_time);
    end else if (points[id].access === 1'b1) begin
      points[id].accesses++;
      if (!rose) miss(id, MISSED, points[id].source_time);
    end else if (points[id].access === 1'b0 && points[id].test === 1'b0) begin
      if (rose) miss(id, EXTRA, points[id].source_time);
    end else begin
      points[id].unknown++;
    end
  endfunction

  // SUMMARY
  function automatic string padded(string text);
    string result = text;
    while (result.len() < 18) result = {result, " "};
    return result;
  endfunction

  function automatic void report();
    int     failed = 0;
    int     idle = 0;
    longint source_edges = 0;
    longint total [CHECKS] = '{default: 0};

    foreach (points[id]) judge(id);

    $display("GATING TABLE %s %9s %9s %9s %9s %7s %7s %6s %6s %6s %6s %6s", padded("point"), "src_edges",
             "accesses", "edges", "gated", "shift", "unknown", "duty", "miss", "extra", "glitch", "held");
    foreach (points[id]) begin
      point_t p = points[id];
      real    duty = p.source_edges == 0 ? 0.0 : real'(p.edges) / real'(p.source_edges);
      longint misses = 0;

      $display("GATING TABLE %s %9d %9d %9d %9d %7d %7d %6.3f %6d %6d %6d %6d", padded(p.name), p.source_edges,
               p.accesses, p.edges, p.gated_cycles, p.test_edges, p.unknown, duty, p.misses[MISSED], p.misses[EXTRA],
               p.misses[GLITCH], p.misses[BLOCKED]);
      foreach (total[check]) begin
        total[check] += p.misses[check];
        misses += p.misses[check];
      end
      source_edges += p.source_edges;
      if (misses != 0) failed++;
      if (p.name == "") begin
        $error("GATING point %0d was never set up", id);
        failed++;
      end
      if (shift_run && p.test_edges == 0) begin
        $error("GATING %s: no source edge in shift", p.name);
        failed++;
      end
      if (!shift_run && p.accesses == 0) begin
        $display("GATING NOTE %s: no access in this run", p.name);
        idle++;
      end
    end

    // A run that ends before the clocks start has checked nothing.
    if (source_edges == 0) begin
      $error("GATING no source clock edge in the run");
      failed = POINTS;
    end

    if (failed == 0) begin
      $display("GATING PASS: %0d points, %0d without an access", POINTS, idle);
    end else begin
      $display("GATING FAIL: %0d of %0d points, misses %0d, extra edges %0d, glitches %0d, held shift edges %0d",
               failed, POINTS, total[MISSED], total[EXTRA], total[GLITCH], total[BLOCKED]);
      $error("GATING FAIL");
    end
  endfunction

endpackage

// ONE GATED POINT
module txgb_sp_gate_check #(
  parameter int    ID = 0,
  parameter string NAME = "",
  parameter int    INDEX = -1           // appended to NAME
) (
  input logic source,
  input logic gated,
  input logic access,
  input logic scan_en
);
  import txgb_sp_gating_pkg::*;

  initial points[ID].name = INDEX < 0 ? NAME : $sformatf("%s %0d", NAME, INDEX);

  always @(posedge source) source_rise(ID, access, scan_en);
  always @(posedge gated) gated_rise(ID);
  always @(negedge gated) gated_fall(ID, source);
  always @(negedge source) judge(ID);

endmodule

// EVERY GATED POINT
// The checker is bound into txgb, so the dotted names below resolve upwards
// into the design.
`define SP_POINT(instance, number, label, position, source_clk, gated_clk, enable) \
  txgb_sp_gate_check #(.ID(number), .NAME(label), .INDEX(position)) instance ( \
    .source(source_clk), .gated(gated_clk), .access(enable), .scan_en(scan_en));

`define SP_STAGING(first, lane, label) \
  for (genvar word = 0; word < 4; word++) begin : g_``lane \
    `SP_POINT(u_point, first + word, label, word, u_gearbox.lane.clk, u_gearbox.lane.g_staging[word].gated_clk, \
              u_gearbox.lane.slice_valid \
              && (u_gearbox.lane.fill_word[word] || u_gearbox.lane.fill_word[(word + 3) % 4])) \
  end

module txgb_sp_gating (
  input logic core_clk,
  input logic scan_en
);

  // BANKS
  // A bank's one clock pin takes an edge for every access, a read or a write.
  `SP_POINT(u_bank0, 0, "bank0 clk", -1, core_clk, u_ingress.u_bank0.u_macro.clk, u_ingress.u_bank0.u_macro.ce_in)
  `SP_POINT(u_bank1, 1, "bank1 clk", -1, core_clk, u_ingress.u_bank1.u_macro.clk, u_ingress.u_bank1.u_macro.ce_in)
  `SP_POINT(u_bank2, 2, "bank2 clk", -1, core_clk, u_ingress.u_bank2.u_macro.clk, u_ingress.u_bank2.u_macro.ce_in)
  `SP_POINT(u_bank3, 3, "bank3 clk", -1, core_clk, u_ingress.u_bank3.u_macro.clk, u_ingress.u_bank3.u_macro.ce_in)

  // LANE FIFO WRITE CLOCKS
  `SP_POINT(u_fifo0_ram0, 4, "fifo0 ram0 wclk", -1, core_clk, u_fifo0.u_ram0.u_macro.wclk, u_fifo0.u_ram0.u_macro.wen_in)
  `SP_POINT(u_fifo0_ram1, 5, "fifo0 ram1 wclk", -1, core_clk, u_fifo0.g_upper.u_ram1.u_macro.wclk,
            u_fifo0.g_upper.u_ram1.u_macro.wen_in)
  `SP_POINT(u_fifo1_ram0, 6, "fifo1 ram0 wclk", -1, core_clk, u_fifo1.u_ram0.u_macro.wclk, u_fifo1.u_ram0.u_macro.wen_in)
  `SP_POINT(u_fifo1_ram1, 7, "fifo1 ram1 wclk", -1, core_clk, u_fifo1.g_upper.u_ram1.u_macro.wclk,
            u_fifo1.g_upper.u_ram1.u_macro.wen_in)
  `SP_POINT(u_fifo2_ram0, 8, "fifo2 ram0 wclk", -1, core_clk, u_fifo2.u_ram0.u_macro.wclk, u_fifo2.u_ram0.u_macro.wen_in)

  // HOLDING REGISTERS
  for (genvar pair = 0; pair < 2; pair++) begin : g_hold
    `SP_POINT(u_point, 9 + pair, "hold register", pair, core_clk, u_ingress.g_hold[pair].gated_clk,
              u_ingress.hold_load[pair])
  end

  // CONTROL STORE GROUPS
  for (genvar group = 0; group < 16; group++) begin : g_store
    `SP_POINT(u_point, 11 + group, "store group", group, core_clk, u_ingress.g_store[group].gated_clk,
              u_ingress.write && u_ingress.wr_ptr[7:4] == group)
  end

  // PREFETCH QUEUE PLACES
  for (genvar place = 0; place < 3; place++) begin : g_queue
    `SP_POINT(u_point, 27 + place, "queue place", place, core_clk, u_ingress.g_queue[place].gated_clk,
              u_ingress.shift[place] || u_ingress.fill[place])
  end

  // LANE STAGING WORDS
  `SP_STAGING(30, u_lane0, "lane0 staging")
  `SP_STAGING(34, u_lane1, "lane1 staging")
  `SP_STAGING(38, u_lane2, "lane2 staging")

  // STATUS SNAPSHOT
  `SP_POINT(u_status, 42, "status snapshot", -1, core_clk, u_link.status_clk, u_link.sts_load)

  final txgb_sp_gating_pkg::report();

endmodule

bind txgb txgb_sp_gating u_sp_gating (.core_clk(core_clk), .scan_en(scan_en));

// SHIFT RUN
// Scan shift with every clock running at its working rate. The resets stay
// high, as in the scan bench, so the gates see every edge from the first.
module txgb_sp_shift_tb;

  localparam realtime WINDOW = 400.0;

  logic        core_clk = 1'b0;
  logic        lane01_clk = 1'b0;
  logic        lane2_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;
  wire         tl_credit;
  wire  [79:0] lane0_data;
  wire  [79:0] lane1_data;
  wire  [63:0] lane2_data;
  wire         lane0_fwd_clk;
  wire         lane1_fwd_clk;
  wire         lane2_fwd_clk;
  wire         ring_out;

  txgb dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .tl_data       (128'd0),
    .tl_ctrl       (4'd0),
    .tl_valid      (1'b0),
    .tl_credit     (tl_credit),
    .lane01_clk    (lane01_clk),
    .lane01_rst_n  (1'b1),
    .lane2_clk     (lane2_clk),
    .lane2_rst_n   (1'b1),
    .lane0_data    (lane0_data),
    .lane0_fwd_clk (lane0_fwd_clk),
    .lane1_data    (lane1_data),
    .lane1_fwd_clk (lane1_fwd_clk),
    .lane2_data    (lane2_data),
    .lane2_fwd_clk (lane2_fwd_clk),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in       (1'b0),
    .ring_capture  (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial #0.21 forever #0.5 core_clk = ~core_clk;
  initial #0.63 forever #1.0 lane01_clk = ~lane01_clk;
  initial #0.37 forever #0.8 lane2_clk = ~lane2_clk;
  initial #2.9 forever #5.0 ring_clk = ~ring_clk;

  always @(negedge core_clk) scan_in <= 12'($urandom);

  initial begin
    txgb_sp_gating_pkg::shift_run = 1'b1;
    #(WINDOW);
    $display("SHIFT DONE after %0.1f ns", WINDOW);
    $finish;
  end

endmodule
