// zrop depth and stencil unit

module zrop
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  // clock, phase, resets and test
  input  logic           clk,
  input  logic           axi_clk_phase,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // raster allocation
  input  logic [1:0]     alloc_valid,
  output logic           alloc_ready,
  output logic [1:0]     alloc_tag_valid,
  output logic [15:0]    alloc_tag,
  input  logic [43:0]    alloc_line,

  // shader completion, lane k for tags with bit 0 equal to k
  input  logic [1:0]     cmpl_valid,
  output logic [1:0]     cmpl_ready,
  input  logic [15:0]    cmpl_tag,
  input  logic [255:0]   cmpl_depth,
  input  logic [15:0]    cmpl_stencil_ref,
  input  logic [7:0]     cmpl_coverage,
  input  logic [1:0]     cmpl_back_facing,
  input  logic [23:0]    cmpl_qx,
  input  logic [23:0]    cmpl_qy,
  output logic           cmpl_reset_req,
  input  logic           cmpl_reset_ack,

  // color stage
  input  logic           color_ready,
  output logic [1:0]     color_retire_valid,
  output logic [15:0]    color_retire_tag,
  output logic [1:0]     color_valid,
  output logic [15:0]    color_tag,
  output logic [7:0]     color_mask,
  output logic [255:0]   color_depth,
  output logic [63:0]    color_stencil,

  // L2 fill request
  output logic           l2_req_valid,
  input  logic           l2_req_ready,
  output logic [21:0]    l2_req_addr,

  // L2 fill data
  input  logic           l2_fill_valid,
  output logic           l2_fill_ready,
  input  logic [255:0]   l2_fill_data,

  // L2 eviction data
  output logic           l2_evict_valid,
  input  logic           l2_evict_ready,
  output logic [21:0]    l2_evict_addr,
  output logic [255:0]   l2_evict_data,

  // L2 eviction acknowledge
  input  logic           l2_ack_valid,
  output logic           l2_ack_ready,

  // L2 reset handshake
  output logic           l2_reset_req,
  input  logic           l2_reset_ack,

  // AXI4-Lite state registers
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [7:0]     axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [7:0]     axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp
);

  localparam int NB = NUM_BANKS;

  // clocks and resets
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_sync_n;
  logic cmpl_reset_busy;
  logic l2_reset_busy;

  // tagger
  logic [8:0] alloc_ptr;
  logic [8:0] inflight_count;
  logic [1:0] release_count;

  logic [1:0] alloc_take;
  logic claim_queue_hold;

  // claims and line operations
  logic [8:0] dispatch_limit;
  logic claim_wait;
  logic claims_retired;
  logic [1:0] op_start;
  logic [3:0] op_bank;
  logic [9:0] op_set;
  logic [2*LINE_W-1:0] op_line;
  logic [1:0] op_replace;
  logic op_pop;
  logic [1:0] clear_valid;
  logic [13:0] clear_slot;
  logic flush_stop;
  logic invalidate_all;

  // reorder buffer and dispatch
  logic [8:0] commit_ptr;
  logic [1:0] done_clear_valid;
  logic [15:0] done_clear_tag;
  logic color_ready_q;
  logic [1:0] disp_valid;
  logic [15:0] disp_tag;
  logic [3:0] disp_bank;
  logic [2*QUAD_W-1:0] disp_payload;
  logic err_cmpl_tag;
  logic err_cmpl_dup;
  logic err_cmpl_lane;

  // crossbar to and from the banks
  logic [NB-1:0] bin_valid;
  logic [NB*8-1:0] bin_tag;
  logic [NB*QUAD_W-1:0] bin_payload;
  logic [NB-1:0] res_valid;
  logic [NB*8-1:0] res_tag;
  logic [NB*4-1:0] res_mask;
  logic [NB*ENTRY_W-1:0] res_entry;
  logic [1:0] lane_valid;
  logic [15:0] lane_tag;
  logic [7:0] lane_mask;
  logic [2*ENTRY_W-1:0] lane_entry;

  // quads in the commit stage
  logic [NB-1:0] hc_valid;

  // commit to color stage
  logic [1:0] retire_valid;
  logic [15:0] retire_tag;

  // bank ports of the line operations
  logic flush_busy;
  logic line_busy;
  logic [NB-1:0] read_busy;
  logic [NB-1:0] write_busy;
  logic [NB-1:0] lop_rd_en;
  logic [NB*7-1:0] lop_rd_addr;
  logic [NB*ENTRY_W-1:0] lop_rdata;
  logic [NB-1:0] lop_rdirty;
  logic [NB-1:0] lop_wr_en;
  logic [NB-1:0] lop_wr_sel;
  logic [13:0] fill_addr;
  logic [2*ENTRY_W-1:0] fill_data;
  logic [1:0] fill_last;
  logic [NB-1:0] tag_ren;
  logic [NB*5-1:0] tag_raddr;
  logic [NB*ENTRY_TAG_W-1:0] tag_rdata;
  logic [NB-1:0] tag_wen;
  logic [NB*5-1:0] tag_waddr;
  logic [NB*ENTRY_TAG_W-1:0] tag_wdata;
  logic [2*TAG_MAX_W-1:0] op_old_tag;
  logic request_pop;
  logic flush_read;
  logic [6:0] flush_read_slot;
  logic flush_tag_valid;
  logic [TAG_MAX_W-1:0] flush_tag;
  logic err_fill;
  logic err_ack;
  logic event_evict;

  // state registers
  logic [CFG_W-1:0] cfg;
  logic flush_start;
  logic [1:0] event_retired;
  logic [3:0] event_samples;
  logic axi_req;
  logic axi_req_write;
  logic [7:0] axi_req_addr;
  logic [31:0] axi_req_wdata;
  logic [3:0] axi_req_wstrb;
  logic axi_ack;
  logic [31:0] axi_ack_rdata;
  logic axi_ack_err;

  // scan chains are stitched after placement
  assign scan_out = 16'h0000;

  // clocks and resets
  zrop_clock_divider u_clock_divider (
    .clk           (clk),
    .phase         (axi_clk_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .axi_clk       (axi_clk)
  );

  zrop_reset_sync u_core_reset_sync (
    .clk           (clk),
    .rst_in_n      (rst_n),
    .rst_out_n     (core_rst_n)
  );

  zrop_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .rst_in_n      (axi_rst_n),
    .rst_out_n     (axi_rst_sync_n)
  );

  // reset handshakes with the shader side and the L2
  zrop_reset_handshake u_cmpl_reset_handshake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ack           (cmpl_reset_ack),
    .req           (cmpl_reset_req),
    .busy          (cmpl_reset_busy)
  );

  zrop_reset_handshake u_l2_reset_handshake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ack           (l2_reset_ack),
    .req           (l2_reset_req),
    .busy          (l2_reset_busy)
  );

  // sequence tagger
  zrop_tagger u_tagger (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_tag_valid (alloc_tag_valid),
    .alloc_tag       (alloc_tag),
    .release_count   (release_count),
    .hold            (cmpl_reset_busy | claim_queue_hold),
    .take            (alloc_take),
    .alloc_ptr       (alloc_ptr),
    .inflight_count  (inflight_count)
  );

  // line claims and hazard tracker
  zrop_claim #(.NUM_BANKS(NB)) u_claim (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_line      (alloc_line),
    .take            (alloc_take),
    .queue_hold      (claim_queue_hold),
    .commit_ptr      (commit_ptr),
    .tag_ren         (tag_ren),
    .tag_raddr       (tag_raddr),
    .tag_rdata       (tag_rdata),
    .tag_wen         (tag_wen),
    .tag_waddr       (tag_waddr),
    .tag_wdata       (tag_wdata),
    .op_start        (op_start),
    .op_bank         (op_bank),
    .op_set          (op_set),
    .op_line         (op_line),
    .op_replace      (op_replace),
    .op_old_tag      (op_old_tag),
    .op_pop          (op_pop),
    .request_pop     (request_pop),
    .clear_valid     (clear_valid),
    .clear_slot      (clear_slot),
    .flush_stop      (flush_stop),
    .flush_read      (flush_read),
    .flush_read_slot (flush_read_slot),
    .flush_tag_valid (flush_tag_valid),
    .flush_tag       (flush_tag),
    .invalidate_all  (invalidate_all),
    .claims_retired  (claims_retired),
    .dispatch_limit  (dispatch_limit),
    .claim_wait      (claim_wait)
  );

  // reorder buffer
  zrop_rob #(.NUM_BANKS(NB)) u_rob (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .cmpl_valid       (cmpl_valid),
    .cmpl_ready       (cmpl_ready),
    .cmpl_tag         (cmpl_tag),
    .cmpl_depth       (cmpl_depth),
    .cmpl_stencil_ref (cmpl_stencil_ref),
    .cmpl_coverage    (cmpl_coverage),
    .cmpl_back_facing (cmpl_back_facing),
    .cmpl_qx          (cmpl_qx),
    .cmpl_qy          (cmpl_qy),
    .cmpl_drop        (cmpl_reset_busy),
    .alloc_ptr        (alloc_ptr),
    .commit_ptr       (commit_ptr),
    .done_clear_valid (done_clear_valid),
    .done_clear_tag   (done_clear_tag),
    .dispatch_limit   (dispatch_limit),
    .color_ready_q    (color_ready_q),
    .disp_valid       (disp_valid),
    .disp_tag         (disp_tag),
    .disp_bank        (disp_bank),
    .disp_payload     (disp_payload),
    .err_cmpl_tag     (err_cmpl_tag),
    .err_cmpl_dup     (err_cmpl_dup),
    .err_cmpl_lane    (err_cmpl_lane)
  );

  // quad crossbar
  zrop_xbar #(.NUM_BANKS(NB)) u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .disp_valid    (disp_valid),
    .disp_tag      (disp_tag),
    .disp_bank     (disp_bank),
    .disp_payload  (disp_payload),
    .bin_valid     (bin_valid),
    .bin_tag       (bin_tag),
    .bin_payload   (bin_payload),
    .read_busy     (read_busy),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_mask      (res_mask),
    .res_entry     (res_entry),
    .lane_valid    (lane_valid),
    .lane_tag      (lane_tag),
    .lane_mask     (lane_mask),
    .lane_entry    (lane_entry)
  );

  // tile-cache banks
  for (genvar b = 0; b < NB; b++) begin : gen_bank
    zrop_bank #(.NUM_BANKS(NB)) u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_en        (scan_en),
      .cfg            (cfg),
      .bin_valid      (bin_valid[b]),
      .bin_tag        (bin_tag[b*8 +: 8]),
      .bin_payload    (bin_payload[b*QUAD_W +: QUAD_W]),
      .hc_valid       (hc_valid[b]),
      .res_valid      (res_valid[b]),
      .res_tag        (res_tag[b*8 +: 8]),
      .res_mask       (res_mask[b*4 +: 4]),
      .res_entry      (res_entry[b*ENTRY_W +: ENTRY_W]),
      .lop_rd_en      (lop_rd_en[b]),
      .lop_rd_addr    (lop_rd_addr[b*7 +: 7]),
      .lop_rdata      (lop_rdata[b*ENTRY_W +: ENTRY_W]),
      .lop_rdirty     (lop_rdirty[b]),
      .write_busy     (write_busy[b]),
      .lop_wr_en      (lop_wr_en[b]),
      .lop_wr_sel     (lop_wr_sel[b]),
      .fill_addr      (fill_addr),
      .fill_data      (fill_data),
      .fill_last      (fill_last),
      .invalidate_all (invalidate_all),
      .tag_ren        (tag_ren[b]),
      .tag_raddr      (tag_raddr[b*5 +: 5]),
      .tag_rdata      (tag_rdata[b*ENTRY_TAG_W +: ENTRY_TAG_W]),
      .tag_wen        (tag_wen[b]),
      .tag_waddr      (tag_waddr[b*5 +: 5]),
      .tag_wdata      (tag_wdata[b*ENTRY_TAG_W +: ENTRY_TAG_W])
    );
  end

  // commit unit
  zrop_commit #(.NUM_BANKS(NB)) u_commit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .hc_valid         (hc_valid),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .commit_ptr       (commit_ptr),
    .done_clear_valid (done_clear_valid),
    .done_clear_tag   (done_clear_tag),
    .event_retired    (event_retired)
  );

  // L2 interface and line operations
  zrop_l2if #(.NUM_BANKS(NB)) u_l2if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .reset_busy       (l2_reset_busy),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_data     (l2_fill_data),
    .l2_evict_valid   (l2_evict_valid),
    .l2_evict_ready   (l2_evict_ready),
    .l2_evict_addr    (l2_evict_addr),
    .l2_evict_data    (l2_evict_data),
    .l2_ack_valid     (l2_ack_valid),
    .l2_ack_ready     (l2_ack_ready),
    .op_start         (op_start),
    .op_bank          (op_bank),
    .op_set           (op_set),
    .op_line          (op_line),
    .op_replace       (op_replace),
    .op_old_tag       (op_old_tag),
    .op_pop           (op_pop),
    .request_pop      (request_pop),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .flush_start      (flush_start),
    .claims_retired   (claims_retired),
    .flush_read       (flush_read),
    .flush_read_slot  (flush_read_slot),
    .flush_tag_valid  (flush_tag_valid),
    .flush_tag        (flush_tag),
    .flush_stop       (flush_stop),
    .invalidate_all   (invalidate_all),
    .flush_busy       (flush_busy),
    .line_busy        (line_busy),
    .read_busy        (read_busy),
    .write_busy       (write_busy),
    .lop_rd_en        (lop_rd_en),
    .lop_rd_addr      (lop_rd_addr),
    .lop_rdata        (lop_rdata),
    .lop_rdirty       (lop_rdirty),
    .lop_wr_en        (lop_wr_en),
    .lop_wr_sel       (lop_wr_sel),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_last        (fill_last),
    .err_fill         (err_fill),
    .err_ack          (err_ack),
    .event_evict      (event_evict)
  );

  // color interface
  zrop_colorif u_colorif (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_en            (scan_en),
    .color_ready        (color_ready),
    .color_retire_valid (color_retire_valid),
    .color_retire_tag   (color_retire_tag),
    .color_valid        (color_valid),
    .color_tag          (color_tag),
    .color_mask         (color_mask),
    .color_depth        (color_depth),
    .color_stencil      (color_stencil),
    .color_ready_q      (color_ready_q),
    .retire_valid       (retire_valid),
    .retire_tag         (retire_tag),
    .lane_valid         (lane_valid),
    .lane_tag           (lane_tag),
    .lane_mask          (lane_mask),
    .lane_entry         (lane_entry),
    .release_count      (release_count),
    .event_samples      (event_samples)
  );

  // state registers
  zrop_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .req              (axi_req),
    .req_write        (axi_req_write),
    .req_addr         (axi_req_addr),
    .req_wdata        (axi_req_wdata),
    .req_wstrb        (axi_req_wstrb),
    .ack              (axi_ack),
    .ack_rdata        (axi_ack_rdata),
    .ack_err          (axi_ack_err),
    .cfg              (cfg),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .line_busy        (line_busy),
    .dispatch_hold    (claim_wait | flush_stop | line_busy),
    .inflight_count   (inflight_count),
    .err_cmpl_tag     (err_cmpl_tag),
    .err_cmpl_dup     (err_cmpl_dup),
    .err_cmpl_lane    (err_cmpl_lane),
    .err_fill         (err_fill),
    .err_ack          (err_ack),
    .event_retired    (event_retired),
    .event_samples    (event_samples),
    .event_miss       ({1'b0, op_start[0]} + {1'b0, op_start[1]}),
    .event_evict      (event_evict)
  );

  // AXI4-Lite slave
  zrop_axi u_axi (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .test_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .req              (axi_req),
    .req_write        (axi_req_write),
    .req_addr         (axi_req_addr),
    .req_wdata        (axi_req_wdata),
    .req_wstrb        (axi_req_wstrb),
    .ack              (axi_ack),
    .ack_rdata        (axi_ack_rdata),
    .ack_err          (axi_ack_err)
  );

endmodule
