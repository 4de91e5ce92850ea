--- a/rtl/bodrum_inr.sv
+++ b/rtl/bodrum_inr.sv
@@ -369,6 +369,8 @@
   );
 
   // EVENT QUEUE
+  logic timeout_written;
+
   inr_event_queue u_event_queue (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -387,7 +389,8 @@
     .evt_valid       (evt_valid),
     .evt_ready       (evt_ready),
     .free_valid      (free_valid),
-    .free_slot       (free_slot)
+    .free_slot       (free_slot),
+    .timeout_written (timeout_written)
   );
 
   // APB
@@ -435,7 +438,8 @@
     .stat_frame     (stat_frame),
     .stat_slots     (stat_slots),
     .cfg_tick_div   (cfg_tick_div),
-    .cfg_min_k      (cfg_min_k)
+    .cfg_min_k      (cfg_min_k),
+    .timeout_written (timeout_written)
   );
 
   // TOP-LEVEL SCAN CHAINS
--- a/rtl/inr_apb_regs.sv
+++ b/rtl/inr_apb_regs.sv
@@ -18,7 +18,10 @@
   input  logic        stat_frame,
   input  logic [4:0]  stat_slots,
   output logic [15:0] cfg_tick_div,
-  output logic [2:0]  cfg_min_k
+  output logic [2:0]  cfg_min_k,
+
+  // Event queue status
+  input  logic        timeout_written
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4252_0001;
@@ -43,11 +46,13 @@
   logic [REGISTERS-1:0] select;
   logic [REGISTERS-1:0] write_select;
   logic [31:0]          read_value;
+  logic [31:0]          read_data;
 
   logic        drop_q;
   logic        frame_q;
   logic [4:0]  slots_q;
   logic        framing_error;
+  logic        timeout_seen;
   logic [31:0] drop_count;
   logic        drop_full;
   logic [31:0] frame_count;
@@ -126,9 +131,20 @@
     end
   end
 
+  // Set after the chain, so the revision stays a few gates in front of the read data register.
+  always_comb begin
+    read_data = read_value;
+    if (select[ID]) begin
+      read_data[1:0] = 2'b10;
+    end
+    if (select[STATUS]) begin
+      read_data[1] = timeout_seen;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (execute) begin
-      access_rdata <= read_value;
+      access_rdata <= read_data;
       access_error <= ~|select;
     end
   end
@@ -174,6 +190,17 @@
     end
   end
 
+  // A timed-out record written in the cycle of the clearing write keeps the bit set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      timeout_seen <= 1'b0;
+    end else if (timeout_written) begin
+      timeout_seen <= 1'b1;
+    end else if (write_select[STATUS] && wdata_q[1]) begin
+      timeout_seen <= 1'b0;
+    end
+  end
+
   // COUNTERS
   // Saturation is flagged a cycle ahead, from the count one below the top, so the increment
   // enable comes straight from a register.
--- a/rtl/inr_event_queue.sv
+++ b/rtl/inr_event_queue.sv
@@ -27,7 +27,10 @@
 
   // Slot free to the controller
   output logic        free_valid,
-  output logic [3:0]  free_slot
+  output logic [3:0]  free_slot,
+
+  // Status
+  output logic        timeout_written    // a timed-out slot's record entered the queue
 );
 
   localparam int RECORDS = 16;
@@ -90,6 +93,8 @@
     end
   end
 
+  assign timeout_written = rec_valid_q & rec_q.timeout;
+
   // POINTERS
   // The egress pointer moves when the slot's last row is taken, the sent pointer when its last
   // beat leaves the port, and the event pointer when its event is loaded into the port register.
