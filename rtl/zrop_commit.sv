// Commit unit

module zrop_commit
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,

  // quads in the commit stage
  input  logic [NUM_BANKS-1:0]        hc_valid,

  // retire
  output logic [1:0]                  retire_valid,
  output logic [15:0]                 retire_tag,
  output logic [8:0]                  commit_ptr,
  output logic [1:0]                  done_clear_valid,
  output logic [15:0]                 done_clear_tag,

  // events
  output logic [1:0]                  event_retired
);

  localparam int NB = NUM_BANKS;

  logic [8:0] head_q;
  logic [8:0] next_q;
  logic [1:0] count;
  logic       commit_head;
  logic       commit_next;
  logic [8:0] head_next;
  logic [1:0] retire_valid_next;
  logic [15:0] retire_tag_next;

  logic [1:0] done_clear_valid_q;
  logic [15:0] done_clear_tag_q;
  logic [1:0] event_retired_q;

  // Quads reach the commit stage in tag order, at most two a cycle, because
  // dispatch is in order and never squashed. Commit them as they come.
  always_comb begin
    count = 2'd0;
    for (int b = 0; b < NB; b++)
      count = count + {1'b0, hc_valid[b]};
  end

  assign commit_head = count != 2'd0;
  assign commit_next = count == 2'd2;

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

  // register the cycle 6 pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_clear_valid_q <= 2'b00;
      event_retired_q <= 2'd0;
    end else begin
      done_clear_valid_q <= retire_valid_next;
      event_retired_q <= count;
    end
  end

  always_ff @(posedge clk) begin
    done_clear_tag_q <= retire_tag_next;
  end

  // drive the outputs
  assign commit_ptr = head_q;
  assign done_clear_valid = done_clear_valid_q;
  assign done_clear_tag = done_clear_tag_q;
  assign event_retired = event_retired_q;

endmodule
