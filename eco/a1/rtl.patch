--- a/rtl/ecc_regs.sv
+++ b/rtl/ecc_regs.sv
@@ -1,4 +1,4 @@
-// Register file
+// Register file (revision A1: IRQ_STATUS and IRQ_ENABLE bit 3, recovered)
 
 module ecc_regs
   import puttyroot_pkg::*;
@@ -9,7 +9,7 @@
   // requests from the AXI4-Lite slave
   input  logic        request,
   input  logic        request_write,
-  // Accesses are whole words, and no register has a writable bit above bit 2.
+  // Accesses are whole words, and no register has a writable bit above bit 3.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [7:0]  request_addr,
   input  logic [31:0] request_wdata,
@@ -55,8 +55,8 @@
   logic        write_any;
   logic        write_low;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic [31:0] frames_accepted;
   logic [31:0] frames_dropped;
   logic [31:0] frames_uncorr;
@@ -92,25 +92,30 @@
   end
 
   // interrupt causes, events win over a clear
-  logic [2:0] irq_set;
-  logic [2:0] irq_clear;
-
-  assign irq_set = {event_rejected || event_aborted, status_sent && sent_word[0], status_sent};
-  assign irq_clear = write_low && word == WORD_IRQ_STATUS ? request_wdata[2:0] : 3'd0;
+  logic [3:0] irq_set;
+  logic [3:0] irq_clear;
+  logic       recovered;
+
+  // A frame that was corrected, but only with the outer code: a row that
+  // failed level 1 (level2_rows or level3_rows nonzero) or a level-1
+  // miscorrection that the outer code found. A late frame is uncorrectable.
+  assign recovered = status_sent && !sent_word[0] && (sent_word[22:16] != 7'd0 || sent_word[30:24] != 7'd0);
+  assign irq_set = {recovered, event_rejected || event_aborted, status_sent && sent_word[0], status_sent};
+  assign irq_clear = write_low && word == WORD_IRQ_STATUS ? request_wdata[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 3'd0;
-      irq_enable <= 3'd0;
+      irq_status <= 4'd0;
+      irq_enable <= 4'd0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       if (write_low && word == WORD_IRQ_ENABLE) begin
-        irq_enable <= request_wdata[2:0];
+        irq_enable <= request_wdata[3:0];
       end
     end
   end
 
-  assign irq_level = (irq_status & irq_enable) != 3'd0;
+  assign irq_level = (irq_status & irq_enable) != 4'd0;
 
   // counters, clear before increment, saturating
   function automatic logic [31:0] count_up(input logic [31:0] value, input logic [31:0] increment, input logic clear);
@@ -171,8 +176,8 @@
     case (word)
       WORD_ID: read_value = {BLOCK_ID[31:8], revision};
       WORD_CTRL: read_value = {29'd0, ctrl_max_level, ctrl_enable};
-      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
-      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+      WORD_IRQ_STATUS: read_value = {28'd0, irq_status};
+      WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       WORD_FRAMES_ACCEPTED: read_value = frames_accepted;
       WORD_FRAMES_DROPPED: read_value = frames_dropped;
       WORD_FRAMES_UNCORR: read_value = frames_uncorr;
--- a/rtl/puttyroot_pkg.sv
+++ b/rtl/puttyroot_pkg.sv
@@ -14,7 +14,7 @@
   localparam int OUTPUT_LATENCY = 1770;
   localparam int DECODE_DEADLINE = 1620;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5052_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5052_0101;
 
   // row pass context, carried from the job through the BM solver and the Chien search
   typedef struct packed {
