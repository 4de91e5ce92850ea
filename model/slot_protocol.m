-- CONSTANTS

const
  SLOTS : 2;
  PEERS : 2;
  TAGS : 2;
  MAX_CELLS : 1;             -- C is 1, and cell index 1 is out of range
  BEATS : 2;                 -- beats of a full cell
  ROWS : MAX_CELLS * BEATS;  -- rows of a slot
  REQUEST_DEPTH : 1;
  DRAIN_CREDITS : 1;
  FIFO_DEPTH : 1;
  MUTANT : 0;                -- 0 is the design, see the mutant table in the note

-- TYPES

type
  slot_t : 0 .. SLOTS - 1;
  slot_count_t : 0 .. SLOTS;
  peer_t : 0 .. PEERS - 1;
  tag_t : 0 .. TAGS - 1;
  cell_t : 0 .. MAX_CELLS - 1;
  cell_index_t : 0 .. MAX_CELLS;   -- MAX_CELLS is always C or higher
  cells_t : 1 .. MAX_CELLS;
  beat_t : 0 .. BEATS;       -- BEATS marks the tail after a missing TLAST
  row_t : 0 .. ROWS - 1;
  generation_t : 0 .. 1;     -- request number of a tag, mod 2
  peers_t : array [peer_t] of boolean;
  mask_t : 0 .. 3;           -- request mask as a number, for the ruleset

  slot_state_t : enum { FREE, OPEN, EXPIRING, CLOSED, DRAINING, DRAINED };

  request_t : record
    tag : tag_t;
    generation : generation_t;
    mask : peers_t;
    cells : cells_t;
  end;

  slot_entry_t : record
    state : slot_state_t;
    tag : tag_t;
    generation : generation_t;
    mask : peers_t;
    cells : cells_t;
    contributors : array [cell_t] of peers_t;
    written : array [row_t] of boolean;
  end;

  packet_t : record
    active : boolean;
    tag : tag_t;
    peer : peer_t;
    cell : cell_index_t;
    generation : generation_t;
    beat : beat_t;           -- next beat of the cell
    enable : boolean;        -- decided at beat 0
    slot : slot_t;
  end;

  drain_command_t : record
    slot : slot_t;
    row : row_t;
    scaled : boolean;        -- k > 0
  end;

  result_t : record
    slot : slot_t;
    row : row_t;
    value : peers_t;
  end;

  record_t : record
    slot : slot_t;
    tag : tag_t;
    generation : generation_t;
    cells : cells_t;
    egress_done : boolean;
  end;

-- STATE

var
  -- scheduler and peers
  outstanding : array [tag_t] of boolean;
  generation : array [tag_t] of generation_t;
  packet : packet_t;

  -- top: request queue and reservation count
  request_queue : array [0 .. REQUEST_DEPTH - 1] of request_t;
  request_count : 0 .. REQUEST_DEPTH;
  reserved : slot_count_t;

  -- slot controller
  pending_valid : boolean;
  pending : request_t;
  slot : array [slot_t] of slot_entry_t;
  close_queue : array [slot_t] of slot_t;
  close_count : slot_count_t;
  draining : boolean;
  drain_slot : slot_t;
  drain_row : row_t;
  credits : 0 .. DRAIN_CREDITS;
  free_sent : array [slot_t] of boolean;      -- free_valid on its way

  -- slices as one consumer
  sum : array [slot_t] of array [row_t] of peers_t;    -- undefined while stale
  drain_queue : array [0 .. DRAIN_CREDITS - 1] of drain_command_t;
  drain_count : 0 .. DRAIN_CREDITS;
  fifo : array [0 .. FIFO_DEPTH - 1] of result_t;
  fifo_count : 0 .. FIFO_DEPTH;

  -- north strip
  row_valid : boolean;
  row_register : result_t;
  egress_row : row_t;
  events : array [slot_t] of record_t;
  event_count : slot_count_t;

  -- checker
  accepted : array [slot_t] of array [row_t] of peers_t;
  close_order : array [slot_t] of slot_t;
  close_order_count : slot_count_t;

-- HELPERS

function no_peers() : peers_t;
var
  p : peers_t;
begin
  for i : peer_t do
    p[i] := false;
  end;
  return p;
end;

function peers_of(mask : mask_t) : peers_t;
var
  p : peers_t;
