diff --git a/model/slice_pipeline.m b/model/slice_pipeline.m
index 79cd7a2..2d1d2ee 100644
--- a/model/slice_pipeline.m
+++ b/model/slice_pipeline.m
@@ -8,6 +8,7 @@ const
   DRAIN_STAGES : 2;          -- read, then scale and round into the FIFO
   MAX_BEATS : 2;             -- enabled beats of one row between two drains
   MAX_DEBT : 2;              -- input credits the pacer may hold back
+  HOLD_PHASE : 1;            -- refusals before a bank holds for its drain, see below
   MUTANT : 0;                -- 0 is the design, see the mutant table in the note
 
 -- TYPES
@@ -25,6 +26,7 @@ type
   fifo_index_t : 0 .. FIFO_DEPTH - 1;
   fifo_count_t : 0 .. FIFO_DEPTH;
   debt_t : 0 .. MAX_DEBT;
+  phase_t : 0 .. HOLD_PHASE;
 
   -- beat input: 0 none, 1 disabled, 2 + r enabled beat of row r
   beat_choice_t : 0 .. ROWS + 1;
@@ -73,6 +75,7 @@ var
   fifo : array [fifo_index_t] of row_t;
   fifo_count : fifo_count_t;
   step_bank : bank_t;                         -- bank in step with the stream
+  phase : array [bank_t] of phase_t;          -- drain priority
 
   -- environment: credits and what it has sent per row
   in_credits : queue_count_t;
@@ -128,6 +131,17 @@ begin
   return false;
 end;
 
+-- A bank that holds for its pending drain refuses beats that read, but not an
+-- init beat. The design holds after three refusals, which three rows never
+-- give in a row, so the model holds after one.
+function bank_held(b : bank_t; init : boolean) : boolean;
+begin
+  if MUTANT = 6 then
+    return false;
+  end;
+  return phase[b] = HOLD_PHASE & !init;
+end;
+
 function drains_in_flight() : fifo_count_t;
 var
   n : fifo_count_t;
@@ -164,6 +178,9 @@ var
   issued : stage_t;
   operand : count_t;
   drain_go : boolean;
+  drain_pending : boolean;
+  waiting : boolean;
+  held_for_drain : boolean;
   drain_row : row_t;
   drain_bank : bank_t;
   new_drain : drain_stage_t;
@@ -210,7 +227,7 @@ begin
       if MUTANT = 5 then
         in_step := true;
       end;
-      if !write_due[b] & !beat_waits(head_row) & in_step then
+      if !write_due[b] & !beat_waits(head_row) & !bank_held(b, queue[0].init) & in_step then
         leave := true;
         issued.valid := true;
         issued.row := head_row;
@@ -229,6 +246,7 @@ begin
 
   -- S0 drain arbitration
   drain_go := false;
+  drain_pending := drain_ready();
   if drain_count > 0 then
     drain_row := drain_queue[0].row;
     drain_bank := bank_of(drain_row);
@@ -241,6 +259,36 @@ begin
     end;
   end;
 
+  -- drain priority: a bank holds only for a pending drain on it, and without a
+  -- write it gives that drain the cycle
+  for x : bank_t do
+    if phase[x] = HOLD_PHASE then
+      held_for_drain := false;
+      if drain_pending then
+        held_for_drain := drain_bank = x;
+      end;
+      assert held_for_drain "a bank holds with no pending drain on it";
+    end;
+  end;
+  if drain_pending then
+    if phase[drain_bank] = HOLD_PHASE & !write_due[drain_bank] then
+      assert drain_go "a held bank refused its pending drain";
+    end;
+  end;
+  for x : bank_t do
+    waiting := false;
+    if drain_pending then
+      waiting := drain_bank = x & !drain_go;
+    end;
+    if waiting then
+      if phase[x] < HOLD_PHASE then
+        phase[x] := phase[x] + 1;
+      end;
+    elsif MUTANT != 7 then
+      phase[x] := 0;
+    end;
+  end;
+
   for x : bank_t do
     assert accesses[x] <= 1 "two accesses to one bank in a cycle";
   end;
@@ -409,6 +457,9 @@ begin
   undefine fifo;
   fifo_count := 0;
   step_bank := 0;
+  for x : bank_t do
+    phase[x] := 0;
+  end;
   in_credits := QUEUE_DEPTH;
   credit_debt := 0;
   drain_credits := DRAIN_DEPTH;
