diff --git a/tb/bodrum_inr_tb.sv b/tb/bodrum_inr_tb.sv
--- a/tb/bodrum_inr_tb.sv
+++ b/tb/bodrum_inr_tb.sv
@@ -932,10 +932,488 @@
     finish_run();
   endtask
 
+  // Slots of eight peers close under a held TVALID, and behind every close
+  // come six peers of the next slot, whose rows its peer 0 has already
+  // written, so no init beat leaves a bank idle for the drains. Egress takes
+  // rows at random, then slower than they close, so drains also wait for
+  // room in the result FIFO. The bench checks every row and the rate, and
+  // the later parts take a holed stream and the longest drain wait on each
+  // bank.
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
+    finish_part();
+    test_drain_wait();
+    finish_part();
+    test_drain_wait_bank1();
+    finish_part();
+    test_drain_wait_cells();
+    finish_run();
+  endtask
+
+  // A slot of one peer closes and drains while a slot of five peers takes
+  // peers 1 to 4, with a hole of one cycle after beat 0 of every cell. The
+  // slices take two such cells in ten cycles, in which each bank is free
+  // once every five cycles, and a drain cannot become pending in the cycle
+  // after its bank was free, so no hold ever meets a beat. The port must
+  // then take every beat as it is offered, one cycle per beat and hole.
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
+    $display("FIGURE holed_stream_cycles %0d", span);
+    if (measure_beats != ROUNDS * 192 || span != measure_beats + holes)
+      fail($sformatf("stream with holes took %0d beats in %0d cycles, expected %0d in %0d", measure_beats, span,
+                     ROUNDS * 192, ROUNDS * 192 + holes));
+  endtask
+
+  // Cycles from the port taking the closing beat of a slot of one peer and
+  // one cell to the slot's first egress beat. With a gap of 0 or more, the
+  // cell is followed after that many cycles by one-beat cells of a slot of
+  // four peers, whose rows its peer 0 wrote before.
+  task automatic drain_behind_stream(logic [15:0] tag, int gap, output longint span);
+    logic [15:0] stream_tag;
+    longint      mark;
+    longint      closed;
+    int          waited;
+
+    stream_tag = tag + 16'h0100;
+    source.send_request(tag, 8'h01, 1, NEVER_DEADLINE);
+    if (gap >= 0)
+      source.send_request(stream_tag, 8'h0F, 8, NEVER_DEADLINE);
+    wait_open();
+    if (gap >= 0) begin
+      for (int c = 0; c < 8; c++)
+        source.send_cell(stream_tag, 0, c, 1);
+      wait_ingress_idle();
+      wait_cycles(20);
+    end
+
+    mark = ingress_beats;
+    source.send_cell(tag, 0, 0);
+    if (gap >= 0)
+      for (int p = 1; p < 4; p++)
+        for (int c = 0; c < 8; c++)
+          source.send_cell(stream_tag, p, c, 1, 0, 1, p == 1 && c == 0 ? gap : 0);
+    waited = 0;
+    while (ingress_beats < mark + 4 && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    closed = cycle;
+    mark = egress_beats;
+    while (egress_beats == mark && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (egress_beats == mark)
+      fail($sformatf("no egress beat of tag %h after 1000 cycles", tag));
+    span = cycle - closed;
+    wait_all_done(5000);
+  endtask
+
+  // One-beat cells read bank 0 alone, which beats in step reach only every
+  // other cycle, so a drain of bank 0 that becomes pending among them waits
+  // the bound of four cycles (three under min_contributors, whose drain
+  // stage moves the drain by a cycle). The drain's row 0 is its slot's
+  // first egress row, which leaves as many cycles later than with no other
+  // traffic as the drain waited. The gap before the stream grows one cycle
+  // a trial until the drain issues before the stream reaches its bank.
+  task automatic test_drain_wait();
+    localparam int GAPS = 24;
+    localparam int WAIT_BOUND = 4;
+    longint unhindered;
+    longint span;
+    longint delay;
+    longint longest;
+    string  delays;
+
+    drain_behind_stream(16'h3400, -1, unhindered);
+    $display("drain alone: %0d cycles from the closing beat to the first egress beat", unhindered);
+    longest = 0;
+    delays = "";
+    for (int gap = 0; gap < GAPS; gap++) begin
+      drain_behind_stream(16'h3401 + 16'(gap), gap, span);
+      delay = span - unhindered;
+      delays = {delays, $sformatf(" %0d", delay)};
+      if (delay < 0 || delay > WAIT_BOUND)
+        fail($sformatf("the drain of tag %h waited %0d cycles behind one-beat cells, bound %0d", 16'h3401 + 16'(gap),
+                       delay, WAIT_BOUND));
+      if (delay > longest)
+        longest = delay;
+      if (delay == 0)
+        break;
+    end
+    $display("drain waits behind one-beat cells, gap 0 on:%s", delays);
+    $display("FIGURE drain_wait_longest_cycles %0d", longest);
+    if (longest < WAIT_BOUND - 1)
+      fail($sformatf("the longest drain wait was %0d cycles, the stream drives it to at least %0d", longest,
+                     WAIT_BOUND - 1));
+  endtask
+
+  // Cycles from the third egress row after egress resumes to the first beat
+  // that the full input queue refuses at the port. With egress held, a slot
+  // of three cells closes and nine of its rows issue, the first into the
+  // egress row register, so row 9 waits at the head of the drain queue with
+  // no result credit. One-beat cells then fill the input queue, and whole
+  // cells behind them keep both banks busy in every cycle. When egress
+  // resumes, the third row's pop gives the second credit, and row 9 becomes
+  // pending in the cycle in which that row reaches the port. The shift moves
+  // that cycle against the stream.
+  task automatic drain_bank1_behind_stream(logic [15:0] tag, int shift, output longint span);
+    logic [15:0] drain_tag;
+    logic [15:0] fill_tag;
+    longint      rows;
+    longint      pending;
+    longint      refused;
+    int          waited;
+
+    drain_tag = tag + 16'h0100;
+    fill_tag = tag + 16'h0200;
+    source.send_request(tag, 8'hFF, 8, NEVER_DEADLINE);
+    source.send_request(drain_tag, 8'h01, 3, NEVER_DEADLINE);
+    source.send_request(fill_tag, 8'hFF, 2, NEVER_DEADLINE);
+    wait_open();
+    for (int c = 0; c < 8; c++)
+      source.send_cell(tag, 0, c);
+    wait_ingress_idle();
+    wait_cycles(20);
+
+    egress_mode = READY_NEVER;
+    for (int c = 0; c < 3; c++)
+      source.send_cell(drain_tag, 0, c);
+    wait_ingress_idle();
+    wait_cycles(40);
+
+    for (int p = 0; p < 8; p++)
+      source.send_cell(fill_tag, p, 0, 1);
+    for (int p = 1; p < 8; p++)
+      for (int c = 0; c < 8; c++)
+        source.send_cell(tag, p, c);
+    wait_cycles(80 + shift);
+
+    egress_mode = READY_ALWAYS;
+    rows = 0;
+    pending = -1;
+    refused = -1;
+    waited = 0;
+    while (refused < 0 && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+      if (m_axis_tvalid === 1'b1 && m_axis_tready && !m_axis_tuser[21]) begin
+        rows++;
+        if (rows == 3)
+          pending = cycle;
+      end
+      if (pending >= 0 && s_axis_tvalid && s_axis_tready !== 1'b1)
+        refused = cycle;
+    end
+    if (refused < 0)
+      fail($sformatf("the port refused no beat of tag %h after egress resumed", tag));
+    span = refused - pending;
+
+    wait_ingress_idle();
+    for (int p = 0; p < 8; p++)
+      source.send_cell(fill_tag, p, 1);
+    wait_all_done(5000);
+  endtask
+
+  // A drain of bank 1 waits four cycles only when it becomes pending on the
+  // result FIFO's second free row, in a cycle in which a beat reads bank 1.
+  // Under whole cells at one beat a cycle it is refused in every cycle until
+  // its bank holds, so it waits three or four cycles by the parity of that
+  // cycle. Its bank refuses the head beat when it issues, and with the input
+  // queue full the port refuses a beat three cycles later, once the missing
+  // in_credit has passed the top's credit register and s_axis_tready.
+  task automatic test_drain_wait_bank1();
+    localparam int SHIFTS = 2;
+    localparam int BANK1_BOUND = 4;
+    localparam int CREDIT_TO_PORT = 3;
+    longint span;
+    longint delay;
+    longint longest;
+    string  delays;
+
+    longest = 0;
+    delays = "";
+    for (int shift = 0; shift < SHIFTS; shift++) begin
+      drain_bank1_behind_stream(16'h3600 + 16'(shift), shift, span);
+      delay = span - CREDIT_TO_PORT;
+      delays = {delays, $sformatf(" %0d", delay)};
+      if (delay < BANK1_BOUND - 1 || delay > BANK1_BOUND)
+        fail($sformatf("the bank 1 drain behind tag %h waited %0d cycles, expected 3 or 4", 16'h3600 + 16'(shift),
+                       delay));
+      if (delay > longest)
+        longest = delay;
+    end
+    $display("bank 1 drain waits behind whole cells, shift 0 on:%s", delays);
+    $display("FIGURE drain_wait_bank1_longest_cycles %0d", longest);
+    if (longest != BANK1_BOUND)
+      fail($sformatf("the longest bank 1 drain wait was %0d cycles, the bound is %0d", longest, BANK1_BOUND));
+  endtask
+
+  // Cycles from the port taking the closing beat of a slot of one peer and
+  // two cells to the slot's first egress beat. Every cell has the given
+  // length. With a shift of 0 or more, two cells of a slot of four peers,
+  // whose rows its peer 0 wrote before, go ahead of the closing cell, which
+  // follows them after that many idle cycles, and the slot's other cells
+  // follow it. Row 0 was written by the first cell, so its drain is pending
+  // from 13 cycles after the port took the closing beat, however far the
+  // beats at S0 lag the port.
+  task automatic drain_behind_cells(logic [15:0] tag, int length, int shift, output longint span);
+    localparam int LEAD = 2;
+    logic [15:0] stream_tag;
+    longint      mark;
+    longint      closed;
+    int          closing;
+    int          waited;
+
+    stream_tag = tag + 16'h0100;
+    source.send_request(tag, 8'h01, 2, NEVER_DEADLINE);
+    if (shift >= 0)
+      source.send_request(stream_tag, 8'h0F, 8, NEVER_DEADLINE);
+    wait_open();
+    source.send_cell(tag, 0, 0, length);
+    if (shift >= 0)
+      for (int c = 0; c < 8; c++)
+        source.send_cell(stream_tag, 0, c, length);
+    wait_ingress_idle();
+    wait_cycles(20);
+
+    mark = ingress_beats;
+    closing = length;
+    if (shift >= 0) begin
+      for (int c = 0; c < LEAD; c++)
+        source.send_cell(stream_tag, 1, c, length);
+      closing += LEAD * length;
+    end
+    source.send_cell(tag, 0, 1, length, 0, 1, shift > 0 ? shift : 0);
+    if (shift >= 0)
+      for (int p = 1; p < 4; p++)
+        for (int c = p == 1 ? LEAD : 0; c < 8; c++)
+          source.send_cell(stream_tag, p, c, length);
+
+    waited = 0;
+    while (ingress_beats < mark + closing && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ingress_beats < mark + closing)
+      fail($sformatf("the port took no closing beat of tag %h after 1000 cycles", tag));
+    closed = cycle;
+    mark = egress_beats;
+    while (egress_beats == mark && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (egress_beats == mark)
+      fail($sformatf("no egress beat of tag %h after 1000 cycles", tag));
+    span = cycle - closed;
+    wait_all_done(5000);
+  endtask
+
+  // Beats read bank 0 at most every other cycle, also where a three-beat cell
+  // ends and the next begins, so a drain of bank 0 waits at most four cycles
+  // behind cells of three beats and behind whole cells. The drain's row 0 is
+  // its slot's first egress row, which leaves as many cycles later than with
+  // no other traffic as the drain waited. The shift puts that many idle
+  // cycles before the closing cell. An odd gap costs whole cells a second
+  // cycle at S0, so two shifts meet them at both parities.
+  task automatic drain_wait_behind_cells(logic [15:0] tag, int length, int shifts, int bound, string cells,
+                                         string figure);
+    longint unhindered;
+    longint span;
+    longint delay;
+    longint longest;
+    string  delays;
+
+    drain_behind_cells(tag, length, -1, unhindered);
+    $display("bank 0 drain alone with %s cells: %0d cycles from the closing beat to the first egress beat", cells,
+             unhindered);
+    longest = 0;
+    delays = "";
+    for (int shift = 0; shift < shifts; shift++) begin
+      drain_behind_cells(tag + 16'(shift + 1), length, shift, span);
+      delay = span - unhindered;
+      delays = {delays, $sformatf(" %0d", delay)};
+      if (delay < 0 || delay > bound)
+        fail($sformatf("the bank 0 drain of tag %h waited %0d cycles behind %s cells, bound %0d",
+                       tag + 16'(shift + 1), delay, cells, bound));
+      if (delay > longest)
+        longest = delay;
+    end
+    $display("bank 0 drain waits behind %s cells, shift 0 on:%s", cells, delays);
+    $display("FIGURE %s %0d", figure, longest);
+    if (longest != bound)
+      fail($sformatf("the longest bank 0 drain wait behind %s cells was %0d cycles, the bound is %0d", cells,
+                     longest, bound));
+  endtask
+
+  task automatic test_drain_wait_cells();
+    drain_wait_behind_cells(16'h3900, 3, 6, 4, "three-beat", "drain_wait_three_beat_longest_cycles");
+    finish_part();
+    drain_wait_behind_cells(16'h3B00, 4, 2, 4, "whole", "drain_wait_whole_cell_longest_cycles");
+  endtask
+
+  // Two groups of three slots of eight peers, each group's slots interleaved
+  // cell by cell and every peer's cells together, so a row recurs 96 beats
+  // after its previous beat. The first group's 96 rows drain while the
+  // second group's first peer writes its rows and then against the
+  // read-modify-write beats of its second peer, where the slices force
+  // drains. The source may pause there once for an odd number of cycles,
+  // which the input queue's spare entries hide. A forced pair of drains
+  // costs at most two beat cycles, so the beats from the pause on must come
+  // at 0.85 per cycle or better.
+  task automatic drain_beside_gap(logic [15:0] base, int gap_before, int gap_length, output real rate);
+    int     index;
+    int     waited;
+    longint start_beats;
+
+    for (int s = 0; s < 6; s++)
+      source.send_request(base + 16'(s), 8'hFF, 8, NEVER_DEADLINE);
+    wait_open();
+    index = 0;
+    for (int g = 0; g < 2; g++)
+      for (int p = 0; p < 8; p++)
+        for (int c = 0; c < 8; c++)
+          for (int s = 3 * g; s < 3 * g + 3; s++)
+            for (int b = 0; b < 4; b++) begin
+              source.push_beat(source.random_beat(0), source.cell_user(base + 16'(s), p, c), b == 3,
+                               index == gap_before ? gap_length : 0);
+              index++;
+            end
+
+    start_beats = ingress_beats;
+    measure_on = 0;
+    waited = 0;
+    while ((source.beats.size() > 0 || s_axis_tvalid) && waited < 5000) begin
+      @(negedge clk);
+      waited++;
+      if (!measure_on && ingress_beats - start_beats == gap_before)
+        measure_start();
+    end
+    if (source.beats.size() > 0 || s_axis_tvalid)
+      fail($sformatf("ingress stalled: drains beside a gap of %0d cycles", gap_length));
+    measure_on = 0;
+    rate = measured_rate();
+    $display("gap of %0d cycles before beat %0d: the %0d beats from there took %0d cycles, %0.4f beats per cycle",
+             gap_length, gap_before, measure_beats, measure_last - measure_first + 1, rate);
+    if (rate < 0.85)
+      fail($sformatf("the %0d beats after a gap of %0d cycles took %0d cycles, %0.4f beats per cycle, below 0.85",
+                     measure_beats, gap_length, measure_last - measure_first + 1, rate));
+    finish_part();
+  endtask
+
+  // No gap, and gaps of 3, 5 and 7 cycles inside the third, sixth and
+  // tenth read-modify-write cells of the second group.
+  task automatic test_drain_odd_gap();
+    int  gaps [4][2] = '{'{873, 0}, '{873, 3}, '{887, 5}, '{901, 7}};
+    real rate;
+    real least;
+
+    power_up_reset(16, 6);
+    least = 1.0;
+    foreach (gaps[i]) begin
+      drain_beside_gap(16'h3C00 + 16'(16 * i), gaps[i][0], gaps[i][1], rate);
+      if (rate < least)
+        least = rate;
+    end
+    $display("FIGURE drain_odd_gap_beats_per_cycle %0.4f", least);
+    finish_part();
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
@@ -957,12 +1435,46 @@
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
     finish_part();
   endtask
 
@@ -2160,15 +2672,20 @@
     return rate;
   endfunction
 
-  // The port takes every beat of the window in its own cycle.
+  // A drain that holds its bank refuses beats, at a cost of at most one beat
+  // cycle for each forced drain. A row takes one drain for its eight beats,
+  // so the window may hold one refused cycle for every eight beats (32 for
+  // a slot of eight peers and eight cells, 256 / 288 beats per cycle).
   function automatic void keepup_judge(string name, longint beats, longint cycles, longint refused, longint paused);
     real rate;
     rate = keepup_figures(name, beats, cycles, refused, paused);
     if (paused != 0)
       fail($sformatf("%s: the source paused in %0d cycles of the window", name, paused));
-    if (refused != 0 || cycles != beats)
-      fail($sformatf("%s: s_axis_tready refused beats in %0d cycles, %0d beats took %0d cycles", name, refused, beats,
-                     cycles));
+    if (rate < 0.85)
+      fail($sformatf("%s: eight-peer throughput %0.4f is below 0.85", name, rate));
+    if (8 * refused > beats)
+      fail($sformatf("%s: s_axis_tready refused beats in %0d cycles, more than one for every eight of %0d beats", name,
+                     refused, beats));
   endfunction
 
   // Lockstep slots close together, so their drains cannot all ride on init
@@ -2334,6 +2851,10 @@
 
     case (test_name)
       "workload": test_workload();
+      "drain_priority": begin
+        test_drain_odd_gap();
+        test_drain_priority();
+      end
       "fullrate_dr1": begin
         test_pacing_one_row();
         test_odd_gap();
