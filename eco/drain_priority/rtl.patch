diff --git a/rtl/inr_bank_arbiter.sv b/rtl/inr_bank_arbiter.sv
--- a/rtl/inr_bank_arbiter.sv
+++ b/rtl/inr_bank_arbiter.sv
@@ -84,10 +84,42 @@
     end
   end
 
+  // DRAIN PRIORITY
+  // Each bank counts the cycles in which it refused a pending drain, and
+  // after three it refuses read beats until the drain issues. A drain is
+  // pending only with room for two rows. The refused beat then waits one more
+  // cycle for its bank's step, which leaves the other bank idle for the drain
+  // behind the forced one.
+  logic [1:0]      drain_waiting;
+  logic [1:0][1:0] drain_phase;
+  logic [1:0]      drain_priority;
+
+  assign drain_priority[0] = &drain_phase[0];
+  assign drain_priority[1] = &drain_phase[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain_phase <= '0;
+    end else begin
+      for (int b = 0; b < 2; b++) begin
+        if (!drain_waiting[b]) begin
+          drain_phase[b] <= 2'd0;
+        end else if (!drain_priority[b]) begin
+          drain_phase[b] <= drain_phase[b] + 2'd1;
+        end
+      end
+    end
+  end
+
   // HEAD BEAT
-  // An init beat is arbitrated as a read but leaves its SRAM cycle idle.
+  // An init beat is arbitrated as a read but leaves its SRAM cycle idle, so
+  // a bank that holds for a drain still lets it issue.
+  logic [1:0] beat_refused;
+
+  assign beat_refused[0] = write_due[0] | drain_priority[0] & ~head_init;
+  assign beat_refused[1] = write_due[1] | drain_priority[1] & ~head_init;
   assign beat_discard = head_valid & ~head_enable;
-  assign beat_issue = head_valid & head_enable & ~head_stall & ~write_due[head_bank] & beat_in_step;
+  assign beat_issue = head_valid & head_enable & ~head_stall & ~beat_refused[head_bank] & beat_in_step;
   assign beat_read[0] = beat_issue & ~head_init & ~head_bank;
   assign beat_read[1] = beat_issue & ~head_init & head_bank;
 
@@ -99,5 +131,33 @@
   assign drain_read[0] = drain_eligible & ~drain_bank & ~write_due[0] & ~beat_read[0];
   assign drain_read[1] = drain_eligible & drain_bank & ~write_due[1] & ~beat_read[1];
   assign drain_issue = |drain_read;
+  assign drain_waiting[0] = drain_ready & ~drain_bank & ~drain_read[0];
+  assign drain_waiting[1] = drain_ready & drain_bank & ~drain_read[1];
+
+  // DRAIN WAIT BOUND
+  // A pending drain is refused three times before its bank holds. Beats read
+  // a bank at most every other cycle, so the held bank takes one more write
+  // at most, and no drain waits more than four cycles. From a random start
+  // rst_n can be high before any reset, so the check is armed by the first
+  // cycle in reset. Only the check reads these flops, so synthesis removes
+  // them.
+  logic            wait_check_armed = 1'b0;
+  logic [1:0][3:0] drain_wait;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_check_armed <= 1'b1;
+      drain_wait <= '0;
+    end else begin
+      for (int b = 0; b < 2; b++) begin
+        drain_wait[b] <= drain_waiting[b] ? drain_wait[b] + 4'd1 : 4'd0;
+      end
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !wait_check_armed)
+    !(drain_waiting[0] && drain_wait[0] >= 4'd4));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !wait_check_armed)
+    !(drain_waiting[1] && drain_wait[1] >= 4'd4));
 
 endmodule
