-- Forwarding, retry, fence and core-reset rules of the fabric unit

const
  SLOTS: 3;
  BLOCKS: 2;
  NAMESPACES: 1;
  REGIONS: 2;
  RETRY_LIMIT: 1;
  EPOCHS: 4;
  MAX_RESETS: 1;
  MAX_COMMANDS: 4;

  -- Set to reproduce the first counterexample (busy bits cleared on fence)
  FENCE_CLEARS_BUSY: false;

type
  Slot: scalarset(SLOTS);
  Block: scalarset(BLOCKS);
  Capsule: scalarset(SLOTS);
  Namespace: 0..NAMESPACES-1;
  Region: 0..REGIONS-1;
  Sends: 0..RETRY_LIMIT;
  Epoch: 0..EPOCHS-1;
  Count: 0..SLOTS;
  Position: 0..SLOTS-1;
  Command: 0..MAX_COMMANDS-1;

  Kind: enum { Plain, Fua, Compare, FusedWrite };

  SlotState: enum {
    Free,
    WaitPair,   -- fused first half, partner not yet seen
    Drain,      -- rejected, data drained without blocks
    WaitData,
    HoldCompare,
    Queued,
    Sending,
    Sent,
    Replied,    -- fused half answered, partner not yet
    RetryWait
  };

  Status: enum { Success, PathError, FinalError, CompareFailure };

  -- Target outcomes for one write capsule
  Outcome: enum { ExecSuccess, NotExecRetry, ExecFinal, NotExecFinal };

  -- Target outcomes for a fused pair
  PairOutcome: enum { PairSuccess, PairCompareFail, PairRetry, PairExecDnr,
                      PairRetryFinal, PairFinalRetry };

  Value: record
    written: boolean;
    command: Command;
  end;

  Expected: record
    known: boolean;
    data: Value;
  end;

  SlotEntry: record
    state: SlotState;
    kind: Kind;
    namespace: Namespace;
    region: Region;
    block: Block;
    sends: Sends;
    partner: Slot;
    status: Status;
    done: boolean;
    command: Command;
  end;

  CapsuleEntry: record
    live: boolean;
    open: boolean;
    cut: boolean;
    answered: boolean;
    slot: Slot;
    partner: Slot;
    sends: Sends;
    epoch: Epoch;
    kind: Kind;
    namespace: Namespace;
    region: Region;
    data: Value;
    status: Status;
  end;

  Fifo: record
    count: Count;
    entry: array [Position] of Slot;
  end;

var
  slots: array [Slot] of SlotEntry;
  owner: array [Block] of Slot;
  capsules: array [Capsule] of CapsuleEntry;

  data_order: Fifo;
  forward: Fifo;
  retry: Fifo;

  busy: array [Namespace] of array [Region] of boolean;
  fence: array [Namespace] of boolean;

  pair_open: boolean;
  pair_slot: Slot;

  tx_busy: boolean;
  tx_capsule: Capsule;

  epoch: Epoch;
  unanswered: Count;
  reset_drain: boolean;
  resets: 0..MAX_RESETS;
  submitted: 0..MAX_COMMANDS;

  storage: array [Namespace] of array [Region] of Value;
  expected: array [Namespace] of array [Region] of Expected;

-- FIFO helpers

procedure push(var queue: Fifo; s: Slot);
begin
  assert queue.count < SLOTS "fifo overflow";
  queue.entry[queue.count] := s;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: Fifo);
begin
  assert queue.count > 0 "fifo underflow";
  for i: Position do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure empty(var queue: Fifo);
begin
  queue.count := 0;
  undefine queue.entry;
end;

-- Host view

function host_busy(n: Namespace; r: Region): boolean;
begin
  return exists s: Slot do
    slots[s].state != Free & !slots[s].done
    & slots[s].namespace = n & slots[s].region = r
  end;
end;

procedure forget(n: Namespace; r: Region);
begin
  expected[n][r].known := false;
  undefine expected[n][r].data;
