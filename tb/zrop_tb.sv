// zrop testbench

module zrop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zrop_env::*;

  // block ports
  logic clk;
  logic axi_clk_phase;
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [1:0] alloc_valid;
  logic [43:0] alloc_line;
  logic alloc_ready;
  logic [1:0] alloc_tag_valid;
  logic [15:0] alloc_tag;
  logic [1:0] cmpl_valid;
  logic [1:0] cmpl_ready;
  logic [15:0] cmpl_tag;
  logic [255:0] cmpl_depth;
  logic [15:0] cmpl_stencil_ref;
  logic [7:0] cmpl_coverage;
  logic [1:0] cmpl_back_facing;
  logic [23:0] cmpl_qx;
  logic [23:0] cmpl_qy;
  logic cmpl_reset_req;
  logic cmpl_reset_ack;
  logic color_ready;
  logic [1:0] color_retire_valid;
  logic [15:0] color_retire_tag;
  logic [1:0] color_valid;
  logic [15:0] color_tag;
  logic [7:0] color_mask;
  logic [255:0] color_depth;
  logic [63:0] color_stencil;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [21:0] l2_req_addr;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [255:0] l2_fill_data;
  logic l2_evict_valid;
  logic l2_evict_ready;
  logic [21:0] l2_evict_addr;
  logic [255:0] l2_evict_data;
  logic l2_ack_valid;
  logic l2_ack_ready;
  logic l2_reset_req;
  logic l2_reset_ack;
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  zrop dut (
    .clk(clk),
    .axi_clk_phase(axi_clk_phase),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .alloc_valid(alloc_valid),
    .alloc_line(alloc_line),
    .alloc_ready(alloc_ready),
    .alloc_tag_valid(alloc_tag_valid),
    .alloc_tag(alloc_tag),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_tag(cmpl_tag),
    .cmpl_depth(cmpl_depth),
    .cmpl_stencil_ref(cmpl_stencil_ref),
    .cmpl_coverage(cmpl_coverage),
    .cmpl_back_facing(cmpl_back_facing),
    .cmpl_qx(cmpl_qx),
    .cmpl_qy(cmpl_qy),
    .cmpl_reset_req(cmpl_reset_req),
    .cmpl_reset_ack(cmpl_reset_ack),
    .color_ready(color_ready),
    .color_retire_valid(color_retire_valid),
    .color_retire_tag(color_retire_tag),
    .color_valid(color_valid),
    .color_tag(color_tag),
    .color_mask(color_mask),
    .color_depth(color_depth),
    .color_stencil(color_stencil),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .l2_evict_valid(l2_evict_valid),
    .l2_evict_ready(l2_evict_ready),
    .l2_evict_addr(l2_evict_addr),
    .l2_evict_data(l2_evict_data),
    .l2_ack_valid(l2_ack_valid),
    .l2_ack_ready(l2_ack_ready),
    .l2_reset_req(l2_reset_req),
    .l2_reset_ack(l2_reset_ack),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  bench env;
  bit bench_ready = 1'b0;

  function automatic void copy_inputs();
    axi_clk_phase = env.axi_clk_phase;
    test_mode = env.test_mode;
    scan_en = env.scan_en;
    scan_in = env.scan_in;
    alloc_valid = env.alloc_valid;
    alloc_line = env.alloc_line;
    cmpl_valid = env.cmpl_valid;
    cmpl_tag = env.cmpl_tag;
    cmpl_depth = env.cmpl_depth;
    cmpl_stencil_ref = env.cmpl_stencil_ref;
    cmpl_coverage = env.cmpl_coverage;
    cmpl_back_facing = env.cmpl_back_facing;
    cmpl_qx = env.cmpl_qx;
    cmpl_qy = env.cmpl_qy;
    cmpl_reset_ack = env.cmpl_reset_ack;
    color_ready = env.color_ready;
    l2_req_ready = env.l2_req_ready;
    l2_fill_valid = env.l2_fill_valid;
    l2_fill_data = env.l2_fill_data;
    l2_evict_ready = env.l2_evict_ready;
    l2_ack_valid = env.l2_ack_valid;
    l2_reset_ack = env.l2_reset_ack;
    axi_awvalid = env.axi_awvalid;
    axi_awaddr = env.axi_awaddr;
    axi_wvalid = env.axi_wvalid;
    axi_wdata = env.axi_wdata;
    axi_wstrb = env.axi_wstrb;
    axi_bready = env.axi_bready;
    axi_arvalid = env.axi_arvalid;
    axi_araddr = env.axi_araddr;
    axi_rready = env.axi_rready;
  endfunction

  function automatic void copy_outputs();
    env.scan_out = scan_out;
    env.alloc_ready = alloc_ready;
    env.alloc_tag_valid = alloc_tag_valid;
    env.alloc_tag = alloc_tag;
    env.cmpl_ready = cmpl_ready;
    env.cmpl_reset_req = cmpl_reset_req;
    env.color_retire_valid = color_retire_valid;
    env.color_retire_tag = color_retire_tag;
    env.color_valid = color_valid;
    env.color_tag = color_tag;
    env.color_mask = color_mask;
    env.color_depth = color_depth;
    env.color_stencil = color_stencil;
    env.l2_req_valid = l2_req_valid;
    env.l2_req_addr = l2_req_addr;
    env.l2_fill_ready = l2_fill_ready;
    env.l2_evict_valid = l2_evict_valid;
    env.l2_evict_addr = l2_evict_addr;
    env.l2_evict_data = l2_evict_data;
    env.l2_ack_ready = l2_ack_ready;
    env.l2_reset_req = l2_reset_req;
    env.axi_awready = axi_awready;
    env.axi_wready = axi_wready;
    env.axi_bvalid = axi_bvalid;
    env.axi_bresp = axi_bresp;
    env.axi_arready = axi_arready;
    env.axi_rvalid = axi_rvalid;
    env.axi_rdata = axi_rdata;
    env.axi_rresp = axi_rresp;
  endfunction

  // reset pins, each changed at its own random point of a cycle
  event core_pin_event;
  event axi_pin_event;
  int core_pin_delay = 0;
  int axi_pin_delay = 0;
  logic core_pin_value = 1'b1;
  logic axi_pin_value = 1'b1;

  initial begin : core_pin_process
    forever begin
      @(core_pin_event);
      #(core_pin_delay / 1000.0);
      rst_n = core_pin_value;
    end
  end

  initial begin : axi_pin_process
    forever begin
      @(axi_pin_event);
      #(axi_pin_delay / 1000.0);
      axi_rst_n = axi_pin_value;
      // a master in reset drives its valids low from the pin's fall
      if (!axi_pin_value && env.axi_valids_follow_reset) begin
        env.axi_valids_follow_reset = 0;
        env.axi_awvalid = 0;
        env.axi_wvalid = 0;
        env.axi_arvalid = 0;
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
      end
    end
  end

  // Every output comes from a register, so it may change only in the time
  // step of a rising edge of clk. The monitor sees every change.
  wire [747:0] block_outputs = {scan_out, alloc_ready, alloc_tag_valid, alloc_tag, cmpl_ready, cmpl_reset_req,
                                 color_retire_valid, color_retire_tag, color_valid, color_tag, color_mask,
                                 color_depth, color_stencil, l2_req_valid, l2_req_addr, l2_fill_ready,
                                 l2_evict_valid, l2_evict_addr, l2_evict_data, l2_ack_ready, l2_reset_req,
                                 axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                                 axi_rresp};
  realtime rise_time = 0.0;
  bit edge_check_on = 1'b0;
  int edge_reports = 0;

  always @(block_outputs) begin
    if (edge_check_on) begin
      env.checks_output_edges++;
      if ($realtime - rise_time > 0.0005 && edge_reports < 5) begin
        edge_reports++;
        env.fail($sformatf("an output changed %0.3f ns after the rising edge of clk", $realtime - rise_time));
      end
    end
  end

  // clock, drive a quarter period after the rising edge, sample an eighth before the next
  initial begin : cycle_process
    int core_offset;
    int axi_offset;
    clk = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (bench_ready);
    copy_inputs();
    #((env.period_ps / 2) / 1000.0);
    forever begin
      rise_time = $realtime;
      clk = 1'b1;
      env.cycle++;
      edge_check_on = 1'b1;
      env.reset_edge(core_offset, axi_offset);
      if (core_offset >= 0) begin
        core_pin_delay = core_offset;
        core_pin_value = env.rst_n;
        ->core_pin_event;
      end
      if (axi_offset >= 0) begin
        axi_pin_delay = axi_offset;
        axi_pin_value = env.axi_rst_n;
        ->axi_pin_event;
      end
      #((env.period_ps / 4) / 1000.0);
      env.drive_inputs();
      copy_inputs();
      #((env.period_ps / 2 - env.period_ps / 4) / 1000.0);
      clk = 1'b0;
      #((env.period_ps - env.period_ps / 2 - env.period_ps / 8) / 1000.0);
      copy_outputs();
      env.sample_outputs();
      ->env.sampled;
      #((env.period_ps / 8) / 1000.0);
    end
  end

  initial begin : main_process
    env = new();
    bench_ready = 1;
    env.run();
  end

endmodule
