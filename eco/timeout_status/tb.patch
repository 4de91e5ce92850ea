diff --git a/tb/bodrum_inr_tb.sv b/tb/bodrum_inr_tb.sv
index 05ec5c8..ed63593 100644
--- a/tb/bodrum_inr_tb.sv
+++ b/tb/bodrum_inr_tb.sv
@@ -88,7 +88,7 @@ module bodrum_inr_tb;
   localparam logic [11:0] ADDR_DROP_COUNT  = 12'h010;
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h4252_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4252_0002;
   localparam int          NEVER_DEADLINE = 16'hFFFF;
 
   // BENCH STATE
@@ -124,6 +124,7 @@ module bodrum_inr_tb;
   int           apb_reset_edges;
   bit           checks_on;
   bit           apb_checks_on;
+  bit           status_timeout;           // STATUS bit 1 as the bench expects it at a quiet moment
 
   inr_slot      drain_slot;
   int           drain_beat;
@@ -435,6 +436,8 @@ module bodrum_inr_tb;
       fail($sformatf("event %h, expected %h (tag %h)", evt_data, word, slot.tag));
     slot.evented = 1;
     slot.event_time = cycle;
+    if (word[28])
+      status_timeout = 1;
     events_seen++;
     total_events++;
   endfunction
@@ -584,9 +587,13 @@ module bodrum_inr_tb;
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
@@ -602,6 +609,7 @@ module bodrum_inr_tb;
     drained_queue.delete();
     accepted_requests = 0;
     events_seen = 0;
+    status_timeout = 0;
     stimulus_reported = 0;
     model.stimulus_errors.delete();
   endtask
