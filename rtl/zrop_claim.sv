// Line claims and hazard tracker

module zrop_claim
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // allocation port and the tagger's accepted allocations
  input  logic [1:0]             alloc_valid,
  input  logic                   alloc_ready,
  input  logic [2*LINE_W-1:0]    alloc_line,
  input  logic [1:0]             take,
  output logic                   queue_hold,

  // retirement
  input  logic [8:0]             commit_ptr,

  // line operations started, by lane
  output logic [1:0]             op_start,
  output logic [3:0]             op_bank,
  output logic [9:0]             op_set,
  output logic [2*LINE_W-1:0]    op_line,
  output logic [1:0]             op_replace,
  input  logic                   op_pop,

  // slots whose eviction was acknowledged or found clean
  input  logic [1:0]             clear_valid,
  input  logic [13:0]            clear_slot,

  // flush
  input  logic                   flush_stop,
  input  logic                   invalidate_all,
  output logic                   claims_retired,

  // dispatch limit and status
  output logic [8:0]             dispatch_limit,
  output logic                   claim_wait
);

  localparam int NB = NUM_BANKS;
  localparam int SLOTS = NB * 32;
  localparam int TW = tag_width(NUM_BANKS);
  localparam int QUEUE_DEPTH = 8;
  localparam int OPS = 32;

  typedef struct packed {
    logic          valid;
    logic [TW-1:0] tag;
    logic [7:0]    youngest;
    logic          evict_wait;
  } entry_t;

  // tracker
  entry_t tracker [SLOTS];

  // line address registers at the allocation port
  logic [LINE_W-1:0] port_line [2];

  for (genvar k = 0; k < 2; k++) begin : gen_port
    always_ff @(posedge clk) begin
      if (alloc_valid[k] && alloc_ready)
        port_line[k] <= alloc_line[LINE_W*k +: LINE_W];
    end
  end

  // claim queue, shifting toward entry 0
  logic [LINE_W-1:0] queue_line [QUEUE_DEPTH];
  logic [3:0]        queue_count;
  logic [1:0]        push_count;
  logic [1:0]        consume;

  assign push_count = {1'b0, take[0]} + {1'b0, take[1]};

  // Hold allocation while the queue could overflow. Two allocations may
  // already be accepted on the coming edge and two more on the edge after.
  assign queue_hold = ({1'b0, queue_count} + {3'd0, push_count}) > 5'd4;

  // claim stage registers
  logic              d_valid [2];
  logic [LINE_W-1:0] d_line [2];
  entry_t            d_entry [2];
  logic [8:0]        claim_ptr;

  // queue head as the next two claims
  logic [LINE_W-1:0] head_line [2];

  assign head_line[0] = queue_line[0];
  assign head_line[1] = queue_line[1];

  // slot of a line
  function automatic logic [6:0] slot_of(input logic [LINE_W-1:0] line);
    slot_of = {bank_of(line, NB), set_of(line, NB)};
  endfunction

  // decide the two claims in tag order
  logic [8:0]    tag0;
  logic [8:0]    tag1;
  logic [5:0]    op_count;
  logic          hit [2];
  logic          busy [2];
  logic          go [2];
  logic          start [2];
  entry_t        seen1;
  entry_t        written [2];
  logic          same01;
  logic [6:0]    d_slot [2];
  logic [5:0]    op_room;

  assign tag0 = claim_ptr;
  assign tag1 = claim_ptr + 9'd1;
  assign d_slot[0] = slot_of(d_line[0]);
  assign d_slot[1] = slot_of(d_line[1]);
  assign same01 = d_slot[0] == d_slot[1];
  assign op_room = 6'(OPS) - op_count;

  // A claimant is unretired while its tag lies between the commit pointer
  // and the claim.
  function automatic logic unretired(input logic [7:0] youngest, input logic [8:0] tag, input logic [8:0] commit);
    logic [7:0] age;
    age = youngest - commit[7:0];
    unretired = {1'b0, age} < (tag - commit);
  endfunction

  logic [8:0] commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_q <= 9'd0;
    else
      commit_q <= commit_ptr;
  end

  always_comb begin
    hit[0] = d_entry[0].valid & (d_entry[0].tag == TW'(tag_of(d_line[0], NB)));
    busy[0] = d_entry[0].valid & unretired(d_entry[0].youngest, tag0, commit_q);
    go[0] = d_valid[0] & ~flush_stop & (hit[0] | (~busy[0] & ~d_entry[0].evict_wait & (op_room != 6'd0)));
    start[0] = go[0] & ~hit[0];

    written[0].valid = 1'b1;
    written[0].tag = TW'(tag_of(d_line[0], NB));
    written[0].youngest = tag0[7:0];
    written[0].evict_wait = hit[0] ? d_entry[0].evict_wait : d_entry[0].valid;

    seen1 = (go[0] && same01) ? written[0] : d_entry[1];
    hit[1] = seen1.valid & (seen1.tag == TW'(tag_of(d_line[1], NB)));
    busy[1] = seen1.valid & unretired(seen1.youngest, tag1, commit_q);
    go[1] = go[0] & d_valid[1] & (hit[1] | (~busy[1] & ~seen1.evict_wait & (op_room > {5'd0, start[0]})));
    start[1] = go[1] & ~hit[1];

    written[1].valid = 1'b1;
    written[1].tag = TW'(tag_of(d_line[1], NB));
    written[1].youngest = tag1[7:0];
    written[1].evict_wait = hit[1] ? seen1.evict_wait : seen1.valid;
  end

  assign consume = {1'b0, go[0]} + {1'b0, go[1]};
  assign claim_wait = d_valid[0] & ~go[0];

  // Read a slot for the stage registers as it will be after this cycle's
  // claims and clears.
  function automatic entry_t next_entry(input logic [6:0] slot, input entry_t stored);
    entry_t value;
    value = stored;
    if (go[0] && slot == d_slot[0])
      value = written[0];
    if (go[1] && slot == d_slot[1])
      value = written[1];
    for (int c = 0; c < 2; c++) begin
      if (clear_valid[c] && slot == clear_slot[7*c +: 7])
        value.evict_wait = 1'b0;
    end
    if (invalidate_all) begin
      value.valid = 1'b0;
      value.evict_wait = 1'b0;
    end
    return value;
  endfunction

  entry_t head_entry [2];
  entry_t keep_entry [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_entry[k] = next_entry(slot_of(head_line[k]), tracker[slot_of(head_line[k])]);
      keep_entry[k] = next_entry(d_slot[k], d_entry[k]);
    end
  end

  // number of queue entries moved into the stage
  logic [1:0] d_count;
  logic [1:0] d_left;
  logic [1:0] move_count;
  logic [1:0] head_count;

  assign d_count = {1'b0, d_valid[0]} + {1'b0, d_valid[1]};
  assign d_left = d_count - consume;
  assign head_count = (queue_count >= 4'd2) ? 2'd2 : queue_count[1:0];
  assign move_count = ((2'd2 - d_left) < head_count) ? (2'd2 - d_left) : head_count;

  // load the stage from what is left in it and the queue head
  logic [1:0] d_count_next;

  assign d_count_next = d_left + move_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid[0] <= 1'b0;
      d_valid[1] <= 1'b0;
    end else begin
      d_valid[0] <= d_count_next != 2'd0;
      d_valid[1] <= d_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (d_left == 2'd2) begin
      d_line[0] <= d_line[0];
      d_line[1] <= d_line[1];
      d_entry[0] <= keep_entry[0];
      d_entry[1] <= keep_entry[1];
    end else if (d_left == 2'd1) begin
      // the one left is in entry 1 if entry 0 was consumed
      if (consume == 2'd1) begin
        d_line[0] <= d_line[1];
        d_entry[0] <= keep_entry[1];
      end else begin
        d_entry[0] <= keep_entry[0];
      end
      d_line[1] <= head_line[0];
      d_entry[1] <= head_entry[0];
    end else begin
      d_line[0] <= head_line[0];
      d_entry[0] <= head_entry[0];
      d_line[1] <= head_line[1];
      d_entry[1] <= head_entry[1];
    end
  end

  // shift the queue and append the accepted allocations
  logic [LINE_W-1:0] queue_next [QUEUE_DEPTH];
  logic [3:0]        queue_left;

  assign queue_left = queue_count - {2'd0, move_count};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (move_count == 2'd2)
        queue_next[i] = (i + 2 < QUEUE_DEPTH) ? queue_line[i + 2] : queue_line[i];
      else if (move_count == 2'd1)
        queue_next[i] = (i + 1 < QUEUE_DEPTH) ? queue_line[i + 1] : queue_line[i];
      else
        queue_next[i] = queue_line[i];
    end
    if (take[0]) begin
      queue_next[queue_left[2:0]] = port_line[0];
      if (take[1])
        queue_next[3'(queue_left[2:0] + 3'd1)] = port_line[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_line[i] <= queue_next[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 4'd0;
    else
      queue_count <= queue_left + {2'd0, push_count};
  end

  // write the tracker
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!rst_n || invalidate_all) begin
        tracker[s].valid <= 1'b0;
        tracker[s].evict_wait <= 1'b0;
      end else begin
        if (go[1] && d_slot[1] == 7'(s)) begin
          tracker[s].valid <= 1'b1;
          tracker[s].evict_wait <= written[1].evict_wait;
        end else if (go[0] && d_slot[0] == 7'(s)) begin
          tracker[s].valid <= 1'b1;
          tracker[s].evict_wait <= written[0].evict_wait;
        end
        if ((clear_valid[0] && clear_slot[6:0] == 7'(s)) || (clear_valid[1] && clear_slot[13:7] == 7'(s)))
          tracker[s].evict_wait <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (go[1] && d_slot[1] == 7'(s)) begin
        tracker[s].tag <= written[1].tag;
        tracker[s].youngest <= written[1].youngest;
      end else if (go[0] && d_slot[0] == 7'(s)) begin
        tracker[s].tag <= written[0].tag;
        tracker[s].youngest <= written[0].youngest;
      end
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

  always_ff @(posedge clk) begin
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
    end else begin
      start_tail <= start_tail + {3'd0, start_count};
      start_head <= start_head + {4'd0, op_pop};
      op_count <= op_count + {4'd0, start_count} - {5'd0, op_pop};
    end
  end

  // Dispatch up to the oldest incomplete operation's tag, else up to the
  // claim pointer. An operation is counted from the edge that claims its tag.
  logic [8:0] limit_next;

  always_comb begin
    if (op_count != 6'd0)
      limit_next = start_tag[start_head];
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
      op_bank[2*k +: 2] <= d_slot[k][6:5];
      op_set[5*k +: 5] <= d_slot[k][4:0];
      op_line[LINE_W*k +: LINE_W] <= d_line[k];
      op_replace[k] <= (k == 0) ? d_entry[0].valid : seen1.valid;
    end
  end

endmodule
