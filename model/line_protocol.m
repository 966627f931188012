-- zrop line protocol

-- Two banks of one set each, two lines to a set and two tags. Quads act
-- at once when they retire, eviction reads and fill writes take the bank
-- at any time, and a line is three one-bit words, followed for one line.
-- Flushes are left out.

-- The buffers are counted as in the RTL, but the operation FIFO of two
-- keeps at most two fill buffers held and the two slots at most two
-- eviction buffers, so neither count holds a line back here. The bank
-- pipeline model runs the buffers against their limits.
const
  NUM_SLOTS: 2;
  LINES_PER_SET: 2;
  NUM_LINES: NUM_SLOTS * LINES_PER_SET;
  NUM_TAGS: 2;
  OP_DEPTH: 2;
  REQUEST_DEPTH: 1;
  NUM_FILL_BUFFERS: 5;
  NUM_EVICT_BUFFERS: 3;
  MAX_RESETS: 2;
  STRAYS: 1;
  WATCH_LINE: 0;
  WATCH_SLOT: WATCH_LINE / LINES_PER_SET;

  -- 0 for the design; 1 a claim ignores an unretired claimant, 2 a claim
  -- ignores evict_wait, 3 the L2 answers the reset request while it owes
  -- an acknowledge, 4 an acknowledge leaves evict_wait set
  FAULT: 0;

type
  Slot: 0..NUM_SLOTS-1;
  Line: 0..NUM_LINES-1;
  Word: 0..2;
  Count: 0..3;
  Value: 0..1;
  Data: array [Word] of Value;
  State: enum { INVALID, VALID, DIRTY };
  Epoch: 0..MAX_RESETS;
  Position: 0..NUM_TAGS;

  Tracker: record
    valid: boolean;
    line: Line;
    claimants: Position;
    evict_wait: boolean;
  end;

  -- beats: fill beats taken into the operation's fill buffer
  Operation: record
    slot: Slot;
    line: Line;
    start: Position;
    replace: boolean;
    requested: boolean;
    beats: Count;
    data: Data;
    evict_done: boolean;
    fill_done: boolean;
  end;

  EvictBuffer: record
    line: Line;
    data: Data;
    sent: Count;
  end;

  AckEntry: record
    slot: Slot;
    line: Line;
  end;

  -- The epoch is the number of core resets before the request was taken. It
  -- is kept for the checks only and never travels on the port.
  FillJob: record
    line: Line;
    epoch: Epoch;
    beat: Word;
  end;

  -- line and epoch of the eviction answered
  Ack: record
    line: Line;
    epoch: Epoch;
  end;

var
  -- claim queue head and the claimed quads, oldest first
  head_valid: boolean;
  head_line: Line;
  quads: array [0..NUM_TAGS-1] of Line;
  claimed: Position;

  -- zrop side
  tracker: array [Slot] of Tracker;
  resident: array [Slot] of Line;
  state: array [Slot] of State;
  cache: Data;
  ops: array [0..OP_DEPTH-1] of Operation;
  op_count: 0..OP_DEPTH;
  requests: array [0..REQUEST_DEPTH-1] of Line;
  request_count: 0..REQUEST_DEPTH;
  evicts: array [0..NUM_EVICT_BUFFERS-1] of EvictBuffer;
  evict_count: 0..NUM_EVICT_BUFFERS;
  pending: array [0..NUM_SLOTS-1] of AckEntry;
  pending_count: 0..NUM_SLOTS;
  reset_req: boolean;
  ack_low_seen: boolean;
  err_fill: boolean;
  err_ack: boolean;

  -- L2 side
  mem: Data;
  jobs: array [0..OP_DEPTH-1] of FillJob;
  job_count: 0..OP_DEPTH;
  acks: array [0..NUM_SLOTS-1] of Ack;
  ack_count: 0..NUM_SLOTS;
  part_count: Count;
  part_line: Line;
  part_data: Data;
  reset_ack: boolean;
  req_sample: boolean;
  ack_release: boolean;

  -- checker
  ref: Data;
  resets: Epoch;
  part_epoch: Epoch;
  part_mixed: boolean;
  stray_fill: 0..STRAYS;
  stray_ack: 0..STRAYS;

