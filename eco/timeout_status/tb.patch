diff --git a/tb/bodrum_inr_tb.sv b/tb/bodrum_inr_tb.sv
--- a/tb/bodrum_inr_tb.sv
+++ b/tb/bodrum_inr_tb.sv
@@ -88,7 +88,7 @@
   localparam logic [11:0] ADDR_DROP_COUNT  = 12'h010;
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h4252_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4252_0002;
   localparam int          NEVER_DEADLINE = 16'hFFFF;
 
   // BENCH STATE
@@ -124,6 +124,7 @@
   int           apb_reset_edges;
   bit           checks_on;
   bit           apb_checks_on;
+  bit           status_timeout;           // STATUS bit 1 as the bench expects it at a quiet moment
 
   inr_slot      drain_slot;
   int           drain_beat;
@@ -435,6 +436,8 @@
       fail($sformatf("event %h, expected %h (tag %h)", evt_data, word, slot.tag));
     slot.evented = 1;
     slot.event_time = cycle;
+    if (word[28])
+      status_timeout = 1;
     events_seen++;
     total_events++;
   endfunction
@@ -584,9 +587,13 @@
   task automatic check_counters();
     expect_read(ADDR_DROP_COUNT, 32'(model.drop_count));
     expect_read(ADDR_FRAME_COUNT, 32'(model.frame_count));
-    expect_read(ADDR_STATUS, {19'd0, 5'(model.slots_in_use()), 7'd0, model.status_framing});
+    expect_read(ADDR_STATUS, status_word(status_timeout));
   endtask
 
+  function automatic logic [31:0] status_word(bit timeout_seen);
+    return {19'd0, 5'(model.slots_in_use()), 6'd0, timeout_seen, model.status_framing};
+  endfunction
+
   // RESETS
 
   task automatic flush_bench();
@@ -602,6 +609,7 @@
     drained_queue.delete();
     accepted_requests = 0;
     events_seen = 0;
+    status_timeout = 0;
     stimulus_reported = 0;
     model.stimulus_errors.delete();
   endtask
@@ -1672,7 +1680,7 @@
 
     // sticky status and counter clears
     expect_write(ADDR_STATUS, 32'h0000_0000);
-    expect_read(ADDR_STATUS, 32'h0000_0001);
+    expect_read(ADDR_STATUS, {30'd0, status_timeout, 1'b1});
     expect_write(ADDR_STATUS, 32'h0000_0001);
     model.status_framing = 0;
     expect_write(ADDR_DROP_COUNT, 32'h0);
@@ -2162,6 +2170,294 @@
     finish_run();
   endtask
 
+  // TIMEOUT STATUS
+
+  // Only while no record with timeout set is on its way to the queue.
+  task automatic clear_timeout_seen();
+    expect_write(ADDR_STATUS, 32'h0000_0002);
+    status_timeout = 0;
+  endtask
+
+  // A slot of two peers that hears from peer 0 alone and closes on its
+  // deadline. Runs with TICK_DIV = 15.
+  task automatic close_on_deadline(logic [15:0] tag);
+    inr_slot slot;
+    source.send_request(tag, 8'h03, 1, 8);
+    wait_open();
+    slot = newest_slot(tag);
+    source.send_cell(tag, 0, 0);
+    wait_slot_event(slot, 2000);
+    if (slot.complete)
+      fail($sformatf("slot of tag %h was not judged as timed out", tag));
+  endtask
+
+  // Three slots that close complete: two peers and a deadline, three peers
+  // and none, and an empty mask.
+  task automatic close_complete(logic [15:0] tag);
+    source.send_request(tag, 8'h03, 2, 40);
+    source.send_request(tag + 16'h0001, 8'hC1, 1, NEVER_DEADLINE);
+    source.send_request(tag + 16'h0002, 8'h00, 1, 40);
+    wait_open();
+    for (int c = 0; c < 2; c++)
+      for (int p = 0; p < 2; p++)
+        source.send_cell(tag, p, c);
+    source.send_cell(tag + 16'h0001, 7, 0);
+    source.send_cell(tag + 16'h0001, 0, 0);
+    source.send_cell(tag + 16'h0001, 6, 0);
+    wait_all_done(3000);
+    for (int s = 0; s < 3; s++)
+      if (!newest_slot(tag + 16'(s)).complete)
+        fail($sformatf("slot of tag %h was not judged complete", tag + 16'(s)));
+  endtask
+
+  // Reset value, the set by a timeout record with egress and events held,
+  // no set by complete slots, both resets while the bit is 1, and clears
+  // against both bits.
+  task automatic test_timeout_status();
+    inr_slot     held;
+    longint      egress_before;
+    longint      events_before;
+    int          waited;
+    logic [31:0] value;
+    bit          error;
+
+    power_up_reset(16, 6);
+    apb_checks_on = 1;
+    expect_read(ADDR_ID, ID_VALUE);
+    expect_write(ADDR_ID, 32'hFFFF_FFFF);
+    expect_read(ADDR_ID, ID_VALUE);
+    expect_read(ADDR_STATUS, 32'd0);
+    set_tick_div(15);
+
+    close_complete(16'h7100);
+    expect_read(ADDR_STATUS, 32'd0);
+
+    // The record is written with the slot's drain, ahead of its rows, so the
+    // bit must be 1 before the event can reach evt_data.
+    egress_mode = READY_NEVER;
+    event_mode = READY_NEVER;
+    egress_before = egress_beats;
+    events_before = events_seen;
+    source.send_request(16'h7200, 8'h03, 1, 8);
+    wait_open();
+    held = newest_slot(16'h7200);
+    source.send_cell(16'h7200, 0, 0);
+    wait_ingress_idle();
+    wait_until(held.close_max() + MARGIN);
+    expect_read(ADDR_STATUS, status_word(1));
+    if (egress_beats != egress_before || evt_valid !== 1'b0)
+      fail("the timeout slot's rows or event left while m_axis_tready was 0");
+
+    // event on evt_data, evt_ready low
+    egress_mode = READY_ALWAYS;
+    waited = 0;
+    while (evt_valid !== 1'b1 && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (evt_valid !== 1'b1 || evt_data[15:0] !== 16'h7200 || evt_data[28] !== 1'b1)
+      fail($sformatf("the event of tag 7200 with timeout set is not waiting on evt_data (valid %b, data %h)",
+                     evt_valid, evt_data));
+    expect_read(ADDR_STATUS, status_word(1));
+    if (events_seen != events_before || evt_valid !== 1'b1)
+      fail("the timeout event left evt_data while evt_ready was 0");
+    event_mode = READY_ALWAYS;
+    wait_slot_event(held, 1000);
+    if (held.complete)
+      fail("slot of tag 7200 was not judged as timed out");
+    expect_read(ADDR_STATUS, status_word(1));
+
+    close_complete(16'h7300);
+    expect_read(ADDR_STATUS, 32'h0000_0002);
+
+    // the other registers while bit 1 is set
+    expect_read(ADDR_ID, ID_VALUE);
+    expect_read(ADDR_TICK_DIV, 32'd15);
+    expect_read(ADDR_MIN_K, 32'd0);
+    expect_read(ADDR_DROP_COUNT, 32'(model.drop_count));
+    expect_read(ADDR_FRAME_COUNT, 32'(model.frame_count));
+    apb_read(12'h018, value, error);
+    if (!error || value !== 32'd0)
+      fail($sformatf("read of unmapped 018 gave PSLVERR %b and %h", error, value));
+
+    // The APB reset keeps the bit, the core reset clears it, also for a read
+    // that waits in the core reset.
+    apb_reset(4);
+    expect_read(ADDR_STATUS, 32'h0000_0002);
+    assert_core_reset();
+    fork
+      release_core_reset(120);
+      begin
+        wait_cycles(10);
+        expect_read(ADDR_STATUS, 32'd0);
+        if (core_in_reset)
+          fail("a read of STATUS completed during a core reset");
+      end
+    join
+    expect_read(ADDR_STATUS, 32'd0);
+    expect_read(ADDR_ID, ID_VALUE);
+    set_tick_div(15);
+
+    // Clears, each against both bits, with three slots held open so that
+    // the slot count reads 3 throughout. A short cell to an unknown tag sets
+    // framing_error and flags no slot.
+    for (int s = 0; s < 3; s++)
+      source.send_request(16'h7400 + 16'(s), 8'h03, 1, NEVER_DEADLINE);
+    wait_open();
+    source.send_cell(16'h7400, 0, 0, 2);
+    close_on_deadline(16'h7410);
+    expect_read(ADDR_STATUS, 32'h0000_0303);
+    expect_write(ADDR_STATUS, 32'h0000_0000);
+    expect_read(ADDR_STATUS, 32'h0000_0303);
+    expect_write(ADDR_STATUS, 32'h0000_0001);
+    model.status_framing = 0;
+    expect_read(ADDR_STATUS, 32'h0000_0302);
+    expect_write(ADDR_STATUS, 32'h0000_1F00);
+    expect_read(ADDR_STATUS, 32'h0000_0302);
+
+    source.send_cell(16'h74FF, 0, 0, 2);
+    wait_ingress_idle();
+    wait_cycles(20);
+    expect_read(ADDR_STATUS, 32'h0000_0303);
+    expect_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    model.status_framing = 0;
+    expect_read(ADDR_STATUS, 32'h0000_0302);
+
+    source.send_cell(16'h74FE, 0, 0, 3);
+    wait_ingress_idle();
+    wait_cycles(20);
+    expect_read(ADDR_STATUS, 32'h0000_0303);
+    clear_timeout_seen();
+    expect_read(ADDR_STATUS, 32'h0000_0301);
+    clear_timeout_seen();
+    expect_read(ADDR_STATUS, 32'h0000_0301);
+
+    close_on_deadline(16'h7411);
+    expect_read(ADDR_STATUS, 32'h0000_0303);
+    expect_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    model.status_framing = 0;
+    status_timeout = 0;
+    expect_read(ADDR_STATUS, 32'h0000_0300);
+    close_on_deadline(16'h7412);
+    expect_read(ADDR_STATUS, 32'h0000_0302);
+
+    // the slot count falls while bit 1 holds
+    for (int s = 0; s < 3; s++)
+      source.send_cell(16'h7400 + 16'(s), 1, 0);
+    source.send_cell(16'h7401, 0, 0);
+    source.send_cell(16'h7402, 0, 0);
+    wait_all_done(3000);
+    expect_read(ADDR_STATUS, 32'h0000_0002);
+    finish_part();
+  endtask
+
+  // A timeout slot closes behind 44 rows of two complete slots with egress
+  // stalled, so its record waits until three rows have left and is then
+  // written a fixed number of cycles after egress resumes. Counted from one
+  // pclk edge, the clearing write is issued after LEAD more pclk edges and
+  // egress resumes after delay clk edges. seen is STATUS bit 1 once all has
+  // drained.
+  task automatic clear_against_timeout(logic [15:0] tag, int delay, output bit seen);
+    localparam int LEAD = 3;
+    inr_slot     held;
+    longint      egress_before;
+    logic [31:0] value;
+    bit          error;
+
+    egress_mode = READY_NEVER;
+    source.send_request(tag, 8'h01, 8, NEVER_DEADLINE);
+    source.send_request(tag + 16'h0100, 8'h01, 3, NEVER_DEADLINE);
+    wait_open();
+    for (int c = 0; c < 8; c++)
+      source.send_cell(tag, 0, c);
+    for (int c = 0; c < 3; c++)
+      source.send_cell(tag + 16'h0100, 0, c);
+    wait_ingress_idle();
+    wait_cycles(20);
+    source.send_request(tag + 16'h0200, 8'h03, 1, 2);
+    wait_open();
+    held = newest_slot(tag + 16'h0200);
+    egress_before = egress_beats;
+    wait_until(held.close_max() + MARGIN);
+    expect_read(ADDR_STATUS, status_word(0));
+    if (held.evented || egress_beats != egress_before)
+      fail($sformatf("rows or the event of tag %h left while m_axis_tready was 0", held.tag));
+
+    // Both branches and the write begin 1 ns after a pclk edge, so that no
+    // wait for pclk starts on an edge.
+    @(posedge pclk);
+    #1;
+    fork
+      begin
+        repeat (LEAD)
+          @(posedge pclk);
+        #1;
+        expect_write(ADDR_STATUS, 32'h0000_0002);
+      end
+      begin
+        repeat (delay)
+          @(posedge clk);
+        @(negedge clk);
+        egress_mode = READY_ALWAYS;
+      end
+    join
+
+    wait_all_done(3000);
+    if (held.complete)
+      fail($sformatf("slot of tag %h was not judged as timed out", held.tag));
+    apb_read(ADDR_STATUS, value, error);
+    if (error || (value & 32'hFFFF_FFFD) !== (status_word(0) & 32'hFFFF_FFFD))
+      fail($sformatf("read of STATUS gave PSLVERR %b and %h, expected %h apart from bit 1",
+                     error, value, status_word(0)));
+    seen = value[1];
+    status_timeout = seen;
+    if (seen) begin
+      clear_timeout_seen();
+      expect_read(ADDR_STATUS, status_word(0));
+    end
+  endtask
+
+  // Moves the resumption of egress one clk cycle at a time over 32 cycles,
+  // so that the timeout record is written from well before the clearing
+  // write takes effect to well after it. The clear lands about one pclk cycle
+  // later in the simulator than in Verilator, and the window holds the step
+  // with about ten cycles to spare in both. Bit 1 must read 0 in the early
+  // trials and 1 from some trial on, with both present and no 0 after a 1.
+  // The ports show neither cycle, so this checks the order and that the bit
+  // holds, but not which trial put the two in the same cycle. That a set in
+  // the cycle of a clear wins rests on the register file's formal proof.
+  task automatic test_timeout_clear_race();
+    localparam int FIRST_DELAY = 14;
+    localparam int TRIALS = 32;
+    bit    seen;
+    int    ones;
+    int    step;
+    string outcomes;
+
+    power_up_reset(16, 6);
+    apb_checks_on = 1;
+    set_tick_div(15);
+    ones = 0;
+    step = -1;
+    outcomes = "";
+    for (int trial = 0; trial < TRIALS; trial++) begin
+      clear_against_timeout(16'h7500 + 16'(trial), FIRST_DELAY + trial, seen);
+      outcomes = {outcomes, seen ? "1" : "0"};
+      if (seen && ones == 0)
+        step = FIRST_DELAY + trial;
+      if (seen)
+        ones++;
+      else if (ones > 0)
+        fail($sformatf("bit 1 read 0 with egress resumed after %0d cycles, but 1 after %0d", FIRST_DELAY + trial, step));
+    end
+    $display("timeout_seen after the clear, egress resumed after %0d to %0d cycles: %s",
+             FIRST_DELAY, FIRST_DELAY + TRIALS - 1, outcomes);
+    if (ones == 0 || ones == TRIALS)
+      fail($sformatf("bit 1 read %0d in every trial, so the sweep missed the timeout write", ones > 0));
+    $display("FIGURE timeout_clear_step %0d", step);
+    finish_run();
+  endtask
+
   // Each reset alone in mid-traffic, both together, all at their minimum
   // lengths, and a transfer on every port in the first cycle after each.
   task automatic test_resets();
@@ -2756,6 +3052,7 @@
     apb_reset_edges = 0;
     checks_on = 0;
     apb_checks_on = 0;
+    status_timeout = 0;
     drain_slot = null;
     drain_beat = 0;
     drained_queue.delete();
@@ -2827,6 +3124,10 @@
         test_min_contributors();
         test_min_contributors_sr6();
       end
+      "timeout_status": begin
+        test_timeout_status();
+        test_timeout_clear_race();
+      end
       "resets_dr6": begin
         test_resets();
         test_apb_reset();