@@ -1531,7 +1539,7 @@ module bodrum_inr_tb;
 
     // sticky status and counter clears
     expect_write(ADDR_STATUS, 32'h0000_0000);
-    expect_read(ADDR_STATUS, 32'h0000_0001);
+    expect_read(ADDR_STATUS, {30'd0, status_timeout, 1'b1});
     expect_write(ADDR_STATUS, 32'h0000_0001);
     model.status_framing = 0;
     expect_write(ADDR_DROP_COUNT, 32'h0);
@@ -2021,6 +2029,339 @@ module bodrum_inr_tb;
     finish_run();
   endtask
 
+  // TIMEOUT STATUS
+
+  // Edges at which the event queue takes a record with timeout set, and at
+  // which a write to STATUS with bit 1 set takes effect. The sweep below
+  // places the two against each other; the results are judged at the port.
+  longint       probe_edge;
+  int           timeout_writes;
+  longint       timeout_write_edge;
+  int           timeout_clears;
+  longint       timeout_clear_edge;
+
+  always @(posedge clk) begin
+    probe_edge++;
+    if (dut.u_event_queue.rec_valid_q === 1'b1 && dut.u_event_queue.rec_q.timeout === 1'b1) begin
+      timeout_writes++;
+      timeout_write_edge = probe_edge;
+    end
+    if (dut.u_apb_regs.write_select[int'(ADDR_STATUS[11:2])] === 1'b1 && dut.u_apb_regs.wdata_q[1] === 1'b1) begin
+      timeout_clears++;
+      timeout_clear_edge = probe_edge;
+    end
+  end
+
+  // Only while no record with timeout set is on its way to the queue.
+  task automatic clear_timeout_seen();
+    expect_write(ADDR_STATUS, 32'h0000_0002);
+    status_timeout = 0;
+  endtask
+
+  task automatic wait_timeout_write(int count, int limit);
+    int waited;
+    waited = 0;
+    while (timeout_writes < count && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (timeout_writes < count)
+      fail($sformatf("no timeout record reached the event queue within %0d cycles", limit));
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
+    int          writes;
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
+    writes = timeout_writes;
+    egress_before = egress_beats;
+    events_before = events_seen;
+    source.send_request(16'h7200, 8'h03, 1, 8);
+    wait_open();
+    held = newest_slot(16'h7200);
+    source.send_cell(16'h7200, 0, 0);
+    wait_timeout_write(writes + 1, 2000);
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
+  // stalled, so its record waits until three rows have left. Its write into
+  // the event queue then follows the resumption of egress by a fixed number
+  // of cycles. The clearing write starts LEAD pclk edges after a reference
+  // edge and egress resumes delay clk edges after the same one. The offset
+  // is the timeout write's edge less the clear's edge.
+  task automatic clear_against_timeout(logic [15:0] tag, int delay, output longint offset);
+    localparam int LEAD = 4;
+    inr_slot held;
+    int      writes;
+    int      clears;
+    bit      expected;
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
+    writes = timeout_writes;
+    source.send_request(tag + 16'h0200, 8'h03, 1, 2);
+    wait_open();
+    held = newest_slot(tag + 16'h0200);
+    wait_until(held.close_max() + MARGIN);
+    if (timeout_writes != writes)
+      fail($sformatf("the record of tag %h did not wait for egress", held.tag));
+    expect_read(ADDR_STATUS, status_word(0));
+
+    clears = timeout_clears;
+    fork
+      begin
+        @(posedge pclk);
+        repeat (LEAD)
+          @(posedge pclk);
+        expect_write(ADDR_STATUS, 32'h0000_0002);
+      end
+      begin
+        @(posedge pclk);
+        repeat (delay)
+          @(posedge clk);
+        @(negedge clk);
+        egress_mode = READY_ALWAYS;
+      end
+    join
+    wait_timeout_write(writes + 1, 2000);
+    if (timeout_clears != clears + 1 || timeout_writes != writes + 1) begin
+      fail($sformatf("%0d timeout writes and %0d clears in the trial of tag %h, expected one each",
+                     timeout_writes - writes, timeout_clears - clears, tag));
+      offset = -99;
+    end
+    else
+      offset = timeout_write_edge - timeout_clear_edge;
+
+    // A set in the cycle of the clear, or after it, leaves the bit at 1.
+    wait_all_done(3000);
+    if (held.complete)
+      fail($sformatf("slot of tag %h was not judged as timed out", held.tag));
+    expected = offset >= 0;
+    status_timeout = expected;
+    expect_read(ADDR_STATUS, status_word(expected));
+    if (expected)
+      clear_timeout_seen();
+  endtask
+
+  // Sweeps the clear from two cycles before the timeout write to two after
+  // it. The first trial finds the offset for its delay, and each later one
+  // aims at an offset not yet met; pclk drifts against clk, so a trial can
+  // land one cycle off its aim.
+  task automatic test_timeout_clear_race();
+    localparam int SPAN = 2;
+    localparam int TRIALS = 14;
+    bit     met [2*SPAN+1];
+    int     delay;
+    int     aim;
+    int     trial;
+    longint offset;
+    string  offsets;
+
+    power_up_reset(16, 6);
+    apb_checks_on = 1;
+    set_tick_div(15);
+    foreach (met[i])
+      met[i] = 0;
+    offsets = "";
+    delay = 36;
+    aim = 0;
+    for (trial = 0; trial < TRIALS; trial++) begin
+      if (trial > 0) begin
+        aim = SPAN + 1;
+        for (int i = 2 * SPAN; i >= 0; i--)
+          if (!met[i])
+            aim = i - SPAN;
+        if (aim > SPAN)
+          break;
+        delay += aim - int'(offset);
+      end
+      if (delay < 0) begin
+        fail($sformatf("offset %0d needs egress to resume before the reference edge", aim));
+        break;
+      end
+      clear_against_timeout(16'h7500 + 16'(trial), delay, offset);
+      offsets = {offsets, $sformatf(" %0d", offset)};
+      if (offset >= -SPAN && offset <= SPAN)
+        met[offset + SPAN] = 1;
+      else if (offset == -99)
+        break;
+    end
+    $display("timeout write less clear, by trial:%s", offsets);
+    $display("FIGURE timeout_clear_trials %0d", trial);
+    foreach (met[i])
+      if (!met[i])
+        fail($sformatf("no trial put the timeout write %0d cycles from the clearing write", i - SPAN));
+    finish_run();
+  endtask
+
   // Each reset alone in mid-traffic, both together, all at their minimum
   // lengths, and a transfer on every port in the first cycle after each.
   task automatic test_resets();
@@ -2452,6 +2793,12 @@ module bodrum_inr_tb;
     apb_reset_edges = 0;
     checks_on = 0;
     apb_checks_on = 0;
+    status_timeout = 0;
+    probe_edge = 0;
+    timeout_writes = 0;
+    timeout_write_edge = -1;
+    timeout_clears = 0;
+    timeout_clear_edge = -1;
     drain_slot = null;
     drain_beat = 0;
     drained_queue.delete();
@@ -2514,6 +2861,10 @@ module bodrum_inr_tb;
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
