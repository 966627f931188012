-- zrop line protocol

-- One bank and one set with two lines, whose three words travel one a beat.
-- Quads act at once, except that one write-back may still be on its way when
-- a younger quad misses. Flushes are left out.
const
  MAX_RESETS: 3;
  STRAYS: 1;

type
  Line: enum { LINE_A, LINE_B };
  Word: 0..2;
  Count: 0..3;
  Value: 0..1;
  Data: array [Word] of Value;
  State: enum { INVALID, VALID, DIRTY, FILLING, EVICTING };
  Op: enum { OP_IDLE, OP_DRAIN, OP_EVICT, OP_WAIT_ACK, OP_FILL };
  Slot: 0..1;

  FillJob: record
    valid: boolean;
    line: Line;
    gen: boolean;
    beat: Word;
  end;

  Ack: record
    valid: boolean;
    gen: boolean;
  end;

var
  -- zrop side
  gen: boolean;
  tag: Line;
  state: State;
  cache: Data;
  op: Op;
  op_line: Line;
  beats: Count;
  held: boolean;
  held_line: Line;
  pending: boolean;
  pending_word: Word;
  pending_value: Value;
  req_valid: boolean;
  req_line: Line;
  req_gen: boolean;
  err_fill: boolean;
  err_ack: boolean;

  -- L2 side
  mem: array [Line] of Data;
  jobs: array [Slot] of FillJob;
  acks: array [Slot] of Ack;
  part_count: Count;
  part_gen: boolean;
  part_line: Line;
  part_data: Data;

  -- checker
  ref: array [Line] of Data;
  resets: 0..MAX_RESETS;
  stray_fill: 0..STRAYS;
  stray_ack: 0..STRAYS;

-- L2 traffic still owed to one generation
function traffic(g: boolean): boolean;
begin
  return exists s: Slot do
           (jobs[s].valid & jobs[s].gen = g) | (acks[s].valid & acks[s].gen = g)
         end;
end;

function owned_by_cache(x: Line): boolean;
begin
  return (state = DIRTY | state = EVICTING) & tag = x;
end;

-- Drop every line and operation, and lose what was dirty
procedure core_reset(new_gen: boolean);
begin
  gen := new_gen;
  state := INVALID;
  undefine tag;
  undefine cache;
  op := OP_IDLE;
  undefine op_line;
  undefine beats;
  held := false;
  undefine held_line;
  pending := false;
  undefine pending_word;
  undefine pending_value;
  req_valid := false;
  undefine req_line;
  undefine req_gen;
  err_fill := false;
  err_ack := false;
  ref := mem;
  resets := resets + 1;
end;

-- Keep the L2's queues packed
procedure shift_jobs();
begin
  if !jobs[0].valid & jobs[1].valid then
    jobs[0] := jobs[1];
    undefine jobs[1];
    jobs[1].valid := false;
  end;
end;

procedure shift_acks();
begin
  if !acks[0].valid & acks[1].valid then
    acks[0] := acks[1];
    undefine acks[1];
    acks[1].valid := false;
  end;
end;

procedure drop_partial();
begin
  part_count := 0;
  undefine part_gen;
  undefine part_line;
  undefine part_data;
end;

startstate "both domains out of reset"
begin
  gen := false;
  undefine tag;
  state := INVALID;
  undefine cache;
  op := OP_IDLE;
  undefine op_line;
  undefine beats;
  held := false;
  undefine held_line;
  pending := false;
  undefine pending_word;
  undefine pending_value;
  req_valid := false;
  undefine req_line;
  undefine req_gen;
  err_fill := false;
  err_ack := false;
  for x: Line do
    for w: Word do
      mem[x][w] := 0;
    end;
  end;
  for s: Slot do
    undefine jobs[s];
    jobs[s].valid := false;
    undefine acks[s];
    acks[s].valid := false;
  end;
  drop_partial();
  ref := mem;
  resets := 0;
  stray_fill := 0;
  stray_ack := 0;
end;

-- Quads

function hits(x: Line): boolean;
begin
  return (state = VALID | state = DIRTY) & tag = x;
end;

ruleset x: Line; w: Word; v: Value do
  rule "quad"
    op = OP_IDLE & (!held | held_line = x) & !(pending & hits(x))
  ==>
  begin
    assert state = INVALID | state = VALID | state = DIRTY "line busy while idle";
    if hits(x) then
      assert cache = ref[x] "quad reads stale data";
      cache[w] := v;
      ref[x][w] := v;
      state := DIRTY;
      held := false;
      undefine held_line;
    else
      assert !held "held quad misses after its fill";
      held := true;
      held_line := x;
      op := OP_DRAIN;
      op_line := x;
    end;
  end;

  -- A hit whose write-back is still in the pipeline when a younger quad misses.
  rule "quad with write-back in flight"
    op = OP_IDLE & (!held | held_line = x) & !pending & hits(x)
  ==>
  begin
    assert cache = ref[x] "quad reads stale data";
    pending := true;
    pending_word := w;
    pending_value := v;
    held := false;
    undefine held_line;
  end;
end;

rule "write-back lands"
  pending
