diff --git a/tb/bodrum_inr_tb.sv b/tb/bodrum_inr_tb.sv
--- a/tb/bodrum_inr_tb.sv
+++ b/tb/bodrum_inr_tb.sv
@@ -367,6 +367,7 @@
         return;
       end
       start_drain(drain_slot);
+      model.take_min_k(drain_slot, cycle);
     end
 
     row = drain_beat / 2;
@@ -384,7 +385,7 @@
           fail($sformatf("egress lane %0d of tag %h row %0d is %h, expected %h (sum %h, n %0d, k %0d)",
                          16 * half + lane, drain_slot.tag, row, m_axis_tdata[16*lane +: 16], data[16*lane +: 16],
                          drain_slot.sums[row][16*half + lane], drain_slot.n(),
-                         drain_slot.written[row] ? drain_slot.cell_k(row / 4) : 0));
+                         drain_slot.drain_k(row)));
           break;
         end
     end
@@ -1899,8 +1900,9 @@
     expect_read(ADDR_TICK_DIV, 32'h0000_1234);
     expect_write(ADDR_TICK_DIV, 32'h0000_0383);
     expect_read(ADDR_TICK_DIV, 32'd899);
-    expect_write(ADDR_MIN_K, 32'h0000_0007);
-    expect_read(ADDR_MIN_K, 32'd0);
+    set_min_k(32'h0000_0007);
+    expect_read(ADDR_MIN_K, 32'd7);
+    set_min_k(32'h0000_0000);
     apb_write(ADDR_ID, 32'h1234_5678, error);
     expect_read(ADDR_ID, ID_VALUE);
 
@@ -1958,6 +1960,208 @@
     finish_run();
   endtask
 
+  // MINIMUM CONTRIBUTORS
+
+  task automatic set_min_k(logic [31:0] value);
+    model.min_k_write_start();
+    expect_write(ADDR_MIN_K, value);
+    model.min_k_write_done(cycle, value);
+  endtask
+
+  // Guards the stimulus: the model must judge the slot as the test intends.
+  function automatic void expect_below_min(logic [15:0] tag, bit below);
+    inr_slot slot;
+    slot = newest_slot(tag);
+    if (slot == null || !slot.evented)
+      fail($sformatf("slot of tag %h has not finished", tag));
+    else if (slot.below_min() != below)
+      fail($sformatf("slot of tag %h (k %0d, MIN_K %0d) is not %s the minimum as the test intends", tag,
+                     inr_number::popcount8(slot.complete_peers()), slot.min_k, below ? "below" : "at or above"));
+  endfunction
+
+  // Lets the given number of egress beats through, one every 21 cycles.
+  task automatic release_egress(int beats);
+    longint target;
+    target = egress_beats + beats;
+    egress_pulse_gap = 20;
+    egress_pulse_count = 0;
+    egress_mode = READY_PULSE;
+    while (egress_beats < target)
+      @(negedge clk);
+    egress_mode = READY_NEVER;
+  endtask
+
+  // Slot k below, at and above MIN_K, empty rows and cells in slots below
+  // it, review finding DR-8, and MIN_K across core resets with an access
+  // waiting in each.
+  task automatic test_min_contributors();
+    power_up_reset(16, 6);
+    apb_checks_on = 1;
+    expect_read(ADDR_MIN_K, 32'd0);
+    set_min_k(32'hFFFF_FFF5);
+    expect_read(ADDR_MIN_K, 32'd5);
+    set_min_k(32'h0000_0000);
+    expect_read(ADDR_MIN_K, 32'd0);
+
+    // Every row of every slot number is left nonzero, so that an empty row
+    // that is drained unscaled shows the old data.
+    for (int s = 0; s < 16; s++)
+      source.send_request(16'hD100 + 16'(s), 8'h01, 8, NEVER_DEADLINE);
+    wait_open();
+    for (int s = 0; s < 16; s++)
+      for (int c = 0; c < 8; c++)
+        source.send_pattern_cell(16'hD100 + 16'(s), 0, c, 4, 0);
+    wait_all_done(6000);
+
+    // MIN_K = 4
+    set_tick_div(15);
+    set_min_k(32'd4);
+    source.send_request(16'hD203, 8'hFF, 2, 40);
+    source.send_request(16'hD204, 8'hFF, 2, 40);
+    source.send_request(16'hD205, 8'hFF, 2, 40);
+    source.send_request(16'hD200, 8'hFF, 3, 40);
+    source.send_request(16'hD2E3, 8'h07, 1, NEVER_DEADLINE);
+    source.send_request(16'hD2E0, 8'h00, 1, 40);
+    wait_open();
+    for (int c = 0; c < 2; c++)
+      for (int p = 0; p < 5; p++) begin
+        if (p < 3 || (p == 3 && c == 0))
+          source.send_cell(16'hD203, p, c);
+        if (p < 4 || c == 1)
+          source.send_cell(16'hD204, p, c);
+        source.send_cell(16'hD205, p, c);
+      end
+    source.send_cell(16'hD200, 0, 0);
+    source.send_cell(16'hD200, 1, 0);
+    source.send_cell(16'hD200, 2, 1, 1);
+    for (int p = 0; p < 3; p++)
+      source.send_cell(16'hD2E3, p, 0);
+    wait_all_done(4000);
+    expect_below_min(16'hD203, 1);
+    expect_below_min(16'hD204, 0);
+    expect_below_min(16'hD205, 0);
+    expect_below_min(16'hD200, 1);
+    expect_below_min(16'hD2E3, 1);
+    expect_below_min(16'hD2E0, 1);
+
+    // DR-8: every cell has k = 7, the slot has k = 6
+    set_min_k(32'd7);
+    source.send_request(16'hD308, 8'hFF, 2, 40);
+    source.send_request(16'hD307, 8'hFF, 2, 40);
+    wait_open();
+    for (int c = 0; c < 2; c++)
+      for (int p = 0; p < 8; p++) begin
+        if (p < 6 || p == 6 + c)
+          source.send_cell(16'hD308, p, c);
+        if (p < 7)
+          source.send_cell(16'hD307, p, c);
+      end
+    wait_all_done(4000);
+    expect_below_min(16'hD308, 1);
+    expect_below_min(16'hD307, 0);
+    if (newest_slot(16'hD308).cell_k(0) != 7 || newest_slot(16'hD308).cell_k(1) != 7)
+      fail("the DR-8 slot does not have k = 7 in both cells");
+
+    // A read and then a write waiting in a core reset: each completes only
+    // after the reset, on the reset value.
+    assert_core_reset();
+    fork
+      release_core_reset(120);
+      begin
+        wait_cycles(10);
+        expect_read(ADDR_MIN_K, 32'd0);
+        if (core_in_reset)
+          fail("a read of MIN_K completed during a core reset");
+      end
+    join
+    assert_core_reset();
+    fork
+      release_core_reset(120);
+      begin
+        wait_cycles(10);
+        set_min_k(32'd3);
+        if (core_in_reset)
+          fail("a write of MIN_K completed during a core reset");
+      end
+    join
+    expect_read(ADDR_MIN_K, 32'd3);
+    set_tick_div(15);
+    source.send_request(16'hD402, 8'h0F, 1, 40);
+    source.send_request(16'hD403, 8'h0F, 1, 40);
+    wait_open();
+    for (int p = 0; p < 3; p++) begin
+      if (p < 2)
+        source.send_cell(16'hD402, p, 0);
+      source.send_cell(16'hD403, p, 0);
+    end
+    wait_all_done(3000);
+    expect_below_min(16'hD402, 1);
+    expect_below_min(16'hD403, 0);
+    finish_part();
+  endtask
+
+  // Review finding SR-6: MIN_K written while a slot waits to drain with its
+  // record already sent, and again in the middle of its drain. With egress
+  // stalled the slices take 41 drain words (32 in the drain queue, 8 in the
+  // result FIFO, one in the row register), and every row that leaves the
+  // port takes one more. The first two slots need 44 words, so the third
+  // has none until egress moves again.
+  task automatic test_min_contributors_sr6();
+    inr_slot first;
+    inr_slot second;
+    inr_slot held;
+
+    power_up_reset(16, 6);
+    apb_checks_on = 1;
+    set_tick_div(15);
+    egress_mode = READY_NEVER;
+    source.send_request(16'hE000, 8'hFF, 8, 40);
+    source.send_request(16'hE001, 8'hFF, 3, 44);
+    source.send_request(16'hE002, 8'hFF, 8, 48);
+    wait_open();
+    first = newest_slot(16'hE000);
+    second = newest_slot(16'hE001);
+    held = newest_slot(16'hE002);
+    for (int c = 0; c < 8; c++)
+      for (int p = 0; p < 5; p++) begin
+        source.send_cell(16'hE000, p, c);
+        if (c < 3 && p < 3)
+          source.send_cell(16'hE001, p, c);
+        if (p < 3 || (p == 3 && c < 4))
+          source.send_cell(16'hE002, p, c);
+      end
+    wait_ingress_idle();
+    wait_until(held.close_max() + MARGIN + 200);
+    model.pin_min_k(first);
+    model.pin_min_k(second);
+
+    // Three rows leave: the second slot ends and the third waits for credit.
+    release_egress(6);
+    wait_cycles(100);
+    set_min_k(32'd4);
+    model.pin_min_k(held);
+
+    // Four rows leave, so the third slot drains its first four rows.
+    release_egress(8);
+    wait_cycles(100);
+    set_min_k(32'd2);
+
+    egress_mode = READY_ALWAYS;
+    source.send_request(16'hE003, 8'hFF, 1, 40);
+    source.send_request(16'hE004, 8'hFF, 1, 40);
+    wait_open();
+    source.send_cell(16'hE003, 0, 0);
+    for (int p = 0; p < 3; p++)
+      source.send_cell(16'hE004, p, 0);
+    wait_all_done(4000);
+    expect_below_min(16'hE000, 0);
+    expect_below_min(16'hE001, 0);
+    expect_below_min(16'hE002, 1);
+    expect_below_min(16'hE003, 1);
+    expect_below_min(16'hE004, 0);
+    finish_run();
+  endtask
+
   // Each reset alone in mid-traffic, both together, all at their minimum
   // lengths, and a transfer on every port in the first cycle after each.
   task automatic test_resets();
@@ -2619,6 +2823,10 @@
         test_tick_div_long();
         test_apb();
       end
+      "min_contributors": begin
+        test_min_contributors();
+        test_min_contributors_sr6();
+      end
       "resets_dr6": begin
         test_resets();
         test_apb_reset();