function slot_of(x: Line): Slot;
begin
  return x / LINES_PER_SET;
end;

function fill_buffers_held(): 0..OP_DEPTH;
var
  n: 0..OP_DEPTH;
begin
  n := 0;
  for i: 0..OP_DEPTH-1 do
    if i < op_count & ops[i].beats > 0 & !ops[i].fill_done then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Oldest claimed quad that may retire: the claim pointer or the start of
-- the oldest incomplete operation
function limit(): Position;
var
  n: Position;
begin
  n := claimed;
  for i: 0..OP_DEPTH-1 do
    if i < op_count & !ops[i].fill_done & ops[i].start < n then
      n := ops[i].start;
    end;
  end;
  return n;
end;

-- An eviction of the line is unacknowledged from its read until its
-- acknowledge is taken.
function unacknowledged(x: Line): boolean;
begin
  return (exists i: 0..NUM_EVICT_BUFFERS-1 do i < evict_count & evicts[i].line = x end)
         | (exists i: 0..NUM_SLOTS-1 do i < pending_count & pending[i].line = x end);
end;

-- The cache owns the watched line while it is resident and dirty or an
-- eviction buffer holds it.
function owned_by_cache(): boolean;
begin
  return (state[WATCH_SLOT] = DIRTY & resident[WATCH_SLOT] = WATCH_LINE)
         | (exists i: 0..NUM_EVICT_BUFFERS-1 do
              i < evict_count & evicts[i].line = WATCH_LINE end);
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

procedure clear_core();
begin
  head_valid := false;
  undefine head_line;
  undefine quads;
  claimed := 0;
  for s: Slot do
    undefine tracker[s];
    tracker[s].valid := false;
    tracker[s].claimants := 0;
    tracker[s].evict_wait := false;
    undefine resident[s];
    state[s] := INVALID;
  end;
  undefine cache;
  undefine ops;
  op_count := 0;
  undefine requests;
  request_count := 0;
  undefine evicts;
  evict_count := 0;
  undefine pending;
  pending_count := 0;
  err_fill := false;
  err_ack := false;
end;

-- Drop every line and operation, lose what was dirty, and raise the request
procedure core_reset();
begin
  clear_core();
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

procedure pop_ops();
begin
  while op_count > 0 & ops[0].fill_done do
    for i: 0..OP_DEPTH-2 do
      if i + 1 < op_count then
        ops[i] := ops[i + 1];
      else
        undefine ops[i];
      end;
    end;
    undefine ops[OP_DEPTH - 1];
    op_count := op_count - 1;
  end;
end;

startstate "core domain leaves its first reset"
begin
  clear_core();
  for w: Word do
    mem[w] := 0;
  end;
  undefine jobs;
  job_count := 0;
  undefine acks;
  ack_count := 0;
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

ruleset x: Line do
  rule "allocation"
    !head_valid & claimed < NUM_TAGS
  ==>
  begin
    head_valid := true;
    head_line := x;
  end;
end;

-- A claim that misses waits for the slot's unretired claimants, for its
-- acknowledge, or for room in the queues.
function claim_waits(x: Line): boolean;
begin
  if tracker[slot_of(x)].valid & tracker[slot_of(x)].line = x then
    return false;
  end;
  return (tracker[slot_of(x)].valid & tracker[slot_of(x)].claimants > 0 & FAULT != 1)
         | (tracker[slot_of(x)].evict_wait & FAULT != 2)
         | op_count = OP_DEPTH | request_count = REQUEST_DEPTH;
end;

-- Claims in tag order: a hit, a wait for the slot's unretired claimants or
-- for its acknowledge, or a new line operation
rule "claim"
  head_valid & !claim_waits(head_line)
==>
var
  s: Slot;
