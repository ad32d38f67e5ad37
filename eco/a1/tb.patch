--- a/tb/puttyroot_tb.sv
+++ b/tb/puttyroot_tb.sv
@@ -15,6 +15,8 @@
   localparam int PRINT_LIMIT = 40;
   localparam int WATCHDOG_CYCLES = 40000;
   localparam int NONE = -1;
+  localparam int RECOVERED_OFFSETS = 8;
+  localparam int RECOVERED_FIRST_OFFSET = -4;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h04;
@@ -27,7 +29,7 @@
   localparam logic [7:0] ADDR_BITS_CORRECTED = 8'h20;
   localparam logic [7:0] ADDR_LAST_STATUS = 8'h24;
   localparam logic [7:0] ADDR_UNMAPPED = 8'h28;
-  localparam logic [31:0] ID_VALUE = 32'h5052_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5052_0101;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0006;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -243,8 +245,8 @@
 
   // Register shadow
   logic [31:0] shadow_ctrl = CTRL_RESET;
-  logic [2:0] shadow_irq_status = '0;
-  logic [2:0] shadow_irq_enable = '0;
+  logic [3:0] shadow_irq_status = '0;
+  logic [3:0] shadow_irq_enable = '0;
   logic [31:0] shadow_accepted = '0;
   logic [31:0] shadow_dropped = '0;
   logic [31:0] shadow_uncorr = '0;
@@ -256,14 +258,14 @@
   bit irq_check_hold = 1'b0;
   int irq_wrong_since = 0;
 
-  function automatic void set_irq_status(logic [2:0] value);
+  function automatic void set_irq_status(logic [3:0] value);
     if (value != shadow_irq_status) begin
       irq_change_edge = cycle;
     end
     shadow_irq_status = value;
   endfunction
 
-  function automatic void set_irq_enable(logic [2:0] value);
+  function automatic void set_irq_enable(logic [3:0] value);
     if (value != shadow_irq_enable) begin
       irq_change_edge = cycle;
     end
