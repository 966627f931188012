// Quad crossbar

module zrop_xbar
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // dispatch lanes
  input  logic [1:0]                   disp_valid,
  input  logic [15:0]                  disp_tag,
  input  logic [3:0]                   disp_bank,
  input  logic [2*QUAD_W-1:0]          disp_payload,

  // bank inputs
  output logic [NUM_BANKS-1:0]         bin_valid,
  output logic [NUM_BANKS*8-1:0]       bin_tag,
  output logic [NUM_BANKS*QUAD_W-1:0]  bin_payload,
  output logic [NUM_BANKS-1:0]         read_busy,

  // bank results
  input  logic [NUM_BANKS-1:0]         res_valid,
  input  logic [NUM_BANKS*8-1:0]       res_tag,
  input  logic [NUM_BANKS*4-1:0]       res_mask,
  input  logic [NUM_BANKS*ENTRY_W-1:0] res_entry,

  // result lanes
  output logic [1:0]                   lane_valid,
  output logic [15:0]                  lane_tag,
  output logic [7:0]                   lane_mask,
  output logic [2*ENTRY_W-1:0]         lane_entry
);

  localparam int NB = NUM_BANKS;

  // dispatch lane registers, cycle 1
  logic [1:0]        stage_valid_q;
  logic [7:0]        stage_tag_q [2];
  logic [1:0]        stage_bank_q [2];
  logic [QUAD_W-1:0] stage_payload_q [2];

  // bank input registers, cycle 2
  logic [NB-1:0]     bin_valid_q;

  // load the lane registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid_q <= 2'b00;
    else
      stage_valid_q <= disp_valid;
  end

  for (genvar k = 0; k < 2; k++) begin : gen_lane
    logic              stage_load;
    logic              stage_clk;
    logic [7:0]        tag_q;
    logic [1:0]        bank_q;
    logic [QUAD_W-1:0] payload_q;

    assign stage_load = disp_valid[k];

    // gate the lane registers
    zrop_clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (test_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= disp_tag[8*k +: 8];
      bank_q <= disp_bank[2*k +: 2];
      payload_q <= disp_payload[QUAD_W*k +: QUAD_W];
    end

    assign stage_tag_q[k] = tag_q;
    assign stage_bank_q[k] = bank_q;
    assign stage_payload_q[k] = payload_q;
  end

  // route each lane to its bank
  for (genvar b = 0; b < NB; b++) begin : gen_bank
    logic              from_lane0;
    logic              from_lane1;
    logic              bin_load;
    logic              bin_clk;
    logic [7:0]        tag_q;
    logic [QUAD_W-1:0] payload_q;

    assign from_lane0 = stage_valid_q[0] & (stage_bank_q[0] == 2'(b));
    assign from_lane1 = stage_valid_q[1] & (stage_bank_q[1] == 2'(b));
    assign read_busy[b] = from_lane0 | from_lane1;

    always_ff @(posedge clk) begin
      if (!rst_n)
        bin_valid_q[b] <= 1'b0;
      else
        bin_valid_q[b] <= from_lane0 | from_lane1;
    end

    assign bin_load = from_lane0 | from_lane1;

    // gate the bank input registers
    zrop_clock_gate u_cg_bin (
      .clk         (clk),
      .enable      (bin_load),
      .test_enable (test_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      if (from_lane1) begin
        tag_q <= stage_tag_q[1];
        payload_q <= stage_payload_q[1];
      end else begin
        tag_q <= stage_tag_q[0];
        payload_q <= stage_payload_q[0];
      end
    end

    assign bin_tag[8*b +: 8] = tag_q;
    assign bin_payload[QUAD_W*b +: QUAD_W] = payload_q;
  end

  assign bin_valid = bin_valid_q;

  // return each bank's result to the lane of its tag
  always_comb begin
    lane_valid = 2'b00;
    lane_tag = '0;
    lane_mask = '0;
    lane_entry = '0;
    for (int b = 0; b < NB; b++) begin
      for (int k = 0; k < 2; k++) begin
        if (res_valid[b] && res_tag[8*b] == 1'(k)) begin
          lane_valid[k] = 1'b1;
          lane_tag[8*k +: 8] = lane_tag[8*k +: 8] | res_tag[8*b +: 8];
          lane_mask[4*k +: 4] = lane_mask[4*k +: 4] | res_mask[4*b +: 4];
          lane_entry[ENTRY_W*k +: ENTRY_W] = lane_entry[ENTRY_W*k +: ENTRY_W] | res_entry[ENTRY_W*b +: ENTRY_W];
        end
      end
    end
  end

endmodule
