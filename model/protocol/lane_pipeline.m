--------------------------------------------------------------------------------
-- lane_pipeline.m   Lane pipeline against the valid map, per cycle
--------------------------------------------------------------------------------

const
  ROWS:      3;
  SYMBOLS:   4;
  VALUES:    SYMBOLS + 1;
  HIT_BOUND:  6;
  MISS_BOUND: 9;
  AGE_MAX:   15;

  -- A delayed read stalls the lookups behind it, so reads stay two cycles apart.
  -- False gives the variant with only the structural stall of the request register.
  READ_SPACING: true;

  -- Restrict the environment to one directed case: records M, A, B and C at
  -- cycles 0, 2, 4 and 6 on rows Z, X, Y and X, with X and Y in the trial bank,
  -- and the shared bank taken by another lane in M's read cycle.
  DIRECTED_CASE: false;

  -- The write of a symbol whose read was delayed goes before a read of the
  -- trial bank, and that read waits a cycle.
  -- False leaves the read-first rule alone.
  STALLED_WRITE_FIRST: true;

type
  row_t:   0..ROWS-1;
  value_t: 0..VALUES;
  age_t:   0..AGE_MAX;
  space_t: 0..2;
  cycle_t: 0..AGE_MAX;

  -- one symbol in flight
  symbol_t: record
    valid:     boolean;
    row:       row_t;
    expect:    value_t;
    age:       age_t;
    looked:    boolean;
    second:    boolean;
    miss:      boolean;
    contended: boolean;
    stalled:   boolean;
    data:      value_t;
  end;

  entry_t: record
    valid: boolean;
    row:   row_t;
    value: value_t;
  end;

var
  input:      symbol_t;
  request:    symbol_t;
  sampled:    symbol_t;
  read:       symbol_t;
  write:      symbol_t;
  hold:       symbol_t;
  forward:    entry_t;
  trial_valid: array [row_t] of boolean;
  trial_data:  array [row_t] of value_t;
  ref:        array [row_t] of value_t;
  issued:     0..SYMBOLS;
  since_load: space_t;
  since_read: space_t;
  last_contended: boolean;
  cycle:      cycle_t;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

procedure vacate(var s: symbol_t);
begin
  undefine s;
  s.valid := false;
end;

procedure restart(pattern: 0..7);
begin
  vacate(input);
  vacate(request);
  vacate(sampled);
  vacate(read);
  vacate(write);
  vacate(hold);
  undefine forward;
  forward.valid := false;
  for r: row_t do
    ref[r] := 0;
    trial_valid[r] := ((pattern >> r) & 1) = 1;
    if trial_valid[r] then
      trial_data[r] := 0;
    else
      undefine trial_data[r];
    end;
  end;
  issued := 0;
  since_load := 2;
  since_read := 2;
  last_contended := false;
  if DIRECTED_CASE then
    cycle := 0;
  else
    undefine cycle;
  end;
end;

function empty(): boolean;
begin
  return !input.valid & !request.valid & !sampled.valid & !read.valid
         & !write.valid & !hold.valid;
end;

procedure age_symbol(var s: symbol_t);
begin
  if s.valid then
    if s.age < AGE_MAX then s.age := s.age + 1; end;
  end;
end;

procedure retire(s: symbol_t);
begin
  if !s.contended then
    if s.miss then
      if s.age + 1 > MISS_BOUND then
        error "miss written later than its bound";
      end;
    elsif s.age + 1 > HIT_BOUND then
      error "hit written later than its bound";
    end;
  end;
end;

-- rows of the directed case, one record every two cycles
function case_row(n: 0..SYMBOLS-1): row_t;
begin
  if n = 0 then return 2; end;
  if n = 2 then return 1; end;
  return 0;
end;

function allowed(load: boolean; row: row_t; busy: boolean; second: boolean): boolean;
begin
  if !DIRECTED_CASE then return true; end;
  return !load & row = 0 & !second & busy = (cycle = 2);
end;

ruleset pattern: 0..7 do
startstate "reset"
begin
  if DIRECTED_CASE then
    restart(3);
  else
    restart(pattern);
  end;
end;
end;

--------------------------------------------------------------------------------
-- One clock edge
--------------------------------------------------------------------------------

-- load: a record is offered to the input register at this edge
-- busy: another lane or the merge engine holds the shared bank this cycle
-- second: a miss takes a second lookup cycle
ruleset load: boolean; row: row_t; busy: boolean; second: boolean do
rule "clock"
  allowed(load, row, busy, second)
  & (load | row = 0)
  & (!second | (input.valid & !input.looked & !trial_valid[input.row]))
  & (!busy | (request.valid & request.miss))
==>
var granted:      boolean;
    blocked:      boolean;
    spaced:       boolean;
    inherit:      boolean;
    own_read:     boolean;
    request_out:  boolean;
    offer:        boolean;
    offer_row:    row_t;
    next_input:   symbol_t;
    next_request: symbol_t;
    next_sampled: symbol_t;
    next_read:    symbol_t;
    next_write:   symbol_t;
    next_hold:    symbol_t;
    next_forward: entry_t;
    value:        value_t;
