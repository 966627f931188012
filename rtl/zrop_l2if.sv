// L2 interface and line operations

module zrop_l2if
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reset_busy,

  // L2 fill request
  output logic                       l2_req_valid,
  input  logic                       l2_req_ready,
  output logic [LINE_W-1:0]          l2_req_addr,

  // L2 fill data
  input  logic                       l2_fill_valid,
  output logic                       l2_fill_ready,
  input  logic [255:0]               l2_fill_data,

  // L2 eviction data
  output logic                       l2_evict_valid,
  input  logic                       l2_evict_ready,
  output logic [LINE_W-1:0]          l2_evict_addr,
  output logic [255:0]               l2_evict_data,

  // L2 eviction acknowledge
  input  logic                       l2_ack_valid,
  output logic                       l2_ack_ready,

  // miss from the commit unit
  input  logic                       miss_req,
  input  logic [1:0]                 miss_bank,
  input  logic [LINE_W-1:0]          miss_line,
  input  logic [LINE_W-1:0]          miss_old_line,
  // the live line state is read again before the operation
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                 miss_old_state,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       line_op_done,

  // flush and status
  input  logic                       flush_start,
  output logic                       flush_hold,
  output logic                       flush_busy,
  output logic                       line_busy,

  // line operations on the banks
  output logic [NUM_BANKS-1:0]       lop_rd_en,
  output logic [NUM_BANKS-1:0]       lop_wr_en,
  output logic [6:0]                 lop_addr,
  output logic [ENTRY_W-1:0]         lop_wdata,
  output logic [1:0]                 lop_wpart,
  output logic [NUM_BANKS-1:0]       lop_tag_wr_en,
  output logic [4:0]                 lop_set,
  output logic [LINE_W-1:0]          lop_tag_wdata,
  output logic [NUM_BANKS-1:0]       lop_state_wr_en,
  output logic [2:0]                 lop_state,
  output logic [NUM_BANKS-1:0]       lop_invalidate_all,
  input  logic [NUM_BANKS*ENTRY_W-1:0] lop_rdata,
  input  logic [NUM_BANKS*LINE_W-1:0]  lop_tag_rdata,
  input  logic [NUM_BANKS*3-1:0]     lop_state_rd,

  // errors and events
  output logic                       err_fill,
  output logic                       err_ack,
  output logic                       event_evict
);

  localparam int MISS_WAIT = 8;
  localparam int FLUSH_WAIT = 16;

  typedef enum logic [3:0] {
    OP_IDLE,
    OP_STATE_SET,
    OP_STATE_READ,
    OP_STATE_SAMPLE,
    OP_STATE_CHECK,
    OP_EVICT_READ,
    OP_EVICT_SEND,
    OP_EVICT_ACK,
    OP_FILL_REQ,
    OP_FILL_DATA,
    OP_FILL_WRITE,
    OP_FILL_DONE,
    OP_INVALIDATE
  } op_state_t;

  // input port registers
  logic         req_taken;
  logic         evict_taken;
  logic         fill_taken;
  logic [255:0] fill_data_q;
  logic         ack_taken;

  // output port registers
  logic         req_valid_q;
  logic         evict_valid_q;
  logic         fill_ready_q;
  logic         ack_ready_q;

  assign l2_req_valid = req_valid_q & rst_n;
  assign l2_evict_valid = evict_valid_q & rst_n;
  assign l2_fill_ready = fill_ready_q & rst_n;
  assign l2_ack_ready = ack_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_taken <= 1'b0;
      evict_taken <= 1'b0;
      fill_taken <= 1'b0;
      ack_taken <= 1'b0;
      fill_ready_q <= 1'b0;
      ack_ready_q <= 1'b0;
    end else begin
      req_taken <= l2_req_valid & l2_req_ready;
      evict_taken <= l2_evict_valid & l2_evict_ready;
      fill_taken <= l2_fill_valid & l2_fill_ready;
      ack_taken <= l2_ack_valid & l2_ack_ready;
      fill_ready_q <= 1'b1;
      ack_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_fill_valid && l2_fill_ready)
      fill_data_q <= l2_fill_data;
  end

  // Drop beats and acknowledges during the reset handshake, because they
  // answer requests from before the core reset
  op_state_t op_state;
  logic      fill_beat;
  logic      ack_beat;

  assign fill_beat = fill_taken & ~reset_busy;
  assign ack_beat = ack_taken & ~reset_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_fill <= 1'b0;
      err_ack <= 1'b0;
    end else begin
      err_fill <= fill_beat & (op_state != OP_FILL_DATA);
      err_ack <= ack_beat & (op_state != OP_EVICT_ACK);
    end
  end

  // pending miss
  logic              miss_pending;
  logic [1:0]        miss_bank_q;
  logic [LINE_W-1:0] miss_line_q;
  logic [LINE_W-1:0] miss_old_line_q;
  logic [3:0]        miss_wait;
  logic              miss_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_pending <= 1'b0;
      miss_wait <= 4'd0;
      miss_line_q <= '0;
    end else if (miss_req) begin
      miss_pending <= 1'b1;
      miss_wait <= 4'(MISS_WAIT);
      miss_line_q <= miss_line;
    end else begin
      if (miss_finish)
        miss_pending <= 1'b0;
      if (miss_wait != 4'd0)
        miss_wait <= miss_wait - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_req) begin
      miss_bank_q <= miss_bank;
      miss_old_line_q <= miss_old_line;
    end
  end

  // flush request and its drain wait
  logic       flush_q;
  logic [4:0] flush_wait;
  logic       flush_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      flush_wait <= 5'd0;
    end else if (flush_start && !flush_q) begin
      flush_q <= 1'b1;
      flush_wait <= 5'(FLUSH_WAIT);
    end else begin
      if (flush_finish)
        flush_q <= 1'b0;
      if (flush_wait != 5'd0)
        flush_wait <= flush_wait - 5'd1;
    end
  end

  assign flush_hold = flush_q;
  assign flush_busy = flush_q;

  // Take the line states of lop_set in a register first. The banks
  // register lop_set before their state mux, so the states of a new set
  // arrive two cycles after it is loaded.
  logic [NUM_BANKS*3-1:0] state_rd_q;

  always_ff @(posedge clk) begin
    state_rd_q <= lop_state_rd;
  end

  // dirty banks of the set being checked
  logic [NUM_BANKS-1:0] dirty_now;
  logic [NUM_BANKS-1:0] bank_onehot;
  logic [NUM_BANKS-1:0] first_dirty;
  logic [1:0]           first_dirty_index;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      dirty_now[b] = state_rd_q[3*b +: 3] == LINE_DIRTY;
      bank_onehot[b] = miss_bank_q == 2'(b);
    end
  end

  logic [NUM_BANKS-1:0] dirty_q;

  always_comb begin
    first_dirty = '0;
    first_dirty_index = 2'd0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (dirty_q[b]) begin
        first_dirty = '0;
        first_dirty[b] = 1'b1;
        first_dirty_index = 2'(b);
      end
    end
  end

  // read data of the bank in operation
  logic [1:0]         op_bank;
  logic [ENTRY_W-1:0] bank_rdata;
  logic [LINE_W-1:0]  bank_tag_rdata;

  always_comb begin
    bank_rdata = lop_rdata[0 +: ENTRY_W];
    bank_tag_rdata = lop_tag_rdata[0 +: LINE_W];
    for (int b = 1; b < NUM_BANKS; b++) begin
      if (op_bank == 2'(b)) begin
        bank_rdata = lop_rdata[ENTRY_W*b +: ENTRY_W];
        bank_tag_rdata = lop_tag_rdata[LINE_W*b +: LINE_W];
      end
    end
  end

  // line buffer
  logic [127:0] line_depth [4];
  logic [31:0]  line_stencil [4];
  logic [1:0]   write_quad;

  assign write_quad = lop_addr[1:0];
  assign lop_wdata = {line_stencil[write_quad], line_depth[write_quad]};
  assign lop_wpart = 2'b11;

  // eviction beats
  logic [1:0]   beat;
  logic [1:0]   next_beat;
  logic [255:0] evict_beat;

  assign next_beat = (op_state == OP_EVICT_SEND) ? beat + 2'd1 : 2'd0;

  always_comb begin
    case (next_beat)
      2'd0: evict_beat = {line_depth[1], line_depth[0]};
      2'd1: evict_beat = {line_depth[3], line_depth[2]};
      default: evict_beat = {128'd0, line_stencil[3], line_stencil[2], line_stencil[1], line_stencil[0]};
    endcase
  end

  // operation sequencer
  logic       op_flush;
  logic [2:0] step;
  logic       start_miss;
  logic       start_flush;

  assign start_miss = miss_pending & (miss_wait == 4'd0) & ~reset_busy;
  assign start_flush = flush_q & (flush_wait == 5'd0) & ~miss_pending & ~reset_busy;
  assign miss_finish = (op_state == OP_FILL_WRITE) & (write_quad == 2'd3);
  assign flush_finish = op_state == OP_INVALIDATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      op_flush <= 1'b0;
      op_bank <= 2'd0;
      step <= 3'd0;
      beat <= 2'd0;
      dirty_q <= '0;
      lop_rd_en <= '0;
      lop_wr_en <= '0;
      lop_addr <= 7'd0;
      lop_tag_wr_en <= '0;
      lop_set <= 5'd0;
      lop_state_wr_en <= '0;
      lop_state <= LINE_INVALID;
      lop_invalidate_all <= '0;
      req_valid_q <= 1'b0;
      evict_valid_q <= 1'b0;
      l2_evict_addr <= '0;
      line_op_done <= 1'b0;
      event_evict <= 1'b0;
      line_busy <= 1'b0;
    end else begin
      lop_tag_wr_en <= '0;
      lop_state_wr_en <= '0;
      lop_invalidate_all <= '0;
      line_op_done <= 1'b0;
      event_evict <= 1'b0;
      line_busy <= miss_req | miss_pending | (op_state != OP_IDLE);

      // output valids clear on their pin's ready
      if (l2_req_valid && l2_req_ready)
        req_valid_q <= 1'b0;
      if (l2_evict_valid && l2_evict_ready)
        evict_valid_q <= 1'b0;

      case (op_state)
        OP_IDLE: begin
          if (start_miss) begin
            op_flush <= 1'b0;
            op_bank <= miss_bank_q;
            lop_set <= set_of(miss_line_q, NUM_BANKS);
            op_state <= OP_STATE_SET;
          end else if (start_flush) begin
            op_flush <= 1'b1;
            lop_set <= 5'd0;
            op_state <= OP_STATE_SET;
          end
        end

        // wait for the live line states of the set
        OP_STATE_SET: begin
          op_state <= OP_STATE_READ;
        end

        OP_STATE_READ: begin
          op_state <= OP_STATE_SAMPLE;
        end

        OP_STATE_SAMPLE: begin
          dirty_q <= dirty_now & (op_flush ? {NUM_BANKS{1'b1}} : bank_onehot);
          op_state <= OP_STATE_CHECK;
        end

        // evict the next dirty line, or fill, or move on
        OP_STATE_CHECK: begin
          if (|dirty_q) begin
            op_bank <= first_dirty_index;
            dirty_q <= dirty_q & ~first_dirty;
            lop_state_wr_en <= first_dirty;
            lop_state <= LINE_EVICTING;
            lop_rd_en <= first_dirty;
            lop_addr <= {lop_set, 2'd0};
            step <= 3'd0;
            op_state <= OP_EVICT_READ;
          end else if (!op_flush) begin
            lop_state_wr_en <= bank_onehot;
            lop_state <= LINE_FILLING;
            req_valid_q <= 1'b1;
            op_state <= OP_FILL_REQ;
          end else if (lop_set == 5'd31) begin
            lop_invalidate_all <= '1;
            op_state <= OP_INVALIDATE;
          end else begin
            lop_set <= lop_set + 5'd1;
            op_state <= OP_STATE_SET;
          end
        end

        // read the four quads and the line address, one cycle behind
        OP_EVICT_READ: begin
          if (step == 3'd3)
            lop_rd_en <= '0;
          else
            lop_addr[1:0] <= lop_addr[1:0] + 2'd1;
          if (step == 3'd1)
            l2_evict_addr <= op_flush ? bank_tag_rdata : miss_old_line_q;
          step <= step + 3'd1;
          if (step == 3'd4) begin
            beat <= 2'd0;
            evict_valid_q <= 1'b1;
            op_state <= OP_EVICT_SEND;
          end
        end

        // send the next beat once the last one was taken
        OP_EVICT_SEND: begin
          if (evict_taken) begin
            if (beat == 2'd2) begin
              op_state <= OP_EVICT_ACK;
            end else begin
              beat <= beat + 2'd1;
              evict_valid_q <= 1'b1;
            end
          end
        end

        OP_EVICT_ACK: begin
          if (ack_beat) begin
            event_evict <= 1'b1;
            if (op_flush) begin
              op_state <= OP_STATE_CHECK;
            end else begin
              lop_state_wr_en <= bank_onehot;
              lop_state <= LINE_FILLING;
              req_valid_q <= 1'b1;
              op_state <= OP_FILL_REQ;
            end
          end
        end

        OP_FILL_REQ: begin
          if (req_taken) begin
            beat <= 2'd0;
            op_state <= OP_FILL_DATA;
          end
        end

        OP_FILL_DATA: begin
          if (fill_beat) begin
            beat <= beat + 2'd1;
            if (beat == 2'd2) begin
              lop_wr_en <= bank_onehot;
              lop_addr <= {lop_set, 2'd0};
              lop_tag_wr_en <= bank_onehot;
              op_state <= OP_FILL_WRITE;
            end
          end
        end

        // write the quads, then mark the line valid
        OP_FILL_WRITE: begin
          if (write_quad == 2'd3) begin
            lop_wr_en <= '0;
            lop_state_wr_en <= bank_onehot;
            lop_state <= LINE_VALID;
            line_op_done <= 1'b1;
            op_state <= OP_FILL_DONE;
          end else begin
            lop_addr[1:0] <= write_quad + 2'd1;
          end
        end

        OP_FILL_DONE: begin
          op_state <= OP_IDLE;
        end

        OP_INVALIDATE: begin
          op_state <= OP_IDLE;
        end

        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // load the line buffer from the bank or the fill beats
  always_ff @(posedge clk) begin
    if (op_state == OP_EVICT_READ && step != 3'd0) begin
      line_depth[2'(step - 3'd1)] <= bank_rdata[127:0];
      line_stencil[2'(step - 3'd1)] <= bank_rdata[159:128];
    end
    if (op_state == OP_FILL_DATA && fill_taken) begin
      case (beat)
        2'd0: begin
          line_depth[0] <= fill_data_q[127:0];
          line_depth[1] <= fill_data_q[255:128];
        end
        2'd1: begin
          line_depth[2] <= fill_data_q[127:0];
          line_depth[3] <= fill_data_q[255:128];
        end
        default: begin
          for (int q = 0; q < 4; q++)
            line_stencil[q] <= fill_data_q[32*q +: 32];
        end
      endcase
    end
  end

  // Load the request address while valid is low. The miss line holds
  // during an operation, so the register is ready when valid rises.
  always_ff @(posedge clk) begin
    if (!req_valid_q)
      l2_req_addr <= miss_line_q;
  end

  assign lop_tag_wdata = miss_line_q;

  // Load the eviction data while valid is low, so the next beat is in
  // place on the edge that raises valid.
  always_ff @(posedge clk) begin
    if (!evict_valid_q)
      l2_evict_data <= evict_beat;
  end

endmodule
