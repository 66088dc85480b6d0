--------------------------------------------------------------------------------
-- version.m   Version protocol, message level
--------------------------------------------------------------------------------

const
  LANES:       2;
  POOL:        3;
  ROWS:        2;
  LEVELS:      2;
  CANDIDATES:  2;
  SUBBLOCKS:   2;
  SUPERBLOCKS: 2;
  SPLITTING:   1;   -- superblocks whose level-0 block may split
  SYMBOLS:     2;
  VALUES:      3;
  DEPTH:       1;

  -- Decide waits for every record accepted before it, in every lane.
  -- False gives the variant that waits only for its own record.
  STREAM_ORDER_DECIDE: true;

  -- An opening record waits for its parent to close (1) and also for earlier
  -- decides to finish (2). 0 holds it for neither.
  HOLD_OPEN:           2;

  -- A candidate may lose its end and be force-closed by the decide.
  LOST_END:            false;

  -- From every state the tile can complete. Off, only stuck states are found.
  TILE_LIVENESS:       false;

type
  lane_t:   0..LANES-1;
  bank_t:   0..POOL;
  pool_t:   1..POOL;
  row_t:    0..ROWS-1;
  level_t:  0..LEVELS-1;
  cand_t:   0..CANDIDATES-1;
  branch_t: 0..LEVELS*CANDIDATES-1;
  value_t:  0..VALUES;
  age_t:    0..POOL;
  slot_t:   0..DEPTH-1;
  count_t:  0..DEPTH;
  step_t:   0..ROWS;
  state_t:  enum { FREE, OPEN, CLOSED, COMMITTED };
  phase_t:  enum { IDLE, RUNNING, ENDED, SPLIT };
  stage_t:  enum { LOOKUP, WRITE };

  record_t: record
    branch:  branch_t;
    row:     row_t;
    expect:  value_t;
    last:    boolean;
    before:  boolean;
    carrier: boolean;
  end;

  input_t: record
    rec:    record_t;
    opens:  boolean;
    level:  level_t;
    split:  boolean;
    decide: boolean;
    winner: branch_t;
    sbend:  boolean;
    store:  boolean;
  end;

  bank_r: record
    state:  state_t;
    data:   array [row_t] of value_t;
    valid:  array [row_t] of boolean;
    owner:  lane_t;
    parent: bank_t;
    age:    age_t;
  end;

  lane_r: record
    busy:  boolean;
    bank:  pool_t;
    fifo:  array [slot_t] of record_t;
    count: count_t;
    stage: stage_t;
    value: value_t;
    view:  array [bank_t] of boolean;
  end;

  decide_r: record
    valid:  boolean;
    winner: pool_t;
    parent: bank_t;
    losers: array [pool_t] of boolean;
    forced: array [pool_t] of boolean;
    sbend:  boolean;
    store:  boolean;
  end;

  merge_r: record
    active: boolean;
    source: pool_t;
    target: bank_t;
    step:   step_t;
  end;

  producer_r: record
    done:     boolean;
    sb:       0..SUPERBLOCKS-1;
    level:    level_t;
    sub:      array [level_t] of 0..SUBBLOCKS-1;
    started:  array [level_t] of 0..CANDIDATES;
    phase:    array [branch_t] of phase_t;
    sent:     array [branch_t] of 0..SYMBOLS;
  end;

var
  banks:    array [bank_t] of bank_r;
  lanes:    array [lane_t] of lane_r;
  holding:  boolean;
  input:    input_t;
  lane_of:  array [branch_t] of lane_t;
  bank_of:  array [branch_t] of bank_t;
  ended:    array [branch_t] of boolean;
  pending:  decide_r;
  merge:    merge_r;
  folding:  boolean;
  storing:  boolean;
  sticky:   boolean;
  producer: producer_r;
  ref:      array [branch_t] of array [row_t] of value_t;
  ref_root: array [row_t] of value_t;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function branch_id(level: level_t; cand: cand_t): branch_t;
begin
  return level * CANDIDATES + cand;
