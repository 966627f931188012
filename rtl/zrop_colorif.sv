// Color interface

module zrop_colorif
  import zrop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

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
  logic [15:0] tag_q;
  logic [7:0]  mask_q;
  logic [255:0] depth_q;
  logic [63:0] stencil_q;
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

  // load data by lane valid
  for (genvar k = 0; k < 2; k++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (retire_valid[k])
        retire_tag_q[8*k +: 8] <= retire_tag[8*k +: 8];
    end

    always_ff @(posedge clk) begin
      if (lane_valid[k]) begin
        tag_q[8*k +: 8] <= lane_tag[8*k +: 8];
        mask_q[4*k +: 4] <= lane_mask[4*k +: 4];
        depth_q[128*k +: 128] <= lane_entry[ENTRY_W*k +: 128];
        stencil_q[32*k +: 32] <= lane_entry[ENTRY_W*k + E_STENCIL_LSB +: 32];
      end
    end

    // count passed samples of a valid result
    always_comb begin
      pass_count[k] = 3'd0;
      for (int i = 0; i < 4; i++)
        pass_count[k] = pass_count[k] + {2'b00, mask_q[4*k + i] & valid_q[k]};
    end
  end

  // drive the outputs
  assign color_retire_valid = retire_valid_q & {2{rst_n}};
  assign color_retire_tag = retire_tag_q;
  assign color_valid = valid_q & {2{rst_n}};
  assign color_tag = tag_q;
  assign color_mask = mask_q;
  assign color_depth = depth_q;
  assign color_stencil = stencil_q;

  // count releases and samples
  assign release_count = {1'b0, valid_q[0]} + {1'b0, valid_q[1]};
  assign event_samples = {1'b0, pass_count[0]} + {1'b0, pass_count[1]};

endmodule
