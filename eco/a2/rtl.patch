--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -1,4 +1,4 @@
-// AXI4-Lite slave
+// AXI4-Lite slave (revision A2: a request only for an access that transferred)
 
 module axil_slave (
   input  logic        axil_clk,
@@ -24,7 +24,7 @@
   input  logic        s_axil_rready,
 
   // register file
-  output logic        request,
+  output logic        request_taken,
   output logic        request_write,
   output logic [7:0]  request_addr,
   output logic [31:0] request_wdata,
@@ -51,6 +51,7 @@
 
   slave_state_t state;
   logic         core_reset_seen;
+  logic         request;
 
   // input registers
   logic [7:0]  awaddr;
@@ -77,6 +78,15 @@
   assign request_wdata = wdata;
   assign request_wstrb = wstrb;
 
+  // Pass the register file only a request that transferred. A master in reset drives every
+  // VALID low, even while READY is high, and outside reset it keeps VALID high up to the
+  // handshake. The input registers sample the VALIDs at the handshake edge, so in the request
+  // cycle one of them is high exactly when the access transferred.
+  logic transferred;
+
+  assign transferred = awvalid && wvalid || arvalid;
+  assign request_taken = request && transferred;
+
   // Wait one more axil_clk cycle after either reset ends, so that no ready rises before the
   // second axil_clk edge after both resets are sampled high.
   always_ff @(posedge axil_clk) begin
@@ -161,6 +171,13 @@
           state <= SLAVE_IDLE;
         end
       endcase
+
+      // An access that did not transfer gets no response
+      if (request && !transferred) begin
+        state <= SLAVE_IDLE;
+        s_axil_bvalid <= 1'b0;
+        s_axil_rvalid <= 1'b0;
+      end
     end
   end
 
--- a/rtl/ecc_regs.sv
+++ b/rtl/ecc_regs.sv
@@ -1,4 +1,5 @@
-// Register file (revision A1: IRQ_STATUS and IRQ_ENABLE bit 3, recovered)
+// Register file (revision A1: IRQ_STATUS and IRQ_ENABLE bit 3, recovered; revision A2: a read
+// of a counter restarts it)
 
 module ecc_regs
   import puttyroot_pkg::*;
@@ -53,6 +54,7 @@
   logic        reply_first;
   logic [5:0]  word;
   logic        write_any;
+  logic        read_any;
   logic        write_low;
 
   logic [3:0]  irq_status;
@@ -78,6 +80,7 @@
   assign act = request && !request_seen;
   assign word = request_addr[7:2];
   assign write_any = act && request_write && request_wstrb != 4'd0;
+  assign read_any = act && !request_write;
   assign write_low = act && request_write && request_wstrb[0];
 
   // control
@@ -118,6 +121,8 @@
   assign irq_level = (irq_status & irq_enable) != 4'd0;
 
   // counters, clear before increment, saturating
+  // A read returns the count and restarts the counter in the same cycle, keeping an increment
+  // of that cycle, so no event is lost. A write with any byte strobe restarts it too.
   function automatic logic [31:0] count_up(input logic [31:0] value, input logic [31:0] increment, input logic clear);
     logic [32:0] sum;
     if (clear) begin
@@ -143,11 +148,11 @@
       rows_failed <= 32'd0;
       bits_corrected <= 32'd0;
     end else begin
-      frames_accepted <= count_up(frames_accepted, 32'(event_accepted), write_any && word == WORD_FRAMES_ACCEPTED);
-      frames_dropped <= count_up(frames_dropped, dropped_increment, write_any && word == WORD_FRAMES_DROPPED);
-      frames_uncorr <= count_up(frames_uncorr, 32'(status_sent && sent_word[0]), write_any && word == WORD_FRAMES_UNCORR);
-      rows_failed <= count_up(rows_failed, failed_increment, write_any && word == WORD_ROWS_FAILED);
-      bits_corrected <= count_up(bits_corrected, bits_increment, write_any && word == WORD_BITS_CORRECTED);
+      frames_accepted <= count_up(frames_accepted, 32'(event_accepted), (write_any || read_any) && word == WORD_FRAMES_ACCEPTED);
+      frames_dropped <= count_up(frames_dropped, dropped_increment, (write_any || read_any) && word == WORD_FRAMES_DROPPED);
+      frames_uncorr <= count_up(frames_uncorr, 32'(status_sent && sent_word[0]), (write_any || read_any) && word == WORD_FRAMES_UNCORR);
+      rows_failed <= count_up(rows_failed, failed_increment, (write_any || read_any) && word == WORD_ROWS_FAILED);
+      bits_corrected <= count_up(bits_corrected, bits_increment, (write_any || read_any) && word == WORD_BITS_CORRECTED);
     end
   end
 
--- a/rtl/puttyroot.sv
+++ b/rtl/puttyroot.sv
@@ -537,7 +537,7 @@
     .s_axil_rresp   (s_axil_rresp),
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (s_axil_rready),
-    .request        (request),
+    .request_taken  (request),
     .request_write  (request_write),
     .request_addr   (request_addr),
     .request_wdata  (request_wdata),
--- a/rtl/puttyroot_pkg.sv
+++ b/rtl/puttyroot_pkg.sv
@@ -14,7 +14,7 @@
   localparam int OUTPUT_LATENCY = 1770;
   localparam int DECODE_DEADLINE = 1620;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5052_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h5052_0102;
 
   // row pass context, carried from the job through the BM solver and the Chien search
   typedef struct packed {
