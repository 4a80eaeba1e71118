-- Coyote-TXS context pipeline, cycle by cycle

const
  -- Sizes
  QP_COUNT: 2;
  FULL_QP: 0;
  ROOM_MAX: 1;
  LENGTH_MAX: 1;
  SQ_SIZE: 3;
  CREDIT_INIT: 2;
  WAIT_DEPTH: 2;

  -- Grant pacing
  TOKEN_PERIOD: 4;
  TOKEN_MAX: 2;
  GRANT_SPACING: 3;

  -- An event is uncontended when the cycle count since the last acceptance
  -- has saturated at 2, that is three cycles or more after it
  QUIET_MAX: 2;

  -- Bounds: the edge at which the trace samples an uncontended event,
  -- counted from its acceptance, and the cycles waited for P0
  TRACE_EDGE_MAX: 6;
  EVENT_WAIT_MAX: 6;
  GRANT_WAIT_MAX: 5;

  -- Check the trace bound of uncontended events and the waits in P0
  CHECK_WAITS: true;

  -- Run beside a stream: QP 0 streams R2T builds, QP 1 takes ACK and R2T
  -- events, and nothing else arrives
  CHECK_STREAM_LATENCY: false;

  -- Deliberate faults, each false in the checked model
  FAULT_NO_FIRST_ISSUE_RULE: false;
  FAULT_NO_SECOND_ISSUE_RULE: false;
  FAULT_SAME_QP_RULE: false;
  FAULT_WAITED_EVENT_FIRST: false;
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
  phase_t: 0..TOKEN_PERIOD-1;
  token_t: 0..TOKEN_MAX;
  pace_t: 0..GRANT_SPACING-1;
  quiet_t: 0..QUIET_MAX;
  event_wait_t: 0..EVENT_WAIT_MAX;
  age_t: 0..EVENT_WAIT_MAX + 4;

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

  -- Ingress marks an uncontended event as fresh
  entry_t: record
    valid: boolean;
    op: op_t;
    fresh: boolean;
    wait: event_wait_t;
  end;

  -- The age of an uncontended event is its cycle counted from the edge
  -- that accepted it, and is undefined for every other operation
  stage_t: record
    valid: boolean;
    op: op_t;
    data: record_t;
    raw: record_t;
    age: age_t;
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
    pop_index: wait_index_t;
    enable_clear: boolean;
    age: age_t;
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

  build_kind_t: enum { BUILD_R2T, BUILD_CMD };

  issue_t: enum { ISSUE_NONE, ISSUE_EVENT, ISSUE_BUILD };

var
  memory: array [qp_t] of record_t;
  queue: array [qp_t] of queue_state_t;
  wait_queue: array [wait_index_t] of qp_t;
  wait_count: 0..WAIT_DEPTH;

  ingress: entry_t;
  quiet: quiet_t;

  grant_valid: boolean;
  grant_wait: 0..GRANT_WAIT_MAX;
  phase: phase_t;
  tokens: token_t;
  pace: pace_t;

  p1: stage_t;
  p2: stage_t;
  p3: result_t;

  -- What P0 and ingress do in the next cycle, a function of the state
  -- kept with it so that the rule guards need not work it out again
  choice: issue_t;
  complete: boolean;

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

function R2tsInFlight(): 0..4 + WAIT_DEPTH;
var
  count: 0..4 + WAIT_DEPTH;
begin
  count := wait_count;
  if ingress.valid & ingress.op.kind = OP_R2T then
    count := count + 1;
  end;
  if p1.valid & p1.op.kind = OP_R2T then
    count := count + 1;
  end;
  if p2.valid & p2.op.kind = OP_R2T then
    count := count + 1;
  end;
  if p3.valid & p3.op.kind = OP_R2T & p3.wait_push then
    count := count + 1;
  end;
  return count;
end;

function CompletionsQueued(q: qp_t): 0..1;
begin
  if ingress.valid & ingress.op.kind = OP_COMPLETION & ingress.op.qp = q then
    return 1;
  end;
  return 0;
end;

function InFlight(q: qp_t): boolean;
begin
  return (p1.valid & p1.op.qp = q) | (p2.valid & p2.op.qp = q) | (p3.valid & p3.op.qp = q);
