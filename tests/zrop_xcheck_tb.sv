// zrop control outputs after reset, four-state

module zrop_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.909;
  localparam int QUADS = 8;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 400;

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

  int cycle;
  int unknown_cycles;
  int checked_cycles;
  int allocated;
  int completed;
  int results;
  int fill_requests;
  int fill_beats;
  int evict_beats;
  bit axi_edge;
  bit phase_sampled;
  int fill_owed;
  int fill_wait;
  string stage;

  // Name every valid and ready output that is unknown
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(alloc_ready)) names = {names, " alloc_ready"};
    if ($isunknown(alloc_tag_valid)) names = {names, " alloc_tag_valid"};
    if ($isunknown(cmpl_ready)) names = {names, " cmpl_ready"};
    if ($isunknown(color_retire_valid)) names = {names, " color_retire_valid"};
    if ($isunknown(color_valid)) names = {names, " color_valid"};
    if ($isunknown(l2_req_valid)) names = {names, " l2_req_valid"};
    if ($isunknown(l2_fill_ready)) names = {names, " l2_fill_ready"};
    if ($isunknown(l2_evict_valid)) names = {names, " l2_evict_valid"};
    if ($isunknown(l2_ack_ready)) names = {names, " l2_ack_ready"};
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    return names;
  endfunction

  // Check the controls an eighth of a period before each rising edge
  initial begin : check_process
    string names;
    #(PERIOD / 2 - PERIOD / 8);
    forever begin
      names = unknown_controls();
      if (stage != "") begin
        checked_cycles++;
        if (names != "") begin
          unknown_cycles++;
          if (unknown_cycles <= 10)
            $error("xcheck: cycle %0d (%s): unknown%s", cycle, stage, names);
        end
      end
      #(PERIOD);
    end
  end

  // Clock, with the phase high before every second edge as the chip drives it
  initial begin : clock_process
    clk = 1'b0;
    axi_clk_phase = 1'b0;
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      axi_edge = phase_sampled;
      phase_sampled = axi_clk_phase;
      cycle++;
      #(PERIOD / 4);
      axi_clk_phase = (cycle % 2 == 0);
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Wait for the next rising edge and a quarter period after it
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 4);
  endtask

  // Answer both reset handshakes one edge after the request, as neighbours that owe nothing
  always @(posedge clk) begin
    cmpl_reset_ack <= cmpl_reset_req === 1'b1;
    l2_reset_ack <= l2_reset_req === 1'b1;
  end

  // Answer each fill request with three beats, in request order. The readies
  // stay low until the core reset pin is released, so that a request valid
  // left unknown by the reset is not cleared by a transfer.
  initial begin : l2_process
    l2_req_ready = 1'b0;
    l2_evict_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    l2_ack_valid = 1'b0;
    forever begin
      @(posedge clk);
      if (l2_req_valid === 1'b1 && l2_req_ready) begin
        fill_requests++;
        if (fill_owed == 0)
          fill_wait = 3;
        fill_owed += 3;
      end
      if (l2_fill_valid && l2_fill_ready === 1'b1) begin
        fill_beats++;
        fill_owed--;
      end
      if (l2_evict_valid === 1'b1 && l2_evict_ready)
        evict_beats++;
      #(PERIOD / 4);
      l2_req_ready = rst_n === 1'b1;
      l2_evict_ready = rst_n === 1'b1;
      l2_ack_valid = 1'b0;
      if (evict_beats == 3) begin
        l2_ack_valid = 1'b1;
        evict_beats = 0;
      end
      l2_fill_valid = 1'b0;
      if (fill_owed > 0) begin
        if (fill_wait > 0) begin
          fill_wait--;
        end else begin
          l2_fill_valid = 1'b1;
          l2_fill_data = {8{32'h3F000000}};
        end
      end
    end
  end

  // Count the results at the color port
  always @(posedge clk) begin
    if (color_valid === 2'b01 || color_valid === 2'b10)
      results++;
    else if (color_valid === 2'b11)
      results += 2;
  end

  // Write one register over AXI, waiting for each handshake on an axi_clk edge
  task automatic axi_write(bit [7:0] address, bit [31:0] data);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge clk); while (!(axi_edge && axi_awready === 1'b1 && axi_wready === 1'b1));
    #(PERIOD / 4);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do @(posedge clk); while (!(axi_edge && axi_bvalid === 1'b1));
    $display("xcheck: wrote 0x%08h to 0x%02h, response %0d", data, address, axi_bresp);
  endtask

  // Read one register over AXI
  task automatic axi_read(bit [7:0] address);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge clk); while (!(axi_edge && axi_arready === 1'b1));
    #(PERIOD / 4);
    axi_arvalid = 1'b0;
    do @(posedge clk); while (!(axi_edge && axi_rvalid === 1'b1));
    $display("xcheck: read 0x%08h from 0x%02h, response %0d", axi_rdata, address, axi_rresp);
  endtask

  initial begin : main_process
    int watchdog;

    // Hold every input at a defined value, both resets asserted
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    {test_mode, scan_en, scan_in} = '0;
    {alloc_valid, alloc_line, cmpl_valid, cmpl_tag, cmpl_depth, cmpl_stencil_ref, cmpl_coverage} = '0;
    {cmpl_back_facing, cmpl_qx, cmpl_qy} = '0;
    {cmpl_reset_ack, l2_reset_ack} = '0;
    color_ready = 1'b1;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_arvalid, axi_araddr} = '0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    $display("xcheck: both resets asserted");

    // Check from the second edge in reset on, once the synchronized resets have acted
    repeat (2)
      @(posedge clk);
    stage = "in reset";
    repeat (7)
      next_cycle();
    axi_rst_n = 1'b1;
    $display("xcheck: AXI reset released at cycle %0d", cycle);
    repeat (4)
      next_cycle();
    rst_n = 1'b1;
    $display("xcheck: core reset released at cycle %0d", cycle);

    // Idle
    stage = "idle";
    repeat (IDLE_CYCLES)
      next_cycle();
    $display("xcheck: %0d idle cycles after reset", IDLE_CYCLES);

    // Test state over AXI: depth test and write on, function ALWAYS
    stage = "AXI";
    axi_write(8'h00, 32'h0000001F);
    axi_read(8'h10);
    next_cycle();

    // Allocate the quads in pairs, both of a pair in the line of quad x allocated / 2
    stage = "traffic";
    while (allocated < QUADS) begin
      alloc_valid = 2'b11;
      alloc_line = {2{11'd0, 11'(allocated / 2)}};
      @(posedge clk);
      if (alloc_ready === 1'b1)
        allocated += 2;
      #(PERIOD / 4);
    end
    alloc_valid = 2'b00;
    repeat (4)
      next_cycle();
    $display("xcheck: %0d quads allocated", allocated);

    // Complete them in pairs, lane k for odd or even tags, in two lines of one bank row
    while (completed < QUADS) begin
      cmpl_valid = 2'b11;
      cmpl_tag = {8'(completed + 1), 8'(completed)};
      cmpl_qx = {12'(completed + 1), 12'(completed)};
      cmpl_qy = '0;
      cmpl_coverage = 8'hFF;
      cmpl_depth = {8{32'h3E800000}};
      cmpl_stencil_ref = 16'h0101;
      cmpl_back_facing = 2'b00;
      @(posedge clk);
      if (cmpl_ready === 2'b11)
        completed += 2;
      #(PERIOD / 4);
    end
    cmpl_valid = 2'b00;
    $display("xcheck: %0d quads completed", completed);

    // Wait for the results
    watchdog = 0;
    while (results < QUADS && watchdog < TRAFFIC_CYCLES) begin
      next_cycle();
      watchdog++;
    end
    repeat (20)
      next_cycle();
    $display("xcheck: %0d fill requests, %0d fill beats, %0d results", fill_requests, fill_beats, results);
    stage = "";

    if (results != QUADS)
      $error("xcheck: %0d of %0d quads gave a result, so the traffic did not run through", results, QUADS);
    if (unknown_cycles != 0) begin
      $display("check_xprop: FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
      $fatal(1, "xcheck: unknown control outputs");
    end
    if (results != QUADS) begin
      $display("check_xprop: FAIL, the traffic did not run through");
      $fatal(1, "xcheck: traffic incomplete");
    end
    $display("check_xprop: PASS, 14 valid and ready outputs known in %0d cycles from reset, idle and with %0d quads",
             checked_cycles, QUADS);
    $finish;
  end

endmodule