end;

function next_value(value: value_t): value_t;
begin
  return (value + 1) % VALUES;
end;

function free_count(): 0..POOL;
var count: 0..POOL;
begin
  count := 0;
  for b: pool_t do
    if banks[b].state = FREE then count := count + 1; end;
  end;
  return count;
end;

function allocated(): age_t;
begin
  return POOL - free_count();
end;

function first_free(): bank_t;
begin
  for b: pool_t do
    if banks[b].state = FREE then return b; end;
  end;
  return 0;
end;

function first_idle_lane(): 0..LANES;
begin
  for l: lane_t do
    if !lanes[l].busy then return l; end;
  end;
  return LANES;
end;

function is_child(b: pool_t; parent: bank_t): boolean;
begin
  return banks[b].state = COMMITTED & banks[b].parent = parent;
end;

function oldest_committed(): bank_t;
var best: bank_t;
begin
  best := 0;
  for b: pool_t do
    if banks[b].state = COMMITTED then
      if best = 0 then
        best := b;
      elsif banks[b].age < banks[best].age then
        best := b;
      end;
    end;
  end;
  return best;
end;

function newest(l: lane_t; r: row_t): bank_t;
var best: bank_t;
begin
  best := 0;
  for b: pool_t do
    if lanes[l].view[b] & banks[b].state != FREE then
      if banks[b].valid[r] then
        if best = 0 then
          best := b;
        elsif banks[b].age > banks[best].age then
          best := b;
        end;
      end;
    end;
  end;
  return best;
end;

function records_before(): boolean;
begin
  for l: lane_t do
    for s: slot_t do
      if s < lanes[l].count then
        if lanes[l].fifo[s].before then return true; end;
      end;
    end;
  end;
  return false;
end;

function carrier_queued(): boolean;
begin
  for l: lane_t do
    for s: slot_t do
      if s < lanes[l].count then
        if lanes[l].fifo[s].carrier then return true; end;
      end;
    end;
  end;
  return false;
end;

-- banks a decide frees or re-tags, committed children included
function in_block(b: bank_t): boolean;
begin
  if b = 0 then return false; end;
  if pending.winner = b | pending.losers[b] then return true; end;
  if banks[b].state = COMMITTED then
    if banks[b].parent != 0 then
      if pending.losers[banks[b].parent] then return true; end;
    end;
  end;
  return false;
end;

--------------------------------------------------------------------------------
-- Bank allocation and release
--------------------------------------------------------------------------------

procedure release(b: pool_t);
var age: age_t;
begin
  for c: pool_t do
    if banks[c].state != FREE then
      assert banks[c].parent != b "bank freed while a child points at it";
    end;
  end;
  assert !(merge.active & (merge.source = b | merge.target = b))
    "bank freed while a merge uses it";

  age := banks[b].age;
  for c: pool_t do
    if banks[c].state != FREE & banks[c].age > age then
      banks[c].age := banks[c].age - 1;
    end;
  end;

  -- the map clear and the view removal happen in the same cycle
  banks[b].state := FREE;
  for r: row_t do
    banks[b].valid[r] := false;
    undefine banks[b].data[r];
  end;
  undefine banks[b].owner;
  undefine banks[b].parent;
  undefine banks[b].age;
  for l: lane_t do
    lanes[l].view[b] := false;
  end;
end;

procedure allocate(b: pool_t; l: lane_t; parent: bank_t);
begin
  assert banks[b].state = FREE "open of a bank that is not free";
  banks[b].state := OPEN;
  banks[b].owner := l;
  banks[b].parent := parent;
  banks[b].age := allocated();
end;

-- own trial bank, then each ancestor with its committed children, then B0
procedure set_view(l: lane_t; own: pool_t; parent: bank_t);
var p: bank_t;
begin
  for b: bank_t do
    lanes[l].view[b] := false;
  end;
  lanes[l].view[own] := true;
  lanes[l].view[0] := true;
  p := parent;
  while p != 0 do
    lanes[l].view[p] := true;
    for c: pool_t do
      if is_child(c, p) then lanes[l].view[c] := true; end;
    end;
    p := banks[p].parent;
  end;
  for c: pool_t do
    if is_child(c, 0) then lanes[l].view[c] := true; end;
  end;
