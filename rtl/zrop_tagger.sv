// Sequence tagger

module zrop_tagger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  alloc_valid,
  output logic        alloc_ready,
  output logic [1:0]  alloc_tag_valid,
  output logic [15:0] alloc_tag,
  input  logic [1:0]  release_count,
  input  logic        hold,
  output logic [1:0]  take,
  output logic [8:0]  alloc_ptr,
  output logic [8:0]  inflight_count
);

  logic [1:0] take_q;
  logic       ready_q;
  logic [1:0] tag_valid_q;
  logic [15:0] tag_q;
  logic [8:0] alloc_ptr_q;
  logic [8:0] oldest_ptr_q;
  logic [8:0] inflight_q;
  logic [1:0] take_count;
  logic [8:0] alloc_ptr_next;
  logic [8:0] oldest_ptr_next;
  logic [8:0] inflight_next;
  logic [8:0] ready_limit;
  logic       ready_next;

  // take allocations
  always_ff @(posedge clk) begin
    if (!rst_n)
      take_q <= 2'b00;
    else
      take_q <= alloc_valid & {2{alloc_ready}};
  end

  // count tags
  assign take_count = {1'b0, take_q[0]} + {1'b0, take_q[1]};
  assign alloc_ptr_next = alloc_ptr_q + {7'd0, take_count};
  assign oldest_ptr_next = oldest_ptr_q + {7'd0, release_count};
  assign inflight_next = alloc_ptr_next - oldest_ptr_next;

  // Keep room for two tags that may be taken on the coming edge and two
  // more on the edge after it, because the ready register cannot see the
  // coming edge's transfer.
  assign ready_limit = ready_q ? 9'd252 : 9'd254;
  assign ready_next = (inflight_next <= ready_limit) & ~hold;

  // update pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q <= 9'd0;
      oldest_ptr_q <= 9'd0;
      inflight_q <= 9'd0;
      ready_q <= 1'b0;
    end else begin
      alloc_ptr_q <= alloc_ptr_next;
      oldest_ptr_q <= oldest_ptr_next;
      inflight_q <= inflight_next;
      ready_q <= ready_next;
    end
  end

  // present the tags
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid_q <= 2'b00;
    else
      tag_valid_q <= take_q;
  end

  // gate the tags on a taken allocation
  logic tag_load;
  logic tag_clk;

  assign tag_load = take_q[0];

  zrop_clock_gate u_cg_tag (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (test_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q[7:0] <= alloc_ptr_q[7:0];
    tag_q[15:8] <= alloc_ptr_q[7:0] + 8'd1;
  end

  // drive the outputs
  assign alloc_ready = ready_q & rst_n;
  assign alloc_tag_valid = tag_valid_q & {2{rst_n}};
  assign alloc_tag = tag_q;
  assign take = take_q;
  assign alloc_ptr = alloc_ptr_q;
  assign inflight_count = inflight_q;

endmodule