end;

procedure complete(s: Slot; success: boolean);
begin
  assert !slots[s].done "command completed twice";
  slots[s].done := true;

  if success & slots[s].kind != Compare then
    expected[slots[s].namespace][slots[s].region].known := true;
    expected[slots[s].namespace][slots[s].region].data.written := true;
    expected[slots[s].namespace][slots[s].region].data.command := slots[s].command;
  end;
end;

-- Slot and block release

procedure release(s: Slot);
begin
  assert slots[s].state != Free "slot released twice";
  assert slots[s].done "slot released before its completion";

  if !isundefined(slots[s].block) then
    assert owner[slots[s].block] = s "block owned by another slot";
    undefine owner[slots[s].block];
  end;

  slots[s].state := Free;
  undefine slots[s].kind;
  undefine slots[s].namespace;
  undefine slots[s].region;
  undefine slots[s].block;
  undefine slots[s].sends;
  undefine slots[s].partner;
  undefine slots[s].status;
  undefine slots[s].done;
  undefine slots[s].command;
end;

procedure take_block(s: Slot; b: Block);
begin
  assert isundefined(owner[b]) "block owned twice";
  owner[b] := s;
  slots[s].block := b;
end;

procedure fence_namespace(n: Namespace);
begin
  fence[n] := true;

  -- Fenced writes may be lost after their local completion
  for r: Region do
    forget(n, r);
    if FENCE_CLEARS_BUSY then
      busy[n][r] := false;
    end;
  end;
end;

-- Final acknowledgement of a unit (a write or a fused pair)

procedure finish_unit(s: Slot);
begin
  busy[slots[s].namespace][slots[s].region] := false;
  if slots[s].kind = Compare then
    release(slots[s].partner);
  end;
  release(s);
end;

-- Capsule transmit

procedure open_capsule(s: Slot);
var found: boolean;
begin
  found := false;
  for c: Capsule do
    if !found & !capsules[c].live then
      found := true;
      capsules[c].live := true;
      capsules[c].open := true;
      capsules[c].cut := false;
      capsules[c].answered := false;
      capsules[c].slot := s;
      if slots[s].kind = Compare | slots[s].kind = FusedWrite then
        capsules[c].partner := slots[s].partner;
      end;
      capsules[c].sends := slots[s].sends;
      capsules[c].epoch := epoch;
      capsules[c].kind := slots[s].kind;
      capsules[c].namespace := slots[s].namespace;
      capsules[c].region := slots[s].region;
      capsules[c].data.written := true;
      capsules[c].data.command := slots[s].command;
      tx_capsule := c;
    end;
  end;
  assert found "no free capsule entry";

  assert unanswered < SLOTS "unanswered count overflow";
  unanswered := unanswered + 1;
  tx_busy := true;
  slots[s].state := Sending;
end;

procedure free_capsule(c: Capsule);
begin
  capsules[c].live := false;
  undefine capsules[c].open;
  undefine capsules[c].cut;
  undefine capsules[c].answered;
  undefine capsules[c].slot;
  undefine capsules[c].partner;
  undefine capsules[c].sends;
  undefine capsules[c].epoch;
  undefine capsules[c].kind;
  undefine capsules[c].namespace;
  undefine capsules[c].region;
  undefine capsules[c].data;
  undefine capsules[c].status;
end;

-- Unit dropped at a queue head because its namespace is fenced

procedure drop_fenced(s: Slot);
begin
  if slots[s].kind = Compare then
    complete(s, false);
    complete(slots[s].partner, false);
  elsif slots[s].kind = Fua then
    complete(s, false);
  end;
end;

