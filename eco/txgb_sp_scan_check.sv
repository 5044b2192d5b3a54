`timescale 1ns/1ps

// Shift check of the bank macros' chip enable, bound to every single-port macro.

package txgb_sp_scan_check_pkg;

  longint  edges = 0;                   // macro clock edges in shift, every macro
  int      faults = 0;
  realtime first_time = -1.0;
  string   first_fault = "";
  bit      reported = 1'b0;

  function automatic void fault(string what, string macro);
    faults++;
    if (faults == 1) begin
      first_time = $realtime;
      first_fault = $sformatf("%s in %s", what, macro);
    end
    if (faults <= 5) $error("SCAN CE %s in %s at %0.3f ns", what, macro, $realtime);
  endfunction

  // Every bound instance calls this from its final block, and the first prints.
  function automatic void report();
    if (reported) return;
    reported = 1'b1;
    if (faults == 0 && edges == 0)
      $display("SCAN CE FAIL: no macro clock edge in shift");
    else if (faults == 0)
      $display("SCAN CE PASS: %0d macro edges checked in shift", edges);
    else
      $display("SCAN CE FAIL: %0d faults in %0d macro edges, first %s at %0.3f ns", faults, edges, first_fault,
               first_time);
  endfunction

endpackage

module txgb_sp_scan_check (
  input logic clk,
  input logic ce_in
);
  import txgb_sp_scan_check_pkg::*;

  // The scan bench ties the port high, so the top's own port is the reference.
  logic scan_en;

  assign scan_en = txgb_scan_tb.dut.scan_en;

  // An unknown chip enable can start an access, so only a clean low passes.
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      edges++;
      if (ce_in !== 1'b0) fault($sformatf("clock edge with ce_in %b", ce_in), $sformatf("%m"));
    end
  end

  always @(posedge ce_in) begin
    if (scan_en === 1'b1) fault("ce_in rises", $sformatf("%m"));
  end

  final report();

endmodule

bind fakeram7_128x64 txgb_sp_scan_check u_sp_scan_check (.clk(clk), .ce_in(ce_in));
