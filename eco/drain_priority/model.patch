diff --git a/model/slice_pipeline.m b/model/slice_pipeline.m
index ea48e67..d8c6425 100644
--- a/model/slice_pipeline.m
+++ b/model/slice_pipeline.m
@@ -7,6 +7,7 @@ const
   FIFO_DEPTH : 2;            -- result FIFO
   DRAIN_STAGES : 2;          -- read, then scale and round into the FIFO
   MAX_BEATS : 2;             -- enabled beats of one row between two drains
+  HOLD_PHASE : 1;            -- refusals before a bank holds for its drain, see below
   MUTANT : 0;                -- 0 is the design, see the mutant table in the note
 
 -- TYPES
@@ -23,6 +24,7 @@ type
   drain_stage_index_t : 1 .. DRAIN_STAGES;
   fifo_index_t : 0 .. FIFO_DEPTH - 1;
   fifo_count_t : 0 .. FIFO_DEPTH;
+  phase_t : 0 .. HOLD_PHASE;
 
   -- beat input: 0 none, 1 disabled, 2 + r enabled beat of row r
   beat_choice_t : 0 .. ROWS + 1;
@@ -70,6 +72,7 @@ var
   drain_stage : array [drain_stage_index_t] of drain_stage_t;
   fifo : array [fifo_index_t] of row_t;
   fifo_count : fifo_count_t;
+  phase : array [bank_t] of phase_t;          -- drain priority
 
   -- environment: credits and what it has sent per row
   in_credits : queue_count_t;
@@ -124,6 +127,17 @@ begin
   return false;
 end;
 
+-- A bank that holds for its pending drain refuses beats that read, but not an
+-- init beat. The design holds after three refusals, which three rows never
+-- give in a row, so the model holds after one.
+function bank_held(b : bank_t; init : boolean) : boolean;
+begin
+  if MUTANT = 5 then
+    return false;
+  end;
+  return phase[b] = HOLD_PHASE & !init;
+end;
+
 function drains_in_flight() : fifo_count_t;
 var
   n : fifo_count_t;
@@ -147,6 +161,9 @@ var
   issued : stage_t;
   operand : count_t;
   drain_go : boolean;
+  drain_pending : boolean;
+  waiting : boolean;
+  held_for_drain : boolean;
   drain_row : row_t;
   drain_bank : bank_t;
   new_drain : drain_stage_t;
@@ -173,7 +190,7 @@ begin
     else
       head_row := queue[0].row;
       b := bank_of(head_row);
-      if !write_due[b] & !beat_waits(head_row) then
+      if !write_due[b] & !beat_waits(head_row) & !bank_held(b, queue[0].init) then
         leave := true;
         issued.valid := true;
         issued.row := head_row;
@@ -192,15 +209,46 @@ begin
 
   -- S0 drain arbitration
   drain_go := false;
+  drain_pending := false;
   if drain_count > 0 then
     drain_row := drain_queue[0].row;
     drain_bank := bank_of(drain_row);
-    if accesses[drain_bank] = 0
-       & fifo_count + drains_in_flight() < FIFO_DEPTH
-       & !row_queued(drain_row)
-       & !row_in_flight(drain_row) then
-      drain_go := true;
-      accesses[drain_bank] := 1;
+    if !row_queued(drain_row) & !row_in_flight(drain_row) then
+      drain_pending := fifo_count + drains_in_flight() + 2 <= FIFO_DEPTH;
+      if accesses[drain_bank] = 0 & fifo_count + drains_in_flight() < FIFO_DEPTH then
+        drain_go := true;
+        accesses[drain_bank] := 1;
+      end;
+    end;
+  end;
+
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
+    elsif MUTANT != 6 then
+      phase[x] := 0;
     end;
   end;
 
@@ -353,6 +401,9 @@ begin
   end;
   undefine fifo;
   fifo_count := 0;
+  for x : bank_t do
+    phase[x] := 0;
+  end;
   in_credits := QUEUE_DEPTH;
   drain_credits := DRAIN_DEPTH;
   for r : row_t do