begin
  p[0] := mask % 2 = 1;
  p[1] := mask >= 2;
  return p;
end;

function in_use(s : slot_t) : boolean;
begin
  return slot[s].state != FREE;
end;

function complete(s : slot_t) : boolean;
begin
  for c : cell_t do
    for p : peer_t do
      if c < slot[s].cells & slot[s].mask[p] & !slot[s].contributors[c][p] then
        return false;
      end;
    end;
  end;
  return true;
end;

function in_progress(s : slot_t) : boolean;
begin
  return packet.active & packet.enable & packet.slot = s & packet.beat < BEATS;
end;

procedure close(s : slot_t);
begin
  slot[s].state := CLOSED;
  close_queue[close_count] := s;
  close_count := close_count + 1;
  close_order[close_order_count] := s;
  close_order_count := close_order_count + 1;
end;

-- SCHEDULER: REQUEST

-- The scheduler reuses a tag only after the completion event of its last slot.
-- Mask 2 mirrors mask 1, and mask 0 (n = 0) is left out to keep the run short.
ruleset t : tag_t; mask : mask_t; cells : cells_t do
  rule "request accepted"
    (mask = 1 | mask = 3)
    & !outstanding[t]
    & request_count < REQUEST_DEPTH
    & reserved < SLOTS
  ==>
  begin
    outstanding[t] := true;
    generation[t] := 1 - generation[t];
    request_queue[request_count].tag := t;
    request_queue[request_count].generation := generation[t];
    request_queue[request_count].mask := peers_of(mask);
    request_queue[request_count].cells := cells;
    request_count := request_count + 1;
    reserved := reserved + 1;
  end;
end;

-- SLOT CONTROLLER: OPEN

rule "open_ready takes the queue head"
  request_count > 0 & !pending_valid
==>
begin
  pending_valid := true;
  pending := request_queue[0];
  for i : 0 .. REQUEST_DEPTH - 1 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    else
      undefine request_queue[i];
    end;
  end;
  request_count := request_count - 1;
end;

function tag_in_use(t : tag_t) : boolean;
begin
  if MUTANT = 2 then
    return false;
  end;
  for s : slot_t do
    if in_use(s) & slot[s].tag = t then
      return true;
    end;
  end;
  return false;
end;

function free_slot_exists() : boolean;
begin
  for s : slot_t do
    if !in_use(s) then
      return true;
    end;
  end;
  return false;
end;

-- The free slot check is our addition: free_valid can land after the top has
-- already reserved the slot again for a new request.
rule "pending request opens"
  pending_valid
  & !tag_in_use(pending.tag)
  & (MUTANT = 1 | free_slot_exists())
==>
var
  chosen : slot_count_t;
begin
  chosen := SLOTS;
  for s : slot_t do
    if chosen = SLOTS & !in_use(s) then
      chosen := s;
    end;
  end;
  if chosen = SLOTS then
    error "no free slot for the pending request";
  end;
  slot[chosen].state := OPEN;
  slot[chosen].tag := pending.tag;
  slot[chosen].generation := pending.generation;
  slot[chosen].mask := pending.mask;
  slot[chosen].cells := pending.cells;
  for c : cell_t do
    slot[chosen].contributors[c] := no_peers();
  end;
  for r : row_t do
    slot[chosen].written[r] := false;
  end;
  pending_valid := false;
  undefine pending;
  if complete(chosen) then
    close(chosen);
  end;
end;

-- SLOT CONTROLLER: INGRESS

procedure ingress_beat(last : boolean);
var
  j : beat_t;
  s : slot_t;
  found : boolean;
  row : row_t;
  first_write : boolean;
