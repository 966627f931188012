-- zrop dispatch, bank pipeline and commit

-- One set a bank with two lines of two entries, four tags, and the fastest
-- line operation (one cycle to evict, one to fill). Flush, color_ready and
-- the test state are left out.
const
  NUM_BANKS: 2;
  NUM_TAGS: 4;
  NUM_LINES: 2;
  NUM_ENTRIES: 2;

  -- cycles from the first cycle of dispatch_hold to the first macro access
  DRAIN: 8;

  NO_LINE: NUM_LINES;
  X_LINE: NUM_LINES + 1;

  -- Control never looks at data, so only one cell's data is followed.
  WATCH_BANK: 0;
  WATCH_LINE: 0;
  WATCH_ENTRY: 0;

  -- data words: the watched cell's 0 or 1, undefined, or another cell's data
  X: 2;
  OTHER: 3;

type
  Bank: 0..NUM_BANKS-1;
  Tag: 0..NUM_TAGS-1;
  Ptr: 0..2*NUM_TAGS-1;
  Lane: 0..1;
  Line: 0..NUM_LINES-1;
  TagWord: 0..NUM_LINES+1;
  Entry: 0..NUM_ENTRIES-1;
  Bit: 0..1;
  Word: 0..3;
  Hit: enum { MISS, HIT, UNKNOWN };
  LineState: enum { INVALID, VALID, DIRTY, FILLING, EVICTING };
  LinePhase: enum { LOP_IDLE, LOP_DRAIN, LOP_FILL, LOP_DONE };

  Payload: record
    bank: Bank;
    line: Line;
    entry: Entry;
  end;

  -- cycles 1 and 2
  LaneReg: record
    valid: boolean;
    tag: Tag;
    pay: Payload;
  end;

  -- cycle 3
  ReadReg: record
    valid: boolean;
    tag: Tag;
    line: Line;
    entry: Entry;
  end;

  -- cycle 4
  CheckReg: record
    valid: boolean;
    tag: Tag;
    line: Line;
    entry: Entry;
    data: Word;
    tagword: TagWord;
  end;

  -- cycle 5
  TestReg: record
    valid: boolean;
    tag: Tag;
    line: Line;
    entry: Entry;
    hit: Hit;
    old: Word;
    bypass: boolean;
  end;

  -- cycles 6 and 7
  ResultReg: record
    valid: boolean;
    commit: boolean;
    tag: Tag;
    entry: Entry;
    value: Word;
  end;

  PortReg: record
    valid: boolean;
    tag: Tag;
  end;

  Ports: array [Lane] of PortReg;

var
  -- ROB and tagger
  done: array [Tag] of boolean;
  payload: array [Tag] of Payload;
  disp_ptr: Ptr;
  release_ptr: Ptr;
  done_clear: Ports;

  -- pipeline
  s1: array [Lane] of LaneReg;
  s2: array [Lane] of LaneReg;
  s3: array [Bank] of ReadReg;
  s4: array [Bank] of CheckReg;
  s5: array [Bank] of TestReg;
  s6: array [Bank] of ResultReg;
  s7: array [Bank] of ResultReg;
  notice: Ports;
  result: Ports;

  -- banks
  resident: array [Bank] of TagWord;
  state: array [Bank] of LineState;
  macro: Word;

  -- commit unit and line operation
  commit_ptr: Ptr;
  hold: boolean;
  rewind: boolean;
  rewind_ptr: Ptr;
  lop_phase: LinePhase;
  lop_count: 0..DRAIN;
  lop_bank: Bank;
  lop_line: Line;

  -- checker
  ref: Bit;
  l2: Bit;
  disp_max: Ptr;
  retry: boolean;
  notice_ptr: Ptr;
  notice_1: Ports;
  notice_2: Ports;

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

-- Every tag is allocated again as soon as its result leaves.
function ptr_of(t: Tag): Ptr;
begin
  return ptr_add(release_ptr, (t + NUM_TAGS - tag_of(release_ptr)) % NUM_TAGS);
end;

function committed(t: Tag): boolean;
begin
  return ptr_diff(ptr_of(t), release_ptr) < ptr_diff(commit_ptr, release_ptr);
end;

function watched(b: Bank; n: Line; e: Entry): boolean;
begin
  return b = WATCH_BANK & n = WATCH_LINE & e = WATCH_ENTRY;
end;

function watched_entry(b: Bank; e: Entry): boolean;
begin
  return b = WATCH_BANK & e = WATCH_ENTRY;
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