end;

function IsBuild(kind: op_kind_t): boolean;
begin
  return kind = OP_BUILD_R2T | kind = OP_BUILD_CMD;
end;

function BuildsInFlight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if grant_valid then
    count := count + 1;
  end;
  if p1.valid & IsBuild(p1.op.kind) then
    count := count + 1;
  end;
  if p2.valid & IsBuild(p2.op.kind) then
    count := count + 1;
  end;
  return count;
end;


-- P0: choose one operation

function SecondRuleAllows(q: qp_t): boolean;
begin
  if !p1.valid | FAULT_NO_SECOND_ISSUE_RULE then
    return true;
  end;
  if FAULT_SAME_QP_RULE then
    return p1.op.qp != q;
  end;
  return false;
end;

function SlotFree(): boolean;
begin
  return !(p3.valid & p3.writes) | FAULT_NO_FIRST_ISSUE_RULE;
end;

-- Completions wait while a QP control access (here a disable) is in P1 to P3
function CompletionLeaves(): boolean;
begin
  return ingress.valid & ingress.op.kind = OP_COMPLETION
       & !(p1.valid & p1.op.kind = OP_DISABLE)
       & !(p2.valid & p2.op.kind = OP_DISABLE)
       & !(p3.valid & p3.op.kind = OP_DISABLE);
end;

function Choose(): issue_t;
var
  event_ok: boolean;
  build_ok: boolean;
  event_first: boolean;
begin
  event_ok := ingress.valid & ingress.op.kind != OP_COMPLETION
            & SlotFree() & SecondRuleAllows(ingress.op.qp);
  build_ok := grant_valid & SlotFree()
            & exists q: qp_t do SecondRuleAllows(q) end;
  if FAULT_WAITED_EVENT_FIRST then
    event_first := event_ok & ingress.wait > 0;
  else
    event_first := event_ok & ingress.fresh;
  end;

  if event_ok & (event_first | !build_ok) then
    return ISSUE_EVENT;
  elsif build_ok then
    return ISSUE_BUILD;
  end;
  return ISSUE_NONE;
end;

procedure Decide();
begin
  choice := Choose();
  complete := CompletionLeaves();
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
  r.writes := false;
  r.descriptor := false;
  r.take_slot := false;
  r.wait_push := false;
  r.wait_pop := false;
  r.enable_clear := false;
  if !isundefined(s.age) then
    r.age := s.age + 1;
  end;

  -- Form the result and the macro writes
  switch s.op.kind
  case OP_ACK:
    if queue[q].enabled then
      d.room := ROOM_MAX;
      r.writes := true;
    end;

  case OP_R2T:
    if !queue[q].enabled then
      -- rejected
    elsif d.remaining = 0 then
      d.remaining := LENGTH_MAX;
      r.writes := true;
    else
      r.wait_push := true;
    end;

  case OP_CONFIG:
    d.setting := 1;
    r.writes := true;

  case OP_DISABLE:
    r.enable_clear := true;
    d.remaining := 0;
    r.writes := true;

  case OP_BUILD_R2T:
    if queue[q].enabled & d.remaining > 0 & d.room > 0 then
      r.descriptor := true;
      if !(CHECK_STREAM_LATENCY & q = FULL_QP) then
        d.room := d.room - 1;
        d.remaining := d.remaining - 1;
        if d.remaining = 0 & WaitingOf(q) > 0 then
          d.remaining := LENGTH_MAX;
          r.wait_pop := true;
          r.pop_index := OldestWaiting(q);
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
  if r.descriptor then
    r.writes := true;
  end;
  r.data := d;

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

procedure Commit(ring: boolean);
var
  q: qp_t;
  index: 0..WAIT_DEPTH;
