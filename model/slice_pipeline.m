-- CONSTANTS

const
  ROWS : 3;                  -- rows 0 to 2, bank = row mod 2
  QUEUE_DEPTH : 3;           -- input command queue
  DRAIN_DEPTH : 2;           -- drain queue, one credit per entry
  FIFO_DEPTH : 2;            -- result FIFO
  DRAIN_STAGES : 2;          -- read, then scale and round into the FIFO
  MAX_BEATS : 2;             -- enabled beats of one row between two drains
  MAX_DEBT : 2;              -- input credits the pacer may hold back
  MUTANT : 0;                -- 0 is the design, see the mutant table in the note

-- TYPES

type
  row_t : 0 .. ROWS - 1;
  bank_t : 0 .. 1;
  count_t : 0 .. MAX_BEATS;
  stage_index_t : 1 .. 5;
  queue_index_t : 0 .. QUEUE_DEPTH - 1;
  queue_count_t : 0 .. QUEUE_DEPTH;
  drain_index_t : 0 .. DRAIN_DEPTH - 1;
  drain_count_t : 0 .. DRAIN_DEPTH;
  drain_stage_index_t : 1 .. DRAIN_STAGES;
  fifo_index_t : 0 .. FIFO_DEPTH - 1;
  fifo_count_t : 0 .. FIFO_DEPTH;
  debt_t : 0 .. MAX_DEBT;

  -- beat input: 0 none, 1 disabled, 2 + r enabled beat of row r
  beat_choice_t : 0 .. ROWS + 1;
  -- drain input: 0 none, 1 + r drain of row r
  drain_choice_t : 0 .. ROWS;

  beat_t : record
    row : row_t;             -- undefined on a disabled beat
    enable : boolean;
    init : boolean;
    expect : count_t;        -- contributions the operand must hold
  end;

  stage_t : record
    valid : boolean;
    row : row_t;
    init : boolean;
    forward : boolean;
    expect : count_t;
    value : count_t;         -- sum after this beat, from S2 on
  end;

  drain_t : record
    row : row_t;
    expect : count_t;        -- 0 when no beat wrote the row (k = 0)
  end;

  drain_stage_t : record
    valid : boolean;
    row : row_t;
    expect : count_t;
  end;

  row_state_t : enum { ROW_OPEN, ROW_DRAIN_QUEUED, ROW_DRAIN_ISSUED };

-- STATE

var
  queue : array [queue_index_t] of beat_t;
  queue_count : queue_count_t;
  stage : array [stage_index_t] of stage_t;
  memory : array [row_t] of count_t;          -- undefined while stale
  drain_queue : array [drain_index_t] of drain_t;
  drain_count : drain_count_t;
  drain_stage : array [drain_stage_index_t] of drain_stage_t;
  fifo : array [fifo_index_t] of row_t;
  fifo_count : fifo_count_t;
  step_bank : bank_t;                         -- bank in step with the stream

  -- environment: credits and what it has sent per row
  in_credits : queue_count_t;
  credit_debt : debt_t;                       -- held back by the pacer
  drain_credits : drain_count_t;
  sent : array [row_t] of count_t;
  row_state : array [row_t] of row_state_t;

-- HAZARDS

function bank_of(row : row_t) : bank_t;
begin
  return row % 2;
end;

-- A beat of the same row issued one to three cycles earlier has no sum yet.
function beat_waits(row : row_t) : boolean;
begin
  if MUTANT = 2 then
    return false;
  end;
  for s : 1 .. 3 do
    if stage[s].valid & stage[s].row = row then
      return true;
    end;
  end;
  return false;
end;

function row_queued(row : row_t) : boolean;
begin
  if MUTANT = 3 then
    return false;
  end;
  for i : queue_index_t do
    if i < queue_count & queue[i].enable & queue[i].row = row then
      return true;
    end;
  end;
  return false;
end;

function row_in_flight(row : row_t) : boolean;
begin
  if MUTANT = 4 then
    return false;
  end;
  for s : stage_index_t do
    if stage[s].valid & stage[s].row = row then
      return true;
    end;
  end;
  return false;
end;

function drains_in_flight() : fifo_count_t;
var
  n : fifo_count_t;
begin
  n := 0;
  for d : drain_stage_index_t do
    if drain_stage[d].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The head drain is unblocked and has room for two rows.
function drain_ready() : boolean;
var
  row : row_t;