begin
  j := packet.beat;

  -- tail after a missing TLAST
  if j = BEATS then
    assert last "tail beat without TLAST";
    undefine packet;
    packet.active := false;
    return;
  end;

  -- drop decision at beat 0
  if j = 0 then
    found := false;
    packet.enable := false;
    for x : slot_t do
      if !found & in_use(x) & slot[x].tag = packet.tag then
        found := true;
        packet.slot := x;
      end;
    end;
    if found then
      s := packet.slot;
      packet.enable := slot[s].state = OPEN
                       & slot[s].mask[packet.peer]
                       & packet.cell < slot[s].cells
                       & !slot[s].contributors[packet.cell][packet.peer];
      if packet.enable then
        slot[s].contributors[packet.cell][packet.peer] := true;
      end;
    end;
  end;

  -- beat command, summed in the slices
  if packet.enable then
    s := packet.slot;
    row := packet.cell * BEATS + j;
    if MUTANT = 3 then
      first_write := !slot[s].written[packet.cell * BEATS];
    else
      first_write := !slot[s].written[row];
    end;
    slot[s].written[row] := true;

    if slot[s].state != OPEN & slot[s].state != EXPIRING then
      error "beat command after its slot closed";
    end;
    if slot[s].tag != packet.tag | slot[s].generation != packet.generation then
      error "cell summed into a slot of another request";
    end;
    if first_write then
      sum[s][row] := no_peers();
    elsif isundefined(sum[s][row][0]) then
      error "beat added to a stale row";
    end;
    if sum[s][row][packet.peer] then
      error "contribution summed twice";
    end;
    sum[s][row][packet.peer] := true;
    accepted[s][row][packet.peer] := true;
  end;

  -- end of the cell: fourth beat or TLAST
  if last | j = BEATS - 1 then
    if packet.enable then
      s := packet.slot;
      if slot[s].state = EXPIRING | (slot[s].state = OPEN & complete(s)) then
        close(s);
      end;
    end;
    if !last then
      packet.beat := BEATS;
      packet.enable := false;
      undefine packet.slot;
    else
      undefine packet;
      packet.active := false;
    end;
  else
    packet.beat := j + 1;
  end;
end;

ruleset t : tag_t; p : peer_t; c : cell_index_t; last : boolean do
  rule "first beat of a cell"
    !packet.active
  ==>
  begin
    undefine packet;
    packet.active := true;
    packet.tag := t;
    packet.peer := p;
    packet.cell := c;
    packet.generation := generation[t];
    packet.beat := 0;
    ingress_beat(last);
  end;
end;

ruleset last : boolean do
  rule "next beat"
    packet.active & (last | packet.beat < BEATS)
  ==>
  begin
    ingress_beat(last);
  end;
end;

-- SLOT CONTROLLER: DEADLINE

ruleset s : slot_t do
  rule "deadline expires"
    slot[s].state = OPEN
  ==>
  begin
    if in_progress(s) & MUTANT != 4 then
      slot[s].state := EXPIRING;
    else
      close(s);
    end;
  end;
end;

-- SLOT CONTROLLER: RECORD AND DRAIN COMMANDS

rule "record for the oldest closed slot"
  !draining & close_count > 0
==>
var
  s : slot_t;
begin
  s := close_queue[0];
  for i : slot_t do
    if i + 1 < close_count then
      close_queue[i] := close_queue[i + 1];
    else
      undefine close_queue[i];
    end;
  end;
  close_count := close_count - 1;

  assert event_count < SLOTS "event queue overflow";
  events[event_count].slot := s;
  events[event_count].tag := slot[s].tag;
  events[event_count].generation := slot[s].generation;
  events[event_count].cells := slot[s].cells;
  events[event_count].egress_done := false;
  event_count := event_count + 1;

  slot[s].state := DRAINING;
  draining := true;
  drain_slot := s;
  drain_row := 0;
end;

rule "drain command"
  draining & credits > 0
==>
var
  s : slot_t;
begin
  s := drain_slot;
  drain_queue[drain_count].slot := s;
  drain_queue[drain_count].row := drain_row;
  drain_queue[drain_count].scaled := slot[s].written[drain_row];
  drain_count := drain_count + 1;
  credits := credits - 1;
  if drain_row = slot[s].cells * BEATS - 1 then
    slot[s].state := DRAINED;
    draining := false;
    undefine drain_slot;
    undefine drain_row;
  else
    drain_row := drain_row + 1;
  end;
end;

-- SLICES

rule "drain read"
  drain_count > 0 & fifo_count < FIFO_DEPTH
==>
var
  command : drain_command_t;
  value : peers_t;
