--- a/model/bodrum_inr_model.sv
+++ b/model/bodrum_inr_model.sv
@@ -194,6 +194,10 @@
     endfunction
   endclass
 
+  // REGISTERS
+
+  localparam logic [31:0] REVISION_ID = 32'h4252_0002;
+
   // SLOT BOOKKEEPING
 
   localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
@@ -420,6 +424,8 @@
     longint      drop_count;
     longint      frame_count;
     bit          status_framing;
+    bit          status_timeout;
+    bit          status_clearing;
     string       stimulus_errors[$];
 
     // MIN_K as written, and the cycles at which writes to it completed
@@ -446,6 +452,8 @@
       drop_count = 0;
       frame_count = 0;
       status_framing = 0;
+      status_timeout = 0;
+      status_clearing = 0;
       min_k = 0;
       min_k_busy = 0;
       min_k_writes.delete();
@@ -627,6 +635,35 @@
       slot.min_k = min_k;
     endfunction
 
+    // STATUS bit 1. A timed-out slot's record enters the event queue before its first
+    // drain word, so the bit is surely set by the slot's first egress beat.
+    function void timeout_drain(inr_slot slot, longint now);
+      if (slot.complete)
+        return;
+      if (status_clearing)
+        unsure(now, $sformatf("STATUS write in progress at the first egress beat of timed-out tag %h", slot.tag));
+      status_timeout = 1;
+    endfunction
+
+    // A write of 1 to STATUS bit 1 lands somewhere between its start and its completion.
+    // A slot that may have timed out by then and has not begun to drain can write its
+    // record on either side of it, or in the same cycle, where the set wins.
+    function void timeout_clear_start();
+      status_clearing = 1;
+    endfunction
+
+    function void timeout_clear_done(longint now);
+      status_clearing = 0;
+      status_timeout = 0;
+      foreach (slots[i])
+        if (!slots[i].draining && !slots[i].complete && now + MARGIN >= slots[i].expiry_min())
+          unsure(now, $sformatf("STATUS bit 1 cleared near the timeout of the slot of tag %h", slots[i].tag));
+    endfunction
+
+    function logic [31:0] status_value();
+      return {19'd0, 5'(slots_in_use()), 6'd0, status_timeout, status_framing};
+    endfunction
+
     // Slot in use, by tag, whose drain has not started.
     function inr_slot drain_candidate(logic [15:0] tag);
       foreach (slots[i])
