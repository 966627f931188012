-- zrop line protocol

-- One bank and one set with two lines, whose three words travel one a beat.
-- Quads act at once, except that one write-back may still be on its way when
-- a younger quad misses. Flushes are left out.
const
  MAX_RESETS: 4;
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
  Epoch: 0..MAX_RESETS;

  -- The epoch is the number of core resets before the request was taken. It
  -- is kept for the checks only and never travels on the port.
  FillJob: record
    valid: boolean;
    line: Line;
    epoch: Epoch;
    beat: Word;
  end;

  -- line and epoch of the eviction answered
  Ack: record
    valid: boolean;
    line: Line;
    epoch: Epoch;
  end;

var
  -- zrop side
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
  reset_req: boolean;
  ack_low_seen: boolean;
  err_fill: boolean;
  err_ack: boolean;

  -- L2 side
  mem: array [Line] of Data;
  jobs: array [Slot] of FillJob;
  acks: array [Slot] of Ack;
  part_count: Count;
  part_line: Line;
  part_data: Data;
  reset_ack: boolean;
  req_sample: boolean;
  ack_release: boolean;

  -- checker
  ref: array [Line] of Data;
  resets: Epoch;
  part_epoch: Epoch;
  part_mixed: boolean;
  stray_fill: 0..STRAYS;
  stray_ack: 0..STRAYS;

function owned_by_cache(x: Line): boolean;
begin
  return (state = DIRTY | state = EVICTING) & tag = x;
end;

-- Note a low acknowledge while the request is high. The L2 needs an edge to
-- answer any change of the request and zrop samples every edge, so each low
-- acknowledge lasts long enough to be seen.
procedure sample_ack();
begin
  if reset_req & !reset_ack then
    ack_low_seen := true;
  end;
end;

procedure drop_partial();
begin
  part_count := 0;
  undefine part_line;
  undefine part_data;
  undefine part_epoch;
  undefine part_mixed;
end;

-- Drop a partial eviction on a high request, and owe a low acknowledge on a
-- low one
procedure l2_sample_req();
begin
  req_sample := reset_req;
  if reset_req then
    drop_partial();
  elsif reset_ack then
    ack_release := true;
  end;
end;

-- Drop every line and operation, lose what was dirty, and raise the request
procedure core_reset();
begin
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
  err_fill := false;
  err_ack := false;
  ref := mem;
  resets := resets + 1;

  -- The request stays low for at least one cycle between handshakes and the
  -- L2 samples it on every edge of clk, so the L2 sees it low before it rises.
  if !reset_req & req_sample then
    l2_sample_req();
  end;

  -- A reset during a handshake leaves the request high and keeps a low
  -- acknowledge already seen, because zrop has sent nothing since it rose.
  reset_req := true;
  sample_ack();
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

startstate "core domain leaves its first reset"
begin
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
  reset_ack := false;
  req_sample := false;
  ack_release := false;
  reset_req := true;
  ack_low_seen := false;
  sample_ack();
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

-- A miss during the reset handshake waits for its end.
rule "start line operation"
  op = OP_DRAIN & !pending & !reset_req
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
  end;
end;

rule "eviction beat"
  op = OP_EVICT
==>
var
  s: Slot;
begin
  assert !reset_req "eviction beat during the reset handshake";

  -- Take the beat at the L2
  if part_count = 0 then
    part_line := tag;
    part_epoch := resets;
    part_mixed := false;
  elsif part_line != tag | part_epoch != resets then
    part_mixed := true;
  end;
  part_data[part_count] := cache[beats];
  part_count := part_count + 1;

  -- Commit the line and queue its acknowledge
  if part_count = 3 then
    assert !part_mixed "L2 commits an eviction of two lines or two resets";
    assert beats = 2 "eviction beats out of step";
    assert !acks[1].valid "acknowledge queue full";
    mem[part_line] := part_data;
    if acks[0].valid then
      s := 1;
    else
      s := 0;
    end;
    acks[s].valid := true;
    acks[s].line := part_line;
    acks[s].epoch := part_epoch;
    drop_partial();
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
var
  s: Slot;
begin
  assert !reset_req "fill request during the reset handshake";
  assert !exists t: Slot do jobs[t].valid & jobs[t].epoch = resets end
    "fill request while one is open";
  if jobs[0].valid then
    s := 1;
  else
    s := 0;
  end;
  jobs[s].valid := true;
  jobs[s].line := req_line;
  jobs[s].epoch := resets;
  jobs[s].beat := 0;
  req_valid := false;
  undefine req_line;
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

    -- Take the beat at zrop, and drop it during the reset handshake
    if !reset_req then
      if op = OP_FILL & !req_valid then
        assert jobs[s].epoch = resets "fill data from before a reset";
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
    if !reset_req then
      if op = OP_WAIT_ACK then
        assert acks[s].epoch = resets & acks[s].line = tag
          "acknowledge of another eviction";
        state := FILLING;
        op := OP_FILL;
        beats := 0;
        req_valid := true;
        req_line := op_line;
      else
        err_ack := true;
      end;
    end;
    undefine acks[s];
    acks[s].valid := false;
    shift_acks();
  end;
end;

-- Strays from the L2, sent while no operation waits for them. During the
-- reset handshake a stray is dropped like any owed beat and changes nothing.

rule "stray fill beat"
  stray_fill < STRAYS & !reset_req & !(op = OP_FILL & !req_valid)
==>
begin
  err_fill := true;
  stray_fill := stray_fill + 1;
end;

rule "stray acknowledge"
  stray_ack < STRAYS & !reset_req & op != OP_WAIT_ACK
==>
begin
  err_ack := true;
  stray_ack := stray_ack + 1;
end;

-- Resets

-- An AXI reset alone leaves the core domain and the L2 port as they are,
-- and a reset of both domains acts on them as a core reset does.
rule "core reset"
  resets < MAX_RESETS
==>
begin
  core_reset();
  stray_fill := 0;
  stray_ack := 0;
end;

-- L2 side of the reset handshake

rule "L2 samples reset request"
  req_sample != reset_req
==>
begin
  l2_sample_req();
end;

rule "L2 raises reset acknowledge"
  req_sample & !reset_ack & part_count = 0 & !jobs[0].valid & !acks[0].valid
==>
begin
  reset_ack := true;
end;

rule "L2 lowers reset acknowledge"
  ack_release
==>
begin
  reset_ack := false;
  ack_release := false;
  sample_ack();
end;

-- zrop side of the reset handshake

rule "reset handshake ends"
  reset_req & ack_low_seen & reset_ack
==>
begin
  reset_req := false;
  ack_low_seen := false;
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

liveness "reset handshakes end"
  !reset_req;