function bank_empty(k: Bank): boolean;
begin
  return !s3[k].valid & !s4[k].valid & !s5[k].valid & !s6[k].valid & !s7[k].valid
         & !s1[0].valid & !s1[1].valid & !s2[0].valid & !s2[1].valid;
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

procedure renumber(r: Ptr);
var
  o_done: array [Tag] of boolean;
  o_payload: array [Tag] of Payload;
  o_lane: array [Lane] of LaneReg;
begin
  o_done := done;
  o_payload := payload;
  for t: Tag do
    done[shift_tag(t, r)] := o_done[t];
    payload[shift_tag(t, r)] := o_payload[t];
  end;

  o_lane := s1;
  for l: Lane do
    s1[(l + r) % 2] := o_lane[l];
    if o_lane[l].valid then
      s1[(l + r) % 2].tag := shift_tag(o_lane[l].tag, r);
    end;
  end;
  o_lane := s2;
  for l: Lane do
    s2[(l + r) % 2] := o_lane[l];
    if o_lane[l].valid then
      s2[(l + r) % 2].tag := shift_tag(o_lane[l].tag, r);
    end;
  end;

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
    if s6[b].valid & s6[b].commit then
      s6[b].tag := shift_tag(s6[b].tag, r);
    end;
    if s7[b].valid & s7[b].commit then
      s7[b].tag := shift_tag(s7[b].tag, r);
    end;
  end;

  shift_ports(done_clear, r);
  shift_ports(notice, r);
  shift_ports(notice_1, r);
  shift_ports(notice_2, r);
  shift_ports(result, r);

  disp_ptr := shift_ptr(disp_ptr, r);
  release_ptr := shift_ptr(release_ptr, r);
  commit_ptr := shift_ptr(commit_ptr, r);
  disp_max := shift_ptr(disp_max, r);
  notice_ptr := shift_ptr(notice_ptr, r);
  if rewind then
    rewind_ptr := shift_ptr(rewind_ptr, r);
  end;
end;

startstate "out of reset"
begin
  for t: Tag do
    done[t] := false;
    undefine payload[t];
  end;
  disp_ptr := 0;
  release_ptr := 0;
  clear_ports(done_clear);
  for l: Lane do
    undefine s1[l];
    s1[l].valid := false;
    undefine s2[l];
    s2[l].valid := false;
  end;
  for k: Bank do
    undefine s3[k];
    s3[k].valid := false;
    undefine s4[k];
    s4[k].valid := false;
    undefine s5[k];
    s5[k].valid := false;
    undefine s6[k];
    s6[k].valid := false;
    undefine s7[k];
    s7[k].valid := false;
    resident[k] := NO_LINE;
    state[k] := INVALID;
  end;
  macro := X;
  clear_ports(notice);
  clear_ports(result);
  commit_ptr := 0;
  hold := false;
  rewind := false;
  undefine rewind_ptr;
  lop_phase := LOP_IDLE;
  undefine lop_count;
  undefine lop_bank;
  undefine lop_line;
  ref := 0;
  l2 := 0;
  disp_max := 0;
  retry := false;
  notice_ptr := 0;
  clear_ports(notice_1);
  clear_ports(notice_2);
end;

-- Shader completions

-- Bank 1 follows no data and line 1 only the watched entry, so their other
-- entries add nothing.
function useful(b: Bank; n: Line; e: Entry): boolean;
begin
  return e = WATCH_ENTRY | (b = WATCH_BANK & n = WATCH_LINE);
end;

-- A completion matters only once dispatch looks at its tag, so it is decided
-- there. Every tag is taken to have been allocated long enough before.
ruleset i: 0..1; b: Bank; n: Line; e: Entry do
  rule "completion"
    useful(b, n, e) & !hold & !rewind
    & ptr_diff(ptr_add(disp_ptr, i), release_ptr) < NUM_TAGS
    & !done[tag_of(ptr_add(disp_ptr, i))]
    & ptr_diff(ptr_add(disp_ptr, i), release_ptr) >= ptr_diff(disp_max, release_ptr)
    & (i = 0 | done[tag_of(disp_ptr)])
  ==>
  var
    t: Tag;
  begin
    t := tag_of(ptr_add(disp_ptr, i));
    done[t] := true;
    payload[t].bank := b;
    payload[t].line := n;
    payload[t].entry := e;
  end;
end;

rule "clock"
  true
