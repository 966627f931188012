// zrop testbench environment

package zrop_env;

  import zrop_ref::*;
  import zrop_l2::*;

  localparam int PATTERN_REGION = 0;
  localparam int PATTERN_RASTER = 1;
  localparam int PATTERN_LINES = 2;
  localparam int PATTERN_TILES = 3;
  localparam int PATTERN_STREAM = 4;
  localparam int COMPLETE_WINDOW = 0;
  localparam int COMPLETE_BLOCK = 1;
  localparam int COLOR_ALWAYS = 0;
  localparam int COLOR_RANDOM = 1;
  localparam int COLOR_BURSTS = 2;

  // buffers of the L2 interface
  localparam int FILL_BUFFERS = 5;
  localparam int EVICTION_BUFFERS = 3;

  typedef struct {
    quad_t quad;
    line_addr_t line;
    int group;
  } queued_quad_t;

  typedef struct {
    int due;
    bit [1:0] valid;
    bit [7:0] tag0;
    bit [7:0] tag1;
  } tag_report_t;

  typedef struct {
    int lane;
    bit [7:0] tag;
    quad_t quad;
    int outcome;
  } injection_t;

  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int ready_delay;
    bit check_resp;
    bit [1:0] expect_resp;
    bit check_model;
    bit check_data;
    bit [31:0] expect_data;
    bit [31:0] expect_mask;
    bit check_busy;
    bit done;
    bit aborted;
    bit [1:0] resp;
    bit [31:0] rdata;
    int accept_cycle;
    int response_cycle;
    int post_cycle;
    int accept_epoch;
    int slverr_from;
  } access_t;

  typedef struct {
    bit [7:0] tag;
    quad_t quad;
  } stale_completion_t;

  localparam int RESET_NEVER = 32'h3FFF_FFFF;

  // Request of one reset handshake as the specification gives it: high from
  // the reset's third edge, ended on the edge after the acknowledge is seen
  // high, once it has been seen low since the request rose
  class handshake_predictor;
    string name;
    bit known;
    bit request;
    bit low_before;
    bit low_seen;
    bit ack_before;
    int start_edge;
    int end_edge;

    function new(string port);
      name = port;
      known = 0;
      request = 0;
      low_before = 0;
      low_seen = 0;
      ack_before = 0;
      start_edge = 0;
      end_edge = -1;
    endfunction

    // Advance over one rising edge with the acknowledge sampled on it. The
    // neighbours answer only from the first reset on, because the request
    // may rise at power-up before it.
    function void edge_taken(int number, bit ack, bit registers_in_reset);
      if (registers_in_reset) begin
        if (!known || !request) begin
          start_edge = number;
          low_before = 0;
          low_seen = 0;
        end
        known = 1;
        request = 1;
      end else if (known && request && ack_before && low_before) begin
        request = 0;
        end_edge = number;
      end
      low_before = low_seen;
      if (known && request && !ack)
        low_seen = 1;
      ack_before = ack;
    endfunction
  endclass

  class bench;
    // port values, copied to and from the pins every cycle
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


    function new();
      for (int t = 0; t < 256; t++) begin
        tag_quad[t].quad = '0;
        tag_quad[t].line = '0;
        tag_quad[t].group = 0;
        expected_result[t] = '0;
        last_result[t] = '0;
      end
      for (int i = 0; i < 2; i++) begin
        presented_quads[i].quad = '0;
        presented_quads[i].line = '0;
        presented_quads[i].group = 0;
        cmpl_presented_quad[i] = '0;
      end
      axi_clk_phase = 1'b0;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      alloc_valid = '0;
      alloc_line = '0;
      cmpl_valid = '0;
      cmpl_tag = '0;
      cmpl_depth = '0;
      cmpl_stencil_ref = '0;
      cmpl_coverage = '0;
      cmpl_back_facing = '0;
      cmpl_qx = '0;
      cmpl_qy = '0;
      cmpl_reset_ack = 1'b0;
      color_ready = 1'b0;
      l2_req_ready = 1'b0;
      l2_fill_valid = 1'b0;
      l2_fill_data = '0;
      l2_evict_ready = 1'b0;
      l2_ack_valid = 1'b0;
      l2_reset_ack = 1'b0;
      axi_awvalid = 1'b0;
      axi_awaddr = '0;
      axi_wvalid = 1'b0;
      axi_wdata = '0;
      axi_wstrb = '0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_araddr = '0;
      axi_rready = 1'b0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.909;
      if (!$value$plusargs("l2_latency=%d", l2_latency))
        l2_latency = 0;
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      model = new(64'(seed) * 64'h10001 + 64'(test_name.len()));
      l2 = new(model, 64'(seed));
      random = new(64'(seed) ^ 64'h5A5A);
      cmpl_handshake = new("completion");
      l2_handshake = new("L2");
    endfunction

    // run settings
    string test_name;
    int seed = 0;
    real period_ns = 0.0;
    int period_ps = 0;
    int max_cycles = 0;
    int watchdog_limit = 0;
    int l2_latency = 0;
    event sampled;

    zrop_model model;
    l2_agent l2;
    prng random;

    // rising edges so far, outputs are sampled before edge cycle + 1
    int cycle = 0;
    int errors_found = 0;
    bit [31:0] ignore_value = '0;
    bit run_finished = '0;

    // check counts
    int checks_notice = 0;
    int checks_result = 0;
    int checks_alloc = 0;
    int checks_completion = 0;
    int checks_quiet = 0;
    int checks_ready = 0;
    int checks_axi = 0;
    int checks_register = 0;
    int checks_phase = 0;
    int checks_output_edges = 0;

    // report a mismatch and stop after too many
    function void fail(string message);
      errors_found++;
      $display("MISMATCH [%0d] %s: %s", cycle, test_name, message);
      if (errors_found >= 20)
        finish_run();
    endfunction

    function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    //--------------------------------------------------------------------------
    // reset control

    bit request_core_assert = '0;
    bit request_core_release = '0;
    bit request_axi_assert = '0;
    bit request_axi_release = '0;
    bit reset_seen = '0;
    int core_epoch = 0;
    int core_resets = 0;
    int axi_resets = 0;

    // Edges of the latest reset of each domain: the pin changes in the cycle
    // before the first edge that samples it, at a random point of that cycle
    int core_fall_cycle = 0;
    int core_fall_offset = 0;
    int core_first_low = RESET_NEVER;
    int core_first_high = RESET_NEVER;
    int axi_fall_cycle = 0;
    int axi_fall_offset = 0;
    int axi_first_low = RESET_NEVER;
    int axi_first_high = RESET_NEVER;
    bit core_reset_pending = '0;
    int core_running_from = RESET_NEVER;
    int axi_running_from = RESET_NEVER;
    bit axi_abort_pending = '0;
    bit axi_master_reset = '1;
    int sampling_from = RESET_NEVER;

    // reset handshakes, predicted from the spec and answered by the neighbours
    handshake_predictor cmpl_handshake;
    handshake_predictor l2_handshake;
    bit cmpl_ack = '0;
    int cmpl_handshake_state = 0;
    int cmpl_handshake_timer = -1;
    bit cmpl_handshake_again = '0;
    logic cmpl_last_req = 1'bx;
    int cmpl_ack_delay_min = 1;
    int cmpl_ack_delay_max = 6;
    int cmpl_lower_delay_min = 0;
    int cmpl_lower_delay_max = 4;
    int cmpl_handshakes = 0;
    int cmpl_stale_ack_handshakes = 0;
    bit alloc_after_handshake = '0;
    int alloc_deadline = -1;
    int checks_handshake = 0;
    int checks_alloc_after_handshake = 0;

    //--------------------------------------------------------------------------
    // raster agent



    queued_quad_t alloc_queue[$];
    bit alloc_enable = '0;
    int alloc_percent = 0;
    int single_percent = 0;
    bit [1:0] alloc_presented = '0;
    queued_quad_t presented_quads[2];
    tag_report_t tag_reports[$];
    queued_quad_t tag_quad[256];
    int alloc_transfers = 0;
    int last_alloc_cycle = 0;
    int alloc_offer_cycle = 0;
    int max_in_flight = 0;
    int first_alloc_after_reset = -1;

    // traffic pattern

    int pattern = 0;
    int region_lx = 0;
    int region_ly = 0;
    int region_width = 0;
    int region_height = 0;
    int pattern_position = 0;
    int stream_lx = 0;
    int stream_ly = 0;
    int stream_width = 0;
    int tile_count = 0;
    int tile_lx[8] = '{default: 0};
    int tile_ly[8] = '{default: 0};
    int tile_quads = 0;
    bit distinct_banks = '0;
    bit raster_swap = '0;
    int previous_bank = 0;
    int cover_full_percent = 0;
    int back_percent = 0;
    int special_percent = 0;
    int quads_to_generate = 0;
    int generated = 0;

    //--------------------------------------------------------------------------
    // shader agent



    int pool[2][$];
    int block[2][$];
    int ready_cycle[256] = '{default: 0};
    int complete_mode = 0;
    int complete_window = 0;
    int complete_idle_percent = 0;
    bit group_held[int];
    injection_t injections[$];
    bit [1:0] cmpl_presented = '0;
    bit [7:0] cmpl_presented_tag[2] = '{default: '0};
    quad_t cmpl_presented_quad[2];
    bit cmpl_presented_injected[2] = '{default: '0};
    int cmpl_presented_expect[2] = '{default: 0};
    int cmpl_presented_epoch[2] = '{default: 0};
    bit cmpl_presented_stale[2] = '{default: '0};
    int completions = 0;
    int injected_completions = 0;

    // completions owed from before a core reset
    stale_completion_t stale[2][$];
    bit stale_after_reset = '0;
    int stale_cancel_percent = 0;
    int stale_gap_percent = 0;
    int stale_taken = 0;
    int stale_cancelled = 0;
    int stale_taken_cycle[256] = '{default: -1};

    //--------------------------------------------------------------------------
    // color agent and retire checks


    int color_mode = 0;
    int color_high_percent = 0;
    int color_burst_left = 0;
    bit color_state = '0;
    int last_ready_high = 0;
    int color_low_min = 1;
    int color_low_max = 24;
    int color_high_min = 1;
    int color_high_max = 40;
    int notices_after_fall = 0;
    int results_after_fall = 0;
    int max_notices_after_fall = 0;
    int max_results_after_fall = 0;
    int color_falls = 0;
    int full_rate_falls = 0;
    int notices_in_cycle[8] = '{default: 0};
    bit pending[256] = '{default: '0};
    int notice_cycle[256] = '{default: 0};
    result_t expected_result[256];
    bit [1:0] late_reported[256] = '{default: '0};
    int pending_order[$];
    int notices = 0;
    int results = 0;
    int max_latency = 0;
    int last_progress = 0;
    result_t last_result[256];

    //--------------------------------------------------------------------------
    // L2 statistics

    int fills_per_bank[4] = '{default: 0};
    int evictions_per_bank[4] = '{default: 0};
    int fill_beats_refused = 0;

    // new lines in claim order, for cases that check the request order
    line_addr_t expected_requests[$];

    //--------------------------------------------------------------------------
    // AXI master


    access_t accesses[int];
    int write_queue[$];
    int read_queue[$];
    int write_current = 0;
    int write_age = 0;
    int read_current = 0;
    int read_age = 0;
    int slave_busy = 0;
    int busy_id = 0;
    int response_seen = 0;
    bit [1:0] seen_resp = '0;
    bit [31:0] seen_rdata = '0;
    int next_access_id = 0;
    int axi_random_delays = 0;
    int axi_writes_done = 0;
    int axi_reads_done = 0;
    int axi_slverr_seen = 0;
    bit [45:0] axi_outputs_mid = '0;
    int last_zero_in_flight = 0;
    bit phase_pulses = 1'b1;
    bit reset_on_offer = 1'b0;
    bit axi_reset_on_offer = 1'b0;
    bit axi_valids_follow_reset = 1'b0;

    //--------------------------------------------------------------------------
    // reset windows, in sample cycles: outputs low from edge n+1, registers
    // reset on edges n+2 to m+1, where n and m are the first edges to sample
    // the pin low and high

    function bit core_quiet(int at);
      return reset_seen && at >= core_first_low + 1 && at <= core_first_high + 1;
    endfunction

    function bit core_registers_in_reset(int edge_number);
      return edge_number >= core_first_low + 2 && edge_number <= core_first_high + 1;
    endfunction

    function bit core_running(int at);
      return reset_seen && !core_quiet(at) && at >= core_running_from;
    endfunction

    // the slave takes the core reset on its next edge
    function bit axi_ready_blocked(int at);
      int first;
      first = core_first_low + 2 + (core_first_low % 2);
      return reset_seen && at >= first && at <= core_first_high + 1;
    endfunction

    function bit axi_quiet(int at);
      return reset_seen && at >= axi_first_low + 2 && at <= axi_first_high + 3;
    endfunction

    function bit axi_running(int at);
      return reset_seen && !axi_quiet(at) && at >= axi_running_from;
    endfunction

    function void check_core_quiet(string when);
      checks_quiet++;
      if (alloc_ready !== 1'b0 || alloc_tag_valid !== 2'b00 || cmpl_ready !== 2'b00 ||
          color_retire_valid !== 2'b00 || color_valid !== 2'b00 || l2_req_valid !== 1'b0 ||
          l2_fill_ready !== 1'b0 || l2_evict_valid !== 1'b0 || l2_ack_ready !== 1'b0)
        fail($sformatf("%s: core valid or ready high in core reset (alloc_ready %b tag_valid %b cmpl_ready %b retire %b color %b req %b fill_ready %b evict %b ack_ready %b)",
                       when, alloc_ready, alloc_tag_valid, cmpl_ready, color_retire_valid, color_valid,
                       l2_req_valid, l2_fill_ready, l2_evict_valid, l2_ack_ready));
    endfunction

    function void check_axi_blocked(string when);
      checks_quiet++;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("%s: AXI ready high in core reset (aw %b w %b ar %b)", when, axi_awready, axi_wready,
                       axi_arready));
    endfunction

    function void check_axi_quiet(string when);
      checks_quiet++;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0)
        fail($sformatf("%s: AXI valid or ready high in AXI reset (aw %b w %b b %b ar %b r %b)", when, axi_awready,
                       axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    endfunction

    //--------------------------------------------------------------------------
    // model side of the resets

    // Keep the shader's open completions as owed ones, so that they are
    // still delivered or cancelled during the completion handshake
    function void clear_core_agents();
      stale_completion_t entry;
      tag_reports.delete();
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < block[lane].size(); i++) begin
          entry.tag = 8'(block[lane][i]);
          entry.quad = tag_quad[block[lane][i]].quad;
          stale[lane].push_back(entry);
        end
        for (int i = 0; i < pool[lane].size(); i++) begin
          entry.tag = 8'(pool[lane][i]);
          entry.quad = tag_quad[pool[lane][i]].quad;
          stale[lane].push_back(entry);
        end
        pool[lane].delete();
        block[lane].delete();
      end
      injections.delete();
      for (int t = 0; t < 256; t++) begin
        pending[t] = 0;
        late_reported[t] = 2'b00;
      end
      pending_order.delete();
      alloc_deadline = -1;
      first_alloc_after_reset = -1;
      core_epoch++;
    endfunction

    // An access accepted and not answered gets SLVERR, except one that the
    // core answered on the last edges before its registers reset
    function void on_core_reset();
      if (slave_busy != 0 && response_seen == 0) begin
        accesses[busy_id].check_resp = 0;
        accesses[busy_id].slverr_from = cycle + 5;
        accesses[busy_id].check_model = 0;
        accesses[busy_id].check_data = 0;
        accesses[busy_id].check_busy = 0;
      end
      model.core_reset();
      clear_core_agents();
      core_resets++;
    endfunction

    function void on_axi_reset();
      if (write_current >= 0) begin
        accesses[write_current].done = 1;
        accesses[write_current].aborted = 1;
        write_current = -1;
      end
      if (read_current >= 0) begin
        accesses[read_current].done = 1;
        accesses[read_current].aborted = 1;
        read_current = -1;
      end
      if (slave_busy != 0) begin
        accesses[busy_id].done = 1;
        accesses[busy_id].aborted = 1;
        slave_busy = 0;
      end
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_master_reset = 1;
      axi_resets++;
    endfunction


    //--------------------------------------------------------------------------
    // traffic generation

    function quad_t make_quad(int lx, int ly, int index);
      quad_t quad;
      quad.qx = 12'(2 * lx + (index & 1));
      quad.qy = 12'(2 * ly + (index >> 1));
      for (int i = 0; i < 4; i++)
        quad.depth[32*i +: 32] = depth_value(random.next(), special_percent);
      quad.stencil_ref = stencil_value(random.next());
      quad.coverage = random.chance(cover_full_percent) ? 4'hF : 4'(random.below(16));
      quad.back_facing = random.chance(back_percent);
      return quad;
    endfunction

    function void push_quad(quad_t quad, int group);
      queued_quad_t entry;
      entry.quad = quad;
      entry.line = line_of(quad.qx, quad.qy);
      entry.group = group;
      alloc_queue.push_back(entry);
    endfunction

    function void generate_quad();
      int lx;
      int ly;
      int index;
      int rest;
      int tile;
      int bank;
      lx = 0;
      ly = 0;
      index = 0;
      case (pattern)
        PATTERN_RASTER: begin
          rest = pattern_position % (region_width * 4);
          ly = region_ly + (pattern_position / (region_width * 4)) % region_height;
          lx = region_lx + 2 * (rest / 8);
          if (rest % 2 == 0)
            raster_swap = bank_of(line_at(lx, ly)) == previous_bank;
          lx = lx + ((rest % 2) ^ int'(raster_swap));
          index = (rest % 8) / 2;
        end
        PATTERN_LINES: begin
          rest = pattern_position % (region_width * 4);
          ly = region_ly + (pattern_position / (region_width * 4)) % region_height;
          lx = region_lx + rest / 4;
          index = rest % 4;
        end

        // two neighbouring lines at a time, each line once
        PATTERN_STREAM: begin
          rest = pattern_position % 8;
          lx = stream_lx + (2 * (pattern_position / 8)) % stream_width + rest % 2;
          ly = stream_ly + (2 * (pattern_position / 8)) / stream_width;
          index = rest / 2;
        end
        default: begin
          tile = (pattern_position / tile_quads) % tile_count;
          for (int attempt = 0; attempt < 8; attempt++) begin
            if (pattern == PATTERN_TILES) begin
              lx = tile_lx[tile] + random.below(4);
              ly = tile_ly[tile] + random.below(4);
            end else begin
              lx = region_lx + random.below(region_width);
              ly = region_ly + random.below(region_height);
            end
            bank = bank_of(line_at(lx, ly));
            if (!distinct_banks || bank != previous_bank)
              break;
          end

          // step to a neighbouring line when every draw hit the previous bank
          if (distinct_banks && bank == previous_bank) begin
            if (pattern == PATTERN_TILES) begin
              lx = lx + 1 < tile_lx[tile] + 4 ? lx + 1 : lx - 1;
            end else if (region_width > 1) begin
              lx = lx + 1 < region_lx + region_width ? lx + 1 : lx - 1;
            end else if (region_height > 1) begin
              ly = ly + 1 < region_ly + region_height ? ly + 1 : ly - 1;
            end
          end
          index = random.below(4);
        end
      endcase
      previous_bank = bank_of(line_at(lx, ly));
      pattern_position++;
      push_quad(make_quad(lx, ly, index), 0);
      quads_to_generate--;
      generated++;
    endfunction

    //--------------------------------------------------------------------------
    // drive

    function void raster_drive();
      while (alloc_queue.size() < 4 && quads_to_generate > 0)
        generate_quad();
      if (alloc_presented == 2'b00 && alloc_enable && alloc_queue.size() != 0 && random.chance(alloc_percent) &&
          !(alloc_after_handshake && completion_handshake_open())) begin
        presented_quads[0] = alloc_queue.pop_front();
        alloc_presented = 2'b01;
        alloc_offer_cycle = cycle;
        if (alloc_queue.size() != 0 && !random.chance(single_percent)) begin
          presented_quads[1] = alloc_queue.pop_front();
          alloc_presented = 2'b11;
        end
      end
      alloc_valid = alloc_presented;

      // lines of the lanes offered, noise on the others
      for (int lane = 0; lane < 2; lane++)
        alloc_line[22*lane +: 22] = alloc_presented[lane] ? presented_quads[lane].line : 22'(random.next());
    endfunction

    function int pick_completion(int lane);
      int candidates[$];
      int tag;
      int choice;
      int waited;
      for (int i = 0; i < pool[lane].size() && candidates.size() < complete_window; i++)
        if (!group_held.exists(tag_quad[pool[lane][i]].group))
          candidates.push_back(pool[lane][i]);

      // shuffled blocks, one tag a lane each cycle once the backlog is full
      if (complete_mode == COMPLETE_BLOCK) begin
        if (block[lane].size() == 0 && candidates.size() != 0) begin
          waited = cycle - ready_cycle[candidates[0]];
          if (candidates.size() >= complete_window || waited >= 2 * complete_window) begin
            block[lane] = candidates;
            for (int i = block[lane].size() - 1; i > 0; i--) begin
              choice = random.below(i + 1);
              tag = block[lane][i];
              block[lane][i] = block[lane][choice];
              block[lane][choice] = tag;
            end
          end
        end
        if (block[lane].size() == 0)
          return -1;
        tag = block[lane].pop_front();

      // random pick in a window, the oldest forced after waiting a full window
      end else begin
        if (candidates.size() == 0)
          return -1;
        waited = cycle - ready_cycle[candidates[0]];
        if (waited >= complete_window)
          tag = candidates[0];
        else if (candidates.size() < complete_window || random.chance(complete_idle_percent))
          return -1;
        else
          tag = candidates[random.below(candidates.size())];
      end

      for (int i = 0; i < pool[lane].size(); i++) begin
        if (pool[lane][i] == tag) begin
          pool[lane].delete(i);
          break;
        end
      end
      return tag;
    endfunction

    function bit completion_handshake_open();
      return cmpl_handshake.request || core_reset_pending || core_quiet(cycle);
    endfunction

    function bit owes_completions();
      return stale[0].size() != 0 || stale[1].size() != 0;
    endfunction

    // shader side of the completion handshake
    function void shader_handshake_drive();
      case (cmpl_handshake_state)
        HANDSHAKE_OWING: begin
          if (!owes_completions()) begin
            if (cmpl_handshake_timer < 0)
              cmpl_handshake_timer = random.range(cmpl_ack_delay_min, cmpl_ack_delay_max);
            if (cmpl_handshake_timer == 0) begin
              cmpl_ack = 1;
              cmpl_handshake_state = HANDSHAKE_ACKED;
              cmpl_handshake_timer = -1;
            end else begin
              cmpl_handshake_timer--;
            end
          end
        end
        HANDSHAKE_LOWERING: begin
          if (cmpl_handshake_timer <= 0) begin
            cmpl_ack = 0;
            cmpl_handshake_state = cmpl_handshake_again ? HANDSHAKE_OWING : HANDSHAKE_IDLE;
            cmpl_handshake_again = 0;
            cmpl_handshake_timer = -1;
          end else begin
            cmpl_handshake_timer--;
          end
        end
        default: ;
      endcase
      cmpl_reset_ack = cmpl_ack;
    endfunction

    function void shader_handshake_sample();
      if (cmpl_reset_req === 1'b1 && cmpl_last_req !== 1'b1) begin
        cmpl_handshakes++;
        if (cmpl_ack) begin
          cmpl_stale_ack_handshakes++;
          cmpl_handshake_again = 1;
        end else begin
          cmpl_handshake_state = HANDSHAKE_OWING;
          cmpl_handshake_timer = -1;
        end
      end
      if (cmpl_reset_req === 1'b0 && cmpl_handshake_state == HANDSHAKE_ACKED) begin
        cmpl_handshake_state = HANDSHAKE_LOWERING;
        cmpl_handshake_timer = random.range(cmpl_lower_delay_min, cmpl_lower_delay_max);
      end
      cmpl_last_req = cmpl_reset_req;
    endfunction

    function void shader_drive();
      int tag;
      int found;
      quad_t quad;
      shader_handshake_drive();
      for (int lane = 0; lane < 2; lane++) begin
        cmpl_presented[lane] = 0;
        cmpl_presented_injected[lane] = 0;
        cmpl_presented_stale[lane] = 0;

        // owed completions go first, some cancelled instead
        if (stale[lane].size() != 0) begin
          if (!stale_after_reset || core_running(cycle)) begin
            while (stale[lane].size() != 0 && random.chance(stale_cancel_percent)) begin
              void'(stale[lane].pop_front());
              stale_cancelled++;
            end
            if (stale[lane].size() != 0 && !random.chance(stale_gap_percent)) begin
              cmpl_presented[lane] = 1;
              cmpl_presented_stale[lane] = 1;
              cmpl_presented_tag[lane] = stale[lane][0].tag;
              cmpl_presented_quad[lane] = stale[lane][0].quad;
              cmpl_presented_expect[lane] = -1;
              void'(stale[lane].pop_front());
            end
          end
        end else begin
          found = -1;
          foreach (injections[i]) begin
            if (injections[i].lane == lane) begin
              found = i;
              break;
            end
          end
          if (found >= 0) begin
            cmpl_presented[lane] = 1;
            cmpl_presented_injected[lane] = 1;
            cmpl_presented_tag[lane] = injections[found].tag;
            cmpl_presented_quad[lane] = injections[found].quad;
            cmpl_presented_expect[lane] = injections[found].outcome;
            injections.delete(found);
          end else begin
            tag = pick_completion(lane);
            if (tag >= 0) begin
              cmpl_presented[lane] = 1;
              cmpl_presented_tag[lane] = 8'(tag);
              cmpl_presented_quad[lane] = tag_quad[tag].quad;
              cmpl_presented_expect[lane] = -1;
            end
          end
        end
        cmpl_presented_epoch[lane] = core_epoch;
        if (cmpl_presented[lane]) begin
          quad = cmpl_presented_quad[lane];
          cmpl_tag[8*lane +: 8] = cmpl_presented_tag[lane];
        end else begin
          quad = quad_t'(165'(random.bits256()));
          cmpl_tag[8*lane +: 8] = 8'(random.next());
        end
        cmpl_depth[128*lane +: 128] = quad.depth;
        cmpl_stencil_ref[8*lane +: 8] = quad.stencil_ref;
        cmpl_coverage[4*lane +: 4] = quad.coverage;
        cmpl_back_facing[lane] = quad.back_facing;
        cmpl_qx[12*lane +: 12] = quad.qx;
        cmpl_qy[12*lane +: 12] = quad.qy;
      end
      cmpl_valid = cmpl_presented;
    endfunction

    function void color_drive();
      case (color_mode)
        COLOR_RANDOM: color_state = random.chance(color_high_percent);
        COLOR_BURSTS: begin
          if (color_burst_left <= 0) begin
            color_state = !color_state;
            color_burst_left = color_state ? random.range(color_high_min, color_high_max) :
                                             random.range(color_low_min, color_low_max);
          end
          color_burst_left--;
        end
        default: color_state = 1;
      endcase
      color_ready = color_state;
    endfunction

    function void l2_drive();
      l2.drive(cycle);
      l2_req_ready = l2.req_ready;
      l2_evict_ready = l2.evict_ready;
      l2_fill_valid = l2.fill_valid;
      l2_fill_data = l2.fill_data;
      l2_ack_valid = l2.ack_valid;
      l2_reset_ack = l2.reset_ack;
    endfunction

    function int pick_delay(int low, int high);
      if (axi_random_delays == 0)
        return low;
      return random.range(low, high);
    endfunction

    function void axi_drive();
      access_t access;
      if (axi_master_reset) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
        axi_bready = 0;
        axi_rready = 0;
        return;
      end
      if (write_current < 0 && write_queue.size() != 0) begin
        write_current = write_queue.pop_front();
        write_age = 0;
      end
      if (read_current < 0 && read_queue.size() != 0) begin
        read_current = read_queue.pop_front();
        read_age = 0;
      end

      // write address and data
      if (write_current >= 0) begin
        access = accesses[write_current];
        axi_awvalid = write_age >= access.address_delay;
        axi_wvalid = write_age >= access.data_delay;
        axi_awaddr = axi_awvalid ? access.addr : 8'(random.next());
        axi_wdata = axi_wvalid ? access.data : 32'(random.next());
        axi_wstrb = axi_wvalid ? access.strobe : 4'(random.next());
        write_age++;
      end else begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_awaddr = 8'(random.next());
        axi_wdata = 32'(random.next());
        axi_wstrb = 4'(random.next());
      end

      // read address
      if (read_current >= 0) begin
        access = accesses[read_current];
        axi_arvalid = read_age >= access.address_delay;
        axi_araddr = axi_arvalid ? access.addr : 8'(random.next());
        read_age++;
      end else begin
        axi_arvalid = 0;
        axi_araddr = 8'(random.next());
      end

      // response readies
      if (slave_busy == 1)
        axi_bready = accesses[busy_id].ready_delay < 0 || response_seen > accesses[busy_id].ready_delay;
      else
        axi_bready = random.chance(50);
      if (slave_busy == 2)
        axi_rready = accesses[busy_id].ready_delay < 0 || response_seen > accesses[busy_id].ready_delay;
      else
        axi_rready = random.chance(50);
    endfunction

    function void drive_inputs();
      raster_drive();
      shader_drive();
      color_drive();
      l2_drive();
      if (cycle % 2 == 0)
        axi_drive();
      axi_clk_phase = phase_pulses && cycle % 2 == 0;
    endfunction

    //--------------------------------------------------------------------------
    // sample

    function void reset_checks();
      if (core_quiet(cycle))
        check_core_quiet("core reset");
      if (axi_ready_blocked(cycle))
        check_axi_blocked("core reset");
      if (axi_quiet(cycle))
        check_axi_quiet("AXI reset");
      if (core_running(cycle)) begin
        if ($isunknown({alloc_ready, alloc_tag_valid, cmpl_ready, color_retire_valid, color_valid, l2_req_valid,
                        l2_fill_ready, l2_evict_valid, l2_ack_ready, cmpl_reset_req, l2_reset_req}))
          fail("unknown valid, ready or handshake request on a core port");
        checks_ready++;
        if (cmpl_ready !== 2'b11 || l2_ack_ready !== 1'b1)
          fail($sformatf("cmpl_ready %b l2_ack_ready %b while the core is out of reset", cmpl_ready, l2_ack_ready));
      end
      if (axi_running(cycle) && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("unknown valid or ready on the AXI port");
    endfunction

    function void check_request(handshake_predictor handshake, logic observed);
      checks_handshake++;
      if (observed !== handshake.request)
        fail($sformatf("%s reset request %b, expected %b (request from edge %0d, last end at edge %0d)",
                       handshake.name, observed, handshake.request, handshake.start_edge, handshake.end_edge));
    endfunction

    // requests against the prediction, and what each handshake holds back
    function void handshake_checks();
      if (cmpl_handshake.known) begin
        check_request(cmpl_handshake, cmpl_reset_req);
        if (cmpl_handshake.request && alloc_ready !== 1'b0)
          fail("alloc_ready high during the completion handshake");
      end
      if (l2_handshake.known) begin
        check_request(l2_handshake, l2_reset_req);
        if (l2_handshake.request && (l2_req_valid !== 1'b0 || l2_evict_valid !== 1'b0))
          fail($sformatf("l2_req_valid %b l2_evict_valid %b during the L2 handshake", l2_req_valid, l2_evict_valid));
      end
    endfunction

    function void color_sample();
      int lanes[$];
      int tags[$];
      int tag;
      int latency;
      result_t expected;
      result_t observed;
      string message;

      // count what comes after each fall of color_ready
      if (color_ready === 1'b1) begin
        last_ready_high = cycle;
      end else if (last_ready_high == cycle - 1) begin
        color_falls++;
        if (notices_in_cycle.sum() == 16)
          full_rate_falls++;
        notices_after_fall = 0;
        results_after_fall = 0;
      end

      // results
      for (int lane = 0; lane < 2; lane++) begin
        if (color_valid[lane] === 1'b1) begin
          checks_result++;
          results++;
          last_progress = cycle;
          tag = int'(color_tag[8*lane +: 8]);
          observed.tag = color_tag[8*lane +: 8];
          observed.mask = color_mask[4*lane +: 4];
          observed.depth = color_depth[128*lane +: 128];
          observed.stencil = color_stencil[32*lane +: 32];
          if (tag % 2 != lane)
            fail($sformatf("result for tag %0d on lane %0d", tag, lane));
          if (cycle - last_ready_high > 9)
            fail($sformatf("result for tag %0d %0d cycles after color_ready was last high", tag,
                           cycle - last_ready_high));
          if (cycle > last_ready_high) begin
            results_after_fall++;
            if (results_after_fall > max_results_after_fall)
              max_results_after_fall = results_after_fall;
          end
          if (!pending[tag]) begin
            fail($sformatf("result for tag %0d without a retire notice", tag));
          end else begin
            latency = cycle - notice_cycle[tag];
            if (latency > max_latency)
              max_latency = latency;
            if (latency != 2)
              fail($sformatf("result for tag %0d %0d cycles after its notice", tag, latency));
            if (latency > 10)
              fail($sformatf("result for tag %0d exceeds 10 cycles after its notice", tag));
            expected = expected_result[tag];
            if ($isunknown({color_mask[4*lane +: 4], color_depth[128*lane +: 128], color_stencil[32*lane +: 32]}) ||
                observed != expected)
              fail($sformatf("result for tag %0d: mask %h depth %032h stencil %08h, expected mask %h depth %032h stencil %08h",
                             tag, observed.mask, observed.depth, observed.stencil, expected.mask, expected.depth,
                             expected.stencil));
            pending[tag] = 0;
            last_result[tag] = observed;
            model.result_left(8'(tag), expected.mask);
          end
        end
      end
      while (pending_order.size() != 0 && !pending[pending_order[0]])
        void'(pending_order.pop_front());
      foreach (pending_order[i]) begin
        tag = pending_order[i];
        if (pending[tag] && notice_cycle[tag] + 2 < cycle && !late_reported[tag][0]) begin
          late_reported[tag][0] = 1;
          fail($sformatf("no result for tag %0d 2 cycles after its notice", tag));
        end
        if (pending[tag] && notice_cycle[tag] + 10 < cycle && !late_reported[tag][1]) begin
          late_reported[tag][1] = 1;
          fail($sformatf("no result for tag %0d within 10 cycles of its notice", tag));
        end
      end

      // retire notices, older tag first
      if (color_retire_valid[0] === 1'b1 && color_retire_valid[1] === 1'b1) begin
        if (color_retire_tag[15:8] == model.oldest_uncommitted()) begin
          lanes.push_back(1);
          lanes.push_back(0);
        end else begin
          lanes.push_back(0);
          lanes.push_back(1);
        end
      end else if (color_retire_valid[0] === 1'b1) begin
        lanes.push_back(0);
      end else if (color_retire_valid[1] === 1'b1) begin
        lanes.push_back(1);
      end
      foreach (lanes[i]) begin
        checks_notice++;
        notices++;
        last_progress = cycle;
        tag = int'(color_retire_tag[8*lanes[i] +: 8]);
        if ($isunknown(color_retire_tag[8*lanes[i] +: 8]))
          fail("unknown retire tag");
        if (tag % 2 != lanes[i])
          fail($sformatf("retire notice for tag %0d on lane %0d", tag, lanes[i]));
        if (cycle - last_ready_high > 7)
          fail($sformatf("retire notice for tag %0d %0d cycles after color_ready was last high", tag,
                         cycle - last_ready_high));
        if (cycle > last_ready_high) begin
          notices_after_fall++;
          if (notices_after_fall > max_notices_after_fall)
            max_notices_after_fall = notices_after_fall;
        end
        if (pending[tag])
          fail($sformatf("second notice for tag %0d before its result", tag));
        message = model.retire(8'(tag), expected);
        if (message != "")
          fail(message);
        pending[tag] = 1;
        late_reported[tag] = 2'b00;
        notice_cycle[tag] = cycle;
        expected_result[tag] = expected;
        pending_order.push_back(tag);
      end
      notices_in_cycle[cycle % 8] = lanes.size();
      if (lanes.size() == 2 && color_retire_tag[7:0] + 8'd1 != color_retire_tag[15:8] &&
          color_retire_tag[15:8] + 8'd1 != color_retire_tag[7:0])
        fail($sformatf("two notices with tags %0d and %0d that are not consecutive", color_retire_tag[7:0],
                       color_retire_tag[15:8]));
    endfunction

    function void l2_sample();
      if (l2_req_valid === 1'b1 && l2.req_ready) begin
        fills_per_bank[bank_of(l2_req_addr)]++;
        last_progress = cycle;
      end
      if (l2_evict_valid === 1'b1 && l2.evict_ready && l2.evict_beats == 0)
        evictions_per_bank[bank_of(l2_evict_addr)]++;
      if (l2.fill_valid && l2_fill_ready !== 1'b1)
        fill_beats_refused++;
      if (l2_req_valid === 1'b1 && l2.req_ready && expected_requests.size() != 0) begin
        if (l2_req_addr != expected_requests[0])
          fail($sformatf("fill request for line %06h, expected %06h next in claim order", l2_req_addr,
                         expected_requests[0]));
        void'(expected_requests.pop_front());
      end
      if ((l2_evict_valid === 1'b1 && l2.evict_ready) || (l2.fill_valid && l2_fill_ready === 1'b1) ||
          (l2.ack_valid && l2_ack_ready === 1'b1))
        last_progress = cycle;
      l2.sample(cycle, l2_req_valid === 1'b1, l2_req_addr, l2_fill_ready === 1'b1, l2_evict_valid === 1'b1,
                l2_evict_addr, l2_evict_data, l2_ack_ready === 1'b1, l2_handshake.known ? l2_reset_req : 1'bx);
      while (l2.errors.size() != 0)
        fail(l2.errors.pop_front());
    endfunction

    function void alloc_sample();
      tag_report_t report;
      bit [1:0] expected_valid;
      bit [7:0] tag;

      // tags of the allocation taken two edges ago
      expected_valid = 2'b00;
      if (tag_reports.size() != 0 && tag_reports[0].due == cycle) begin
        report = tag_reports.pop_front();
        expected_valid = report.valid;
      end
      checks_alloc++;
      if (alloc_tag_valid !== expected_valid) begin
        fail($sformatf("alloc_tag_valid %b, expected %b", alloc_tag_valid, expected_valid));
      end else if (expected_valid != 2'b00) begin
        if (alloc_tag[7:0] !== report.tag0 || (expected_valid[1] && alloc_tag[15:8] !== report.tag1))
          fail($sformatf("alloc_tag %04h, expected %02h %02h", alloc_tag, report.tag1, report.tag0));
      end
      if (expected_valid != 2'b00) begin
        pool[report.tag0[0]].push_back(int'(report.tag0));
        ready_cycle[report.tag0] = cycle;
        if (expected_valid[1]) begin
          pool[report.tag1[0]].push_back(int'(report.tag1));
          ready_cycle[report.tag1] = cycle;
        end
      end

      // An allocation waiting when the completion handshake ends is taken
      // within eight cycles, unless the next core reset has already begun
      if (core_reset_pending || core_quiet(cycle)) begin
        alloc_deadline = -1;
      end else if (cmpl_handshake.end_edge == cycle && alloc_presented != 2'b00) begin
        alloc_deadline = cycle + 7;
        checks_alloc_after_handshake++;
      end
      if (alloc_deadline >= 0 && cycle > alloc_deadline) begin
        fail($sformatf("allocation waiting at the end of the completion handshake (edge %0d) not taken by edge %0d",
                       cmpl_handshake.end_edge, alloc_deadline + 1));
        alloc_deadline = -1;
      end

      // allocation at the coming edge
      if (alloc_presented != 2'b00 && alloc_ready === 1'b1) begin
        alloc_deadline = -1;
        report.due = cycle + 2;
        report.valid = alloc_presented;
        report.tag0 = '0;
        report.tag1 = '0;
        for (int i = 0; i < 2; i++) begin
          if (alloc_presented[i]) begin
            tag = model.allocate(presented_quads[i].line);
            tag_quad[tag] = presented_quads[i];
            if (i == 0)
              report.tag0 = tag;
            else
              report.tag1 = tag;
          end
        end
        tag_reports.push_back(report);
        alloc_transfers++;
        last_alloc_cycle = cycle;
        last_progress = cycle;
        if (first_alloc_after_reset < 0)
          first_alloc_after_reset = cycle;
        if (model.in_flight() > max_in_flight)
          max_in_flight = model.in_flight();
        if (model.in_flight() > 256)
          fail($sformatf("allocation brings %0d tags in flight", model.in_flight()));
        alloc_presented = 2'b00;
      end
    endfunction

    function void completion_sample();
      int outcome;
      for (int lane = 0; lane < 2; lane++) begin
        if (cmpl_presented[lane]) begin
          if (cmpl_ready[lane] === 1'b1) begin
            checks_completion++;
            last_progress = cycle;

            // an owed completion is dropped by the block during the handshake
            if (cmpl_presented_stale[lane]) begin
              stale_taken++;
              stale_taken_cycle[cmpl_presented_tag[lane]] = cycle;
              if (!cmpl_handshake.request)
                fail($sformatf("owed completion of tag %0d taken after the completion handshake ended",
                               cmpl_presented_tag[lane]));
              continue;
            end
            outcome = model.complete(lane, cmpl_presented_tag[lane], cmpl_presented_quad[lane]);
            if (cmpl_presented_injected[lane]) begin
              injected_completions++;
              if (outcome != cmpl_presented_expect[lane])
                fail($sformatf("injected completion of tag %0d on lane %0d gives model outcome %0d, test expected %0d",
                               cmpl_presented_tag[lane], lane, outcome, cmpl_presented_expect[lane]));
            end else begin
              completions++;
              if (outcome != -1)
                fail($sformatf("completion of tag %0d refused by the model (%0d)", cmpl_presented_tag[lane], outcome));
            end
          end else if (cmpl_presented_stale[lane] ||
                       (!cmpl_presented_injected[lane] && cmpl_presented_epoch[lane] != core_epoch)) begin
            stale_completion_t entry;
            entry.tag = cmpl_presented_tag[lane];
            entry.quad = cmpl_presented_quad[lane];
            stale[lane].push_front(entry);
          end else if (!cmpl_presented_injected[lane]) begin
            pool[lane].push_front(int'(cmpl_presented_tag[lane]));
          end
        end
      end
    endfunction

    function void response_done(int id, bit [1:0] resp, bit [31:0] data);
      access_t access;
      bit [31:0] known;
      bit flush;
      access = accesses[id];
      accesses[id].resp = resp;
      accesses[id].rdata = data;
      accesses[id].response_cycle = cycle;
      checks_axi++;
      if (access.check_resp && resp != access.expect_resp)
        fail($sformatf("%s %02h: response %0d, expected %0d", access.write ? "write" : "read", access.addr, resp,
                       access.expect_resp));
      if (access.slverr_from >= 0 && cycle >= access.slverr_from && resp != RESP_SLVERR)
        fail($sformatf("%s %02h cut by a core reset: response %0d, expected SLVERR", access.write ? "write" : "read",
                       access.addr, resp));
      if (resp == RESP_SLVERR)
        axi_slverr_seen++;
      if (access.write) begin
        axi_writes_done++;
        if (resp == RESP_OKAY && access.accept_epoch == core_epoch)
          flush = model.write_register(access.addr, access.data, access.strobe);
      end else begin
        axi_reads_done++;
        if (resp == RESP_OKAY && access.check_model && model.read_known(access.addr, known)) begin
          checks_register++;
          if (data != known)
            fail($sformatf("read %02h: %08h, model %08h", access.addr, data, known));
        end
        if (resp == RESP_OKAY && access.check_busy && last_zero_in_flight < access.accept_cycle - 4) begin
          checks_register++;
          if (data[0])
            fail($sformatf("STATUS %08h reads idle while tags were in flight", data));
        end
        if (resp == RESP_OKAY && access.check_data) begin
          checks_register++;
          if ((data & access.expect_mask) != (access.expect_data & access.expect_mask))
            fail($sformatf("read %02h: %08h, expected %08h under mask %08h", access.addr, data, access.expect_data,
                           access.expect_mask));
        end
      end
    endfunction

    // An access taken while the core is in reset can only get SLVERR
    function void accept_access(int id);
      accesses[id].accept_cycle = cycle;
      accesses[id].accept_epoch = core_epoch;
      response_seen = 0;
      if (core_quiet(cycle)) begin
        accesses[id].check_resp = 0;
        accesses[id].check_model = 0;
        accesses[id].check_data = 0;
        accesses[id].check_busy = 0;
        accesses[id].slverr_from = cycle;
      end
    endfunction

    function void axi_sample();
      bit completing;
      bit write_taken;
      bit read_taken;
      if (axi_master_reset)
        return;
      checks_axi++;
      if (axi_awready !== axi_wready)
        fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
      if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid))
        fail("awready raised without both awvalid and wvalid");
      if (axi_awready === 1'b1 && axi_arready === 1'b1)
        fail("write and read taken at once");
      if (axi_bvalid === 1'b1 && slave_busy != 1)
        fail("bvalid without an open write");
      if (axi_rvalid === 1'b1 && slave_busy != 2)
        fail("rvalid without an open read");

      // responses
      completing = 0;
      if (slave_busy == 1) begin
        if (axi_bvalid === 1'b1) begin
          if (response_seen > 0 && axi_bresp !== seen_resp)
            fail("bresp changed while bready was low");
          if (response_seen == 0)
            response_done(busy_id, axi_bresp, '0);
          seen_resp = axi_bresp;
          response_seen++;
          if (axi_bready) begin
            completing = 1;
            accesses[busy_id].done = 1;
          end
        end else if (response_seen > 0) begin
          fail("bvalid fell before bready");
        end
      end else if (slave_busy == 2) begin
        if (axi_rvalid === 1'b1) begin
          if (response_seen > 0 && (axi_rresp !== seen_resp || axi_rdata !== seen_rdata))
            fail("read response changed while rready was low");
          if (response_seen == 0)
            response_done(busy_id, axi_rresp, axi_rdata);
          seen_resp = axi_rresp;
          seen_rdata = axi_rdata;
          response_seen++;
          if (axi_rready) begin
            completing = 1;
            accesses[busy_id].done = 1;
          end
        end else if (response_seen > 0) begin
          fail("rvalid fell before rready");
        end
      end

      // new accesses
      write_taken = axi_awvalid && axi_awready === 1'b1 && axi_wvalid && axi_wready === 1'b1;
      read_taken = axi_arvalid && axi_arready === 1'b1;
      if ((write_taken || read_taken) && slave_busy != 0 && !completing)
        fail("access taken while another is open");
      if (completing)
        slave_busy = 0;
      if (write_taken && write_current >= 0) begin
        slave_busy = 1;
        busy_id = write_current;
        accept_access(busy_id);
        if ({accesses[busy_id].addr[7:2], 2'b00} == ADDR_FLUSH && accesses[busy_id].data[0] &&
            accesses[busy_id].strobe[0])
          model.flush_started();
        write_current = -1;
      end else if (read_taken && read_current >= 0) begin
        slave_busy = 2;
        busy_id = read_current;
        accept_access(busy_id);
        read_current = -1;
      end
    endfunction

    // AXI outputs change only on edges of axi_clk
    function void phase_check();
      bit [45:0] outputs;
      outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, 5'd0};
      if (cycle % 2 == 0) begin
        axi_outputs_mid = outputs;
      end else if (reset_seen && cycle >= axi_running_from) begin
        checks_phase++;
        if (outputs !== axi_outputs_mid)
          fail("AXI outputs changed on a clk edge that is not an edge of axi_clk");
      end
    endfunction

    // outputs mean nothing at power-up until the first reset has acted
    function void sample_outputs();
      if (!reset_seen || cycle < sampling_from)
        return;
      reset_checks();
      handshake_checks();
      if (reset_on_offer && cycle % 2 == 0 && core_running(cycle) && (axi_awready === 1'b1 || axi_arready === 1'b1)) begin
        request_core_assert = 1;
        reset_on_offer = 0;
      end

      // An AXI reset whose pin falls in the axi_clk cycle in which the slave
      // offers awready and wready. The master is in reset from here on, and
      // its valids fall with the pin (the bench's top drops them).
      if (axi_reset_on_offer && cycle % 2 == 0 && axi_awready === 1'b1 && axi_wready === 1'b1) begin
        request_axi_assert = 1;
        axi_master_reset = 1;
        axi_valids_follow_reset = 1;
        axi_reset_on_offer = 0;
      end
      color_sample();
      l2_sample();
      alloc_sample();
      completion_sample();
      if (cmpl_handshake.known)
        shader_handshake_sample();
      if (cycle % 2 == 1)
        axi_sample();
      phase_check();

      // the transfers on edge n+1 were the last ones before the reset
      if (core_reset_pending && cycle >= core_first_low) begin
        core_reset_pending = 0;
        on_core_reset();
      end
      if (axi_abort_pending && cycle >= axi_first_low + 1) begin
        axi_abort_pending = 0;
        on_axi_reset();
      end

      // advance the handshake predictions over the coming edge
      cmpl_handshake.edge_taken(cycle + 1, cmpl_reset_ack === 1'b1, core_registers_in_reset(cycle + 1));
      l2_handshake.edge_taken(cycle + 1, l2_reset_ack === 1'b1, core_registers_in_reset(cycle + 1));

      if (model.in_flight() == 0)
        last_zero_in_flight = cycle;
      if (model.in_flight() == 0 || !core_running(cycle) || cmpl_handshake.request || l2_handshake.request)
        last_progress = cycle;
      if (cycle - last_progress > watchdog_limit) begin
        fail($sformatf("no progress for %0d cycles with %0d tags in flight", watchdog_limit, model.in_flight()));
        finish_run();
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
        finish_run();
      end
    endfunction

    // Take the reset requests at a rising edge. A pin changes at a random
    // point of the cycle that follows, and a release keeps the pin low for
    // at least four periods.
    function void reset_edge(output int core_offset, output int axi_offset);
      core_offset = -1;
      axi_offset = -1;
      if (request_core_assert && rst_n === 1'b1) begin
        core_offset = random.range(1, period_ps - 2);
        rst_n = 1'b0;
        core_fall_cycle = cycle;
        core_fall_offset = core_offset;
        core_first_low = cycle + 1;
        core_first_high = RESET_NEVER;
        core_reset_pending = 1;
        request_core_assert = 0;
        if (!reset_seen)
          sampling_from = cycle + 2;
        reset_seen = 1;
      end else if (request_core_release && rst_n === 1'b0 && cycle - core_fall_cycle >= 4) begin
        if (cycle - core_fall_cycle == 4)
          core_offset = random.range(core_fall_offset, period_ps - 2);
        else
          core_offset = random.range(1, period_ps - 2);
        rst_n = 1'b1;
        core_first_high = cycle + 1;
        core_running_from = cycle + 3;
        request_core_release = 0;
      end
      if (request_axi_assert && axi_rst_n === 1'b1) begin
        axi_offset = random.range(1, period_ps - 2);
        axi_rst_n = 1'b0;
        axi_fall_cycle = cycle;
        axi_fall_offset = axi_offset;
        axi_first_low = cycle + 1 + (cycle + 1) % 2;
        axi_first_high = RESET_NEVER;
        axi_abort_pending = 1;
        request_axi_assert = 0;
        if (!reset_seen)
          sampling_from = axi_first_low + 2;
        reset_seen = 1;
      end else if (request_axi_release && axi_rst_n === 1'b0 && cycle - axi_fall_cycle >= 4) begin
        if (cycle - axi_fall_cycle == 4)
          axi_offset = random.range(axi_fall_offset, period_ps - 2);
        else
          axi_offset = random.range(1, period_ps - 2);
        axi_rst_n = 1'b1;
        axi_first_high = cycle + 1 + (cycle + 1) % 2;
        axi_running_from = axi_first_high + 4;
        axi_master_reset = 0;
        request_axi_release = 0;
      end
    endfunction


    //--------------------------------------------------------------------------
    // test helpers

    task step(int count = 1);
      repeat (count) @(sampled);
    endtask

    // pulse a reset pin for a number of clk periods, four at least
    task core_reset_pulse(int length);
      request_core_assert = 1;
      step(length);
      request_core_release = 1;
      while (request_core_release)
        step(1);
      step(1);
    endtask

    task axi_reset_pulse(int length);
      request_axi_assert = 1;
      step(length);
      request_axi_release = 1;
      while (request_axi_release)
        step(1);
      step(1);
    endtask

    // wait until the core is out of reset and both handshakes have ended
    task wait_handshakes(string why, int limit = 4000);
      int waited;
      waited = 0;
      while (core_reset_pending || !core_running(cycle) || cmpl_handshake.request || l2_handshake.request) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("reset handshakes not finished (%s): completion %0d, L2 %0d", why, cmpl_handshake.request,
                         l2_handshake.request));
          finish_run();
        end
      end
    endtask

    function int axi_post(bit write, bit [7:0] addr, bit [31:0] data, bit [3:0] strobe);
      access_t access;
      int id;
      access.write = write;
      access.addr = addr;
      access.data = data;
      access.strobe = strobe;
      access.address_delay = pick_delay(0, 3);
      access.data_delay = pick_delay(0, 3);
      access.ready_delay = pick_delay(-1, 4);
      access.check_resp = 1;
      access.expect_resp = model.mapped(addr) ? RESP_OKAY : RESP_SLVERR;
      access.check_model = !write;
      access.check_data = 0;
      access.expect_data = '0;
      access.expect_mask = '0;
      access.check_busy = 0;
      access.done = 0;
      access.aborted = 0;
      access.resp = '0;
      access.rdata = '0;
      access.accept_cycle = -1;
      access.response_cycle = -1;
      access.post_cycle = cycle;
      access.accept_epoch = -1;
      access.slverr_from = -1;
      id = next_access_id++;
      accesses[id] = access;
      if (write)
        write_queue.push_back(id);
      else
        read_queue.push_back(id);
      return id;
    endfunction

    task axi_wait(int id, output access_t access);
      int waited;
      waited = 0;
      while (!accesses[id].done) begin
        step(1);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI access to %02h not finished", accesses[id].addr));
          finish_run();
        end
      end
      access = accesses[id];
      accesses.delete(id);
    endtask

    task reg_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
      access_t access;
      axi_wait(axi_post(1, addr, data, strobe), access);
    endtask

    task reg_read(bit [7:0] addr, output bit [31:0] data);
      access_t access;
      axi_wait(axi_post(0, addr, '0, '0), access);
      data = access.rdata;
    endtask

    task reg_expect(bit [7:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFFFFFF);
      access_t access;
      int id;
      id = axi_post(0, addr, '0, '0);
      accesses[id].check_data = 1;
      accesses[id].expect_data = value;
      accesses[id].expect_mask = mask;
      axi_wait(id, access);
    endtask

    task check_registers();
      bit [31:0] ignore;
      reg_read(ADDR_CTRL, ignore);
      reg_read(ADDR_STENCIL_FRONT, ignore);
      reg_read(ADDR_STENCIL_BACK, ignore);
      reg_read(ADDR_FLUSH, ignore);
      reg_read(ADDR_ERROR, ignore);
      reg_read(ADDR_QUADS, ignore);
      reg_read(ADDR_SAMPLES, ignore);
      reg_read(ADDR_MISSES, ignore);
      reg_read(ADDR_EVICTIONS, ignore);
    endtask

    // poll STATUS until idle and no flush
    task wait_idle(string why);
      bit [31:0] status;
      for (int attempt = 0; attempt < 400; attempt++) begin
        reg_read(ADDR_STATUS, status);
        if (status[1:0] == 2'b01)
          return;
        step(4);
      end
      fail($sformatf("STATUS never idle (%s)", why));
      finish_run();
    endtask

    task drain(int limit = 30000);
      int waited;
      waited = 0;
      quads_to_generate = 0;
      while (alloc_queue.size() != 0 || alloc_presented != 2'b00 || tag_reports.size() != 0 ||
             model.in_flight() != 0) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("drain: %0d tags still in flight, %0d quads not allocated", model.in_flight(),
                         alloc_queue.size()));
          finish_run();
        end
      end
    endtask

    task set_state(bit [5:0] ctrl, bit [27:0] front, bit [27:0] back);
      wait_idle("state write");
      reg_write(ADDR_CTRL, {26'd0, ctrl}, 4'hF);
      reg_write(ADDR_STENCIL_FRONT, {4'd0, front}, 4'hF);
      reg_write(ADDR_STENCIL_BACK, {4'd0, back}, 4'hF);
    endtask

    function bit [27:0] random_face();
      bit [7:0] read_mask;
      bit [7:0] write_mask;
      bit [2:0] func;
      bit [2:0] fail_op;
      bit [2:0] depth_fail_op;
      bit [2:0] pass_op;
      read_mask = random.chance(60) ? 8'hFF : 8'(random.next());
      write_mask = random.chance(60) ? 8'hFF : 8'(random.next());
      func = 3'(random.below(8));
      fail_op = 3'(random.below(8));
      depth_fail_op = 3'(random.below(8));
      pass_op = 3'(random.below(8));
      return stencil_state(func, fail_op, depth_fail_op, pass_op, read_mask, write_mask);
    endfunction

    task random_state();
      bit [5:0] ctrl;
      ctrl[0] = random.chance(85);
      ctrl[1] = random.chance(75);
      ctrl[4:2] = 3'(random.below(8));
      ctrl[5] = random.chance(65);
      set_state(ctrl, random_face(), random_face());
    endtask

    task flush_and_check();
      string message;
      int evictions_before;
      evictions_before = l2.evicted_lines;
      reg_write(ADDR_FLUSH, 32'h1);
      wait_idle("flush");
      message = model.flush_finished();
      if (message != "")
        fail(message);
      if (l2.busy())
        fail("L2 operation still open after the flush");
      note($sformatf("flush wrote back %0d lines", l2.evicted_lines - evictions_before));
    endtask

    function void default_knobs();
      alloc_enable = 1;
      alloc_percent = 100;
      single_percent = 0;
      complete_mode = COMPLETE_WINDOW;
      complete_window = 8;
      complete_idle_percent = 0;
      color_mode = COLOR_ALWAYS;
      color_high_percent = 70;
      l2.req_ready_percent = 100;
      l2.evict_ready_percent = 100;
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 4;
      l2.beat_gap_percent = 0;
      l2.ack_latency_min = 1;
      l2.ack_latency_max = 4;
      l2.hold_fills = 0;
      l2.hold_acks = 0;
      l2.latency = l2_latency;
      cover_full_percent = 75;
      back_percent = 30;
      special_percent = 8;
      distinct_banks = 0;
      tile_quads = 32;
      axi_random_delays = 1;
      color_high_min = 1;
      color_high_max = 40;
      color_low_min = 1;
      color_low_max = 24;
      l2.evict_stop_beats = 0;
      l2.ack_delay_min = 1;
      l2.ack_delay_max = 6;
      l2.lower_delay_min = 0;
      l2.lower_delay_max = 4;
      cmpl_ack_delay_min = 1;
      cmpl_ack_delay_max = 6;
      cmpl_lower_delay_min = 0;
      cmpl_lower_delay_max = 4;
      stale_after_reset = 0;
      stale_cancel_percent = 0;
      stale_gap_percent = 20;
      alloc_after_handshake = 0;
    endfunction

    function void use_region(int lx, int ly, int width, int height, int kind);
      region_lx = lx;
      region_ly = ly;
      region_width = width;
      region_height = height;
      pattern = kind;
      pattern_position = 0;
    endfunction

    function void use_tiles(int count, int quads_per_visit);
      tile_count = count;
      tile_quads = quads_per_visit;
      pattern = PATTERN_TILES;
      pattern_position = 0;
    endfunction

    // random region base that keeps the set mapping of the spec
    function void random_base(output int lx, output int ly);
      lx = 32 * random.below(60);
      ly = 4 * random.below(500);
    endfunction

    task wait_generated(int limit = 100000);
      int waited;
      waited = 0;
      while (quads_to_generate > 0) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail("traffic generation stalled");
          finish_run();
        end
      end
    endtask

    task wait_committed(int count, int limit = 100000);
      int waited;
      waited = 0;
      while (model.committed < count) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("only %0d of %0d quads retired", model.committed, count));
          finish_run();
        end
      end
    endtask

    // quiesce, compare registers, flush and compare again
    task closing_checks();
      bit [31:0] status;
      note("closing checks");
      default_knobs();
      group_held.delete();
      drain();
      wait_idle("end of run");
      check_registers();
      flush_and_check();
      check_registers();
      check_memory("end of run");
      reg_read(ADDR_STATUS, status);
      checks_register++;
      if (status != 32'h1)
        fail($sformatf("STATUS %08h at the end, expected 00000001", status));
    endtask

    // L2 memory against the expected image, once every dirty line is back
    function void check_memory(string when);
      string message;
      l2.checks++;
      message = l2.compare_memory();
      if (message != "")
        fail($sformatf("%s: %s", when, message));
    endfunction

    function void finish_run();
      if (run_finished)
        return;
      run_finished = 1;
      $display("SUMMARY %s seed %0d: %0d cycles, %0d allocations, %0d completions (%0d injected), %0d notices, %0d results",
               test_name, seed, cycle, alloc_transfers, completions, injected_completions, notices, results);
      $display("SUMMARY L2: %0d fill requests, %0d lines evicted, %0d stale responses, %0d partial evictions, fills per bank %0d %0d %0d %0d, evictions per bank %0d %0d %0d %0d",
               l2.fill_requests, l2.evicted_lines, l2.stale_sent, l2.partial_evictions, fills_per_bank[0],
               fills_per_bank[1], fills_per_bank[2], fills_per_bank[3], evictions_per_bank[0], evictions_per_bank[1],
               evictions_per_bank[2], evictions_per_bank[3]);
      $display("SUMMARY AXI: %0d writes, %0d reads, %0d SLVERR, %0d core resets, %0d AXI resets", axi_writes_done,
               axi_reads_done, axi_slverr_seen, core_resets, axi_resets);
      $display("SUMMARY handshakes: completion %0d (%0d with the acknowledge still high), L2 %0d (%0d), owed completions %0d dropped and %0d cancelled, %0d allocations checked after a handshake",
               cmpl_handshakes, cmpl_stale_ack_handshakes, l2.handshakes, l2.stale_ack_handshakes, stale_taken,
               stale_cancelled, checks_alloc_after_handshake);
      $display("SUMMARY color: %0d falls of color_ready, at most %0d notices and %0d results after a fall",
               color_falls, max_notices_after_fall, max_results_after_fall);
      $display("SUMMARY checks: notices %0d, results %0d, allocation cycles %0d, completions %0d, reset quiet %0d, readies %0d, AXI %0d, registers %0d, clock phase %0d, L2 %0d, handshakes %0d, output changes %0d",
               checks_notice, checks_result, checks_alloc, checks_completion, checks_quiet, checks_ready, checks_axi,
               checks_register, checks_phase, l2.checks, checks_handshake, checks_output_edges);
      $display("FIGURE retire_latency_max %0d", max_latency);
      $display("FIGURE max_in_flight %0d", max_in_flight);
      if (errors_found == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("%0d mismatches", errors_found);
        $display("BENCH FAIL");
        $error("zrop bench failed");
        $finish;
      end
    endfunction

    //--------------------------------------------------------------------------
    // test helpers on tags and groups

    int next_group = 0;
    int hazard_lx[4] = '{default: 0};
    int hazard_ly = 0;

    function int waiting_completions();
      int count;
      count = injections.size() + tag_reports.size() + block[0].size() + block[1].size();
      if (cmpl_presented != 2'b00)
        count++;
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < pool[lane].size(); i++)
          if (!group_held.exists(tag_quad[pool[lane][i]].group))
            count++;
      return count;
    endfunction

    // A claim that waits for the held quad to retire stops claims behind it,
    // and allocation stops once the claim queue is full. The batch is then
    // complete without the quads still to allocate.
    function bit allocation_waiting();
      if (alloc_presented != 2'b00)
        return cycle - alloc_offer_cycle < 64;
      return alloc_queue.size() != 0;
    endfunction

    task wait_all_but_held(int limit = 6000);
      int waited;
      waited = 0;
      while (waiting_completions() != 0 || allocation_waiting()) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail("completions of a batch never finished");
          finish_run();
        end
      end
    endtask

    function int find_group_tag(int group);
      for (int t = 0; t < 256; t++)
        if (tag_quad[t].group == group)
          return t;
      return -1;
    endfunction

    function void take_from_pool(int tag);
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < pool[lane].size(); i++) begin
          if (pool[lane][i] == tag) begin
            pool[lane].delete(i);
            break;
          end
        end
      end
    endfunction

    // hold the oldest quad until every other one is completed, so the batch dispatches back to back
    task run_batch(int group);
      group_held[group] = 1;
      wait_all_but_held();
      group_held.delete(group);
      drain();
    endtask

    // hold one quad of a batch until the others have completed
    task held_batch(int count, int held);
      int group;
      int bank;
      group = next_group++;
      for (int i = 0; i < count; i++) begin
        bank = random.below(4);
        push_quad(quad_in_bank(bank, random.below(4)), i == held ? group : 0);
      end
      run_batch(group);
    endtask

    // write to a line just before the miss that evicts it
    task victim_batch(int lx, int ly, int distance, bit slot);
      int group;
      int bank;
      quad_t quad;
      bank = bank_of(line_at(lx, ly));
      for (int index = 0; index < 4; index++)
        push_quad(make_quad(lx, ly, index), 0);
      drain();
      group = next_group++;
      quad = make_quad(lx, ly, random.below(4));
      quad.coverage = 4'hF;
      push_quad(quad, group);
      for (int p = 0; p < distance; p++)
        push_filler_pair(bank);
      if (slot)
        push_quad(quad_in_bank((bank + 1) % 4, random.below(4)), 0);
      push_quad(make_quad(lx + 32, ly, random.below(4)), 0);
      for (int p = 0; p < 8; p++)
        push_quad(quad_in_bank(bank, random.below(4)), 0);
      run_batch(group);
    endtask

    // write just before a miss on an empty set of the same bank
    task cold_miss_batch(int base_lx, int base_ly, int bank, int fresh, int distance, bit slot);
      int group;
      int row;
      int lx;
      quad_t quad;
      row = 1 + fresh % 3;
      lx = base_lx + 4 * (fresh / 3) + (bank ^ row);
      group = next_group++;
      quad = quad_in_bank(bank, random.below(4));
      quad.coverage = 4'hF;
      push_quad(quad, group);
      for (int p = 0; p < distance; p++)
        push_filler_pair(bank);
      if (slot)
        push_quad(quad_in_bank((bank + 1) % 4, random.below(4)), 0);
      push_quad(make_quad(lx, base_ly + row, random.below(4)), 0);
      for (int p = 0; p < 8; p++)
        push_quad(quad_in_bank(bank, random.below(4)), 0);
      run_batch(group);
    endtask

    function void inject(int lane, int tag, quad_t quad, int outcome);
      injection_t injection;
      injection.lane = lane;
      injection.tag = 8'(tag);
      injection.quad = quad;
      injection.outcome = outcome;
      injections.push_back(injection);
    endfunction

    // one line in each bank, next to each other
    task warm_hazard_lines(int lx, int ly);
      hazard_ly = ly;
      for (int k = 0; k < 4; k++)
        hazard_lx[bank_of(line_at(lx + k, ly))] = lx + k;
      for (int k = 0; k < 4; k++)
        for (int index = 0; index < 4; index++)
          push_quad(make_quad(lx + k, ly, index), 0);
      drain();
    endtask

    function quad_t quad_in_bank(int bank, int index);
      return make_quad(hazard_lx[bank], hazard_ly, index);
    endfunction

    function void other_banks(int bank, output int first, output int second);
      int list[$];
      int pick;
      for (int b = 0; b < 4; b++)
        if (b != bank)
          list.push_back(b);
      pick = random.below(3);
      first = list[pick];
      list.delete(pick);
      second = list[random.below(2)];
    endfunction

    function void push_filler_pair(int avoid);
      int first;
      int second;
      other_banks(avoid, first, second);
      push_quad(quad_in_bank(first, random.below(4)), 0);
      push_quad(quad_in_bank(second, random.below(4)), 0);
    endfunction

    // same-address quads at a given distance in one bank, dispatched back to back
    task distance_batch(int distance, int slot_a, int slot_b, bit chain, bit partial);
      int target_bank;
      int target_index;
      int group;
      int first;
      int second;
      int banks[2];
      quad_t quad;
      target_bank = random.below(4);
      target_index = random.below(4);
      group = next_group++;
      for (int p = 0; p <= distance + 2; p++) begin
        other_banks(target_bank, first, second);
        if (p == 0) begin
          banks[slot_a] = target_bank;
          banks[1 - slot_a] = first;
        end else if (p == distance || (chain && p == distance + 1)) begin
          banks[slot_b] = target_bank;
          banks[1 - slot_b] = first;
        end else begin
          banks[0] = first;
          banks[1] = second;
        end
        for (int s = 0; s < 2; s++) begin
          if (banks[s] == target_bank) begin
            quad = quad_in_bank(target_bank, target_index);
            if (partial)
              quad.coverage = 4'(random.below(16));
          end else begin
            quad = quad_in_bank(banks[s], random.below(4));
          end
          push_quad(quad, (p == 0 && s == 0) ? group : 0);
        end
      end
      run_batch(group);
    endtask

    // Two lines of one slot in runs of one to three quads, the first line
    // cold. Each run's claim waits for the older run to retire, and every
    // run needs a fill of its own.
    task same_slot_turns(int base_lx, int base_ly, int round);
      int lines[2];
      int runs;
      int length;
      int fills_before;
      int quads;
      lines[0] = base_lx + 16 + round;
      lines[1] = lines[0] ^ 32;
      fills_before = l2.fill_requests;
      complete_window = random.range(1, 6);
      runs = random.range(4, 8);
      quads = 0;
      for (int run = 0; run < runs; run++) begin
        length = random.range(1, 3);
        for (int i = 0; i < length; i++) begin
          push_quad(make_quad(lines[run % 2], base_ly + 2, random.below(2)), 0);
          quads++;
        end
      end
      drain();
      checks_result++;
      if (l2.fill_requests - fills_before != runs)
        fail($sformatf("%0d fills for %0d runs of quads on two lines of one slot", l2.fill_requests - fills_before,
                       runs));
      note($sformatf("%0d quads in %0d runs on lines %0d and %0d of one slot", quads, runs, lines[0], lines[1]));
    endtask

    // Quads on one cold line, most on the same samples and pairs in its
    // bank, all held until the fill is written
    task fill_burst(int base_lx, int base_ly, int round);
      int lx;
      int count;
      int index;
      int fills_before;
      quad_t quad;
      lx = base_lx + 24 + round;
      index = random.below(4);
      count = random.range(8, 12);
      fills_before = l2.fill_requests;
      complete_window = 1;
      for (int i = 0; i < count; i++) begin
        quad = make_quad(lx, base_ly + 3, random.chance(75) ? index : random.below(4));
        if (random.chance(50))
          quad.coverage = 4'hF;
        push_quad(quad, 0);
      end
      drain();
      checks_result++;
      if (l2.fill_requests - fills_before != 1)
        fail($sformatf("%0d fills for %0d quads on one cold line", l2.fill_requests - fills_before, count));
    endtask

    // A dirty line replaced by the other line of its slot and claimed again
    // at once, the second claim waiting for the eviction's acknowledge
    task evict_reclaim(int base_lx, int base_ly, int round);
      int line_a;
      int line_b;
      int count;
      int fills_before;
      int evictions_before;
      line_a = base_lx + 20 + round % 4;
      line_b = line_a ^ 32;
      for (int index = 0; index < 4; index++)
        push_quad(make_quad(line_a, base_ly + 1, index), 0);
      drain();
      wait_idle("before a line claimed again");
      fills_before = l2.fill_requests;
      evictions_before = l2.evicted_lines;
      complete_window = random.range(1, 4);
      count = 1 + round % 2;
      for (int i = 0; i < count; i++)
        push_quad(make_quad(line_b, base_ly + 1, random.below(4)), 0);
      for (int i = 0; i < 4; i++)
        push_quad(make_quad(line_a, base_ly + 1, random.below(4)), 0);
      drain();
      wait_idle("line claimed again");
      checks_result++;
      if (l2.fill_requests - fills_before != 2 || l2.evicted_lines - evictions_before < 1)
        fail($sformatf("line claimed again after its eviction: %0d fills and %0d evictions, expected 2 and 1 or more",
                       l2.fill_requests - fills_before, l2.evicted_lines - evictions_before));
    endtask

    // two quads to one sample set across a line fill
    task fill_race(int variant);
      int lx;
      int ly;
      int index;
      int distance;
      int slot;
      int group_older;
      int group_younger;
      int tag_older;
      int tag_younger;
      int fills_before;
      line_addr_t addr;
      line_t line;
      quad_t older;
      quad_t younger;
      lx = 1984 + variant;
      ly = 2044;
      addr = line_at(lx, ly);
      line = model.l2_line(addr);
      for (int s = 0; s < 16; s++)
        line[32*s +: 32] = 32'h3F800000;
      l2.preset(addr, line);
      index = random.below(4);
      older = make_quad(lx, ly, index);
      older.depth = {4{32'h3F000000}};
      older.coverage = 4'hF;
      younger = older;
      younger.depth = {4{32'h3F333333}};
      distance = variant % 5;
      group_older = next_group++;
      group_younger = next_group++;
      slot = random.below(2);

      // older first, younger at the given distance in pairs
      for (int p = 0; p <= distance + 1; p++) begin
        if (p == 0) begin
          push_quad(older, group_older);
          if (distance == 0)
            push_quad(younger, group_younger);
          else
            push_quad(quad_in_bank((bank_of(addr) + 1) % 4, random.below(4)), 0);
        end else if (p == distance) begin
          if (slot == 0) begin
            push_quad(younger, group_younger);
            push_quad(quad_in_bank((bank_of(addr) + 2) % 4, random.below(4)), 0);
          end else begin
            push_quad(quad_in_bank((bank_of(addr) + 2) % 4, random.below(4)), 0);
            push_quad(younger, group_younger);
          end
        end else begin
          push_filler_pair(bank_of(addr));
        end
      end

      // the younger quad completes first, or arrives during the fill
      if (variant < 5) begin
        run_batch(group_older);
      end else begin
        fills_before = l2.fill_requests;
        group_held[group_younger] = 1;
        for (int waited = 0; l2.fill_requests == fills_before && waited < 2000; waited++)
          step(1);
        step(random.below(40));
        group_held.delete(group_younger);
        drain();
      end
      tag_older = find_group_tag(group_older);
      tag_younger = find_group_tag(group_younger);
      checks_result++;
      if (last_result[tag_older].mask != 4'hF || last_result[tag_older].depth != {4{32'h3F000000}})
        fail($sformatf("fill race %0d: older quad (tag %0d) mask %h, expected f", variant, tag_older,
                       last_result[tag_older].mask));
      if (last_result[tag_younger].mask != 4'h0 || last_result[tag_younger].depth != {4{32'h3F000000}})
        fail($sformatf("fill race %0d: younger quad (tag %0d) mask %h depth %032h, expected 0 with 0.5", variant,
                       tag_younger, last_result[tag_younger].mask, last_result[tag_younger].depth));
    endtask

    //--------------------------------------------------------------------------
    // tests

    task test_workload();
      int lx;
      int ly;
      int start_notices;
      int start_fills;
      int window;
      real rate;
      random_base(lx, ly);
      note($sformatf("region of 32 by 4 lines at line x %0d y %0d", lx, ly));
      set_state(ctrl_value(1, 1, FUNC_LESS_EQUAL, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_DECR_WRAP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_GREATER_EQUAL, OP_ZERO, OP_KEEP, OP_REPLACE, 8'h0F, 8'hF0));
      complete_mode = COMPLETE_BLOCK;
      complete_window = 8;
      special_percent = 2;

      // fill the region once in raster order
      use_region(lx, ly, 32, 4, PATTERN_RASTER);
      quads_to_generate = 512;
      wait_generated();
      wait_committed(512);
      note($sformatf("region resident after %0d fills", l2.fill_requests));

      // sustained random traffic inside the region
      use_region(lx, ly, 32, 4, PATTERN_REGION);
      distinct_banks = 1;
      window = 2048;
      quads_to_generate = 2 * (window + 1400);
      step(700);
      start_notices = notices;
      start_fills = l2.fill_requests;
      step(window);
      rate = 4.0 * real'(notices - start_notices) / real'(window);
      note($sformatf("%0d quads retired in a window of %0d cycles", notices - start_notices, window));
      $display("FIGURE samples_per_cycle %0.3f", rate);
      if (notices - start_notices < 2 * window)
        fail($sformatf("sustained rate %0.3f samples a cycle, below 8", rate));
      if (l2.fill_requests != start_fills)
        fail($sformatf("%0d misses in the steady window", l2.fill_requests - start_fills));
      wait_generated();
      drain();
      $display("FIGURE cycles %0d", cycle);
    endtask

    task measure_rate(int settle, int window, output real rate);
      int start_notices;
      int start_fills;
      step(settle);
      start_notices = notices;
      start_fills = l2.fill_requests;
      step(window);
      rate = 4.0 * real'(notices - start_notices) / real'(window);
      if (l2.fill_requests != start_fills)
        fail("misses during a rate window");
    endtask

    task test_raster();
      int lx;
      int ly;
      real rate;
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_LESS, 1), stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_NOT_EQUAL, OP_INVERT, OP_DECR_SAT, OP_INCR_SAT, 8'hF0, 8'hFF));
      complete_mode = COMPLETE_BLOCK;
      complete_window = 8;
      use_region(lx, ly, 32, 4, PATTERN_RASTER);
      quads_to_generate = 512;
      wait_generated();
      drain();
      note("region resident");

      // pairs in horizontally neighbouring lines
      use_region(lx, ly, 32, 4, PATTERN_RASTER);
      quads_to_generate = 5 * 512;
      measure_rate(500, 640, rate);
      $display("FIGURE raster_samples_per_cycle %0.3f", rate);
      if (rate < 8.0)
        fail($sformatf("raster order gives %0.3f samples a cycle, below 8", rate));
      wait_generated();
      drain();

      // the quads of one line back to back share a bank
      use_region(lx, ly, 32, 4, PATTERN_LINES);
      quads_to_generate = 2 * 512;
      measure_rate(200, 640, rate);
      $display("FIGURE same_bank_samples_per_cycle %0.3f", rate);
      if (rate < 4.0)
        fail($sformatf("line order gives %0.3f samples a cycle, below one quad a cycle", rate));
      wait_generated();
      drain();
    endtask

    task test_misses();
      int lx;
      int ly;
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_LESS_EQUAL, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_INCR_WRAP, OP_INCR_SAT, 8'hFF, 8'hFF),
                stencil_state(FUNC_LESS, OP_DECR_WRAP, OP_INVERT, OP_REPLACE, 8'h7F, 8'hFE));

      // overdraw of one cold tile of 4 by 4 lines, so every bank misses
      note("overdraw of one cold tile");
      tile_lx[0] = lx;
      tile_ly[0] = ly;
      use_tiles(1, 64);
      l2.fill_latency_min = 2;
      l2.fill_latency_max = 8;
      quads_to_generate = 6 * 64;
      wait_generated();
      drain();
      for (int b = 0; b < 4; b++)
        if (fills_per_bank[b] == 0)
          fail($sformatf("bank %0d never missed on the cold tile", b));
      note($sformatf("cold tile: %0d fills", l2.fill_requests));

      // conflict misses and dirty evictions on tiles that share sets
      note("conflicting tiles");
      tile_lx[1] = lx;
      tile_ly[1] = ly + 4;
      tile_lx[2] = lx + 32;
      tile_ly[2] = ly;
      tile_lx[3] = lx + 64;
      tile_ly[3] = ly + 8;
      use_tiles(4, 24);
      l2.req_ready_percent = 70;
      l2.evict_ready_percent = 70;
      l2.beat_gap_percent = 20;
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 12;
      l2.ack_latency_min = 1;
      l2.ack_latency_max = 10;
      color_mode = COLOR_BURSTS;
      complete_window = 16;
      complete_idle_percent = 10;
      alloc_percent = 90;
      single_percent = 10;
      quads_to_generate = 2400;
      wait_generated();
      drain();
      for (int b = 0; b < 4; b++)
        if (evictions_per_bank[b] == 0)
          fail($sformatf("bank %0d never evicted a line", b));
      note($sformatf("conflicts: %0d fills, %0d evictions", l2.fill_requests, l2.evicted_lines));

      // conflicts without writes
      note("conflicts without writes");
      set_state(ctrl_value(1, 0, FUNC_LESS, 0), '0, '0);
      quads_to_generate = 600;
      wait_generated();
      drain();
      note($sformatf("no writes: %0d fills, %0d evictions", l2.fill_requests, l2.evicted_lines));
      default_knobs();
      fills_beside_evictions();
      evictions_in_one_bank();
    endtask

    // The last dirty replacement reuses the operation index of one whose
    // eviction the L2 has not taken, and its fill must still wait for its
    // own eviction read. Two or three replacements ahead put it in the first
    // or second fill buffer, and the lines into empty slots between pick
    // the eviction buffer it meets. Its line is then claimed again, so that
    // the written-back data comes back.
    task evictions_withheld(int dirty, int empty);
      int lx;
      int ly;
      int evictions_before;
      note($sformatf("evictions withheld: %0d dirty replacements, %0d lines into empty slots", dirty, empty));
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      flush_and_check();
      for (int line = 0; line <= dirty; line++)
        for (int index = 0; index < 4; index++)
          push_quad(make_quad(lx + line, ly, index), 0);
      drain();
      wait_idle("before evictions withheld");
      evictions_before = l2.evicted_lines;
      l2.evict_ready_percent = 0;
      complete_window = 1;
      for (int line = 0; line < dirty; line++)
        push_quad(make_quad(lx + 32 + line, ly, random.below(4)), 0);
      for (int line = 0; line < empty; line++)
        push_quad(make_quad(lx + line, ly + 1, random.below(4)), 0);
      for (int waited = 0; (alloc_queue.size() != 0 || l2.fill_owed()) && waited < 2000; waited++)
        step(1);
      step(20);
      push_quad(make_quad(lx + 32 + dirty, ly, random.below(4)), 0);
      for (int index = 0; index < 4; index++)
        push_quad(make_quad(lx + dirty, ly, index), 0);
      step(400);
      checks_result++;
      if (l2.evicted_lines != evictions_before || model.committed == model.allocated)
        fail($sformatf("%0d evictions and %0d quads waiting while the L2 took no eviction beat",
                       l2.evicted_lines - evictions_before, model.allocated - model.committed));
      l2.evict_ready_percent = 100;
      drain();
      wait_idle("evictions withheld");
      if (l2.evicted_lines - evictions_before != dirty + 2)
        fail($sformatf("%0d evictions for %0d dirty lines replaced", l2.evicted_lines - evictions_before, dirty + 2));
      default_knobs();
    endtask

    // Every set of one bank holds a dirty line, and the other line of each
    // slot follows back to back. The eviction buffers then read one bank in
    // turns while the fills wait to be written.
    task evictions_in_one_bank();
      int lx;
      int ly;
      int bank;
      int evictions_before;
      note("dirty lines of one bank replaced back to back");
      random_base(lx, ly);
      bank = random.below(4);
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      complete_window = 1;
      for (int round = 0; round < 3; round++) begin
        wait_idle("before dirty lines of one bank");
        evictions_before = l2.evicted_lines;
        for (int row = 0; row < 4; row++)
          for (int set = 0; set < 8; set++)
            for (int index = 0; index < 4; index++)
              push_quad(make_quad(lx + 32 * (round % 2) + 4 * set + (bank ^ row), ly + row, index), 0);
        drain();
        wait_idle("dirty lines of one bank");
        if (round > 0 && l2.evicted_lines - evictions_before != 32)
          fail($sformatf("%0d evictions for 32 dirty lines of bank %0d", l2.evicted_lines - evictions_before, bank));
      end
      default_knobs();
    endtask

    // Pairs of lines in two banks at a 64-cycle round trip: one replaces a
    // dirty line, the other takes an empty slot. With the eviction port
    // slow, the second fill can be written before the first. A flush first
    // empties every slot.
    task fills_beside_evictions();
      int lx;
      int ly;
      int fills_before;
      int evictions_before;
      note("fills in two banks beside dirty evictions, 64-cycle round trip");
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      flush_and_check();
      use_region(lx, ly, 32, 1, PATTERN_LINES);
      quads_to_generate = 128;
      wait_generated();
      drain();
      l2.latency = 64;
      l2.evict_ready_percent = 30;
      complete_window = 2;
      fills_before = l2.fill_requests;
      evictions_before = l2.evicted_lines;
      for (int line = 0; line < 32; line++) begin
        for (int index = 0; index < 4; index++) begin
          push_quad(make_quad(lx + 32 + line, ly, index), 0);
          push_quad(make_quad(lx + line, ly + 1, index), 0);
        end
      end
      drain();
      wait_idle("fills beside evictions");
      checks_result++;
      if (l2.fill_requests - fills_before != 64 || l2.evicted_lines - evictions_before != 32)
        fail($sformatf("%0d fills and %0d evictions for 64 new lines beside 32 dirty ones",
                       l2.fill_requests - fills_before, l2.evicted_lines - evictions_before));
      default_knobs();
    endtask

    task test_hazards();
      int lx;
      int ly;
      bit chain;
      bit partial;
      int quads;
      bit [27:0] faces[6];
      bit [5:0] controls[3];
      int victim_lx;
      int victim_ly;
      random_base(lx, ly);
      controls[0] = ctrl_value(1, 1, FUNC_LESS_EQUAL, 1);
      faces[0] = stencil_state(FUNC_ALWAYS, OP_KEEP, OP_DECR_WRAP, OP_INCR_WRAP, 8'hFF, 8'hFF);
      faces[1] = stencil_state(FUNC_EQUAL, OP_INCR_SAT, OP_INVERT, OP_REPLACE, 8'h0F, 8'h3C);
      controls[1] = ctrl_value(1, 1, FUNC_ALWAYS, 0);
      faces[2] = '0;
      faces[3] = '0;
      controls[2] = ctrl_value(1, 1, FUNC_GREATER, 1);
      faces[4] = stencil_state(FUNC_NOT_EQUAL, OP_ZERO, OP_INCR_WRAP, OP_DECR_SAT, 8'hFF, 8'hF7);
      faces[5] = stencil_state(FUNC_GREATER_EQUAL, OP_REPLACE, OP_KEEP, OP_INCR_WRAP, 8'h33, 8'hFF);
      special_percent = 30;
      complete_window = 2;
      warm_hazard_lines(lx, ly);

      // same samples at distances 1 to 5 in one bank
      for (int setting = 0; setting < 3; setting++) begin
        set_state(controls[setting], faces[2 * setting], faces[2 * setting + 1]);
        for (int distance = 1; distance <= 5; distance++)
          for (int slots = 0; slots < 4; slots++) begin
            chain = random.chance(40);
            partial = random.chance(40);
            distance_batch(distance, slots % 2, slots / 2, chain, partial);
          end
        note($sformatf("distance batches done for state %0d, %0d quads retired", setting, notices));
      end

      // oldest quad completed last
      note("held quad with younger completions");
      set_state(controls[0], faces[0], faces[1]);
      for (int held = 0; held < 8; held++)
        held_batch(12, held);

      // writes just before a miss
      note("writes just before a miss");
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 1;
      for (int distance = 0; distance < 3; distance++) begin
        for (int slot = 0; slot < 2; slot++) begin
          victim_lx = lx + 8 + random.below(4);
          victim_ly = ly + 1 + random.below(3);
          victim_batch(victim_lx, victim_ly, distance, slot);
          cold_miss_batch(lx, ly, random.below(4), 2 * distance + slot, distance, slot);
        end
      end
      default_knobs();
      special_percent = 30;
      complete_window = 2;

      // older quad on a line being filled, younger one to the same samples
      note("same samples across a line fill");
      set_state(ctrl_value(1, 1, FUNC_LESS, 0), '0, '0);
      l2.fill_latency_min = 20;
      l2.fill_latency_max = 30;
      for (int variant = 0; variant < 10; variant++)
        fill_race(variant);
      default_knobs();

      // claims that meet older claimants, fills and evictions of their slot
      note("two lines of one slot in turns");
      set_state(controls[0], faces[0], faces[1]);
      l2.fill_latency_max = 30;
      l2.ack_latency_max = 30;
      for (int round = 0; round < 6; round++)
        same_slot_turns(lx, ly, round);
      note("same samples behind a fill");
      set_state(controls[2], faces[4], faces[5]);
      l2.fill_latency_min = 20;
      l2.fill_latency_max = 40;
      for (int round = 0; round < 6; round++)
        fill_burst(lx, ly, round);
      note("line claimed again while its eviction waits for the acknowledge");
      set_state(controls[0], faces[0], faces[1]);
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 4;
      for (int round = 0; round < 6; round++) begin
        l2.ack_latency_min = round < 2 ? 1 : (round < 4 ? 20 : 64);
        l2.ack_latency_max = round < 2 ? 4 : (round < 4 ? 30 : 64);
        evict_reclaim(lx, ly, round);
      end
      default_knobs();

      // dense random traffic on four lines, pairs often in one bank
      note("dense same-address traffic");
      special_percent = 30;
      for (int round = 0; round < 6; round++) begin
        random_state();
        use_region(hazard_lx[0] & ~3, hazard_ly, 4, 1, PATTERN_REGION);
        distinct_banks = random.chance(50);
        complete_window = random.range(1, 16);
        color_mode = random.chance(50) ? COLOR_RANDOM : COLOR_ALWAYS;
        quads = 250;
        quads_to_generate = quads;
        wait_generated();
        drain();
      end
    endtask

    task test_hold();
      int lx;
      int ly;
      int waited;
      int allocated_before;
      int notices_before;
      int fills_before;
      line_addr_t dirty_line;
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_LESS_EQUAL, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      watchdog_limit = 20000;
      complete_window = 4;

      // a fill held back while the raster keeps allocating
      note("miss held by a withheld fill");
      l2.hold_fills = 1;
      allocated_before = model.allocated;
      notices_before = notices;
      use_region(lx, ly, 4, 1, PATTERN_REGION);
      distinct_banks = 1;
      quads_to_generate = 700;
      waited = 0;
      while (model.in_flight() < 254 && waited < 4000) begin
        step(1);
        waited++;
      end
      step(300);
      note($sformatf("held: %0d allocated, %0d in flight, last allocation %0d cycles ago", model.allocated -
                     allocated_before, model.in_flight(), cycle - last_alloc_cycle));
      if (notices != notices_before)
        fail("quads retired while the oldest one waited for its fill");
      if (max_in_flight < 254)
        fail($sformatf("allocation stopped at %0d tags in flight", max_in_flight));
      if (cycle - last_alloc_cycle < 250 || alloc_presented == 2'b00)
        fail("allocation did not stop while the fill was held");
      reg_expect(ADDR_STATUS, 32'h4, 32'h7);
      l2.hold_fills = 0;
      wait_generated();
      drain();
      note($sformatf("released: %0d quads retired, tags wrapped %0d times", notices - notices_before,
                     model.allocated / 256));

      // An eviction whose acknowledge is withheld. The line that replaces
      // it is filled and retires. The next claim of the slot waits, claims
      // stop behind it, and allocation stops once the claim queue is full.
      note("claim held by a withheld acknowledge");
      dirty_line = line_at(lx, ly);
      for (int index = 0; index < 4; index++)
        push_quad(make_quad(lx, ly, index), 0);
      drain();
      checks_notice++;
      if (!model.modified.exists(dirty_line))
        fail($sformatf("line %06h not modified by its quads", dirty_line));
      l2.hold_acks = 1;
      notices_before = notices;
      fills_before = l2.fill_requests;
      for (int index = 0; index < 4; index++)
        push_quad(make_quad(lx + 32, ly, index), 0);
      use_region(lx, ly, 1, 1, PATTERN_REGION);
      quads_to_generate = 700;
      step(400);
      note($sformatf("acknowledge withheld: %0d in flight, last allocation %0d cycles ago", model.in_flight(),
                     cycle - last_alloc_cycle));
      if (notices != notices_before + 4)
        fail($sformatf("%0d quads retired while the slot's eviction waited for its acknowledge, expected the 4 of the line that replaced it",
                       notices - notices_before));
      if (l2.fill_requests != fills_before + 1)
        fail($sformatf("%0d fill requests while the acknowledge was withheld, expected 1",
                       l2.fill_requests - fills_before));
      if (cycle - last_alloc_cycle < 250 || alloc_presented == 2'b00)
        fail("allocation did not stop while a claim waited for the acknowledge");
      reg_expect(ADDR_STATUS, 32'h4, 32'h7);
      l2.hold_acks = 0;
      wait_generated();
      drain();
      $display("FIGURE hold_max_in_flight %0d", max_in_flight);
      default_knobs();
      acks_withheld();
      evictions_withheld(2, 30);
      evictions_withheld(2, 31);
      evictions_withheld(3, 29);
      evictions_withheld(3, 30);
      test_fill_meets_evictions();
      test_evictions_full();
    endtask

    // Acknowledges withheld while more dirty lines are replaced than the
    // acknowledge FIFO holds. Evictions stop once it is full, the fills
    // behind them wait and the fill port fills up, and everything moves
    // again when the acknowledges come.
    task acks_withheld();
      int lx;
      int ly;
      int evictions_before;
      int evictions_held;
      note("acknowledges withheld across 48 dirty replacements");
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      flush_and_check();
      for (int row = 0; row < 2; row++)
        for (int line = 0; line < 24; line++)
          push_quad(make_quad(lx + line, ly + row, random.below(4)), 0);
      drain();
      wait_idle("before acknowledges withheld");
      evictions_before = l2.evicted_lines;
      l2.hold_acks = 1;
      complete_window = 1;
      for (int row = 0; row < 2; row++)
        for (int line = 0; line < 24; line++)
          push_quad(make_quad(lx + 32 + line, ly + row, random.below(4)), 0);
      step(400);
      evictions_held = l2.evicted_lines - evictions_before;
      step(200);
      note($sformatf("%0d evictions taken, %0d quads waiting, with the acknowledges withheld", evictions_held,
                     model.allocated - model.committed));
      checks_result++;
      if (evictions_held == 0 || evictions_held >= 48 || l2.evicted_lines - evictions_before != evictions_held)
        fail($sformatf("%0d and then %0d evictions taken of 48 with the acknowledges withheld", evictions_held,
                       l2.evicted_lines - evictions_before));
      if (model.committed == model.allocated)
        fail("every quad retired while 48 evictions waited for their acknowledges");
      l2.hold_acks = 0;
      drain();
      wait_idle("acknowledges withheld");
      if (l2.evicted_lines - evictions_before != 48)
        fail($sformatf("%0d evictions for 48 dirty lines replaced", l2.evicted_lines - evictions_before));
      check_registers();
      default_knobs();
    endtask

    //--------------------------------------------------------------------------
    // fill and eviction buffers

    int hold_committed = 0;
    int hold_beats = 0;
    int hold_full_cycles = 0;

    // empty every slot with a flush, then make a row of lines dirty
    task dirty_lines(int lx, int ly, int count);
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      flush_and_check();
      for (int line = 0; line < count; line++)
        for (int index = 0; index < 4; index++)
          push_quad(make_quad(lx + line, ly, index), 0);
      drain();
      wait_idle("dirty lines resident");
    endtask

    // one quad on a new line, whose fill request must follow in claim order
    function void push_new_line(int lx, int ly);
      push_quad(make_quad(lx, ly, random.below(4)), 0);
      expected_requests.push_back(line_at(lx, ly));
    endfunction

    // hold the eviction port from here on
    function void hold_evictions();
      l2.evict_ready_percent = 0;
      hold_committed = int'(model.committed);
      hold_beats = l2.fill_beats_sent;
      hold_full_cycles = 0;
    endfunction

    // quads retired and lines taken from the fill port but not retired
    function int held_retired();
      return int'(model.committed) - hold_committed;
    endfunction

    function int held_waiting();
      return (l2.fill_beats_sent - hold_beats) / 3 - held_retired();
    endfunction

    // A replacement line is written only once its old line has been read.
    // The first quads of each case are on dirty replacements, so once three
    // have retired while the port takes nothing, every eviction buffer holds
    // an old line.
    task step_held(int cycles);
      repeat (cycles) begin
        step(1);
        if (held_retired() >= EVICTION_BUFFERS)
          hold_full_cycles++;
      end
    endtask

    // Eight dirty replacements with the eviction port held. The first three
    // old lines are read and held, one in each eviction buffer, and their
    // new lines are written beside them. The other five fills come in and
    // wait in the fill buffers, and once the port is released each is
    // written behind the read of its own old line, in the eviction buffer
    // that a sent line has freed.
    task fills_behind_reads();
      int lx;
      int ly;
      int evictions_before;
      note("fills waiting for the reads of their own old lines");
      random_base(lx, ly);
      dirty_lines(lx, ly, 8);
      evictions_before = l2.evicted_lines;
      complete_window = 1;
      hold_evictions();
      for (int line = 0; line < 8; line++)
        push_new_line(lx + 32 + line, ly);
      step_held(300);
      note($sformatf("eviction port held: %0d lines written beside their held old lines, every eviction buffer full for %0d cycles, %0d fills waiting",
                     held_retired(), hold_full_cycles, held_waiting()));
      checks_result++;
      if (held_retired() != EVICTION_BUFFERS || held_waiting() != FILL_BUFFERS || hold_full_cycles == 0)
        fail($sformatf("%0d lines retired and %0d fills waiting with the eviction port held, expected %0d and %0d",
                       held_retired(), held_waiting(), EVICTION_BUFFERS, FILL_BUFFERS));
      l2.evict_ready_percent = 100;
      drain();
      wait_idle("fills behind reads");
      if (l2.evicted_lines - evictions_before != 8 || expected_requests.size() != 0)
        fail($sformatf("%0d evictions for 8 dirty lines replaced, %0d fill requests missing",
                       l2.evicted_lines - evictions_before, expected_requests.size()));
      flush_and_check();
      check_memory("after fills behind reads");
      default_knobs();
    endtask

    // wait until every line offered has left the fill port and every fill
    // that can be written is written
    task wait_fills_written();
      for (int waited = 0; (alloc_queue.size() != 0 || alloc_presented != 2'b00 || l2.fill_owed()) && waited < 2000;
           waited++)
        step_held(1);
      step_held(20);
    endtask

    // Three dirty replacements hold every eviction buffer and 29 more
    // operations follow, the last few of them dirty replacements whose
    // fills wait in the lowest fill buffers. The next three operations take
    // the table indices of the held ones. Those from the first aliased index
    // on are dirty replacements and wait in the next fill buffers, beside a
    // held eviction of their own index, which must not release them. The
    // fills waiting ahead and the first aliased index thus set which fill
    // buffer meets each eviction buffer.
    task fills_beside_held_indices(int stuck, int first_alias);
      int lx;
      int ly;
      int evictions_before;
      int aliases;
      int expected_retired;
      int expected_waiting;
      note($sformatf("fills beside held evictions of their table indices: %0d fills waiting ahead, first aliased index %0d",
                     stuck, first_alias));
      random_base(lx, ly);
      dirty_lines(lx, ly, 6 + stuck);
      evictions_before = l2.evicted_lines;
      complete_window = 1;
      hold_evictions();
      for (int line = 0; line < 3; line++)
        push_new_line(lx + 32 + line, ly);
      for (int line = 0; line < 29 - stuck; line++)
        push_new_line(lx + line, ly + 1);
      wait_fills_written();
      for (int line = 3; line < 3 + stuck; line++)
        push_new_line(lx + 32 + line, ly);
      wait_fills_written();

      // lines into empty slots up to the first aliased index, each written before the next
      for (int index = 0; index < first_alias; index++) begin
        push_new_line(lx + index, ly + 2);
        wait_fills_written();
      end
      aliases = EVICTION_BUFFERS - first_alias;
      for (int line = 0; line < aliases; line++)
        push_new_line(lx + 32 + 3 + stuck + line, ly);
      step_held(300);
      expected_retired = 32 - stuck + (stuck == 0 ? first_alias : 0);
      expected_waiting = stuck + (aliases < FILL_BUFFERS - stuck ? aliases : FILL_BUFFERS - stuck) +
                         (stuck != 0 ? first_alias : 0);
      note($sformatf("eviction port held: %0d lines retired, every eviction buffer full for %0d cycles, %0d fills waiting",
                     held_retired(), hold_full_cycles, held_waiting()));
      checks_result++;
      if (held_retired() != expected_retired || held_waiting() != expected_waiting || hold_full_cycles == 0)
        fail($sformatf("%0d lines retired and %0d fills waiting with the eviction port held, expected %0d and %0d",
                       held_retired(), held_waiting(), expected_retired, expected_waiting));
      l2.evict_ready_percent = 100;
      drain();
      wait_idle("fills beside held indices");
      if (l2.evicted_lines - evictions_before != 3 + stuck + aliases || expected_requests.size() != 0)
        fail($sformatf("%0d evictions for %0d dirty lines replaced, %0d fill requests missing",
                       l2.evicted_lines - evictions_before, 3 + stuck + aliases, expected_requests.size()));
      flush_and_check();
      check_memory("after fills beside held indices");
      default_knobs();
    endtask

    // Rounds with zero to four fills waiting ahead pair fill buffer n + j
    // with eviction buffer j, and two more with lines into empty slots at
    // the first indices pair fill buffer 0 with eviction buffers 1 and 2,
    // so every pair of fill and eviction buffer meets once.
    task test_fill_meets_evictions();
      fills_behind_reads();
      for (int stuck = 0; stuck < FILL_BUFFERS; stuck++)
        fills_beside_held_indices(stuck, 0);
      for (int first_alias = 1; first_alias < EVICTION_BUFFERS; first_alias++)
        fills_beside_held_indices(0, first_alias);
    endtask

    // Eight dirty replacements and 40 lines into empty slots with the
    // eviction port held. Three old lines fill the eviction buffers, the
    // next five fills wait in the fill buffers, the ninth line's beats wait
    // at the port, the operation table and the claim queue fill up, and
    // allocation stops. Once the port is released, every quad retires, every
    // new line is requested in claim order and every old line is written
    // back once.
    task test_evictions_full();
      int lx;
      int ly;
      int evictions_before;
      int fills_before;
      int refused_before;
      int released;
      int waited;
      note("every fill and eviction buffer full with the eviction port held");
      random_base(lx, ly);
      dirty_lines(lx, ly, 8);
      evictions_before = l2.evicted_lines;
      fills_before = l2.fill_requests;
      refused_before = fill_beats_refused;
      complete_window = 1;
      hold_evictions();
      for (int line = 0; line < 8; line++)
        push_new_line(lx + 32 + line, ly);
      for (int line = 0; line < 40; line++)
        push_new_line(lx + line % 32, ly + 1 + line / 32);
      step_held(400);
      note($sformatf("eviction port held: every eviction buffer full for %0d cycles, %0d fills waiting, %0d fill beats refused, last allocation %0d cycles ago",
                     hold_full_cycles, held_waiting(), fill_beats_refused - refused_before, cycle - last_alloc_cycle));
      checks_result++;
      if (held_retired() != EVICTION_BUFFERS || hold_full_cycles == 0)
        fail($sformatf("%0d lines retired with the eviction port held, expected %0d", held_retired(),
                       EVICTION_BUFFERS));
      if (held_waiting() != FILL_BUFFERS || fill_beats_refused == refused_before)
        fail($sformatf("%0d fills waiting and %0d fill beats refused with the eviction port held, expected %0d and some",
                       held_waiting(), fill_beats_refused - refused_before, FILL_BUFFERS));
      if (cycle - last_alloc_cycle < 200 || alloc_presented == 2'b00)
        fail("allocation did not stop while every buffer was full");
      reg_expect(ADDR_STATUS, 32'h4, 32'h7);

      // release and time the first retirement
      released = int'(model.committed);
      l2.evict_ready_percent = 100;
      for (waited = 0; int'(model.committed) == released && waited < 200; waited++)
        step(1);
      if (int'(model.committed) == released)
        fail("no quad retired within 200 cycles of the eviction port's release");
      else
        note($sformatf("eviction port released: first quad retired after %0d cycles", waited));
      drain();
      wait_idle("every buffer full");
      if (l2.evicted_lines - evictions_before != 8 || l2.fill_requests - fills_before != 48 ||
          expected_requests.size() != 0)
        fail($sformatf("%0d evictions and %0d fill requests for 8 dirty lines replaced and 48 new lines",
                       l2.evicted_lines - evictions_before, l2.fill_requests - fills_before));
      flush_and_check();
      check_memory("after every buffer full");
      default_knobs();
    endtask

    // A flush written while every buffer holds a line: eight dirty
    // replacements and four lines into empty slots with the eviction port
    // held, so three old lines wait to be sent, five fills wait for their
    // old lines and the next line's beats wait at the port. The flush holds
    // dispatch until the port is released, then every claimed quad retires,
    // every dirty line is written back and every slot is invalidated, so
    // the same lines are filled again.
    task test_flush_buffers_busy();
      int lx;
      int ly;
      int evictions_before;
      int fills_before;
      int retired_at_flush;
      int refused_at_flush;
      int flush_cycles;
      string message;
      note("flush with every fill and eviction buffer busy");
      random_base(lx, ly);
      dirty_lines(lx, ly, 8);
      evictions_before = l2.evicted_lines;
      complete_window = 1;
      hold_evictions();
      for (int line = 0; line < 8; line++)
        push_new_line(lx + 32 + line, ly);
      for (int line = 0; line < 4; line++)
        push_new_line(lx + line, ly + 1);
      step_held(300);
      note($sformatf("eviction port held: every eviction buffer full for %0d cycles, %0d fills waiting, fill beat %0s",
                     hold_full_cycles, held_waiting(), !l2.fill_valid ? "not offered" :
                     (l2_fill_ready === 1'b0 ? "refused" : "taken")));
      checks_result++;
      if (held_retired() != EVICTION_BUFFERS || held_waiting() != FILL_BUFFERS || !l2.fill_valid ||
          l2_fill_ready !== 1'b0)
        fail($sformatf("buffers not all busy before the flush: %0d lines retired and %0d fills waiting, expected %0d and %0d, with a fill beat refused",
                       held_retired(), held_waiting(), EVICTION_BUFFERS, FILL_BUFFERS));

      // nothing may move while the port stays held
      retired_at_flush = held_retired();
      refused_at_flush = fill_beats_refused;
      reg_write(ADDR_FLUSH, 32'h1);
      flush_cycles = cycle;
      reg_expect(ADDR_STATUS, 32'h6, 32'h7);
      step_held(100);
      reg_expect(ADDR_STATUS, 32'h6, 32'h7);
      flush_cycles = cycle - flush_cycles;
      note($sformatf("flush running for %0d cycles with the eviction port held: %0d lines held for eviction, %0d fills waiting, %0d fill beats refused",
                     flush_cycles, held_retired(), held_waiting(), fill_beats_refused - refused_at_flush));
      if (held_retired() != retired_at_flush || held_waiting() != FILL_BUFFERS ||
          fill_beats_refused - refused_at_flush < flush_cycles)
        fail($sformatf("buffers moved during the flush with the eviction port held: %0d lines retired, %0d fills waiting",
                       held_retired() - retired_at_flush, held_waiting()));

      // release, then every line must be back in the L2
      l2.evict_ready_percent = 100;
      wait_idle("flush with every buffer busy");
      message = model.flush_finished();
      if (message != "")
        fail(message);
      if (l2.busy())
        fail("L2 operation still open after the flush");
      if (l2.evicted_lines - evictions_before != 20 || expected_requests.size() != 0)
        fail($sformatf("%0d evictions for 8 dirty lines replaced and 12 dirty lines flushed",
                       l2.evicted_lines - evictions_before));
      check_memory("after a flush with every buffer busy");
      check_registers();

      // every slot was invalidated
      fills_before = l2.fill_requests;
      for (int line = 0; line < 8; line++)
        push_new_line(lx + 32 + line, ly);
      for (int line = 0; line < 4; line++)
        push_new_line(lx + line, ly + 1);
      drain();
      wait_idle("lines after the flush");
      if (l2.fill_requests - fills_before != 12 || expected_requests.size() != 0)
        fail($sformatf("%0d fill requests for 12 lines after the flush", l2.fill_requests - fills_before));
      flush_and_check();
      check_memory("after lines filled again");
      default_knobs();
    endtask

    task test_errors();
      int lx;
      int ly;
      int baseline;
      int group;
      int second_group;
      int base;
      int tag;
      quad_t quad;
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_LESS, 1), stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      complete_window = 2;
      warm_hazard_lines(lx, ly);

      // completions that must be dropped while the oldest quad is open
      note("duplicate, wrong lane and unallocated completions");
      base = int'(model.next_tag());
      group = next_group++;
      push_quad(quad_in_bank(0, 0), group);
      for (int i = 1; i < 4; i++)
        push_quad(quad_in_bank(i, random.below(4)), 0);
      group_held[group] = 1;
      wait_all_but_held();
      quad = quad_in_bank(2, random.below(4));
      tag = (base + 2) % 256;
      inject(tag % 2, tag, quad, ERR_DUP);
      inject(1 - base % 2, base, quad, ERR_LANE);
      tag = (base + 60) % 256;
      inject(tag % 2, tag, quad, ERR_TAG);
      tag = (base + 61) % 256;
      inject(1 - tag % 2, tag, quad, ERR_LANE);
      step(24);
      reg_read(ADDR_ERROR, ignore_value);
      group_held.delete(group);
      drain();

      // committed tag, then clear with strobes
      tag = (model.committed - 1) % 256;
      inject(tag % 2, tag, quad, ERR_TAG);
      step(24);
      reg_read(ADDR_ERROR, ignore_value);
      reg_write(ADDR_ERROR, 32'h1F, 4'h0);
      reg_read(ADDR_ERROR, ignore_value);
      reg_write(ADDR_ERROR, 32'h1 << ERR_DUP, 4'h1);
      reg_read(ADDR_ERROR, ignore_value);
      reg_write(ADDR_ERROR, 32'hFFFFFFFF, 4'hF);
      reg_read(ADDR_ERROR, ignore_value);

      // duplicate in the cycle after the first completion
      note("back-to-back duplicate");
      base = int'(model.next_tag());
      group = next_group++;
      second_group = next_group++;
      group_held[group] = 1;
      group_held[second_group] = 1;
      push_quad(quad_in_bank(0, 1), group);
      push_quad(quad_in_bank(1, 1), second_group);
      wait_all_but_held();
      tag = (base + 1) % 256;
      take_from_pool(tag);
      inject(tag % 2, tag, tag_quad[tag].quad, -1);
      inject(tag % 2, tag, quad, ERR_DUP);
      group_held.delete(second_group);
      step(24);
      reg_read(ADDR_ERROR, ignore_value);
      group_held.delete(group);
      drain();
      reg_write(ADDR_ERROR, 32'h1 << ERR_DUP);
      reg_read(ADDR_ERROR, ignore_value);

      // L2 beats and acknowledges that nothing waits for
      note("unexpected fill beat and acknowledge");
      wait_idle("L2 injection");
      l2.inject_fill(0, cycle);
      step(24);
      reg_read(ADDR_ERROR, ignore_value);
      l2.inject_ack(0, cycle);
      step(24);
      reg_read(ADDR_ERROR, ignore_value);
      reg_write(ADDR_ERROR, 32'h1 << ERR_FILL);
      reg_read(ADDR_ERROR, ignore_value);

      // the same during the L2 handshake, owed and dropped without an error
      note("fill beat and acknowledge during the L2 handshake");
      baseline = l2.handshakes;
      request_core_assert = 1;
      while (l2.handshakes == baseline)
        step(1);
      l2.inject_fill(1, cycle);
      l2.inject_ack(1, cycle);
      step(3);
      request_core_release = 1;
      wait_handshakes("L2 injection");
      reg_expect(ADDR_ERROR, 32'h0);
      reg_write(ADDR_ERROR, 32'h1F);
      reg_read(ADDR_ERROR, ignore_value);
      set_state(ctrl_value(1, 1, FUNC_LESS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));

      // the block keeps working, with unallocated tags completed under traffic
      note("unallocated tags under traffic");
      tile_lx[0] = lx;
      tile_ly[0] = ly;
      tile_lx[1] = lx;
      tile_ly[1] = ly + 4;
      use_tiles(2, 32);
      l2.fill_latency_max = 10;
      quads_to_generate = 900;
      for (int round = 0; round < 5; round++) begin
        step(120);
        if (model.in_flight() < 100) begin
          tag = (int'(model.next_tag()) + 128) % 256;
          inject(tag % 2, tag, quad, ERR_TAG);
        end
      end
      wait_generated();
      drain();
      wait_idle("after errors in traffic");
      reg_read(ADDR_ERROR, ignore_value);
      reg_write(ADDR_ERROR, 32'h1F);
      use_tiles(2, 32);
      quads_to_generate = 300;
      wait_generated();
      drain();
    endtask

    task test_flush();
      int lx;
      int ly;
      int id;
      int evictions_before;
      int flushes_in_flight;
      bit hold;
      access_t access;
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_LESS_EQUAL, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_DECR_WRAP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_LESS, OP_INVERT, OP_KEEP, OP_REPLACE, 8'hFF, 8'h0F));
      tile_lx[0] = lx;
      tile_ly[0] = ly;
      tile_lx[1] = lx;
      tile_ly[1] = ly + 4;
      tile_lx[2] = lx + 32;
      tile_ly[2] = ly + 4;
      use_tiles(3, 40);
      l2.fill_latency_max = 10;
      l2.ack_latency_max = 8;
      color_mode = COLOR_RANDOM;
      color_high_percent = 80;
      complete_window = 8;
      flushes_in_flight = 0;

      // flushes while quads are in flight, state writes between bursts
      for (int round = 0; round < 6; round++) begin
        quads_to_generate = 500;
        step(random.range(80, 250));
        hold = round % 2 == 1 && model.modified.size() != 0;
        if (hold)
          l2.hold_acks = 1;
        id = axi_post(1, ADDR_FLUSH, 32'h1, 4'hF);
        axi_wait(id, access);
        if (model.in_flight() > 0)
          flushes_in_flight++;
        note($sformatf("flush %0d written with %0d tags in flight", round, model.in_flight()));
        if (hold) begin
          reg_expect(ADDR_STATUS, 32'h6, 32'h7);
          step(40);
          reg_expect(ADDR_STATUS, 32'h6, 32'h7);
          l2.hold_acks = 0;
        end
        wait_generated();
        drain();
        wait_idle("flush round");
        check_registers();
        random_state();
      end
      if (flushes_in_flight == 0)
        fail("no flush was written while quads were in flight");

      default_knobs();
      for (int round = 0; round < 3; round++)
        flush_with_claims(round);

      // flush writes that start nothing
      note("flush writes without effect");
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 0), '0, '0);
      quads_to_generate = 200;
      wait_generated();
      drain();
      wait_idle("before flush without effect");
      evictions_before = l2.evicted_lines;
      reg_write(ADDR_FLUSH, 32'h0);
      reg_write(ADDR_FLUSH, 32'h1, 4'b1110);
      reg_write(ADDR_FLUSH, 32'hFFFFFFFE, 4'hF);
      step(100);
      if (l2.evicted_lines != evictions_before)
        fail("a flush write without bit 0 wrote lines back");
      if (model.modified.size() == 0)
        fail("no modified line to test the flush with");

      // an idle flush, then every line must be filled again
      flush_and_check();
      quads_to_generate = 300;
      wait_generated();
      drain();

      // an idle flush holds dispatch until its last acknowledge
      wait_idle("before an idle flush");
      l2.hold_acks = 1;
      reg_write(ADDR_FLUSH, 32'h1);
      step(20);
      reg_expect(ADDR_STATUS, 32'h6, 32'h7);
      l2.hold_acks = 0;
      wait_idle("idle flush");
      if (model.flush_finished() != "")
        fail("lines not written back by an idle flush");
      check_memory("after an idle flush");
      flush_behind_claimed_quads();
      test_flush_buffers_busy();
    endtask

    // A flush written while claimed quads on resident lines wait for their
    // completions. No line operation is open, and the flush alone holds
    // dispatch until they retire.
    task flush_behind_claimed_quads();
      int lx;
      int ly;
      int group;
      note("flush behind claimed quads whose completions are withheld");
      random_base(lx, ly);
      warm_hazard_lines(lx, ly);
      wait_idle("before a flush behind claimed quads");
      group = next_group++;
      group_held[group] = 1;
      for (int i = 0; i < 8; i++)
        push_quad(quad_in_bank(i % 4, random.below(4)), group);
      for (int waited = 0; (alloc_queue.size() != 0 || alloc_presented != 2'b00) && waited < 200; waited++)
        step(1);
      step(20);
      reg_write(ADDR_FLUSH, 32'h1);
      step(10);
      reg_expect(ADDR_STATUS, 32'h6, 32'h7);
      checks_notice++;
      if (model.committed != model.allocated - 8)
        fail($sformatf("%0d quads retired before their completions", 8 - (model.allocated - model.committed)));
      group_held.delete(group);
      drain();
      wait_idle("flush behind claimed quads");
      if (model.flush_finished() != "")
        fail("lines not written back by a flush behind claimed quads");
      check_memory("after a flush behind claimed quads");
    endtask

    // A flush written while line operations are in flight and claims wait
    // behind older claimants. Claiming stops, the claimed quads retire, and
    // the flush runs once every operation has completed.
    task flush_with_claims(int round);
      int lx;
      int ly;
      int waited;
      int line;
      random_base(lx, ly);
      random_state();
      l2.latency = 64;
      complete_window = 4;
      for (int i = 0; i < 48; i++) begin
        line = lx + random.below(12);
        if (random.chance(25))
          line = line ^ 32;
        push_quad(make_quad(line, ly + round, random.below(4)), 0);
      end
      for (waited = 0; !l2.fill_owed() && waited < 2000; waited++)
        step(1);
      step(random.range(0, 24));
      checks_register++;
      if (!l2.fill_owed() || model.in_flight() == 0)
        fail("no fill outstanding when the flush was written");
      note($sformatf("flush with %0d tags in flight and %0d fills outstanding", model.in_flight(), l2.fills.size()));
      reg_write(ADDR_FLUSH, 32'h1);
      reg_expect(ADDR_STATUS, 32'h6, 32'h7);
      drain();
      wait_idle("flush with claims");
      flush_and_check();
      check_memory("after a flush with claims");
      default_knobs();
    endtask

    task test_axi();
      int lx;
      int ly;
      bit [7:0] low;
      bit [3:0] strobe;
      bit [7:0] addr;
      bit [7:0] read_only[5];
      int write_id;
      int read_id;
      access_t write_access;
      access_t read_access;
      bit [31:0] value;
      int write_latency[8];
      int read_latency[8];

      // every address after reset
      note("reset values and the register map");
      for (int word = 0; word < 64; word++) begin
        addr = 8'(4 * word);
        if (addr == ADDR_STATUS)
          reg_expect(addr, 32'h1);
        else
          reg_read(addr, ignore_value);
      end

      // writes with strobes and ignored low address bits
      note("writes with strobes");
      for (int i = 0; i < 60; i++) begin
        case (random.below(3))
          0: addr = ADDR_CTRL;
          1: addr = ADDR_STENCIL_FRONT;
          default: addr = ADDR_STENCIL_BACK;
        endcase
        low = 8'(random.below(4));
        value = 32'(random.next());
        strobe = 4'(random.below(16));
        reg_write(addr | low, value, strobe);
        reg_read(addr | 8'(random.below(4)), ignore_value);
      end

      // writes to read-only and unmapped addresses
      note("read-only and unmapped addresses");
      read_only[0] = ADDR_STATUS;
      read_only[1] = ADDR_QUADS;
      read_only[2] = ADDR_SAMPLES;
      read_only[3] = ADDR_MISSES;
      read_only[4] = ADDR_EVICTIONS;
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'(random.next()));
        if (read_only[i] == ADDR_STATUS)
          reg_expect(ADDR_STATUS, 32'h1);
        else
          reg_read(read_only[i], ignore_value);
      end
      for (int word = 0; word < 64; word++) begin
        addr = 8'(4 * word) | 8'(random.below(4));
        if (!model.mapped(addr)) begin
          value = 32'(random.next());
          strobe = 4'(random.below(16));
          reg_write(addr, value, strobe);
          if (word % 8 == 0)
            check_registers();
        end
      end
      check_registers();

      // write first when a read waits with it
      note("read and write waiting together");
      for (int i = 0; i < 10; i++) begin
        value = 32'(random.next());
        step(random.below(3));
        write_id = axi_post(1, ADDR_CTRL, value, 4'hF);
        read_id = axi_post(0, ADDR_CTRL, '0, '0);
        accesses[write_id].address_delay = 0;
        accesses[write_id].data_delay = 0;
        accesses[read_id].address_delay = 0;
        axi_wait(write_id, write_access);
        axi_wait(read_id, read_access);
        checks_axi++;
        if (write_access.accept_cycle >= read_access.accept_cycle)
          fail("a read was taken before a write that waited with it");
        if (read_access.rdata != (value & 32'h3F))
          fail($sformatf("read after write gives %08h, expected %08h", read_access.rdata, value & 32'h3F));
      end

      // address and data far apart, long response stalls
      note("skewed address and data, response stalls");
      for (int i = 0; i < 24; i++) begin
        value = 32'(random.next());
        strobe = 4'(random.below(16));
        write_id = axi_post(1, ADDR_STENCIL_FRONT, value, strobe);
        accesses[write_id].address_delay = random.below(9);
        accesses[write_id].data_delay = random.below(9);
        accesses[write_id].ready_delay = random.range(-1, 10);
        axi_wait(write_id, write_access);
        read_id = axi_post(0, ADDR_STENCIL_FRONT, '0, '0);
        accesses[read_id].address_delay = random.below(6);
        accesses[read_id].ready_delay = random.range(-1, 10);
        axi_wait(read_id, read_access);
      end

      // divider without phase pulses, at the latencies seen with them
      note("axi_clk_phase held low");
      for (int round = 0; round < 2; round++) begin
        phase_pulses = round == 0;
        for (int i = 0; i < 8; i++) begin
          value = 32'(random.next());
          write_id = axi_post(1, ADDR_STENCIL_BACK, value, 4'hF);
          accesses[write_id].address_delay = i % 3;
          accesses[write_id].data_delay = i % 2;
          accesses[write_id].ready_delay = -1;
          axi_wait(write_id, write_access);
          read_id = axi_post(0, ADDR_STENCIL_BACK, '0, '0);
          accesses[read_id].address_delay = 0;
          accesses[read_id].ready_delay = i % 4 - 1;
          axi_wait(read_id, read_access);
          checks_axi++;
          if (round == 0) begin
            write_latency[i] = write_access.response_cycle - write_access.post_cycle;
            read_latency[i] = read_access.response_cycle - read_access.post_cycle;
          end else if (write_access.response_cycle - write_access.post_cycle != write_latency[i] ||
                       read_access.response_cycle - read_access.post_cycle != read_latency[i]) begin
            fail($sformatf("access %0d without phase pulses answered after %0d and %0d cycles, with pulses %0d and %0d",
                           i, write_access.response_cycle - write_access.post_cycle,
                           read_access.response_cycle - read_access.post_cycle, write_latency[i], read_latency[i]));
          end
        end
      end
      phase_pulses = 1;

      // counters after some traffic
      note("counters after traffic");
      set_state(ctrl_value(1, 1, FUNC_LESS, 1), stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                '0);
      random_base(lx, ly);
      use_region(lx, ly, 16, 4, PATTERN_REGION);
      quads_to_generate = 400;
      wait_generated();
      drain();
      wait_idle("counters");
      check_registers();
    endtask

    // traffic for the reset runs
    task reset_traffic(int lx, int ly, int quads);
      tile_lx[0] = lx;
      tile_ly[0] = ly;
      tile_lx[1] = lx;
      tile_ly[1] = ly + 4;
      tile_lx[2] = lx + 32;
      tile_ly[2] = ly;
      use_tiles(3, 32);
      quads_to_generate = quads;
    endtask

    task stop_and_check(string why);
      quads_to_generate = 0;
      alloc_queue.delete();
      drain();
      wait_idle(why);
      check_registers();
    endtask

    int accesses_cut = 0;

    // AXI read posted for the first cycle after a reset ends, taken within eight axi_clk cycles
    task access_after_reset(int reset_end, string which);
      int id;
      access_t access;
      if (cycle >= reset_end)
        fail($sformatf("AXI read for the end of the %s reset posted late", which));
      while (cycle < reset_end)
        step(1);
      id = axi_post(0, ADDR_CTRL, '0, '0);
      accesses[id].address_delay = 0;
      axi_wait(id, access);
      checks_axi++;
      if (access.accept_cycle + 1 - reset_end > 16)
        fail($sformatf("AXI read posted when the %s reset ended (edge %0d) taken on edge %0d", which, reset_end,
                       access.accept_cycle + 1));
    endtask

    task test_resets();
      int lx;
      int ly;
      int id;
      int open_id;
      int waited;
      int baseline;
      int notices_before;
      int group;
      int count;
      int first_accept;
      access_t access;
      access_t open_access;
      random_base(lx, ly);
      l2.fill_latency_max = 12;
      l2.req_ready_percent = 80;

      // short core resets in dense traffic, allocations waiting or first offered after the handshake
      for (int round = 0; round < 4; round++) begin
        random_state();
        warm_hazard_lines(lx, ly);
        use_region(lx, ly, 4, 1, PATTERN_REGION);
        distinct_banks = 1;
        complete_window = 1 + round;
        single_percent = 50 * (round % 2);
        stale_cancel_percent = 20 * (round % 2);
        alloc_after_handshake = round >= 2;
        quads_to_generate = 600;
        step(random.range(30, 100));
        note($sformatf("short core reset with tag %0d oldest, %0d tags in flight", model.committed % 256,
                       model.in_flight()));
        baseline = checks_alloc_after_handshake;
        core_reset_pulse(4 + round % 2);
        wait_handshakes("short core reset");
        step(2);
        if (checks_alloc_after_handshake == baseline)
          fail("no allocation waited for the end of the completion handshake");
        alloc_after_handshake = 0;
        stale_cancel_percent = 0;
        step(random.range(50, 200));
        stop_and_check("after short core reset");
      end
      default_knobs();
      l2.fill_latency_max = 12;
      l2.req_ready_percent = 80;

      // core reset alone with an allocation and an AXI write waiting through it
      for (int round = 0; round < 3; round++) begin
        random_state();
        reset_traffic(lx, ly, 5000);
        step(random.range(60, 300));
        note($sformatf("core reset alone in mid-traffic, %0d tags in flight", model.in_flight()));
        request_core_assert = 1;
        step(1);
        while (!axi_ready_blocked(cycle))
          step(1);
        if (round < 2) begin
          id = axi_post(1, ADDR_CTRL, 32'h0, 4'hF);
          accesses[id].address_delay = 0;
          accesses[id].data_delay = 0;
        end
        step(random.range(2, 8));
        request_core_release = 1;
        while (request_core_release)
          step(1);
        if (round < 2) begin
          axi_wait(id, access);
          checks_axi++;
          if (access.accept_cycle + 1 - (core_first_high + 1) > 16)
            fail($sformatf("AXI write waiting through a core reset taken on edge %0d, the reset ended on edge %0d",
                           access.accept_cycle + 1, core_first_high + 1));
        end else begin
          access_after_reset(core_first_high + 1, "core");
        end
        wait_handshakes("core reset alone");
        step(random.range(50, 200));
        stop_and_check("after core reset");
      end

      // core reset while a fill is outstanding, its beats owed through the L2 handshake
      note("core reset with a fill outstanding");
      random_state();
      l2.fill_latency_min = 40;
      l2.fill_latency_max = 60;
      for (int round = 0; round < 2; round++) begin
        random_base(lx, ly);
        reset_traffic(lx, ly, 3000);
        waited = 0;
        while (!l2.fill_owed() && waited < 5000) begin
          step(1);
          waited++;
        end
        if (waited >= 5000)
          fail("no fill outstanding to reset over");
        baseline = l2.stale_sent;
        note($sformatf("reset with fill of line %06h outstanding", l2.last_fill_addr));
        core_reset_pulse(random.range(4, 8));
        id = axi_post(0, ADDR_ERROR, '0, '0);
        axi_wait(id, access);
        if (access.accept_cycle + 1 - (core_first_high + 1) > 16)
          fail("AXI read after a core reset taken late");
        wait_handshakes("fill outstanding");
        if (l2.stale_sent == baseline)
          fail("no owed beat was sent during the L2 handshake");
        stop_and_check("after reset with fills outstanding");
        random_state();
      end
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 12;

      // completed tags behind a held one at the reset, allocated again at once
      note("core reset with completed tags waiting behind a held one");
      random_state();
      warm_hazard_lines(lx, ly);
      for (int round = 0; round < 4; round++) begin
        count = (254 - 2 * round - int'(model.next_tag()) + 256) % 256;
        for (int i = 0; i < count; i++)
          push_quad(quad_in_bank(i % 4, random.below(4)), 0);
        drain();
        group = next_group++;
        push_quad(quad_in_bank(0, random.below(4)), group);
        for (int i = 1; i < 16; i++)
          push_quad(quad_in_bank(i % 4, random.below(4)), 0);
        group_held[group] = 1;
        wait_all_but_held();
        core_reset_pulse(random.range(4, 6));
        group_held.delete(group);
        for (int held = 0; held < 2; held++)
          held_batch(12, (round + held) % 4);
        stop_and_check("after reset with completed tags");
        warm_hazard_lines(lx, ly);
      end

      // core reset with a fill request or an eviction beat waiting for its ready
      for (int round = 0; round < 4; round++) begin
        random_state();
        if (round < 2)
          random_base(lx, ly);
        reset_traffic(lx, ly, 3000);
        step(random.range(20, 200));
        if (round % 2 == 0)
          l2.req_ready_percent = 0;
        else
          l2.evict_ready_percent = 0;

        // wait for a transfer that meets a low ready, because the ready for the coming edge is already driven
        waited = 0;
        while (!(round % 2 == 0 ? l2_req_valid === 1'b1 && l2_req_ready === 1'b0 :
                 l2_evict_valid === 1'b1 && l2_evict_ready === 1'b0) && waited < 4000) begin
          step(1);
          waited++;
        end
        step(random.range(1, 6));
        checks_quiet++;
        if (round % 2 == 0 && l2_req_valid !== 1'b1)
          fail("no fill request waiting for l2_req_ready before the core reset");
        if (round % 2 == 1 && l2_evict_valid !== 1'b1)
          fail("no eviction beat waiting for l2_evict_ready before the core reset");
        if (round % 2 == 0)
          note("core reset with l2_req_valid waiting");
        else
          note("core reset with l2_evict_valid waiting");
        core_reset_pulse(random.range(4, 6));
        l2.req_ready_percent = 80;
        l2.evict_ready_percent = 100;
        stop_and_check("after reset with an L2 transfer waiting");
      end

      // Core reset while the slave offers its ready. The access is taken on
      // the edge before the reset acts and must still be answered.
      note("core reset while awready or arready is high");
      for (int round = 0; round < 4; round++) begin
        reset_traffic(lx, ly, 400);
        step(random.range(20, 80));

        // no new quads, so the state write meets no quad in flight
        quads_to_generate = 0;
        alloc_queue.delete();
        for (waited = 0; alloc_presented != 2'b00 && waited < 4000; waited++)
          step(1);
        if (round % 2 == 0)
          open_id = axi_post(1, ADDR_CTRL, {26'd0, 6'(random.next())}, 4'hF);
        else
          open_id = axi_post(0, ADDR_ERROR, '0, '0);
        accesses[open_id].address_delay = 0;
        accesses[open_id].data_delay = 0;
        baseline = core_resets;
        reset_on_offer = 1;
        for (waited = 0; core_resets == baseline && waited < 200; waited++)
          step(1);
        reset_on_offer = 0;
        if (core_resets == baseline)
          fail("the slave never offered its ready");
        step(random.range(1, 5));
        request_core_release = 1;
        while (request_core_release)
          step(1);
        axi_wait(open_id, access);
        checks_axi++;
        if (access.accept_cycle < 0 || access.accept_cycle >= core_first_low + 1)
          fail($sformatf("access offered at a core reset taken at %0d, the reset's first edge %0d", access.accept_cycle,
                         core_first_low));
        stop_and_check("after reset at an offered ready");
      end

      // core reset while an AXI access is accepted and not answered
      note("core reset with an AXI access open");
      accesses_cut = 0;
      for (int round = 0; round < 4; round++) begin
        reset_traffic(lx, ly, 2000);
        step(random.range(20, 80));
        if (round % 2 == 0)
          open_id = axi_post(1, ADDR_CTRL, {26'd0, model.ctrl}, 4'hF);
        else
          open_id = axi_post(0, ADDR_QUADS, '0, '0);
        waited = 0;
        while (accesses[open_id].accept_cycle < 0 && waited < 200) begin
          step(1);
          waited++;
        end
        core_reset_pulse(random.range(4, 6));
        axi_wait(open_id, access);
        if (access.resp == RESP_SLVERR)
          accesses_cut++;
        stop_and_check("after reset with an open access");
        random_state();
      end
      if (accesses_cut == 0)
        fail("no AXI access was cut by a core reset");

      // accesses posted just before a core reset, so that the slave offers or launches them as it arrives
      note("AXI accesses posted just before a core reset");
      for (int round = 0; round < 8; round++) begin
        reset_traffic(lx, ly, 400);
        step(random.range(20, 60));
        quads_to_generate = 0;
        alloc_queue.delete();
        if (round % 2 == 0)
          open_id = axi_post(1, ADDR_CTRL, {26'd0, model.ctrl}, 4'hF);
        else
          open_id = axi_post(0, ADDR_QUADS, '0, '0);
        accesses[open_id].address_delay = 0;
        accesses[open_id].data_delay = 0;
        accesses[open_id].ready_delay = -1;
        step(round);
        core_reset_pulse(random.range(4, 6));
        axi_wait(open_id, access);
        stop_and_check("after an access posted before a core reset");
      end

      // AXI reset alone while the pipeline goes on
      note("AXI reset alone in mid-traffic");
      l2.fill_latency_min = 10;
      l2.fill_latency_max = 30;
      for (int round = 0; round < 3; round++) begin
        random_state();
        reset_traffic(lx, ly, 4000);
        step(random.range(50, 200));
        waited = 0;
        while (round == 0 && !l2.fill_owed() && waited < 5000) begin
          step(1);
          waited++;
        end
        open_id = axi_post(round == 1, round == 1 ? ADDR_CTRL : ADDR_STATUS, {26'd0, model.ctrl}, 4'hF);
        accesses[open_id].check_resp = 0;
        step(random.below(8));
        notices_before = notices;
        note($sformatf("AXI reset, fill outstanding %0d", l2.fill_owed()));
        axi_reset_pulse(random.range(60, 100));
        if (notices == notices_before)
          fail($sformatf("no quad retired during the AXI reset, %0d tags in flight", model.in_flight()));
        id = axi_post(0, ADDR_CTRL, '0, '0);
        accesses[id].address_delay = 0;
        axi_wait(open_id, open_access);
        axi_wait(id, access);

        // an access still queued in the master at the reset may go first
        first_accept = access.accept_cycle;
        if (!open_access.aborted && open_access.accept_cycle >= axi_first_high &&
            open_access.accept_cycle < first_accept)
          first_accept = open_access.accept_cycle;
        checks_axi++;
        if (first_accept + 1 - (axi_first_high + 2) > 16)
          fail($sformatf("AXI access after an AXI reset taken on edge %0d, the reset ended on edge %0d",
                         first_accept + 1, axi_first_high + 2));
        stop_and_check("after AXI reset");
      end

      // both domains, released in either order
      for (int round = 0; round < 2; round++) begin
        random_state();
        reset_traffic(lx, ly, 4000);
        step(random.range(50, 200));
        note($sformatf("reset of both domains, %s released first", round == 0 ? "core" : "AXI"));
        request_core_assert = 1;
        request_axi_assert = 1;
        step(8);
        if (round == 0)
          request_core_release = 1;
        else
          request_axi_release = 1;
        step(6);
        if (round == 0)
          request_axi_release = 1;
        else
          request_core_release = 1;
        while (request_core_release || request_axi_release)
          step(1);
        id = axi_post(0, ADDR_STATUS, '0, '0);
        accesses[id].address_delay = 0;
        axi_wait(id, access);
        checks_axi++;
        if (access.accept_cycle + 1 - (round == 0 ? axi_first_high + 2 : core_first_high + 1) > 16)
          fail("AXI read after a reset of both domains taken late");
        wait_handshakes("both domains");
        stop_and_check("after reset of both domains");
      end
      random_state();
      reset_traffic(lx, ly, 600);
      wait_generated();
      drain();
      test_handshakes();
      test_axi_offer_reset();
    endtask

    // Offer a write of STENCIL_BACK with its current value and reset the
    // AXI domain in the cycle of the offer, the valids falling with the pin,
    // so that no transfer takes place. The pin stays low for four periods.
    task axi_reset_at_offer();
      access_t access;
      int id;
      int baseline;
      int waited;
      id = axi_post(1, ADDR_STENCIL_BACK, {4'd0, model.back}, 4'hF);
      accesses[id].address_delay = 0;
      accesses[id].data_delay = 0;
      accesses[id].check_resp = 0;
      baseline = axi_resets;
      axi_reset_on_offer = 1;
      for (waited = 0; axi_resets == baseline && waited < 200; waited++)
        step(1);
      axi_reset_on_offer = 0;
      if (axi_resets == baseline) begin
        fail("the slave never offered awready and wready");
        finish_run();
      end
      request_axi_release = 1;
      while (request_axi_release)
        step(1);
      step(1);
      axi_wait(id, access);
      checks_axi++;
      if (!access.aborted || access.accept_cycle >= 0)
        fail("the write offered at the AXI reset was taken at the pins");
      step(8);
    endtask

    // The previous write must not be performed again after an AXI reset at a
    // write offer: a CTRL write before a core reset, a FLUSH write, and an
    // ERROR write-1-to-clear before a new error
    task test_axi_offer_reset();
      int lx;
      int ly;
      int evictions_before;
      string message;
      random_base(lx, ly);

      note("AXI reset at a write offer after a CTRL write and a core reset");
      reg_write(ADDR_CTRL, 32'h0d);
      reg_expect(ADDR_CTRL, 32'h0d);
      core_reset_pulse(5);
      wait_handshakes("core reset before the offer");
      reg_expect(ADDR_CTRL, 32'h0);
      axi_reset_at_offer();
      reg_expect(ADDR_CTRL, 32'h0);
      check_registers();

      note("AXI reset at a write offer after a FLUSH write, with 8 dirty lines");
      dirty_lines(lx, ly, 8);
      evictions_before = l2.evicted_lines;
      axi_reset_at_offer();
      step(200);
      wait_idle("after the AXI reset at an offer");
      checks_register++;
      if (l2.evicted_lines != evictions_before)
        fail($sformatf("%0d lines written back after an AXI reset at a write offer, none expected",
                       l2.evicted_lines - evictions_before));
      evictions_before = l2.evicted_lines;
      reg_write(ADDR_FLUSH, 32'h1);
      wait_idle("flush of the dirty lines");
      message = model.flush_finished();
      if (message != "")
        fail(message);
      checks_register++;
      if (l2.evicted_lines - evictions_before != 8)
        fail($sformatf("flush wrote back %0d lines, expected the 8 dirty ones", l2.evicted_lines - evictions_before));

      note("AXI reset at a write offer after an ERROR write-1-to-clear and a new error");
      l2.inject_ack(0, cycle);
      step(24);
      reg_expect(ADDR_ERROR, 32'h1 << ERR_ACK);
      reg_write(ADDR_ERROR, 32'h1F);
      reg_expect(ADDR_ERROR, 32'h0);
      l2.inject_ack(0, cycle);
      step(24);
      reg_expect(ADDR_ERROR, 32'h1 << ERR_ACK);
      axi_reset_at_offer();
      reg_expect(ADDR_ERROR, 32'h1 << ERR_ACK);
      reg_write(ADDR_ERROR, 32'h1F);
      reg_expect(ADDR_ERROR, 32'h0);

      // the block still works
      set_state(ctrl_value(1, 1, FUNC_LESS, 1), random_face(), random_face());
      reset_traffic(lx, ly, 400);
      wait_generated();
      drain();
    endtask

    //--------------------------------------------------------------------------
    // reset handshakes

    // A tag still in the shader at a core reset: its old completion comes
    // after the reset and before the acknowledge, and the tag is given out
    // again to a quad on the same samples
    task stale_completion_case(int lx, int ly);
      int group;
      int held_tag;
      int count;
      int pushed;
      int stale_edge;
      int end_edge;
      bit owed;
      quad_t old_quad;
      quad_t quad;
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      warm_hazard_lines(lx, ly);
      count = random.range(0, 12);
      for (int i = 0; i < count; i++)
        push_quad(quad_in_bank(i % 4, random.below(4)), 0);
      group = next_group++;
      old_quad = quad_in_bank(random.below(4), random.below(4));
      old_quad.coverage = 4'hF;
      old_quad.depth = {4{32'h3E800000}};
      push_quad(old_quad, group);
      for (int i = 0; i < 6; i++)
        push_quad(quad_in_bank(i % 4, random.below(4)), 0);
      group_held[group] = 1;
      wait_all_but_held();
      held_tag = find_group_tag(group);
      stale_taken_cycle[held_tag] = -1;
      step(random.range(2, 20));
      note($sformatf("core reset with tag %0d still in the shader, %0d tags in flight", held_tag, model.in_flight()));

      // Reset, then queue the new quads while the core is in reset. The
      // reset clears the test state, so only the coverage tells the old
      // payload from the new one in the pass mask.
      stale_after_reset = 1;
      request_core_assert = 1;
      step(1);
      while (core_reset_pending)
        step(1);
      group_held.delete(group);
      owed = 0;
      for (int i = 0; i < stale[held_tag % 2].size(); i++)
        if (stale[held_tag % 2][i].tag == 8'(held_tag))
          owed = 1;
      if (!owed)
        fail($sformatf("tag %0d is not owed by the shader after the reset", held_tag));
      pushed = held_tag + random.range(2, 8);
      for (int i = 0; i < pushed; i++) begin
        quad = old_quad;
        for (int s = 0; s < 4; s++)
          quad.depth[32*s +: 32] = depth_value(random.next(), 0);
        quad.stencil_ref = stencil_value(random.next());
        quad.coverage = 4'(random.below(15));
        push_quad(quad, 0);
      end
      step(random.range(3, 8));
      request_core_release = 1;
      while (request_core_release)
        step(1);
      wait_handshakes("owed completion");
      stale_after_reset = 0;
      stale_edge = stale_taken_cycle[held_tag] + 1;
      end_edge = cmpl_handshake.end_edge;
      checks_completion++;
      if (stale_taken_cycle[held_tag] < 0)
        fail($sformatf("the old completion of tag %0d was never taken", held_tag));
      else if (stale_edge <= core_first_high + 1 || stale_edge >= end_edge)
        fail($sformatf("old completion of tag %0d taken on edge %0d, not between the reset's end (%0d) and the handshake's end (%0d)",
                       held_tag, stale_edge, core_first_high + 1, end_edge));

      // every new quad retires with its own data, with no error
      drain();
      checks_alloc++;
      if (first_alloc_after_reset < 0 || first_alloc_after_reset + 1 <= end_edge ||
          first_alloc_after_reset + 1 > end_edge + 8)
        fail($sformatf("first allocation after the reset on edge %0d, the completion handshake ended on edge %0d",
                       first_alloc_after_reset + 1, end_edge));
      checks_register++;
      if (model.allocated != pushed || model.released != pushed)
        fail($sformatf("%0d quads pushed after the reset, %0d allocated and %0d retired", pushed, model.allocated,
                       model.released));
      if (int'(model.allocated) <= held_tag)
        fail($sformatf("tag %0d was not given out again", held_tag));
      reg_expect(ADDR_ERROR, 32'h0);
      reg_expect(ADDR_QUADS, 32'(pushed));
      note($sformatf("old completion of tag %0d dropped on edge %0d, handshake ended on edge %0d, %0d quads after the reset",
                     held_tag, stale_edge, end_edge, pushed));
      stop_and_check("after an owed completion");
    endtask

    // Core reset after the L2 took some beats of an eviction, or all three
    // with the acknowledge still owed
    task partial_eviction_case(int beats);
      int lx;
      int ly;
      int waited;
      int partial_before;
      int stale_before;
      line_addr_t addr;
      line_t line_before;
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF));
      random_base(lx, ly);
      reset_traffic(lx, ly, 4000);
      l2.evict_ready_percent = 50;
      if (beats < 3)
        l2.evict_stop_beats = beats;
      else
        l2.hold_acks = 1;
      waited = 0;
      while (!(beats < 3 ? l2.evict_beats == beats : l2.ack_owed()) && waited < 8000) begin
        step(1);
        waited++;
      end
      if (waited >= 8000)
        fail($sformatf("no eviction reached %0d beats", beats));
      addr = l2.evict_addr;
      line_before = l2.line(addr);
      partial_before = l2.partial_evictions;
      stale_before = l2.stale_sent;
      step(random.range(0, 4));
      note($sformatf("core reset after %0d beats of the eviction of line %06h", beats, addr));
      core_reset_pulse(random.range(4, 7));
      l2.evict_stop_beats = 0;
      l2.hold_acks = 0;
      l2.evict_ready_percent = 100;
      wait_handshakes("reset during an eviction");
      l2.checks++;
      if (beats < 3) begin
        if (l2.partial_evictions != partial_before + 1)
          fail($sformatf("the L2 dropped %0d partial evictions, expected 1", l2.partial_evictions - partial_before));
        if (l2.line(addr) != line_before)
          fail($sformatf("line %06h changed in the L2 by a partial eviction", addr));
      end else if (l2.stale_sent == stale_before) begin
        fail("the owed acknowledge was not sent during the L2 handshake");
      end
      stop_and_check("after reset during an eviction");
      flush_and_check();
      check_memory("after reset during an eviction");
    endtask

    // two core resets within the round trip of one fill
    task fill_round_trip_case();
      int lx;
      int ly;
      int waited;
      int stale_before;
      random_state();
      random_base(lx, ly);
      l2.fill_latency_min = 60;
      l2.fill_latency_max = 80;
      reset_traffic(lx, ly, 3000);
      waited = 0;
      while (!(l2.fill_owed() && l2.fills[l2.fills.size() - 1].due > cycle + 40) &&
             waited < 5000) begin
        step(1);
        waited++;
      end
      if (waited >= 5000)
        fail("no fill outstanding for two resets");
      stale_before = l2.stale_sent;
      note($sformatf("two core resets with the fill of line %06h outstanding", l2.last_fill_addr));
      core_reset_pulse(random.range(4, 6));
      step(random.range(1, 12));
      checks_quiet++;
      if (!l2.owes())
        fail("the fill came back before the second reset");
      core_reset_pulse(random.range(4, 6));
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 12;
      wait_handshakes("two resets in one fill");
      if (l2.stale_sent < stale_before + 3)
        fail($sformatf("%0d owed beats sent, expected 3 at least", l2.stale_sent - stale_before));
      reg_expect(ADDR_ERROR, 32'h0);
      stop_and_check("after two resets in one fill");
      flush_and_check();
      check_memory("after two resets in one fill");
    endtask

    // A core reset soon after a handshake, with both acknowledges still high
    // and traffic from between the two resets still owed
    task quick_reset_case();
      int lx;
      int ly;
      int waited;
      int fills_before;
      int cmpl_before;
      int l2_before;
      random_state();
      random_base(lx, ly);
      reset_traffic(lx, ly, 3000);
      complete_window = 1;
      l2.fill_latency_min = 20;
      l2.fill_latency_max = 30;
      cmpl_lower_delay_min = 150;
      cmpl_lower_delay_max = 200;
      l2.lower_delay_min = 150;
      l2.lower_delay_max = 200;
      step(random.range(50, 150));
      core_reset_pulse(random.range(4, 6));
      wait_handshakes("before a quick reset");
      fills_before = l2.fill_requests;
      for (waited = 0; l2.fill_requests == fills_before && waited < 60; waited++)
        step(1);
      step(random.range(0, 3));
      checks_quiet++;
      if (!cmpl_ack || !l2.reset_ack)
        fail("an acknowledge was already low before the quick reset");
      if (l2.fill_requests == fills_before)
        note("no fill request between the two resets");
      cmpl_before = cmpl_stale_ack_handshakes;
      l2_before = l2.stale_ack_handshakes;
      note($sformatf("quick core reset %0d cycles after the handshakes ended, %0d tags in flight",
                     cycle - cmpl_handshake.end_edge, model.in_flight()));
      core_reset_pulse(random.range(4, 6));
      cmpl_lower_delay_min = 0;
      cmpl_lower_delay_max = 4;
      l2.lower_delay_min = 0;
      l2.lower_delay_max = 4;
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 12;
      wait_handshakes("quick reset");
      if (cmpl_stale_ack_handshakes == cmpl_before || l2.stale_ack_handshakes == l2_before)
        fail("a handshake did not begin with the acknowledge still high");
      reg_expect(ADDR_ERROR, 32'h0);
      stop_and_check("after a quick reset");
      flush_and_check();
      check_memory("after a quick reset");
    endtask

    task test_handshakes();
      int lx;
      int ly;
      random_base(lx, ly);
      note("owed completions of tags given out again");
      for (int round = 0; round < 3; round++)
        stale_completion_case(lx, ly);
      note("core resets during an eviction");
      for (int beats = 1; beats <= 3; beats++)
        partial_eviction_case(beats);
      partial_eviction_case(1 + random.below(2));
      note("two core resets within one fill's round trip");
      for (int round = 0; round < 2; round++)
        fill_round_trip_case();
      note("quick core resets with acknowledges still high");
      for (int round = 0; round < 2; round++)
        quick_reset_case();
      default_knobs();
    endtask

    task background_reads(int limit);
      int id;
      access_t access;
      bit [7:0] addr;
      int started;
      started = cycle;
      while ((quads_to_generate > 0 || model.in_flight() > 0 || alloc_queue.size() != 0) && cycle - started < limit) begin
        case (random.below(6))
          0: addr = ADDR_CTRL;
          1: addr = ADDR_STENCIL_FRONT;
          2: addr = ADDR_STENCIL_BACK;
          3: addr = ADDR_ERROR;
          4: addr = ADDR_FLUSH;
          default: addr = ADDR_STATUS;
        endcase
        id = axi_post(0, addr, '0, '0);
        accesses[id].address_delay = random.below(6);
        accesses[id].ready_delay = random.range(-1, 10);
        accesses[id].check_busy = addr == ADDR_STATUS;
        axi_wait(id, access);
        step(random.below(20));
      end
    endtask

    task test_backpressure();
      int lx;
      int ly;
      test_color_stop();
      random_base(lx, ly);
      random_state();
      tile_lx[0] = lx;
      tile_ly[0] = ly;
      tile_lx[1] = lx + 32;
      tile_ly[1] = ly;
      tile_lx[2] = lx + 4;
      tile_ly[2] = ly + 4;
      tile_lx[3] = lx + 36;
      tile_ly[3] = ly + 4;
      use_tiles(4, 48);
      l2.req_ready_percent = 40;
      l2.evict_ready_percent = 40;
      l2.beat_gap_percent = 40;
      l2.fill_latency_min = 1;
      l2.fill_latency_max = 25;
      l2.ack_latency_min = 1;
      l2.ack_latency_max = 25;
      color_mode = COLOR_BURSTS;
      complete_window = 32;
      complete_idle_percent = 30;
      alloc_percent = 60;
      single_percent = 25;
      note("heavy back-pressure on every port");
      quads_to_generate = 2000;
      background_reads(60000);
      drain();
      wait_idle("back-pressure");
      check_registers();

      note("color_ready mostly low");
      random_state();
      color_mode = COLOR_RANDOM;
      color_high_percent = 25;
      use_region(lx, ly, 32, 4, PATTERN_REGION);
      quads_to_generate = 1200;
      background_reads(60000);
      drain();
    endtask

    // Drops of color_ready at two quads a cycle. Notices stop within 7
    // cycles and results within 9, which every run checks.
    task test_color_stop();
      int lx;
      int ly;
      int falls_before;
      int full_before;
      random_base(lx, ly);
      note("color_ready drops at two quads a cycle");
      set_state(ctrl_value(1, 1, FUNC_LESS_EQUAL, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_DECR_WRAP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_GREATER_EQUAL, OP_ZERO, OP_KEEP, OP_REPLACE, 8'h0F, 8'hF0));
      complete_mode = COMPLETE_BLOCK;
      complete_window = 8;
      special_percent = 2;
      use_region(lx, ly, 32, 4, PATTERN_RASTER);
      quads_to_generate = 512;
      wait_generated();
      drain();

      // sustained traffic in the resident region, color_ready in long bursts
      use_region(lx, ly, 32, 4, PATTERN_REGION);
      distinct_banks = 1;
      color_mode = COLOR_BURSTS;
      color_high_min = 24;
      color_high_max = 60;
      color_low_min = 12;
      color_low_max = 30;
      falls_before = color_falls;
      full_before = full_rate_falls;
      max_notices_after_fall = 0;
      max_results_after_fall = 0;
      quads_to_generate = 3000;
      wait_generated();
      drain();
      note($sformatf("%0d falls of color_ready, %0d of them at two quads a cycle", color_falls - falls_before,
                     full_rate_falls - full_before));
      $display("FIGURE color_stop_notices_max %0d", max_notices_after_fall);
      $display("FIGURE color_stop_results_max %0d", max_results_after_fall);
      checks_notice++;
      if (full_rate_falls - full_before < 5)
        fail($sformatf("only %0d falls of color_ready came at two quads a cycle", full_rate_falls - full_before));
      if (max_notices_after_fall > 14 || max_results_after_fall > 18)
        fail($sformatf("%0d notices and %0d results after color_ready fell, the limits are 14 and 18",
                       max_notices_after_fall, max_results_after_fall));
      default_knobs();
    endtask

    // Every line new, so the rate is set by the line traffic. Pairs sit in
    // neighbouring lines, and the L2 answers at once or after +l2_latency
    // cycles. Three fill beats a line of 16 samples give 16/3 samples a
    // cycle, and the bar is 90% of that. Because every committed quad dirties
    // its line, the run without write-backs fills one empty region of 32 by 4
    // lines, whose lines all have sets of their own.
    task test_miss_stream();
      int lx;
      int ly;
      int evictions;
      int quads;
      int first_notice;
      int last_notice;
      int start_cycle;
      int start_evictions;
      real rate;
      if (!$value$plusargs("evictions=%d", evictions))
        evictions = 1;
      random_base(lx, ly);
      set_state(ctrl_value(1, 1, FUNC_ALWAYS, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_DECR_WRAP, 8'hFF, 8'hFF));
      l2.fill_latency_min = 0;
      l2.fill_latency_max = 0;
      l2.ack_latency_min = 0;
      l2.ack_latency_max = 0;
      complete_window = 1;
      stream_lx = lx;
      stream_ly = ly;
      stream_width = evictions != 0 ? 1024 : 32;
      quads = evictions != 0 ? 1536 : 512;
      first_notice = evictions != 0 ? 256 : 32;
      last_notice = quads - first_notice;
      pattern = PATTERN_STREAM;
      pattern_position = 0;
      quads_to_generate = quads;

      // time the quads between the first and the last few
      wait_committed(first_notice);
      start_cycle = cycle;
      start_evictions = l2.evicted_lines;
      wait_committed(last_notice);
      rate = 4.0 * real'(last_notice - first_notice) / real'(cycle - start_cycle);
      note($sformatf("%0d quads retired and %0d lines written back in %0d cycles, every line new, L2 round trip %0d",
                     last_notice - first_notice, l2.evicted_lines - start_evictions, cycle - start_cycle, l2.latency));
      $display("FIGURE miss_stream_samples_per_cycle %0.3f", rate);
      if (evictions != 0 && l2.evicted_lines == start_evictions)
        fail("no dirty line was written back while the rate was taken");
      if (evictions == 0 && l2.evicted_lines != start_evictions)
        fail("lines were written back in the run without write-backs");
      if (rate < 4.8) begin
        $display("check_miss_rate: FAIL, %0.3f samples a cycle with every line new, below 4.8", rate);
        fail($sformatf("streaming misses give %0.3f samples a cycle, below 4.8", rate));
      end else begin
        $display("check_miss_rate: PASS, %0.3f samples a cycle with every line new", rate);
      end
      wait_generated();
      drain();
    endtask

    // Random overdraw of a region of 64 by 4 lines, twice the cache, so that
    // hits and misses mix. The rate is reported without a bar.
    task test_overdraw();
      int lx;
      int ly;
      int quads;
      int first_notice;
      int last_notice;
      int start_cycle;
      int start_fills;
      real rate;
      random_base(lx, ly);
      note($sformatf("overdraw of 64 by 4 lines at line x %0d y %0d, L2 round trip %0d", lx, ly, l2.latency));
      set_state(ctrl_value(1, 1, FUNC_LESS_EQUAL, 1),
                stencil_state(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_INCR_WRAP, 8'hFF, 8'hFF),
                stencil_state(FUNC_GREATER_EQUAL, OP_ZERO, OP_KEEP, OP_REPLACE, 8'h0F, 8'hF0));
      complete_mode = COMPLETE_BLOCK;
      complete_window = 8;
      special_percent = 2;
      use_region(lx, ly, 64, 4, PATTERN_REGION);
      distinct_banks = 1;
      quads = 4096;
      first_notice = 512;
      last_notice = quads - 512;
      quads_to_generate = quads;

      // time the quads between the first and the last few
      wait_committed(first_notice);
      start_cycle = cycle;
      start_fills = l2.fill_requests;
      wait_committed(last_notice);
      rate = 4.0 * real'(last_notice - first_notice) / real'(cycle - start_cycle);
      note($sformatf("%0d quads retired with %0d fills and %0d lines written back in %0d cycles",
                     last_notice - first_notice, l2.fill_requests - start_fills, l2.evicted_lines,
                     cycle - start_cycle));
      $display("FIGURE overdraw_samples_per_cycle %0.3f", rate);
      checks_result++;
      if (l2.fill_requests == start_fills || l2.fill_requests - start_fills >= last_notice - first_notice)
        fail($sformatf("%0d fills for %0d quads, so hits and misses did not mix", l2.fill_requests - start_fills,
                       last_notice - first_notice));
      wait_generated();
      drain();
    endtask

    task test_random();
      int lx;
      int ly;
      int width;
      int height;
      int choice;
      int id;
      int tag;
      access_t access;
      for (int phase = 0; cycle < 48000; phase++) begin
        drain();
        wait_idle("random phase");
        random_state();
        random_base(lx, ly);
        choice = random.below(4);
        case (choice)
          0: begin
            width = 4 << random.below(4);
            height = 1 << random.below(4);
            use_region(lx, ly, width, height, PATTERN_REGION);
          end
          1: use_region(lx, ly, 32, 4, PATTERN_RASTER);
          2: use_region(lx, ly, 16, 2, PATTERN_LINES);
          default: begin
            for (int t = 0; t < 4; t++) begin
              tile_lx[t] = lx + 32 * random.below(3);
              tile_ly[t] = ly + 4 * random.below(3);
            end
            width = random.range(1, 4);
            height = random.range(8, 64);
            use_tiles(width, height);
          end
        endcase
        distinct_banks = random.chance(50);
        l2.req_ready_percent = random.range(30, 100);
        l2.evict_ready_percent = random.range(30, 100);
        l2.beat_gap_percent = random.below(40);
        l2.fill_latency_max = random.range(1, 30);
        l2.ack_latency_max = random.range(1, 30);
        l2.latency = random.chance(25) ? random.range(16, 64) : l2_latency;
        color_mode = random.below(3);
        color_high_percent = random.range(20, 90);
        complete_mode = random.below(2);
        complete_window = random.range(1, 32);
        complete_idle_percent = random.below(40);
        alloc_percent = random.range(30, 100);
        single_percent = random.below(40);
        cover_full_percent = random.range(20, 100);
        special_percent = random.below(30);
        quads_to_generate = random.range(200, 800);
        note($sformatf("phase %0d: pattern %0d, %0d quads", phase, choice, quads_to_generate));
        choice = random.below(10);
        step(random.range(20, 200));
        case (choice)
          0: begin
            id = axi_post(1, ADDR_FLUSH, 32'h1, 4'hF);
            axi_wait(id, access);
          end
          1: begin
            if (model.in_flight() < 100) begin
              tag = (int'(model.next_tag()) + 128) % 256;
              inject(tag % 2, tag, make_quad(lx, ly, 0), ERR_TAG);
            end
          end

          2: begin
            stale_cancel_percent = random.below(30);
            cmpl_lower_delay_max = random.range(0, 12);
            l2.lower_delay_max = random.range(0, 12);
            core_reset_pulse(random.range(4, 10));
            quads_to_generate = 0;
            alloc_queue.delete();
            wait_handshakes("random phase");
            stale_cancel_percent = 0;
          end
          3: axi_reset_pulse(random.range(4, 12));
          default: ;
        endcase
        wait_generated();
        drain();
        wait_idle("end of random phase");
        check_registers();
        if (model.error != 0 && random.chance(50))
          reg_write(ADDR_ERROR, 32'h1F);
      end
    endtask

    //--------------------------------------------------------------------------
    // run sequence

    task run();
      bit [31:0] status;
      max_cycles = 400000;
      watchdog_limit = 3000;
      cycle = 0;
      write_current = -1;
      read_current = -1;
      slave_busy = 0;
      next_group = 1;
      default_knobs();
      color_state = 1;
      $display("zrop bench: test %s, seed %0d, clock period %0d ps", test_name, seed, period_ps);
      if (self_test() != 0) begin
        fail("reference model self-test failed");
        finish_run();
      end

      // reset of both domains
      step(2);
      request_core_assert = 1;
      request_axi_assert = 1;
      step(12);
      request_core_release = 1;
      request_axi_release = 1;
      step(12);
      wait_handshakes("first reset");
      reg_read(ADDR_STATUS, status);
      if (status != 32'h1)
        fail($sformatf("STATUS %08h after reset, expected 00000001", status));

      case (test_name)
        "workload": test_workload();
        "raster": test_raster();
        "misses": test_misses();
        "hazards": test_hazards();
        "hold": test_hold();
        "errors": test_errors();
        "flush": test_flush();
        "axi": test_axi();
        "resets": test_resets();
        "axi_offer_reset": test_axi_offer_reset();
        "handshakes": test_handshakes();
        "backpressure": test_backpressure();
        "color_stop": test_color_stop();
        "random": test_random();
        "miss_stream": test_miss_stream();
        "overdraw": test_overdraw();
        "fill_meets_evictions": test_fill_meets_evictions();
        "evictions_full": test_evictions_full();
        "flush_buffers_busy": test_flush_buffers_busy();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      closing_checks();
      finish_run();
    endtask
  endclass

endpackage
