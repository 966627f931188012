// L2 interface and line operations

module zrop_l2if
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        reset_busy,

  // L2 fill request
  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [LINE_W-1:0]           l2_req_addr,

  // L2 fill data
  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [255:0]                l2_fill_data,

  // L2 eviction data
  output logic                        l2_evict_valid,
  input  logic                        l2_evict_ready,
  output logic [LINE_W-1:0]           l2_evict_addr,
  output logic [255:0]                l2_evict_data,

  // L2 eviction acknowledge
  input  logic                        l2_ack_valid,
  output logic                        l2_ack_ready,

  // operations started by the claims
  input  logic [1:0]                  op_start,
  input  logic [3:0]                  op_bank,
  input  logic [9:0]                  op_set,
  input  logic [2*LINE_W-1:0]         op_line,
  input  logic [1:0]                  op_replace,
  input  logic [2*TAG_MAX_W-1:0]      op_old_tag,
  output logic                        op_pop,
  output logic                        request_pop,
  output logic [1:0]                  clear_valid,
  output logic [13:0]                 clear_slot,

  // flush and status
  input  logic                        flush_start,
  input  logic                        claims_retired,
  output logic                        flush_read,
  output logic [6:0]                  flush_read_slot,
  input  logic                        flush_tag_valid,
  input  logic [TAG_MAX_W-1:0]        flush_tag,
  output logic                        flush_stop,
  output logic                        invalidate_all,
  output logic                        flush_busy,
  output logic                        line_busy,

  // bank ports
  input  logic [NUM_BANKS-1:0]        read_busy,
  input  logic [NUM_BANKS-1:0]        write_busy,
  output logic [NUM_BANKS-1:0]        lop_rd_en,
  output logic [NUM_BANKS*7-1:0]      lop_rd_addr,
  input  logic [NUM_BANKS*ENTRY_W-1:0] lop_rdata,
  input  logic [NUM_BANKS-1:0]        lop_rdirty,
  output logic [NUM_BANKS-1:0]        lop_wr_en,
  output logic [NUM_BANKS-1:0]        lop_wr_sel,
  output logic [13:0]                 fill_addr,
  output logic [2*ENTRY_W-1:0]        fill_data,
  output logic [1:0]                  fill_last,

  // errors and events
  output logic                        err_fill,
  output logic                        err_ack,
  output logic                        event_evict
);

  localparam int NB = NUM_BANKS;
  localparam int OPS = 32;
  localparam int ACKS = 32;
  localparam int REQUESTS = 8;
  localparam int FILLS = 5;
  localparam int EVICTS = 3;
  localparam int TW = tag_width(NUM_BANKS);
  localparam int FB = $clog2(FILLS);
  localparam int EB = $clog2(EVICTS);

  // input port registers
  logic         fill_taken;
  logic [255:0] fill_data_q;
  logic         ack_taken;
  logic         fill_ready_q;
  logic         ack_ready_q;
  logic         req_valid_q;
  logic         evict_valid_q;

  assign l2_req_valid = req_valid_q & rst_n;
  assign l2_evict_valid = evict_valid_q & rst_n;
  assign l2_fill_ready = fill_ready_q & rst_n;
  assign l2_ack_ready = ack_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_taken <= 1'b0;
      ack_taken <= 1'b0;
      ack_ready_q <= 1'b0;
    end else begin
      fill_taken <= l2_fill_valid & l2_fill_ready;
      ack_taken <= l2_ack_valid & l2_ack_ready;
      ack_ready_q <= 1'b1;
    end
  end

  // Every beat is captured at the port, taken or not, so that the fill
  // valid pin drives one register and not the enable of 256; the beat is
  // used only in the cycle after fill_taken
  always_ff @(posedge clk) begin
    fill_data_q <= l2_fill_data;
  end

  // operation table, in claim order
  logic [1:0]        table_bank [OPS];
  logic [4:0]        table_set [OPS];
  logic [TW-1:0]     table_old_tag [OPS];
  logic [OPS-1:0]    table_replace;
  logic [OPS-1:0]    table_evicted;
  logic [OPS-1:0]    table_filled;
  logic [5:0]        head_ptr;
  logic [5:0]        tail_ptr;
  logic [5:0]        evict_ptr;
  logic [5:0]        req_taken_ptr;
  logic [5:0]        fill_ptr;
  logic              table_empty;

  assign table_empty = head_ptr == tail_ptr;

  // append the started operations
  logic [4:0] second_index;

  assign second_index = tail_ptr[4:0] + {4'd0, op_start[0]};

  for (genvar i = 0; i < OPS; i++) begin : gen_table
    logic          first_write;
    logic          second_write;
    logic          table_entry_load;
    logic          table_entry_clk;
    logic [1:0]    entry_bank;
    logic [4:0]    entry_set;
    logic [TW-1:0] entry_old_tag;

    assign first_write = op_start[0] && tail_ptr[4:0] == 5'(i);
    assign second_write = op_start[1] && second_index == 5'(i);
    assign table_entry_load = first_write | second_write;

    // gate each entry
    zrop_clock_gate u_cg_table_entry (
      .clk         (clk),
      .enable      (table_entry_load),
      .test_enable (test_en),
      .gated_clk   (table_entry_clk)
    );

    always_ff @(posedge table_entry_clk) begin
      if (second_write) begin
        entry_bank <= op_bank[3:2];
        entry_set <= op_set[9:5];
        entry_old_tag <= op_old_tag[TAG_MAX_W +: TW];
      end else begin
        entry_bank <= op_bank[1:0];
        entry_set <= op_set[4:0];
        entry_old_tag <= op_old_tag[TW-1:0];
      end
    end

    assign table_bank[i] = entry_bank;
    assign table_set[i] = entry_set;
    assign table_old_tag[i] = entry_old_tag;
  end

  // fill buffers
  typedef enum logic [1:0] {
    FILL_EMPTY,
    FILL_RECEIVE,
    FILL_WRITE
  } fill_state_t;

  fill_state_t  fill_state [FILLS];
  logic [1:0]   fill_beat [FILLS];
  logic [4:0]   fill_op [FILLS];
  logic [2:0]   fill_entry [FILLS];
  logic [127:0] fill_depth [FILLS][4];
  logic [31:0]  fill_stencil [FILLS][4];
  logic [FB-1:0] fill_slot;
  logic         receiving;
  logic [FB-1:0] free_fill;
  logic [3:0]   free_fills;
  logic [FILLS-1:0] fill_issue;
  logic [FILLS-1:0] fill_bus;

  // eviction buffers
  logic [EVICTS-1:0] evict_active;
  logic [1:0]   evict_bank [EVICTS];
  logic [4:0]   evict_set [EVICTS];
  logic         evict_for_op [EVICTS];
  logic [4:0]   evict_op [EVICTS];
  logic [2:0]   evict_issued [EVICTS];
  logic [2:0]   evict_received [EVICTS];
  logic         evict_dirty [EVICTS];
  logic [LINE_W-1:0] evict_line [EVICTS];
  logic [127:0] evict_depth [EVICTS][4];
  logic [31:0]  evict_stencil [EVICTS][4];
  logic [1:0]   evict_pipe1 [EVICTS];
  logic [1:0]   evict_pipe2 [EVICTS];
  logic [EVICTS-1:0] evict_pipe1_valid;
  logic [EVICTS-1:0] evict_pipe2_valid;
  logic [EB-1:0] evict_assign;
  logic [EB-1:0] evict_turn;
  logic         sending;
  logic [1:0]   evict_beat;
  logic [EVICTS-1:0] evict_issue;
  logic [EVICTS-1:0] evict_read_done;

  // flush sequence
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_TAG,
    FLUSH_ACKS,
    FLUSH_CLEAR
  } flush_state_t;

  flush_state_t flush_state;
  logic [6:0]   flush_slot;

  // acknowledge queue
  logic [6:0] ack_slot [ACKS];
  logic [5:0] ack_head;
  logic [5:0] ack_tail;
  logic       ack_empty;
  logic       ack_full;
  logic       ack_push;
  logic [6:0] ack_push_slot;
  logic       ack_beat;
  logic       acked_valid;
  logic [6:0] acked_slot;

  assign ack_empty = ack_head == ack_tail;
  assign ack_full = (6'(ack_tail - ack_head)) >= 6'(ACKS - 1);

  // Drop beats and acknowledges during the reset handshake, because they
  // answer requests from before the core reset
  logic fill_beat_in;
  logic fill_expected;

  assign fill_expected = fill_ptr != req_taken_ptr;
  assign fill_beat_in = fill_taken & ~reset_busy & fill_expected;
  assign ack_beat = ack_taken & ~reset_busy & ~ack_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_fill <= 1'b0;
      err_ack <= 1'b0;
    end else begin
      err_fill <= fill_taken & ~reset_busy & ~fill_expected;
      err_ack <= ack_taken & ~reset_busy & ack_empty;
    end
  end

  // queue the fill requests in claim order
  logic [LINE_W-1:0] request_line [REQUESTS];
  logic [3:0]        request_head;
  logic [3:0]        request_tail;
  logic [2:0]        second_request;
  logic              req_load;

  assign second_request = request_tail[2:0] + {2'd0, op_start[0]};

  for (genvar i = 0; i < REQUESTS; i++) begin : gen_request
    logic              first_write;
    logic              second_write;
    logic              request_line_load;
    logic              request_line_clk;
    logic [LINE_W-1:0] line;

    assign first_write = op_start[0] && request_tail[2:0] == 3'(i);
    assign second_write = op_start[1] && second_request == 3'(i);
    assign request_line_load = first_write | second_write;

    // gate each entry
    zrop_clock_gate u_cg_request_line (
      .clk         (clk),
      .enable      (request_line_load),
      .test_enable (test_en),
      .gated_clk   (request_line_clk)
    );

    always_ff @(posedge request_line_clk) begin
      line <= second_write ? op_line[2*LINE_W-1:LINE_W] : op_line[LINE_W-1:0];
    end

    assign request_line[i] = line;
  end

  // send them back to back while the L2 takes them
  assign req_load = (!req_valid_q || l2_req_ready) && (request_head != request_tail) && !reset_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      request_head <= 4'd0;
      request_tail <= 4'd0;
      request_pop <= 1'b0;
      req_taken_ptr <= 6'd0;
    end else begin
      request_tail <= request_tail + {3'd0, op_start[0]} + {3'd0, op_start[1]};
      request_pop <= req_load;
      if (req_load) begin
        req_valid_q <= 1'b1;
        request_head <= request_head + 4'd1;
      end else if (l2_req_ready) begin
        req_valid_q <= 1'b0;
      end
      if (l2_req_valid && l2_req_ready)
        req_taken_ptr <= req_taken_ptr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load)
      l2_req_addr <= request_line[request_head[2:0]];
  end

  // Take beats only while the buffers have room for every beat that may
  // already be on its way
  logic [2:0] fill_room;
  logic [2:0] room_now;
  logic [2:0] room_next;

  // A line goes to the first empty buffer, since buffers empty in any order
  always_comb begin
    free_fill = '0;
    free_fills = 4'd0;
    for (int i = FILLS - 1; i >= 0; i--) begin
      if (fill_state[i] == FILL_EMPTY) begin
        free_fill = FB'(i);
        free_fills = free_fills + 4'd1;
      end
    end
    if (receiving) begin
      room_now = 3'd3 - {1'b0, fill_beat[fill_slot]};
      room_next = (free_fills != 4'd0) ? 3'd3 : 3'd0;
    end else begin
      room_now = (free_fills != 4'd0) ? 3'd3 : 3'd0;
      room_next = (free_fills > 4'd1) ? 3'd3 : 3'd0;
    end
    fill_room = room_now + room_next;
  end

  // buffer that takes the next beat
  logic [FB-1:0] beat_buffer;

  assign beat_buffer = receiving ? fill_slot : free_fill;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_ready_q <= 1'b0;
    else
      fill_ready_q <= fill_room > ({2'd0, fill_taken} + {2'd0, fill_ready_q});
  end

  // Write a buffer's line into its bank once the old line has been read
  // out, on one of the two write buses, one entry a cycle, where the
  // pipeline leaves the bank's write port free
  logic [NB-1:0] bank_claimed;
  logic [1:0]    bus_count;

  // An entry may be written once the eviction of its operation has read
  // that entry in an earlier cycle, so the two overlap. Only a buffer still
  // reading counts, because one that waits to send may hold an index that
  // the table has since given to a newer operation.
  logic [FILLS-1:0] entry_free;

  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      entry_free[i] = table_evicted[fill_op[i]];
      for (int j = 0; j < EVICTS; j++)
        if (evict_active[j] && evict_for_op[j] && evict_issued[j] != 3'd4 && evict_op[j] == fill_op[i] &&
            evict_issued[j] > fill_entry[i])
          entry_free[i] = 1'b1;
    end
  end

  always_comb begin
    bank_claimed = '0;
    bus_count = 2'd0;
    fill_issue = '0;
    fill_bus = '0;
    for (int i = 0; i < FILLS; i++) begin
      if (fill_state[i] == FILL_WRITE && entry_free[i] && !write_busy[table_bank[fill_op[i]]] &&
          !bank_claimed[table_bank[fill_op[i]]] && bus_count != 2'd2) begin
        fill_issue[i] = 1'b1;
        fill_bus[i] = bus_count[0];
        bank_claimed[table_bank[fill_op[i]]] = 1'b1;
        bus_count = bus_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= '0;
      receiving <= 1'b0;
      fill_ptr <= 6'd0;
      for (int i = 0; i < FILLS; i++) begin
        fill_state[i] <= FILL_EMPTY;
        fill_beat[i] <= 2'd0;
        fill_entry[i] <= 3'd0;
      end
    end else begin
      // receive
      if (fill_beat_in) begin
        fill_state[beat_buffer] <= FILL_RECEIVE;
        if (!receiving)
          fill_slot <= beat_buffer;
        if (fill_beat[beat_buffer] == 2'd2) begin
          fill_state[beat_buffer] <= FILL_WRITE;
          fill_entry[beat_buffer] <= 3'd0;
          fill_beat[beat_buffer] <= 2'd0;
          receiving <= 1'b0;
          fill_ptr <= fill_ptr + 6'd1;
        end else begin
          fill_beat[beat_buffer] <= fill_beat[beat_buffer] + 2'd1;
          receiving <= 1'b1;
        end
      end

      // write
      for (int i = 0; i < FILLS; i++) begin
        if (fill_issue[i]) begin
          fill_entry[i] <= fill_entry[i] + 3'd1;
          if (fill_entry[i] == 3'd3)
            fill_state[i] <= FILL_EMPTY;
        end
      end
    end
  end

  // take the line's operation with its first beat
  logic fill_op_load;
  logic fill_op_clk;

  assign fill_op_load = rst_n & fill_beat_in & ~receiving;

  zrop_clock_gate u_cg_fill_op (
    .clk         (clk),
    .enable      (fill_op_load),
    .test_enable (test_en),
    .gated_clk   (fill_op_clk)
  );

  always_ff @(posedge fill_op_clk) begin
    fill_op[beat_buffer] <= fill_ptr[4:0];
  end

  // Store each beat in its buffer: depth entries 0 and 1, then 2 and 3,
  // then the four stencil words
  for (genvar i = 0; i < FILLS; i++) begin : gen_fill_line
    logic         beat_here;
    logic         fill_depth_low_load;
    logic         fill_depth_low_clk;
    logic         fill_depth_high_load;
    logic         fill_depth_high_clk;
    logic         fill_stencil_load;
    logic         fill_stencil_clk;
    logic [255:0] depth_low;
    logic [255:0] depth_high;
    logic [127:0] stencil;

    assign beat_here = fill_beat_in && beat_buffer == FB'(i);
    assign fill_depth_low_load = beat_here && fill_beat[i] == 2'd0;
    assign fill_depth_high_load = beat_here && fill_beat[i] == 2'd1;
    assign fill_stencil_load = beat_here && fill_beat[i][1];

    // gate each beat of the buffer
    zrop_clock_gate u_cg_fill_depth_low (
      .clk         (clk),
      .enable      (fill_depth_low_load),
      .test_enable (test_en),
      .gated_clk   (fill_depth_low_clk)
    );

    zrop_clock_gate u_cg_fill_depth_high (
      .clk         (clk),
      .enable      (fill_depth_high_load),
      .test_enable (test_en),
      .gated_clk   (fill_depth_high_clk)
    );

    zrop_clock_gate u_cg_fill_stencil (
      .clk         (clk),
      .enable      (fill_stencil_load),
      .test_enable (test_en),
      .gated_clk   (fill_stencil_clk)
    );

    always_ff @(posedge fill_depth_low_clk) begin
      depth_low <= fill_data_q;
    end

    always_ff @(posedge fill_depth_high_clk) begin
      depth_high <= fill_data_q;
    end

    always_ff @(posedge fill_stencil_clk) begin
      stencil <= fill_data_q[127:0];
    end

    assign fill_depth[i][0] = depth_low[127:0];
    assign fill_depth[i][1] = depth_low[255:128];
    assign fill_depth[i][2] = depth_high[127:0];
    assign fill_depth[i][3] = depth_high[255:128];
    for (genvar q = 0; q < 4; q++) begin : gen_stencil
      assign fill_stencil[i][q] = stencil[32*q +: 32];
    end
  end

  // Drive each write bus for the entry that its bank writes in the next
  // cycle, and select the bus at the bank
  logic [FB-1:0] bus_buffer [2];
  logic [1:0] bus_entry [2];
  logic [4:0] bus_op [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lop_wr_en <= '0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        lop_wr_en[b] <= 1'b0;
        for (int i = 0; i < FILLS; i++)
          if (fill_issue[i] && table_bank[fill_op[i]] == 2'(b))
            lop_wr_en[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      for (int i = 0; i < FILLS; i++)
        if (fill_issue[i] && table_bank[fill_op[i]] == 2'(b))
          lop_wr_sel[b] <= fill_bus[i];
    end
    for (int i = 0; i < FILLS; i++) begin
      if (fill_issue[i]) begin
        bus_buffer[fill_bus[i]] <= FB'(i);
        bus_entry[fill_bus[i]] <= fill_entry[i][1:0];
        bus_op[fill_bus[i]] <= fill_op[i];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_bus
    assign fill_addr[7*k +: 7] = {table_set[bus_op[k]], bus_entry[k]};
    assign fill_data[ENTRY_W*k +: ENTRY_W] = {fill_stencil[bus_buffer[k]][bus_entry[k]], fill_depth[bus_buffer[k]][bus_entry[k]]};
    assign fill_last[k] = bus_entry[k] == 2'd3;
  end

  // mark operations and retire the oldest once its line is written
  logic evict_skip;
  logic table_replace_load;
  logic table_replace_clk;
  logic table_evicted_load;
  logic table_evicted_clk;
  logic old_line_read;

  always_comb begin
    old_line_read = 1'b0;
    for (int j = 0; j < EVICTS; j++)
      if (evict_read_done[j] && evict_for_op[j])
        old_line_read = 1'b1;
  end

  // gate the flags written by the starts
  assign table_replace_load = op_start[0] | op_start[1] | ~rst_n;
  assign table_evicted_load = op_start[0] | op_start[1] | old_line_read | ~rst_n;

  zrop_clock_gate u_cg_table_replace (
    .clk         (clk),
    .enable      (table_replace_load),
    .test_enable (test_en),
    .gated_clk   (table_replace_clk)
  );

  zrop_clock_gate u_cg_table_evicted (
    .clk         (clk),
    .enable      (table_evicted_load),
    .test_enable (test_en),
    .gated_clk   (table_evicted_clk)
  );

  always_ff @(posedge table_replace_clk) begin
    if (!rst_n) begin
      table_replace <= '0;
    end else begin
      if (op_start[0])
        table_replace[tail_ptr[4:0]] <= op_replace[0];
      if (op_start[1])
        table_replace[second_index] <= op_replace[1];
    end
  end

  always_ff @(posedge table_evicted_clk) begin
    if (!rst_n) begin
      table_evicted <= '0;
    end else begin
      if (op_start[0])
        table_evicted[tail_ptr[4:0]] <= ~op_replace[0];
      if (op_start[1])
        table_evicted[second_index] <= ~op_replace[1];
      for (int j = 0; j < EVICTS; j++) begin
        if (evict_read_done[j] && evict_for_op[j])
          table_evicted[evict_op[j]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 6'd0;
      tail_ptr <= 6'd0;
      op_pop <= 1'b0;
      table_filled <= '0;
    end else begin
      op_pop <= 1'b0;
      tail_ptr <= tail_ptr + {5'd0, op_start[0]} + {5'd0, op_start[1]};
      if (op_start[0])
        table_filled[tail_ptr[4:0]] <= 1'b0;
      if (op_start[1])
        table_filled[second_index] <= 1'b0;
      for (int i = 0; i < FILLS; i++) begin
        if (fill_issue[i] && fill_entry[i] == 3'd3)
          table_filled[fill_op[i]] <= 1'b1;
      end
      if (!table_empty && table_filled[head_ptr[4:0]]) begin
        table_filled[head_ptr[4:0]] <= 1'b0;
        head_ptr <= head_ptr + 6'd1;
        op_pop <= 1'b1;
      end
    end
  end

  // hand the next operation or flushed slot to an eviction buffer
  logic evict_take_op;
  logic evict_take_flush;
  logic evict_free;

  // hand out the first free buffer
  always_comb begin
    evict_assign = '0;
    evict_free = 1'b0;
    for (int j = EVICTS - 1; j >= 0; j--) begin
      if (!evict_active[j]) begin
        evict_assign = EB'(j);
        evict_free = 1'b1;
      end
    end
  end
  assign evict_skip = (evict_ptr != tail_ptr) && !table_replace[evict_ptr[4:0]];
  assign evict_take_op = (evict_ptr != tail_ptr) && table_replace[evict_ptr[4:0]] && evict_free;
  assign evict_take_flush = (flush_state == FLUSH_TAG) && flush_tag_valid;

  // issue line reads where the pipeline leaves the read port free
  logic [NB-1:0] read_claimed;

  always_comb begin
    read_claimed = '0;
    evict_issue = '0;
    for (int j = 0; j < EVICTS; j++) begin
      if (evict_active[j] && evict_issued[j] != 3'd4 && !read_busy[evict_bank[j]] && !read_claimed[evict_bank[j]]) begin
        evict_issue[j] = 1'b1;
        read_claimed[evict_bank[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lop_rd_en <= '0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        lop_rd_en[b] <= 1'b0;
        for (int j = 0; j < EVICTS; j++)
          if (evict_issue[j] && evict_bank[j] == 2'(b))
            lop_rd_en[b] <= 1'b1;
      end
    end
  end

  // A buffer that wants the read port either issues or finds its bank
  // taken by an earlier one, so the gate needs no claim chain
  logic lop_rd_addr_load;
  logic lop_rd_addr_clk;

  always_comb begin
    lop_rd_addr_load = 1'b0;
    for (int j = 0; j < EVICTS; j++)
      if (evict_active[j] && evict_issued[j] != 3'd4 && !read_busy[evict_bank[j]])
        lop_rd_addr_load = 1'b1;
  end

  zrop_clock_gate u_cg_lop_rd_addr (
    .clk         (clk),
    .enable      (lop_rd_addr_load),
    .test_enable (test_en),
    .gated_clk   (lop_rd_addr_clk)
  );

  always_ff @(posedge lop_rd_addr_clk) begin
    for (int b = 0; b < NB; b++) begin
      for (int j = 0; j < EVICTS; j++)
        if (evict_issue[j] && evict_bank[j] == 2'(b))
          lop_rd_addr[7*b +: 7] <= {evict_set[j], evict_issued[j][1:0]};
    end
  end

  // read data returns two cycles after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pipe1_valid <= '0;
      evict_pipe2_valid <= '0;
    end else begin
      evict_pipe1_valid <= evict_issue;
      evict_pipe2_valid <= evict_pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < EVICTS; j++) begin
      evict_pipe1[j] <= evict_issued[j][1:0];
      evict_pipe2[j] <= evict_pipe1[j];
    end
  end

  // Send a dirty line's beats as soon as their data is in, one line at a
  // time, taking the first buffer that is ready; a clean line only frees
  // its buffer
  logic [EVICTS-1:0] line_ready;
  logic [EVICTS-1:0] line_clean;
  logic [EB-1:0]     ready_buffer;
  logic              ready_any;
  logic [EB-1:0]     clean_buffer;
  logic              clean_any;
  logic              beat_ready;
  logic              beat_load;
  logic              send_last;

  always_comb begin
    ready_buffer = '0;
    ready_any = 1'b0;
    clean_buffer = '0;
    clean_any = 1'b0;
    for (int j = EVICTS - 1; j >= 0; j--) begin
      line_ready[j] = evict_active[j] && evict_received[j] >= 3'd2 && evict_dirty[j];
      line_clean[j] = evict_active[j] && evict_received[j] == 3'd4 && !evict_dirty[j];
      if (line_ready[j]) begin
        ready_buffer = EB'(j);
        ready_any = 1'b1;
      end
      if (line_clean[j]) begin
        clean_buffer = EB'(j);
        clean_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (beat_load) begin
      sending <= evict_beat != 2'd2;
    end
  end

  logic [EB-1:0] send_buffer_q;

  always_ff @(posedge clk) begin
    if (beat_load && !sending)
      send_buffer_q <= ready_buffer;
  end

  assign evict_turn = sending ? send_buffer_q : ready_buffer;

  assign beat_ready = sending ? (evict_received[send_buffer_q] == 3'd4) : (ready_any && !ack_full);
  assign beat_load = (!evict_valid_q || l2_evict_ready) && !reset_busy && beat_ready;
  assign send_last = beat_load && evict_beat == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_ptr <= 6'd0;
      evict_beat <= 2'd0;
      evict_read_done <= '0;
      evict_active <= '0;
      for (int j = 0; j < EVICTS; j++) begin
        evict_issued[j] <= 3'd0;
        evict_received[j] <= 3'd0;
      end
    end else begin
      evict_read_done <= '0;

      if (evict_skip)
        evict_ptr <= evict_ptr + 6'd1;

      if (evict_take_op || evict_take_flush) begin
        evict_active[evict_assign] <= 1'b1;
        evict_issued[evict_assign] <= 3'd0;
        evict_received[evict_assign] <= 3'd0;
        if (evict_take_op)
          evict_ptr <= evict_ptr + 6'd1;
      end

      for (int j = 0; j < EVICTS; j++) begin
        if (evict_issue[j]) begin
          evict_issued[j] <= evict_issued[j] + 3'd1;
          if (evict_issued[j] == 3'd3)
            evict_read_done[j] <= 1'b1;
        end
        if (evict_pipe2_valid[j])
          evict_received[j] <= evict_received[j] + 3'd1;
      end

      if (clean_any)
        evict_active[clean_buffer] <= 1'b0;

      if (beat_load) begin
        evict_beat <= (evict_beat == 2'd2) ? 2'd0 : evict_beat + 2'd1;
        if (send_last)
          evict_active[evict_turn] <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < EVICTS; j++) begin : gen_evict_line
    logic              evict_line_load;
    logic              evict_line_clk;
    logic              line_for_op;
    logic [4:0]        line_op;
    logic [1:0]        line_bank;
    logic [4:0]        line_set;
    logic [LINE_W-1:0] line_addr;

    assign evict_line_load = (evict_take_op || evict_take_flush) && evict_assign == EB'(j);

    // gate each buffer
    zrop_clock_gate u_cg_evict_line (
      .clk         (clk),
      .enable      (evict_line_load),
      .test_enable (test_en),
      .gated_clk   (evict_line_clk)
    );

    always_ff @(posedge evict_line_clk) begin
      line_for_op <= evict_take_op;
      line_op <= evict_ptr[4:0];
      line_bank <= evict_take_op ? table_bank[evict_ptr[4:0]] : flush_slot[6:5];
      line_set <= evict_take_op ? table_set[evict_ptr[4:0]] : flush_slot[4:0];
      line_addr <= evict_take_op ?
        line_of_slot(TAG_MAX_W'(table_old_tag[evict_ptr[4:0]]), table_bank[evict_ptr[4:0]], table_set[evict_ptr[4:0]], NB) :
        line_of_slot(flush_tag, flush_slot[6:5], flush_slot[4:0], NB);
    end

    assign evict_for_op[j] = line_for_op;
    assign evict_op[j] = line_op;
    assign evict_bank[j] = line_bank;
    assign evict_set[j] = line_set;
    assign evict_line[j] = line_addr;
  end

  // collect the read data and the line's dirty bit
  for (genvar j = 0; j < EVICTS; j++) begin : gen_collect
    logic [ENTRY_W-1:0] rdata;
    logic               rdirty;

    always_comb begin
      rdata = lop_rdata[0 +: ENTRY_W];
      rdirty = lop_rdirty[0];
      for (int b = 1; b < NB; b++) begin
        if (evict_bank[j] == 2'(b)) begin
          rdata = lop_rdata[ENTRY_W*b +: ENTRY_W];
          rdirty = lop_rdirty[b];
        end
      end
    end

    // The dirty bit comes with entry 0, so it shares that entry's gate
    logic dirty;

    for (genvar p = 0; p < 4; p++) begin : gen_entry
      logic         evict_entry_load;
      logic         evict_entry_clk;
      logic [127:0] depth;
      logic [31:0]  stencil;

      assign evict_entry_load = evict_pipe2_valid[j] && evict_pipe2[j] == 2'(p);

      // gate each entry
      zrop_clock_gate u_cg_evict_entry (
        .clk         (clk),
        .enable      (evict_entry_load),
        .test_enable (test_en),
        .gated_clk   (evict_entry_clk)
      );

      always_ff @(posedge evict_entry_clk) begin
        depth <= rdata[127:0];
        stencil <= rdata[159:128];
      end

      if (p == 0) begin : gen_dirty
        always_ff @(posedge evict_entry_clk) begin
          dirty <= rdirty;
        end
      end

      assign evict_depth[j][p] = depth;
      assign evict_stencil[j][p] = stencil;
    end

    assign evict_dirty[j] = dirty;
  end

  // clear the wait of a slot whose old line was clean
  logic       clean_valid;
  logic [6:0] clean_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clean_valid <= 1'b0;
    else
      clean_valid <= clean_any;
  end

  always_ff @(posedge clk) begin
    clean_slot <= {evict_bank[clean_buffer], evict_set[clean_buffer]};
  end

  // eviction beat register
  logic [255:0] beat_data;

  always_comb begin
    case (evict_beat)
      2'd0: beat_data = {evict_depth[evict_turn][1], evict_depth[evict_turn][0]};
      2'd1: beat_data = {evict_depth[evict_turn][3], evict_depth[evict_turn][2]};
      default: beat_data = {128'd0, evict_stencil[evict_turn][3], evict_stencil[evict_turn][2],
                            evict_stencil[evict_turn][1], evict_stencil[evict_turn][0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_valid_q <= 1'b0;
    else if (beat_load)
      evict_valid_q <= 1'b1;
    else if (l2_evict_ready)
      evict_valid_q <= 1'b0;
  end

  // mark the beat on the port that ends a line
  logic       out_last;
  logic [6:0] out_slot;

  always_ff @(posedge clk) begin
    if (beat_load) begin
      l2_evict_data <= beat_data;
      l2_evict_addr <= evict_line[evict_turn];
      out_last <= evict_beat == 2'd2;
      out_slot <= {evict_bank[evict_turn], evict_set[evict_turn]};
    end
  end

  // queue the slot of each eviction taken until its acknowledge
  assign ack_push = l2_evict_valid & l2_evict_ready & out_last;
  assign ack_push_slot = out_slot;

  always_ff @(posedge clk) begin
    if (ack_push)
      ack_slot[ack_tail[4:0]] <= ack_push_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_head <= 6'd0;
      ack_tail <= 6'd0;
      acked_valid <= 1'b0;
      event_evict <= 1'b0;
    end else begin
      acked_valid <= ack_beat;
      event_evict <= ack_beat;
      if (ack_push)
        ack_tail <= ack_tail + 6'd1;
      if (ack_beat)
        ack_head <= ack_head + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_beat)
      acked_slot <= ack_slot[ack_head[4:0]];
  end

  assign clear_valid = {acked_valid, clean_valid};
  assign clear_slot = {acked_slot, clean_slot};

  // flush: stop claims, drain, write back every dirty line, invalidate
  logic evict_idle;

  assign evict_idle = evict_active == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_slot <= 7'd0;
      invalidate_all <= 1'b0;
    end else begin
      invalidate_all <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start)
            flush_state <= FLUSH_DRAIN;
        end

        FLUSH_DRAIN: begin
          flush_slot <= 7'd0;
          if (claims_retired && table_empty && op_start == 2'b00 && evict_idle && ack_empty && !evict_valid_q)
            flush_state <= FLUSH_WALK;
        end

        // read the slot's tag, then hand the slot to an eviction buffer
        FLUSH_WALK: begin
          if (evict_free)
            flush_state <= FLUSH_TAG;
        end

        FLUSH_TAG: begin
          if (flush_tag_valid) begin
            flush_slot <= flush_slot + 7'd1;
            flush_state <= (flush_slot == 7'(NB * 32 - 1)) ? FLUSH_ACKS : FLUSH_WALK;
          end
        end

        FLUSH_ACKS: begin
          if (evict_idle && ack_empty && !evict_valid_q)
            flush_state <= FLUSH_CLEAR;
        end

        default: begin
          invalidate_all <= 1'b1;
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_read = (flush_state == FLUSH_WALK) && evict_free;
  assign flush_read_slot = flush_slot;
  // Keep the claims stopped through the cycle of the invalidation itself
  assign flush_stop = (flush_state != FLUSH_IDLE) | invalidate_all;
  assign flush_busy = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_busy <= 1'b0;
    else
      line_busy <= (op_start != 2'b00) | ~table_empty | ~evict_idle | ~ack_empty | evict_valid_q;
  end

endmodule