begin
  next_input := input;
  next_request := request;
  next_write := write;
  next_forward := forward;

  -- Q: the request is sampled inside the macros
  granted := false;
  blocked := false;
  spaced := false;
  inherit := false;
  if request.valid then
    granted := true;
    if READ_SPACING & since_read < 2 then
      granted := false;
      spaced := true;
      inherit := last_contended;
    end;
    if STALLED_WRITE_FIRST & !request.miss & write.valid then
      if write.stalled then
        granted := false;
        spaced := true;
        inherit := inherit | write.contended;
      end;
    end;
    if request.miss & busy then
      granted := false;
      blocked := true;
    end;
  end;
  own_read := granted & !request.miss;
  vacate(next_sampled);
  if granted then
    next_sampled := request;
    if request.miss then
      next_sampled.data := 0;
    elsif isundefined(trial_data[request.row]) then
      next_sampled.data := VALUES;
    else
      next_sampled.data := trial_data[request.row];
    end;
    vacate(next_request);
  end;

  -- W: trial bank port, read first
  vacate(next_hold);
  if own_read then
    if hold.valid then
      error "held write meets a read";
    end;
    if write.valid then
      next_hold := write;
    end;
  elsif hold.valid & write.valid then
    error "two writes meet at the trial bank port";
  elsif hold.valid then
    trial_data[hold.row] := hold.data;
    retire(hold);
  elsif write.valid then
    trial_data[write.row] := write.data;
    retire(write);
  end;
  vacate(next_write);

  -- R: macro output to the read register
  next_read := sampled;

  -- A: adapt from the forward register, the write-hold register or the read
  if read.valid then
    if forward.valid & forward.row = read.row then
      value := forward.value;
    elsif hold.valid & hold.row = read.row then
      value := hold.data;
    else
      value := read.data;
    end;
    if value != read.expect then
      error "symbol adapts a value other than its predecessor's on the row";
    end;
    next_write := read;
    next_write.data := (value + 1) % VALUES;
    next_forward.valid := true;
    next_forward.row := read.row;
    next_forward.value := (value + 1) % VALUES;
  end;

  -- L: the lookup sets the row's valid bit in the trial bank
  request_out := !request.valid | granted;
  if input.valid then
    if !input.looked then
      next_input.miss := !trial_valid[input.row];
      trial_valid[input.row] := true;
      next_input.looked := true;
      next_input.second := second;
    else
      next_input.second := false;
    end;
    if !next_input.second & request_out then
      next_request := next_input;
      vacate(next_input);
    end;
  end;

  -- input register load at E0
  if DIRECTED_CASE then
    offer := issued < SYMBOLS & cycle >= 2 * issued;
    offer_row := 0;
    if offer then offer_row := case_row(issued); end;
  else
    offer := load;
    offer_row := row;
  end;
  if offer & issued < SYMBOLS & since_load = 2 & !next_input.valid then
    next_input.valid := true;
    next_input.row := offer_row;
    next_input.expect := ref[offer_row];
    next_input.age := 0;
    next_input.looked := false;
    next_input.second := false;
    next_input.miss := false;
    next_input.contended := false;
    next_input.stalled := false;
    undefine next_input.data;
    ref[offer_row] := (ref[offer_row] + 1) % VALUES;
    issued := issued + 1;
    since_load := 1;
  else
    age_symbol(next_input);
    if since_load < 2 then since_load := since_load + 1; end;
  end;

  if granted then
    last_contended := request.contended;
    since_read := 1;
  elsif since_read < 2 then
    since_read := since_read + 1;
  end;

  -- a read held off by another lane exempts the symbols behind it from the bounds
  -- Contention exempts a symbol from the bounds, and so does any stall that a
  -- contended symbol ahead of it causes.
  if spaced then
    next_request.stalled := true;
  end;
  if blocked | inherit then
    next_request.contended := true;
  end;
  if next_input.valid & next_request.valid then
    if next_request.contended then next_input.contended := true; end;
  end;

  age_symbol(next_request);
  age_symbol(next_sampled);
  age_symbol(next_read);
  age_symbol(next_write);
  age_symbol(next_hold);

  input := next_input;
  request := next_request;
  sampled := next_sampled;
  read := next_read;
  write := next_write;
  hold := next_hold;
  forward := next_forward;
  if DIRECTED_CASE & cycle < AGE_MAX then cycle := cycle + 1; end;
end;
end;

ruleset pattern: 0..7 do
rule "next run"
  issued = SYMBOLS & empty() & (!DIRECTED_CASE | pattern = 3)
==>
begin
  restart(pattern);
end;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

liveness "the pipeline drains"
  empty();

cover "a write waits in the write-hold register"
  DIRECTED_CASE | hold.valid;

invariant "the forward register covers every held write on the row"
  (read.valid & hold.valid & hold.row = read.row)
    -> (forward.valid & forward.row = read.row);

cover "a read is delayed by another lane"
  request.valid & request.contended;