@@ -291,8 +293,8 @@
     case (address & 8'hFC)
       ADDR_ID: return ID_VALUE;
       ADDR_CTRL: return shadow_ctrl;
-      ADDR_IRQ_STATUS: return {29'b0, shadow_irq_status};
-      ADDR_IRQ_ENABLE: return {29'b0, shadow_irq_enable};
+      ADDR_IRQ_STATUS: return {28'b0, shadow_irq_status};
+      ADDR_IRQ_ENABLE: return {28'b0, shadow_irq_enable};
       ADDR_FRAMES_ACCEPTED: return shadow_accepted;
       ADDR_FRAMES_DROPPED: return shadow_dropped;
       ADDR_FRAMES_UNCORR: return shadow_uncorr;
@@ -306,8 +308,8 @@
   function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
     case (address & 8'hFC)
       ADDR_CTRL: if (strobe[0]) shadow_ctrl = {29'b0, data[2:0]};
-      ADDR_IRQ_STATUS: if (strobe[0]) set_irq_status(shadow_irq_status & ~data[2:0]);
-      ADDR_IRQ_ENABLE: if (strobe[0]) set_irq_enable(data[2:0]);
+      ADDR_IRQ_STATUS: if (strobe[0]) set_irq_status(shadow_irq_status & ~data[3:0]);
+      ADDR_IRQ_ENABLE: if (strobe[0]) set_irq_enable(data[3:0]);
       ADDR_FRAMES_ACCEPTED: if (strobe != '0) shadow_accepted = '0;
       ADDR_FRAMES_DROPPED: if (strobe != '0) shadow_dropped = '0;
       ADDR_FRAMES_UNCORR: if (strobe != '0) shadow_uncorr = '0;
@@ -319,11 +321,11 @@
 
   function automatic void dropped_event(string reason);
     shadow_dropped = saturating_add(shadow_dropped, 1);
-    set_irq_status(shadow_irq_status | 3'b100);
+    set_irq_status(shadow_irq_status | 4'b0100);
   endfunction
 
   function automatic void status_event(logic [63:0] status);
-    set_irq_status(shadow_irq_status | {1'b0, status[0], 1'b1});
+    set_irq_status(shadow_irq_status | {sets_recovered(status), 1'b0, status[0], 1'b1});
     shadow_uncorr = saturating_add(shadow_uncorr, {31'b0, status[0]});
     shadow_rows_failed = saturating_add(shadow_rows_failed, {25'b0, status[14:8]});
     shadow_bits = saturating_add(shadow_bits, {16'b0, status[47:32]});
@@ -1658,9 +1660,9 @@
     end
   endtask
 
-  task automatic configure(input logic [2:0] ctrl, input logic [2:0] irq_enable);
+  task automatic configure(input logic [2:0] ctrl, input logic [3:0] irq_enable);
     write_ok(ADDR_CTRL, {29'b0, ctrl});
-    write_ok(ADDR_IRQ_ENABLE, {29'b0, irq_enable});
+    write_ok(ADDR_IRQ_ENABLE, {28'b0, irq_enable});
   endtask
 
   task automatic drain();
@@ -1717,6 +1719,60 @@
     drain();
   endtask
 
+  // Recovered (IRQ_STATUS bit 3) after a case, against the value that the case
+  // is built for; a set bit is then cleared, in a cycle with no status beat
+  task automatic check_recovered(input string label, input bit expected);
+    logic [31:0] value;
+    if (shadow_irq_status[3] !== expected) begin
+      fail($sformatf("recovered: %s: the model's status beats give %b, the case is built for %b",
+                     label, shadow_irq_status[3], expected));
+    end
+    read_value(ADDR_IRQ_STATUS, value);
+    if (value[3] !== expected) begin
+      fail($sformatf("recovered: %s: IRQ_STATUS reads %h, bit 3 expected %b", label, value, expected));
+    end else if (value !== expected_register(ADDR_IRQ_STATUS)) begin
+      fail($sformatf("recovered: %s: IRQ_STATUS reads %h, expected %h", label, value, expected_register(ADDR_IRQ_STATUS)));
+    end else begin
+      note($sformatf("recovered: %s: IRQ_STATUS bit 3 is %b", label, value[3]));
+    end
+    if (value[3] === 1'b1 || shadow_irq_status[3]) begin
+      write_ok(ADDR_IRQ_STATUS, 32'h8);
+      read_expect(ADDR_IRQ_STATUS, $sformatf("IRQ_STATUS after clearing recovered (%s)", label));
+    end
+  endtask
+
+  // Bit 3 of IRQ_STATUS and IRQ_ENABLE, read in that order
+  task automatic check_bit3(input string label, input bit expected);
+    logic [31:0] status;
+    logic [31:0] enable;
+    read_value(ADDR_IRQ_STATUS, status);
+    read_value(ADDR_IRQ_ENABLE, enable);
+    if (shadow_irq_status[3] !== expected || shadow_irq_enable[3] !== expected) begin
+      fail($sformatf("%s: the shadow holds bit 3 at %b and %b, the case is built for %b",
+                     label, shadow_irq_status[3], shadow_irq_enable[3], expected));
+    end
+    if (status !== expected_register(ADDR_IRQ_STATUS) || enable !== expected_register(ADDR_IRQ_ENABLE)) begin
+      fail($sformatf("%s: IRQ_STATUS and IRQ_ENABLE read %h and %h, expected %h and %h", label, status, enable,
+                     expected_register(ADDR_IRQ_STATUS), expected_register(ADDR_IRQ_ENABLE)));
+    end else begin
+      note($sformatf("%s: bit 3 of IRQ_STATUS and IRQ_ENABLE is %b", label, expected));
+    end
+  endtask
+
+  // irq against the value that the case states, once it has settled
+  task automatic expect_irq(input string label, input logic expected);
+    wait_until(cycle + IRQ_SETTLE);
+    if (|(shadow_irq_status & shadow_irq_enable) !== expected) begin
+      fail($sformatf("irq: %s: the shadow gives %b (IRQ_STATUS %b, IRQ_ENABLE %b), the case is built for %b",
+                     label, |(shadow_irq_status & shadow_irq_enable), shadow_irq_status, shadow_irq_enable, expected));
+    end
+    if (irq !== expected) begin
+      fail($sformatf("irq: %s: irq is %b, expected %b", label, irq, expected));
+    end else begin
+      note($sformatf("irq: %s: irq is %b", label, irq));
+    end
+  endtask
+
   // Power-up: both resets for the minimum of 4 clk cycles
   task automatic start_run();
     rst_n = 1'b0;
@@ -1742,6 +1798,7 @@
     send_recipe("random max_level 0", DATA_RANDOM, RECIPE_CLEAN, 1, 0, 0, 0, 0, 0, 0);
     drain();
     check_registers("after clean frames");
+    check_recovered("clean frames at every max_level", 1'b0);
   endtask
 
   task automatic test_level1();
@@ -1755,33 +1812,49 @@
     send_recipe("level-1 roots in failing rows, max_level 1", DATA_RANDOM, RECIPE_L2_FAIL_ROOTS, 1, 8, 0, 0, 1, 1);
     drain();
     check_registers("after level-1 frames");
+    check_recovered("frames that level 1 corrected, then level-1 failures at max_level 1", 1'b0);
   endtask
 
   task automatic test_level2();
     configure(3'b101, 3'b111);
     send_recipe("8 rows fail level 1", DATA_RANDOM, RECIPE_L2_EIGHT, 2, 8, 8, 0, 0, 0);
+    drain();
+    check_recovered("a frame corrected at level 2", 1'b1);
     send_recipe("level-1 roots in failing rows", DATA_RANDOM, RECIPE_L2_FAIL_ROOTS, 3, 8, 8, 0, 0, 0);
     send_recipe("zeros, 5 rows of 6 errors", DATA_ZEROS, RECIPE_L2_FIVE, 2, 5, 5, 0, 0, 0);
     send_recipe("RS parity rows erased", DATA_RANDOM, RECIPE_L2_PARITY_ROWS, 2, 8, 8, 0, 0, 0);
     send_recipe("one failing row", DATA_ONES, RECIPE_L2_SINGLE, 3, 1, 1, 0, 0, 0);
     drain();
     check_registers("after level-2 frames");
+    check_recovered("frames corrected at level 2", 1'b1);
+
+    // the same rows with CTRL max_level 1 leave the frame uncorrectable
+    send_recipe("8 rows fail level 1, max_level 1", DATA_RANDOM, RECIPE_L2_EIGHT, 1, 8, 0, 0, 1, 1);
+    drain();
+    check_recovered("level-1 failures under CTRL max_level 1", 1'b0);
   endtask
 
   task automatic test_level3();
     configure(3'b111, 3'b111);
+
+    // level3_rows alone, with level2_rows 0
+    send_recipe("ones, 4 rows of 8 errors", DATA_ONES, RECIPE_L3_FOUR, 3, 4, 0, 4, 0, 0);
+    drain();
+    check_recovered("a frame corrected at level 3, level2_rows 0", 1'b1);
     send_recipe("error in every data word", DATA_RANDOM, RECIPE_L3_EACH_WORD, 3, 4, 3, 1, 0, 0);
     send_recipe("zeros, 4 heavy rows", DATA_ZEROS, RECIPE_L3_EIGHT, 3, 8, 4, 4, 0, 0);
     send_recipe("level-2 roots in failing rows", DATA_RANDOM, RECIPE_L3_FAIL_ROOTS, 3, 6, 2, 4, 0, 0);
     send_recipe("RS parity rows erased", DATA_RANDOM, RECIPE_L3_PARITY_ROWS, 3, 8, 4, 4, 0, 0);
-    send_recipe("ones, 4 rows of 8 errors", DATA_ONES, RECIPE_L3_FOUR, 3, 4, 0, 4, 0, 0);
     drain();
     check_registers("after level-3 frames");
+    check_recovered("frames corrected at level 3", 1'b1);
   endtask
 
   task automatic test_miscorrect();
     configure(3'b111, 3'b111);
     send_recipe("level 1 miscorrects", DATA_RANDOM, RECIPE_MIS_L1, 2, 0, 1, 0, 0, 0);
+    drain();
+    check_recovered("a level-1 miscorrection found at level 2, level1_failed_rows 0", 1'b1);
     send_recipe("level 1 miscorrects, 6 erasures", DATA_ZEROS, RECIPE_MIS_L1_FULL, 3, 6, 7, 0, 0, 0);
     send_recipe("level 2 miscorrects", DATA_RANDOM, RECIPE_MIS_L2, 3, 4, 4, 1, 0, 0);
     send_recipe("both miscorrect", DATA_RANDOM, RECIPE_MIS_BOTH, 3, 3, 4, 1, 0, 0);
@@ -1792,13 +1865,17 @@
     send_recipe("2 level-2 miscorrections", DATA_ZEROS, RECIPE_MIS_L2_TWO, 3, 2, 2, 2, 0, 0);
     drain();
     check_registers("after miscorrected frames");
+    check_recovered("miscorrected frames", 1'b1);
 
     // columns that list different rows
     send_back_to_back("O9 and O11 list 4 rows each", 1, RECIPE_SPLIT_LEVEL2, RECIPE_SPLIT_LEVEL2);
     send_back_to_back("O9 and O11 list 4 rows each", 4, RECIPE_SPLIT_LEVEL2, RECIPE_SPLIT_LEVEL2);
+    check_recovered("split level-2 frames", 1'b1);
     send_back_to_back("O13 and O15 list 2 rows each", 1, RECIPE_SPLIT_LEVEL3, RECIPE_SPLIT_LEVEL3);
+    check_recovered("an uncorrectable frame with level2_rows 8 and level3_rows 2", 1'b0);
     send_back_to_back("O13 and O15 list 2 rows each", 4, RECIPE_SPLIT_LEVEL3, RECIPE_SPLIT_LEVEL3);
     check_registers("after frames with split lists");
+    check_recovered("uncorrectable split level-3 frames", 1'b0);
   endtask
 
   task automatic test_uncorrectable();
@@ -1820,6 +1897,7 @@
     send_recipe("clean after an RS failure, max_level 1", DATA_ZEROS, RECIPE_CLEAN, 1, 0, 0, 0, 0, 0);
     drain();
     check_registers("after uncorrectable frames");
+    check_recovered("uncorrectable frames, one with level3_rows 3, then clean frames", 1'b0);
   endtask
 
   task automatic test_framing();
@@ -1952,12 +2030,89 @@
 
     // take the register values back into the shadow
     read_value(ADDR_IRQ_STATUS, value);
-    set_irq_status(value[2:0]);
+    set_irq_status(value[3:0]);
     read_value(ADDR_FRAMES_DROPPED, value);
     shadow_dropped = value;
     irq_check_hold = 1'b0;
   endtask
 
+  // Sweep a clear of done and recovered across the status beat of a recovered
+  // frame, one frame an offset. Both bits are set in the cycle of the beat, so
+  // each must switch once from kept to cleared, and at the same offset.
+  task automatic sweep_recovered();
+    int kept_done [RECOVERED_OFFSETS];
+    int kept_recovered [RECOVERED_OFFSETS];
+    int starts [RECOVERED_OFFSETS];
+    int slot;
+    int start;
+    int present;
+    int latency;
+    int offset;
+    int status_edge;
+    int switches;
+    int last_kept;
+    logic [31:0] value;
+    bit same;
+
+    set_ctrl(3'b111);
+    irq_check_hold = 1'b1;
+    slot = take_slot("recovered sweep");
+    prepare(slot, DATA_RANDOM, RECIPE_L2_SINGLE, 3, 1, 1, 0, 0, 0);
+
+    // measure the handshake delay of an idle slave
+    present = next_step(cycle + 10);
+    write_ok(ADDR_IRQ_STATUS, 32'h9, 4'hF, present);
+    latency = int'(last_aw_edge - present);
+
+    // one frame an offset, each start given the parity that puts its handshake there
+    start = next_start();
+    for (int i = 0; i < RECOVERED_OFFSETS; i++) begin
+      if (i > 0) start = starts[i - 1] + FRAME_SPACING;
+      offset = RECOVERED_FIRST_OFFSET + i;
+      if ((start + OUTPUT_LATENCY + OUTPUT_BEATS - 1 + offset - latency) % 2 != 0) start++;
+      starts[i] = start;
+      queue_job(slot, start);
+    end
+
+    // offsets of the write's handshake from the edge that sends the status beat
+    for (int i = 0; i < RECOVERED_OFFSETS; i++) begin
+      offset = RECOVERED_FIRST_OFFSET + i;
+      status_edge = starts[i] + OUTPUT_LATENCY + OUTPUT_BEATS - 1;
+      write_ok(ADDR_IRQ_STATUS, 32'h9, 4'hF, status_edge + offset - latency);
+      if (last_aw_edge != status_edge + offset) begin
+        fail($sformatf("recovered sweep: write taken at %0d, expected %0d", last_aw_edge, status_edge + offset));
+      end
+      wait_until(status_edge + 30);
+      read_value(ADDR_IRQ_STATUS, value);
+      kept_done[i] = int'(value[0]);
+      kept_recovered[i] = int'(value[3]);
+      write_ok(ADDR_IRQ_STATUS, 32'h9);
+    end
+
+    same = 1'b1;
+    switches = 0;
+    last_kept = NONE;
+    for (int i = 0; i < RECOVERED_OFFSETS; i++) begin
+      if (kept_recovered[i] != kept_done[i]) same = 1'b0;
+      if (i > 0 && kept_recovered[i] != kept_recovered[i - 1]) switches++;
+      if (kept_recovered[i] == 1) last_kept = RECOVERED_FIRST_OFFSET + i;
+    end
+    if (!same) begin
+      fail($sformatf("recovered sweep: recovered kept %p, done kept %p", kept_recovered, kept_done));
+    end else if (kept_recovered[0] != 1 || kept_recovered[RECOVERED_OFFSETS - 1] != 0 || switches != 1) begin
+      fail($sformatf("recovered sweep outcomes are not kept and then cleared: %p", kept_recovered));
+    end else begin
+      note($sformatf("recovered sweep: writes up to %0d cycles after the status beat leave done and recovered set",
+                     last_kept));
+    end
+
+    // take the register values back into the shadow
+    drain();
+    read_value(ADDR_IRQ_STATUS, value);
+    set_irq_status(value[3:0]);
+    irq_check_hold = 1'b0;
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [1:0] response;
@@ -2008,6 +2163,7 @@
     for (int i = 0; i < 3; i++) queue_job(slot, cycle + 10 + 20 * i, CUT_NONE, 0, 1);
     wait_until(cycle + 80);
     read_expect(ADDR_IRQ_STATUS, "dropped");
+    check_recovered("dropped starts", 1'b0);
     write_ok(ADDR_IRQ_ENABLE, 32'h4);
     wait_until(cycle + 20);
     write_ok(ADDR_IRQ_STATUS, 32'h4, 4'h0);
@@ -2026,6 +2182,50 @@
     write_ok(ADDR_IRQ_STATUS, 32'h2);
     check_registers("after clearing done and uncorrectable");
 
+    // recovered: clears, byte strobes and enables in cycles with no status beat, and irq
+    note("recovered: clears, enables and irq");
+    write_ok(ADDR_IRQ_ENABLE, 32'h0);
+    send_recipe("one row corrected at level 2", DATA_ONES, RECIPE_L2_SINGLE, 3, 1, 1, 0, 0, 0);
+    drain();
+    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after done and recovered");
+    expect_irq("done and recovered, nothing enabled", 1'b0);
+    write_ok(ADDR_IRQ_ENABLE, 32'h8);
+    read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE with recovered alone");
+    expect_irq("done and recovered, recovered alone enabled", 1'b1);
+    write_ok(ADDR_IRQ_STATUS, 32'h8, 4'h0);
+    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFF8, 4'hE);
+    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after writes of recovered without strobe 0");
+    write_ok(ADDR_IRQ_STATUS, 32'h7);
+    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after clearing every bit but recovered");
+    expect_irq("recovered alone, enabled alone", 1'b1);
+    write_ok(ADDR_IRQ_ENABLE, 32'h7);
+    expect_irq("recovered alone, enabled are the other causes", 1'b0);
+    write_ok(ADDR_IRQ_ENABLE, 32'h8, 4'h0);
+    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8, 4'hE);
+    read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE after writes of recovered without strobe 0");
+    expect_irq("recovered alone, enables without strobe 0", 1'b0);
+
+    // recovered beside another cause, dropped
+    set_ctrl(3'b110);
+    slot = take_slot("lone start beside recovered");
+    prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
+    queue_job(slot, cycle + 10, CUT_NONE, 0, 1);
+    wait_until(cycle + 40);
+    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS with dropped and recovered");
+    expect_irq("dropped and recovered, dropped enabled", 1'b1);
+    write_ok(ADDR_IRQ_ENABLE, 32'h8);
+    expect_irq("dropped and recovered, recovered enabled", 1'b1);
+    write_ok(ADDR_IRQ_ENABLE, 32'hC);
+    expect_irq("dropped and recovered, both enabled", 1'b1);
+    write_ok(ADDR_IRQ_STATUS, 32'h8);
+    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after clearing recovered beside dropped");
+    expect_irq("dropped left, both enabled", 1'b1);
+    write_ok(ADDR_IRQ_ENABLE, 32'h8);
+    expect_irq("dropped left, recovered enabled", 1'b0);
+    write_ok(ADDR_IRQ_STATUS, 32'h4);
+    write_ok(ADDR_IRQ_ENABLE, 32'h0);
+    check_registers("after recovered clears and enables");
+
     // counters clear on a write with any strobe
     note("counter clears");
     write_ok(ADDR_FRAMES_ACCEPTED, 32'h0, 4'h0);
@@ -2043,6 +2243,8 @@
     sweep_meeting(1'b0);
     note("counter clear in the cycle of an increment");
     sweep_meeting(1'b1);
+    note("IRQ_STATUS write of done and recovered in the cycle of a status beat");
+    sweep_recovered();
 
     // CTRL written while frames are in flight
     note("CTRL writes while frames are in flight");
@@ -2128,9 +2330,12 @@
         last_queued_start = 0;
         wait_until(cycle + 4);
       end
-      configure(3'b111, 3'b111);
+      configure(3'b111, 4'b1111);
       length = (pass == 0) ? 4 : 12;
 
+      // a recovered frame, so that bit 3 of IRQ_STATUS and IRQ_ENABLE is set when rst_n comes
+      send_recipe("recovered before rst_n", DATA_ONES, RECIPE_L2_SINGLE, 3, 1, 1, 0, 0, 0);
+
       // two frames in flight
       start = next_start();
       slot = take_slot("lost in reset, 1");
@@ -2142,6 +2347,7 @@
 
       // an odd, then an even, number of accesses, the last enabling the core
       wait_until(start + FRAME_SPACING + 100);
+      check_bit3("before rst_n", 1'b1);
       accesses_to_parity(pass == 0, ADDR_CTRL, 32'h7);
 
       // rst_n alone while frame 0 is being sent, with a write in flight
@@ -2163,7 +2369,13 @@
           if (value !== CTRL_RESET) fail($sformatf("CTRL read across rst_n returns %h", value));
         end
       join
-      read_expect(ADDR_CTRL, "CTRL after rst_n");
+      if (pass == 0) begin
+        read_expect(ADDR_CTRL, "CTRL after rst_n");
+        check_bit3("after rst_n", 1'b0);
+      end else begin
+        check_bit3("first accesses after rst_n", 1'b0);
+        read_expect(ADDR_CTRL, "CTRL after rst_n");
+      end
       drain();
       check_registers("after rst_n");
 
@@ -2218,7 +2430,7 @@
         last_queued_start = 0;
         wait_until(cycle + 4);
       end
-      configure(3'b111, 3'b001);
+      configure(3'b111, 4'b1001);
 
       start = next_start();
       slot = take_slot("across axil_rst_n, 1");
@@ -2242,15 +2454,14 @@
       note("axil_rst_n for 2 axil_clk cycles");
       fork
         if (pass == 1) begin
-          axil_write(ADDR_IRQ_ENABLE, 32'h5, 4'hF, response, outcome, next_step(assert_edge - 30), 40);
+          axil_write(ADDR_IRQ_ENABLE, 32'hD, 4'hF, response, outcome, next_step(assert_edge - 30), 40);
           if (outcome != 2) fail($sformatf("outstanding write: outcome %0d, expected a dropped response", outcome));
         end
         pulse_reset_at(assert_edge, 1'b0, 1'b1, 4);
       join
 
-      // an access in the first cycle after
-      read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after axil_rst_n");
-      read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE after axil_rst_n");
+      // an access in the first cycle after; the registers keep bit 3 as they keep bits 2:0
+      check_bit3("after axil_rst_n", 1'b1);
       drain();
       check_registers("after axil_rst_n");
     end
@@ -2263,8 +2474,8 @@
   task automatic sweep_axil_reset();
     int performed [16];
     int switches;
-    logic [2:0] old_enable;
-    logic [2:0] new_enable;
+    logic [3:0] old_enable;
+    logic [3:0] new_enable;
     logic [31:0] value;
     logic [1:0] response;
     int outcome;
@@ -2273,13 +2484,13 @@
     for (int k = 0; k < 24; k++) begin
       present = next_step(cycle + 6);
       old_enable = shadow_irq_enable;
-      new_enable = old_enable ^ 3'b101;
+      new_enable = old_enable ^ 4'b1101;
 
       // IRQ_ENABLE is unknown from the cut write until it is read back
       irq_check_hold = 1'b1;
       fork
         if (k < 16) begin
-          axil_write(ADDR_IRQ_ENABLE, {29'b0, new_enable}, 4'hF, response, outcome, present);
+          axil_write(ADDR_IRQ_ENABLE, {28'b0, new_enable}, 4'hF, response, outcome, present);
         end else begin
           axil_read(ADDR_FRAMES_ACCEPTED, value, response, outcome, present);
         end
@@ -2289,13 +2500,13 @@
       // the first access after the reset gets its own response
       read_value(ADDR_IRQ_ENABLE, value);
       if (k < 16) begin
-        if (value[2:0] !== old_enable && value[2:0] !== new_enable) begin
+        if (value[3:0] !== old_enable && value[3:0] !== new_enable) begin
           fail($sformatf("axil_rst_n %0d cycles into a write: IRQ_ENABLE reads %h", k + 1, value));
         end
-        performed[k] = int'(value[2:0] === new_enable);
-        set_irq_enable(value[2:0]);
+        performed[k] = int'(value[3:0] === new_enable);
+        set_irq_enable(value[3:0]);
         irq_change_edge = cycle;
-      end else if (value !== {29'b0, shadow_irq_enable}) begin
+      end else if (value !== {28'b0, shadow_irq_enable}) begin
         fail($sformatf("axil_rst_n %0d cycles into a read: the next read returns %h", k % 16 + 1, value));
       end
       irq_check_hold = 1'b0;
@@ -2323,7 +2534,7 @@
 
     for (int k = 0; k < 24; k++) begin
       // random state
-      configure({2'(random_below(4)), 1'b1}, 3'(random_below(8)));
+      configure({2'(random_below(4)), 1'b1}, 4'(random_below(16)));
       if (k % 4 == 0) begin
         slot = take_slot("random state");
         prepare_raw(slot, DATA_RANDOM, RECIPE_L2_EIGHT);
--- a/tb/cutoff_tb.sv
+++ b/tb/cutoff_tb.sv
@@ -741,7 +741,8 @@
   logic [31:0] shadow_rows_failed = '0;
   logic [31:0] shadow_bits = '0;
   logic [31:0] shadow_last_status = '0;
-  logic [2:0] shadow_irq_status = '0;
+  logic [3:0] shadow_irq_status = '0;
+  int late_outer_frames = 0;
 
   always @(negedge clk) begin : output_monitor
     beat_t expected;
@@ -782,7 +783,7 @@
         shadow_rows_failed = shadow_rows_failed + {25'b0, expected[14:8]};
         shadow_bits = shadow_bits + {16'b0, expected[47:32]};
         shadow_last_status = expected[31:0];
-        shadow_irq_status = shadow_irq_status | {1'b0, expected[0], 1'b1};
+        shadow_irq_status = shadow_irq_status | {sets_recovered(expected), 1'b0, expected[0], 1'b1};
         report_frame(output_frame);
         frames_sent++;
         output_frame = NONE;
@@ -926,11 +927,34 @@
     read_expect(ADDR_ROWS_FAILED, shadow_rows_failed, "ROWS_FAILED");
     read_expect(ADDR_BITS_CORRECTED, shadow_bits, "BITS_CORRECTED");
     read_expect(ADDR_LAST_STATUS, shadow_last_status, "LAST_STATUS");
-    read_expect(ADDR_IRQ_STATUS, {29'b0, shadow_irq_status}, "IRQ_STATUS");
+    read_expect(ADDR_IRQ_STATUS, {28'b0, shadow_irq_status}, "IRQ_STATUS");
+    check_recovered(sent);
     note($sformatf("registers after %0d status beats: FRAMES_UNCORR %0d, ROWS_FAILED %0d, BITS_CORRECTED %0d, LAST_STATUS %h",
                    sent, shadow_uncorr, shadow_rows_failed, shadow_bits, shadow_last_status));
   endtask
 
+  // Recovered after the last status beat; a late frame never sets it, even
+  // with rows decoded at levels 2 and 3. A set bit is cleared for the next frame.
+  task automatic check_recovered(int sent);
+    logic [31:0] value;
+    if (shadow_last_status[1] && (shadow_last_status[22:16] != '0 || shadow_last_status[30:24] != '0)) begin
+      axil_read(ADDR_IRQ_STATUS, value);
+      if (value[3] !== 1'b0) begin
+        fail($sformatf("frame %0d is late with level2_rows %0d and level3_rows %0d, and IRQ_STATUS reads %h",
+                       sent - 1, shadow_last_status[22:16], shadow_last_status[30:24], value));
+      end else begin
+        note($sformatf("recovered: frame %0d, late with level2_rows %0d and level3_rows %0d, leaves IRQ_STATUS bit 3 at 0",
+                       sent - 1, shadow_last_status[22:16], shadow_last_status[30:24]));
+      end
+      late_outer_frames++;
+    end
+    if (shadow_irq_status[3]) begin
+      axil_write(ADDR_IRQ_STATUS, 32'h8);
+      shadow_irq_status[3] = 1'b0;
+      read_expect(ADDR_IRQ_STATUS, {28'b0, shadow_irq_status}, "IRQ_STATUS after clearing recovered");
+    end
+  endtask
+
   task automatic wait_cycle(int when);
     while (cycle < when) @(negedge clk);
   endtask
@@ -1024,7 +1048,8 @@
     if (frames_sent != frame_count) begin
       fail($sformatf("%0d of %0d frames sent", frames_sent, frame_count));
     end
-    $display("cutoff_tb: %0d frames, %0d errors", frame_count, error_count);
+    $display("cutoff_tb: %0d frames, %0d late with rows decoded at levels 2 and 3, %0d errors", frame_count,
+             late_outer_frames, error_count);
     if (error_count == 0 && frame_count > 0) begin
       $display("BENCH PASS");
     end else begin