begin
  s := slot_of(head_line);
  if !(tracker[s].valid & tracker[s].line = head_line) then
    assert !(exists i: 0..OP_DEPTH-1 do i < op_count & ops[i].slot = s end)
      "second operation on one slot";
    undefine ops[op_count];
    ops[op_count].slot := s;
    ops[op_count].line := head_line;
    ops[op_count].start := claimed;
    ops[op_count].replace := tracker[s].valid;
    ops[op_count].requested := false;
    ops[op_count].beats := 0;
    ops[op_count].evict_done := !tracker[s].valid;
    ops[op_count].fill_done := false;
    op_count := op_count + 1;
    requests[request_count] := head_line;
    request_count := request_count + 1;
    tracker[s].evict_wait := tracker[s].valid;
    tracker[s].valid := true;
    tracker[s].line := head_line;
    tracker[s].claimants := 0;
  end;
  tracker[s].claimants := tracker[s].claimants + 1;
  quads[claimed] := head_line;
  claimed := claimed + 1;
  head_valid := false;
  undefine head_line;
end;

-- The oldest quad retires below the limit and changes one word of its line.
-- A quad that fails the line check as a sender error writes nothing and
-- leaves its line clean.
ruleset w: Word; write: boolean do
  rule "retire"
    (write | w = 0) & claimed > 0 & (quads[0] = WATCH_LINE | w = 0) & limit() > 0
  ==>
  var
    x: Line;
    s: Slot;
  begin
    x := quads[0];
    s := slot_of(x);
    assert (state[s] = VALID | state[s] = DIRTY) & resident[s] = x "quad misses its line";
    if x = WATCH_LINE then
      assert cache = ref "quad reads stale data";
    end;
    if write then
      if x = WATCH_LINE then
        cache[w] := 1 - cache[w];
        ref[w] := cache[w];
      end;
      state[s] := DIRTY;
    end;
    if tracker[s].valid & tracker[s].line = x & tracker[s].claimants > 0 then
      tracker[s].claimants := tracker[s].claimants - 1;
    end;
    for i: 0..NUM_TAGS-2 do
      if i + 1 < claimed then
        quads[i] := quads[i + 1];
      else
        undefine quads[i];
      end;
    end;
    undefine quads[NUM_TAGS - 1];
    claimed := claimed - 1;
    for i: 0..OP_DEPTH-1 do
      if i < op_count & !ops[i].fill_done then
        ops[i].start := ops[i].start - 1;
      end;
    end;
  end;
end;

-- Line operations

-- Keep the line on its way first and the others by line. Any waiting
-- buffer may send next, so their order carries nothing, and one order
-- for each set of buffers keeps the state count down.
procedure order_evicts();
var
  e: EvictBuffer;
begin
  for pass: 1..NUM_EVICT_BUFFERS-1 do
    for i: 0..NUM_EVICT_BUFFERS-2 do
      if i + 1 < evict_count
         & (evicts[i + 1].sent > 0
            | (evicts[i].sent = 0 & evicts[i + 1].line < evicts[i].line)) then
        e := evicts[i];
        evicts[i] := evicts[i + 1];
        evicts[i + 1] := e;
      end;
    end;
  end;
end;

-- The oldest operation that replaces a line reads it into a free eviction
-- buffer. A clean line is dropped there and frees its slot at once.
rule "eviction read"
  evict_count < NUM_EVICT_BUFFERS
  & exists i: 0..OP_DEPTH-1 do i < op_count & ops[i].replace & !ops[i].evict_done end
==>
var
  k: 0..OP_DEPTH;
  s: Slot;
begin
  k := OP_DEPTH;
  for i: 0..OP_DEPTH-1 do
    if k = OP_DEPTH & i < op_count & ops[i].replace & !ops[i].evict_done then
      k := i;
    end;
  end;
  s := ops[k].slot;
  assert state[s] != INVALID "eviction of an invalid line";
  if state[s] = DIRTY then
    evicts[evict_count].line := resident[s];
    if resident[s] = WATCH_LINE then
      evicts[evict_count].data := cache;
    else
      undefine evicts[evict_count].data;
    end;
    evicts[evict_count].sent := 0;
    evict_count := evict_count + 1;
    order_evicts();
  else
    tracker[s].evict_wait := false;
  end;
  ops[k].evict_done := true;
