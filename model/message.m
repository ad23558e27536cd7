-- Partition message model

const
  LINKS: 2;
  SLOTS: 3;
  CREDITS: 4;

  -- Rules of the design as fixed. Set one false to replay the earlier rule.
  WALK_RECORDS_COUNT: true;
  WALK_WAITS_ENQUEUE: true;
  WALK_AFTER_APPENDS: true;
  WALKER_HOLDS_FREEZE: true;
  EMPTY_IS_WALKED: true;

type
  link_t: 0..LINKS-1;
  slot_t: scalarset(SLOTS);
  count_t: 0..SLOTS;
  credit_t: 0..CREDITS;
  index_t: 0..SLOTS-1;
  state_t: enum { UP, FENCED, DOWN, HOLDOFF };
  mask_t: enum { FREEZE, UNFREEZE };

  channel_t: record
    count: 0..2;
    message: array[0..1] of mask_t;
  end;

  voq_t: record
    head: slot_t;
    tail: slot_t;
    count: count_t;
    frozen: boolean;
  end;

  enqueue_t: record
    valid: boolean;
    voq: link_t;
    slot: slot_t;
    live: boolean;
  end;

  walker_t: record
    active: boolean;
    voq: link_t;
    cursor: slot_t;
    remain: count_t;
    freed: 0..SLOTS+1;
  end;

  queue_t: record
    count: count_t;
    slot: array[index_t] of slot_t;
  end;

var
  -- links and the top's fence sequencer
  link_up: array[link_t] of boolean;
  state: array[link_t] of state_t;
  masks: array[link_t] of channel_t;
  walked: array[link_t] of boolean;

  -- partition
  freeze: array[link_t] of boolean;
  voq: array[link_t] of voq_t;
  next: array[slot_t] of slot_t;
  free: array[slot_t] of boolean;
  enqueue: enqueue_t;
  walker: walker_t;
  need_walk: array[link_t] of boolean;
  reported: array[link_t] of boolean;

  -- credit events toward the merge, the merge and the credits not yet returned
  dequeue_credit: credit_t;
  purge_credit: credit_t;
  merged: credit_t;
  outstanding: credit_t;

  -- reference state
  queue: array[link_t] of queue_t;
  live: array[slot_t] of boolean;
  owed: array[slot_t] of boolean;
  quiet: boolean;

-- Queue reference

procedure push(v: link_t; s: slot_t);
begin
  queue[v].slot[queue[v].count] := s;
  queue[v].count := queue[v].count + 1;
end;

procedure pop(v: link_t; s: slot_t);
begin
  assert queue[v].count > 0 "packet removed from an empty VOQ";
  assert queue[v].slot[0] = s "packet removed out of order";
  for i: index_t do
    if i < queue[v].count - 1 then
      queue[v].slot[i] := queue[v].slot[i + 1];
    end;
  end;
  queue[v].count := queue[v].count - 1;
  undefine queue[v].slot[queue[v].count];
end;

-- Credit and slot return

procedure release(s: slot_t);
begin
  assert !free[s] "slot freed twice";
  free[s] := true;
  assert owed[s] "credits returned twice";
  owed[s] := false;
  undefine next[s];
  undefine live[s];
end;

-- Remove the head packet of a VOQ
procedure remove(v: link_t; s: slot_t);
begin
  assert !free[s] "slot freed twice";
  assert voq[v].count > 0 "removal from an empty VOQ";
  voq[v].count := voq[v].count - 1;
  if voq[v].count = 0 then
    undefine voq[v].head;
    undefine voq[v].tail;
  else
    voq[v].head := next[s];
  end;
  release(s);
  pop(v, s);
end;

procedure send(l: link_t; m: mask_t);
begin
  assert masks[l].count < 2 "mask channel overflow";
  masks[l].message[masks[l].count] := m;
  masks[l].count := masks[l].count + 1;
end;

function walker_on(v: link_t): boolean;
begin
  return walker.active & walker.voq = v;
end;

