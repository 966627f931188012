// Color interface

module zrop_colorif
  import zrop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // color stage
  input  logic                 color_ready,
  output logic [1:0]           color_retire_valid,
  output logic [15:0]          color_retire_tag,
  output logic [1:0]           color_valid,
  output logic [15:0]          color_tag,
  output logic [7:0]           color_mask,
  output logic [255:0]         color_depth,
  output logic [63:0]          color_stencil,

  // core side
  output logic                 color_ready_q,
  input  logic [1:0]           retire_valid,
  input  logic [15:0]          retire_tag,
  input  logic [1:0]           lane_valid,
  input  logic [15:0]          lane_tag,
  input  logic [7:0]           lane_mask,
  input  logic [2*ENTRY_W-1:0] lane_entry,
  output logic [1:0]           release_count,
  output logic [3:0]           event_samples
);

  logic        ready_q;
  logic [1:0]  retire_valid_q;
  logic [15:0] retire_tag_q;
  logic [1:0]  valid_q;
  logic [2:0]  pass_count [2];

  // register color_ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= color_ready;
  end

  assign color_ready_q = ready_q;

  // register the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= 2'b00;
      valid_q <= 2'b00;
    end else begin
      retire_valid_q <= retire_valid;
      valid_q <= lane_valid;
    end
  end

  // gate the retire tags on either retire notice
  logic retire_tag_load;
  logic retire_tag_clk;

  assign retire_tag_load = |retire_valid;

  zrop_clock_gate u_cg_retire_tag (
    .clk         (clk),
    .enable      (retire_tag_load),
    .test_enable (test_en),
    .gated_clk   (retire_tag_clk)
  );

  // load data by lane valid
  for (genvar k = 0; k < 2; k++) begin : gen_lane
    logic [7:0]   tag_q;
    logic [3:0]   mask_q;
    logic [127:0] depth_q;
    logic [31:0]  stencil_q;
    logic         result_load;
    logic         result_clk;

    always_ff @(posedge retire_tag_clk) begin
      if (retire_valid[k])
        retire_tag_q[8*k +: 8] <= retire_tag[8*k +: 8];
    end

    // gate the lane result
    assign result_load = lane_valid[k];

    zrop_clock_gate u_cg_result (
      .clk         (clk),
      .enable      (result_load),
      .test_enable (test_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      tag_q <= lane_tag[8*k +: 8];
      mask_q <= lane_mask[4*k +: 4];
      depth_q <= lane_entry[ENTRY_W*k +: 128];
      stencil_q <= lane_entry[ENTRY_W*k + E_STENCIL_LSB +: 32];
    end

    assign color_tag[8*k +: 8] = tag_q;
    assign color_mask[4*k +: 4] = mask_q;
    assign color_depth[128*k +: 128] = depth_q;
    assign color_stencil[32*k +: 32] = stencil_q;

    // count passed samples of a valid result
    always_comb begin
      pass_count[k] = 3'd0;
      for (int i = 0; i < 4; i++)
        pass_count[k] = pass_count[k] + {2'b00, mask_q[i] & valid_q[k]};
    end
  end

  // drive the outputs
  assign color_retire_valid = retire_valid_q & {2{rst_n}};
  assign color_retire_tag = retire_tag_q;
  assign color_valid = valid_q & {2{rst_n}};

  // count releases and samples
  assign release_count = {1'b0, valid_q[0]} + {1'b0, valid_q[1]};
  assign event_samples = {1'b0, pass_count[0]} + {1'b0, pass_count[1]};

endmodule