begin
  -- Take the doorbell and completion, both for QP 0, unless P3 disables it
  q := FULL_QP;
  if ring then
    if queue[q].enabled & !(p3.valid & p3.op.qp = q & p3.enable_clear) then
      queue[q].tail := host[q].tail;
      host[q].posted := host[q].posted + 1;
    end;
  end;
  if complete then
    if queue[q].enabled & !(p3.valid & p3.op.qp = q & p3.enable_clear) then
      if FAULT_QUEUE_STATE_LAST_WRITER & p3.valid & p3.op.qp = q & p3.take_slot then
        -- the build's update overwrites the count
      else
        assert queue[q].credit < CREDIT_INIT "queue-depth credit above credit_init";
        queue[q].credit := queue[q].credit + 1;
      end;
    end;
  end;

  if !p3.valid then
    return;
  end;
  q := p3.op.qp;

  -- Check the trace bound of an uncontended event
  if !isundefined(p3.age) then
    assert p3.age + 1 <= TRACE_EDGE_MAX "uncontended event late on the trace";
  end;

  -- Write the record and the eligibility vector
  if p3.writes then
    memory[q] := p3.data;
  end;
  if p3.writes | IsBuild(p3.op.kind) then
    queue[q].r2t_ready := p3.data.remaining > 0 & p3.data.room > 0;
    queue[q].cmd_ready := p3.data.room > 0;
  end;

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

  -- Update the wait queue. A build pops the index that P2 found.
  if p3.wait_push then
    assert wait_count < WAIT_DEPTH "R2T arrives with the wait queue full";
    wait_queue[wait_count] := q;
    wait_count := wait_count + 1;
  end;
  if p3.wait_pop then
    assert p3.pop_index < wait_count & wait_queue[p3.pop_index] = q
      "build loads another QP's waiting R2T";
    RemoveWaiting(p3.pop_index);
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

procedure Cycle(arrival: arrival_t; arrival_qp: qp_t; ring: boolean;
                capture: boolean; build: build_kind_t; build_qp: qp_t);
var
  next_p1: stage_t;
  next_p2: stage_t;
  next_p3: result_t;
begin
  -- Hold to two grants in flight
  if capture then
    assert BuildsInFlight() <= 1 "more than two grants in flight";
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
    if p3.valid & p3.writes & p3.op.qp = p1.op.qp then
      next_p2.data := p3.data;
    end;
    if !isundefined(p1.age) then
      next_p2.age := p1.age + 1;
    end;
  end;

  -- P0 to P1, reading the record
  undefine next_p1;
  next_p1.valid := choice != ISSUE_NONE;
  if choice = ISSUE_EVENT then
    next_p1.op := ingress.op;
    if ingress.fresh & CHECK_WAITS then
      next_p1.age := ingress.wait + 2;
    end;
  end;
  if choice = ISSUE_BUILD then
    next_p1.op.qp := build_qp;
    next_p1.op.kind := (build = BUILD_R2T) ? OP_BUILD_R2T : OP_BUILD_CMD;
  end;
  if next_p1.valid then
    assert !(p3.valid & p3.writes) "macro read and written in one cycle";
    next_p1.data := memory[next_p1.op.qp];
  end;

  -- P3
  Commit(ring);
  p1 := next_p1;
  p2 := next_p2;
  p3 := next_p3;

  -- Ingress
  if complete | choice = ISSUE_EVENT then
    undefine ingress;
    ingress.valid := false;
    ingress.wait := 0;
  elsif ingress.valid & ingress.op.kind != OP_COMPLETION then
    if CHECK_WAITS then
      assert ingress.wait < EVENT_WAIT_MAX "event waits too long for P0";
      ingress.wait := ingress.wait + 1;
    else
      ingress.wait := 1;
    end;
  end;
  if arrival = ARRIVE_NONE then
    if quiet < QUIET_MAX then
      quiet := quiet + 1;
    end;
  else
    ingress.valid := true;
    ingress.op.qp := arrival_qp;
    ingress.wait := 0;
    switch arrival
    case ARRIVE_ACK:
      ingress.op.kind := OP_ACK;
    case ARRIVE_R2T:
      ingress.op.kind := OP_R2T;
    case ARRIVE_CONFIG:
      ingress.op.kind := OP_CONFIG;
    case ARRIVE_DISABLE:
      ingress.op.kind := OP_DISABLE;
      host[arrival_qp].software := SW_CLOSING;
    case ARRIVE_COMPLETION:
      ingress.op.kind := OP_COMPLETION;
      if host[arrival_qp].software != SW_CLOSED then
        host[arrival_qp].outstanding := host[arrival_qp].outstanding - 1;
      end;
    end;
    if arrival != ARRIVE_COMPLETION then
      ingress.fresh := quiet = QUIET_MAX;
    end;
    quiet := 0;
  end;

  -- Arbiter
  if choice = ISSUE_BUILD then
    grant_valid := false;
    grant_wait := 0;
  elsif grant_valid & CHECK_WAITS then
    assert grant_wait < GRANT_WAIT_MAX "granted build waits too long for P0";
    grant_wait := grant_wait + 1;
  end;

  -- Pace grants by tokens, one added in every fourth cycle
  if CHECK_STREAM_LATENCY then
    if phase = TOKEN_PERIOD - 1 then
      if !capture & tokens < TOKEN_MAX then
        tokens := tokens + 1;
      end;
    elsif capture then
      tokens := tokens - 1;
    end;
    phase := (phase + 1) % TOKEN_PERIOD;
  end;
  if capture then
    pace := GRANT_SPACING - 1;
  elsif pace > 0 then
    pace := pace - 1;
  end;
  if capture then
    grant_valid := true;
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
  if arrival = ARRIVE_NONE then
    return q = FULL_QP;
  end;

  -- Take an event only into an empty ingress. The second entry of the
  -- design's buffer is left out to keep the run short.
  if ingress.valid then
    return false;
  end;
  if CHECK_STREAM_LATENCY & q = FULL_QP then
    return false;
  end;
  if q != FULL_QP & arrival != ARRIVE_ACK & arrival != ARRIVE_R2T then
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
    -- The target can still complete commands behind a disable
    return host[q].software != SW_CLOSED & host[q].outstanding > 0;
  end;
  return false;