end;

-- The port sends one line at a time, and the next may come from any
-- buffer, since the RTL takes the first ready buffer and a line takes
-- the first free one. The acknowledge is owed from the last beat on.
function sending(): boolean;
begin
  return exists i: 0..NUM_EVICT_BUFFERS-1 do i < evict_count & evicts[i].sent > 0 end;
end;

ruleset j: 0..NUM_EVICT_BUFFERS-1 do
  rule "eviction beat"
    j < evict_count & !reset_req & (evicts[j].sent > 0 | !sending())
  ==>
  begin

    -- Take the beat at the L2
    if part_count = 0 then
      part_line := evicts[j].line;
      part_epoch := resets;
      part_mixed := false;
    elsif part_line != evicts[j].line | part_epoch != resets then
      part_mixed := true;
    end;
    if evicts[j].line = WATCH_LINE then
      part_data[part_count] := evicts[j].data[evicts[j].sent];
    end;
    part_count := part_count + 1;

    -- Commit the line and queue its acknowledge
    if part_count = 3 then
      assert !part_mixed "L2 commits an eviction of two lines or two resets";
      assert evicts[j].sent = 2 "eviction beats out of step";
      assert ack_count < NUM_SLOTS "acknowledge queue full";
      if part_line = WATCH_LINE then
        mem := part_data;
      end;
      acks[ack_count].line := part_line;
      acks[ack_count].epoch := part_epoch;
      ack_count := ack_count + 1;
      drop_partial();
    end;

    if evicts[j].sent = 2 then
      pending[pending_count].slot := slot_of(evicts[j].line);
      pending[pending_count].line := evicts[j].line;
      pending_count := pending_count + 1;
      for i: 0..NUM_EVICT_BUFFERS-2 do
        if i >= j then
          if i + 1 < evict_count then
            evicts[i] := evicts[i + 1];
          else
            undefine evicts[i];
          end;
        end;
      end;
      undefine evicts[NUM_EVICT_BUFFERS - 1];
      evict_count := evict_count - 1;
    else
      evicts[j].sent := evicts[j].sent + 1;
      order_evicts();
    end;
  end;
end;

-- Fill requests go out in operation order, never during the handshake.
rule "L2 takes fill request"
  request_count > 0 & !reset_req & job_count < OP_DEPTH
==>
var
  k: 0..OP_DEPTH;
begin
  assert !unacknowledged(requests[0])
    "fill request overtakes an unacknowledged eviction of its line";
  k := OP_DEPTH;
  for i: 0..OP_DEPTH-1 do
    if k = OP_DEPTH & i < op_count & !ops[i].requested then
      k := i;
    end;
  end;
  assert k < OP_DEPTH & ops[k].line = requests[0] "fill request out of operation order";
  ops[k].requested := true;
  jobs[job_count].line := requests[0];
  jobs[job_count].epoch := resets;
  jobs[job_count].beat := 0;
  job_count := job_count + 1;
  for i: 0..REQUEST_DEPTH-1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    else
      undefine requests[i];
    end;
  end;
  request_count := request_count - 1;
end;

-- The L2 answers fill requests in order, reading its copy beat by beat.
rule "fill beat"
  job_count > 0
==>
var
  b: Word;
  k: 0..OP_DEPTH;
