-- Queue-state file, intake and completion poster, one rule firing per core cycle

const
  QUEUES: 2;
  SIZE: 3;
  SLOTS: 2;

type
  Queue: 0..QUEUES-1;
  Index: 0..SIZE-1;
  Slot: 0..SLOTS-1;
  Count: 0..SLOTS;

  -- Doorbell choices: none, SQ tail of a queue, CQ head of a queue
  Doorbell: 0..2*QUEUES;

  SlotState: enum { Free, Active, Requested, Posted };

  QueueState: record
    sq_head: Index;
    sq_tail: Index;
    cq_head: Index;
    cq_tail: Index;
    phase: boolean;
    outstanding: Count;
  end;

  Request: record
    queue: Queue;
    slot: Slot;
  end;

  RequestFifo: record
    count: Count;
    entry: array [Slot] of Request;
  end;

  Entry: record
    phase: boolean;
    unread: boolean;
  end;

  SlotEntry: record
    state: SlotState;
    queue: Queue;
  end;

  HostQueue: record
    head: Index;
    phase: boolean;
  end;

var
  qsf: array [Queue] of QueueState;
  fence: boolean;
  slots: array [Slot] of SlotEntry;
  local_fifo: RequestFifo;
  remote_fifo: RequestFifo;
  cq: array [Queue] of array [Index] of Entry;
  host: array [Queue] of HostQueue;

procedure push(var fifo: RequestFifo; s: Slot);
begin
  assert fifo.count < SLOTS "request fifo overflow";
  fifo.entry[fifo.count].queue := slots[s].queue;
  fifo.entry[fifo.count].slot := s;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: RequestFifo);
begin
  assert fifo.count > 0 "request fifo underflow";
  for i: Slot do
    if i < fifo.count - 1 then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure write_entry(q: Queue; i: Index; p: boolean; request: Request);
begin
  assert !cq[q][i].unread "completion queue overflow";
  assert slots[request.slot].state = Requested "completion posted twice";
  assert slots[request.slot].queue = q "completion posted to another queue";
  cq[q][i].phase := p;
  cq[q][i].unread := true;
  slots[request.slot].state := Posted;
end;

function free_slot(): Count;
var found: Count;
begin
  found := SLOTS;
  for s: Slot do
    if found = SLOTS & slots[s].state = Free then
      found := s;
    end;
  end;
  return found;
end;

startstate
begin
  for q: Queue do
    qsf[q].sq_head := 0;
    qsf[q].sq_tail := 0;
    qsf[q].cq_head := 0;
    qsf[q].cq_tail := 0;
    qsf[q].phase := true;
    qsf[q].outstanding := 0;
    host[q].head := 0;
    host[q].phase := true;
    for i: Index do
      cq[q][i].phase := false;
      cq[q][i].unread := false;
    end;
  end;
  for s: Slot do
    slots[s].state := Free;
    undefine slots[s].queue;
  end;
  fence := false;
  local_fifo.count := 0;
  undefine local_fifo.entry;
  remote_fifo.count := 0;
  undefine remote_fifo.entry;
end;

-- One core cycle. Intake (read 0), slot release, one doorbell and both
-- poster lanes (reads 1 and 2, writes 0 and 1) all see the registered
-- table and update it at the same clock edge.