end;

procedure free_lane(l: lane_t);
begin
  lanes[l].busy := false;
  undefine lanes[l].bank;
  undefine lanes[l].value;
  lanes[l].stage := LOOKUP;
  for b: bank_t do
    lanes[l].view[b] := false;
  end;
end;

--------------------------------------------------------------------------------
-- Reset
--------------------------------------------------------------------------------

procedure reset();
begin
  undefine banks;
  undefine lanes;
  undefine input;
  undefine lane_of;
  undefine pending;
  undefine merge;
  undefine ref;

  banks[0].state := COMMITTED;
  banks[0].age := 0;
  for r: row_t do
    banks[0].data[r] := 0;
    banks[0].valid[r] := true;
    ref_root[r] := 0;
  end;
  for b: pool_t do
    banks[b].state := FREE;
    for r: row_t do
      banks[b].valid[r] := false;
    end;
  end;
  for l: lane_t do
    lanes[l].count := 0;
    free_lane(l);
  end;

  holding := false;
  for i: branch_t do
    bank_of[i] := 0;
    ended[i] := false;
  end;
  pending.valid := false;
  merge.active := false;
  folding := false;
  storing := false;
  sticky := false;

  producer.done := false;
  producer.sb := 0;
  producer.level := 0;
  for v: level_t do
    producer.sub[v] := 0;
    producer.started[v] := 0;
  end;
  for i: branch_t do
    producer.phase[i] := IDLE;
    producer.sent[i] := 0;
  end;
end;

startstate "reset"
begin
  reset();
end;

--------------------------------------------------------------------------------
-- Producer
--------------------------------------------------------------------------------

-- Depth-first search with the SPLIT branch first. Candidates of one block may
-- interleave, and a candidate whose end never comes is closed by the decide.
function legal(cand: cand_t; last: boolean; split: boolean; decide: boolean;
               win: cand_t): boolean;
var level: level_t;
    id: branch_t;
    opens: boolean;
    started: 0..CANDIDATES;
begin
  level := producer.level;
  id := branch_id(level, cand);
  opens := producer.phase[id] = IDLE;
  started := producer.started[level];

  if opens then
    if cand != started then return false; end;
  elsif producer.phase[id] != RUNNING | producer.sent[id] = SYMBOLS then
    return false;
  end;
  if !LOST_END & !last & producer.sent[id] + 1 = SYMBOLS then
    return false;
  end;
  if split then
    if !last | level = LEVELS-1 | started > 1 | cand != 0 then return false; end;
    if producer.sb >= SPLITTING then return false; end;
  end;
  if decide then
    if !last | split then return false; end;
    if !LOST_END then
      for c: cand_t do
        if c != cand & producer.phase[branch_id(level, c)] = RUNNING then
          return false;
        end;
      end;
    end;
    if win != cand then
      if win >= started then return false; end;
      if producer.phase[branch_id(level, win)] = RUNNING then return false; end;
    end;
    return true;
  end;
  if win != 0 then return false; end;

  -- some candidate must still be able to carry the decide
  if opens then started := started + 1; end;
  if started < CANDIDATES then return true; end;
  if !last & producer.sent[id] + 1 < SYMBOLS then return true; end;
  for c: cand_t do
    if c != cand & producer.phase[branch_id(level, c)] = RUNNING
       & producer.sent[branch_id(level, c)] < SYMBOLS then
      return true;
    end;
  end;
  return false;
end;

ruleset cand: cand_t; r: row_t; last: boolean; split: boolean;
        decide: boolean; win: cand_t do
rule "producer record"
  !producer.done & !holding & legal(cand, last, split, decide, win)
==>
var level: level_t;
    id: branch_t;
    opens: boolean;
    parent: branch_t;
    winner: branch_t;
    expect: value_t;