begin
  if drain_count = 0 then
    return false;
  end;
  row := drain_queue[0].row;
  return !row_queued(row) & !row_in_flight(row)
         & fifo_count + drains_in_flight() + 2 <= FIFO_DEPTH;
end;

-- ONE CLOCK CYCLE

procedure cycle(beat_in : beat_choice_t; drain_in : drain_choice_t; pop : boolean; pace : boolean);
var
  write_due : array [bank_t] of boolean;
  accesses : array [bank_t] of 0 .. 3;
  leave : boolean;
  issued : stage_t;
  operand : count_t;
  drain_go : boolean;
  drain_row : row_t;
  drain_bank : bank_t;
  new_drain : drain_stage_t;
  head_row : row_t;
  b : bank_t;
  pipe_empty : boolean;
  in_step : boolean;
begin
  -- write due
  for x : bank_t do
    write_due[x] := false;
    accesses[x] := 0;
  end;
  if stage[5].valid then
    write_due[bank_of(stage[5].row)] := true;
    accesses[bank_of(stage[5].row)] := 1;
  end;

  -- bank step
  pipe_empty := true;
  for s : stage_index_t do
    if stage[s].valid then
      pipe_empty := false;
    end;
  end;

  -- S0 beat arbitration
  leave := false;
  undefine issued;
  issued.valid := false;
  if queue_count > 0 then
    if !queue[0].enable then
      leave := true;
    else
      head_row := queue[0].row;
      b := bank_of(head_row);
      -- Every beat in flight keeps the bank alternation, so a beat in step
      -- never meets a due write. A late one would, and its refusal would shift
      -- the stream again.
      in_step := b = step_bank | pipe_empty;
      if in_step & write_due[b] then
        error "a due write refused a beat in step";
      end;
      if MUTANT = 5 then
        in_step := true;
      end;
      if !write_due[b] & !beat_waits(head_row) & in_step then
        leave := true;
        issued.valid := true;
        issued.row := head_row;
        issued.init := queue[0].init;
        issued.expect := queue[0].expect;
        issued.forward := !queue[0].init & stage[4].valid & stage[4].row = head_row;
        if MUTANT = 1 then
          issued.forward := false;
        end;
        if !queue[0].init then
          accesses[b] := accesses[b] + 1;
        end;
      end;
    end;
  end;

  -- S0 drain arbitration
  drain_go := false;
  if drain_count > 0 then
    drain_row := drain_queue[0].row;
    drain_bank := bank_of(drain_row);
    if accesses[drain_bank] = 0
       & fifo_count + drains_in_flight() < FIFO_DEPTH
       & !row_queued(drain_row)
       & !row_in_flight(drain_row) then
      drain_go := true;
      accesses[drain_bank] := 1;
    end;
  end;

  for x : bank_t do
    assert accesses[x] <= 1 "two accesses to one bank in a cycle";
  end;

  -- S1 operand select into the read register
  if stage[1].valid then
    if stage[1].init then
      operand := 0;
    elsif stage[1].forward then
      assert stage[5].valid & stage[5].row = stage[1].row "forward without a write in S5";
      operand := stage[5].value;
    else
      if isundefined(memory[stage[1].row]) then
        error "beat read a row that no beat of this slot wrote";
      end;
      operand := memory[stage[1].row];
    end;
    if operand != stage[1].expect then
      error "lost update: the operand misses a contribution";
    end;
    stage[1].value := operand + 1;
  end;

  -- drain read
  if drain_stage[1].valid & drain_stage[1].expect > 0 then
    if isundefined(memory[drain_stage[1].row]) then
      error "drain read a row that no beat wrote";
    end;
    if memory[drain_stage[1].row] != drain_stage[1].expect then
      error "drain read misses a contribution";
    end;
  end;

  -- S5 write lands at the end of the cycle
  if stage[5].valid then
    memory[stage[5].row] := stage[5].value;
  end;

  -- advance the beat pipeline
  for s := 5 to 2 by -1 do
    stage[s] := stage[s - 1];
  end;
  stage[1] := issued;

  -- next step bank
  if issued.valid then
    step_bank := 1 - bank_of(issued.row);
  else
    step_bank := 1 - step_bank;
  end;

  -- input queue pop
  if leave then
    for i : queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    queue_count := queue_count - 1;
  end;

  -- in_credit through the pacer
  if leave then
    if pace & credit_debt < MAX_DEBT then
      credit_debt := credit_debt + 1;
    else
      in_credits := in_credits + 1;
    end;
  elsif !pace & credit_debt > 0 then
    credit_debt := credit_debt - 1;
    in_credits := in_credits + 1;
  end;

  -- drain path into the result FIFO
  if drain_stage[DRAIN_STAGES].valid then
    assert fifo_count < FIFO_DEPTH "result FIFO overflow";
    fifo[fifo_count] := drain_stage[DRAIN_STAGES].row;
    fifo_count := fifo_count + 1;
  end;
  for d := DRAIN_STAGES to 2 by -1 do
    drain_stage[d] := drain_stage[d - 1];
  end;
  undefine new_drain;
  new_drain.valid := false;
  if drain_go then
    assert row_state[drain_row] = ROW_DRAIN_QUEUED "drain issued twice";
    row_state[drain_row] := ROW_DRAIN_ISSUED;
    new_drain.valid := true;
    new_drain.row := drain_row;
    new_drain.expect := drain_queue[0].expect;
    for i : drain_index_t do
      if i + 1 < drain_count then
        drain_queue[i] := drain_queue[i + 1];
      else
        undefine drain_queue[i];
      end;
    end;
    drain_count := drain_count - 1;
    drain_credits := drain_credits + 1;
  end;
  drain_stage[1] := new_drain;

  -- result pop by the top
  if pop then
    head_row := fifo[0];
    assert row_state[head_row] = ROW_DRAIN_ISSUED "result for a row that was not drained";
    row_state[head_row] := ROW_OPEN;
    sent[head_row] := 0;
    undefine memory[head_row];
    for i : fifo_index_t do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      else
        undefine fifo[i];
      end;
    end;
    fifo_count := fifo_count - 1;
  end;

  -- command word from the top: beat field, then drain field
  if beat_in > 0 then
    assert queue_count < QUEUE_DEPTH "input queue overflow";
    in_credits := in_credits - 1;
    undefine queue[queue_count];
    queue[queue_count].enable := beat_in > 1;
    queue[queue_count].init := false;
    if beat_in > 1 then
      head_row := beat_in - 2;
      queue[queue_count].row := head_row;
      queue[queue_count].init := sent[head_row] = 0;
      queue[queue_count].expect := sent[head_row];
      sent[head_row] := sent[head_row] + 1;
    end;
    queue_count := queue_count + 1;
  end;
  if drain_in > 0 then
    assert drain_count < DRAIN_DEPTH "drain queue overflow";
    drain_credits := drain_credits - 1;
    head_row := drain_in - 1;
    drain_queue[drain_count].row := head_row;
    drain_queue[drain_count].expect := sent[head_row];
    row_state[head_row] := ROW_DRAIN_QUEUED;
    drain_count := drain_count + 1;
  end;
