--- a/rtl/bodrum_inr.sv
+++ b/rtl/bodrum_inr.sv
@@ -143,6 +143,7 @@
   logic        stat_frame;
   logic [4:0]  stat_slots;
   logic [15:0] cfg_tick_div;
+  logic [2:0]  cfg_min_k;
 
   inr_slot_ctrl u_slot_ctrl (
     .clk              (clk),
@@ -191,6 +192,8 @@
   logic [3:0] cmd_drain_n;
   logic [3:0] cmd_drain_k;
   logic [3:0] cmd_drain_slot_k;
+  logic       drain_first;
+  logic       drain_below_min;
 
   inr_cmd_pipe u_cmd_pipe (
     .clk               (clk),
@@ -204,6 +207,9 @@
     .ctrl_drain_n      (ctrl_drain_n),
     .ctrl_drain_cell_k (ctrl_drain_cell_k),
     .ctrl_drain_slot_k (ctrl_drain_slot_k),
+    .cfg_min_k         (cfg_min_k),
+    .drain_first       (drain_first),
+    .drain_below_min   (drain_below_min),
     .cmd_beat_valid    (cmd_beat_valid),
     .cmd_beat_row      (cmd_beat_row),
     .cmd_beat_enable   (cmd_beat_enable),
@@ -370,6 +376,8 @@
     .scan_en         (scan_en),
     .rec_valid       (rec_valid),
     .rec_data        (rec_data),
+    .drain_first     (drain_first),
+    .drain_below_min (drain_below_min),
     .egress_tag      (egress_tag),
     .egress_slot     (egress_slot),
     .egress_cells    (egress_cells),
@@ -426,7 +434,8 @@
     .stat_drop      (stat_drop),
     .stat_frame     (stat_frame),
     .stat_slots     (stat_slots),
-    .cfg_tick_div   (cfg_tick_div)
+    .cfg_tick_div   (cfg_tick_div),
+    .cfg_min_k      (cfg_min_k)
   );
 
   // TOP-LEVEL SCAN CHAINS
--- a/rtl/inr_apb_regs.sv
+++ b/rtl/inr_apb_regs.sv
@@ -17,7 +17,8 @@
   input  logic        stat_drop,
   input  logic        stat_frame,
   input  logic [4:0]  stat_slots,
-  output logic [15:0] cfg_tick_div
+  output logic [15:0] cfg_tick_div,
+  output logic [2:0]  cfg_min_k
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4252_0001;
@@ -26,6 +27,7 @@
   // Register index, byte address bits 11:2
   localparam int ID = 0;
   localparam int TICK_DIV = 1;
+  localparam int MIN_K = 2;
   localparam int STATUS = 3;
   localparam int DROP_COUNT = 4;
   localparam int FRAME_COUNT = 5;
@@ -101,9 +103,12 @@
   assign write_select = {REGISTERS{execute & write_q}} & select;
 
   // READ
-  // MIN_K (index 2) is mapped and reads 0.
+  // MIN_K comes first, where the others override it, so their read paths stay as they were.
   always_comb begin
     read_value = '0;
+    if (select[MIN_K]) begin
+      read_value = {29'd0, cfg_min_k};
+    end
     if (select[ID]) begin
       read_value = ID_VALUE;
     end
@@ -137,6 +142,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_min_k <= '0;
+    end else if (write_select[MIN_K]) begin
+      cfg_min_k <= wdata_q[2:0];
+    end
+  end
+
   // STATUS INPUTS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/inr_cmd_pipe.sv
+++ b/rtl/inr_cmd_pipe.sv
@@ -14,6 +14,11 @@
   input  logic [3:0] ctrl_drain_cell_k,
   input  logic [3:0] ctrl_drain_slot_k,
 
+  // Minimum contributors
+  input  logic [2:0] cfg_min_k,
+  output logic       drain_first,        // a slot's first drain word entered the command register
+  output logic       drain_below_min,    // held compare of the slot being drained
+
   // To the slices
   output logic       cmd_beat_valid,
   output logic [8:0] cmd_beat_row,
@@ -26,14 +31,66 @@
   output logic [3:0] cmd_drain_slot_k    // for the minimum-contributors compare
 );
 
+  // DRAIN STAGE
+  // The drain field passes one more register ahead of the command register, so that the controller's
+  // pins go straight into flops and the compare and the choice of k read only flops of the strip. The
+  // beat field keeps its single register, so a drain word reaches the slices a cycle after the beat
+  // word that the controller sent with it.
+  logic       drain_valid_q;
+  logic [8:0] drain_row_q;
+  logic [3:0] drain_n_q;
+  logic [3:0] drain_cell_k_q;
+  logic [3:0] drain_slot_k_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain_valid_q <= 1'b0;
+    end else begin
+      drain_valid_q <= ctrl_drain_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    drain_row_q <= ctrl_drain_row;
+    drain_n_q <= ctrl_drain_n;
+    drain_cell_k_q <= ctrl_drain_cell_k;
+    drain_slot_k_q <= ctrl_drain_slot_k;
+  end
+
+  // MINIMUM CONTRIBUTORS
+  // Row 0 is always a slot's first word, even when it follows the previous slot's last word in the
+  // next cycle, so it uses its own compare and not the held one.
+  logic [2:0] min_k;
+  logic       first_word;
+  logic       below_now;
+  logic       below_min;
+  logic       scale_off;
+
+  always_ff @(posedge clk) begin
+    min_k <= cfg_min_k;
+  end
+
+  assign first_word = drain_valid_q & (drain_row_q[4:0] == 5'd0);
+  assign below_now = drain_slot_k_q < {1'b0, min_k};
+  assign below_min = first_word ? below_now : drain_below_min;
+  assign scale_off = below_min & (drain_cell_k_q != 4'd0);
+
+  always_ff @(posedge clk) begin
+    if (first_word) begin
+      drain_below_min <= below_now;
+    end
+  end
+
   // VALID BITS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_beat_valid <= 1'b0;
       cmd_drain_valid <= 1'b0;
+      drain_first <= 1'b0;
     end else begin
       cmd_beat_valid <= ctrl_beat_valid;
-      cmd_drain_valid <= ctrl_drain_valid;
+      cmd_drain_valid <= drain_valid_q;
+      drain_first <= first_word;
     end
   end
 
@@ -42,10 +99,10 @@
     cmd_beat_row <= ctrl_beat_row;
     cmd_beat_enable <= ctrl_beat_enable;
     cmd_beat_init <= ctrl_beat_init;
-    cmd_drain_row <= ctrl_drain_row;
-    cmd_drain_n <= ctrl_drain_n;
-    cmd_drain_k <= ctrl_drain_cell_k;
-    cmd_drain_slot_k <= ctrl_drain_slot_k;
+    cmd_drain_row <= drain_row_q;
+    cmd_drain_n <= drain_n_q;
+    cmd_drain_k <= scale_off ? drain_n_q : drain_cell_k_q;
+    cmd_drain_slot_k <= drain_slot_k_q;
   end
 
 endmodule
--- a/rtl/inr_event_queue.sv
+++ b/rtl/inr_event_queue.sv
@@ -9,6 +9,10 @@
   input  logic        rec_valid,
   input  logic [63:0] rec_data,
 
+  // Held compare from the south strip, once per slot in drain order
+  input  logic        drain_first,
+  input  logic        drain_below_min,
+
   // Record of the slot being drained
   output logic [15:0] egress_tag,
   output logic [3:0]  egress_slot,
@@ -51,6 +55,11 @@
   logic        event_load;
   logic        event_transfer;
   logic        event_clk;
+  logic        first_q;
+  logic        below_min_q;
+  logic [3:0]  flag_pointer;
+  logic [RECORDS-1:0] below_min;
+  logic        event_below_min;
 
   // RECORD REGISTER
   always_ff @(posedge clk) begin
@@ -106,6 +115,32 @@
     end
   end
 
+  // BELOW-MINIMUM FLAGS
+  // Slots drain in the order of their records, so the flags fill a queue of their own beside the
+  // records, one per first drain word. A flag lands a few cycles after its slot's first drain word,
+  // long before the slot's last row can leave and its event be loaded.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_q <= 1'b0;
+      flag_pointer <= '0;
+    end else begin
+      first_q <= drain_first;
+      if (first_q) begin
+        flag_pointer <= flag_pointer + 4'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    below_min_q <= drain_below_min;
+  end
+
+  always_ff @(posedge clk) begin
+    if (first_q) begin
+      below_min[flag_pointer] <= below_min_q;
+    end
+  end
+
   // EGRESS DESCRIPTOR
   assign egress_tag = record[egress_pointer[3:0]].tag;
   assign egress_slot = record[egress_pointer[3:0]].slot;
@@ -124,7 +159,7 @@
     end
   end
 
-  // Clock gated, so evt_ready reaches the gate and not the enables of 42 flops.
+  // Clock gated, so evt_ready reaches the gate and not the enables of 43 flops.
   inr_clock_gate u_event_gate (
     .clk         (clk),
     .enable      (event_load),
@@ -134,9 +169,10 @@
 
   always_ff @(posedge event_clk) begin
     event_record <= record[event_pointer[3:0]];
+    event_below_min <= below_min[event_pointer[3:0]];
   end
 
-  assign evt_data = {20'd0, event_record.slot, event_record.complete_peers, 2'b00,
+  assign evt_data = {20'd0, event_record.slot, event_record.complete_peers, 1'b0, event_below_min,
                      event_record.framing_error, event_record.timeout, event_record.cells,
                      event_record.k, event_record.n, event_record.tag};
 
