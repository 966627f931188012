-- zrop claims, line operations and the bank pipeline

-- Slots 0 and 1 are the two sets of bank 0 and slot 2 the one set of bank
-- 1. A set takes two lines of two entries and three tags are in flight.
-- The L2 takes requests and evictions at once, and sends fill data and
-- acknowledges in order after any delay. Flush, resets, color_ready, the
-- test state, completion errors and the payload macros are left out.

-- Buffers are indexed as in the RTL. A line takes the first free buffer,
-- the lowest ready eviction buffer takes the L2 port, and the lower index
-- wins a bank's read or write port. The three operations hold at most
-- three of the five fill buffers, so only lines of sets outside the model
-- can take the rest. The flow control then holds fill data back, which
-- the L2's delay already covers, and only the planted fault 3 sends fill
-- data while other sets hold every free buffer.
const
  NUM_BANKS: 2;
  NUM_SLOTS: 3;
  NUM_LINES: 2;
  NUM_ENTRIES: 2;
  NUM_TAGS: 3;
  OP_DEPTH: 3;
  REQUEST_DEPTH: 1;
  NUM_FILL_BUFFERS: 5;
  NUM_EVICT_BUFFERS: 3;

  -- 0 for the design; 1 a claim ignores an unretired claimant, 2 the limit
  -- ignores incomplete operations, 3 fill data arrives whether or not a
  -- fill buffer is free, 4 a fill into an empty set waits for an eviction,
  -- 5 a fill write overlaps the eviction read without waiting for its entry
  FAULT: 0;

  -- fill port choices: none, a modelled line, and with fault 3 a modelled
  -- line while other sets hold every free buffer
  FILL_CHOICES: FAULT = 3 ? 2 : 1;
  NO_SENDER: NUM_EVICT_BUFFERS;

  NO_LINE: NUM_LINES;
  X_LINE: NUM_LINES + 1;

  -- Control never looks at data, so only one cell's data is followed.
  WATCH_SLOT: 0;
  WATCH_LINE: 0;
  WATCH_ENTRY: 0;

  -- data words: the watched cell's 0 or 1, undefined, or another cell's data
  X: 2;
  OTHER: 3;

type
  Bank: 0..NUM_BANKS-1;
  Slot: 0..NUM_SLOTS-1;
  Tag: 0..NUM_TAGS-1;
  Ptr: 0..2*NUM_TAGS-1;
  Lane: 0..1;
  Line: 0..NUM_LINES-1;
  TagWord: 0..NUM_LINES+1;
  Entry: 0..NUM_ENTRIES-1;
  Bit: 0..1;
  Word: 0..3;
  Hit: enum { MISS, HIT, UNKNOWN };
  LineState: enum { INVALID, VALID, DIRTY };
  EvictPhase: enum { FREE, READING, SENDING };
  FillIndex: 0..NUM_FILL_BUFFERS-1;
  EvictIndex: 0..NUM_EVICT_BUFFERS-1;
  Quad: 0..7;

  Payload: record
    slot: Slot;
    line: Line;
    entry: Entry;
  end;

  -- cycles 1 to 3
  LaneReg: record
    valid: boolean;
    tag: Tag;
    pay: Payload;
  end;

  -- cycle 4
  CheckReg: record
    valid: boolean;
    tag: Tag;
    pay: Payload;
    data: Word;
    tagword: TagWord;
  end;

  -- cycle 5
  TestReg: record
    valid: boolean;
    tag: Tag;
    pay: Payload;
    hit: Hit;
    old: Word;
    bypass: boolean;
  end;

  -- cycles 6 and 7
  ResultReg: record
    valid: boolean;
    tag: Tag;
    slot: Slot;
    entry: Entry;
    value: Word;
  end;

  PortReg: record
    valid: boolean;
    tag: Tag;
  end;

  Ports: array [Lane] of PortReg;

  -- claimant: the youngest claimant's tag is still in flight
  Tracker: record
    valid: boolean;
    line: Line;
    claimant: boolean;
    youngest: Tag;
    evict_wait: boolean;
  end;

  Operation: record
    slot: Slot;
    line: Line;
    start: Ptr;
    replace: boolean;
    filled: boolean;
    evict_done: boolean;
    fill_done: boolean;
  end;

  Request: record
    slot: Slot;
    line: Line;
    data: Word;
  end;

  -- go: the buffer owns its bank's port in the coming cycle
  FillBuffer: record
    held: boolean;
    slot: Slot;
    line: Line;
    data: Word;
    next: Entry;
    go: boolean;
  end;

  EvictBuffer: record
    phase: EvictPhase;
    slot: Slot;
    line: TagWord;
    dirty: boolean;
    data: Word;
    next: Entry;
    go: boolean;
  end;