end;

-- RESET

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  for s : stage_index_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  undefine memory;
  undefine drain_queue;
  drain_count := 0;
  for d : drain_stage_index_t do
    undefine drain_stage[d];
    drain_stage[d].valid := false;
  end;
  undefine fifo;
  fifo_count := 0;
  step_bank := 0;
  in_credits := QUEUE_DEPTH;
  credit_debt := 0;
  drain_credits := DRAIN_DEPTH;
  for r : row_t do
    sent[r] := 0;
    row_state[r] := ROW_OPEN;
  end;
end;

-- CLOCK

-- The pacer holds credits back from a drain lag of 240 beats, which the model
-- does not count. The environment
-- chooses the cycles that pace, among those in which the head drain is ready.

ruleset beat_in : beat_choice_t; drain_in : drain_choice_t; pop : boolean; pace : boolean do
  rule "cycle"
    (beat_in = 0 | in_credits > 0)
    & (beat_in < 2 | (row_state[beat_in - 2] = ROW_OPEN & sent[beat_in - 2] < MAX_BEATS))
    & (drain_in = 0 | (drain_credits > 0 & row_state[drain_in - 1] = ROW_OPEN))
    & (!pop | fifo_count > 0)
    & (!pace | drain_ready())
  ==>
  begin
    cycle(beat_in, drain_in, pop, pace);
  end;
end;

-- PROPERTIES

invariant "credits match the input queue"
  in_credits + credit_debt + queue_count = QUEUE_DEPTH;

invariant "credits match the drain queue"
  drain_credits + drain_count = DRAIN_DEPTH;

liveness "the pipeline empties"
  queue_count = 0
  & credit_debt = 0
  & drain_count = 0
  & fifo_count = 0
  & !stage[1].valid & !stage[2].valid & !stage[3].valid & !stage[4].valid & !stage[5].valid
  & !drain_stage[1].valid & !drain_stage[2].valid;