startstate
begin
  for s: Slot do
    slots[s].state := Free;
  end;
  undefine owner;
  for c: Capsule do
    capsules[c].live := false;
  end;
  empty(data_order);
  empty(forward);
  empty(retry);
  for n: Namespace do
    fence[n] := false;
    for r: Region do
      busy[n][r] := false;
      storage[n][r].written := false;
      expected[n][r].known := true;
      expected[n][r].data.written := false;
    end;
  end;
  pair_open := false;
  tx_busy := false;
  epoch := 0;
  unanswered := 0;
  reset_drain := false;
  resets := 0;
  submitted := 0;
end;

-- Submission beats

ruleset s: Slot; k: Kind; n: Namespace; r: Region do
  rule "submission"
    slots[s].state = Free & submitted < MAX_COMMANDS
    & (k = Compare -> submitted < MAX_COMMANDS - 1)
    & (k = FusedWrite & pair_open
       -> n = slots[pair_slot].namespace & r = slots[pair_slot].region)
    & (!host_busy(n, r) | (k = FusedWrite & pair_open))
  ==>
  begin
    slots[s].command := submitted;
    submitted := submitted + 1;
    slots[s].kind := k;
    slots[s].namespace := n;
    slots[s].region := r;
    slots[s].sends := 0;
    slots[s].done := false;
    slots[s].state := WaitData;

    -- Entry after a first half that is not its partner
    if pair_open & k != FusedWrite then
      if slots[pair_slot].state = WaitPair then
        slots[pair_slot].state := Drain;
      end;
      pair_open := false;
      undefine pair_slot;
    end;

    if k = Compare then
      slots[s].state := WaitPair;
      pair_open := true;
      pair_slot := s;
    elsif k = FusedWrite then
      if pair_open then
        slots[s].partner := pair_slot;
        slots[pair_slot].partner := s;
        if slots[pair_slot].state = WaitPair & !fence[n] then
          slots[pair_slot].state := WaitData;
        else
          slots[pair_slot].state := Drain;
          slots[s].state := Drain;
        end;
        pair_open := false;
        undefine pair_slot;
      else
        -- Lone second half
        slots[s].state := Drain;
      end;
    end;

    if fence[n] then
      slots[s].state := Drain;
    end;

    push(data_order, s);
  end;
end;

-- Last data beat

rule "last beat, drained"
  data_order.count > 0 & slots[data_order.entry[0]].state = Drain
==>
var s: Slot;
begin
  s := data_order.entry[0];
  pop(data_order);
  complete(s, false);

  -- A drained first half whose partner is still due drains with it
  if slots[s].kind = Compare & pair_open & pair_slot = s then
    pair_open := false;
    undefine pair_slot;
  end;
  release(s);
end;

ruleset b: Block do
  rule "last beat, buffered"
    data_order.count > 0
    & slots[data_order.entry[0]].state = WaitData
    & isundefined(owner[b])
  ==>
  var s: Slot;
  var p: Slot;
  begin
    s := data_order.entry[0];
    pop(data_order);

    switch slots[s].kind
    case Plain:
      -- Fence bit read again at the last beat
      if fence[slots[s].namespace] then
        complete(s, false);
        release(s);
      else
        take_block(s, b);
        complete(s, true);
        slots[s].state := Queued;
        push(forward, s);
      end;

    case Fua:
      if fence[slots[s].namespace] then
        complete(s, false);
        release(s);
      else
        take_block(s, b);
        slots[s].state := Queued;
        push(forward, s);
      end;

    case Compare:
      take_block(s, b);
      slots[s].state := HoldCompare;

    case FusedWrite:
      p := slots[s].partner;
      assert slots[p].state = HoldCompare "write half without its compare";
      if fence[slots[s].namespace] then
        complete(p, false);
        complete(s, false);
        release(p);
        release(s);
      else
        take_block(s, b);
        slots[p].state := Queued;
        slots[s].state := Queued;
        push(forward, p);
      end;
    end;
  end;
end;

-- Forward and retry queue heads

rule "retry head"
  retry.count > 0 & !tx_busy