begin
  b := jobs[0].beat;

  -- Take the beat into the oldest operation that awaits data, and drop it
  -- during the reset handshake
  if !reset_req then
    k := OP_DEPTH;
    for i: 0..OP_DEPTH-1 do
      if k = OP_DEPTH & i < op_count & ops[i].requested & ops[i].beats < 3 then
        k := i;
      end;
    end;
    if k < OP_DEPTH then
      assert jobs[0].epoch = resets "fill data from before a reset";
      assert ops[k].line = jobs[0].line "fill data for another line";
      assert ops[k].beats = b "fill beat out of order";
      assert ops[k].beats > 0 | fill_buffers_held() < NUM_FILL_BUFFERS
        "fill data with every fill buffer held";
      if jobs[0].line = WATCH_LINE then
        ops[k].data[b] := mem[b];
      end;
      ops[k].beats := ops[k].beats + 1;
    else
      err_fill := true;
    end;
  end;

  if b = 2 then
    for i: 0..OP_DEPTH-2 do
      if i + 1 < job_count then
        jobs[i] := jobs[i + 1];
      else
        undefine jobs[i];
      end;
    end;
    undefine jobs[OP_DEPTH - 1];
    job_count := job_count - 1;
  else
    jobs[0].beat := b + 1;
  end;
end;

-- A full fill buffer writes the bank once its operation's eviction read is
-- done, and the operation leaves the queue from its head.
ruleset i: 0..OP_DEPTH-1 do
  rule "fill write"
    i < op_count & ops[i].beats = 3 & ops[i].evict_done & !ops[i].fill_done
  ==>
  var
    s: Slot;
  begin
    s := ops[i].slot;
    if ops[i].line = WATCH_LINE then
      assert ops[i].data = ref "fill returns stale data";
      cache := ops[i].data;
    elsif s = WATCH_SLOT then
      undefine cache;
    end;
    resident[s] := ops[i].line;
    state[s] := VALID;
    ops[i].fill_done := true;
    undefine ops[i].data;
    undefine ops[i].start;
    pop_ops();
  end;
end;

rule "acknowledge"
  ack_count > 0
==>
begin
  if !reset_req then
    if pending_count > 0 then
      assert acks[0].epoch = resets & acks[0].line = pending[0].line
        "acknowledge of another eviction";
      assert tracker[pending[0].slot].evict_wait "acknowledge of a slot that waits for none";
      tracker[pending[0].slot].evict_wait := FAULT = 4;
      for i: 0..NUM_SLOTS-2 do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        else
          undefine pending[i];
        end;
      end;
      undefine pending[NUM_SLOTS - 1];
      pending_count := pending_count - 1;
    else
      err_ack := true;
    end;
  end;
  for i: 0..NUM_SLOTS-2 do
    if i + 1 < ack_count then
      acks[i] := acks[i + 1];
    else
      undefine acks[i];
    end;
  end;
  undefine acks[NUM_SLOTS - 1];
  ack_count := ack_count - 1;
end;

-- Strays from the L2, sent while no operation waits for them. During the
-- reset handshake a stray is dropped like any owed beat and changes nothing.

rule "stray fill beat"
  stray_fill < STRAYS & !reset_req
  & !(exists i: 0..OP_DEPTH-1 do i < op_count & ops[i].requested & ops[i].beats < 3 end)
==>
begin
  err_fill := true;
  stray_fill := stray_fill + 1;
end;

rule "stray acknowledge"
  stray_ack < STRAYS & !reset_req & pending_count = 0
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
  req_sample & !reset_ack & part_count = 0 & job_count = 0 & (ack_count = 0 | FAULT = 3)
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
  mem = ref | owned_by_cache();

invariant "the owner holds the data"
  (state[WATCH_SLOT] = DIRTY & resident[WATCH_SLOT] = WATCH_LINE
   -> cache = ref)
  & forall i: 0..NUM_EVICT_BUFFERS-1 do
      (i < evict_count & evicts[i].line = WATCH_LINE) -> evicts[i].data = ref
    end;

invariant "clean copy matches L2"
  (state[WATCH_SLOT] = VALID & resident[WATCH_SLOT] = WATCH_LINE)
  -> cache = mem;

invariant "tracker and bank agree"
  forall s: Slot do
    (tracker[s].valid
     & !(exists i: 0..OP_DEPTH-1 do i < op_count & ops[i].slot = s end))
    -> (state[s] != INVALID & resident[s] = tracker[s].line)
  end;

invariant "fill error only from a stray"
  err_fill -> stray_fill > 0;

invariant "acknowledge error only from a stray"
  err_ack -> stray_ack > 0;

