// zrop scan shift bench

module zrop_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_expect.svh"

  localparam real PERIOD = 10.0;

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

  int longest;
  int cycles;
  int seed;
  int failed_chains;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Count the cycles in which a chain's output differs from its input
  // delayed by a length, with or without inversion
  function automatic int mismatches(int chain, int delay, bit invert, int limit);
    int count = 0;
    for (int cycle = delay; cycle < cycles && count <= limit; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert))
        count++;
    end
    return count;
  endfunction

  // Name the delay and inversion that fit a failing chain, if any
  function automatic string best_fit(int chain);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert[0], 0) == 0)
          return $sformatf("its output fits %0d flops, %s", delay, invert ? "inverted" : "not inverted");
      end
    end
    return "no chain length fits its output";
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = 2 * longest + 256;
    sent = new[cycles];
    seen = new[cycles];

    // Hold the shift mode, the resets released and every other input low
    {alloc_valid, alloc_line, cmpl_valid, cmpl_tag, cmpl_depth, cmpl_stencil_ref, cmpl_coverage, cmpl_back_facing} = '0;
    {cmpl_qx, cmpl_qy, color_ready, l2_req_ready, l2_fill_valid, l2_fill_data} = '0;
    {l2_evict_ready, l2_ack_valid, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb} = '0;
    {axi_bready, axi_arvalid, axi_araddr, axi_rready, axi_clk_phase, cmpl_reset_ack, l2_reset_ack} = '0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk = 1'b0;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);

    // Sample the outputs and drive the next bits in the low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (cycle % 256 == 255)
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Check every bit that has passed through each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      string inversion;
      wrong = mismatches(chain, LENGTH[chain], INVERTED[chain], cycles);
      inversion = INVERTED[chain] ? "inverted" : "not inverted";
      if (wrong == 0) begin
        $display("scan: chain %0d, %0d bits out after %0d clocks, %s", chain, cycles - LENGTH[chain],
                 LENGTH[chain], inversion);
      end else begin
        failed_chains++;
        $display("scan: FAIL: chain %0d, %0d of %0d bits wrong after %0d clocks, %s; %s", chain, wrong,
                 cycles - LENGTH[chain], LENGTH[chain], inversion, best_fit(chain));
      end
    end
    if (failed_chains != 0) begin
      $display("scan: SHIFT FAIL, %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan: SHIFT PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
