-- Coyote-TXS event and doorbell messages

const
  QP_COUNT: 2;
  SQ_SIZE: 2;
  CREDIT_INIT: 1;
  R2T_CREDITS: 2;
  WAIT_DEPTH: 2;
  EVENT_DEPTH: 1;
  BUFFER_LENGTH: 3;
  R2T_LENGTH_MAX: 2;
  MAX_DATA_LENGTH: 2;
  SPLIT_MIN: 1;
  PDU_OVERHEAD: 1;
  CAPSULE_LENGTH: 1;
  WINDOW_MAX: 3;
  SEQ_MOD: 8;
  SERIAL_MOD: 4;

  -- Deliberate faults, each false in the checked model
  FAULT_HOLD_AT_INGRESS: false;
  FAULT_CREDIT_ON_WAIT: false;
  FAULT_DISABLE_KEEPS_WAITING: false;
  FAULT_DOORBELL_ACROSS_REUSE: false;
  FAULT_FULL_SQ: false;

type
  qp_t: scalarset(QP_COUNT);
  slot_t: 0..SQ_SIZE-1;
  seq_t: 0..SEQ_MOD-1;
  window_t: 0..WINDOW_MAX;
  length_t: 0..BUFFER_LENGTH;
  serial_t: 0..SERIAL_MOD-1;
  credit_t: 0..R2T_CREDITS;
  wait_index_t: 0..WAIT_DEPTH-1;
  event_index_t: 0..EVENT_DEPTH-1;

  slot_state_t: enum { SLOT_FREE, SLOT_POSTED, SLOT_SENT, SLOT_DONE };
  software_t: enum { SW_OPEN, SW_CLOSING, SW_CLOSED, SW_OPENING };
  event_kind_t: enum { EVENT_ACK, EVENT_COMPLETION, EVENT_R2T, EVENT_ENABLE, EVENT_DISABLE };

  -- In the R2T table, offset is the next PDU's and length is what remains
  r2t_t: record
    command: slot_t;
    offset: length_t;
    length: length_t;
    serial: serial_t;
  end;

  event_t: record
    kind: event_kind_t;
    qp: qp_t;
    ack: seq_t;
    window: window_t;
    r2t: r2t_t;
  end;

  wait_entry_t: record
    qp: qp_t;
    r2t: r2t_t;
  end;

  qp_state_t: record
    enabled: boolean;
    head: slot_t;
    tail: slot_t;
    credit: 0..CREDIT_INIT;
    snd_una: seq_t;
    snd_nxt: seq_t;
    snd_wnd: window_t;
    table_valid: boolean;
    table: r2t_t;
  end;

  command_t: record
    state: slot_state_t;
    asked: length_t;
    received: length_t;
  end;

  open_r2t_t: record
    valid: boolean;
    r2t: r2t_t;
    received: length_t;
  end;

  -- Target side of one connection, and the checks made on what it receives
  target_t: record
    rcv_nxt: seq_t;
    last_ack: seq_t;
    edge: seq_t;
    command: array [slot_t] of command_t;
    r2t: array [serial_t] of open_r2t_t;
    next_serial: serial_t;
    served_serial: serial_t;
    next_capsule: slot_t;
  end;

var
  block: array [qp_t] of qp_state_t;
  wait_queue: array [wait_index_t] of wait_entry_t;
  wait_count: 0..WAIT_DEPTH;
  credit_returns: credit_t;
  events: array [event_index_t] of event_t;
  event_count: 0..EVENT_DEPTH;
  doorbell_valid: boolean;
  doorbell_qp: qp_t;
  doorbell_tail: slot_t;
  engine_credits: credit_t;
  target: array [qp_t] of target_t;
  host_tail: array [qp_t] of slot_t;
  software: array [qp_t] of software_t;


-- Sequence arithmetic

function Distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_MOD - start) % SEQ_MOD;
end;

function Advance(value: seq_t; count: 0..SEQ_MOD): seq_t;
begin
  return (value + count) % SEQ_MOD;
end;

function Usable(q: qp_t): -SEQ_MOD..WINDOW_MAX;
begin
  return block[q].snd_wnd - Distance(block[q].snd_una, block[q].snd_nxt);
end;

function Min(a: length_t; b: -SEQ_MOD..SEQ_MOD): -SEQ_MOD..SEQ_MOD;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- Keep every sequence number of a QP relative to its snd_una. Every rule
-- uses only differences modulo SEQ_MOD, so this loses nothing and keeps the
-- state space from multiplying by the absolute position.
procedure Rebase(q: qp_t);
var
  base: seq_t;
