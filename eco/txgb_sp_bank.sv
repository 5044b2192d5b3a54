`timescale 1ns/1ps

// BANK PINS
// The checker is bound into txgb, so the dotted names resolve upwards into the design.
`define SP_BANK_PINS(bank) \
  assign ce[bank] = u_ingress.u_bank``bank.u_macro.ce_in; \
  assign we[bank] = u_ingress.u_bank``bank.u_macro.we_in; \
  assign addr[bank] = u_ingress.u_bank``bank.u_macro.addr_in; \
  assign wd[bank] = u_ingress.u_bank``bank.u_macro.wd_in; \
  assign rd[bank] = u_ingress.u_bank``bank.u_macro.rd_out; \
  always @(posedge u_ingress.u_bank``bank.u_macro.clk) macro_edge(bank); \
  always @(posedge u_ingress.u_bank``bank.u_macro.ce_in) ce_rise(bank);

module txgb_sp_bank_check (
  input logic core_clk,
  input logic scan_en
);

  localparam int ENTRIES = 256;
  localparam int REPORT_LIMIT = 5;      // messages a kind of error
  localparam int PHASES = 27;

  // PINS AND INGRESS
  logic [3:0]        ce;
  logic [3:0]        we;
  logic [3:0][6:0]   addr;
  logic [3:0][63:0]  wd;
  logic [3:0][63:0]  rd;

  `SP_BANK_PINS(0)
  `SP_BANK_PINS(1)
  `SP_BANK_PINS(2)
  `SP_BANK_PINS(3)

  logic             rst_n;
  logic             write;
  logic             issue;
  logic [8:0]       wr_ptr;
  logic [8:0]       rd_ptr;
  logic [127:0]     in_data;
  logic [1:0]       hold_load;
  logic [1:0]       hold_valid;

  assign rst_n = u_ingress.rst_n;
  assign write = u_ingress.write;
  assign issue = u_ingress.issue;
  assign wr_ptr = u_ingress.wr_ptr;
  assign rd_ptr = u_ingress.rd_ptr;
  assign in_data = u_ingress.in_data;
  assign hold_load = u_ingress.hold_load;
  assign hold_valid = u_ingress.hold_valid;

  // ERRORS
  int    errors = 0;
  string first_error = "";
  int    kind_count [string];

  function automatic void fail(string kind, string detail = "");
    string message = detail == "" ? kind : {kind, ", ", detail};
    errors++;
    if (first_error == "") first_error = $sformatf("%s at %0.3f ns", message, $realtime);
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= REPORT_LIMIT) $error("BANK %s at %0.3f ns", message, $realtime);
  endfunction

  // MODEL
  // Entries are numbered from the last core reset. A write waits in its
  // pair's list from its cycle up to the macro edge that stores it.
  typedef struct {
    int     entry;
    longint cycle;
  } pending_t;

  logic [127:0] entry_data [ENTRIES];
  longint       entry_stored [ENTRIES];  // cycle of the macro write, -1 while waiting
  pending_t     pending [2][$];
  int           read_entry [2] = '{-1, -1};   // entry that rd_out shows after the edge
  int           written = 0;               // accepted since the core reset
  int           read_count = 0;            // issued since the core reset

  function automatic void restart();
    foreach (pending[pair]) pending[pair].delete();
    read_entry = '{-1, -1};
    written = 0;
    read_count = 0;
    foreach (entry_stored[entry]) entry_stored[entry] = -1;
  endfunction

  // COUNTS
  longint cycles = 0;
  longint checked_cycles = 0;
  longint writes_stored = 0;
  longint writes_held = 0;
  longint reads_checked = 0;
  longint shift_cycles = 0;
  longint phase_hits [PHASES];
  int     core_resets = 0;
  int     resets_held = 0;                 // reset edges that found a write held
  int     resets_ended = 0;
  int     first_cycle_accesses = 0;        // bank accesses in the first cycle after a reset

  bit     armed = 1'b0;
  bit     in_reset = 1'b0;

  initial foreach (phase_hits[phase]) phase_hits[phase] = 0;

  // PHASES
  // A phase is the valid holding register, the write's pair and the read's
  // pair, each none, 0 or 1, numbered as 9 x hold + 3 x write + read.
  function automatic string phase_part(int value);
    return value == 0 ? "none" : $sformatf("%0d", value - 1);
  endfunction

  function automatic bit phase_possible(int phase);
    int hold = phase / 9;
    int write_pair = (phase / 3) % 3;
    int read_pair = phase % 3;
    return hold == 0 || (write_pair != hold && read_pair != hold);
  endfunction

  function automatic void count_phase(logic [1:0] valid, logic [1:0] write_at, logic [1:0] read_at);
    int hold = valid[0] ? 1 : valid[1] ? 2 : 0;
    int write_pair = write_at[0] ? 1 : write_at[1] ? 2 : 0;
    int read_pair = read_at[0] ? 1 : read_at[1] ? 2 : 0;
    int phase = 9 * hold + 3 * write_pair + read_pair;
    if (valid == 2'b11) begin
      fail("both holding registers valid");
      return;
    end
    phase_hits[phase]++;
    if (!phase_possible(phase))
      fail($sformatf("phase hold %s write %s read %s cannot occur", phase_part(hold), phase_part(write_pair),
                     phase_part(read_pair)),
           $sformatf("a drain meets a %s on pair %0d", read_pair == hold ? "read" : "write", hold - 1));
  endfunction

  // MACRO CLOCK EDGES
  // Edges are judged at the falling edge of core_clk, once the rising edge
  // that they belong to has been taken, whatever the order in its time step.
  realtime core_rise = -1.0;
  realtime edge_times [4][$];
  logic [3:0] ce_sampled;
  bit      edges_judged = 1'b0;

  function automatic void macro_edge(int bank);
    if (armed) edge_times[bank].push_back($realtime);
  endfunction

  function automatic void ce_rise(int bank);
    if (scan_en === 1'b1) fail($sformatf("bank%0d ce_in rises while scan_en is high", bank));
  endfunction

  always @(negedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      automatic int edges = 0;
      foreach (edge_times[bank][i]) begin
        if (edge_times[bank][i] == core_rise) edges++;
        else fail($sformatf("bank%0d clock edge off a core_clk edge", bank),
                  $sformatf("at %0.3f ns", edge_times[bank][i]));
      end
      edge_times[bank].delete();
      if (!edges_judged) continue;
      if (edges > 1)
        fail($sformatf("bank%0d takes %0d clock edges in one cycle", bank, edges));
      if (scan_en === 1'b0 && edges > 0 && ce_sampled[bank] !== 1'b1)
        fail($sformatf("bank%0d clock edge with ce_in %b", bank, ce_sampled[bank]));
      if (scan_en === 1'b0 && edges == 0 && ce_sampled[bank] === 1'b1)
        fail($sformatf("bank%0d ce_in high without a clock edge", bank));
    end
  end

  // CYCLE
  always @(posedge core_clk) begin
    core_rise = $realtime;
    cycles++;
    ce_sampled = ce;
    edges_judged = armed;
    judge_cycle();
  end

  function automatic logic [127:0] pair_word(logic [3:0][63:0] words, int pair);
    return {words[2*pair+1], words[2*pair]};
  endfunction

  // Reads issued at the last edge show their entry on rd_out now.
  function automatic void check_read_data();
    for (int pair = 0; pair < 2; pair++) begin
      int entry = read_entry[pair];
      if (entry < 0) continue;
      read_entry[pair] = -1;
      if (pair_word(rd, pair) !== entry_data[entry])
        fail($sformatf("entry %0d read back wrong from pair %0d", entry, pair),
             $sformatf("rd_out %h, written %h", pair_word(rd, pair), entry_data[entry]));
      else
        reads_checked++;
    end
  endfunction

  function automatic void judge_cycle();
    logic [1:0] read_at;
    logic [1:0] write_at;
    bit         first_cycle;

    if (scan_en === 1'b1) begin
      shift_cycles++;
      if (ce !== 4'b0000) fail("ce_in not low in shift", $sformatf("banks %b", ce));
      return;
    end
    if (scan_en !== 1'b0) begin
      if (armed) fail("scan_en unknown");
      return;
    end

    if (!armed) begin
      if (rst_n !== 1'b0) return;
      armed = 1'b1;
      in_reset = 1'b1;
      restart();
      return;
    end

    check_read_data();

    if ($isunknown({rst_n, write, issue, wr_ptr, rd_ptr, hold_valid, hold_load, ce})) begin
      fail("unknown control in the ingress or at the bank pins",
           $sformatf("rst_n %b write %b issue %b wr_ptr %h rd_ptr %h hold_valid %b hold_load %b ce_in %b",
                     rst_n, write, issue, wr_ptr, rd_ptr, hold_valid, hold_load, ce));
      return;
    end

    read_at = {issue & rd_ptr[0], issue & ~rd_ptr[0]};
    write_at = {write & wr_ptr[0], write & ~wr_ptr[0]};

    // CORE RESET
    // Accesses at the first reset edge go to entries that the reset frees,
    // so they are not checked against the model.
    if (rst_n == 1'b0) begin
      if (!in_reset) begin
        core_resets++;
        if (hold_valid != 2'b00) resets_held++;
        count_phase(hold_valid, write_at, read_at);
        check_pair_controls();
      end else begin
        if (ce != 4'b0000) fail("bank access in reset after its first edge", $sformatf("ce_in %b", ce));
        if (hold_valid != 2'b00) fail("holding register valid in reset after its first edge");
        if (write || issue) fail("write or read in reset after its first edge");
      end
      in_reset = 1'b1;
      restart();
      return;
    end

    first_cycle = in_reset;
    in_reset = 1'b0;
    checked_cycles++;
    if (first_cycle) begin
      resets_ended++;
      first_cycle_accesses += $countones(ce);
      if (hold_valid != 2'b00) fail("holding register valid in the first cycle after reset");
    end

    count_phase(hold_valid, write_at, read_at);
    check_pair_controls();
    for (int pair = 0; pair < 2; pair++) begin
      if (hold_load[pair] !== (read_at[pair] & write_at[pair]))
        fail($sformatf("hold_load[%0d] is %b with a write %b and a read %b on the pair", pair, hold_load[pair],
                       write_at[pair], read_at[pair]));
    end

    // accepted transfer
    if (write) begin
      int entry = written % ENTRIES;
      if (wr_ptr[7:0] != entry[7:0]) fail($sformatf("wr_ptr %0d where the model writes entry %0d", wr_ptr, entry));
      entry_data[entry] = in_data;
      entry_stored[entry] = -1;
      pending[entry % 2].push_back('{entry, cycles});
      written++;
    end

    // issued read
    if (issue) begin
      int entry = read_count % ENTRIES;
      int pair = entry % 2;
      if (rd_ptr[7:0] != entry[7:0]) fail($sformatf("rd_ptr %0d where the model reads entry %0d", rd_ptr, entry));
      if (read_count >= written) begin
        fail($sformatf("read of entry %0d, which was never written", entry));
      end else if (!(ce[2*pair] && !we[2*pair] && addr[2*pair] == 7'(entry / 2))) begin
        fail($sformatf("read of entry %0d missing at pair %0d", entry, pair),
             $sformatf("ce_in %b we_in %b addr_in %0d", ce[2*pair], we[2*pair], addr[2*pair]));
      end else if (entry_stored[entry] < 0 || entry_stored[entry] >= cycles) begin
        fail($sformatf("read of entry %0d before its write is stored", entry));
      end else begin
        read_entry[pair] = entry;
      end
      read_count++;
    end

    // macro accesses
    for (int pair = 0; pair < 2; pair++) begin
      int bank = 2 * pair;
      if (!ce[bank]) continue;
      if (!we[bank]) begin
        if (!read_at[pair]) fail($sformatf("read at pair %0d without an issue for it", pair),
                                 $sformatf("addr_in %0d", addr[bank]));
        continue;
      end
      if (pending[pair].size() == 0) begin
        fail($sformatf("write at pair %0d without a transfer", pair),
             $sformatf("addr_in %0d wd_in %h", addr[bank], pair_word(wd, pair)));
        continue;
      end
      begin
        pending_t next = pending[pair].pop_front();
        if (addr[bank] != 7'(next.entry / 2) || pair_word(wd, pair) !== entry_data[next.entry])
          fail($sformatf("entry %0d stored wrong at pair %0d%s", next.entry, pair,
                         next.cycle == cycles ? "" : " from the holding register"),
               $sformatf("addr_in %0d wd_in %h, expected address %0d data %h", addr[bank], pair_word(wd, pair),
                         next.entry / 2, entry_data[next.entry]));
        entry_stored[next.entry] = cycles;
        writes_stored++;
        if (next.cycle != cycles) writes_held++;
      end
    end

    // A write that met a read is held for one cycle, never longer, and a
    // write that met none is stored at once.
    for (int pair = 0; pair < 2; pair++) begin
      if (pending[pair].size() > 0 && pending[pair][0].cycle < cycles && hold_valid[pair] !== 1'b1)
        fail($sformatf("write of entry %0d waits with hold_valid[%0d] low", pending[pair][0].entry, pair));
      foreach (pending[pair][i])
        if (pending[pair][i].cycle == cycles && !read_at[pair])
          fail($sformatf("write of entry %0d met no read and was not stored at once", pending[pair][i].entry));
      while (pending[pair].size() > 0 && pending[pair][0].cycle < cycles) begin
        pending_t late = pending[pair].pop_front();
        fail($sformatf("held write of entry %0d not stored in the next cycle", late.entry),
             $sformatf("pair %0d ce_in %b we_in %b addr_in %0d", pair, ce[2*pair], we[2*pair], addr[2*pair]));
      end
      if (pending[pair].size() > 1) fail($sformatf("%0d writes waiting on pair %0d", pending[pair].size(), pair));
    end
  endfunction

  // Both banks of a pair take the same controls.
  function automatic void check_pair_controls();
    for (int pair = 0; pair < 2; pair++) begin
      int low = 2 * pair;
      int high = low + 1;
      if (ce[low] != ce[high] || (ce[low] && (we[low] !== we[high] || addr[low] !== addr[high])))
        fail($sformatf("banks of pair %0d disagree", pair),
             $sformatf("ce_in %b%b we_in %b%b addr_in %0d %0d", ce[high], ce[low], we[high], we[low], addr[high],
                       addr[low]));
    end
  endfunction

  // SUMMARY
  function automatic void report();
    $display("BANK PHASE %-6s %-6s %-6s %-10s %10s", "hold", "write", "read", "proof", "hits");
    for (int phase = 0; phase < PHASES; phase++)
      $display("BANK PHASE %-6s %-6s %-6s %-10s %10d", phase_part(phase / 9), phase_part((phase / 3) % 3),
               phase_part(phase % 3), phase_possible(phase) ? "possible" : "impossible", phase_hits[phase]);
    $display("BANK COUNT cycles %0d, shift cycles %0d, writes stored %0d (%0d held), reads checked %0d",
             checked_cycles, shift_cycles, writes_stored, writes_held, reads_checked);
    $display("BANK COUNT core resets %0d, %0d with a write held, %0d accesses in the first cycle after %0d reset ends",
             core_resets, resets_held, first_cycle_accesses, resets_ended);

    if (errors == 0 && checked_cycles == 0 && shift_cycles == 0) fail("no cycle checked");
    if (errors == 0 && checked_cycles > 0 && reads_checked == 0) fail("no read checked");
    if (errors == 0)
      $display("BANK PASS: %0d cycles, %0d writes (%0d held), %0d reads, %0d core resets (%0d with a write held), %0d first-cycle accesses",
               checked_cycles, writes_stored, writes_held, reads_checked, core_resets, resets_held,
               first_cycle_accesses);
    else
      $display("BANK FAIL: %0d errors, first: %s", errors, first_error);
  endfunction

  final report();

endmodule

bind txgb txgb_sp_bank_check u_sp_bank (.core_clk(core_clk), .scan_en(scan_en));

// DIRECTED RESET RUN
// The link runs at full rate against the framer. The core is reset in
// cycles where a write is held or being loaded, and each reset ends with a
// transfer in its first working cycle.
module txgb_sp_bank_tb;
  import txgb_tb_pkg::*;

  localparam int RESETS = 6;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int LAST_CYCLES = 3000;
  localparam realtime WATCHDOG = 60000.0;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [127:0] tl_data = '0;
  logic [3:0]   tl_ctrl = '0;
  logic         tl_valid = 1'b0;
  wire          tl_credit;
  logic         lane01_clk = 1'b0;
  logic         lane01_rst_n = 1'b0;
  logic         lane2_clk = 1'b0;
  logic         lane2_rst_n = 1'b0;
  wire  [79:0]  lane0_data;
  wire          lane0_fwd_clk;
  wire  [79:0]  lane1_data;
  wire          lane1_fwd_clk;
  wire  [63:0]  lane2_data;
  wire          lane2_fwd_clk;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  initial #0.31 forever #0.5 core_clk = ~core_clk;
  initial #0.77 forever #1.0 lane01_clk = ~lane01_clk;
  initial #0.45 forever #0.8 lane2_clk = ~lane2_clk;
  initial #2.9 forever #5.0 ring_clk = ~ring_clk;

  function automatic void fail(string message);
    dut.u_sp_bank.fail({"directed run: ", message});
  endfunction

  // SENDER
  // A transfer goes out on every cycle with a credit in hand. The one sent
  // in the first working cycle after a reset goes ahead of the credits.
  int credits = 0;
  bit sending = 1'b0;
  bit send_first = 1'b0;
  int first_sent = 0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) credits = 0;
    else if (tl_credit === 1'b1) credits++;
  end

  initial begin : sender
    forever begin
      @(posedge core_clk);
      #0.2;
      tl_valid = 1'b0;
      if (send_first && core_rst_n === 1'b1 && dut.u_ingress.rst_n === 1'b1) begin
        send_first = 1'b0;
        first_sent++;
        tl_valid = 1'b1;
        credits--;
      end else if (sending && core_rst_n === 1'b1 && credits > 0) begin
        tl_valid = 1'b1;
        credits--;
      end
      tl_data = rng_payload();
      tl_ctrl = rng_header();
    end
  end

  // REGISTER RING
  task automatic configure(bit enable, bit three_lane, seed_t seed);
    ring_t bits = '0;
    bits[24:0] = config_bits(enable, three_lane, seed);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_shift = 1'b1;
      ring_in = bits[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(negedge ring_clk);
  endtask

  // CORE RESET
  // The cycle is picked after the edge, once hold_valid and hold_load have
  // settled, and the port falls in the middle of it.
  task automatic reset_core(bit on_load, int index);
    int      cycles_waited = 0;
    longint  written_before;
    do begin
      @(posedge core_clk);
      #0.3;
      cycles_waited++;
      if (cycles_waited > 20000) begin
        fail($sformatf("reset %0d found no cycle with a write %s", index, on_load ? "being held" : "held"));
        return;
      end
    end while (on_load ? dut.u_ingress.hold_load == 2'b00 : dut.u_ingress.hold_valid == 2'b00);
    $display("%0.3f ns core reset %0d in a cycle with hold_valid %b hold_load %b", $realtime, index,
             dut.u_ingress.hold_valid, dut.u_ingress.hold_load);
    core_rst_n = 1'b0;
    repeat (2 + rng_below(5)) @(posedge core_clk);
    #(0.2 + 0.6 * rng_real());
    core_rst_n = 1'b1;
    send_first = 1'b1;

    // the transfer of the first working cycle is written in the next one
    wait (send_first == 1'b0);
    @(posedge core_clk);
    #0.3;
    if (dut.u_ingress.write !== 1'b1 || dut.u_ingress.wr_ptr !== 9'd0)
      fail($sformatf("reset %0d: the first transfer is not written as entry 0 (write %b, wr_ptr %0d)", index,
                     dut.u_ingress.write, dut.u_ingress.wr_ptr));
  endtask

  initial begin : main
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_seed(longint'(seed) * 7919 + 17);

    // resets: ring, lanes, then the core
    #40 ring_rst_n = 1'b1;
    #10 lane01_rst_n = 1'b1;
    #5 lane2_rst_n = 1'b1;
    #5 @(posedge core_clk);
    #0.4 core_rst_n = 1'b1;
    configure(1'b1, 1'b1, 23'h2A_51C3);
    sending = 1'b1;

    for (int index = 0; index < RESETS; index++) begin
      repeat (TRAFFIC_CYCLES) @(posedge core_clk);
      reset_core(index % 2 == 1, index);
    end
    repeat (LAST_CYCLES) @(posedge core_clk);

    // drain
    sending = 1'b0;
    repeat (200) @(posedge core_clk);
    while (dut.u_ingress.rd_ptr != dut.u_ingress.wr_ptr) @(posedge core_clk);
    repeat (10) @(posedge core_clk);

    if (dut.u_sp_bank.written < 1000)
      fail($sformatf("only %0d transfers after the last reset", dut.u_sp_bank.written));
    if (dut.u_sp_bank.read_count != dut.u_sp_bank.written)
      fail($sformatf("%0d entries read of %0d written after the last reset", dut.u_sp_bank.read_count,
                     dut.u_sp_bank.written));
    if (first_sent != RESETS) fail($sformatf("%0d first-cycle transfers for %0d resets", first_sent, RESETS));
    if (dut.u_sp_bank.resets_held < RESETS / 2)
      fail($sformatf("only %0d resets found a write held", dut.u_sp_bank.resets_held));
    $display("BANK DIRECTED DONE: %0d resets, %0d entries written and read after the last one", RESETS,
             dut.u_sp_bank.written);
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG);
    fail("watchdog");
    $display("BANK DIRECTED watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