==>
begin
  assert state = VALID | state = DIRTY "write-back to a line under operation";
  cache[pending_word] := pending_value;
  ref[tag][pending_word] := pending_value;
  state := DIRTY;
  pending := false;
  undefine pending_word;
  undefine pending_value;
end;

-- Line operation

rule "start line operation"
  op = OP_DRAIN & !pending
==>
begin
  if state = DIRTY then
    state := EVICTING;
    op := OP_EVICT;
    beats := 0;
  else
    state := FILLING;
    op := OP_FILL;
    beats := 0;
    req_valid := true;
    req_line := op_line;
    req_gen := gen;
  end;
end;

rule "eviction beat"
  op = OP_EVICT
==>
begin
  -- Take the beat at the L2
  if part_count > 0 & part_gen != gen then
    drop_partial();
  end;
  assert part_count = beats "eviction beats out of step";
  if part_count > 0 then
    assert part_line = tag "eviction beats of two lines interleaved";
  end;
  part_gen := gen;
  part_line := tag;
  part_data[beats] := cache[beats];
  part_count := part_count + 1;
  if part_count = 3 then
    mem[tag] := part_data;
    drop_partial();
    assert !acks[1].valid "acknowledge queue full";
    if acks[0].valid then
      acks[1].valid := true;
      acks[1].gen := gen;
    else
      acks[0].valid := true;
      acks[0].gen := gen;
    end;
  end;

  beats := beats + 1;
  if beats = 3 then
    op := OP_WAIT_ACK;
    undefine beats;
  end;
end;

rule "L2 takes fill request"
  req_valid & !jobs[1].valid
==>
begin
  -- A fill request shows that no eviction of an older generation is still open.
  if part_count > 0 then
    drop_partial();
  end;
  assert !exists s: Slot do jobs[s].valid & jobs[s].gen = req_gen end
    "two fill requests of one generation";
  if jobs[0].valid then
    jobs[1].valid := true;
    jobs[1].line := req_line;
    jobs[1].gen := req_gen;
    jobs[1].beat := 0;
  else
    jobs[0].valid := true;
    jobs[0].line := req_line;
    jobs[0].gen := req_gen;
    jobs[0].beat := 0;
  end;
  req_valid := false;
  undefine req_line;
  undefine req_gen;
end;

ruleset s: Slot do
  rule "fill beat"
    jobs[s].valid
  ==>
  var
    b: Word;
    d: Value;
  begin
    b := jobs[s].beat;
    d := mem[jobs[s].line][b];

    -- Take the beat at zrop
    if jobs[s].gen = gen then
      if op = OP_FILL & !req_valid then
        assert beats = b "fill beat out of order";
        cache[beats] := d;
        beats := beats + 1;
        if beats = 3 then
          assert cache = ref[op_line] "fill returns stale data";
          tag := op_line;
          state := VALID;
          op := OP_IDLE;
          undefine op_line;
          undefine beats;
        end;
      else
        err_fill := true;
      end;
    end;

    if b = 2 then
      undefine jobs[s];
      jobs[s].valid := false;
      shift_jobs();
    else
      jobs[s].beat := b + 1;
    end;
  end;

  rule "acknowledge"
    acks[s].valid
  ==>
  begin
    if acks[s].gen = gen then
      if op = OP_WAIT_ACK then
        state := FILLING;
        op := OP_FILL;
        beats := 0;
        req_valid := true;
        req_line := op_line;
        req_gen := gen;
      else
        err_ack := true;
      end;
    end;
    undefine acks[s];
    acks[s].valid := false;
    shift_acks();
  end;
end;

-- Strays from the L2, sent while no operation waits for them

rule "stray fill beat"
  stray_fill < STRAYS & !(op = OP_FILL & !req_valid)
==>
begin
  err_fill := true;
  stray_fill := stray_fill + 1;
end;

rule "stray acknowledge"
  stray_ack < STRAYS & op != OP_WAIT_ACK
==>
begin
  err_ack := true;
  stray_ack := stray_ack + 1;
end;

-- Resets

-- The generation bit cannot tell apart generations two resets apart, so the
-- L2 must have answered every request of the generation that a reset makes
-- current. An AXI reset alone leaves the bit as it is and is not modelled.
rule "core reset"
  resets < MAX_RESETS & !traffic(!gen)
==>
begin
  core_reset(!gen);
  stray_fill := 0;
  stray_ack := 0;
end;

rule "reset of both domains"
  resets < MAX_RESETS & !traffic(false)
==>
begin
  core_reset(false);
  stray_fill := 0;
  stray_ack := 0;
end;

-- Checks

invariant "ownership"
  forall x: Line do
    owned_by_cache(x) -> cache = ref[x]
  end;

invariant "L2 owns the lines the cache does not"
  forall x: Line do
    !owned_by_cache(x) -> mem[x] = ref[x]
  end;

invariant "clean copy matches L2"
  state = VALID -> cache = mem[tag];

invariant "fill error only from a stray"
  err_fill -> stray_fill > 0;

invariant "acknowledge error only from a stray"
  err_ack -> stray_ack > 0;

invariant "held quad has an operation or a valid line"
  held -> (op != OP_IDLE | ((state = VALID | state = DIRTY) & tag = held_line));

liveness "line operations finish"
  op = OP_IDLE & !held;