begin
  base := block[q].snd_una;
  block[q].snd_una := 0;
  block[q].snd_nxt := Distance(base, block[q].snd_nxt);
  target[q].rcv_nxt := Distance(base, target[q].rcv_nxt);
  target[q].last_ack := Distance(base, target[q].last_ack);
  target[q].edge := Distance(base, target[q].edge);
  for i: event_index_t do
    if i < event_count then
      if events[i].kind = EVENT_ACK & events[i].qp = q then
        events[i].ack := Distance(base, events[i].ack);
      end;
    end;
  end;
end;


-- Counts

function WaitingOf(q: qp_t): 0..WAIT_DEPTH;
var
  count: 0..WAIT_DEPTH;
begin
  count := 0;
  for i: wait_index_t do
    if i < wait_count then
      if wait_queue[i].qp = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function R2tEvents(): 0..EVENT_DEPTH;
var
  count: 0..EVENT_DEPTH;
begin
  count := 0;
  for i: event_index_t do
    if i < event_count then
      if events[i].kind = EVENT_R2T then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function CompletionEvents(q: qp_t): 0..EVENT_DEPTH;
var
  count: 0..EVENT_DEPTH;
begin
  count := 0;
  for i: event_index_t do
    if i < event_count then
      if events[i].kind = EVENT_COMPLETION & events[i].qp = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function CommandsOut(q: qp_t): 0..SQ_SIZE;
var
  count: 0..SQ_SIZE;
begin
  count := 0;
  for s: slot_t do
    if target[q].command[s].state = SLOT_SENT | target[q].command[s].state = SLOT_DONE then
      count := count + 1;
    end;
  end;
  return count;
end;

function PostedSlots(q: qp_t): 0..SQ_SIZE;
var
  count: 0..SQ_SIZE;
begin
  count := 0;
  for s: slot_t do
    if target[q].command[s].state = SLOT_POSTED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The newest tail that the host has given for the QP
function HostTail(q: qp_t): slot_t;
begin
  if doorbell_valid then
    if doorbell_qp = q then
      return doorbell_tail;
    end;
  end;
  return block[q].tail;
end;

function BusySlots(q: qp_t): 0..SQ_SIZE;
var
  count: 0..SQ_SIZE;
begin
  count := 0;
  for s: slot_t do
    if target[q].command[s].state != SLOT_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function BadR2t(r: r2t_t): boolean;
begin
  return r.length = 0 | r.offset + r.length > BUFFER_LENGTH;
end;

-- Age of an open R2T among those of its QP, 0 for the oldest
function Age(q: qp_t; serial: serial_t): serial_t;
begin
  return (serial + SERIAL_MOD - target[q].served_serial) % SERIAL_MOD;
end;

-- Count the places that hold each open R2T: event stream, wait queue, table
function OneCopyEach(): boolean;
var
  copies: array [qp_t] of array [serial_t] of 0..EVENT_DEPTH + WAIT_DEPTH + 1;
