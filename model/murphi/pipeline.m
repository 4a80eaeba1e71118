-- Coyote-TXS context pipeline, cycle by cycle

const
  QP_COUNT: 2;
  FULL_QP: 0;
  ROOM_MAX: 1;
  LENGTH_MAX: 1;
  SQ_SIZE: 3;
  CREDIT_INIT: 2;
  WAIT_DEPTH: 2;
  INGRESS_DEPTH: 1;
  GRANT_SPACING: 4;
  EVENT_WAIT_MAX: 3;
  GRANT_WAIT_MAX: 5;

  -- Check the stated latency beside a streaming QP: QP 0 streams builds,
  -- QP 1 gets one event at a time, and an event may wait one cycle for P0
  CHECK_STREAM_LATENCY: false;
  STREAM_EVENT_WAIT_MAX: 1;

  -- Deliberate faults, each false in the checked model
  FAULT_NO_FIRST_ISSUE_RULE: false;
  FAULT_NO_SECOND_ISSUE_RULE: false;
  FAULT_BUILDS_FIRST: false;
  FAULT_QUEUE_STATE_LAST_WRITER: false;
  FAULT_CONFIG_ON_READ_DATA: false;

type
  qp_t: 0..QP_COUNT-1;
  room_t: 0..ROOM_MAX;
  length_t: 0..LENGTH_MAX;
  slot_t: 0..SQ_SIZE-1;
  credit_t: 0..CREDIT_INIT;
  count_t: 0..SQ_SIZE;
  bit_t: 0..1;
  wait_index_t: 0..WAIT_DEPTH-1;
  ingress_index_t: 0..INGRESS_DEPTH-1;
  pace_t: 0..GRANT_SPACING-1;

  -- The QP record, one word per field: room in the send window, the R2T
  -- table's remaining length, and one software setting
  record_t: record
    room: room_t;
    remaining: length_t;
    setting: bit_t;
  end;

  op_kind_t: enum {
    OP_ACK, OP_R2T, OP_CONFIG, OP_DISABLE,
    OP_COMPLETION, OP_BUILD_R2T, OP_BUILD_CMD
  };

  op_t: record
    kind: op_kind_t;
    qp: qp_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    data: record_t;
    raw: record_t;
  end;

  result_t: record
    valid: boolean;
    op: op_t;
    data: record_t;
    writes: boolean;
    descriptor: boolean;
    take_slot: boolean;
    wait_push: boolean;
    wait_pop: boolean;
    enable_clear: boolean;
  end;

  queue_state_t: record
    enabled: boolean;
    head: slot_t;
    tail: slot_t;
    credit: credit_t;
    r2t_ready: boolean;
    cmd_ready: boolean;
  end;

  golden_t: record
    data: record_t;
    enabled: boolean;
    waiting: 0..WAIT_DEPTH;
  end;

  software_t: enum { SW_OPEN, SW_CLOSING, SW_CLOSED };

  host_t: record
    software: software_t;
    tail: slot_t;
    posted: count_t;
    outstanding: count_t;
  end;

  arrival_t: enum {
    ARRIVE_NONE, ARRIVE_ACK, ARRIVE_R2T, ARRIVE_CONFIG, ARRIVE_DISABLE,
    ARRIVE_COMPLETION
  };

  grant_t: enum { GRANT_NONE, GRANT_R2T, GRANT_CMD };

var
  memory: array [qp_t] of record_t;
  queue: array [qp_t] of queue_state_t;
  wait_queue: array [wait_index_t] of qp_t;
  wait_count: 0..WAIT_DEPTH;

  ingress: array [ingress_index_t] of op_t;
  ingress_count: 0..INGRESS_DEPTH;
  ingress_wait: 0..EVENT_WAIT_MAX;

  grant_valid: boolean;
  grant_op: op_t;
  grant_wait: 0..GRANT_WAIT_MAX;
  pace: pace_t;

  p1: stage_t;
  p2: stage_t;
  p3: result_t;

  golden: array [qp_t] of golden_t;
  host: array [qp_t] of host_t;


-- Counts

function WaitingOf(q: qp_t): 0..WAIT_DEPTH;
var
  count: 0..WAIT_DEPTH;
begin
  count := 0;
  for i: wait_index_t do
    if i < wait_count then
      if wait_queue[i] = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function OldestWaiting(q: qp_t): wait_index_t;