begin
  level := producer.level;
  id := branch_id(level, cand);
  opens := producer.phase[id] = IDLE;

  -- stream-order reference
  if opens then
    producer.started[level] := producer.started[level] + 1;
    if level = 0 then
      for x: row_t do ref[id][x] := ref_root[x]; end;
    else
      parent := branch_id(level - 1, 0);
      for x: row_t do ref[id][x] := ref[parent][x]; end;
    end;
  end;
  expect := ref[id][r];
  ref[id][r] := next_value(expect);
  producer.sent[id] := producer.sent[id] + 1;
  producer.phase[id] := RUNNING;
  if last then
    producer.phase[id] := split ? SPLIT : ENDED;
  end;

  holding := true;
  input.rec.branch := id;
  input.rec.row := r;
  input.rec.expect := expect;
  input.rec.last := last;
  input.rec.before := false;
  input.rec.carrier := false;
  input.opens := opens;
  input.level := level;
  input.split := split;
  input.decide := decide;
  input.winner := branch_id(level, win);
  input.sbend := decide & level = 0;
  input.store := decide & level = 0 & producer.sb = SUPERBLOCKS-1;

  -- descend into the children of a SPLIT branch
  if split then
    producer.level := level + 1;
    producer.sub[level + 1] := 0;
    producer.started[level + 1] := 0;
  end;

  if decide then
    winner := branch_id(level, win);
    if level = 0 then
      for x: row_t do ref_root[x] := ref[winner][x]; end;
    else
      parent := branch_id(level - 1, 0);
      for x: row_t do ref[parent][x] := ref[winner][x]; end;
    end;
    for c: cand_t do
      producer.phase[branch_id(level, c)] := IDLE;
      producer.sent[branch_id(level, c)] := 0;
      undefine ref[branch_id(level, c)];
    end;
    producer.started[level] := 0;

    if level = 0 then
      if producer.sb = SUPERBLOCKS-1 then
        producer.done := true;
        producer.sb := 0;
      else
        producer.sb := producer.sb + 1;
      end;
    elsif producer.sub[level] < SUBBLOCKS-1 then
      producer.sub[level] := producer.sub[level] + 1;
    else
      producer.sub[level] := 0;
      producer.level := level - 1;
    end;
  end;
end;
end;

--------------------------------------------------------------------------------
-- Dispatch
--------------------------------------------------------------------------------

function parent_bank(level: level_t): bank_t;
begin
  if level = 0 then return 0; end;
  return bank_of[branch_id(level - 1, 0)];
end;

function dispatch_ready(): boolean;
var parent: bank_t;
begin
  if !holding | storing then return false; end;
  if input.decide & pending.valid then return false; end;
  if !input.opens then
    return lanes[lane_of[input.rec.branch]].count < DEPTH;
  end;

  parent := parent_bank(input.level);
  if HOLD_OPEN = 2 & pending.valid then return false; end;
  if HOLD_OPEN >= 1 then
    if parent != 0 then
      if banks[parent].state != CLOSED then return false; end;
    end;
  end;
  return first_idle_lane() != LANES & first_free() != 0;
end;

rule "dispatch"
  dispatch_ready()
==>
var id: branch_t;
    l: 0..LANES;
    b: bank_t;
    parent: bank_t;
    n: count_t;