begin
  for q: qp_t do
    for s: serial_t do
      copies[q][s] := 0;
    end;
  end;

  for i: event_index_t do
    if i < event_count then
      if events[i].kind = EVENT_R2T then
        if !isundefined(events[i].r2t.serial) then
          alias count: copies[events[i].qp][events[i].r2t.serial] do
            count := count + 1;
          end;
        end;
      end;
    end;
  end;

  for i: wait_index_t do
    if i < wait_count then
      alias count: copies[wait_queue[i].qp][wait_queue[i].r2t.serial] do
        count := count + 1;
      end;
    end;
  end;

  for q: qp_t do
    if block[q].table_valid then
      copies[q][block[q].table.serial] := copies[q][block[q].table.serial] + 1;
    end;
  end;

  for q: qp_t do
    for s: serial_t do
      if copies[q][s] != (target[q].r2t[s].valid ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;


-- Target checks

function InWindow(q: qp_t; sequence: seq_t; size: 0..SEQ_MOD): boolean;
begin
  return Distance(target[q].last_ack, Advance(sequence, size))
         <= Distance(target[q].last_ack, target[q].edge)
       & Distance(target[q].last_ack, sequence)
         <= Distance(target[q].last_ack, target[q].edge);
end;

procedure ReceiveCapsule(q: qp_t; command: slot_t; sequence: seq_t);
begin
  assert sequence = target[q].rcv_nxt "capsule out of sequence";
  assert InWindow(q, sequence, CAPSULE_LENGTH) "capsule outside the window";
  assert target[q].command[command].state = SLOT_POSTED
    "capsule for a slot the host has not posted";
  assert command = target[q].next_capsule "capsule out of SQ order";

  target[q].command[command].state := SLOT_SENT;
  target[q].command[command].asked := 0;
  target[q].command[command].received := 0;
  target[q].next_capsule := (command + 1) % SQ_SIZE;
  target[q].rcv_nxt := Advance(sequence, CAPSULE_LENGTH);
end;

procedure ReceiveData(q: qp_t; command: slot_t; offset: length_t; length: length_t;
                      last: boolean; sequence: seq_t);
var
  serial: serial_t;
begin
  assert sequence = target[q].rcv_nxt "H2CData out of sequence";
  assert InWindow(q, sequence, PDU_OVERHEAD + length) "H2CData outside the window";
  serial := target[q].served_serial;
  assert target[q].r2t[serial].valid "H2CData with no open R2T";
  assert target[q].r2t[serial].r2t.command = command "H2CData for a younger R2T";
  assert target[q].r2t[serial].r2t.offset + target[q].r2t[serial].received = offset
    "H2CData offset does not follow the burst";
  assert target[q].r2t[serial].received + length <= target[q].r2t[serial].r2t.length
    "H2CData beyond its R2T";
  assert last = (target[q].r2t[serial].received + length = target[q].r2t[serial].r2t.length)
    "last-PDU flag wrong";
  assert length >= SPLIT_MIN | last "H2CData shorter than split_min";

  target[q].rcv_nxt := Advance(sequence, PDU_OVERHEAD + length);
  target[q].r2t[serial].received := target[q].r2t[serial].received + length;
  target[q].command[command].received := target[q].command[command].received + length;

  if last then
    target[q].r2t[serial].valid := false;
    undefine target[q].r2t[serial].r2t;
    undefine target[q].r2t[serial].received;
    target[q].served_serial := (serial + 1) % SERIAL_MOD;
  end;

  if target[q].command[command].received = BUFFER_LENGTH then
    target[q].command[command].state := SLOT_DONE;
    undefine target[q].command[command].asked;
    undefine target[q].command[command].received;
  end;
end;

procedure ClearTarget(q: qp_t);
begin
  undefine target[q];
  for s: slot_t do
    target[q].command[s].state := SLOT_FREE;
  end;
  for s: serial_t do
    target[q].r2t[s].valid := false;
  end;
end;


-- Block queues

procedure ReturnCredit();
begin
  if !FAULT_HOLD_AT_INGRESS then
    assert credit_returns < R2T_CREDITS "more R2T credits returned than issued";
    credit_returns := credit_returns + 1;
  end;
end;

procedure RemoveWaiting(index: wait_index_t);
begin
  for i: wait_index_t do
    if i >= index & i + 1 < wait_count then
      wait_queue[i] := wait_queue[i + 1];
    end;
  end;
  wait_count := wait_count - 1;
  undefine wait_queue[wait_count];
end;

-- Load the QP's oldest waiting R2T into its table entry, as the build
-- that ends a burst does
procedure LoadNextWaiting(q: qp_t);
var
  found: boolean;
  index: wait_index_t;
begin
  found := false;
  for i: wait_index_t do
    if !found & i < wait_count then
      if wait_queue[i].qp = q then
        found := true;
        index := i;
      end;
    end;
  end;

  if found then
    block[q].table := wait_queue[index].r2t;
    RemoveWaiting(index);
    if !FAULT_CREDIT_ON_WAIT then
      ReturnCredit();
    end;
  else
    block[q].table_valid := false;
    undefine block[q].table;
  end;
end;

procedure PopEvent();
begin
  for i: event_index_t do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure PushEvent(e: event_t);
begin
  events[event_count] := e;
  event_count := event_count + 1;
end;


-- Block operations on events

procedure TakeAck(e: event_t);
var
  q: qp_t;
begin
  q := e.qp;
  if block[q].enabled then
    if Distance(block[q].snd_una, e.ack) <= Distance(block[q].snd_una, block[q].snd_nxt) then
      block[q].snd_una := e.ack;
      block[q].snd_wnd := e.window;
      Rebase(q);
    end;
  end;
end;

procedure TakeCompletion(e: event_t);
var
  q: qp_t;
begin
  q := e.qp;
  if block[q].enabled then
    assert block[q].credit < CREDIT_INIT "queue-depth credit above credit_init";
    block[q].credit := block[q].credit + 1;
  end;
end;

procedure TakeR2t(e: event_t);
var
  q: qp_t;
begin
  q := e.qp;
  if !block[q].enabled | BadR2t(e.r2t) then
    ReturnCredit();
  elsif !block[q].table_valid then
    assert WaitingOf(q) = 0 "R2T overtakes a waiting R2T of its QP";
    block[q].table_valid := true;
    block[q].table := e.r2t;
    ReturnCredit();
  else
    assert wait_count < WAIT_DEPTH "R2T arrives with the wait queue full";
    wait_queue[wait_count].qp := q;
    wait_queue[wait_count].r2t := e.r2t;
    wait_count := wait_count + 1;
    if FAULT_CREDIT_ON_WAIT then
      ReturnCredit();
    end;
  end;
end;

procedure TakeEnable(e: event_t);
var
  q: qp_t;
begin
  q := e.qp;
  if !block[q].enabled then
    block[q].enabled := true;
    block[q].head := 0;
    block[q].tail := 0;
    block[q].credit := CREDIT_INIT;
    block[q].snd_una := 0;
    block[q].snd_nxt := 0;
    block[q].snd_wnd := WINDOW_MAX;
    block[q].table_valid := false;
    undefine block[q].table;

    -- Open the new connection
    ClearTarget(q);
    target[q].rcv_nxt := 0;
    target[q].last_ack := 0;
    target[q].edge := WINDOW_MAX;
    target[q].next_serial := 0;
    target[q].served_serial := 0;
    target[q].next_capsule := 0;
    host_tail[q] := 0;
    software[q] := SW_OPEN;
  end;
end;

procedure TakeDisable(e: event_t);
var
  q: qp_t;
  index: 0..WAIT_DEPTH;
begin
  q := e.qp;
  block[q].enabled := false;
  undefine block[q].head;
  undefine block[q].tail;
  undefine block[q].credit;
  undefine block[q].snd_una;
  undefine block[q].snd_nxt;
  undefine block[q].snd_wnd;
  block[q].table_valid := false;
  undefine block[q].table;

  -- Delete the QP's waiting R2Ts and return their credits
  if !FAULT_DISABLE_KEEPS_WAITING then
    index := 0;
    while index < wait_count do
      if wait_queue[index].qp = q then
        RemoveWaiting(index);
        ReturnCredit();
      else
        index := index + 1;
      end;
    end;
  end;

  -- Close the connection
  ClearTarget(q);
  undefine host_tail[q];
  software[q] := SW_CLOSED;
end;

-- An R2T that the original plan held at ingress while the wait queue is full
function HeldAtIngress(): boolean;
var
  q: qp_t;
begin
  if events[0].kind != EVENT_R2T then
    return false;
  end;
  q := events[0].qp;
  return block[q].enabled & !BadR2t(events[0].r2t)
       & block[q].table_valid & wait_count = WAIT_DEPTH;
end;


-- Block rules

rule "take event"
  event_count > 0 & !(FAULT_HOLD_AT_INGRESS & HeldAtIngress())
==>
var
  e: event_t;
begin
  e := events[0];
  PopEvent();
  switch e.kind
  case EVENT_ACK:
    TakeAck(e);
  case EVENT_COMPLETION:
    TakeCompletion(e);
  case EVENT_R2T:
    TakeR2t(e);
  case EVENT_ENABLE:
    TakeEnable(e);
  case EVENT_DISABLE:
    TakeDisable(e);
  end;
end;

rule "take doorbell"
  doorbell_valid
==>
begin
  if block[doorbell_qp].enabled then
    block[doorbell_qp].tail := doorbell_tail;
  end;
  doorbell_valid := false;
  undefine doorbell_qp;
  undefine doorbell_tail;
end;

rule "return R2T credit"
  credit_returns > 0
==>
begin
  credit_returns := credit_returns - 1;
  assert engine_credits < R2T_CREDITS "receive engine above its R2T credits";
  engine_credits := engine_credits + 1;
end;

ruleset q: qp_t do

  rule "build H2CData PDU"
    block[q].enabled & block[q].table_valid
    & Usable(q) >= PDU_OVERHEAD + Min(block[q].table.length, SPLIT_MIN)
  ==>
  var
    length: length_t;
    sequence: seq_t;
    last: boolean;
  begin
    length := Min(block[q].table.length, Min(MAX_DATA_LENGTH, Usable(q) - PDU_OVERHEAD));
    sequence := block[q].snd_nxt;
    last := length = block[q].table.length;
    ReceiveData(q, block[q].table.command, block[q].table.offset, length, last, sequence);
    block[q].snd_nxt := Advance(sequence, PDU_OVERHEAD + length);

    if last then
      LoadNextWaiting(q);
    else
      block[q].table.offset := block[q].table.offset + length;
      block[q].table.length := block[q].table.length - length;
    end;
  end;

  rule "build command capsule"
    block[q].enabled & block[q].tail != block[q].head & block[q].credit > 0
    & Usable(q) >= CAPSULE_LENGTH
  ==>
  var
    sequence: seq_t;
  begin
    sequence := block[q].snd_nxt;
    ReceiveCapsule(q, block[q].head, sequence);
    block[q].snd_nxt := Advance(sequence, CAPSULE_LENGTH);
    block[q].head := (block[q].head + 1) % SQ_SIZE;
    block[q].credit := block[q].credit - 1;
  end;

end;


-- Host, target and receive engine

ruleset q: qp_t do

  -- The host posts into a slot whose last command has completed, and keeps
  -- at most SQ_SIZE - 1 slots busy so that a full SQ never reads as empty
  rule "host posts a command and rings"
    software[q] = SW_OPEN & !doorbell_valid
    & target[q].command[host_tail[q]].state = SLOT_FREE
    & (FAULT_FULL_SQ | BusySlots(q) < SQ_SIZE - 1)
  ==>
  begin
    target[q].command[host_tail[q]].state := SLOT_POSTED;
    host_tail[q] := (host_tail[q] + 1) % SQ_SIZE;
    doorbell_valid := true;
    doorbell_qp := q;
    doorbell_tail := host_tail[q];
  end;

end;

-- The target acknowledges all it has received and always offers the same
-- window, so the window closes only on unacknowledged data
ruleset q: qp_t do

  rule "target sends an ACK"
    software[q] = SW_OPEN & event_count < EVENT_DEPTH
    & target[q].rcv_nxt != target[q].last_ack
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := EVENT_ACK;
    e.qp := q;
    e.ack := target[q].rcv_nxt;
    e.window := WINDOW_MAX;
    target[q].last_ack := e.ack;
    target[q].edge := Advance(e.ack, WINDOW_MAX);
    PushEvent(e);
  end;

end;

ruleset q: qp_t do

  -- Forward an R2T that arrives on a connection already closed
  rule "receive engine forwards a stale R2T"
    software[q] = SW_CLOSED & event_count < EVENT_DEPTH
    & (FAULT_HOLD_AT_INGRESS | engine_credits > 0)
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := EVENT_R2T;
    e.qp := q;
    e.r2t.command := 0;
    e.r2t.offset := 0;
    e.r2t.length := 1;
    PushEvent(e);
    if !FAULT_HOLD_AT_INGRESS then
      engine_credits := engine_credits - 1;
    end;
  end;

  rule "software disables the QP"
    software[q] = SW_OPEN & event_count < EVENT_DEPTH
    & (FAULT_DOORBELL_ACROSS_REUSE | !(doorbell_valid & doorbell_qp = q))
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := EVENT_DISABLE;
    e.qp := q;
    PushEvent(e);
    software[q] := SW_CLOSING;
  end;

  rule "software enables the QP"
    software[q] = SW_CLOSED & event_count < EVENT_DEPTH
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := EVENT_ENABLE;
    e.qp := q;
    PushEvent(e);
    software[q] := SW_OPENING;
  end;

end;

ruleset q: qp_t; s: slot_t do

  rule "target completes a command"
    software[q] = SW_OPEN & target[q].command[s].state = SLOT_DONE
    & event_count < EVENT_DEPTH
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := EVENT_COMPLETION;
    e.qp := q;
    PushEvent(e);
    target[q].command[s].state := SLOT_FREE;
  end;

end;

ruleset q: qp_t; s: slot_t; length: 1..R2T_LENGTH_MAX do

  rule "target sends an R2T"
    software[q] = SW_OPEN & target[q].command[s].state = SLOT_SENT
    & target[q].command[s].asked + length <= BUFFER_LENGTH
    & !target[q].r2t[target[q].next_serial].valid
    & event_count < EVENT_DEPTH
    & (FAULT_HOLD_AT_INGRESS | engine_credits > 0)
  ==>
  var
    e: event_t;
    serial: serial_t;
  begin
    serial := target[q].next_serial;
    undefine e;
    e.kind := EVENT_R2T;
    e.qp := q;
    e.r2t.command := s;
    e.r2t.offset := target[q].command[s].asked;
    e.r2t.length := length;
    e.r2t.serial := serial;
    PushEvent(e);
    if !FAULT_HOLD_AT_INGRESS then
      engine_credits := engine_credits - 1;
    end;

    target[q].command[s].asked := target[q].command[s].asked + length;
    target[q].r2t[serial].valid := true;
    target[q].r2t[serial].r2t := e.r2t;
    target[q].r2t[serial].received := 0;
    target[q].next_serial := (serial + 1) % SERIAL_MOD;
  end;

end;


-- Reset state with both QPs enabled and idle

startstate "reset and enable"
var
  e: event_t;
begin
  undefine block;
  undefine wait_queue;
  undefine events;
  undefine target;
  wait_count := 0;
  credit_returns := 0;
  event_count := 0;
  doorbell_valid := false;
  undefine doorbell_qp;
  undefine doorbell_tail;
  engine_credits := R2T_CREDITS;

  for q: qp_t do
    block[q].enabled := false;
    software[q] := SW_CLOSED;
    undefine host_tail[q];
    ClearTarget(q);
  end;

  for q: qp_t do
    undefine e;
    e.kind := EVENT_ENABLE;
    e.qp := q;
    TakeEnable(e);
  end;
end;


-- Ownership

invariant "every open R2T is held in exactly one place"
  OneCopyEach();

invariant "the table holds the oldest open R2T of its QP"
  forall q: qp_t do
    block[q].table_valid ->
      (block[q].table.serial = target[q].served_serial
       & target[q].r2t[block[q].table.serial].valid
       & block[q].table.command = target[q].r2t[block[q].table.serial].r2t.command
       & block[q].table.offset = target[q].r2t[block[q].table.serial].r2t.offset
                                 + target[q].r2t[block[q].table.serial].received
       & block[q].table.length + target[q].r2t[block[q].table.serial].received
         = target[q].r2t[block[q].table.serial].r2t.length
       & block[q].table.length > 0)
  end;

invariant "a free table entry has no waiting R2T"
  forall q: qp_t do
    !block[q].table_valid -> WaitingOf(q) = 0
  end;

invariant "no waiting R2T of a disabled QP"
  forall q: qp_t do
    !block[q].enabled -> WaitingOf(q) = 0
  end;


-- Order

invariant "waiting R2Ts of a QP are oldest first"
  forall i: wait_index_t do
    forall j: wait_index_t do
      (i < j & j < wait_count) ->
        (wait_queue[i].qp != wait_queue[j].qp
         | Age(wait_queue[i].qp, wait_queue[i].r2t.serial)
           < Age(wait_queue[j].qp, wait_queue[j].r2t.serial))
    end
  end;


-- Data

invariant "snd_nxt matches what the target received"
  forall q: qp_t do
    block[q].enabled -> block[q].snd_nxt = target[q].rcv_nxt
  end;

invariant "the block never sends beyond its window"
  forall q: qp_t do
    block[q].enabled -> Distance(block[q].snd_una, block[q].snd_nxt) <= block[q].snd_wnd
  end;

invariant "the block's window is one the target advertised"
  forall q: qp_t do
    block[q].enabled ->
      Distance(block[q].snd_una, Advance(block[q].snd_una, block[q].snd_wnd))
      <= Distance(block[q].snd_una, target[q].edge)
  end;


-- Credits

invariant "R2T credits are conserved"
  FAULT_HOLD_AT_INGRESS
  | engine_credits + R2tEvents() + wait_count + credit_returns = R2T_CREDITS;

invariant "the SQ tail counts every posted capsule"
  forall q: qp_t do
    block[q].enabled -> (HostTail(q) - block[q].head + SQ_SIZE) % SQ_SIZE = PostedSlots(q)
  end;

invariant "queue-depth credit is conserved"
  forall q: qp_t do
    block[q].enabled -> block[q].credit + CommandsOut(q) + CompletionEvents(q) = CREDIT_INIT
  end;


-- Deadlock

liveness "the block drains"
  event_count = 0 & wait_count = 0 & credit_returns = 0
  & forall q: qp_t do
      !block[q].table_valid
      & forall s: slot_t do
          target[q].command[s].state = SLOT_FREE
        end
    end;
