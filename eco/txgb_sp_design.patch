--- a/rtl/txgb_bank.sv
+++ b/rtl/txgb_bank.sv
@@ -1,45 +1,34 @@
-// One ingress bank on a 128 x 64 register file, with its clocks gated by the accesses.
+// One ingress bank on a 128 x 64 single-port SRAM, with its clock gated by the accesses.
 module txgb_bank (
   input  logic        clk,
   input  logic        scan_en,
-  input  logic        wr_en,
-  input  logic [6:0]  wr_addr,
+  input  logic        access,
+  input  logic        write,
+  input  logic [6:0]  addr,
   input  logic [63:0] wr_data,
-  input  logic        rd_en,
-  input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data
 );
 
-  // CLOCK GATES
-  // The macro's Liberty charges every clock edge, so each port gets an edge
-  // only in a cycle that accesses it. The enable pins stay on the same enables.
-  logic read_clk;
-  logic write_clk;
+  // CLOCK GATE
+  logic bank_clk;
 
-  txgb_clock_gate u_read_gate (
+  txgb_clock_gate u_gate (
     .clk         (clk),
-    .enable      (rd_en),
+    .enable      (access),
     .test_enable (scan_en),
-    .gated_clk   (read_clk)
+    .gated_clk   (bank_clk)
   );
 
-  txgb_clock_gate u_write_gate (
-    .clk         (clk),
-    .enable      (wr_en),
-    .test_enable (scan_en),
-    .gated_clk   (write_clk)
-  );
-
-  fakeregfile_128x64 u_macro (
-    .rclk      (read_clk),
-    .wclk      (write_clk),
-    .ren_in    (rd_en),
-    .wen_in    (wr_en),
-    .raddr_in  (rd_addr),
-    .waddr_in  (wr_addr),
-    .wdata_in  (wr_data),
-    .wmask_in  ({64{1'b1}}),
-    .rdata_out (rd_data)
+  // MACRO
+  // The gate passes every edge in shift, where the pointers carry chain data,
+  // so the chip enable is held low to keep the shift from touching the macro.
+  fakeram7_128x64 u_macro (
+    .clk     (bank_clk),
+    .ce_in   (access & ~scan_en),
+    .we_in   (write),
+    .addr_in (addr),
+    .wd_in   (wr_data),
+    .rd_out  (rd_data)
   );
 
 endmodule
--- a/rtl/txgb_ingress.sv
+++ b/rtl/txgb_ingress.sv
@@ -109,56 +109,121 @@
   end
 
   // BANKS
-  logic [1:0]                bank_write;         // per bank pair
-  logic [1:0]                bank_read;
-  logic [3:0][HALF_BITS-1:0] bank_data;
-
-  assign bank_write[0] = write & ~wr_ptr[ENTRY_BITS-1];
-  assign bank_write[1] = write & wr_ptr[ENTRY_BITS-1];
-  assign bank_read[0] = issue & ~rd_ptr[ENTRY_BITS-1];
-  assign bank_read[1] = issue & rd_ptr[ENTRY_BITS-1];
+  // Even entries live in banks 0 and 1, odd entries in banks 2 and 3. A read
+  // takes its pair first. A write that meets a read on its pair waits one
+  // cycle in the pair's holding register, and the next write and read both
+  // go to the other pair, so the drain is never refused.
+  localparam int PAIRS = 2;
+
+  logic [1:0]                    pair_read;
+  logic [1:0]                    pair_write;
+  logic [1:0]                    pair_access;
+  logic [1:0]                    hold_load;
+  logic [1:0]                    hold_valid;
+  logic [1:0][6:0]               hold_addr;
+  logic [1:0][PAYLOAD_BITS-1:0]  hold_data;
+  logic [1:0]                    macro_write;
+  logic [1:0][6:0]               macro_addr;
+  logic [1:0][PAYLOAD_BITS-1:0]  macro_data;
+  logic [3:0][HALF_BITS-1:0]     bank_data;
+
+  assign pair_read[0] = issue & ~rd_ptr[0];
+  assign pair_read[1] = issue & rd_ptr[0];
+  assign pair_write[0] = write & ~wr_ptr[0];
+  assign pair_write[1] = write & wr_ptr[0];
+  assign hold_load = pair_write & pair_read;
+  assign pair_access = pair_read | pair_write | hold_valid;
+  assign macro_write = hold_valid | (pair_write & ~pair_read);
+
+  always_comb begin
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      if (pair_read[pair]) begin
+        macro_addr[pair] = rd_ptr[ENTRY_BITS-1:1];
+      end else if (hold_valid[pair]) begin
+        macro_addr[pair] = hold_addr[pair];
+      end else begin
+        macro_addr[pair] = wr_ptr[ENTRY_BITS-1:1];
+      end
+      macro_data[pair] = hold_valid[pair] ? hold_data[pair] : in_data;
+    end
+  end
+
+  // HOLDING REGISTERS
+  // The valid flag stays on the ungated clock, because it must clear on a
+  // drain and on reset, when the load gate is closed.
+  always_ff @(posedge clk) begin
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      if (!rst_n) begin
+        hold_valid[pair] <= 1'b0;
+      end else if (hold_load[pair]) begin
+        hold_valid[pair] <= 1'b1;
+      end else if (hold_valid[pair]) begin
+        hold_valid[pair] <= 1'b0;
+      end
+    end
+  end
+
+  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_hold
+    logic                    gated_clk;
+    logic [6:0]              addr;
+    logic [PAYLOAD_BITS-1:0] data;
+
+    txgb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (hold_load[pair]),
+      .test_enable (scan_en),
+      .gated_clk   (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      if (hold_load[pair]) begin
+        addr <= wr_ptr[ENTRY_BITS-1:1];
+        data <= in_data;
+      end
+    end
+
+    assign hold_addr[pair] = addr;
+    assign hold_data[pair] = data;
+  end
 
+  // BANK MACROS
   txgb_bank u_bank0 (
     .clk       (clk),
     .scan_en   (scan_en),
-    .wr_en     (bank_write[0]),
-    .wr_addr   (wr_ptr[ENTRY_BITS-2:0]),
-    .wr_data   (in_data[HALF_BITS-1:0]),
-    .rd_en     (bank_read[0]),
-    .rd_addr   (rd_ptr[ENTRY_BITS-2:0]),
+    .access    (pair_access[0]),
+    .write     (macro_write[0]),
+    .addr      (macro_addr[0]),
+    .wr_data   (macro_data[0][HALF_BITS-1:0]),
     .rd_data   (bank_data[0])
   );
 
   txgb_bank u_bank1 (
     .clk       (clk),
     .scan_en   (scan_en),
-    .wr_en     (bank_write[0]),
-    .wr_addr   (wr_ptr[ENTRY_BITS-2:0]),
-    .wr_data   (in_data[PAYLOAD_BITS-1:HALF_BITS]),
-    .rd_en     (bank_read[0]),
-    .rd_addr   (rd_ptr[ENTRY_BITS-2:0]),
+    .access    (pair_access[0]),
+    .write     (macro_write[0]),
+    .addr      (macro_addr[0]),
+    .wr_data   (macro_data[0][PAYLOAD_BITS-1:HALF_BITS]),
     .rd_data   (bank_data[1])
   );
 
   txgb_bank u_bank2 (
     .clk       (clk),
     .scan_en   (scan_en),
-    .wr_en     (bank_write[1]),
-    .wr_addr   (wr_ptr[ENTRY_BITS-2:0]),
-    .wr_data   (in_data[HALF_BITS-1:0]),
-    .rd_en     (bank_read[1]),
-    .rd_addr   (rd_ptr[ENTRY_BITS-2:0]),
+    .access    (pair_access[1]),
+    .write     (macro_write[1]),
+    .addr      (macro_addr[1]),
+    .wr_data   (macro_data[1][HALF_BITS-1:0]),
     .rd_data   (bank_data[2])
   );
 
   txgb_bank u_bank3 (
     .clk       (clk),
     .scan_en   (scan_en),
-    .wr_en     (bank_write[1]),
-    .wr_addr   (wr_ptr[ENTRY_BITS-2:0]),
-    .wr_data   (in_data[PAYLOAD_BITS-1:HALF_BITS]),
-    .rd_en     (bank_read[1]),
-    .rd_addr   (rd_ptr[ENTRY_BITS-2:0]),
+    .access    (pair_access[1]),
+    .write     (macro_write[1]),
+    .addr      (macro_addr[1]),
+    .wr_data   (macro_data[1][PAYLOAD_BITS-1:HALF_BITS]),
     .rd_data   (bank_data[3])
   );
 
@@ -204,6 +269,7 @@
 
   logic                                 read_valid;
   logic [1:0]                           read_quarter;
+  logic                                 read_pair;
   logic [QUARTERS-1:0][TAG_BITS-1:0]    quarter_tag;
   logic [TAG_BITS-1:0]                  read_tag;
   logic [PAYLOAD_BITS-1:0]              read_data;
@@ -218,13 +284,14 @@
 
   always_ff @(posedge clk) begin
     read_quarter <= rd_ptr[ENTRY_BITS-1:QUARTER_BITS];
+    read_pair <= rd_ptr[0];
     for (int quarter = 0; quarter < QUARTERS; quarter++) begin
       quarter_tag[quarter] <= tag_store[{2'(quarter), rd_ptr[QUARTER_BITS-1:0]}];
     end
   end
 
   assign read_tag = quarter_tag[read_quarter];
-  assign read_data = read_quarter[1] ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};
+  assign read_data = read_pair ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};
 
   // PREFETCH QUEUE
   logic [PREFETCH-1:0]                   queue_valid;
--- /dev/null
+++ b/rtl/models/fakeram7_128x64.v
@@ -0,0 +1,31 @@
+// Behavioural model of the 128 x 64 single-port SRAM, for simulation only.
+module fakeram7_128x64 (
+  rd_out,
+  addr_in,
+  we_in,
+  wd_in,
+  clk,
+  ce_in
+);
+
+  output [63:0] rd_out;
+  input  [6:0]  addr_in;
+  input         we_in;
+  input  [63:0] wd_in;
+  input         clk;
+  input         ce_in;
+
+  reg    [63:0] rd_out;
+  reg    [63:0] mem [0:127];
+
+  // A write leaves rd_out as it was.
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in)
+        mem[addr_in] <= wd_in;
+      else
+        rd_out <= mem[addr_in];
+    end
+  end
+
+endmodule