begin
  id := input.rec.branch;
  parent := parent_bank(input.level);

  if input.opens then
    l := first_idle_lane();
    b := first_free();
    allocate(b, l, parent);
    lanes[l].busy := true;
    lanes[l].bank := b;
    lanes[l].stage := LOOKUP;
    set_view(l, b, parent);
    lane_of[id] := l;
    bank_of[id] := b;
  else
    l := lane_of[id];
  end;

  n := lanes[l].count;
  lanes[l].fifo[n] := input.rec;
  lanes[l].count := n + 1;
  if input.rec.last then ended[id] := true; end;

  -- snapshot of the block in stream order
  if input.decide then
    for x: lane_t do
      for s: slot_t do
        if s < lanes[x].count then lanes[x].fifo[s].before := true; end;
      end;
    end;
    lanes[l].fifo[n].carrier := true;

    pending.valid := true;
    pending.winner := bank_of[input.winner];
    pending.parent := parent;
    pending.sbend := input.sbend;
    pending.store := input.store;
    for p: pool_t do
      pending.losers[p] := false;
      pending.forced[p] := false;
    end;
    for c: cand_t do
      b := bank_of[branch_id(input.level, c)];
      if b != 0 & b != pending.winner then
        pending.losers[b] := true;
        pending.forced[b] := !ended[branch_id(input.level, c)];
      end;
      bank_of[branch_id(input.level, c)] := 0;
      ended[branch_id(input.level, c)] := false;
      undefine lane_of[branch_id(input.level, c)];
    end;
  end;

  holding := false;
  undefine input;
end;

--------------------------------------------------------------------------------
-- Lanes
--------------------------------------------------------------------------------

ruleset l: lane_t do

rule "lookup"
  lanes[l].count > 0 & lanes[l].stage = LOOKUP
==>
var own: pool_t;
    source: bank_t;
    r: row_t;
begin
  if !lanes[l].busy then
    error "lookup by a lane with no open branch";
  end;
  own := lanes[l].bank;
  if banks[own].state != OPEN | banks[own].owner != l then
    error "lookup by a lane whose trial bank is not open";
  end;

  r := lanes[l].fifo[0].row;
  source := newest(l, r);
  if banks[source].state = OPEN & source != own then
    error "read of another lane's open trial bank";
  end;
  if banks[source].data[r] != lanes[l].fifo[0].expect then
    error "read returns a value other than the stream-order reference";
  end;
  lanes[l].value := banks[source].data[r];

  -- the valid bit is set at lookup and the data follows at the write
  if !banks[own].valid[r] then
    banks[own].valid[r] := true;
    banks[own].data[r] := VALUES;
  end;
  lanes[l].stage := WRITE;
end;

rule "write"
  lanes[l].stage = WRITE
==>
var own: pool_t;
    r: row_t;
    last: boolean;
begin
  if !lanes[l].busy then
    error "write by a lane with no open branch";
  end;
  own := lanes[l].bank;
  if banks[own].state != OPEN | banks[own].owner != l then
    error "write to a bank that is not the lane's open trial bank";
  end;

  r := lanes[l].fifo[0].row;
  last := lanes[l].fifo[0].last;
  banks[own].data[r] := next_value(lanes[l].value);
  undefine lanes[l].value;
  lanes[l].stage := LOOKUP;

  for s: slot_t do
    if s + 1 < lanes[l].count then
      lanes[l].fifo[s] := lanes[l].fifo[s + 1];
    end;
  end;
  lanes[l].count := lanes[l].count - 1;
  undefine lanes[l].fifo[lanes[l].count];

  -- close once the last write has retired
  if last then
    assert lanes[l].count = 0 "record queued behind a branch end";
    banks[own].state := CLOSED;
    free_lane(l);
  end;
end;

end;

--------------------------------------------------------------------------------
-- Decide
--------------------------------------------------------------------------------

rule "decide"
  pending.valid
  & (STREAM_ORDER_DECIDE ? !records_before() : !carrier_queued())
  & !(merge.active & (in_block(merge.source) | in_block(merge.target)))
==>
var w: pool_t;
    parent: bank_t;