ruleset intake: 0..QUEUES; release: 0..SLOTS; doorbell: Doorbell do
  rule "cycle"
    (intake < QUEUES
     -> (qsf[intake].sq_head != qsf[intake].sq_tail & free_slot() < SLOTS))
    & (release < SLOTS -> slots[release].state = Posted)
    & (doorbell > 0 & doorbell <= QUEUES
       -> (qsf[doorbell - 1].sq_tail + 1) % SIZE != qsf[doorbell - 1].sq_head)
    & (doorbell > QUEUES
       -> qsf[doorbell - QUEUES - 1].cq_head != host[doorbell - QUEUES - 1].head)
  ==>
  var old: array [Queue] of QueueState;
  var delta: array [Queue] of -1..1;
  var s: Count;
  var has0: boolean;
  var has1: boolean;
  var lane0: Request;
  var lane1: Request;
  var same: boolean;
  var post0: boolean;
  var post1: boolean;
  var tail: Index;
  var p: boolean;
  begin
    old := qsf;
    for q: Queue do
      delta[q] := 0;
    end;

    -- Intake, read port 0
    if intake < QUEUES then
      s := free_slot();
      slots[s].state := Active;
      slots[s].queue := intake;
      qsf[intake].sq_head := (old[intake].sq_head + 1) % SIZE;
      delta[intake] := delta[intake] + 1;

      -- A fenced namespace gets an error completion at once
      if fence then
        slots[s].state := Requested;
        push(remote_fifo, s);
      end;
    end;

    -- Slot release, at most one a cycle
    if release < SLOTS then
      delta[slots[release].queue] := delta[slots[release].queue] - 1;
      slots[release].state := Free;
      undefine slots[release].queue;
    end;

    -- Outstanding count, one merged term
    for q: Queue do
      assert old[q].outstanding + delta[q] >= 0 "outstanding count underflow";
      assert old[q].outstanding + delta[q] <= SLOTS "outstanding count overflow";
      qsf[q].outstanding := old[q].outstanding + delta[q];
    end;

    -- Doorbells
    if doorbell > 0 & doorbell <= QUEUES then
      qsf[doorbell - 1].sq_tail := (old[doorbell - 1].sq_tail + 1) % SIZE;
    elsif doorbell > QUEUES then
      qsf[doorbell - QUEUES - 1].cq_head := host[doorbell - QUEUES - 1].head;
    end;

    -- Poster lanes, remote first when both hit one queue
    has0 := local_fifo.count > 0;
    has1 := remote_fifo.count > 0;
    same := has0 & has1 & local_fifo.entry[0].queue = remote_fifo.entry[0].queue;
    if same then
      lane0 := remote_fifo.entry[0];
      lane1 := local_fifo.entry[0];
    else
      if has0 then lane0 := local_fifo.entry[0]; end;
      if has1 then lane1 := remote_fifo.entry[0]; end;
    end;

    -- Credit check on the registered head and tail
    post0 := false;
    post1 := false;
    if has0 | same then
      post0 := (old[lane0.queue].cq_tail + 1) % SIZE != old[lane0.queue].cq_head;
    end;
    if same then
      post1 := post0 & (old[lane0.queue].cq_tail + 2) % SIZE != old[lane0.queue].cq_head;
    elsif has1 then
      post1 := (old[lane1.queue].cq_tail + 1) % SIZE != old[lane1.queue].cq_head;
    end;

    -- Tail and phase update, merged when both lanes hit one queue
    if post0 then
      tail := old[lane0.queue].cq_tail;
      p := old[lane0.queue].phase;
      write_entry(lane0.queue, tail, p, lane0);
      tail := (tail + 1) % SIZE;
      if tail = 0 then p := !p; end;
      if post1 & same then
        write_entry(lane0.queue, tail, p, lane1);
        tail := (tail + 1) % SIZE;
        if tail = 0 then p := !p; end;
      end;
      qsf[lane0.queue].cq_tail := tail;
      qsf[lane0.queue].phase := p;
    end;
    if post1 & !same then
      tail := old[lane1.queue].cq_tail;
      p := old[lane1.queue].phase;
      write_entry(lane1.queue, tail, p, lane1);
      tail := (tail + 1) % SIZE;
      if tail = 0 then p := !p; end;
      qsf[lane1.queue].cq_tail := tail;
      qsf[lane1.queue].phase := p;
    end;

    if same then
      if post0 then pop(remote_fifo); end;
      if post1 then pop(local_fifo); end;
    else
      if post0 then pop(local_fifo); end;
      if post1 then pop(remote_fifo); end;
    end;
  end;
end;

-- Completion requests, from the last data beat or a remote response

ruleset s: Slot do
  rule "local completion"
    slots[s].state = Active
  ==>
  begin
    slots[s].state := Requested;
    push(local_fifo, s);
  end;

  rule "remote completion"
    slots[s].state = Active
  ==>
  begin
    slots[s].state := Requested;
    push(remote_fifo, s);
  end;
end;

-- Fence set by the fabric unit, cleared from the ring

rule "fence set"
  !fence
==>
begin
  fence := true;
end;

rule "fence clear"
  fence
==>
begin
  fence := false;
end;

-- Host reads its completion queue in order by phase

ruleset q: Queue do
  rule "host reads completion"
    cq[q][host[q].head].phase = host[q].phase
  ==>
  begin
    assert cq[q][host[q].head].unread "host read a stale entry";
    cq[q][host[q].head].unread := false;
    host[q].head := (host[q].head + 1) % SIZE;
    if host[q].head = 0 then
      host[q].phase := !host[q].phase;
    end;
  end;
end;

-- Checks

function held(q: Queue): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if slots[s].state != Free then
      if slots[s].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function unread(q: Queue): 0..SIZE;
var n: 0..SIZE;
begin
  n := 0;
  for i: Index do
    if cq[q][i].unread then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "outstanding count equals slots held"
  forall q: Queue do qsf[q].outstanding = held(q) end;

-- The host has exactly the posted entries still to read
invariant "posted entries unread"
  forall q: Queue do
    unread(q) = (qsf[q].cq_tail + SIZE - host[q].head) % SIZE
    & forall i: Index do
        cq[q][i].unread
        -> (i + SIZE - host[q].head) % SIZE < (qsf[q].cq_tail + SIZE - host[q].head) % SIZE
      end
  end;

liveness "host drains every queue"
  forall s: Slot do slots[s].state = Free end
  & local_fifo.count = 0 & remote_fifo.count = 0
  & forall q: Queue do
      qsf[q].cq_head = qsf[q].cq_tail & host[q].head = qsf[q].cq_tail
    end;