==>
var s: Slot;
begin
  s := retry.entry[0];
  pop(retry);
  assert slots[s].state = RetryWait "retry of a slot not waiting";

  if fence[slots[s].namespace] then
    drop_fenced(s);
    finish_unit(s);
  else
    -- Regions stay busy from the first send
    open_capsule(s);
    if slots[s].kind = Compare then
      slots[slots[s].partner].state := Sending;
    end;
  end;
end;

rule "forward head"
  forward.count > 0 & retry.count = 0 & !tx_busy & !reset_drain
  & (fence[slots[forward.entry[0]].namespace]
     | !busy[slots[forward.entry[0]].namespace][slots[forward.entry[0]].region])
==>
var s: Slot;
begin
  s := forward.entry[0];
  pop(forward);
  assert slots[s].state = Queued "forward of a slot not queued";

  if fence[slots[s].namespace] then
    drop_fenced(s);
    if slots[s].kind = Compare then
      release(slots[s].partner);
    end;
    release(s);
  else
    busy[slots[s].namespace][slots[s].region] := true;
    open_capsule(s);
    if slots[s].kind = Compare then
      slots[slots[s].partner].state := Sending;
    end;
  end;
end;

rule "capsule last beat"
  tx_busy
==>
var s: Slot;
begin
  capsules[tx_capsule].open := false;
  s := capsules[tx_capsule].slot;
  slots[s].state := Sent;

  -- Write half follows its compare back to back
  if slots[s].kind = Compare then
    open_capsule(slots[s].partner);
  else
    tx_busy := false;
    undefine tx_capsule;
  end;
end;

-- Target

ruleset c: Capsule; o: Outcome do
  rule "target, write"
    capsules[c].live & !capsules[c].open & !capsules[c].answered
    & !capsules[c].cut
    & (capsules[c].kind = Plain | capsules[c].kind = Fua)
  ==>
  begin
    if o = ExecSuccess | o = ExecFinal then
      storage[capsules[c].namespace][capsules[c].region] := capsules[c].data;
    end;
    switch o
    case ExecSuccess: capsules[c].status := Success;
    case NotExecRetry: capsules[c].status := PathError;
    else capsules[c].status := FinalError;
    end;
    capsules[c].answered := true;
  end;
end;

rule "target, cut capsule"
  exists c: Capsule do
    capsules[c].live & capsules[c].cut & !capsules[c].answered
  end
==>
begin
  for c: Capsule do
    if capsules[c].live & capsules[c].cut & !capsules[c].answered then
      capsules[c].status := FinalError;
      capsules[c].answered := true;
    end;
  end;
end;

ruleset c: Capsule; w: Capsule; o: PairOutcome do
  rule "target, fused pair"
    c != w
    & capsules[c].live & capsules[c].kind = Compare
    & !capsules[c].open & !capsules[c].answered & !capsules[c].cut
    & capsules[w].live & capsules[w].kind = FusedWrite
    & !capsules[w].open & !capsules[w].answered & !capsules[w].cut
    & capsules[w].epoch = capsules[c].epoch
    & capsules[w].sends = capsules[c].sends
    & capsules[c].partner = capsules[w].slot
    & capsules[w].partner = capsules[c].slot
  ==>
  begin
    if o = PairSuccess | o = PairExecDnr then
      storage[capsules[w].namespace][capsules[w].region] := capsules[w].data;
    end;
    switch o
    case PairSuccess:
      capsules[c].status := Success;
      capsules[w].status := Success;
    case PairCompareFail:
      capsules[c].status := CompareFailure;
      capsules[w].status := FinalError;
    case PairRetry:
      capsules[c].status := PathError;
      capsules[w].status := PathError;
    case PairExecDnr:
      capsules[c].status := FinalError;
      capsules[w].status := FinalError;
    case PairRetryFinal:
      capsules[c].status := PathError;
      capsules[w].status := FinalError;
    case PairFinalRetry:
      capsules[c].status := FinalError;
      capsules[w].status := PathError;
    end;
    capsules[c].answered := true;
    capsules[w].answered := true;
  end;