==>
var
  n_done: array [Tag] of boolean;
  n_payload: array [Tag] of Payload;
  n_disp_ptr: Ptr;
  n_release_ptr: Ptr;
  n_done_clear: Ports;
  n_s1: array [Lane] of LaneReg;
  n_s3: array [Bank] of ReadReg;
  n_s4: array [Bank] of CheckReg;
  n_s5: array [Bank] of TestReg;
  n_s6: array [Bank] of ResultReg;
  n_notice: Ports;
  n_result: Ports;
  n_resident: array [Bank] of TagWord;
  n_state: array [Bank] of LineState;
  n_macro: Word;
  n_commit_ptr: Ptr;
  n_hold: boolean;
  n_rewind: boolean;
  n_lop_phase: LinePhase;
  n_lop_count: 0..DRAIN;
  n_lop_bank: Bank;
  n_lop_line: Line;
  n_ref: Bit;

  wb_valid: array [Bank] of boolean;
  wb_entry: array [Bank] of Entry;
  lop_write: array [Bank] of boolean;
  old: Word;
  merged: Word;
  cp_bank: 0..NUM_BANKS;
  next_bank: 0..NUM_BANKS;
  held: 0..NUM_BANKS;
  commits: 0..2;
  count: 0..2;
  take: boolean;
  t: Tag;
  p: Ptr;
  l: Lane;
  k: Bank;
  first_bank: Bank;
