--- a/model/bodrum_inr_model.sv
+++ b/model/bodrum_inr_model.sv
@@ -236,6 +236,7 @@
     bit          evented;
     longint      event_time;
     int          slot_number;
+    int          min_k;                  // MIN_K at the first drain word, -1 until known
 
     function new(int index, logic [63:0] request, longint now, longint tick_period);
       this.index = index;
@@ -260,6 +261,7 @@
       evented = 0;
       event_time = NEVER;
       slot_number = -1;
+      min_k = -1;
       conflict = 0;
       previous = null;
       older_same_tag = null;
@@ -360,10 +362,23 @@
       return inr_number::popcount8(bitmap[cell_number]);
     endfunction
 
+    function bit below_min();
+      return inr_number::popcount8(complete_peers()) < min_k;
+    endfunction
+
+    // k that scales a row: n in a slot below the minimum, except for an empty row
+    function int drain_k(int row);
+      int k;
+      k = written[row] ? cell_k(row / 4) : 0;
+      if (below_min() && k != 0)
+        k = n();
+      return k;
+    endfunction
+
     function logic [255:0] egress_data(int row, int half);
       logic [255:0] data;
       int           k;
-      k = written[row] ? cell_k(row / 4) : 0;
+      k = drain_k(row);
       for (int lane = 0; lane < 16; lane++)
         data[16*lane +: 16] = inr_number::drain_lane(sums[row][16*half + lane], n(), k);
       return data;
@@ -391,6 +406,7 @@
       word[27:24] = 4'(cells);
       word[28] = !complete;
       word[29] = framing;
+      word[30] = below_min();
       word[39:32] = peers;
       word[43:40] = 4'(slot_number);
       return word;
@@ -406,6 +422,11 @@
     bit          status_framing;
     string       stimulus_errors[$];
 
+    // MIN_K as written, and the cycles at which writes to it completed
+    int          min_k;
+    bit          min_k_busy;
+    longint      min_k_writes[$];
+
     // ingress framing
     int          beat_index;
     bit          trailing;
@@ -425,6 +446,9 @@
       drop_count = 0;
       frame_count = 0;
       status_framing = 0;
+      min_k = 0;
+      min_k_busy = 0;
+      min_k_writes.delete();
       beat_index = 0;
       trailing = 0;
       cell_accepted = 0;
@@ -573,6 +597,36 @@
       end
     endfunction
 
+    // A MIN_K write lands somewhere between its start and its completion.
+    function void min_k_write_start();
+      min_k_busy = 1;
+    endfunction
+
+    function void min_k_write_done(longint now, logic [31:0] value);
+      min_k_busy = 0;
+      min_k = int'(value[2:0]);
+      min_k_writes.push_back(now);
+    endfunction
+
+    // The slot's value as it stands now, for a slot whose first drain word the test
+    // knows to fall after the last write and before the next.
+    function void pin_min_k(inr_slot slot);
+      slot.min_k = min_k;
+    endfunction
+
+    // At the slot's first egress beat: its first drain word lies between its close and
+    // now, so a write that completed after the earliest close leaves its value open.
+    function void take_min_k(inr_slot slot, longint now);
+      if (slot.min_k >= 0)
+        return;
+      if (min_k_busy)
+        unsure(now, $sformatf("MIN_K write in progress at the first egress beat of tag %h", slot.tag));
+      foreach (min_k_writes[i])
+        if (min_k_writes[i] >= slot.close_min())
+          unsure(now, $sformatf("MIN_K written after the close of the slot of tag %h", slot.tag));
+      slot.min_k = min_k;
+    endfunction
+
     // Slot in use, by tag, whose drain has not started.
     function inr_slot drain_candidate(logic [15:0] tag);
       foreach (slots[i])