end;

-- Compare half whose write half was cut by a core reset
ruleset c: Capsule do
  rule "target, lone compare"
    capsules[c].live & capsules[c].kind = Compare
    & !capsules[c].open & !capsules[c].answered & !capsules[c].cut
    & !(exists w: Capsule do
          capsules[w].live & capsules[w].kind = FusedWrite
          & !capsules[w].cut
          & capsules[w].epoch = capsules[c].epoch
          & capsules[w].slot = capsules[c].partner
        end)
  ==>
  begin
    capsules[c].status := FinalError;
    capsules[c].answered := true;
  end;
end;

-- Responses

procedure resolve_pair(s: Slot);
var w: Slot;
var cs: Status;
var ws: Status;
begin
  w := slots[s].partner;
  cs := slots[s].status;
  ws := slots[w].status;
  undefine slots[s].status;
  undefine slots[w].status;

  if cs = Success & ws = Success then
    complete(s, true);
    complete(w, true);
    finish_unit(s);
  elsif cs = CompareFailure then
    -- Returned at once, no retry and no fence
    complete(s, false);
    complete(w, false);
    finish_unit(s);
  elsif cs = PathError & ws = PathError then
    if slots[s].sends < RETRY_LIMIT & !fence[slots[s].namespace] then
      slots[s].sends := slots[s].sends + 1;
      slots[w].sends := slots[w].sends + 1;
      slots[s].state := RetryWait;
      slots[w].state := RetryWait;
      push(retry, s);
    else
      fence_namespace(slots[s].namespace);
      complete(s, false);
      complete(w, false);
      finish_unit(s);
    end;
  else
    -- Execution unknown
    forget(slots[w].namespace, slots[w].region);
    complete(s, false);
    complete(w, false);
    finish_unit(s);
  end;
end;

ruleset c: Capsule do
  rule "response"
    capsules[c].live & capsules[c].answered
  ==>
  var s: Slot;
  var st: Status;
  var matched: boolean;
  begin
    s := capsules[c].slot;
    st := capsules[c].status;
    matched := false;
    if capsules[c].epoch = epoch & slots[s].state != Free then
      matched := slots[s].sends = capsules[c].sends;
    end;
    free_capsule(c);
    assert unanswered > 0 "unanswered count underflow";
    unanswered := unanswered - 1;
    if unanswered = 0 then
      reset_drain := false;
    end;

    if matched then
      if slots[s].state != Sent then
        error "response to a slot not waiting for one";
      end;

      switch slots[s].kind
      case Plain:
        if st = Success then
          finish_unit(s);
        elsif st = PathError & slots[s].sends < RETRY_LIMIT
              & !fence[slots[s].namespace] then
          slots[s].sends := slots[s].sends + 1;
          slots[s].state := RetryWait;
          push(retry, s);
        else
          -- Host already saw success
          fence_namespace(slots[s].namespace);
          finish_unit(s);
        end;

      case Fua:
        if st = Success then
          complete(s, true);
          finish_unit(s);
        elsif st = PathError then
          if slots[s].sends < RETRY_LIMIT & !fence[slots[s].namespace] then
            slots[s].sends := slots[s].sends + 1;
            slots[s].state := RetryWait;
            push(retry, s);
          else
            fence_namespace(slots[s].namespace);
            complete(s, false);
            finish_unit(s);
          end;
        else
          forget(slots[s].namespace, slots[s].region);
          complete(s, false);
          finish_unit(s);
        end;

      case Compare:
        slots[s].status := st;
        slots[s].state := Replied;
        if slots[slots[s].partner].state = Replied then
          resolve_pair(s);
        end;

      case FusedWrite:
        slots[s].status := st;
        slots[s].state := Replied;
        if slots[slots[s].partner].state = Replied then
          resolve_pair(slots[s].partner);
        end;
      end;
    end;
  end;
