// Line claims and hazard tracker

module zrop_claim
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // allocation port and the tagger's accepted allocations
  input  logic [1:0]                alloc_valid,
  input  logic                      alloc_ready,
  input  logic [2*LINE_W-1:0]       alloc_line,
  input  logic [1:0]                take,
  output logic                      queue_hold,

  // retirement
  input  logic [8:0]                commit_ptr,

  // tag macros of the banks
  output logic [NUM_BANKS-1:0]      tag_ren,
  output logic [NUM_BANKS*5-1:0]    tag_raddr,
  input  logic [NUM_BANKS*ENTRY_TAG_W-1:0] tag_rdata,
  output logic [NUM_BANKS-1:0]      tag_wen,
  output logic [NUM_BANKS*5-1:0]    tag_waddr,
  output logic [NUM_BANKS*ENTRY_TAG_W-1:0] tag_wdata,

  // line operations started, by lane
  output logic [1:0]                op_start,
  output logic [3:0]                op_bank,
  output logic [9:0]                op_set,
  output logic [2*LINE_W-1:0]       op_line,
  output logic [1:0]                op_replace,
  output logic [2*TAG_MAX_W-1:0]    op_old_tag,
  input  logic                      op_pop,
  input  logic                      request_pop,

  // slots whose eviction was acknowledged or found clean
  input  logic [1:0]                clear_valid,
  input  logic [13:0]               clear_slot,

  // flush, with the tag reads of its walk
  input  logic                      flush_stop,
  input  logic                      flush_read,
  input  logic [6:0]                flush_read_slot,
  output logic                      flush_tag_valid,
  output logic [TAG_MAX_W-1:0]      flush_tag,
  input  logic                      invalidate_all,
  output logic                      claims_retired,

  // dispatch limit and status
  output logic [8:0]                dispatch_limit,
  output logic                      claim_wait
);

  localparam int NB = NUM_BANKS;
  localparam int SLOTS = NB * 32;
  localparam int TW = tag_width(NUM_BANKS);
  localparam int DEPTH = 12;
  localparam int OPS = 32;
  localparam int REQUESTS = 8;

  // A slot's tag macro word holds its line tag and youngest claimant; its
  // valid and eviction-wait bits are flip-flops, because acknowledges,
  // flushes and resets change them outside the claims.
  typedef struct packed {
    logic [TW-1:0] tag;
    logic [8:0]    youngest;
  } word_t;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_wait;

  // slot of a line
  function automatic logic [6:0] slot_of(input logic [LINE_W-1:0] line);
    slot_of = {bank_of(line, NB), set_of(line, NB)};
  endfunction

  // line address registers at the allocation port
  logic [LINE_W-1:0] port_line [2];

  for (genvar k = 0; k < 2; k++) begin : gen_port
    always_ff @(posedge clk) begin
      if (alloc_valid[k] && alloc_ready)
        port_line[k] <= alloc_line[LINE_W*k +: LINE_W];
    end
  end

  // Claim queue, shifting toward entry 0. Each entry reads its slot's word
  // while it waits, and every claim decided ahead of it overrides that word.
  logic [LINE_W-1:0] entry_line [DEPTH];
  logic [6:0]        entry_slot [DEPTH];
  logic [DEPTH-1:0]  entry_read;
  logic [DEPTH-1:0]  entry_known;
  logic [TW-1:0]     entry_tag [DEPTH];
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_wait;
  logic [DEPTH-1:0]  entry_match;
  logic [8:0]        entry_dist [DEPTH];
  logic [3:0]        count;
  logic [8:0]        claim_ptr;
  logic [1:0]        push_count;
  logic [1:0]        consume;

  assign push_count = {1'b0, take[0]} + {1'b0, take[1]};

  // Hold allocation while the queue could overflow. Two allocations may
  // already be accepted on the coming edge and two more on the edge after.
  assign queue_hold = ({1'b0, count} + {3'd0, push_count}) > 5'(DEPTH - 4);

  // Decide the two oldest claims in tag order. A pair in two sets of one
  // bank goes over two cycles, since each tag macro takes one write a cycle.
  logic [8:0]  tag0;
  logic [8:0]  tag1;
  logic [5:0]  op_count;
  logic [3:0]  request_count;
  logic        hit [2];
  logic        busy [2];
  logic        go [2];
  logic        start [2];
  logic        valid_now [2];
  logic        wait_now [2];
  logic [TW-1:0] tag_now [2];
  word_t       written [2];
  logic        same01;
  logic        room0;
  logic        room1;

  assign tag0 = claim_ptr;
  assign tag1 = claim_ptr + 9'd1;
  assign same01 = entry_slot[0] == entry_slot[1];
  assign room0 = (op_count != 6'(OPS)) & (request_count != 4'(REQUESTS));
  assign room1 = (op_count < 6'(OPS - 1)) & (request_count < 4'(REQUESTS - 1));

  // Register the commit pointer here, off the claim decision's path
  logic [8:0] commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_q <= 9'd0;
    else
      commit_q <= commit_ptr;
  end

  // Each queued claim keeps whether its slot's word names its own line and
  // how many claims back the slot's youngest claimant is, counted modulo
  // 512. A claimant is unretired while that distance lies between one and
  // the number of claimed tags since the commit pointer; at most 256 are in
  // flight, so one from 512 claims back can be taken for a recent one and
  // only make a claim wait.
  logic [8:0] window0;
  logic [8:0] window1;
  logic       match_now [2];
  logic [8:0] dist_now [2];
  logic       same_line01;

  assign window0 = claim_ptr - commit_q;
  assign window1 = window0 + 9'd1;
  assign same_line01 = TW'(tag_of(entry_line[0], NB)) == TW'(tag_of(entry_line[1], NB));

  always_comb begin
    valid_now[0] = entry_valid[0];
    wait_now[0] = entry_wait[0];
    tag_now[0] = entry_tag[0];
    match_now[0] = entry_match[0];
    dist_now[0] = entry_dist[0];
    hit[0] = valid_now[0] & match_now[0];
    busy[0] = valid_now[0] & (dist_now[0] != 9'd0) & (dist_now[0] <= window0);
    go[0] = (count != 4'd0) & entry_known[0] & ~flush_stop &
            (hit[0] | (~busy[0] & ~wait_now[0] & room0));
    start[0] = go[0] & ~hit[0];

    written[0].tag = TW'(tag_of(entry_line[0], NB));
    written[0].youngest = tag0;

    // the second claim sees the first one's update of a shared slot
    if (go[0] && same01) begin
      valid_now[1] = 1'b1;
      wait_now[1] = start[0] ? valid_now[0] : wait_now[0];
      tag_now[1] = written[0].tag;
      match_now[1] = same_line01;
      dist_now[1] = 9'd1;
    end else begin
      valid_now[1] = entry_valid[1];
      wait_now[1] = entry_wait[1];
      tag_now[1] = entry_tag[1];
      match_now[1] = entry_match[1];
      dist_now[1] = entry_dist[1];
    end
    hit[1] = valid_now[1] & match_now[1];
    busy[1] = valid_now[1] & (dist_now[1] != 9'd0) & (dist_now[1] <= window1);
    go[1] = go[0] & (count >= 4'd2) & entry_known[1] & (same01 | (entry_slot[1][6:5] != entry_slot[0][6:5])) &
            (hit[1] | (~busy[1] & ~wait_now[1] & (start[0] ? room1 : room0)));
    start[1] = go[1] & ~hit[1];

    written[1].tag = TW'(tag_of(entry_line[1], NB));
    written[1].youngest = tag1;
  end

  assign consume = {1'b0, go[0]} + {1'b0, go[1]};
  assign claim_wait = (count != 4'd0) & entry_known[0] & ~go[0];

  // The gates below open whenever the oldest claim may be decided. Every
  // start and every shift needs it, and the busy check behind go is too
  // deep for a gate enable.
  logic claim_ready;

  assign claim_ready = (count != 4'd0) & entry_known[0] & ~flush_stop;

  // write the decided words into the tag macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wen <= '0;
    end else begin
      for (int b = 0; b < NB; b++)
        tag_wen[b] <= (go[0] && entry_slot[0][6:5] == 2'(b)) || (go[1] && entry_slot[1][6:5] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      if (go[1] && entry_slot[1][6:5] == 2'(b)) begin
        tag_waddr[5*b +: 5] <= entry_slot[1][4:0];
        tag_wdata[ENTRY_TAG_W*b +: ENTRY_TAG_W] <= ENTRY_TAG_W'(written[1]);
      end else begin
        tag_waddr[5*b +: 5] <= entry_slot[0][4:0];
        tag_wdata[ENTRY_TAG_W*b +: ENTRY_TAG_W] <= ENTRY_TAG_W'(written[0]);
      end
    end
  end

  // gate the valid and eviction-wait bits
  logic slot_valid_load;
  logic slot_valid_clk;
  logic slot_wait_load;
  logic slot_wait_clk;

  assign slot_valid_load = claim_ready | invalidate_all | ~rst_n;
  assign slot_wait_load = slot_valid_load | (|clear_valid);

  zrop_clock_gate u_cg_slot_valid (
    .clk         (clk),
    .enable      (slot_valid_load),
    .test_enable (test_en),
    .gated_clk   (slot_valid_clk)
  );

  zrop_clock_gate u_cg_slot_wait (
    .clk         (clk),
    .enable      (slot_wait_load),
    .test_enable (test_en),
    .gated_clk   (slot_wait_clk)
  );

  // update the valid and eviction-wait bits
  always_ff @(posedge slot_valid_clk) begin
    if (!rst_n || invalidate_all) begin
      slot_valid <= '0;
    end else begin
      if (start[0])
        slot_valid[entry_slot[0]] <= 1'b1;
      if (start[1])
        slot_valid[entry_slot[1]] <= 1'b1;
    end
  end

  always_ff @(posedge slot_wait_clk) begin
    if (!rst_n || invalidate_all) begin
      slot_wait <= '0;
    end else begin
      if (start[0])
        slot_wait[entry_slot[0]] <= valid_now[0];
      if (start[1])
        slot_wait[entry_slot[1]] <= valid_now[1];
      for (int c = 0; c < 2; c++) begin
        if (clear_valid[c])
          slot_wait[clear_slot[7*c +: 7]] <= 1'b0;
      end
    end
  end

  // A flush reads the tags of its walk while claims are stopped, ahead of
  // the entries' reads
  logic [NB-1:0] flush_bank;

  always_comb begin
    for (int b = 0; b < NB; b++)
      flush_bank[b] = flush_read && flush_read_slot[6:5] == 2'(b);
  end

  // Read each entry's word, one read a bank a cycle, oldest entry first.
  // A claim arriving from the port reads in its first cycle if its bank's
  // port is free.
  logic [NB-1:0] queue_issue;
  logic [3:0]    read_index [NB];
  logic [6:0]    push_slot [2];
  logic [1:0]    push_issue;
  logic [NB-1:0] read_issue;
  logic [8:0]    read_tag [NB];
  logic [4:0]    read_set [NB];

  assign push_slot[0] = slot_of(port_line[0]);
  assign push_slot[1] = slot_of(port_line[1]);

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      queue_issue[b] = 1'b0;
      read_index[b] = 4'd0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (4'(i) < count && !entry_read[i] && !entry_known[i] && entry_slot[i][6:5] == 2'(b) && !flush_bank[b]) begin
          queue_issue[b] = 1'b1;
          read_index[b] = 4'(i);
        end
      end
    end
    push_issue[0] = take[0] && !queue_issue[push_slot[0][6:5]] && !flush_bank[push_slot[0][6:5]];
    push_issue[1] = take[1] && !queue_issue[push_slot[1][6:5]] && !flush_bank[push_slot[1][6:5]] &&
                    !(push_issue[0] && push_slot[0][6:5] == push_slot[1][6:5]);
    for (int b = 0; b < NB; b++) begin
      read_issue[b] = queue_issue[b];
      read_tag[b] = claim_ptr + {5'd0, read_index[b]};
      read_set[b] = entry_slot[read_index[b]][4:0];
      for (int k = 0; k < 2; k++) begin
        if (push_issue[k] && push_slot[k][6:5] == 2'(b)) begin
          read_issue[b] = 1'b1;
          read_tag[b] = claim_ptr + {5'd0, count} + 9'(k);
          read_set[b] = push_slot[k][4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_ren <= '0;
    else
      tag_ren <= read_issue | flush_bank;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++)
      tag_raddr[5*b +: 5] <= flush_bank[b] ? flush_read_slot[4:0] : read_set[b];
  end

  logic [1:0] flush_pipe;
  logic [1:0] flush_pipe_bank [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pipe <= 2'b00;
    end else begin
      flush_pipe <= {flush_pipe[0], flush_read};
    end
  end

  always_ff @(posedge clk) begin
    flush_pipe_bank[0] <= flush_read_slot[6:5];
    flush_pipe_bank[1] <= flush_pipe_bank[0];
  end

  always_comb begin
    word_t word;
    word = word_t'(tag_rdata[ENTRY_TAG_W*0 +: ENTRY_TAG_W]);
    for (int b = 1; b < NB; b++) begin
      if (flush_pipe_bank[1] == 2'(b))
        word = word_t'(tag_rdata[ENTRY_TAG_W*b +: ENTRY_TAG_W]);
    end
    flush_tag = TAG_MAX_W'(word.tag);
    flush_tag_valid = flush_pipe[1];
  end

  // The word arrives two cycles after the issue. Find its entry by tag,
  // since the queue shifts meanwhile.
  logic [NB-1:0] arrive_pipe [2];
  logic [8:0]    arrive_tag [2][NB];
  logic [NB-1:0] arrive;
  logic [3:0]    arrive_index [NB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_pipe[0] <= '0;
      arrive_pipe[1] <= '0;
    end else begin
      arrive_pipe[0] <= read_issue;
      arrive_pipe[1] <= arrive_pipe[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      arrive_tag[0][b] <= read_tag[b];
      arrive_tag[1][b] <= arrive_tag[0][b];
    end
  end

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      arrive[b] = arrive_pipe[1][b];
      arrive_index[b] = 4'(arrive_tag[1][b] - claim_ptr);
    end
  end

  // Keep each queued claim's copy of its slot's valid and eviction-wait
  // bits current, so that the decision reads no slot array
  function automatic logic [1:0] snoop(input logic [6:0] slot, input logic valid, input logic waiting);
    logic v;
    logic w;
    v = valid;
    w = waiting;
    for (int k = 0; k < 2; k++) begin
      if (go[k] && slot == entry_slot[k]) begin
        v = 1'b1;
        w = start[k] ? valid_now[k] : wait_now[k];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (clear_valid[c] && slot == clear_slot[7*c +: 7])
        w = 1'b0;
    end
    if (invalidate_all) begin
      v = 1'b0;
      w = 1'b0;
    end
    snoop = {v, w};
  endfunction

  // next state of each entry before the shift
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] wait_next;
  logic [DEPTH-1:0] read_next;
  logic [DEPTH-1:0] known_next;
  logic [TW-1:0]    tag_next [DEPTH];
  logic [DEPTH-1:0] match_next;
  logic [8:0]       dist_next [DEPTH];

  always_comb begin
    word_t arrived;
    arrived = '0;
    for (int i = 0; i < DEPTH; i++) begin
      {valid_next[i], wait_next[i]} = snoop(entry_slot[i], entry_valid[i], entry_wait[i]);
      read_next[i] = entry_read[i];
      known_next[i] = entry_known[i];
      tag_next[i] = entry_tag[i];
      match_next[i] = entry_match[i];
      dist_next[i] = entry_dist[i];
      for (int b = 0; b < NB; b++) begin
        if (queue_issue[b] && read_index[b] == 4'(i))
          read_next[i] = 1'b1;

        if (arrive[b] && !entry_known[i] && arrive_index[b] == 4'(i)) begin
          known_next[i] = 1'b1;
          arrived = word_t'(tag_rdata[ENTRY_TAG_W*b +: ENTRY_TAG_W]);
          tag_next[i] = arrived.tag;
          match_next[i] = arrived.tag == TW'(tag_of(entry_line[i], NB));
          dist_next[i] = claim_ptr + 9'(i) - arrived.youngest;
        end
      end

      // Words decided now override what the macro gave or will give, and
      // a read still on its way is then ignored
      if (go[0] && entry_slot[i] == entry_slot[0]) begin
        known_next[i] = 1'b1;
        tag_next[i] = written[0].tag;
        match_next[i] = TW'(tag_of(entry_line[i], NB)) == written[0].tag;
        dist_next[i] = 9'(i);
      end
      if (go[1] && entry_slot[i] == entry_slot[1]) begin
        known_next[i] = 1'b1;
        tag_next[i] = written[1].tag;
        match_next[i] = TW'(tag_of(entry_line[i], NB)) == written[1].tag;
        dist_next[i] = 9'(i) - 9'd1;
      end
    end
  end

  // state of the claims arriving from the port, overridden like the rest
  logic  push_known [2];
  logic [TW-1:0] push_tag [2];
  logic  push_match [2];
  logic [8:0] push_dist [2];
  logic  push_valid [2];
  logic  push_wait [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      {push_valid[k], push_wait[k]} = snoop(push_slot[k], slot_valid[push_slot[k]], slot_wait[push_slot[k]]);
      push_known[k] = 1'b0;
      push_tag[k] = written[0].tag;
      push_match[k] = TW'(tag_of(port_line[k], NB)) == written[0].tag;
      push_dist[k] = 9'(count) + 9'(k);
      if (go[0] && push_slot[k] == entry_slot[0])
        push_known[k] = 1'b1;
      if (go[1] && push_slot[k] == entry_slot[1]) begin
        push_known[k] = 1'b1;
        push_tag[k] = written[1].tag;
        push_match[k] = TW'(tag_of(port_line[k], NB)) == written[1].tag;
        push_dist[k] = 9'(count) + 9'(k) - 9'd1;
      end
    end
  end

  // shift out the decided claims and append the accepted allocations
  logic [3:0] left;
  logic [3:0] second;

  assign left = count - {2'd0, consume};
  assign second = left + {3'd0, take[0]};

  // Gate the queue as a whole, because a shift moves every entry. The
  // words also change when a tag read arrives, the copied bits when a
  // slot is cleared or invalidated.
  logic queue_load;
  logic queue_clk;
  logic word_load;
  logic word_clk;
  logic bits_load;
  logic bits_clk;

  assign queue_load = claim_ready | (|take);
  assign word_load = queue_load | (|arrive_pipe[1]);
  assign bits_load = queue_load | (|clear_valid) | invalidate_all;

  zrop_clock_gate u_cg_queue (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (test_en),
    .gated_clk   (queue_clk)
  );

  zrop_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_en),
    .gated_clk   (word_clk)
  );

  zrop_clock_gate u_cg_bits (
    .clk         (clk),
    .enable      (bits_load),
    .test_enable (test_en),
    .gated_clk   (bits_clk)
  );

  // shift the lines and slots
  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + 32'(consume) < DEPTH) begin
        entry_line[i] <= entry_line[i + 32'(consume)];
        entry_slot[i] <= entry_slot[i + 32'(consume)];
      end
    end
    if (take[0]) begin
      entry_line[left] <= port_line[0];
      entry_slot[left] <= push_slot[0];
    end
    if (take[1]) begin
      entry_line[second] <= port_line[1];
      entry_slot[second] <= push_slot[1];
    end
  end

  // shift the words read or decided
  always_ff @(posedge word_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + 32'(consume) < DEPTH) begin
        entry_tag[i] <= tag_next[i + 32'(consume)];
        entry_match[i] <= match_next[i + 32'(consume)];
        entry_dist[i] <= dist_next[i + 32'(consume)];
      end
    end
    if (take[0]) begin
      entry_tag[left] <= push_tag[0];
      entry_match[left] <= push_match[0];
      entry_dist[left] <= push_dist[0];
    end
    if (take[1]) begin
      entry_tag[second] <= push_tag[1];
      entry_match[second] <= push_match[1];
      entry_dist[second] <= push_dist[1];
    end
  end

  // shift the copied slot bits
  always_ff @(posedge bits_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + 32'(consume) < DEPTH) begin
        entry_valid[i] <= valid_next[i + 32'(consume)];
        entry_wait[i] <= wait_next[i + 32'(consume)];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (take[k]) begin
        entry_valid[k == 0 ? left : second] <= push_valid[k];
        entry_wait[k == 0 ? left : second] <= push_wait[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_read <= '0;
      entry_known <= '0;
      count <= 4'd0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (4'(i) + {2'd0, consume} < count) begin
          entry_read[i] <= read_next[i + 32'(consume)];
          entry_known[i] <= known_next[i + 32'(consume)];
        end else if (take[0] && 4'(i) == left) begin
          entry_read[i] <= push_issue[0];
          entry_known[i] <= push_known[0];
        end else if (take[1] && 4'(i) == second) begin
          entry_read[i] <= push_issue[1];
          entry_known[i] <= push_known[1];
        end else begin
          entry_read[i] <= 1'b0;
          entry_known[i] <= 1'b0;
        end
      end
      count <= left + {2'd0, push_count};
    end
  end

  // advance the claim pointer
  always_ff @(posedge clk) begin
    if (!rst_n)
      claim_ptr <= 9'd0;
    else
      claim_ptr <= claim_ptr + {7'd0, consume};
  end

  assign claims_retired = commit_q == claim_ptr;

  // start tags of the outstanding line operations, oldest first
  logic [8:0] start_tag [OPS];
  logic [4:0] start_head;
  logic [4:0] start_tail;
  logic [1:0] start_count;

  assign start_count = {1'b0, start[0]} + {1'b0, start[1]};

  // gate the start tags
  logic start_tag_load;
  logic start_tag_clk;

  assign start_tag_load = claim_ready;

  zrop_clock_gate u_cg_start_tag (
    .clk         (clk),
    .enable      (start_tag_load),
    .test_enable (test_en),
    .gated_clk   (start_tag_clk)
  );

  always_ff @(posedge start_tag_clk) begin
    if (start[0])
      start_tag[start_tail] <= tag0;
    if (start[1])
      start_tag[5'(start_tail + {4'd0, start[0]})] <= tag1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_head <= 5'd0;
      start_tail <= 5'd0;
      op_count <= 6'd0;
      request_count <= 4'd0;
    end else begin
      start_tail <= start_tail + {3'd0, start_count};
      start_head <= start_head + {4'd0, op_pop};
      op_count <= op_count + {4'd0, start_count} - {5'd0, op_pop};
      request_count <= request_count + {2'd0, start_count} - {3'd0, request_pop};
    end
  end

  // Dispatch up to the oldest incomplete operation's tag, else up to the
  // claim pointer. An operation counts from the edge that claims its tag,
  // and stops counting on the edge that removes it.
  logic [8:0] limit_next;

  logic [5:0] count_left;
  logic [4:0] head_left;

  assign count_left = op_count - {5'd0, op_pop};
  assign head_left = start_head + {4'd0, op_pop};

  always_comb begin
    if (count_left != 6'd0)
      limit_next = start_tag[head_left];
    else if (start[0])
      limit_next = tag0;
    else if (start[1])
      limit_next = tag1;
    else
      limit_next = claim_ptr + {7'd0, consume};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_limit <= 9'd0;
    else
      dispatch_limit <= limit_next;
  end

  // hand the started operations to the L2 interface
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_start <= 2'b00;
    else
      op_start <= {start[1], start[0]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      op_bank[2*k +: 2] <= entry_slot[k][6:5];
      op_set[5*k +: 5] <= entry_slot[k][4:0];
      op_line[LINE_W*k +: LINE_W] <= entry_line[k];
      op_replace[k] <= valid_now[k];
      op_old_tag[TAG_MAX_W*k +: TAG_MAX_W] <= TAG_MAX_W'(tag_now[k]);
    end
  end

endmodule
