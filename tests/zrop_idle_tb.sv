// zrop idle bench

module zrop_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  zrop dut (.*);

  real period_ns;
  int period_ps;
  int idle_cycles;
  int cycle = 0;
  int busy_outputs = 0;
  realtime idle_from = 0.0;

  // Answer both reset handshakes as the shader side and the L2 would. An
  // unknown request is not acknowledged, because a netlist started from X
  // otherwise never sees the low acknowledge that ends its handshake.
  always @(posedge clk) begin
    #(period_ps / 4 / 1000.0);
    cmpl_reset_ack <= cmpl_reset_req === 1'b1;
    l2_reset_ack <= l2_reset_req === 1'b1;
  end

  // Pulse axi_clk_phase on even cycles, driven a quarter period after the edge
  always @(posedge clk) begin
    cycle++;
    #(period_ps / 4 / 1000.0);
    axi_clk_phase <= cycle % 2 == 0;
  end

  // Count any output that leaves its idle value once the block has settled
  always @(negedge clk) begin
    if (idle_from > 0.0 && $realtime > idle_from) begin
      if (alloc_tag_valid !== '0 || color_valid !== '0 || color_retire_valid !== '0 || l2_req_valid !== 1'b0 ||
          l2_evict_valid !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || cmpl_reset_req !== 1'b0 ||
          l2_reset_req !== 1'b0)
        busy_outputs++;
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    #(200_000.0);
    $display("BENCH FAIL: idle: watchdog expired at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 4000;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    // Hold every input quiet, with both resets asserted
    {alloc_valid, alloc_line, cmpl_valid, cmpl_tag, cmpl_depth, cmpl_stencil_ref, cmpl_coverage, cmpl_back_facing} = '0;
    {cmpl_qx, cmpl_qy, color_ready, l2_req_ready, l2_fill_valid, l2_fill_data} = '0;
    {l2_evict_ready, l2_ack_valid, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb} = '0;
    {axi_bready, axi_arvalid, axi_araddr, axi_rready, axi_clk_phase, cmpl_reset_ack, l2_reset_ack} = '0;
    {test_mode, scan_en, scan_in} = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk = 1'b0;
    $display("idle: clock period %0d ps, %0d idle cycles", period_ps, idle_cycles);

    fork
      forever begin
        #((period_ps / 2) / 1000.0);
        clk = 1'b1;
        #((period_ps - period_ps / 2) / 1000.0);
        clk = 1'b0;
      end
    join_none

    // Release both resets a quarter period after an edge
    repeat (8) @(posedge clk);
    #((period_ps / 4) / 1000.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("idle: resets released at %0.3f ns", $realtime);

    // Wait for both reset handshakes to end
    repeat (4) @(posedge clk);
    while (cmpl_reset_req !== 1'b0 || l2_reset_req !== 1'b0)
      @(posedge clk);
    repeat (16) @(posedge clk);
    idle_from = $realtime;
    $display("idle: handshakes done, idle from %0.3f ns", idle_from);
    $display("FIGURE idle_from_ns %0.3f", idle_from);

    // Run idle
    for (int count = 1; count <= idle_cycles; count++) begin
      @(posedge clk);
      if (count % 1000 == 0)
        $display("idle: %0d of %0d cycles", count, idle_cycles);
    end
    @(negedge clk);
    $display("FIGURE idle_to_ns %0.3f", $realtime);

    if (busy_outputs != 0) begin
      $display("BENCH FAIL: idle: an output left its idle value in %0d cycles", busy_outputs);
      $fatal(1, "busy outputs");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
