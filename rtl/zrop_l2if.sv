// L2 interface and line operations

module zrop_l2if
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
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

  always_ff @(posedge clk) begin
    if (l2_fill_valid && l2_fill_ready)
      fill_data_q <= l2_fill_data;
  end

  // operation table, in claim order
  logic [1:0]        table_bank [OPS];
  logic [4:0]        table_set [OPS];
  logic [LINE_W-1:0] table_old_line [OPS];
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

  always_ff @(posedge clk) begin
    if (op_start[0]) begin
      table_bank[tail_ptr[4:0]] <= op_bank[1:0];
      table_set[tail_ptr[4:0]] <= op_set[4:0];
      table_old_line[tail_ptr[4:0]] <= line_of_slot(op_old_tag[TAG_MAX_W-1:0], op_bank[1:0], op_set[4:0], NB);
    end
    if (op_start[1]) begin
      table_bank[second_index] <= op_bank[3:2];
      table_set[second_index] <= op_set[9:5];
      table_old_line[second_index] <= line_of_slot(op_old_tag[2*TAG_MAX_W-1:TAG_MAX_W], op_bank[3:2], op_set[9:5], NB);
    end
  end

  // fill buffers
  typedef enum logic [1:0] {
    FILL_EMPTY,
    FILL_RECEIVE,
    FILL_FULL,
    FILL_WRITE
  } fill_state_t;

  fill_state_t fill_state [2];
  logic [1:0]  fill_beat [2];
  logic [4:0]  fill_op [2];
  logic [1:0]  fill_entry [2];
  logic [127:0] fill_depth [2][4];
  logic [31:0]  fill_stencil [2][4];
  logic        fill_slot;
  logic [1:0]  fill_issue;
  logic [1:0]  fill_done;

  // eviction buffers
  typedef enum logic [2:0] {
    EVICT_IDLE,
    EVICT_READ,
    EVICT_WAIT,
    EVICT_SEND,
    EVICT_CLEAN
  } evict_state_t;

  evict_state_t evict_state [2];
  logic [1:0]   evict_bank [2];
  logic [4:0]   evict_set [2];
  logic         evict_for_op [2];
  logic [4:0]   evict_op [2];
  logic [2:0]   evict_issued [2];
  logic [2:0]   evict_received [2];
  logic         evict_dirty [2];
  logic [LINE_W-1:0] evict_line [2];
  logic [127:0] evict_depth [2][4];
  logic [31:0]  evict_stencil [2][4];
  logic [1:0]   evict_pipe1 [2];
  logic [1:0]   evict_pipe2 [2];
  logic [1:0]   evict_pipe1_valid;
  logic [1:0]   evict_pipe2_valid;
  logic         evict_assign_slot;
  logic         evict_send_slot;
  logic [1:0]   evict_beat;
  logic [1:0]   evict_issue;
  logic [1:0]   evict_read_done;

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

  always_ff @(posedge clk) begin
    if (op_start[0])
      request_line[request_tail[2:0]] <= op_line[LINE_W-1:0];
    if (op_start[1])
      request_line[second_request] <= op_line[2*LINE_W-1:LINE_W];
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
  // already be on its way.
  logic [2:0] fill_room;
  logic [2:0] room_now;
  logic [2:0] room_other;

  always_comb begin
    case (fill_state[fill_slot])
      FILL_EMPTY: room_now = 3'd3;
      FILL_RECEIVE: room_now = 3'd3 - {1'b0, fill_beat[fill_slot]};
      default: room_now = 3'd0;
    endcase
    room_other = ((room_now != 3'd0) && (fill_state[~fill_slot] == FILL_EMPTY)) ? 3'd3 : 3'd0;
    fill_room = room_now + room_other;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_ready_q <= 1'b0;
    else
      fill_ready_q <= fill_room > ({2'd0, fill_taken} + {2'd0, fill_ready_q});
  end

  // store fill beats, then write the line into its bank once its old line
  // has been read out
  logic [NB-1:0] bank_claimed;

  always_comb begin
    bank_claimed = '0;
    fill_issue = 2'b00;
    for (int i = 0; i < 2; i++) begin
      if (fill_state[i] == FILL_WRITE && !write_busy[table_bank[fill_op[i]]] &&
          !bank_claimed[table_bank[fill_op[i]]]) begin
        fill_issue[i] = 1'b1;
        bank_claimed[table_bank[fill_op[i]]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      fill_ptr <= 6'd0;
      fill_done <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        fill_state[i] <= FILL_EMPTY;
        fill_beat[i] <= 2'd0;
        fill_entry[i] <= 2'd0;
      end
    end else begin
      fill_done <= 2'b00;

      // receive
      if (fill_beat_in) begin
        fill_state[fill_slot] <= FILL_RECEIVE;
        if (fill_beat[fill_slot] == 2'd0)
          fill_op[fill_slot] <= fill_ptr[4:0];
        if (fill_beat[fill_slot] == 2'd2) begin
          fill_state[fill_slot] <= FILL_FULL;
          fill_beat[fill_slot] <= 2'd0;
          fill_slot <= ~fill_slot;
          fill_ptr <= fill_ptr + 6'd1;
        end else begin
          fill_beat[fill_slot] <= fill_beat[fill_slot] + 2'd1;
        end
      end

      // write
      for (int i = 0; i < 2; i++) begin
        if (fill_state[i] == FILL_FULL && table_evicted[fill_op[i]]) begin
          fill_state[i] <= FILL_WRITE;
          fill_entry[i] <= 2'd0;
        end
        if (fill_issue[i]) begin
          fill_entry[i] <= fill_entry[i] + 2'd1;
          if (fill_entry[i] == 2'd3) begin
            fill_state[i] <= FILL_EMPTY;
            fill_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_beat_in) begin
      case (fill_beat[fill_slot])
        2'd0: begin
          fill_depth[fill_slot][0] <= fill_data_q[127:0];
          fill_depth[fill_slot][1] <= fill_data_q[255:128];
        end
        2'd1: begin
          fill_depth[fill_slot][2] <= fill_data_q[127:0];
          fill_depth[fill_slot][3] <= fill_data_q[255:128];
        end
        default: begin
          for (int q = 0; q < 4; q++)
            fill_stencil[fill_slot][q] <= fill_data_q[32*q +: 32];
        end
      endcase
    end
  end

  // Drive each buffer's write bus for the entry that its bank writes in the
  // next cycle, and select the bus at the bank
  logic [1:0] bus_entry [2];
  logic [4:0] bus_op [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lop_wr_en <= '0;
    end else begin
      for (int b = 0; b < NB; b++)
        lop_wr_en[b] <= (fill_issue[0] && table_bank[fill_op[0]] == 2'(b)) ||
                        (fill_issue[1] && table_bank[fill_op[1]] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++)
      lop_wr_sel[b] <= fill_issue[1] && table_bank[fill_op[1]] == 2'(b);
    for (int i = 0; i < 2; i++) begin
      if (fill_issue[i]) begin
        bus_entry[i] <= fill_entry[i];
        bus_op[i] <= fill_op[i];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_bus
    assign fill_addr[7*i +: 7] = {table_set[bus_op[i]], bus_entry[i]};
    assign fill_data[ENTRY_W*i +: ENTRY_W] = {fill_stencil[i][bus_entry[i]], fill_depth[i][bus_entry[i]]};
    assign fill_last[i] = bus_entry[i] == 2'd3;
  end

  // mark operations and retire the oldest once its line is written
  logic       evict_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 6'd0;
      tail_ptr <= 6'd0;
      op_pop <= 1'b0;
      table_evicted <= '0;
      table_filled <= '0;
      table_replace <= '0;
    end else begin
      op_pop <= 1'b0;
      tail_ptr <= tail_ptr + {5'd0, op_start[0]} + {5'd0, op_start[1]};
      if (op_start[0]) begin
        table_replace[tail_ptr[4:0]] <= op_replace[0];
        table_evicted[tail_ptr[4:0]] <= ~op_replace[0];
        table_filled[tail_ptr[4:0]] <= 1'b0;
      end
      if (op_start[1]) begin
        table_replace[second_index] <= op_replace[1];
        table_evicted[second_index] <= ~op_replace[1];
        table_filled[second_index] <= 1'b0;
      end
      for (int j = 0; j < 2; j++) begin
        if (evict_read_done[j] && evict_for_op[j])
          table_evicted[evict_op[j]] <= 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (fill_done[i])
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

  assign evict_free = evict_state[evict_assign_slot] == EVICT_IDLE;
  assign evict_skip = (evict_ptr != tail_ptr) && !table_replace[evict_ptr[4:0]];
  assign evict_take_op = (evict_ptr != tail_ptr) && table_replace[evict_ptr[4:0]] && evict_free;
  assign evict_take_flush = (flush_state == FLUSH_TAG) && flush_tag_valid;

  // issue line reads where the pipeline leaves the read port free
  logic [NB-1:0] read_claimed;

  always_comb begin
    read_claimed = '0;
    evict_issue = 2'b00;
    for (int j = 0; j < 2; j++) begin
      if (evict_state[j] == EVICT_READ && !read_busy[evict_bank[j]] && !read_claimed[evict_bank[j]]) begin
        evict_issue[j] = 1'b1;
        read_claimed[evict_bank[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lop_rd_en <= '0;
    end else begin
      for (int b = 0; b < NB; b++)
        lop_rd_en[b] <= (evict_issue[0] && evict_bank[0] == 2'(b)) || (evict_issue[1] && evict_bank[1] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      if (evict_issue[1] && evict_bank[1] == 2'(b))
        lop_rd_addr[7*b +: 7] <= {evict_set[1], evict_issued[1][1:0]};
      else if (evict_issue[0] && evict_bank[0] == 2'(b))
        lop_rd_addr[7*b +: 7] <= {evict_set[0], evict_issued[0][1:0]};
    end
  end

  // read data returns two cycles after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pipe1_valid <= 2'b00;
      evict_pipe2_valid <= 2'b00;
    end else begin
      evict_pipe1_valid <= evict_issue;
      evict_pipe2_valid <= evict_pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      evict_pipe1[j] <= evict_issued[j][1:0];
      evict_pipe2[j] <= evict_pipe1[j];
    end
  end

  // buffer sequence
  logic       beat_load;
  logic       send_last;

  assign beat_load = (!evict_valid_q || l2_evict_ready) && !reset_busy &&
                     (evict_state[evict_send_slot] == EVICT_SEND) && !(evict_beat == 2'd0 && ack_full);

  // mark the beat on the port that ends a line
  logic       out_last;
  logic [6:0] out_slot;

  always_ff @(posedge clk) begin
    if (beat_load) begin
      out_last <= evict_beat == 2'd2;
      out_slot <= {evict_bank[evict_send_slot], evict_set[evict_send_slot]};
    end
  end
  assign send_last = beat_load && evict_beat == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_ptr <= 6'd0;
      evict_assign_slot <= 1'b0;
      evict_send_slot <= 1'b0;
      evict_beat <= 2'd0;
      evict_read_done <= 2'b00;
      for (int j = 0; j < 2; j++) begin
        evict_state[j] <= EVICT_IDLE;
        evict_issued[j] <= 3'd0;
        evict_received[j] <= 3'd0;
      end
    end else begin
      evict_read_done <= 2'b00;

      if (evict_skip)
        evict_ptr <= evict_ptr + 6'd1;

      if (evict_take_op || evict_take_flush) begin
        evict_state[evict_assign_slot] <= EVICT_READ;
        evict_issued[evict_assign_slot] <= 3'd0;
        evict_received[evict_assign_slot] <= 3'd0;
        evict_assign_slot <= ~evict_assign_slot;
        if (evict_take_op)
          evict_ptr <= evict_ptr + 6'd1;
      end

      for (int j = 0; j < 2; j++) begin
        if (evict_issue[j]) begin
          evict_issued[j] <= evict_issued[j] + 3'd1;
          if (evict_issued[j] == 3'd3) begin
            evict_state[j] <= EVICT_WAIT;
            evict_read_done[j] <= 1'b1;
          end
        end
        if (evict_pipe2_valid[j])
          evict_received[j] <= evict_received[j] + 3'd1;
        if (evict_state[j] == EVICT_WAIT && evict_received[j] == 3'd4)
          evict_state[j] <= evict_dirty[j] ? EVICT_SEND : EVICT_CLEAN;
      end

      // Release a clean line's buffer at its turn, so that buffers keep
      // the order in which they were handed out
      if (evict_state[evict_send_slot] == EVICT_CLEAN) begin
        evict_state[evict_send_slot] <= EVICT_IDLE;
        evict_send_slot <= ~evict_send_slot;
      end

      // send the three beats of the line whose turn it is
      if (beat_load) begin
        evict_beat <= (evict_beat == 2'd2) ? 2'd0 : evict_beat + 2'd1;
        if (send_last) begin
          evict_state[evict_send_slot] <= EVICT_IDLE;
          evict_send_slot <= ~evict_send_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_take_op || evict_take_flush) begin
      evict_for_op[evict_assign_slot] <= evict_take_op;
      evict_op[evict_assign_slot] <= evict_ptr[4:0];
      evict_bank[evict_assign_slot] <= evict_take_op ? table_bank[evict_ptr[4:0]] : flush_slot[6:5];
      evict_set[evict_assign_slot] <= evict_take_op ? table_set[evict_ptr[4:0]] : flush_slot[4:0];
      evict_line[evict_assign_slot] <= evict_take_op ? table_old_line[evict_ptr[4:0]] :
                                       line_of_slot(flush_tag, flush_slot[6:5], flush_slot[4:0], NB);
    end
  end

  // collect the read data and the line's dirty bit
  for (genvar j = 0; j < 2; j++) begin : gen_collect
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

    always_ff @(posedge clk) begin
      if (evict_pipe2_valid[j]) begin
        evict_depth[j][evict_pipe2[j]] <= rdata[127:0];
        evict_stencil[j][evict_pipe2[j]] <= rdata[159:128];
        if (evict_pipe2[j] == 2'd0)
          evict_dirty[j] <= rdirty;
      end
    end
  end

  // clear the wait of a slot whose old line was clean
  logic       clean_valid;
  logic [6:0] clean_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clean_valid <= 1'b0;
    else
      clean_valid <= evict_state[evict_send_slot] == EVICT_CLEAN;
  end

  always_ff @(posedge clk) begin
    clean_slot <= {evict_bank[evict_send_slot], evict_set[evict_send_slot]};
  end

  // eviction beat register
  logic [255:0] beat_data;

  always_comb begin
    case (evict_beat)
      2'd0: beat_data = {evict_depth[evict_send_slot][1], evict_depth[evict_send_slot][0]};
      2'd1: beat_data = {evict_depth[evict_send_slot][3], evict_depth[evict_send_slot][2]};
      default: beat_data = {128'd0, evict_stencil[evict_send_slot][3], evict_stencil[evict_send_slot][2],
                            evict_stencil[evict_send_slot][1], evict_stencil[evict_send_slot][0]};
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

  always_ff @(posedge clk) begin
    if (beat_load) begin
      l2_evict_data <= beat_data;
      l2_evict_addr <= evict_line[evict_send_slot];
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

  assign evict_idle = (evict_state[0] == EVICT_IDLE) && (evict_state[1] == EVICT_IDLE);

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
  assign flush_stop = flush_state != FLUSH_IDLE;
  assign flush_busy = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_busy <= 1'b0;
    else
      line_busy <= (op_start != 2'b00) | ~table_empty | ~evict_idle | ~ack_empty | evict_valid_q;
  end

endmodule