begin
  for i: wait_index_t do
    if i < wait_count then
      if wait_queue[i] = q then
        return i;
      end;
    end;
  end;
  error "no waiting R2T for the QP";
end;

function R2tsInFlight(): 0..INGRESS_DEPTH + 3 + WAIT_DEPTH;
var
  count: 0..INGRESS_DEPTH + 3 + WAIT_DEPTH;
begin
  count := wait_count;
  for i: ingress_index_t do
    if i < ingress_count then
      if ingress[i].kind = OP_R2T then
        count := count + 1;
      end;
    end;
  end;
  if p1.valid then
    if p1.op.kind = OP_R2T then
      count := count + 1;
    end;
  end;
  if p2.valid then
    if p2.op.kind = OP_R2T then
      count := count + 1;
    end;
  end;
  if p3.valid then
    if p3.op.kind = OP_R2T & p3.wait_push then
      count := count + 1;
    end;
  end;
  return count;
end;

function CompletionsQueued(q: qp_t): 0..INGRESS_DEPTH;
var
  count: 0..INGRESS_DEPTH;
begin
  count := 0;
  for i: ingress_index_t do
    if i < ingress_count then
      if ingress[i].kind = OP_COMPLETION & ingress[i].qp = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function InFlight(q: qp_t): boolean;
begin
  return (p1.valid & p1.op.qp = q) | (p2.valid & p2.op.qp = q) | (p3.valid & p3.op.qp = q);
end;


-- P2: compute the operation on the forwarded record

procedure Compute(var r: result_t; s: stage_t);
var
  q: qp_t;
  d: record_t;
begin
  q := s.op.qp;
  d := s.data;
  if FAULT_CONFIG_ON_READ_DATA & s.op.kind = OP_CONFIG then
    d := s.raw;
  end;

  -- Check every read against the sequential result
  assert d = golden[q].data "read misses a newer write of the record";
  assert queue[q].enabled = golden[q].enabled "read misses a newer enable";
  assert WaitingOf(q) = golden[q].waiting "read misses a newer wait-queue update";

  undefine r;
  r.valid := true;
  r.op := s.op;
  r.descriptor := false;
  r.take_slot := false;
  r.wait_push := false;
  r.wait_pop := false;
  r.enable_clear := false;

  switch s.op.kind
  case OP_ACK:
    if queue[q].enabled then
      d.room := ROOM_MAX;
    end;

  case OP_R2T:
    if !queue[q].enabled then
      -- rejected
    elsif d.remaining = 0 then
      d.remaining := LENGTH_MAX;
    else
      r.wait_push := true;
    end;

  case OP_CONFIG:
    d.setting := 1;

  case OP_DISABLE:
    r.enable_clear := true;
    d.remaining := 0;

  case OP_BUILD_R2T:
    if queue[q].enabled & d.remaining > 0 & d.room > 0 then
      r.descriptor := true;
      if !(CHECK_STREAM_LATENCY & q = FULL_QP) then
        d.room := d.room - 1;
        d.remaining := d.remaining - 1;
        if d.remaining = 0 & WaitingOf(q) > 0 then
          d.remaining := LENGTH_MAX;
          r.wait_pop := true;
        end;
      end;
    end;

  case OP_BUILD_CMD:
    if queue[q].enabled & queue[q].tail != queue[q].head & queue[q].credit > 0 & d.room > 0 then
      r.descriptor := true;
      r.take_slot := true;
      d.room := d.room - 1;
    end;
  end;

  -- Every build that sends a PDU writes, because snd_nxt advances
  r.data := d;
  r.writes := d != s.data | r.descriptor;

  -- Advance the sequential result
  golden[q].data := d;
  if r.enable_clear then
    golden[q].enabled := false;
    golden[q].waiting := 0;
  end;
  if r.wait_push then
    golden[q].waiting := golden[q].waiting + 1;
  end;
  if r.wait_pop then
    golden[q].waiting := golden[q].waiting - 1;
  end;
end;


-- P3: write back and update the queue state, merged with this cycle's
-- doorbell and completion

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

procedure Commit(ring: boolean; ring_qp: qp_t; complete: boolean; complete_qp: qp_t);
var
  q: qp_t;
  index: 0..WAIT_DEPTH;
