diff --git a/tb/bodrum_inr_tb.sv b/tb/bodrum_inr_tb.sv
index 6205ed2..ae3e7bc 100644
--- a/tb/bodrum_inr_tb.sv
+++ b/tb/bodrum_inr_tb.sv
@@ -850,10 +850,126 @@ module bodrum_inr_tb;
     finish_run();
   endtask
 
+  // Slots of eight peers close under a held TVALID, and behind every close
+  // come six peers of the next slot, whose rows its peer 0 has already
+  // written, so no init beat leaves a bank idle for the drains. Egress takes
+  // rows at random, then slower than they close, so drains also wait for
+  // room in the result FIFO. The arbiter asserts the bound on a pending
+  // drain's wait, and the bench checks every row and the rate.
+  task automatic test_drain_priority();
+    localparam int SLOTS = 12;
+    real    rate;
+    longint starved;
+
+    power_up_reset(16, 6);
+    event_mode = READY_RANDOM;
+    event_percent = 50;
+    egress_mode = READY_RANDOM;
+    egress_percent = 50;
+    for (int s = 0; s < SLOTS; s++)
+      source.send_request(16'h3000 + 16'(s), 8'hFF, 8, NEVER_DEADLINE);
+    wait_open();
+
+    for (int c = 0; c < 8; c++)
+      source.send_cell(16'h3000, 0, c);
+    for (int s = 0; s < SLOTS; s++) begin
+      for (int c = 0; c < 8; c++)
+        for (int p = 1; p < 7; p++)
+          source.send_cell(16'h3000 + 16'(s), p, c);
+      if (s + 1 < SLOTS)
+        for (int c = 0; c < 8; c++)
+          source.send_cell(16'h3000 + 16'(s + 1), 0, c);
+      for (int c = 0; c < 8; c++)
+        source.send_cell(16'h3000 + 16'(s), 7, c);
+    end
+
+    measure_start();
+    starved = -1;
+    for (int i = 0; i < 20000 && !model.all_done(); i++) begin
+      @(negedge clk);
+      if (i == 1000) begin
+        egress_pulse_gap = 5;
+        egress_pulse_count = 0;
+        egress_mode = READY_PULSE;
+      end
+      if (i == 2200)
+        egress_mode = READY_RANDOM;
+      if (starved < 0 && source.beats.size() == 0)
+        starved = source_starved;
+      if (measure_on && source.beats.size() == 0 && !s_axis_tvalid)
+        measure_on = 0;
+    end
+
+    rate = measured_rate();
+    $display("FIGURE eight_peer_beats_per_cycle %0.4f", rate);
+    if (rate < 0.85)
+      fail($sformatf("eight-peer throughput %0.4f is below 0.85", rate));
+    if (starved != 0)
+      fail($sformatf("the source ran dry in %0d cycles of the measured stream", starved));
+    finish_part();
+    test_drain_holes();
+    finish_run();
+  endtask
+
+  // A slot of one peer closes and drains while a slot of five peers takes
+  // peers 1 to 4, with a hole of one cycle after beat 0 of every cell. The
+  // slices keep pace with this stream, and the holes leave each bank free
+  // often enough that a pending drain issues at the latest in the cycle in
+  // which its bank would begin to hold, after three refusals. No beat is then
+  // refused for a drain, so the port must take every beat as it is offered,
+  // one cycle per beat and hole.
+  task automatic test_drain_holes();
+    localparam int ROUNDS = 4;
+    longint holes;
+    longint span;
+
+    for (int r = 0; r < ROUNDS; r++) begin
+      source.send_request(16'h3200 + 16'(r), 8'h01, 8, NEVER_DEADLINE);
+      source.send_request(16'h3300 + 16'(r), 8'h1F, 8, NEVER_DEADLINE);
+    end
+    wait_open();
+
+    holes = 0;
+    for (int r = 0; r < ROUNDS; r++) begin
+      for (int c = 0; c < 8; c++)
+        source.send_cell(16'h3300 + 16'(r), 0, c);
+      for (int c = 0; c < 8; c++)
+        source.send_cell(16'h3200 + 16'(r), 0, c);
+      for (int p = 1; p < 5; p++)
+        for (int c = 0; c < 8; c++) begin
+          for (int b = 0; b < 4; b++)
+            source.push_beat(source.random_beat(0), source.cell_user(16'h3300 + 16'(r), p, c), b == 3, b == 1);
+          holes++;
+        end
+    end
+
+    measure_start();
+    wait_ingress_idle_within(5000, "stream with holes");
+    measure_on = 0;
+    span = measure_last - measure_first + 1;
+    if (measure_beats != ROUNDS * 192 || span != measure_beats + holes)
+      fail($sformatf("stream with holes took %0d beats in %0d cycles, expected %0d in %0d", measure_beats, span,
+                     ROUNDS * 192, ROUNDS * 192 + holes));
+  endtask
+
   // Rows recur no closer than eight beats, so every beat must be taken in
-  // its own cycle.
+  // its own cycle while no drain can be pending. That is judged from the
+  // ports: a drain can be pending from its slot's close until the slot's
+  // last row has left, and a cycle that it takes reaches the ingress port up
+  // to one credit loop later.
   task automatic test_fullrate();
-    real rate;
+    localparam int CREDIT_LOOP = 10;
+    real    rate;
+    real    closing_rate;
+    longint seen;
+    longint since_close;
+    longint quiet_cycles;
+    longint quiet_beats;
+    longint closing_cycles;
+    longint closing_beats;
+    bit     closing;
+    bit     took;
+
     power_up_reset(16, 6);
     for (int s = 0; s < 6; s++)
       source.send_request(16'h2000 + 16'(s), 8'hFF, 2, NEVER_DEADLINE);
@@ -875,12 +991,46 @@ module bodrum_inr_tb;
     end
 
     measure_start();
-    wait_ingress_idle_within(5000, "full-rate stream");
+    seen = 0;
+    since_close = CREDIT_LOOP + 1;
+    quiet_cycles = 0;
+    quiet_beats = 0;
+    closing_cycles = 0;
+    closing_beats = 0;
+    for (int i = 0; i < 5000 && (source.beats.size() > 0 || s_axis_tvalid); i++) begin
+      @(negedge clk);
+      closing = 0;
+      foreach (model.slots[s])
+        if (model.slots[s].complete && (!model.slots[s].draining || model.slots[s] == drain_slot))
+          closing = 1;
+      since_close = closing ? 0 : since_close + 1;
+      took = measure_beats != seen;
+      seen = measure_beats;
+      if (measure_beats == 0)
+        continue;
+      if (since_close > CREDIT_LOOP) begin
+        quiet_cycles++;
+        quiet_beats += took;
+      end
+      else begin
+        closing_cycles++;
+        closing_beats += took;
+      end
+    end
+    if (source.beats.size() > 0 || s_axis_tvalid)
+      fail("ingress stalled: full-rate stream");
     measure_on = 0;
     rate = measured_rate();
+    closing_rate = closing_cycles == 0 ? 0.0 : real'(closing_beats) / real'(closing_cycles);
     $display("FIGURE fullrate_beats_per_cycle %0.4f", rate);
-    if (measure_beats != measure_last - measure_first + 1)
-      fail($sformatf("full-rate stream took %0d beats in %0d cycles", measure_beats, measure_last - measure_first + 1));
+    $display("FIGURE fullrate_closing_beats_per_cycle %0.4f", closing_rate);
+    $display("FIGURE fullrate_quiet_cycles %0d", quiet_cycles);
+    if (quiet_beats != quiet_cycles)
+      fail($sformatf("full-rate stream took %0d beats in %0d cycles with no drain pending", quiet_beats, quiet_cycles));
+    // A forced drain costs at most one beat cycle, so eight peers of eight cells take 256 beats in 288 cycles.
+    if (closing_cycles == 0 || closing_rate < 256.0 / 288.0)
+      fail($sformatf("full-rate stream took %0d beats in %0d cycles while slots closed, below 256/288",
+                     closing_beats, closing_cycles));
     finish_run();
   endtask
 
@@ -1845,6 +1995,7 @@ module bodrum_inr_tb;
 
     case (test_name)
       "workload": test_workload();
+      "drain_priority": test_drain_priority();
       "fullrate_dr1": test_fullrate();
       "partial": test_partial();
       "drops_framing": test_drops();