begin
  w := pending.winner;
  parent := pending.parent;

  -- losers and the committed children of a losing SPLIT branch
  for b: pool_t do
    if pending.losers[b] then
      if banks[b].state = FREE then
        error "decide finds a candidate bank already freed";
      end;
      if banks[b].state = OPEN then
        if !pending.forced[b] then
          error "decide while a candidate's writes are in flight";
        end;
        if lanes[banks[b].owner].count != 0 | lanes[banks[b].owner].stage != LOOKUP then
          error "force-close of a lane with records in flight";
        end;
        free_lane(banks[b].owner);
        sticky := true;
      end;
      for c: pool_t do
        if is_child(c, b) then release(c); end;
      end;
      release(b);
    end;
  end;

  -- winner and its committed children move to the parent in age order
  if banks[w].state != CLOSED then
    error "decide re-tags a bank that is not closed";
  end;
  for c: pool_t do
    if is_child(c, w) then banks[c].parent := parent; end;
  end;
  banks[w].state := COMMITTED;
  banks[w].parent := parent;

  if pending.sbend then folding := true; end;
  if pending.store then storing := true; end;
  undefine pending;
  pending.valid := false;
end;

--------------------------------------------------------------------------------
-- Merge engine
--------------------------------------------------------------------------------

rule "merge start"
  !merge.active & oldest_committed() != 0
  & (free_count() < LANES | folding | storing)
==>
var source: pool_t;
    target: bank_t;
begin
  source := oldest_committed();
  target := banks[source].parent;
  if target != 0 then
    if banks[target].state = FREE | banks[target].state = OPEN then
      error "merge into a bank that is free or open";
    end;
  end;
  merge.active := true;
  merge.source := source;
  merge.target := target;
  merge.step := 0;
end;

rule "merge row"
  merge.active
==>
var source: pool_t;
    target: bank_t;
    r: row_t;
begin
  source := merge.source;
  target := merge.target;
  if banks[source].state != COMMITTED then
    error "merge reads a bank that is not a committed child";
  end;
  if target != 0 then
    if banks[target].state = FREE then
      error "merge writes a freed bank";
    end;
  end;

  if merge.step < ROWS then
    r := merge.step;
    if banks[source].valid[r] then
      banks[target].data[r] := banks[source].data[r];
      banks[target].valid[r] := true;
    end;
    merge.step := merge.step + 1;
  else
    -- the child stays visible until its map is cleared
    undefine merge;
    merge.active := false;
    release(source);
    if folding & !exists b: pool_t do is_child(b, 0) endexists then
      folding := false;
    end;
  end;
end;

--------------------------------------------------------------------------------
-- Store
--------------------------------------------------------------------------------

rule "store"
  storing & !folding & !merge.active & !pending.valid
==>
begin
  for b: pool_t do
    if banks[b].state != FREE then
      error "store streams B0 while a pool bank is in use";
    end;
  end;
  for r: row_t do
    if banks[0].data[r] != ref_root[r] then
      error "store streams a row other than the stream-order reference";
    end;
  end;
  reset();
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "a freed bank is in no view"
  forall l: lane_t do forall b: pool_t do
    banks[b].state = FREE -> !lanes[l].view[b]
  end end;

invariant "an open trial bank is in its own lane's view only"
  forall l: lane_t do forall b: pool_t do
    (banks[b].state = OPEN & lanes[l].view[b]) -> banks[b].owner = l
  end end;

invariant "a committed child is newer than its parent"
  forall b: pool_t do
    (banks[b].state = COMMITTED & banks[b].parent != 0)
      -> banks[b].age > banks[banks[b].parent].age
  end;

invariant "a trial bank is newer than every bank in its view"
  forall l: lane_t do forall b: pool_t do
    (lanes[l].busy & lanes[l].view[b] & b != lanes[l].bank)
      -> banks[b].age < banks[lanes[l].bank].age
  end end;

liveness "the tile always completes"
  !TILE_LIVENESS | (!holding & !producer.done & producer.sb = 0 & producer.started[0] = 0
  & free_count() = POOL);

cover "merge runs while a decide waits"
  merge.active & pending.valid;

cover "fold of the root children runs under the next superblock"
  SUPERBLOCKS = 1 | folding & producer.sb = 1 & exists l: lane_t do lanes[l].busy endexists;

cover "decide force-closes a branch without an end"
  !LOST_END | sticky;

cover "merge runs under an open child"
  merge.active & exists l: lane_t do lanes[l].busy & lanes[l].view[merge.target] endexists;