begin
  -- Take the doorbell and completion unless P3 disables their QP
  if ring then
    if queue[ring_qp].enabled
       & !(p3.valid & p3.op.qp = ring_qp & p3.enable_clear) then
      queue[ring_qp].tail := host[ring_qp].tail;
      host[ring_qp].posted := host[ring_qp].posted + 1;
    end;
  end;
  if complete then
    if queue[complete_qp].enabled
       & !(p3.valid & p3.op.qp = complete_qp & p3.enable_clear) then
      if FAULT_QUEUE_STATE_LAST_WRITER & p3.valid & p3.op.qp = complete_qp & p3.take_slot then
        -- the build's update overwrites the count
      else
        assert queue[complete_qp].credit < CREDIT_INIT "queue-depth credit above credit_init";
        queue[complete_qp].credit := queue[complete_qp].credit + 1;
      end;
    end;
  end;

  if !p3.valid then
    return;
  end;
  q := p3.op.qp;

  -- Write the record and the eligibility vector
  if p3.writes then
    memory[q] := p3.data;
  end;
  queue[q].r2t_ready := p3.data.remaining > 0 & p3.data.room > 0;
  queue[q].cmd_ready := p3.data.room > 0;

  -- Push the descriptor
  if p3.descriptor then
    assert queue[q].enabled "descriptor for a disabled QP";
  end;
  if p3.take_slot then
    queue[q].head := (queue[q].head + 1) % SQ_SIZE;
    queue[q].credit := queue[q].credit - 1;
    host[q].posted := host[q].posted - 1;
    host[q].outstanding := host[q].outstanding + 1;
  end;

  -- Update the wait queue
  if p3.wait_push then
    assert wait_count < WAIT_DEPTH "R2T arrives with the wait queue full";
    wait_queue[wait_count] := q;
    wait_count := wait_count + 1;
  end;
  if p3.wait_pop then
    RemoveWaiting(OldestWaiting(q));
  end;

  -- Disable wins over a doorbell or completion in this cycle
  if p3.enable_clear then
    queue[q].enabled := false;
    queue[q].head := 0;
    queue[q].tail := 0;
    queue[q].credit := 0;
    index := 0;
    while index < wait_count do
      if wait_queue[index] = q then
        RemoveWaiting(index);
      else
        index := index + 1;
      end;
    end;
    host[q].software := SW_CLOSED;
    undefine host[q].tail;
    host[q].posted := 0;
    host[q].outstanding := 0;
  end;
end;


-- One clock cycle

procedure PushIngress(kind: op_kind_t; q: qp_t);
begin
  ingress[ingress_count].kind := kind;
  ingress[ingress_count].qp := q;
  ingress_count := ingress_count + 1;
end;

procedure PopIngress();
begin
  for i: ingress_index_t do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

function MayIssue(o: op_t): boolean;
begin
  if p3.valid & p3.writes & !FAULT_NO_FIRST_ISSUE_RULE then
    return false;
  end;
  if p1.valid & !FAULT_NO_SECOND_ISSUE_RULE then
    if p1.op.qp = o.qp then
      return false;
    end;
  end;
  return true;
end;

procedure Cycle(arrival: arrival_t; arrival_qp: qp_t;
                ring: boolean; ring_qp: qp_t;
                grant: grant_t; grant_qp: qp_t);
var
  complete: boolean;
  complete_qp: qp_t;
  event_ready: boolean;
  issue_event: boolean;
  issue_build: boolean;
  next_p1: stage_t;
  next_p2: stage_t;
  next_p3: result_t;