begin
  command := drain_queue[0];
  for i : 0 .. DRAIN_CREDITS - 1 do
    if i + 1 < drain_count then
      drain_queue[i] := drain_queue[i + 1];
    else
      undefine drain_queue[i];
    end;
  end;
  drain_count := drain_count - 1;
  credits := credits + 1;

  if command.scaled then
    if isundefined(sum[command.slot][command.row][0]) then
      error "drain of a row that no beat of this slot wrote";
    end;
    value := sum[command.slot][command.row];
  else
    value := no_peers();
  end;
  if value != accepted[command.slot][command.row] then
    error "drained row differs from the accepted contributions";
  end;

  -- the row is stale from here on
  undefine sum[command.slot][command.row];
  accepted[command.slot][command.row] := no_peers();

  fifo[fifo_count].slot := command.slot;
  fifo[fifo_count].row := command.row;
  fifo[fifo_count].value := value;
  fifo_count := fifo_count + 1;
end;

-- NORTH STRIP

rule "pop the result FIFOs"
  !row_valid & fifo_count > 0
==>
begin
  row_valid := true;
  row_register := fifo[0];
  for i : 0 .. FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

function egress_pointer() : slot_count_t;
var
  e : slot_count_t;
begin
  e := event_count;
  for i : slot_t do
    if e = event_count & i < event_count then
      if !events[i].egress_done then
        e := i;
      end;
    end;
  end;
  return e;
end;

rule "egress beat"
  row_valid
==>
var
  e : slot_count_t;
  s : slot_t;
  last : boolean;
begin
  e := egress_pointer();
  if e = event_count then
    error "egress row with no record";
  end;
  s := events[e].slot;
  if row_register.slot != s | row_register.row != egress_row then
    error "egress descriptor names another row";
  end;
  if close_order_count = 0 | close_order[0] != s then
    error "slot drained out of close order";
  end;

  -- one step stands for the row's two egress beats
  last := egress_row = events[e].cells * BEATS - 1;
  row_valid := false;
  undefine row_register;
  if last then
    events[e].egress_done := true;
    egress_row := 0;
    for i : slot_t do
      if i + 1 < close_order_count then
        close_order[i] := close_order[i + 1];
      else
        undefine close_order[i];
      end;
    end;
    close_order_count := close_order_count - 1;
  else
    egress_row := egress_row + 1;
  end;
end;

rule "completion event"
  event_count > 0 & events[0].egress_done
==>
var
  head : record_t;
begin
  head := events[0];
  for i : slot_t do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    else
      undefine events[i];
    end;
  end;
  event_count := event_count - 1;

  if !outstanding[head.tag] | generation[head.tag] != head.generation then
    error "event for a request that is not outstanding";
  end;
  outstanding[head.tag] := false;

  assert !free_sent[head.slot] "slot freed twice";
  free_sent[head.slot] := true;
  reserved := reserved - 1;
end;

-- SLOT CONTROLLER: FREE

ruleset s : slot_t do
  rule "free_valid reaches the controller"
    free_sent[s]
  ==>
  begin
    if slot[s].state != DRAINED then
      error "free of a slot that has not drained";
    end;
    free_sent[s] := false;
    undefine slot[s];
    slot[s].state := FREE;
  end;
end;

-- RESET

startstate "reset"
begin
  for t : tag_t do
    outstanding[t] := false;
    generation[t] := 0;
  end;
  undefine packet;
  packet.active := false;
  undefine request_queue;
  request_count := 0;
  reserved := 0;
  pending_valid := false;
  undefine pending;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    free_sent[s] := false;
    for r : row_t do
      accepted[s][r] := no_peers();
    end;
  end;
  undefine close_queue;
  close_count := 0;
  draining := false;
  undefine drain_slot;
  undefine drain_row;
  credits := DRAIN_CREDITS;
  undefine sum;
  undefine drain_queue;
  drain_count := 0;
  undefine fifo;
  fifo_count := 0;
  row_valid := false;
  undefine row_register;
  egress_row := 0;
  undefine events;
  event_count := 0;
  undefine close_order;
  close_order_count := 0;
end;

-- PROPERTIES

invariant "one slot in use per tag"
  forall a : slot_t do
    forall b : slot_t do
      (a < b & in_use(a) & in_use(b)) -> slot[a].tag != slot[b].tag
    end
  end;

function holders() : 0 .. REQUEST_DEPTH + 1 + SLOTS;
var
  n : 0 .. REQUEST_DEPTH + 1 + SLOTS;
begin
  n := request_count;
  if pending_valid then
    n := n + 1;
  end;
  for s : slot_t do
    if in_use(s) & !free_sent[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "the reservation count matches its holders"
  reserved = holders();

liveness "every accepted request ends in its event"
  forall t : tag_t do !outstanding[t] end;
