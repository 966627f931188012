// Tile-cache bank

module zrop_bank
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [CFG_W-1:0]   cfg,

  // quad from the crossbar, cycle 3
  input  logic               bin_valid,
  input  logic [7:0]         bin_tag,
  input  logic [QUAD_W-1:0]  bin_payload,

  // quad in the commit stage, cycle 5
  output logic               hc_valid,

  // return register, cycle 7
  output logic               res_valid,
  output logic [7:0]         res_tag,
  output logic [3:0]         res_mask,
  output logic [ENTRY_W-1:0] res_entry,

  // line reads for evictions
  input  logic               lop_rd_en,
  input  logic [6:0]         lop_rd_addr,
  output logic [ENTRY_W-1:0] lop_rdata,
  output logic               lop_rdirty,

  // line writes from the two fill buses
  output logic               write_busy,
  input  logic               lop_wr_en,
  input  logic               lop_wr_sel,
  input  logic [13:0]        fill_addr,
  input  logic [2*ENTRY_W-1:0] fill_data,
  input  logic [1:0]         fill_last,
  input  logic               invalidate_all,

  // tag macro, kept by the claims
  input  logic               tag_ren,
  input  logic [4:0]         tag_raddr,
  output logic [ENTRY_TAG_W-1:0] tag_rdata,
  input  logic               tag_wen,
  input  logic [4:0]         tag_waddr,
  input  logic [ENTRY_TAG_W-1:0] tag_wdata
);

  localparam int DATA_W = 192;
  localparam int TAG_W = 46;

  // dirty lines
  logic [31:0] dirty;

  // macro ports
  // verilator lint_off UNUSEDSIGNAL
  logic [TAG_W-1:0]  tag_word;
  logic [DATA_W-1:0] data_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic              data_ren;
  logic [6:0]        data_raddr;
  logic              data_wen;
  logic [6:0]        data_waddr;
  logic [DATA_W-1:0] data_wdata;
  logic [DATA_W-1:0] data_wmask;

  // stage 3: bank read
  logic [LINE_W-1:0] in_line;
  logic [4:0]        in_set;
  logic [6:0]        in_addr;

  assign in_line = line_of(bin_payload[Q_QX_LSB +: 12], bin_payload[Q_QY_LSB +: 12]);
  assign in_set = set_of(in_line, NUM_BANKS);
  assign in_addr = {in_set, bin_payload[Q_QY_LSB], bin_payload[Q_QX_LSB]};

  // Line reads take only cycles in which no quad enters, so their enable
  // selects the macro address.
  assign data_ren = bin_valid | lop_rd_en;
  assign data_raddr = lop_rd_en ? lop_rd_addr : in_addr;

  logic              s4_valid;
  logic [7:0]        s4_tag;
  logic [QUAD_W-1:0] s4_quad;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= bin_valid;
  end

  // gate stage 4 data on the incoming valid
  logic s4_data_load;
  logic s4_data_clk;

  assign s4_data_load = bin_valid;

  zrop_clock_gate u_cg_s4_data (
    .clk         (clk),
    .enable      (s4_data_load),
    .test_enable (test_en),
    .gated_clk   (s4_data_clk)
  );

  always_ff @(posedge s4_data_clk) begin
    s4_tag <= bin_tag;
    s4_quad <= bin_payload;
  end

  // stage 4: forwarding
  logic [LINE_W-1:0] s4_line;
  logic [4:0]        s4_set;
  logic [6:0]        s4_addr;
  logic              s4_match1;
  logic              s4_match2;
  logic              s4_match3;
  logic [ENTRY_W-1:0] s4_old;

  assign s4_line = line_of(s4_quad[Q_QX_LSB +: 12], s4_quad[Q_QY_LSB +: 12]);
  assign s4_set = set_of(s4_line, NUM_BANKS);
  assign s4_addr = {s4_set, s4_quad[Q_QY_LSB], s4_quad[Q_QX_LSB]};

  logic               s5_valid;
  logic [7:0]         s5_tag;
  logic [Q_QX_LSB-1:0] s5_quad;
  logic [6:0]         s5_addr;
  logic [3:0]         s5_bypass;
  logic [ENTRY_W-1:0] s5_old;
  logic [27:0]        s5_face;
  logic [CFG_FRONT_LSB-1:0] s5_ctrl;

  logic               s6_valid;
  logic [7:0]         s6_tag;
  logic [6:0]         s6_addr;
  logic [3:0]         s6_mask;
  logic [ENTRY_W-1:0] s6_entry;

  logic               r7_forward;
  logic [6:0]         r7_addr;

  // Forward from the youngest older quad. Distance 1 is only flagged here
  // because its result is not ready until the end of this quad's cycle 5.
  assign s4_match1 = s5_valid & (s5_addr == s4_addr);
  assign s4_match2 = s6_valid & (s6_addr == s4_addr);
  assign s4_match3 = r7_forward & (r7_addr == s4_addr);
  assign s4_old = s4_match2 ? s6_entry : (s4_match3 ? res_entry : data_rdata[ENTRY_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  // gate stage 5 data on the stage 4 valid
  logic s5_data_load;
  logic s5_data_clk;

  assign s5_data_load = s4_valid;

  zrop_clock_gate u_cg_s5_data (
    .clk         (clk),
    .enable      (s5_data_load),
    .test_enable (test_en),
    .gated_clk   (s5_data_clk)
  );

  always_ff @(posedge s5_data_clk) begin
    s5_tag <= s4_tag;
    s5_quad <= s4_quad[Q_QX_LSB-1:0];
    s5_addr <= s4_addr;
    s5_bypass <= {4{s4_match1}};
    s5_old <= s4_old;
    s5_face <= s4_quad[Q_BACK_BIT] ? cfg[CFG_BACK_LSB +: 28] : cfg[CFG_FRONT_LSB +: 28];
    s5_ctrl <= cfg[CFG_FRONT_LSB-1:0];
  end

  assign hc_valid = s5_valid;

  // stage 5: bypass and test
  logic [ENTRY_W-1:0] s5_entry;
  logic [ENTRY_W-1:0] s5_result;
  logic [3:0]         s5_mask;

  // The bypass select is kept once per sample to hold its fan-out off the
  // forwarding loop. The face state was chosen in stage 4, so it is given
  // to the test for both faces and the back-facing bit leaves this stage.
  for (genvar i = 0; i < 4; i++) begin : gen_bypass
    assign s5_entry[32*i +: 32] = s5_bypass[i] ? s6_entry[32*i +: 32] : s5_old[32*i +: 32];
    assign s5_entry[E_STENCIL_LSB + 8*i +: 8] = s5_bypass[i] ? s6_entry[E_STENCIL_LSB + 8*i +: 8] : s5_old[E_STENCIL_LSB + 8*i +: 8];
  end

  zrop_zstest u_zstest (
    .cfg       ({s5_face, s5_face, s5_ctrl}),
    .quad      ({{(QUAD_W-Q_QX_LSB){1'b0}}, s5_quad}),
    .old_entry (s5_entry),
    .new_entry (s5_result),
    .pass_mask (s5_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  // gate stage 6 data on the stage 5 valid
  logic s6_data_load;
  logic s6_data_clk;

  assign s6_data_load = s5_valid;

  zrop_clock_gate u_cg_s6_data (
    .clk         (clk),
    .enable      (s6_data_load),
    .test_enable (test_en),
    .gated_clk   (s6_data_clk)
  );

  always_ff @(posedge s6_data_clk) begin
    s6_tag <= s5_tag;
    s6_addr <= s5_addr;
    s6_mask <= s5_mask;
    s6_entry <= s5_result;
  end

  // stage 6: write-back and return register
  logic write_back;

  assign write_back = s6_valid;
  assign write_busy = s5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      r7_forward <= 1'b0;
    end else begin
      res_valid <= s6_valid;
      r7_forward <= write_back;
    end
  end

  // gate the return register on the stage 6 valid
  logic res_data_load;
  logic res_data_clk;

  assign res_data_load = s6_valid;

  zrop_clock_gate u_cg_res_data (
    .clk         (clk),
    .enable      (res_data_load),
    .test_enable (test_en),
    .gated_clk   (res_data_clk)
  );

  always_ff @(posedge res_data_clk) begin
    res_tag <= s6_tag;
    res_mask <= s6_mask;
    res_entry <= s6_entry;
    r7_addr <= s6_addr;
  end

  // select the fill bus
  logic [6:0]         fill_waddr;
  logic [ENTRY_W-1:0] fill_wdata;
  logic               fill_wlast;

  assign fill_waddr = lop_wr_sel ? fill_addr[13:7] : fill_addr[6:0];
  assign fill_wdata = lop_wr_sel ? fill_data[2*ENTRY_W-1:ENTRY_W] : fill_data[ENTRY_W-1:0];
  assign fill_wlast = lop_wr_sel ? fill_last[1] : fill_last[0];

  // data macro write port, free for a fill whenever stage 6 is empty
  assign data_wen = write_back | lop_wr_en;
  assign data_waddr = lop_wr_en ? fill_waddr : s6_addr;
  assign data_wdata = {{(DATA_W-ENTRY_W){1'b0}}, (lop_wr_en ? fill_wdata : s6_entry)};
  assign data_wmask = {DATA_W{1'b1}};


  // A write-back makes its line dirty, and the last entry of a fill makes
  // the new line clean
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (!rst_n || invalidate_all)
        dirty[s] <= 1'b0;
      else if (lop_wr_en && fill_wlast && (fill_waddr[6:2] == 5'(s)))
        dirty[s] <= 1'b0;
      else if (write_back && (s6_addr[6:2] == 5'(s)))
        dirty[s] <= 1'b1;
    end
  end

  // line read back, the dirty bit registered to meet the macro data
  always_ff @(posedge clk) begin
    if (lop_rd_en)
      lop_rdirty <= dirty[lop_rd_addr[6:2]];
  end

  assign lop_rdata = data_rdata[ENTRY_W-1:0];
  assign tag_rdata = tag_word[ENTRY_TAG_W-1:0];

  // macros
  zrop_sram_32x46 u_tag (
    .clk   (clk),
    .ren   (tag_ren),
    .raddr (tag_raddr),
    .rdata (tag_word),
    .wen   (tag_wen),
    .waddr (tag_waddr),
    .wdata ({{(TAG_W-ENTRY_TAG_W){1'b0}}, tag_wdata}),
    .wmask ({TAG_W{1'b1}})
  );

  zrop_sram_128x64 u_data_0 (
    .clk   (clk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[63:0]),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[63:0]),
    .wmask (data_wmask[63:0])
  );

  zrop_sram_128x64 u_data_1 (
    .clk   (clk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[127:64]),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[127:64]),
    .wmask (data_wmask[127:64])
  );

  zrop_sram_128x64 u_data_2 (
    .clk   (clk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[191:128]),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[191:128]),
    .wmask (data_wmask[191:128])
  );

endmodule