begin
  n_done := done;
  n_payload := payload;
  n_disp_ptr := disp_ptr;
  n_resident := resident;
  n_state := state;
  n_macro := macro;
  n_hold := hold;
  n_rewind := false;
  n_lop_phase := lop_phase;
  if lop_phase != LOP_IDLE then
    n_lop_bank := lop_bank;
    n_lop_line := lop_line;
  end;
  if lop_phase = LOP_DRAIN then
    n_lop_count := lop_count;
  end;
  n_ref := ref;
  clear_ports(n_done_clear);
  clear_ports(n_notice);
  clear_ports(n_result);
  for b: Bank do
    wb_valid[b] := false;
    lop_write[b] := false;
  end;

  -- Check the notices at the port
  count := 0;
  for i: 0..1 do
    p := ptr_add(notice_ptr, i);
    if notice[p % 2].valid & notice[p % 2].tag = tag_of(p) & count = i then
      count := count + 1;
    end;
  end;
  assert (notice[0].valid ? 1 : 0) + (notice[1].valid ? 1 : 0) = count
    "notices out of tag order";
  notice_ptr := ptr_add(notice_ptr, count);

  -- Check the results at the port and release their tags
  assert ports_equal(result, notice_2) "result not 2 cycles after its notice";
  count := 0;
  for i: 0..1 do
    p := ptr_add(release_ptr, i);
    if result[p % 2].valid & result[p % 2].tag = tag_of(p) & count = i then
      count := count + 1;
      assert !done[tag_of(p)] "tag released with its done bit set";
    end;
  end;
  assert (result[0].valid ? 1 : 0) + (result[1].valid ? 1 : 0) = count
    "results out of tag order";
  n_release_ptr := ptr_add(release_ptr, count);

  -- Route results: cycle 7
  for b: Bank do
    if s7[b].valid & s7[b].commit then
      l := s7[b].tag % 2;
      assert !n_result[l].valid "two results on one lane";
      n_result[l].valid := true;
      n_result[l].tag := s7[b].tag;
    end;
  end;

  -- Write back: cycle 6
  for b: Bank do
    if s6[b].valid & s6[b].commit then
      assert state[b] = VALID | state[b] = DIRTY "write-back to a line under operation";
      wb_valid[b] := true;
      wb_entry[b] := s6[b].entry;
      if watched_entry(b, s6[b].entry) then
        n_macro := s6[b].value;
      end;
      n_state[b] := DIRTY;
    end;
  end;

  -- Clear the done bits committed in the last cycle
  for i: Lane do
    if done_clear[i].valid then
      n_done[done_clear[i].tag] := false;
    end;
  end;

  -- Run the line operation
  if lop_phase = LOP_DRAIN then
    if lop_count < DRAIN then
      n_lop_count := lop_count + 1;
    else
      k := lop_bank;
      assert hold "line operation without dispatch hold";
      assert bank_empty(k) "line operation meets the pipeline";
      assert !wb_valid[k] "line state written twice on one edge";
      if state[k] = DIRTY then
        if k = WATCH_BANK & resident[k] = WATCH_LINE then
          old := macro;
          if wb_valid[k] & wb_entry[k] = WATCH_ENTRY then
            old := X;
          end;
          assert old = ref "eviction reads stale data";
          l2 := ref;
        end;
        n_state[k] := EVICTING;
      else
        n_state[k] := FILLING;
      end;
      n_lop_phase := LOP_FILL;
      undefine n_lop_count;
    end;
  elsif lop_phase = LOP_FILL then
    k := lop_bank;
    assert state[k] = FILLING | state[k] = EVICTING "dirty line filled over";
    assert bank_empty(k) "line operation meets the pipeline";
    assert !wb_valid[k] "data written twice on one edge";
    if k = WATCH_BANK then
      if lop_line = WATCH_LINE then
        n_macro := l2;
      else
        n_macro := OTHER;
      end;
    end;
    lop_write[k] := true;
    n_resident[k] := lop_line;
    n_state[k] := VALID;
    n_lop_phase := LOP_DONE;
  elsif lop_phase = LOP_DONE then
    n_hold := false;
    retry := true;
    n_lop_phase := LOP_IDLE;
  end;

  -- Commit and test: cycle 5
  cp_bank := NUM_BANKS;
  next_bank := NUM_BANKS;
  for b: Bank do
    if s5[b].valid & s5[b].tag = tag_of(commit_ptr) then
      assert cp_bank = NUM_BANKS "two quads with the oldest tag";
      cp_bank := b;
    end;
    if s5[b].valid & s5[b].tag = tag_of(ptr_add(commit_ptr, 1)) then
      next_bank := b;
    end;
  end;
  commits := 0;
  held := NUM_BANKS;
  if cp_bank < NUM_BANKS then
    assert s5[cp_bank].hit != UNKNOWN "commit on an undefined tag read";
    assert s5[cp_bank].hit = HIT | !retry "held quad misses again";
    if s5[cp_bank].hit = HIT then
      commits := 1;
      if next_bank < NUM_BANKS then
        assert s5[next_bank].hit != UNKNOWN "commit on an undefined tag read";
        if s5[next_bank].hit = HIT then
          commits := 2;
        else
          held := next_bank;
        end;
      end;
    else
      held := cp_bank;
    end;
  end;

  for b: Bank do
    if s5[b].valid then
      old := s5[b].old;
      if s5[b].bypass then
        old := s6[b].value;
      end;
      merged := OTHER;
      if watched(b, s5[b].line, s5[b].entry) then
        merged := test(old);
      end;
      take := (b = cp_bank & commits >= 1) | (b = next_bank & commits = 2);
      if take then
        if watched(b, s5[b].line, s5[b].entry) then
          assert old = ref "committed quad saw a wrong value";
          n_ref := merged;
        end;
        l := s5[b].tag % 2;
        n_notice[l].valid := true;
        n_notice[l].tag := s5[b].tag;
        n_done_clear[l].valid := true;
        n_done_clear[l].tag := s5[b].tag;
        undefine n_payload[s5[b].tag];
      end;
      n_s6[b].valid := true;
      n_s6[b].commit := take;
      if take then
        n_s6[b].tag := s5[b].tag;
      else
        undefine n_s6[b].tag;
      end;
      n_s6[b].entry := s5[b].entry;
      n_s6[b].value := merged;
    else
      undefine n_s6[b];
      n_s6[b].valid := false;
    end;
  end;
  n_commit_ptr := ptr_add(commit_ptr, commits);
  if cp_bank < NUM_BANKS then
    retry := false;
  end;

  -- Hold and rewind at the oldest miss, which is commit_ptr + 1 when
  -- commit_ptr commits beside it
  if held < NUM_BANKS then
    assert !hold & lop_phase = LOP_IDLE "miss while a line operation runs";
    n_hold := true;
    n_rewind := true;
    n_lop_phase := LOP_DRAIN;
    n_lop_count := 0;
    n_lop_bank := held;
    n_lop_line := s5[held].line;
  end;

  -- Hit check and forwarding: cycle 4
  for b: Bank do
    if s4[b].valid then
      n_s5[b].valid := true;
      n_s5[b].tag := s4[b].tag;
      n_s5[b].line := s4[b].line;
      n_s5[b].entry := s4[b].entry;
      if s4[b].tagword = X_LINE then
        n_s5[b].hit := UNKNOWN;
      elsif (state[b] = VALID | state[b] = DIRTY) & s4[b].tagword = s4[b].line then
        n_s5[b].hit := HIT;
      else
        n_s5[b].hit := MISS;
      end;
      n_s5[b].bypass := false;
      if !watched(b, s4[b].line, s4[b].entry) then
        n_s5[b].old := OTHER;
      elsif s5[b].valid & s5[b].entry = s4[b].entry then
        n_s5[b].bypass := true;
        n_s5[b].old := X;
      elsif s6[b].valid & s6[b].entry = s4[b].entry then
        n_s5[b].old := s6[b].value;
      elsif s7[b].valid & s7[b].entry = s4[b].entry then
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
      n_s4[b].valid := true;
      n_s4[b].tag := s3[b].tag;
      n_s4[b].line := s3[b].line;
      n_s4[b].entry := s3[b].entry;
      n_s4[b].data := OTHER;
      if watched_entry(b, s3[b].entry) then
        n_s4[b].data := macro;
      end;
      if lop_write[b] | (wb_valid[b] & wb_entry[b] = s3[b].entry) then
        n_s4[b].data := X;
      end;
      n_s4[b].tagword := resident[b];
      if lop_write[b] then
        n_s4[b].tagword := X_LINE;
      end;
    else
      undefine n_s4[b];
      n_s4[b].valid := false;
    end;
  end;

  -- Route to the banks: cycle 2
  for b: Bank do
    undefine n_s3[b];
    n_s3[b].valid := false;
  end;
  for i: Lane do
    if s2[i].valid then
      k := s2[i].pay.bank;
      assert !n_s3[k].valid "two quads to one bank";
      n_s3[k].valid := true;
      n_s3[k].tag := s2[i].tag;
      n_s3[k].line := s2[i].pay.line;
      n_s3[k].entry := s2[i].pay.entry;
    end;
  end;

  -- Dispatch: cycle 0
  for i: Lane do
    undefine n_s1[i];
    n_s1[i].valid := false;
  end;
  if rewind then
    n_disp_ptr := rewind_ptr;
  elsif !hold then
    p := disp_ptr;
    if ptr_diff(p, release_ptr) < NUM_TAGS & done[tag_of(p)] then
      t := tag_of(p);
      first_bank := payload[t].bank;
      n_s1[t % 2].valid := true;
      n_s1[t % 2].tag := t;
      n_s1[t % 2].pay := payload[t];
      n_disp_ptr := ptr_add(p, 1);
      p := ptr_add(p, 1);
      if ptr_diff(p, release_ptr) < NUM_TAGS & done[tag_of(p)] then
        t := tag_of(p);
        if payload[t].bank != first_bank then
          n_s1[t % 2].valid := true;
          n_s1[t % 2].tag := t;
          n_s1[t % 2].pay := payload[t];
          n_disp_ptr := ptr_add(p, 1);
        end;
      end;
    end;
  end;

  -- Clock edge
  done := n_done;
  payload := n_payload;
  disp_ptr := n_disp_ptr;
  if ptr_diff(n_disp_ptr, release_ptr) > ptr_diff(disp_max, release_ptr) then
    disp_max := n_disp_ptr;
  end;
  release_ptr := n_release_ptr;
  done_clear := n_done_clear;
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
  resident := n_resident;
  state := n_state;
  macro := n_macro;
  commit_ptr := n_commit_ptr;
  hold := n_hold;
  rewind := n_rewind;
  if n_rewind then
    rewind_ptr := n_commit_ptr;
  else
    undefine rewind_ptr;
  end;
  lop_phase := n_lop_phase;
  if n_lop_phase = LOP_DRAIN then
    lop_count := n_lop_count;
  else
    undefine lop_count;
  end;
  if n_lop_phase = LOP_IDLE then
    undefine lop_bank;
    undefine lop_line;
  else
    lop_bank := n_lop_bank;
    lop_line := n_lop_line;
  end;
  ref := n_ref;
  if release_ptr != 0 then
    renumber(release_ptr);
  end;
end;

invariant "commit pointer within the tags in flight"
  ptr_diff(commit_ptr, release_ptr) <= NUM_TAGS;

invariant "dispatch pointer within the uncommitted tags"
  ptr_diff(disp_ptr, commit_ptr) <= NUM_TAGS - ptr_diff(commit_ptr, release_ptr);

-- The cache owns the watched line while it is dirty or a write-back to it is
-- on its way, and the L2 owns it otherwise.
function cache_owns(): boolean;
begin
  return resident[WATCH_BANK] = WATCH_LINE
         & (state[WATCH_BANK] = DIRTY | state[WATCH_BANK] = EVICTING
            | (s6[WATCH_BANK].valid & s6[WATCH_BANK].commit));
end;

invariant "ownership"
  cache_owns() | l2 = ref;

liveness "quads keep retiring"
  notice[0].valid | notice[1].valid;
