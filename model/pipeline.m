-- Partition pipeline model

const
  VOQS: 2;
  SLOTS: 4;
  MASKS: 4;

  -- Rules of the design as fixed. Set one false to replay the earlier rule.
  WALKER_LATE: true;
  COUNT1_EMPTY: true;
  FROZEN_HOLD: true;
  DIRECT_WINS: true;
  WALK_ON_MASK: true;
  WALK_NEEDS_FROZEN: true;
  WALK_RETAKE_BYPASS: true;

  -- Fence the RTL's way instead: D1 also treats a VOQ as frozen while the
  -- walker's freeze bit is set or the walker took from it in the previous
  -- cycle, the frozen bit follows the mask, and a visit needs only the
  -- walker's freeze bit.
  FENCE_BY_WALKER: false;

  -- Implementation slips, kept to see the fence and unfreeze checks fail
  FROZEN_LATE_SLIP: false;
  PENDING_SLIP: false;

type
  voq_t: 0..VOQS-1;
  voq_in: 0..VOQS;
  slot_t: scalarset(SLOTS);
  count_t: 0..SLOTS;
  index_t: 0..SLOTS-1;
  len_t: 1..2;
  mask_t: 0..MASKS-1;

  link_t: record
    next: slot_t;
    len: len_t;
  end;

  entry_t: record
    head: slot_t;
    tail: slot_t;
    hlen: len_t;
    count: count_t;
    frozen: boolean;
  end;

  enqueue_t: record
    valid: boolean;
    voq: voq_t;
    slot: slot_t;
    len: len_t;
  end;

  dequeue_t: record
    valid: boolean;
    voq: voq_t;
    slot: slot_t;
    len: len_t;
    follow: boolean;
    data: link_t;
  end;

  walker_t: record
    active: boolean;
    voq: voq_t;
    remain: count_t;
    follow: boolean;
    data: link_t;
  end;

  queue_t: record
    count: count_t;
    slot: array[index_t] of slot_t;
  end;

var
  -- partition state
  table: array[voq_t] of entry_t;
  link: array[slot_t] of link_t;
  free: array[slot_t] of boolean;
  mask: array[voq_t] of boolean;
  walk_freeze: array[voq_t] of boolean;
  pending: array[voq_t] of boolean;
  walked_last: array[voq_t] of boolean;
  e1: enqueue_t;
  e2: enqueue_t;
  d2: dequeue_t;
  walker: walker_t;

  -- reference state
  queue: array[voq_t] of queue_t;
  length: array[slot_t] of len_t;
  owed: array[slot_t] of boolean;
  thaw: array[voq_t] of 0..SLOTS+2;

-- Queue reference

procedure push(v: voq_t; s: slot_t);
begin
  assert queue[v].count < SLOTS "reference queue overflow";
  queue[v].slot[queue[v].count] := s;
  queue[v].count := queue[v].count + 1;
end;

procedure pop(v: voq_t; s: slot_t);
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

procedure release(s: slot_t; units: len_t);
begin
  assert owed[s] "credits returned twice";
  assert units = length[s] "credits returned with the wrong length";
  owed[s] := false;
  assert !free[s] "slot freed twice";
  free[s] := true;
  undefine link[s];
  undefine length[s];
end;

function bit(m: mask_t; v: voq_t): boolean;
var
  rest: mask_t;
begin
  rest := m;
  for i: voq_t do
    if i < v then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function owners(s: slot_t): 0..SLOTS+4;
var
  n: 0..SLOTS+4;
