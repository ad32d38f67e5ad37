--- a/tb/cutoff_tb.sv
+++ b/tb/cutoff_tb.sv
@@ -920,17 +920,29 @@
     end
   endtask
 
-  // Counters after status beat n
+  // Counters after status beat n, each counting from its last read, which restarted it
+  int frames_read = 0;
+
   task automatic check_registers(int sent);
-    read_expect(ADDR_FRAMES_ACCEPTED, 32'(frames_started), "FRAMES_ACCEPTED");
-    read_expect(ADDR_FRAMES_UNCORR, shadow_uncorr, "FRAMES_UNCORR");
-    read_expect(ADDR_ROWS_FAILED, shadow_rows_failed, "ROWS_FAILED");
-    read_expect(ADDR_BITS_CORRECTED, shadow_bits, "BITS_CORRECTED");
+    logic [31:0] uncorr;
+    logic [31:0] rows_failed;
+    logic [31:0] bits;
+    read_expect(ADDR_FRAMES_ACCEPTED, 32'(frames_started - frames_read), "FRAMES_ACCEPTED");
+    frames_read = frames_started;
+    uncorr = shadow_uncorr;
+    read_expect(ADDR_FRAMES_UNCORR, uncorr, "FRAMES_UNCORR");
+    shadow_uncorr = shadow_uncorr - uncorr;
+    rows_failed = shadow_rows_failed;
+    read_expect(ADDR_ROWS_FAILED, rows_failed, "ROWS_FAILED");
+    shadow_rows_failed = shadow_rows_failed - rows_failed;
+    bits = shadow_bits;
+    read_expect(ADDR_BITS_CORRECTED, bits, "BITS_CORRECTED");
+    shadow_bits = shadow_bits - bits;
     read_expect(ADDR_LAST_STATUS, shadow_last_status, "LAST_STATUS");
     read_expect(ADDR_IRQ_STATUS, {28'b0, shadow_irq_status}, "IRQ_STATUS");
     check_recovered(sent);
-    note($sformatf("registers after %0d status beats: FRAMES_UNCORR %0d, ROWS_FAILED %0d, BITS_CORRECTED %0d, LAST_STATUS %h",
-                   sent, shadow_uncorr, shadow_rows_failed, shadow_bits, shadow_last_status));
+    note($sformatf("registers after %0d status beats: FRAMES_UNCORR %0d, ROWS_FAILED %0d, BITS_CORRECTED %0d since the last reads, LAST_STATUS %h",
+                   sent, uncorr, rows_failed, bits, shadow_last_status));
   endtask
 
   // Recovered after the last status beat; a late frame never sets it, even
--- a/tb/puttyroot_tb.sv
+++ b/tb/puttyroot_tb.sv
@@ -13,7 +13,7 @@
   localparam int JOB_SLOTS = 16;
   localparam int RING_SLOTS = 4;
   localparam int PRINT_LIMIT = 40;
-  localparam int WATCHDOG_CYCLES = 40000;
+  localparam int WATCHDOG_CYCLES = 64000;
   localparam int NONE = -1;
   localparam int RECOVERED_OFFSETS = 8;
   localparam int RECOVERED_FIRST_OFFSET = -4;
@@ -29,7 +29,7 @@
   localparam logic [7:0] ADDR_BITS_CORRECTED = 8'h20;
   localparam logic [7:0] ADDR_LAST_STATUS = 8'h24;
   localparam logic [7:0] ADDR_UNMAPPED = 8'h28;
-  localparam logic [31:0] ID_VALUE = 32'h5052_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5052_0102;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0006;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -319,9 +319,48 @@
     endcase
   endfunction
 
+  // Counter events as the ports show them, logged for the counters test
+  localparam int COUNTERS = 5;
+  localparam int NEVER = -1000000;
+  bit counter_log_on = 1'b0;
+  int counter_edge [COUNTERS][$];
+  logic [31:0] counter_amount [COUNTERS][$];
+  int counter_missed [COUNTERS][$];
+
+  int counter_events [COUNTERS] = '{default: 0};
+  logic [31:0] counter_event_sum [COUNTERS] = '{default: '0};
+
+  function automatic void log_counter_event(int index, logic [31:0] amount);
+    if (!counter_log_on || amount == '0) return;
+    counter_edge[index].push_back(cycle);
+    counter_amount[index].push_back(amount);
+    counter_missed[index].push_back(NEVER);
+    counter_events[index]++;
+    counter_event_sum[index] += amount;
+  endfunction
+
+  function automatic bit is_counter(logic [7:0] address);
+    case (address & 8'hFC)
+      ADDR_FRAMES_ACCEPTED, ADDR_FRAMES_DROPPED, ADDR_FRAMES_UNCORR, ADDR_ROWS_FAILED, ADDR_BITS_CORRECTED: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic void restart_counter(logic [7:0] address);
+    case (address & 8'hFC)
+      ADDR_FRAMES_ACCEPTED: shadow_accepted = '0;
+      ADDR_FRAMES_DROPPED: shadow_dropped = '0;
+      ADDR_FRAMES_UNCORR: shadow_uncorr = '0;
+      ADDR_ROWS_FAILED: shadow_rows_failed = '0;
+      ADDR_BITS_CORRECTED: shadow_bits = '0;
+      default: ;
+    endcase
+  endfunction
+
   function automatic void dropped_event(string reason);
     shadow_dropped = saturating_add(shadow_dropped, 1);
     set_irq_status(shadow_irq_status | 4'b0100);
+    log_counter_event(1, 1);
   endfunction
 
   function automatic void status_event(logic [63:0] status);
@@ -330,6 +369,9 @@
     shadow_rows_failed = saturating_add(shadow_rows_failed, {25'b0, status[14:8]});
     shadow_bits = saturating_add(shadow_bits, {16'b0, status[47:32]});
     shadow_last_status = status[31:0];
+    log_counter_event(2, {31'b0, status[0]});
+    log_counter_event(3, {25'b0, status[14:8]});
+    log_counter_event(4, {16'b0, status[47:32]});
   endfunction
 
   // Directed row patterns, PATTERN_WIDTH sent bits a row with 3ff for none
@@ -1110,6 +1152,7 @@
       have_accept = 1'b1;
       last_accept_edge = cycle;
       shadow_accepted = saturating_add(shadow_accepted, 1);
+      log_counter_event(0, 1);
       frame_open = 1'b1;
       frame_beat = 0;
       frame_start_edge = cycle;
@@ -1164,6 +1207,7 @@
   int last_ar_edge = 0;
   int last_b_edge = 0;
   int last_r_edge = 0;
+  logic [31:0] read_snapshot = '0;
 
   function automatic void check_response_code(logic [1:0] response, string channel);
     if (response != OKAY && response != SLVERR) begin
@@ -1242,7 +1286,11 @@
         last_aw_edge = cycle;
         last_aw_generation = reset_generation;
       end
-      if (ar) last_ar_edge = cycle;
+      if (ar) begin
+        last_ar_edge = cycle;
+        read_snapshot = expected_register(s_axil_araddr);
+        restart_counter(s_axil_araddr);
+      end
     end
 
     // arready is registered, so a write that only appears on the handshake edge cannot be seen
@@ -1583,11 +1631,14 @@
     end
   endtask
 
+  // A counter is expected to read its count at the handshake, which the read also restarts
   task automatic read_expect(input logic [7:0] address, input string label, input int when = 0);
     logic [31:0] data;
+    logic [31:0] expected;
     read_value(address, data, when);
-    if (data !== expected_register(address)) begin
-      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected_register(address)));
+    expected = is_counter(address) ? read_snapshot : expected_register(address);
+    if (data !== expected) begin
+      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
     end
   endtask
 
@@ -2028,11 +2079,10 @@
                      name, first_kept));
     end
 
-    // take the register values back into the shadow
+    // take IRQ_STATUS back into the shadow, and restart FRAMES_DROPPED with a read
     read_value(ADDR_IRQ_STATUS, value);
     set_irq_status(value[3:0]);
     read_value(ADDR_FRAMES_DROPPED, value);
-    shadow_dropped = value;
     irq_check_hold = 1'b0;
   endtask
 
@@ -2113,6 +2163,22 @@
     irq_check_hold = 1'b0;
   endtask
 
+  // Give every counter a count: an uncorrectable frame with corrected bits, and an aborted start
+  task automatic raise_counters(input string label);
+    int slot;
+    send_recipe("failing row, max_level 1", DATA_RANDOM, RECIPE_UNC_ONE_ROW, 1, 1, 0, 0, 1, 1);
+    drain();
+    slot = take_slot("lone start");
+    prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
+    queue_job(slot, next_start(), CUT_NONE, 0, 1);
+    drain();
+    if (shadow_accepted == '0 || shadow_dropped == '0 || shadow_uncorr == '0 || shadow_rows_failed == '0
+        || shadow_bits == '0) begin
+      fail($sformatf("stimulus: a counter is still 0 %s (%0d %0d %0d %0d %0d)", label, shadow_accepted,
+                     shadow_dropped, shadow_uncorr, shadow_rows_failed, shadow_bits));
+    end
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [1:0] response;
@@ -2226,11 +2292,17 @@
     write_ok(ADDR_IRQ_ENABLE, 32'h0);
     check_registers("after recovered clears and enables");
 
-    // counters clear on a write with any strobe
-    note("counter clears");
+    // counters restart on a read, clear on a write with any strobe and keep their count otherwise
+    note("counter restarts and clears");
+    raise_counters("before writes without strobes");
     write_ok(ADDR_FRAMES_ACCEPTED, 32'h0, 4'h0);
     write_ok(ADDR_FRAMES_DROPPED, 32'h0, 4'h0);
+    write_ok(ADDR_FRAMES_UNCORR, 32'hFFFF_FFFF, 4'h0);
+    write_ok(ADDR_ROWS_FAILED, 32'h0, 4'h0);
+    write_ok(ADDR_BITS_CORRECTED, 32'h0, 4'h0);
     check_registers("counters after writes without strobes");
+    check_registers("counters after their reads");
+    raise_counters("before clears");
     write_ok(ADDR_FRAMES_ACCEPTED, 32'h0, 4'h1);
     write_ok(ADDR_FRAMES_DROPPED, 32'h1234_5678, 4'h2);
     write_ok(ADDR_FRAMES_UNCORR, 32'hFFFF_FFFF, 4'h4);
@@ -2660,6 +2732,476 @@
     check_registers("after the stress sequence");
   endtask
 
+  // A master whose own reset goes low after edge a[withdraw] of an access, where a0 is the first edge
+  // that samples its VALID. The reset drops every VALID and READY of the master at once, and
+  // axil_rst_n is sampled low on the next two edges. The master decides from the values sampled at
+  // each edge and drives on the clk falling edge after it, as in the other tasks, which puts every
+  // change before the next axil_clk edge without a race with the slave's sampling.
+  task automatic withdrawn_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                  input int withdraw, input int hold, output int handshake,
+                                  output int response_edge, output logic [31:0] response_data,
+                                  output bit ready_alone);
+    int present;
+    int first_edge;
+    int waits;
+    bit valid;
+    bit ready;
+    bit response;
+    bit response_ready;
+    handshake = NONE;
+    response_edge = NONE;
+    response_data = 'x;
+    ready_alone = 1'b0;
+    present = next_step(cycle + 6);
+    axil_wait_until(present);
+    first_edge = present + 1;
+
+    // VALID from edge a0; the response READY from the start, or after hold edges of its VALID
+    valid = 1'b1;
+    response_ready = (hold == 0);
+    waits = 0;
+    if (write) begin
+      s_axil_awaddr = address;
+      s_axil_wdata = data;
+      s_axil_wstrb = 4'hF;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid = 1'b1;
+      s_axil_bready = response_ready;
+    end else begin
+      s_axil_araddr = address;
+      s_axil_arvalid = 1'b1;
+      s_axil_rready = response_ready;
+    end
+
+    for (int edge_index = 0; edge_index <= withdraw + 2; edge_index++) begin
+      @(posedge axil_clk);
+      if (cycle != first_edge + 2 * edge_index) begin
+        fail($sformatf("stimulus: edge a%0d of a withdrawn access at %0d, expected %0d", edge_index, cycle,
+                       first_edge + 2 * edge_index));
+      end
+      ready = write ? (awready_seen && wready_seen) : arready_seen;
+      response = write ? bvalid_seen : rvalid_seen;
+
+      // handshakes of the request and the response at this edge
+      if (valid && ready) begin
+        handshake = edge_index;
+        valid = 1'b0;
+      end else if (ready && handshake == NONE) begin
+        ready_alone = 1'b1;
+      end
+      if (response && response_ready) begin
+        response_edge = edge_index;
+        response_data = rdata_seen;
+        response_ready = 1'b0;
+      end else if (response && edge_index <= withdraw) begin
+        waits++;
+        if (waits == hold) response_ready = 1'b1;
+      end
+
+      // the master's reset, low for two edges
+      @(negedge clk);
+      if (edge_index == withdraw) begin
+        valid = 1'b0;
+        response_ready = 1'b0;
+        axil_rst_n = 1'b0;
+        axil_reset_generation++;
+      end
+      if (edge_index == withdraw + 2) begin
+        axil_rst_n = 1'b1;
+      end
+      if (write) begin
+        s_axil_awvalid = valid;
+        s_axil_wvalid = valid;
+        s_axil_bready = response_ready;
+      end else begin
+        s_axil_arvalid = valid;
+        s_axil_rready = response_ready;
+      end
+    end
+  endtask
+
+  function automatic string withdrawn_outcome(int withdraw, int hold, int handshake, int response_edge, bit ready_alone);
+    string text;
+    if (handshake != NONE) text = $sformatf("transferred at a%0d", handshake);
+    else if (ready_alone) text = "READY without VALID, no transfer";
+    else text = "no transfer";
+    if (response_edge != NONE) text = {text, $sformatf(", response at a%0d", response_edge)};
+    else if (handshake != NONE) text = {text, ", response dropped"};
+    if (hold != 0) text = {text, $sformatf(", response READY after %0d edges of its VALID", hold)};
+    return text;
+  endfunction
+
+  // Accesses withdrawn by a master reset in each axil_clk cycle of the access. One that transferred
+  // (VALID and READY high at one edge) must have taken effect, even where its response was dropped,
+  // and one that did not must have none.
+  task automatic test_withdrawn();
+    int withdraws [8];
+    int holds [8];
+    int handshake;
+    int response_edge;
+    bit ready_alone;
+    bit transferred;
+    bit scenario_seen;
+    int slot;
+    logic [31:0] value;
+    logic [31:0] dropped_before;
+    logic [31:0] expected;
+    string what;
+
+    // withdrawn after a0 to a4 with the response taken at once, then while the response waits
+    withdraws = '{0, 1, 2, 3, 4, 4, 5, 6};
+    holds = '{0, 0, 0, 0, 0, 2, 2, 2};
+    configure(3'b110, 4'b0000);
+    slot = take_slot("lone start");
+    prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
+    scenario_seen = 1'b0;
+
+    // writes of 5 to IRQ_ENABLE after a write of f that was answered
+    for (int i = 0; i < 8; i++) begin
+      write_ok(ADDR_IRQ_ENABLE, 32'hF);
+      irq_check_hold = 1'b1;
+      withdrawn_access(1'b1, ADDR_IRQ_ENABLE, 32'h5, withdraws[i], holds[i], handshake, response_edge,
+                       value, ready_alone);
+      transferred = (handshake != NONE);
+      if (transferred && handshake != 2) begin
+        fail($sformatf("withdrawn write after a%0d: taken at a%0d, the slave takes an idle write at a2",
+                       withdraws[i], handshake));
+      end
+      if (withdraws[i] == 1 && !transferred && ready_alone) scenario_seen = 1'b1;
+      if (s_axil_bvalid || s_axil_rvalid) fail("withdrawn write: a response after axil_rst_n");
+
+      // the first access after the reset
+      read_value(ADDR_IRQ_ENABLE, value);
+      expected = transferred ? 32'h5 : 32'hF;
+      what = withdrawn_outcome(withdraws[i], holds[i], handshake, response_edge, ready_alone);
+      if (value !== expected) begin
+        fail($sformatf("withdrawn write after a%0d: IRQ_ENABLE reads %h, expected %h (%s)", withdraws[i], value,
+                       expected, what));
+      end else begin
+        note($sformatf("withdrawn write after a%0d: IRQ_ENABLE reads %h (%s)", withdraws[i], value, what));
+      end
+      set_irq_enable(value[3:0]);
+      irq_change_edge = cycle;
+      irq_check_hold = 1'b0;
+    end
+    if (!scenario_seen) begin
+      fail("withdrawn write after a1: READY high without VALID on the first edge of the reset was not reached");
+    end
+
+    // reads of FRAMES_DROPPED, each after a rejected start
+    for (int i = 0; i < 8; i++) begin
+      queue_job(slot, cycle + 4, CUT_NONE, 0, 1);
+      wait_until(cycle + 20);
+      dropped_before = shadow_dropped;
+      if (dropped_before == '0) fail("stimulus: FRAMES_DROPPED is 0 before a withdrawn read");
+      withdrawn_access(1'b0, ADDR_FRAMES_DROPPED, 32'h0, withdraws[i], holds[i], handshake, response_edge,
+                       value, ready_alone);
+      transferred = (handshake != NONE);
+      if (transferred && handshake != 2) begin
+        fail($sformatf("withdrawn read after a%0d: taken at a%0d, the slave takes an idle read at a2",
+                       withdraws[i], handshake));
+      end
+      if (s_axil_bvalid || s_axil_rvalid) fail("withdrawn read: a response after axil_rst_n");
+      if (response_edge != NONE && value !== dropped_before) begin
+        fail($sformatf("withdrawn read after a%0d: the response returns %0d, expected %0d", withdraws[i], value, dropped_before));
+      end
+
+      read_value(ADDR_FRAMES_DROPPED, value);
+      expected = transferred ? 32'h0 : dropped_before;
+      what = withdrawn_outcome(withdraws[i], holds[i], handshake, response_edge, ready_alone);
+      if (value !== expected) begin
+        fail($sformatf("withdrawn read after a%0d: FRAMES_DROPPED then reads %0d, expected %0d (%s)", withdraws[i],
+                       value, expected, what));
+      end else begin
+        note($sformatf("withdrawn read after a%0d: FRAMES_DROPPED then reads %0d (%s)", withdraws[i], value, what));
+      end
+    end
+
+    drain();
+    check_registers("after withdrawn accesses");
+  endtask
+
+  // Counter reads against the events of the counters test. A read must return a run of the events
+  // still pending, oldest first, so that each event is counted by exactly one read.
+  typedef struct {
+    int index;
+    int event_edge;
+    int missed_by;
+    int returned_by;
+  } returned_event_t;
+
+  int counter_reads [COUNTERS] = '{default: 0};
+  logic [31:0] counter_read_sum [COUNTERS] = '{default: '0};
+  returned_event_t returned_events [$];
+
+  function automatic logic [7:0] counter_address(int index);
+    return ADDR_FRAMES_ACCEPTED + 8'(4 * index);
+  endfunction
+
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "FRAMES_ACCEPTED";
+      1: return "FRAMES_DROPPED";
+      2: return "FRAMES_UNCORR";
+      3: return "ROWS_FAILED";
+      default: return "BITS_CORRECTED";
+    endcase
+  endfunction
+
+  function automatic void count_read(int index, int handshake, logic [31:0] value);
+    logic [31:0] sum;
+    int taken;
+    returned_event_t returned;
+    counter_reads[index]++;
+    counter_read_sum[index] += value;
+    sum = '0;
+    taken = 0;
+    while (sum < value && taken < counter_edge[index].size()) begin
+      sum += counter_amount[index][taken];
+      taken++;
+    end
+    // Report a read that matches no run of pending events, and start again from it, so that
+    // one lost or extra count is reported once.
+    if (sum != value) begin
+      fail($sformatf("counters: %s read at edge %0d returns %0d, which no run of its pending events adds up to (%s)",
+                     counter_name(index), handshake, value, pending_text(index)));
+      counter_edge[index].delete();
+      counter_amount[index].delete();
+      counter_missed[index].delete();
+      return;
+    end
+
+    // Move the events that this read returned, and mark the rest as missed by it. Each head is
+    // read and then deleted, because pop_front on these arrays of queues returned 0 in one of the
+    // simulators that run this testbench.
+    repeat (taken) begin
+      returned.index = index;
+      returned.event_edge = counter_edge[index][0];
+      returned.missed_by = counter_missed[index][0];
+      returned.returned_by = handshake;
+      returned_events.push_back(returned);
+      counter_edge[index].delete(0);
+      counter_missed[index].delete(0);
+      counter_amount[index].delete(0);
+    end
+    for (int i = 0; i < counter_missed[index].size(); i++) begin
+      counter_missed[index][i] = handshake;
+    end
+  endfunction
+
+  // Nothing lost, and the reads pin the cycle of each counter's increment: some read missed an
+  // event at one delay from its edge, and some read returned one at the next delay. The read that
+  // missed it restarted the counter in the cycle of that increment, which the next read returned.
+  function automatic void check_counter_reads();
+    int low;
+    int high;
+    int meets;
+    int returned;
+    for (int index = 0; index < COUNTERS; index++) begin
+      low = NEVER;
+      high = -NEVER;
+      returned = 0;
+      foreach (returned_events[i]) begin
+        if (returned_events[i].index == index) begin
+          returned++;
+          if (returned_events[i].missed_by != NEVER && returned_events[i].missed_by - returned_events[i].event_edge + 1 > low) begin
+            low = returned_events[i].missed_by - returned_events[i].event_edge + 1;
+          end
+          if (returned_events[i].returned_by - returned_events[i].event_edge < high) begin
+            high = returned_events[i].returned_by - returned_events[i].event_edge;
+          end
+        end
+      end
+      note($sformatf("%s: %0d events adding up to %0d, %0d reads adding up to %0d", counter_name(index),
+                     counter_events[index], counter_event_sum[index], counter_reads[index], counter_read_sum[index]));
+      if (counter_edge[index].size() != 0) begin
+        fail($sformatf("counters: %s: events never read back (%s)", counter_name(index), pending_text(index)));
+      end
+      if (counter_read_sum[index] !== counter_event_sum[index]) begin
+        fail($sformatf("counters: %s: the reads add up to %0d, the events to %0d", counter_name(index),
+                       counter_read_sum[index], counter_event_sum[index]));
+      end
+      if (returned == 0) begin
+        fail($sformatf("counters: %s: no event was read back", counter_name(index)));
+      end else if (low > high) begin
+        fail($sformatf("counters: %s: a read returned an event %0d cycles after its edge, another missed one %0d cycles after",
+                       counter_name(index), high, low - 1));
+      end else if (low != high) begin
+        fail($sformatf("counters: %s: the reads place the increment only between %0d and %0d cycles after the event",
+                       counter_name(index), low, high));
+      end else begin
+        meets = 0;
+        foreach (returned_events[i]) begin
+          if (returned_events[i].index == index && returned_events[i].missed_by - returned_events[i].event_edge == low - 1) begin
+            meets++;
+            note($sformatf("%s: the read taken at edge %0d restarted the counter in the cycle of the increment of the event at edge %0d, and the read taken at edge %0d returned it",
+                           counter_name(index), returned_events[i].missed_by, returned_events[i].event_edge,
+                           returned_events[i].returned_by));
+          end
+        end
+        if (meets == 0) begin
+          fail($sformatf("counters: %s: no read met an increment", counter_name(index)));
+        end else begin
+          note($sformatf("%s: a read taken %0d or more cycles after an event returns it; reads that met an increment: %0d",
+                         counter_name(index), low, meets));
+        end
+      end
+    end
+  endfunction
+
+  function automatic string pending_text(int index);
+    string text;
+    text = "";
+    for (int i = 0; i < counter_edge[index].size() && i < 4; i++) begin
+      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d at edge %0d", counter_amount[index][i], counter_edge[index][i])};
+    end
+    if (counter_edge[index].size() > 4) text = {text, ", ..."};
+    return (text == "") ? "none pending" : text;
+  endfunction
+
+  // Aimed reads of the counters test, kept in time order
+  typedef struct {
+    int present;
+    int index;
+    int event_edge;
+    string label;
+  } aimed_read_t;
+
+  aimed_read_t aimed_reads [$];
+
+  function automatic void aim_read(int present, int index, int event_edge, string label);
+    aimed_read_t entry;
+    int position;
+    entry.present = present;
+    entry.index = index;
+    entry.event_edge = event_edge;
+    entry.label = label;
+    position = aimed_reads.size();
+    while (position > 0 && aimed_reads[position - 1].present > present) position--;
+    aimed_reads.insert(position, entry);
+  endfunction
+
+  // Frames at the full rate with failed rows, while every counter is read in turn. Reads are also
+  // aimed at single events, at delays around the increment, so that some meet it. A read's
+  // handshake is always on an odd edge, so the frames of the first train start on odd edges and
+  // those of the second on even ones, one cycle later than the full rate between the trains.
+  task automatic test_counters();
+    localparam int TRAIN_A = 9;
+    localparam int FRAMES = 16;
+    localparam int REJECT_AFTER = 700;
+    int status_offsets_a [3];
+    int status_offsets_b [3];
+    int start_offsets_a [2];
+    int start_offsets_b [3];
+    int reject_offsets [5];
+    int slots [FRAMES];
+    int starts [FRAMES];
+    int rejects [FRAMES];
+    int status_edge;
+    int first;
+    int present;
+    int latency;
+    int length;
+    int offset;
+    int handshake;
+    int j;
+    int next;
+    int turn;
+    int time_step;
+    logic [31:0] value;
+
+    status_offsets_a = '{-2, 0, 2};
+    status_offsets_b = '{-1, 1, 3};
+    start_offsets_a = '{0, 2};
+    start_offsets_b = '{1, 3, -1};
+    reject_offsets = '{-1, 0, 1, 2, 3};
+    configure(3'b111, 3'b111);
+
+    // measure the handshake delay and length of a read on an idle slave
+    present = next_step(cycle + 10);
+    read_value(ADDR_ID, value, present);
+    latency = last_ar_edge - present;
+    length = cycle - present;
+    note($sformatf("a read is taken %0d cycles after it is presented and lasts %0d", latency, length));
+
+    // the frames, split level 3 (uncorrectable) where FRAMES_UNCORR is aimed at, else worst correctable
+    first = next_start() + 200;
+    if (first % 2 == 0) first++;
+    for (int f = 0; f < FRAMES; f++) begin
+      j = (f < TRAIN_A) ? f : f - TRAIN_A;
+      starts[f] = first + f * FRAME_SPACING + ((f < TRAIN_A) ? 0 : 1);
+      slots[f] = take_slot($sformatf("frame %0d (%s)", f, (j % 3 == 0) ? "T" : "W"));
+      prepare_heavy(slots[f], (j % 3 == 0) ? RECIPE_SPLIT_LEVEL3 : RECIPE_WORST);
+    end
+
+    // aim reads at the frame's start, at a rejected start after it, and at its status beat
+    aimed_reads.delete();
+    for (int f = 0; f < FRAMES; f++) begin
+      j = (f < TRAIN_A) ? f : f - TRAIN_A;
+      offset = (f < TRAIN_A) ? start_offsets_a[j % 2] : start_offsets_b[j % 3];
+      aim_read(starts[f] + offset - latency, 0, starts[f], $sformatf("start of frame %0d", f));
+
+      present = next_step(starts[f] + REJECT_AFTER);
+      rejects[f] = present + latency - reject_offsets[f % 5];
+      aim_read(present, 1, rejects[f], $sformatf("rejected start after frame %0d", f));
+
+      offset = (f < TRAIN_A) ? status_offsets_a[j / 3] : status_offsets_b[j / 3];
+      status_edge = starts[f] + OUTPUT_LATENCY + OUTPUT_BEATS - 1;
+      aim_read(status_edge + offset - latency, 2 + j % 3, status_edge, $sformatf("status beat of frame %0d", f));
+    end
+    foreach (aimed_reads[a]) begin
+      if (aimed_reads[a].present % 2 != 0 || (a > 0 && aimed_reads[a].present - aimed_reads[a - 1].present < length)) begin
+        fail($sformatf("stimulus: the aimed read of %s at %0d is off the axil_clk steps or too close to the one before",
+                       aimed_reads[a].label, aimed_reads[a].present));
+      end
+    end
+
+    // the frames and the rejected starts, in time order
+    for (int f = 0; f < FRAMES; f++) begin
+      queue_job(slots[f], starts[f]);
+      queue_job(slots[0], rejects[f], CUT_NONE, 0, 1);
+    end
+    note($sformatf("%0d frames, one every 1,184 cycles from %0d and from %0d, each with a rejected start, and %0d aimed reads",
+                   FRAMES, starts[0], starts[TRAIN_A], aimed_reads.size()));
+
+    // read every counter in turn, and each aimed read at its step
+    for (int i = 0; i < COUNTERS; i++) begin
+      read_value(counter_address(i), value);
+    end
+    counter_log_on = 1'b1;
+    time_step = next_step(cycle + 2);
+    next = 0;
+    turn = 0;
+    while (next < aimed_reads.size()) begin
+      if (time_step + length > aimed_reads[next].present) begin
+        read_value(counter_address(aimed_reads[next].index), value, aimed_reads[next].present);
+        handshake = aimed_reads[next].present + latency;
+        if (last_ar_edge != handshake) begin
+          fail($sformatf("stimulus: the aimed read of %s taken at %0d, planned for %0d", aimed_reads[next].label,
+                         last_ar_edge, handshake));
+        end
+        count_read(aimed_reads[next].index, last_ar_edge, value);
+        time_step = aimed_reads[next].present + length;
+        next++;
+      end else begin
+        read_value(counter_address(turn), value, time_step);
+        count_read(turn, last_ar_edge, value);
+        turn = (turn + 1) % COUNTERS;
+        time_step += length;
+      end
+    end
+
+    // the last reads once every frame has left
+    drain();
+    for (int i = 0; i < COUNTERS; i++) begin
+      read_value(counter_address(i), value);
+      count_read(i, last_ar_edge, value);
+    end
+    counter_log_on = 1'b0;
+    check_counter_reads();
+    check_registers("after the counter reads");
+  endtask
+
   // Run
   function automatic void finish_run();
     $display("%s: %0d frames checked, %0d errors", test_name, frames_checked, error_count);
@@ -2694,12 +3236,20 @@
       "miscorrect": test_miscorrect();
       "uncorrectable": test_uncorrectable();
       "framing": test_framing();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_counters();
+      end
       "reset_core": test_reset_core();
-      "reset_axil": test_reset_axil();
+      "reset_axil": begin
+        test_reset_axil();
+        test_withdrawn();
+      end
       "reset_both": test_reset_both();
       "workload": test_workload();
       "stress": test_stress();
+      "withdrawn": test_withdrawn();
+      "counters": test_counters();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