function owners(s: slot_t): 0..SLOTS+2;
var
  n: 0..SLOTS+2;
begin
  n := 0;
  if free[s] then n := n + 1; end;
  if enqueue.valid & enqueue.slot = s then n := n + 1; end;
  for v: link_t do
    for i: index_t do
      if i < queue[v].count & queue[v].slot[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held(): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !free[s] then n := n + 1; end;
  end;
  return n;
end;

function live_left(v: link_t): boolean;
begin
  return (enqueue.valid & enqueue.voq = v & enqueue.live)
    | exists i: index_t do i < queue[v].count & live[queue[v].slot[i]] end;
end;

startstate
begin
  for l: link_t do
    link_up[l] := true;
    state[l] := UP;
    undefine masks[l];
    masks[l].count := 0;
    walked[l] := false;
    freeze[l] := false;
    undefine voq[l];
    voq[l].count := 0;
    voq[l].frozen := false;
    need_walk[l] := false;
    reported[l] := false;
    undefine queue[l];
    queue[l].count := 0;
  end;
  undefine next;
  undefine live;
  for s: slot_t do
    free[s] := true;
    owed[s] := false;
  end;
  undefine enqueue;
  enqueue.valid := false;
  undefine walker;
  walker.active := false;
  dequeue_credit := 0;
  purge_credit := 0;
  merged := 0;
  outstanding := 0;
  quiet := false;
end;

-- Links

ruleset l: link_t do
  rule "link drops"
    !quiet & link_up[l]
  ==>
  begin
    link_up[l] := false;
  end;

  rule "link returns"
    !link_up[l]
  ==>
  begin
    link_up[l] := true;
  end;
end;

-- Fence sequencer

ruleset l: link_t do
  rule "sequencer fences the link"
    state[l] = UP & !link_up[l]
  ==>
  begin
    state[l] := FENCED;
    send(l, FREEZE);
  end;

  rule "sequencer starts the hold-off"
    state[l] = DOWN & link_up[l]
  ==>
  begin
    state[l] := HOLDOFF;
  end;

  rule "link drops during the hold-off"
    state[l] = HOLDOFF & !link_up[l]
  ==>
  begin
    state[l] := DOWN;
  end;

  rule "hold-off expires"
    state[l] = HOLDOFF & link_up[l]
  ==>
  begin
    state[l] := UP;
    send(l, UNFREEZE);
  end;

  rule "sequencer takes the walked report"
    walked[l]
  ==>
  begin
    assert state[l] = FENCED "walked report in a state that does not expect it";
    walked[l] := false;
    state[l] := DOWN;
  end;
end;

-- Partition: freeze and unfreeze

ruleset l: link_t do
  rule "partition registers a mask change"
    masks[l].count > 0
  ==>
  begin
    switch masks[l].message[0]
    case FREEZE:
      assert !freeze[l] "freeze of a frozen link";
      freeze[l] := true;
      voq[l].frozen := true;
      need_walk[l] := true;
      reported[l] := false;
    case UNFREEZE:
      assert freeze[l] "unfreeze of a live link";
      freeze[l] := false;
      if !WALKER_HOLDS_FREEZE then
        voq[l].frozen := false;
      end;
    end;
    if masks[l].count = 2 then
      masks[l].message[0] := masks[l].message[1];
    else
      undefine masks[l].message[0];
    end;
    undefine masks[l].message[1];
    masks[l].count := masks[l].count - 1;
  end;

  rule "frozen bit clears"
    WALKER_HOLDS_FREEZE & voq[l].frozen & !freeze[l] & !walker_on(l)
  ==>
  begin
    voq[l].frozen := false;
  end;
end;

-- Partition: enqueue. The plane is chosen under the registered live mask,
-- and the packet is appended in a later step. The sender holds CREDITS
-- credits, which bounds the credits in flight.

ruleset hashed: link_t; s: slot_t do
  rule "ingress packet accepted"
    !quiet & !enqueue.valid & free[s] & outstanding < CREDITS
  ==>
  var
    plane: link_t;
    found: boolean;
  begin
    found := false;
    plane := hashed;
    for i: link_t do
      if !found & !freeze[(hashed + i) % LINKS] then
        found := true;
        plane := (hashed + i) % LINKS;
      end;
    end;
    enqueue.valid := true;
    enqueue.voq := plane;
    enqueue.slot := s;
    enqueue.live := !freeze[plane];
    free[s] := false;
    owed[s] := true;
    live[s] := !freeze[plane];
    outstanding := outstanding + 1;
  end;
end;

rule "enqueue appends to its VOQ"
  enqueue.valid
==>
var
  v: link_t;
  s: slot_t;
begin
  v := enqueue.voq;
  s := enqueue.slot;
  if voq[v].count = 0 then
    voq[v].head := s;
  else
    next[voq[v].tail] := s;
  end;
  voq[v].tail := s;
  voq[v].count := voq[v].count + 1;
  push(v, s);
  if WALK_AFTER_APPENDS & enqueue.live & freeze[v] then
    need_walk[v] := true;
  end;
  undefine enqueue;
  enqueue.valid := false;
end;

-- Partition: dequeue request and its response

ruleset v: link_t do
  rule "scheduler request"
    true
  ==>
  var
    s: slot_t;
  begin
    if voq[v].frozen | (WALKER_HOLDS_FREEZE & walker_on(v)) then
      -- fenced
    elsif voq[v].count = 0 then
      -- empty
    else
      assert !freeze[v] "dequeue after the fence point";
      s := voq[v].head;
      remove(v, s);
      dequeue_credit := dequeue_credit + 1;
    end;
  end;
end;

-- Partition: purge walker

ruleset v: link_t do
  rule "walker starts a visit"
    !walker.active & freeze[v] & voq[v].frozen & voq[v].count > 0
  ==>
  begin
    walker.active := true;
    walker.voq := v;
    walker.cursor := voq[v].head;
    walker.remain := voq[v].count;
    walker.freed := 0;
    need_walk[v] := false;
  end;

  rule "partition reports the walk"
    freeze[v] & !reported[v] & !walker_on(v)
    & (!need_walk[v] | (EMPTY_IS_WALKED & voq[v].count = 0))
    & !(WALK_WAITS_ENQUEUE & enqueue.valid & enqueue.voq = v & enqueue.live)
  ==>
  begin
    need_walk[v] := false;
    reported[v] := true;
    walked[v] := true;
  end;
end;

rule "walker frees a packet"
  walker.active
==>
var
  v: link_t;
  s: slot_t;
begin
  v := walker.voq;
  s := walker.cursor;
  remove(v, s);
  purge_credit := purge_credit + 1;
  walker.freed := walker.freed + 1;
  assert walker.freed <= SLOTS "walker held on one VOQ";
  if walker.remain > 0 then
    walker.remain := walker.remain - 1;
  end;
  if WALK_RECORDS_COUNT ? walker.remain = 0 : voq[v].count = 0 then
    undefine walker;
    walker.active := false;
  else
    walker.cursor := voq[v].head;
  end;
end;

-- Credit return through the top's merge

rule "merge takes the credit events"
  dequeue_credit + purge_credit > 0
==>
begin
  merged := merged + dequeue_credit + purge_credit;
  dequeue_credit := 0;
  purge_credit := 0;
end;

rule "credits returned upstream"
  merged > 0
==>
begin
  outstanding := outstanding - merged;
  merged := 0;
end;

-- Traffic stops for good, so the drain check below can't lean on new
-- packets or link drops.
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "credits of every packet are returned exactly once"
  outstanding = held() + dequeue_credit + purge_credit + merged;

invariant "a link is down only after its accepted packets are purged"
  forall l: link_t do
    (state[l] = DOWN | state[l] = HOLDOFF) -> !live_left(l)
  end;

liveness "every link returns to up with all slots free"
  forall l: link_t do state[l] = UP & masks[l].count = 0 & !voq[l].frozen end
  & forall s: slot_t do free[s] end
  & outstanding = 0;