begin
  n := 0;
  if free[s] then n := n + 1; end;
  if e1.valid & e1.slot = s then n := n + 1; end;
  if e2.valid & e2.slot = s then n := n + 1; end;
  if d2.valid & d2.slot = s then n := n + 1; end;
  for v: voq_t do
    for i: index_t do
      if i < queue[v].count & queue[v].slot[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  undefine table;
  for v: voq_t do
    table[v].count := 0;
    table[v].frozen := false;
    mask[v] := false;
    walk_freeze[v] := false;
    pending[v] := false;
    walked_last[v] := false;
    thaw[v] := 0;
    undefine queue[v];
    queue[v].count := 0;
  end;
  undefine link;
  undefine length;
  for s: slot_t do
    free[s] := true;
    owed[s] := false;
  end;
  undefine e1;
  e1.valid := false;
  undefine e2;
  e2.valid := false;
  undefine d2;
  d2.valid := false;
  undefine walker;
  walker.active := false;
  walker.follow := false;
  walker.voq := VOQS - 1;
end;

function fenced(v: voq_t): boolean;
begin
  return table[v].frozen
    | (FROZEN_HOLD & walker.active & walker.voq = v)
    | (FENCE_BY_WALKER & (walk_freeze[v] | walked_last[v]));
end;

function any_free(): boolean;
begin
  return exists s: slot_t do free[s] end;
end;

-- One clock cycle. The parameters are the cycle's inputs: an accepted packet
-- with its VOQ and length, a scheduler request, and the registered freeze
-- mask for the next cycle. VOQS stands for none.
ruleset in_voq: voq_in; in_len: len_t; request: voq_in; freeze: mask_t do
rule "cycle"
  (in_voq = VOQS & in_len = 1) | (in_voq != VOQS & any_free())
==>
var
  w_step: boolean;
  w_voq: voq_t;
  w_slot: slot_t;
  w_len: len_t;
  w_count: count_t;
  w_remain: count_t;
  w_data: link_t;
  found: boolean;
  cand: voq_t;
  d_take: boolean;
  d_voq: voq_t;
  d_slot: slot_t;
  d_len: len_t;
  d_follow: boolean;
  d_data: link_t;
  bypass: boolean;
  removed: count_t;
  direct: boolean;
  append: boolean;
  old_tail: slot_t;
  next_d2: dequeue_t;
  next_walker: walker_t;
  hold: boolean;
  landing: boolean;
  in_slot: slot_t;
begin
  -- Take a slot for E1. Free slots are interchangeable, so the first one
  -- found will do, and a slot returned in this cycle waits for the next.
  undefine in_slot;
  if in_voq != VOQS then
    for s: slot_t do
      if isundefined(in_slot) & free[s] then
        in_slot := s;
      end;
    end;
  end;

  -- Walker: continue the visit or take the next frozen VOQ
  w_step := false;
  undefine w_slot;
  undefine w_len;
  undefine w_remain;
  undefine w_data;
  w_voq := walker.voq;
  if walker.active then
    assert walker.follow "walker continued without a link entry";
    assert !isundefined(walker.data.next) "walker followed a stale link entry";
    w_step := true;
    w_slot := walker.data.next;
    w_len := walker.data.len;
    w_remain := walker.remain;
  else
    found := false;
    for i: voq_t do
      cand := (walker.voq + 1 + i) % VOQS;
      if !found
        & table[cand].count > 0
        & walk_freeze[cand]
        & (!WALK_NEEDS_FROZEN | FENCE_BY_WALKER | table[cand].frozen) then
        found := true;
        w_voq := cand;
      end;
    end;
    if found then
      w_step := true;
      w_remain := table[w_voq].count;
      if WALK_RETAKE_BYPASS & walker.follow & walker.voq = w_voq then
        assert !isundefined(walker.data.next) "walker took a stale link entry";
        w_slot := walker.data.next;
        w_len := walker.data.len;
      else
        assert !isundefined(table[w_voq].head) "walker took an undefined head";
        w_slot := table[w_voq].head;
        w_len := table[w_voq].hlen;
      end;
    end;
  end;

  -- Walker step: free one packet and read its purge-copy link entry
  if w_step then
    w_count := table[w_voq].count;
    assert w_count > 0 "walker removed from an empty VOQ";
    w_data := link[w_slot];
  end;

  -- D1: table lookup and decision
  d_take := false;
  undefine d_voq;
  undefine d_slot;
  undefine d_len;
  undefine d_data;
  d_follow := false;
  if request != VOQS then
    d_voq := request;
    if fenced(d_voq) then
      -- fenced
    elsif table[d_voq].count = 0 then
      -- empty
    else
      assert !mask[d_voq] "dequeue after the fence point";
      assert !(w_step & w_voq = d_voq)
        & !(walker.follow & walker.voq = d_voq)
        "dequeue and purge on one VOQ";
      d_take := true;
      bypass := d2.valid & d2.voq = d_voq & d2.follow;
      if bypass then
        assert !isundefined(d2.data.next) "dequeue took its head from a stale link entry";
        d_slot := d2.data.next;
        d_len := d2.data.len;
      else
        assert !isundefined(table[d_voq].head) "dequeue took an undefined head";
        d_slot := table[d_voq].head;
        d_len := table[d_voq].hlen;
      end;
      d_follow := table[d_voq].count >= 2 | !COUNT1_EMPTY;
      pop(d_voq, d_slot);
      d_data := link[d_slot];
    end;
  end;

  -- D2: credits and slot return of the previous cycle's dequeue
  if d2.valid then
    release(d2.slot, d2.len);
  end;

  -- Walker: credits and slot return of this step
  if w_step then
    release(w_slot, w_len);
    pop(w_voq, w_slot);
  end;

  -- E2: table update and link append
  direct := false;
  append := false;
  if e2.valid then
    removed := 0;
    if d_take & d_voq = e2.voq then
      removed := removed + 1;
    end;
    if w_step & w_voq = e2.voq then
      removed := removed + 1;
    end;
    if COUNT1_EMPTY then
      direct := table[e2.voq].count - removed = 0;
    else
      direct := table[e2.voq].count = 0;
    end;
    append := !direct;
    push(e2.voq, e2.slot);
  end;

  -- Link write at the old tail
  if append then
    old_tail := table[e2.voq].tail;
    link[old_tail].next := e2.slot;
    link[old_tail].len := e2.len;
  end;

  -- Counts
  for v: voq_t do
    if d_take & d_voq = v then
      table[v].count := table[v].count - 1;
    end;
    if w_step & w_voq = v then
      table[v].count := table[v].count - 1;
    end;
    if e2.valid & e2.voq = v then
      table[v].count := table[v].count + 1;
    end;
  end;

  -- Head writes of removals that took place in the previous cycle
  assert !(d2.valid & d2.follow & walker.follow & d2.voq = walker.voq)
    "dequeue and purge head writes on one VOQ";
  if d2.valid & d2.follow then
    if !(DIRECT_WINS & direct & e2.voq = d2.voq) then
      assert !isundefined(d2.data.next) "head written from a stale link entry";
      table[d2.voq].head := d2.data.next;
      table[d2.voq].hlen := d2.data.len;
    end;
  end;
  if walker.follow then
    if !(DIRECT_WINS & direct & e2.voq = walker.voq) then
      assert !isundefined(walker.data.next) "head written from a stale link entry";
      table[walker.voq].head := walker.data.next;
      table[walker.voq].hlen := walker.data.len;
    end;
  end;

  -- Enqueue into an empty VOQ writes head, tail and head length itself
  if direct then
    if DIRECT_WINS then
      table[e2.voq].head := e2.slot;
      table[e2.voq].hlen := e2.len;
    else
      -- the earlier rule lets an older head write of the same edge win
      if !((d2.valid & d2.follow & d2.voq = e2.voq)
           | (walker.follow & walker.voq = e2.voq)) then
        table[e2.voq].head := e2.slot;
        table[e2.voq].hlen := e2.len;
      end;
    end;
    table[e2.voq].tail := e2.slot;
  elsif append then
    table[e2.voq].tail := e2.slot;
  end;

  -- Frozen bits, the walker's freeze bits and the pending-write flags
  for v: voq_t do
    hold := w_step & w_voq = v;
    landing := walker.follow & walker.voq = v;
    if PENDING_SLIP then
      hold := hold | (pending[v] & !landing);
      pending[v] := (w_step & w_voq = v) | (pending[v] & !landing);
    end;
    if WALK_ON_MASK then
      walk_freeze[v] := WALKER_LATE ? mask[v] : bit(freeze, v);
    else
      walk_freeze[v] := table[v].frozen;
    end;
    if FENCE_BY_WALKER then
      table[v].frozen := bit(freeze, v);
      walked_last[v] := w_step & w_voq = v;
    elsif FROZEN_LATE_SLIP then
      table[v].frozen := mask[v] | (table[v].frozen & hold);
    elsif FROZEN_HOLD then
      table[v].frozen := bit(freeze, v) | (table[v].frozen & hold);
    else
      table[v].frozen := bit(freeze, v);
    end;
    mask[v] := bit(freeze, v);
    if table[v].count = 0 then
      undefine table[v].head;
      undefine table[v].tail;
      undefine table[v].hlen;
    end;
  end;

  -- Stage registers
  undefine next_d2;
  next_d2.valid := d_take;
  if d_take then
    next_d2.voq := d_voq;
    next_d2.slot := d_slot;
    next_d2.len := d_len;
    next_d2.follow := d_follow;
    if d_follow then
      next_d2.data := d_data;
    end;
  end;
  d2 := next_d2;

  undefine next_walker;
  next_walker.voq := w_voq;
  next_walker.active := false;
  next_walker.follow := false;
  if w_step then
    next_walker.follow := w_count >= 2 | !COUNT1_EMPTY;
    if next_walker.follow then
      next_walker.data := w_data;
    end;
    if w_remain > 1 then
      next_walker.active := true;
      next_walker.remain := w_remain - 1;
    end;
  end;
  walker := next_walker;

  e2 := e1;
  undefine e1;
  e1.valid := in_voq != VOQS;
  if e1.valid then
    e1.voq := in_voq;
    e1.slot := in_slot;
    e1.len := in_len;
    free[in_slot] := false;
    owed[in_slot] := true;
    length[in_slot] := in_len;
  end;

  -- Count the cycles a VOQ stays fenced after its unfreeze. The walker's
  -- current visit can hold it for one cycle a packet, and one more.
  for v: voq_t do
    if !mask[v] & fenced(v) then
      assert thaw[v] <= SLOTS "VOQ still frozen after its unfreeze";
      thaw[v] := thaw[v] + 1;
    else
      thaw[v] := 0;
    end;
  end;
end;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "every VOQ count matches its packets"
  forall v: voq_t do
    table[v].count = queue[v].count
  end;

liveness "the partition can always drain"
  forall s: slot_t do free[s] end;