var
  -- tagger, claim queue and ROB
  allocated: array [Tag] of boolean;
  payload: array [Tag] of Payload;
  claim_ptr: Ptr;
  disp_ptr: Ptr;
  release_ptr: Ptr;
  limit: Ptr;

  -- hazard tracker
  tracker: array [Slot] of Tracker;

  -- L2 interface
  ops: array [0..OP_DEPTH-1] of Operation;
  op_count: 0..OP_DEPTH;
  requests: array [0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;
  fills: array [FillIndex] of FillBuffer;
  evicts: array [EvictIndex] of EvictBuffer;
  sender: 0..NO_SENDER;
  acks: array [0..NUM_SLOTS-1] of Slot;
  ack_count: 0..NUM_SLOTS;

  -- pipeline
  s1: array [Lane] of LaneReg;
  s2: array [Lane] of LaneReg;
  s3: array [Bank] of LaneReg;
  s4: array [Bank] of CheckReg;
  s5: array [Bank] of TestReg;
  s6: array [Bank] of ResultReg;
  s7: array [Bank] of ResultReg;
  notice: Ports;
  result: Ports;
  commit_ptr: Ptr;

  -- banks
  resident: array [Slot] of TagWord;
  state: array [Slot] of LineState;
  macro: Word;

  -- L2, with the fill data it owes in request order
  owed: array [0..OP_DEPTH-1] of Request;
  owed_count: 0..OP_DEPTH;
  l2: Bit;

  -- checker
  ref: Bit;
  notice_ptr: Ptr;
  notice_1: Ports;
  notice_2: Ports;

function bank_of(s: Slot): Bank;
begin
  return s = NUM_SLOTS - 1 ? 1 : 0;
end;

function tag_of(p: Ptr): Tag;
begin
  return p % NUM_TAGS;
end;

function ptr_add(p: Ptr; n: 0..NUM_TAGS): Ptr;
begin
  return (p + n) % (2 * NUM_TAGS);
end;

function ptr_diff(a: Ptr; b: Ptr): Ptr;
begin
  return (a + 2 * NUM_TAGS - b) % (2 * NUM_TAGS);
end;

function in_flight(p: Ptr): boolean;
begin
  return ptr_diff(p, release_ptr) < NUM_TAGS;
end;

-- Tag y lies in [commit_ptr, t), as the tracker compares tags that wrap
function unretired(y: Tag; t: Tag): boolean;
begin
  return (y + NUM_TAGS - tag_of(commit_ptr)) % NUM_TAGS
         < (t + NUM_TAGS - tag_of(commit_ptr)) % NUM_TAGS;
end;

function watched(s: Slot; n: Line; e: Entry): boolean;
begin
  return s = WATCH_SLOT & n = WATCH_LINE & e = WATCH_ENTRY;
end;

function watched_cell(s: Slot; e: Entry): boolean;
begin
  return s = WATCH_SLOT & e = WATCH_ENTRY;
end;

-- The compare passes on every other value, so each write inverts the cell.
function test(old: Word): Word;
begin
  if old = X | old = OTHER then
    return X;
  end;
  return 1 - old;
end;

function ports_equal(a: Ports; b: Ports): boolean;
begin
  return forall l: Lane do
           a[l].valid = b[l].valid & (!a[l].valid | a[l].tag = b[l].tag)
         end;
end;

procedure clear_ports(var p: Ports);
begin
  for l: Lane do
    undefine p[l];
    p[l].valid := false;
  end;
end;

function op_of(s: Slot): 0..OP_DEPTH;
var
  found: 0..OP_DEPTH;
begin
  found := OP_DEPTH;
  for i: 0..OP_DEPTH-1 do
    if i < op_count & ops[i].slot = s then
      found := i;
    end;
  end;
  return found;
end;

function line_data(s: Slot; n: TagWord): Word;
begin
  if s = WATCH_SLOT & n = WATCH_LINE then
    return macro;
  end;
  return OTHER;
end;

-- Renumber tags and pointers so that the oldest tag in flight is 0. Lanes
-- swap with an odd shift, since a tag's lane is its bit 0.
function shift_tag(t: Tag; r: Ptr): Tag;
begin
  return (t + NUM_TAGS - r % NUM_TAGS) % NUM_TAGS;
end;

function shift_ptr(p: Ptr; r: Ptr): Ptr;
begin
  return (p + 2 * NUM_TAGS - r) % (2 * NUM_TAGS);
end;

procedure shift_ports(var p: Ports; r: Ptr);
var
  o: Ports;
begin
  o := p;
  for l: Lane do
    p[(l + r) % 2] := o[l];
    if o[l].valid then
      p[(l + r) % 2].tag := shift_tag(o[l].tag, r);
    end;
  end;
end;

procedure shift_lanes(var p: array [Lane] of LaneReg; r: Ptr);
var
  o: array [Lane] of LaneReg;
begin
  o := p;
  for l: Lane do
    p[(l + r) % 2] := o[l];
    if o[l].valid then
      p[(l + r) % 2].tag := shift_tag(o[l].tag, r);
    end;
  end;
end;

procedure shift_tracker(var e: Tracker; r: Ptr);
begin
  if e.valid & e.claimant then
    e.youngest := shift_tag(e.youngest, r);
  end;
end;

procedure renumber(r: Ptr);
var
  o_allocated: array [Tag] of boolean;
  o_payload: array [Tag] of Payload;
begin
  o_allocated := allocated;
  o_payload := payload;
  for t: Tag do
    allocated[shift_tag(t, r)] := o_allocated[t];
    payload[shift_tag(t, r)] := o_payload[t];
  end;

  shift_lanes(s1, r);
  shift_lanes(s2, r);
  for b: Bank do
    if s3[b].valid then
      s3[b].tag := shift_tag(s3[b].tag, r);
    end;
    if s4[b].valid then
      s4[b].tag := shift_tag(s4[b].tag, r);
    end;
    if s5[b].valid then
      s5[b].tag := shift_tag(s5[b].tag, r);
    end;
    if s6[b].valid then
      s6[b].tag := shift_tag(s6[b].tag, r);
    end;
    if s7[b].valid then
      s7[b].tag := shift_tag(s7[b].tag, r);
    end;
  end;
  for s: Slot do
    shift_tracker(tracker[s], r);
  end;
  for i: 0..OP_DEPTH-1 do
    if i < op_count then
      ops[i].start := shift_ptr(ops[i].start, r);
    end;
  end;

  shift_ports(notice, r);
  shift_ports(notice_1, r);
  shift_ports(notice_2, r);
  shift_ports(result, r);

  claim_ptr := shift_ptr(claim_ptr, r);
  disp_ptr := shift_ptr(disp_ptr, r);
  release_ptr := shift_ptr(release_ptr, r);
  limit := shift_ptr(limit, r);
  commit_ptr := shift_ptr(commit_ptr, r);
  notice_ptr := shift_ptr(notice_ptr, r);
end;

procedure clear_lane(var r: LaneReg);
begin
  undefine r;
  r.valid := false;
end;

startstate "out of reset"
begin
  for t: Tag do
    allocated[t] := false;
    undefine payload[t];
  end;
  claim_ptr := 0;
  disp_ptr := 0;
  release_ptr := 0;
  limit := 0;
  for s: Slot do
    undefine tracker[s];
    tracker[s].valid := false;
    tracker[s].claimant := false;
    tracker[s].evict_wait := false;
    resident[s] := NO_LINE;
    state[s] := INVALID;
  end;
  undefine ops;
  op_count := 0;
  undefine requests;
  request_count := 0;
  for j: FillIndex do
    undefine fills[j];
    fills[j].held := false;
  end;
  for j: EvictIndex do
    undefine evicts[j];
    evicts[j].phase := FREE;
  end;
  sender := NO_SENDER;
  undefine acks;
  ack_count := 0;
  for l: Lane do
    clear_lane(s1[l]);
    clear_lane(s2[l]);
  end;
  for k: Bank do
    clear_lane(s3[k]);
    undefine s4[k];
    s4[k].valid := false;
    undefine s5[k];
    s5[k].valid := false;
    undefine s6[k];
    s6[k].valid := false;
    undefine s7[k];
    s7[k].valid := false;
  end;
  clear_ports(notice);
  clear_ports(result);
  commit_ptr := 0;
  macro := X;
  undefine owed;
  owed_count := 0;
  l2 := 0;
  ref := 0;
  notice_ptr := 0;
  clear_ports(notice_1);
  clear_ports(notice_2);
end;

-- Allocation

-- Only slot 0 follows data, so only its quads use both entries. Kinds 0
-- to 3 are slot 0 with either line and entry, 4 to 7 slots 1 and 2 with
-- either line.
function quad_slot(q: Quad): Slot;
begin
  return q < 4 ? WATCH_SLOT : 1 + (q - 4) / 2;
end;

function quad_line(q: Quad): Line;
begin
  return q < 4 ? q / 2 : (q - 4) % 2;
end;

function quad_entry(q: Quad): Entry;
begin
  return q < 4 ? q % 2 : 0;
end;

-- Slots 1 and 2 start on line 0 and may move to line 1 once, which is
-- enough to have all three eviction buffers in use together. Slot 0
-- changes line freely. With slot 2 free as well the model does not
-- finish in the time limit.
function moved(s: Slot): boolean;
begin
  return (tracker[s].valid & tracker[s].line = 1)
         | exists t: Tag do allocated[t] & payload[t].slot = s & payload[t].line = 1 end;
end;

function useful(q: Quad): boolean;
begin
  return quad_slot(q) = WATCH_SLOT | quad_line(q) = 1 | !moved(quad_slot(q));
end;

-- A tag's line matters only once the claim queue's head reaches it, so it
-- is chosen there, one tag a cycle.
function to_allocate(): 0..2;
begin
  for i: 0..1 do
    if in_flight(ptr_add(claim_ptr, i)) & !allocated[tag_of(ptr_add(claim_ptr, i))] then
      return i;
    end;
  end;
  return 2;
end;

-- Quads that dispatch may send in this cycle, in tag order below the limit
-- and to two banks
function ready(): 0..2;
var
  p: Ptr;
begin
  p := disp_ptr;
  if ptr_diff(p, release_ptr) >= ptr_diff(limit, release_ptr) then
    return 0;
  end;
  p := ptr_add(p, 1);
  if ptr_diff(p, release_ptr) >= ptr_diff(limit, release_ptr)
     | bank_of(payload[tag_of(p)].slot) = bank_of(payload[tag_of(disp_ptr)].slot) then
    return 1;
  end;
  return 2;
end;

-- L2

procedure take_request();
begin
  owed[owed_count] := requests[0];
  if requests[0].slot = WATCH_SLOT & requests[0].line = WATCH_LINE then
    owed[owed_count].data := l2;
  else
    owed[owed_count].data := OTHER;
  end;
  owed_count := owed_count + 1;
  for i: 0..REQUEST_DEPTH-1 do
    if i < REQUEST_DEPTH - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

function free_fill(): 0..NUM_FILL_BUFFERS;
begin
  for j: FillIndex do
    if !fills[j].held then
      return j;
    end;
  end;
  return NUM_FILL_BUFFERS;
end;

function free_evict(b: array [EvictIndex] of EvictBuffer): 0..NUM_EVICT_BUFFERS;
begin
  for j: EvictIndex do
    if b[j].phase = FREE then
      return j;
    end;
  end;
  return NUM_EVICT_BUFFERS;
end;

-- Fill data goes to the first free fill buffer, for the operations in
-- order. The beats of a line are taken as one step.
procedure take_fill(others_full: boolean);
var
  k: 0..OP_DEPTH;
  j: 0..NUM_FILL_BUFFERS;
begin
  j := free_fill();
  assert j < NUM_FILL_BUFFERS & !others_full "fill data with every fill buffer held";
  k := OP_DEPTH;
  for i: 0..OP_DEPTH-1 do
    if k = OP_DEPTH & i < op_count & !ops[i].filled then
      k := i;
    end;
  end;
  assert k < OP_DEPTH & ops[k].slot = owed[0].slot & ops[k].line = owed[0].line
    "fill data for another operation";
  ops[k].filled := true;
  fills[j].held := true;
  fills[j].slot := owed[0].slot;
  fills[j].line := owed[0].line;
  fills[j].data := owed[0].data;
  fills[j].next := 0;
  fills[j].go := false;
  for i: 0..OP_DEPTH-2 do
    owed[i] := owed[i + 1];
  end;
  undefine owed[OP_DEPTH - 1];
  owed_count := owed_count - 1;
end;

-- The port sends one line at a time from the lowest buffer whose line is
-- dirty and half read, and stays with it until the L2 has the line. The
-- three beats are taken as one step once the buffer has read the line.
procedure send_eviction();
begin
  if sender = NO_SENDER then
    for j: EvictIndex do
      if sender = NO_SENDER
         & (evicts[j].phase = SENDING | (evicts[j].phase = READING & evicts[j].next > 0))
         & evicts[j].dirty then
        sender := j;
      end;
    end;
  end;
  if sender != NO_SENDER then
    if evicts[sender].phase = SENDING then
      if evicts[sender].slot = WATCH_SLOT & evicts[sender].line = WATCH_LINE then
        assert evicts[sender].data != X & evicts[sender].data != OTHER
          "eviction of undefined data";
        l2 := evicts[sender].data;
      end;
      acks[ack_count] := evicts[sender].slot;
      ack_count := ack_count + 1;
      undefine evicts[sender];
      evicts[sender].phase := FREE;
      sender := NO_SENDER;
    end;
  end;
end;

procedure take_ack();
begin
  assert tracker[acks[0]].evict_wait "acknowledge of a slot that waits for none";
  tracker[acks[0]].evict_wait := false;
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

-- The L2's answers land at the clock edge, in any combination. A tag may
-- be allocated, and the quads whose completions have arrived are
-- dispatched.
ruleset fill: 0..FILL_CHOICES; ack: boolean; quad: Quad; dispatch: 0..2 do
rule "clock"
  (fill = 0 | (owed_count > 0 & (FAULT = 3 | free_fill() < NUM_FILL_BUFFERS)))
  & (!ack | ack_count > 0)
  & (dispatch = 0 | dispatch <= ready())
  & (quad = 0 | (to_allocate() < 2 & useful(quad)))
==>
var
  n_allocated: array [Tag] of boolean;
  n_payload: array [Tag] of Payload;
  n_claim_ptr: Ptr;
  n_disp_ptr: Ptr;
  n_release_ptr: Ptr;
  n_tracker: array [Slot] of Tracker;
  n_ops: array [0..OP_DEPTH-1] of Operation;
  n_op_count: 0..OP_DEPTH;
  n_requests: array [0..REQUEST_DEPTH-1] of Request;
  n_request_count: 0..REQUEST_DEPTH;
  n_fills: array [FillIndex] of FillBuffer;
  n_evicts: array [EvictIndex] of EvictBuffer;
  n_s1: array [Lane] of LaneReg;
  n_s3: array [Bank] of LaneReg;
  n_s4: array [Bank] of CheckReg;
  n_s5: array [Bank] of TestReg;
  n_s6: array [Bank] of ResultReg;
  n_notice: Ports;
  n_result: Ports;
  n_commit_ptr: Ptr;
  n_resident: array [Slot] of TagWord;
  n_state: array [Slot] of LineState;
  n_macro: Word;
  n_ref: Bit;
  n_limit: Ptr;

  wb_valid: array [Bank] of boolean;
  wb_slot: array [Bank] of Slot;
  wb_entry: array [Bank] of Entry;
  line_write: array [Bank] of boolean;
  line_write_slot: array [Bank] of Slot;
  line_write_entry: array [Bank] of Entry;
  tag_write: array [Slot] of boolean;
  port_taken: array [Bank] of boolean;
  reading: array [Bank] of boolean;
  entry_free: boolean;
  view: Tracker;
  old: Word;
  merged: Word;
  value: Word;
  count: 0..2;
  commits: 0..2;
  waiting: boolean;
  first: boolean;
  t: Tag;
  p: Ptr;
  l: Lane;
  k: Bank;
  s: Slot;
  i: 0..OP_DEPTH;
  e: 0..NUM_EVICT_BUFFERS;
begin
  if ack then
    take_ack();
  end;
  send_eviction();
  if fill > 0 then
    take_fill(fill = 2);
  end;
  if request_count > 0 & owed_count < OP_DEPTH then
    take_request();
  end;
  if to_allocate() < 2 then
    t := tag_of(ptr_add(claim_ptr, to_allocate()));
    allocated[t] := true;
    payload[t].slot := quad_slot(quad);
    payload[t].line := quad_line(quad);
    payload[t].entry := quad_entry(quad);
  end;

  n_allocated := allocated;
  n_payload := payload;
  n_claim_ptr := claim_ptr;
  n_disp_ptr := disp_ptr;
  n_tracker := tracker;
  n_ops := ops;
  n_op_count := op_count;
  n_requests := requests;
  n_request_count := request_count;
  n_fills := fills;
  n_evicts := evicts;
  n_resident := resident;
  n_state := state;
  n_macro := macro;
  n_ref := ref;
  clear_ports(n_notice);
  clear_ports(n_result);
  for b: Bank do
    wb_valid[b] := false;
    line_write[b] := false;
    port_taken[b] := false;
  end;
  for x: Slot do
    tag_write[x] := false;
  end;

  -- Check the notices at the port
  count := 0;
  for j: 0..1 do
    p := ptr_add(notice_ptr, j);
    if notice[p % 2].valid & notice[p % 2].tag = tag_of(p) & count = j then
      count := count + 1;
    end;
  end;
  assert (notice[0].valid ? 1 : 0) + (notice[1].valid ? 1 : 0) = count
    "notices out of tag order";
  notice_ptr := ptr_add(notice_ptr, count);

  -- Check the results at the port and release their tags
  assert ports_equal(result, notice_2) "result not 2 cycles after its notice";
  count := 0;
  for j: 0..1 do
    p := ptr_add(release_ptr, j);
    if result[p % 2].valid & result[p % 2].tag = tag_of(p) & count = j then
      count := count + 1;
    end;
  end;
  assert (result[0].valid ? 1 : 0) + (result[1].valid ? 1 : 0) = count
    "results out of tag order";
  n_release_ptr := ptr_add(release_ptr, count);

  -- Route results: cycle 7
  for b: Bank do
    if s7[b].valid then
      l := s7[b].tag % 2;
      assert !n_result[l].valid "two results on one lane";
      n_result[l].valid := true;
      n_result[l].tag := s7[b].tag;
    end;
  end;

  -- Write back: cycle 6
  for b: Bank do
    if s6[b].valid then
      s := s6[b].slot;
      assert state[s] = VALID | state[s] = DIRTY "write-back to a line that is not resident";
      wb_valid[b] := true;
      wb_slot[b] := s;
      wb_entry[b] := s6[b].entry;
      if watched_cell(s, s6[b].entry) then
        n_macro := s6[b].value;
      end;
      n_state[s] := DIRTY;
    end;
  end;

  -- Write a filled entry in a cycle the pipeline leaves free
  for j: FillIndex do
    if fills[j].held & fills[j].go then
      s := fills[j].slot;
      k := bank_of(s);
      assert !wb_valid[k] "fill write meets a write-back";
      assert !line_write[k] "two fill writes to one bank";
      assert !(s3[k].valid & s3[k].pay.slot = s & s3[k].pay.entry = fills[j].next)
        "fill write meets a read of its address";
      line_write[k] := true;
      line_write_slot[k] := s;
      line_write_entry[k] := fills[j].next;
      n_fills[j].go := false;
      if watched_cell(s, fills[j].next) then
        n_macro := fills[j].line = WATCH_LINE ? fills[j].data : OTHER;
      end;
      if fills[j].next < NUM_ENTRIES - 1 then
        n_fills[j].next := fills[j].next + 1;
      else
        tag_write[s] := true;
        n_resident[s] := fills[j].line;
        n_state[s] := VALID;
        i := op_of(s);
        assert i < OP_DEPTH "fill write without its operation";
        n_ops[i].fill_done := true;
        undefine n_fills[j];
        n_fills[j].held := false;
      end;
    end;
  end;

  -- Read an evicted entry in a cycle the pipeline leaves free
  for j: EvictIndex do
    if evicts[j].phase != FREE & evicts[j].go then
      s := evicts[j].slot;
      k := bank_of(s);
      assert evicts[j].phase = READING "eviction read after the last entry";
      assert !s3[k].valid "eviction read meets a read of the bank";
      assert !(wb_valid[k] & wb_slot[k] = s & wb_entry[k] = evicts[j].next)
        "eviction read meets a write-back to its address";
      assert !(line_write[k] & line_write_slot[k] = s & line_write_entry[k] = evicts[j].next)
        "eviction read meets a fill write to its address";
      n_evicts[j].go := false;
      assert !(wb_valid[k] & wb_slot[k] = s) "eviction read beside a write-back to its line";
      if evicts[j].next = 0 then
        assert state[s] != INVALID "eviction of an invalid line";
        n_evicts[j].line := resident[s];
        n_evicts[j].dirty := state[s] = DIRTY;
      end;
      if watched_cell(s, evicts[j].next) then
        value := line_data(s, n_evicts[j].line);
        if wb_valid[k] & wb_slot[k] = s & wb_entry[k] = evicts[j].next then
          value := X;
        end;
        n_evicts[j].data := value;
      end;
      if evicts[j].next < NUM_ENTRIES - 1 then
        n_evicts[j].next := evicts[j].next + 1;
      else
        i := op_of(s);
        assert i < OP_DEPTH "eviction read without its operation";
        n_ops[i].evict_done := true;
        n_evicts[j].phase := SENDING;
        undefine n_evicts[j].next;
      end;
    end;
  end;

  -- Drop the clean lines at once and free their slots
  for j: EvictIndex do
    if n_evicts[j].phase = SENDING & !n_evicts[j].dirty then
      n_tracker[n_evicts[j].slot].evict_wait := false;
      undefine n_evicts[j];
      n_evicts[j].phase := FREE;
    end;
  end;

  -- Commit and test: cycle 5
  commits := 0;
  for j: 0..1 do
    p := ptr_add(commit_ptr, j);
    for b: Bank do
      if s5[b].valid & s5[b].tag = tag_of(p) & commits = j then
        commits := commits + 1;
      end;
    end;
  end;
  assert (s5[0].valid ? 1 : 0) + (s5[1].valid ? 1 : 0) = commits
    "quads reach commit out of tag order";

  for b: Bank do
    if s5[b].valid then
      assert s5[b].hit = HIT "quad misses at hit check";
      old := s5[b].old;
      if s5[b].bypass then
        old := s6[b].value;
      end;
      merged := OTHER;
      if watched(s5[b].pay.slot, s5[b].pay.line, s5[b].pay.entry) then
        assert old = ref "committed quad saw a wrong value";
        merged := test(old);
        n_ref := merged;
      end;
      l := s5[b].tag % 2;
      n_notice[l].valid := true;
      n_notice[l].tag := s5[b].tag;
      n_s6[b].valid := true;
      n_s6[b].tag := s5[b].tag;
      n_s6[b].slot := s5[b].pay.slot;
      n_s6[b].entry := s5[b].pay.entry;
      n_s6[b].value := merged;
    else
      undefine n_s6[b];
      n_s6[b].valid := false;
    end;
  end;
  n_commit_ptr := ptr_add(commit_ptr, commits);

  -- Hit check and forwarding: cycle 4, by set and quad index only
  for b: Bank do
    if s4[b].valid then
      s := s4[b].pay.slot;
      n_s5[b].valid := true;
      n_s5[b].tag := s4[b].tag;
      n_s5[b].pay := s4[b].pay;
      if s4[b].tagword = X_LINE then
        n_s5[b].hit := UNKNOWN;
      elsif (state[s] = VALID | state[s] = DIRTY) & s4[b].tagword = s4[b].pay.line then
        n_s5[b].hit := HIT;
      else
        n_s5[b].hit := MISS;
      end;
      n_s5[b].bypass := false;
      if !watched(s, s4[b].pay.line, s4[b].pay.entry) then
        n_s5[b].old := OTHER;
      elsif s5[b].valid & s5[b].pay.slot = s & s5[b].pay.entry = s4[b].pay.entry then
        n_s5[b].bypass := true;
        n_s5[b].old := X;
      elsif s6[b].valid & s6[b].slot = s & s6[b].entry = s4[b].pay.entry then
        n_s5[b].old := s6[b].value;
      elsif s7[b].valid & s7[b].slot = s & s7[b].entry = s4[b].pay.entry then
        n_s5[b].old := s7[b].value;
      else
        n_s5[b].old := s4[b].data;
      end;
    else
      undefine n_s5[b];
      n_s5[b].valid := false;
    end;
  end;

  -- Read the bank: cycle 3, where a write on the same edge leaves the data undefined
  for b: Bank do
    if s3[b].valid then
      s := s3[b].pay.slot;
      n_s4[b].valid := true;
      n_s4[b].tag := s3[b].tag;
      n_s4[b].pay := s3[b].pay;
      n_s4[b].data := OTHER;
      if watched_cell(s, s3[b].pay.entry) then
        n_s4[b].data := macro;
      end;
      if (wb_valid[b] & wb_slot[b] = s & wb_entry[b] = s3[b].pay.entry)
         | (line_write[b] & line_write_slot[b] = s
            & line_write_entry[b] = s3[b].pay.entry) then
        n_s4[b].data := X;
      end;
      n_s4[b].tagword := resident[s];
      if tag_write[s] then
        n_s4[b].tagword := X_LINE;
      end;
    else
      undefine n_s4[b];
      n_s4[b].valid := false;
    end;
  end;

  -- Route to the banks: cycle 2
  for b: Bank do
    clear_lane(n_s3[b]);
  end;
  for j: Lane do
    if s2[j].valid then
      k := bank_of(s2[j].pay.slot);
      assert !n_s3[k].valid "two quads to one bank";
      n_s3[k] := s2[j];
    end;
  end;

  -- Dispatch below the limit: cycle 0
  for j: Lane do
    clear_lane(n_s1[j]);
  end;
  for j: 0..1 do
    if j < dispatch then
      t := tag_of(ptr_add(disp_ptr, j));
      n_s1[t % 2].valid := true;
      n_s1[t % 2].tag := t;
      n_s1[t % 2].pay := payload[t];
      undefine n_payload[t];
    end;
  end;
  n_disp_ptr := ptr_add(disp_ptr, dispatch);

  -- Claim up to two lines in tag order
  waiting := false;
  for j: 0..1 do
    p := ptr_add(claim_ptr, j);
    if !waiting & in_flight(p) & allocated[tag_of(p)] then
      t := tag_of(p);
      s := payload[t].slot;
      view := n_tracker[s];
      if view.valid & view.line = payload[t].line then
        n_tracker[s].claimant := true;
        n_tracker[s].youngest := t;
      elsif view.valid & view.claimant & unretired(view.youngest, t) & FAULT != 1 then
        waiting := true;
      elsif view.evict_wait then
        waiting := true;
      elsif n_op_count = OP_DEPTH | n_request_count = REQUEST_DEPTH then
        waiting := true;
      else
        assert op_of(s) = OP_DEPTH & !(exists m: 0..OP_DEPTH-1 do
                 m < n_op_count & n_ops[m].slot = s end)
          "second operation on one slot";
        n_ops[n_op_count].slot := s;
        n_ops[n_op_count].line := payload[t].line;
        n_ops[n_op_count].start := p;
        n_ops[n_op_count].replace := view.valid;
        n_ops[n_op_count].filled := false;
        n_ops[n_op_count].evict_done := !view.valid & FAULT != 4;
        n_ops[n_op_count].fill_done := false;
        n_op_count := n_op_count + 1;
        n_requests[n_request_count].slot := s;
        n_requests[n_request_count].line := payload[t].line;
        undefine n_requests[n_request_count].data;
        n_request_count := n_request_count + 1;
        n_tracker[s].valid := true;
        n_tracker[s].line := payload[t].line;
        n_tracker[s].claimant := true;
        n_tracker[s].youngest := t;
        n_tracker[s].evict_wait := view.valid;
      end;
      if !waiting then
        n_allocated[t] := false;
        n_claim_ptr := ptr_add(p, 1);
      end;
    else
      waiting := true;
    end;
  end;

  -- Remove a finished operation from the head
  if n_op_count > 0 & n_ops[0].fill_done then
    for m: 0..OP_DEPTH-2 do
      n_ops[m] := n_ops[m + 1];
    end;
    undefine n_ops[OP_DEPTH - 1];
    n_op_count := n_op_count - 1;
  end;

  -- Hand the next operation that replaces a line to the first free
  -- eviction buffer
  e := free_evict(n_evicts);
  if e < NUM_EVICT_BUFFERS then
    first := true;
    for m: 0..OP_DEPTH-1 do
      if first & m < n_op_count & n_ops[m].replace & !n_ops[m].evict_done
         & !(exists j: EvictIndex do
               n_evicts[j].phase != FREE & n_evicts[j].slot = n_ops[m].slot end) then
        first := false;
        n_evicts[e].phase := READING;
        n_evicts[e].slot := n_ops[m].slot;
        undefine n_evicts[e].line;
        undefine n_evicts[e].dirty;
        n_evicts[e].data := OTHER;
        n_evicts[e].next := 0;
        n_evicts[e].go := false;
      end;
    end;
  end;

  -- Give each read port whose bank input register stays empty to the
  -- lowest eviction buffer that reads the bank
  for b: Bank do
    reading[b] := false;
    for j: Lane do
      if s2[j].valid & bank_of(s2[j].pay.slot) = b then
        reading[b] := true;
      end;
    end;
  end;
  for j: EvictIndex do
    if n_evicts[j].phase = READING then
      k := bank_of(n_evicts[j].slot);
      n_evicts[j].go := !reading[k];
      reading[k] := true;
    end;
  end;

  -- Give each write port whose stage-5 register is empty to the lowest
  -- fill buffer that may write its next entry. An entry is free once the
  -- operation's eviction read is done, or once the buffer still reading
  -- the old line has read that entry in an earlier cycle.
  for j: FillIndex do
    if n_fills[j].held then
      i := OP_DEPTH;
      for m: 0..OP_DEPTH-1 do
        if m < n_op_count & n_ops[m].slot = n_fills[j].slot then
          i := m;
        end;
      end;
      entry_free := n_ops[i].evict_done
        | exists x: EvictIndex do
            n_evicts[x].phase = READING & n_evicts[x].slot = n_fills[j].slot
            & (n_evicts[x].next > n_fills[j].next | FAULT = 5)
          end;
      k := bank_of(n_fills[j].slot);
      n_fills[j].go := entry_free & !s5[k].valid & !port_taken[k];
      if entry_free & !s5[k].valid then
        port_taken[k] := true;
      end;
    end;
  end;

  -- Register the dispatch limit
  n_limit := n_claim_ptr;
  if FAULT != 2 then
    for m: 0..OP_DEPTH-1 do
      if m < n_op_count & !n_ops[m].fill_done
         & ptr_diff(n_ops[m].start, release_ptr) < ptr_diff(n_limit, release_ptr) then
        n_limit := n_ops[m].start;
      end;
    end;
  end;

  -- Forget a youngest claimant once its tag leaves. The tracker keeps the
  -- tag, and a stale tag that comes round again only makes a claim wait
  -- for older tags to retire.
  for x: Slot do
    if n_tracker[x].valid & n_tracker[x].claimant
       & (n_tracker[x].youngest + NUM_TAGS - tag_of(release_ptr)) % NUM_TAGS
         < ptr_diff(n_release_ptr, release_ptr) then
      n_tracker[x].claimant := false;
      undefine n_tracker[x].youngest;
    end;
  end;

  -- Clock edge
  allocated := n_allocated;
  payload := n_payload;
  claim_ptr := n_claim_ptr;
  disp_ptr := n_disp_ptr;
  release_ptr := n_release_ptr;
  limit := n_limit;
  tracker := n_tracker;
  ops := n_ops;
  op_count := n_op_count;
  requests := n_requests;
  request_count := n_request_count;
  fills := n_fills;
  evicts := n_evicts;
  s7 := s6;
  s6 := n_s6;
  s5 := n_s5;
  s4 := n_s4;
  s3 := n_s3;
  s2 := s1;
  s1 := n_s1;
  notice_2 := notice_1;
  notice_1 := notice;
  notice := n_notice;
  result := n_result;
  commit_ptr := n_commit_ptr;
  resident := n_resident;
  state := n_state;
  macro := n_macro;
  ref := n_ref;
  if release_ptr != 0 then
    renumber(release_ptr);
  end;
end;
end;

invariant "commit pointer within the tags in flight"
  ptr_diff(commit_ptr, release_ptr) <= NUM_TAGS;

invariant "dispatch pointer below the claim pointer"
  ptr_diff(disp_ptr, commit_ptr) <= ptr_diff(claim_ptr, commit_ptr)
  & ptr_diff(claim_ptr, release_ptr) <= NUM_TAGS;

-- A slot with no operation holds its tracker's line.
invariant "tracker and bank agree"
  forall s: Slot do
    (tracker[s].valid & op_of(s) = OP_DEPTH)
      -> (resident[s] = tracker[s].line & state[s] != INVALID)
  end;

-- The cache owns the watched line while it is dirty, a write-back to it is
-- on its way or an eviction buffer holds it dirty, and the L2 owns it
-- otherwise.
function cache_owns(): boolean;
begin
  return (resident[WATCH_SLOT] = WATCH_LINE & state[WATCH_SLOT] = DIRTY)
         | (s6[bank_of(WATCH_SLOT)].valid & s6[bank_of(WATCH_SLOT)].slot = WATCH_SLOT)
         | (exists j: EvictIndex do
              evicts[j].phase = SENDING & evicts[j].slot = WATCH_SLOT
              & evicts[j].line = WATCH_LINE
              & evicts[j].dirty
            end);
end;

invariant "ownership"
  cache_owns() | l2 = ref;