begin
  -- Let a completion at the head of ingress leave without a slot
  complete := false;
  undefine complete_qp;
  if ingress_count > 0 then
    if ingress[0].kind = OP_COMPLETION then
      complete := true;
      complete_qp := ingress[0].qp;
    end;
  end;

  -- Pick one source for P0. An event that has waited a cycle goes ahead
  -- of a build.
  event_ready := ingress_count > 0 & !complete;
  issue_event := false;
  issue_build := false;
  if event_ready & ingress_wait > 0 & !FAULT_BUILDS_FIRST then
    issue_event := MayIssue(ingress[0]);
  end;
  if !issue_event & grant_valid then
    issue_build := MayIssue(grant_op);
  end;
  if !issue_event & !issue_build & event_ready then
    issue_event := MayIssue(ingress[0]);
  end;

  -- P2 to P3
  if p2.valid then
    Compute(next_p3, p2);
  else
    undefine next_p3;
    next_p3.valid := false;
  end;

  -- P1 to P2, forwarding the write data of P3
  next_p2 := p1;
  if p1.valid then
    if FAULT_CONFIG_ON_READ_DATA then
      next_p2.raw := p1.data;
    else
      undefine next_p2.raw;
    end;
    if p3.valid then
      if p3.op.qp = p1.op.qp then
        next_p2.data := p3.data;
      end;
    end;
  end;

  -- P0 to P1, reading the record
  undefine next_p1;
  next_p1.valid := issue_event | issue_build;
  if issue_event then
    next_p1.op := ingress[0];
  end;
  if issue_build then
    next_p1.op := grant_op;
  end;
  if next_p1.valid then
    assert !(p3.valid & p3.writes) "macro read and written in one cycle";
    next_p1.data := memory[next_p1.op.qp];
  end;

  -- P3
  Commit(ring, ring_qp, complete, complete_qp);
  p1 := next_p1;
  p2 := next_p2;
  p3 := next_p3;

  -- Ingress
  if complete | issue_event then
    PopIngress();
    ingress_wait := 0;
  elsif ingress_count > 0 then
    assert ingress_wait < (CHECK_STREAM_LATENCY ? STREAM_EVENT_WAIT_MAX : EVENT_WAIT_MAX)
      "event waits too long for P0";
    ingress_wait := ingress_wait + 1;
  end;
  if arrival != ARRIVE_NONE then
    switch arrival
    case ARRIVE_ACK:
      PushIngress(OP_ACK, arrival_qp);
    case ARRIVE_R2T:
      PushIngress(OP_R2T, arrival_qp);
    case ARRIVE_CONFIG:
      PushIngress(OP_CONFIG, arrival_qp);
    case ARRIVE_DISABLE:
      PushIngress(OP_DISABLE, arrival_qp);
      host[arrival_qp].software := SW_CLOSING;
    case ARRIVE_COMPLETION:
      PushIngress(OP_COMPLETION, arrival_qp);
      host[arrival_qp].outstanding := host[arrival_qp].outstanding - 1;
    end;
  end;

  -- Arbiter
  if issue_build then
    grant_valid := false;
    undefine grant_op;
    grant_wait := 0;
  elsif grant_valid then
    assert grant_wait < GRANT_WAIT_MAX "granted build waits too long for P0";
    grant_wait := grant_wait + 1;
  end;
  if pace > 0 then
    pace := pace - 1;
  end;
  if grant != GRANT_NONE then
    grant_valid := true;
    grant_op.qp := grant_qp;
    grant_op.kind := (grant = GRANT_R2T) ? OP_BUILD_R2T : OP_BUILD_CMD;
    pace := GRANT_SPACING - 1;
  end;
end;


-- Keep each QP's SQ indices relative to its head. Only differences modulo
-- SQ_SIZE are used, so this loses nothing.
procedure Rebase(q: qp_t);
var
  base: slot_t;
begin
  if queue[q].enabled then
    base := queue[q].head;
    queue[q].head := 0;
    queue[q].tail := (queue[q].tail + SQ_SIZE - base) % SQ_SIZE;
    host[q].tail := (host[q].tail + SQ_SIZE - base) % SQ_SIZE;
  end;
end;


-- The environment: what may arrive in a cycle. QP 0 takes every operation.
-- The other QP takes only ACK and R2T events and R2T builds, which is all
-- it needs to come between two operations of QP 0 and to share the wait
-- queue.

function ArrivalAllowed(arrival: arrival_t; q: qp_t): boolean;
begin
  if CHECK_STREAM_LATENCY & arrival != ARRIVE_NONE then
    return q != FULL_QP & (arrival = ARRIVE_ACK | arrival = ARRIVE_R2T)
         & ingress_count = 0 & R2tsInFlight() < WAIT_DEPTH
         & !(p1.valid & p1.op.kind != OP_BUILD_R2T)
         & !(p2.valid & p2.op.kind != OP_BUILD_R2T)
         & !(p3.valid & p3.op.kind != OP_BUILD_R2T);
  end;
  if arrival = ARRIVE_NONE then
    return q = FULL_QP;
  end;
  if q != FULL_QP & arrival != ARRIVE_ACK & arrival != ARRIVE_R2T then
    return false;
  end;
  if ingress_count = INGRESS_DEPTH then
    return false;
  end;

  switch arrival
  case ARRIVE_ACK:
    return host[q].software = SW_OPEN;
  case ARRIVE_R2T:
    -- Hold to the R2T credits, which come back here as soon as an R2T is
    -- placed in the table or leaves the wait queue
    return host[q].software = SW_OPEN & R2tsInFlight() < WAIT_DEPTH;
  case ARRIVE_CONFIG:
    return true;
  case ARRIVE_DISABLE:
    return host[q].software = SW_OPEN;
  case ARRIVE_COMPLETION:
    return host[q].software = SW_OPEN & host[q].outstanding > 0;
  end;
  return false;
