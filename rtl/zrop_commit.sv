// Commit unit

module zrop_commit
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // hit check results
  input  logic [NUM_BANKS-1:0]        hc_valid,
  input  logic [NUM_BANKS*8-1:0]      hc_tag,
  input  logic [NUM_BANKS-1:0]        hc_hit,
  input  logic [NUM_BANKS*LINE_W-1:0] hc_line,
  input  logic [NUM_BANKS*LINE_W-1:0] hc_old_line,
  input  logic [NUM_BANKS*3-1:0]      hc_old_state,

  // commit and retire
  output logic [NUM_BANKS-1:0]        commit_bank,
  output logic [1:0]                  retire_valid,
  output logic [15:0]                 retire_tag,
  output logic [8:0]                  commit_ptr,
  output logic [1:0]                  done_clear_valid,
  output logic [15:0]                 done_clear_tag,

  // rewind and hold
  output logic                        rewind,
  output logic [7:0]                  rewind_tag,
  output logic                        dispatch_hold,

  // line operations
  output logic                        miss_req,
  output logic [1:0]                  miss_bank,
  output logic [LINE_W-1:0]           miss_line,
  output logic [LINE_W-1:0]           miss_old_line,
  output logic [2:0]                  miss_old_state,
  input  logic                        line_op_done,
  input  logic                        flush_hold,

  // events
  output logic [1:0]                  event_retired,
  output logic                        event_miss
);

  localparam int NB = NUM_BANKS;

  logic [8:0] head_q;
  logic [8:0] next_q;
  logic       miss_hold_q;
  logic       hold_q;

  logic [NB-1:0] head_match;
  logic [NB-1:0] next_match;
  logic       head_present;
  logic       head_hit;
  logic       next_present;
  logic       next_hit;
  logic       commit_head;
  logic       commit_next;
  logic       miss_head;
  logic       miss_next;
  logic       miss;
  logic [8:0] head_next;
  logic [NB-1:0] miss_select;
  logic [1:0] miss_bank_next;
  logic [LINE_W-1:0] miss_line_next;
  logic [LINE_W-1:0] miss_old_line_next;
  logic [2:0] miss_old_state_next;
  logic [1:0] retire_valid_next;
  logic [15:0] retire_tag_next;

  logic [NB-1:0] commit_bank_q;
  logic [1:0] done_clear_valid_q;
  logic [15:0] done_clear_tag_q;
  logic       rewind_q;
  logic [7:0] rewind_tag_q;
  logic       miss_req_q;
  logic [1:0] miss_bank_q;
  logic [LINE_W-1:0] miss_line_q;
  logic [LINE_W-1:0] miss_old_line_q;
  logic [2:0] miss_old_state_q;
  logic [1:0] event_retired_q;

  // find the head tag and the one after it
  for (genvar b = 0; b < NB; b++) begin : gen_match
    assign head_match[b] = hc_valid[b] & (hc_tag[8*b +: 8] == head_q[7:0]);
    assign next_match[b] = hc_valid[b] & (hc_tag[8*b +: 8] == next_q[7:0]);
  end

  assign head_present = |head_match;
  assign head_hit = |(head_match & hc_hit);
  assign next_present = |next_match;
  assign next_hit = |(next_match & hc_hit);

  // commit in tag order, hold the first miss
  assign commit_head = head_hit;
  assign commit_next = head_hit & next_hit;
  assign miss_head = head_present & ~head_hit & ~miss_hold_q;
  assign miss_next = head_hit & next_present & ~next_hit & ~miss_hold_q;
  assign miss = miss_head | miss_next;

  // send retire notices by lane
  assign retire_valid_next[0] = head_q[0] ? commit_next : commit_head;
  assign retire_valid_next[1] = head_q[0] ? commit_head : commit_next;
  assign retire_tag_next[7:0] = head_q[0] ? next_q[7:0] : head_q[7:0];
  assign retire_tag_next[15:8] = head_q[0] ? head_q[7:0] : next_q[7:0];

  assign retire_valid = retire_valid_next;
  assign retire_tag = retire_tag_next;

  // advance the commit pointer
  always_comb begin
    if (commit_next)
      head_next = next_q + 9'd1;
    else if (commit_head)
      head_next = next_q;
    else
      head_next = head_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 9'd0;
      next_q <= 9'd1;
    end else begin
      head_q <= head_next;
      next_q <= head_next + 9'd1;
    end
  end

  // select the missing bank
  assign miss_select = miss_head ? head_match : next_match;

  always_comb begin
    miss_bank_next = 2'd0;
    miss_line_next = '0;
    miss_old_line_next = '0;
    miss_old_state_next = '0;
    for (int b = 0; b < NB; b++) begin
      if (miss_select[b]) begin
        miss_bank_next = 2'(b);
        miss_line_next = hc_line[LINE_W*b +: LINE_W];
        miss_old_line_next = hc_old_line[LINE_W*b +: LINE_W];
        miss_old_state_next = hc_old_state[3*b +: 3];
      end
    end
  end

  // hold until the line operation is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_hold_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      miss_hold_q <= miss | (miss_hold_q & ~line_op_done);
      hold_q <= miss | (miss_hold_q & ~line_op_done) | flush_hold;
    end
  end

  // register the cycle 6 pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_bank_q <= '0;
      done_clear_valid_q <= 2'b00;
      rewind_q <= 1'b0;
      miss_req_q <= 1'b0;
      event_retired_q <= 2'd0;
    end else begin
      commit_bank_q <= (head_match | (next_match & {NB{head_hit}})) & hc_hit;
      done_clear_valid_q <= retire_valid_next;
      rewind_q <= miss;
      miss_req_q <= miss;
      event_retired_q <= {1'b0, commit_head} + {1'b0, commit_next};
    end
  end

  always_ff @(posedge clk) begin
    done_clear_tag_q <= retire_tag_next;
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      rewind_tag_q <= miss_head ? head_q[7:0] : next_q[7:0];
      miss_bank_q <= miss_bank_next;
      miss_line_q <= miss_line_next;
      miss_old_line_q <= miss_old_line_next;
      miss_old_state_q <= miss_old_state_next;
    end
  end

  // drive the outputs
  assign commit_bank = commit_bank_q;
  assign commit_ptr = head_q;
  assign done_clear_valid = done_clear_valid_q;
  assign done_clear_tag = done_clear_tag_q;
  assign rewind = rewind_q;
  assign rewind_tag = rewind_tag_q;
  assign dispatch_hold = hold_q;
  assign miss_req = miss_req_q;
  assign miss_bank = miss_bank_q;
  assign miss_line = miss_line_q;
  assign miss_old_line = miss_old_line_q;
  assign miss_old_state = miss_old_state_q;
  assign event_retired = event_retired_q;
  assign event_miss = miss_req_q;

endmodule