end;

-- The host rings only while the QP is open or closing, and keeps at most
-- SQ_SIZE - 1 commands busy
function RingAllowed(): boolean;
begin
  return !CHECK_STREAM_LATENCY
       & (host[FULL_QP].software = SW_OPEN | host[FULL_QP].software = SW_CLOSING)
       & host[FULL_QP].posted + host[FULL_QP].outstanding < SQ_SIZE - 1;
end;

-- Outside the stream check any grant three cycles after the last is allowed,
-- which includes every grant that the tokens allow
function CaptureAllowed(): boolean;
begin
  return pace = 0 & (!CHECK_STREAM_LATENCY | tokens > 0)
       & (!grant_valid | choice = ISSUE_BUILD);
end;

-- The arbiter may grant any QP in any class. The QP and class matter only
-- from P0 on, so they are chosen when the build issues.
function BuildAllowed(build: build_kind_t; q: qp_t): boolean;
begin
  if choice != ISSUE_BUILD then
    return build = BUILD_R2T & q = FULL_QP;
  end;
  if !SecondRuleAllows(q) then
    return false;
  end;
  if CHECK_STREAM_LATENCY then
    return build = BUILD_R2T & q = FULL_QP;
  end;
  return build = BUILD_R2T | q = FULL_QP;
end;

ruleset arrival: arrival_t; arrival_qp: qp_t; ring: boolean;
        capture: boolean; build: build_kind_t; build_qp: qp_t do

  rule "clock"
    BuildAllowed(build, build_qp)
    & (!capture | CaptureAllowed())
    & (!ring | RingAllowed())
    & ArrivalAllowed(arrival, arrival_qp)
  ==>
  begin
    if ring then
      host[FULL_QP].tail := (host[FULL_QP].tail + 1) % SQ_SIZE;
    end;
    Cycle(arrival, arrival_qp, ring, capture, build, build_qp);
    for q: qp_t do
      Rebase(q);
    end;
    Decide();
  end;

end;


-- Reset state with both QPs enabled and idle

startstate "reset and enable"
begin
  undefine wait_queue;
  undefine ingress;
  undefine p1;
  undefine p2;
  undefine p3;
  wait_count := 0;
  ingress.valid := false;
  ingress.wait := 0;
  quiet := 0;
  grant_valid := false;
  grant_wait := 0;
  if CHECK_STREAM_LATENCY then
    phase := 0;
    tokens := 1;
  else
    undefine phase;
    undefine tokens;
  end;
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
  Decide();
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