end;

-- The host rings only while the QP is open or closing, and keeps at most
-- SQ_SIZE - 1 commands busy
function RingAllowed(): boolean;
begin
  return (host[FULL_QP].software = SW_OPEN | host[FULL_QP].software = SW_CLOSING)
       & host[FULL_QP].posted + host[FULL_QP].outstanding < SQ_SIZE - 1;
end;

ruleset arrival: arrival_t; arrival_qp: qp_t; ring: boolean;
        grant: grant_t; grant_qp: qp_t do

  rule "clock"
    ArrivalAllowed(arrival, arrival_qp)
    & (!ring | (RingAllowed() & !CHECK_STREAM_LATENCY))
    & (grant = GRANT_NONE ? grant_qp = FULL_QP
       : (!grant_valid & pace = 0 & (grant = GRANT_R2T | grant_qp = FULL_QP)
          & (!CHECK_STREAM_LATENCY | (grant = GRANT_R2T & grant_qp = FULL_QP))))
  ==>
  begin
    if ring then
      host[FULL_QP].tail := (host[FULL_QP].tail + 1) % SQ_SIZE;
    end;
    Cycle(arrival, arrival_qp, ring, FULL_QP, grant, grant_qp);
    for q: qp_t do
      Rebase(q);
    end;
  end;

end;


-- Reset state with both QPs enabled and idle

startstate "reset and enable"
begin
  undefine wait_queue;
  undefine ingress;
  undefine grant_op;
  undefine p1;
  undefine p2;
  undefine p3;
  wait_count := 0;
  ingress_count := 0;
  ingress_wait := 0;
  grant_valid := false;
  grant_wait := 0;
  pace := 0;
  p1.valid := false;
  p2.valid := false;
  p3.valid := false;

  for q: qp_t do
    memory[q].room := 0;
    memory[q].remaining := 0;
    memory[q].setting := 0;
    if CHECK_STREAM_LATENCY & q = FULL_QP then
      memory[q].room := ROOM_MAX;
      memory[q].remaining := LENGTH_MAX;
    end;
    queue[q].enabled := true;
    queue[q].head := 0;
    queue[q].tail := 0;
    queue[q].credit := CREDIT_INIT;
    queue[q].r2t_ready := memory[q].remaining > 0 & memory[q].room > 0;
    queue[q].cmd_ready := memory[q].room > 0;
    golden[q].data := memory[q];
    golden[q].enabled := true;
    golden[q].waiting := 0;
    host[q].software := SW_OPEN;
    host[q].tail := 0;
    host[q].posted := 0;
    host[q].outstanding := 0;
  end;
end;


-- Data

invariant "a quiet QP's record is the sequential result"
  forall q: qp_t do
    !InFlight(q) -> (memory[q] = golden[q].data & queue[q].enabled = golden[q].enabled)
  end;

invariant "a quiet QP's eligibility matches its record"
  forall q: qp_t do
    !InFlight(q) ->
      (queue[q].r2t_ready = (memory[q].remaining > 0 & memory[q].room > 0)
       & queue[q].cmd_ready = (memory[q].room > 0))
  end;


-- Queue state

invariant "the SQ tail counts every posted capsule"
  forall q: qp_t do
    queue[q].enabled -> (queue[q].tail + SQ_SIZE - queue[q].head) % SQ_SIZE = host[q].posted
  end;

invariant "queue-depth credit is conserved"
  forall q: qp_t do
    queue[q].enabled ->
      queue[q].credit + host[q].outstanding + CompletionsQueued(q) = CREDIT_INIT
  end;

invariant "a disabled QP has no queue state"
  forall q: qp_t do
    !queue[q].enabled ->
      (queue[q].head = 0 & queue[q].tail = 0 & queue[q].credit = 0 & WaitingOf(q) = 0)
  end;