end;

-- Register ring

ruleset n: Namespace do
  rule "ring fence clear"
    fence[n]
  ==>
  begin
    fence[n] := false;
  end;
end;

-- Core reset alone

rule "core reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;

  -- Abandoned writes may land later or never
  for s: Slot do
    if slots[s].state != Free & slots[s].done then
      forget(slots[s].namespace, slots[s].region);
    end;
  end;
  for c: Capsule do
    if capsules[c].live & !capsules[c].cut then
      forget(capsules[c].namespace, capsules[c].region);
    end;
  end;

  -- Capsule in flight closed with an abort-marked last beat
  if tx_busy then
    capsules[tx_capsule].open := false;
    capsules[tx_capsule].cut := true;
    tx_busy := false;
    undefine tx_capsule;
  end;

  for s: Slot do
    slots[s].state := Free;
    undefine slots[s].kind;
    undefine slots[s].namespace;
    undefine slots[s].region;
    undefine slots[s].block;
    undefine slots[s].sends;
    undefine slots[s].partner;
    undefine slots[s].status;
    undefine slots[s].done;
    undefine slots[s].command;
  end;
  undefine owner;
  empty(data_order);
  empty(forward);
  empty(retry);
  for n: Namespace do
    for r: Region do
      busy[n][r] := false;
    end;
  end;
  pair_open := false;
  undefine pair_slot;

  epoch := (epoch + 1) % EPOCHS;
  reset_drain := unanswered > 0;
end;

-- Every command submitted and answered
rule "idle"
  submitted = MAX_COMMANDS & unanswered = 0
  & forall s: Slot do slots[s].state = Free end
==>
begin
end;

-- Checks

invariant "block ownership"
  forall b: Block do
    !isundefined(owner[b])
    -> (slots[owner[b]].state != Free
        & !isundefined(slots[owner[b]].block)
        & slots[owner[b]].block = b)
  end
  & forall s: Slot do
    !isundefined(slots[s].block) -> owner[slots[s].block] = s
  end;

invariant "slot queued once"
  forall s: Slot do
    (exists i: Position do i < data_order.count & data_order.entry[i] = s end ? 1 : 0)
    + (exists i: Position do i < forward.count & forward.entry[i] = s end ? 1 : 0)
    + (exists i: Position do i < retry.count & retry.entry[i] = s end ? 1 : 0)
    <= 1
  end;

-- No overlapping write reaches the target while an earlier one is unacknowledged
invariant "write order"
  forall c: Capsule do
    forall d: Capsule do
      (c != d & capsules[c].live & capsules[d].live
       & !capsules[c].cut & !capsules[d].cut
       & capsules[c].namespace = capsules[d].namespace
       & capsules[c].region = capsules[d].region)
      -> (capsules[c].epoch = capsules[d].epoch
          & capsules[c].sends = capsules[d].sends
          & ((capsules[c].kind = Compare & capsules[d].kind = FusedWrite)
             | (capsules[c].kind = FusedWrite & capsules[d].kind = Compare))
          & capsules[c].partner = capsules[d].slot)
    end
  end;

-- A read after every completed write sees the newest one
invariant "final data"
  forall n: Namespace do
    forall r: Region do
      (expected[n][r].known
       & !(exists c: Capsule do
             capsules[c].live & capsules[c].namespace = n & capsules[c].region = r
           end)
       & !(exists s: Slot do
             (slots[s].state = Queued | slots[s].state = Sending
              | slots[s].state = Sent | slots[s].state = Replied
              | slots[s].state = RetryWait)
             & slots[s].namespace = n & slots[s].region = r
           end))
      -> (storage[n][r].written = expected[n][r].data.written
          & (storage[n][r].written
             -> storage[n][r].command = expected[n][r].data.command))
    end
  end;

liveness "drains to idle"
  forall s: Slot do slots[s].state = Free end & unanswered = 0;
