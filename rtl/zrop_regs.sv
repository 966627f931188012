// State registers

module zrop_regs
  import zrop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // access from the AXI slave
  input  logic             req,
  input  logic             req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]       req_addr,
  input  logic [31:0]      req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_err,

  // test state and flush
  output logic [CFG_W-1:0] cfg,
  output logic             flush_start,

  // status
  input  logic             flush_busy,
  input  logic             line_busy,
  input  logic             dispatch_hold,
  input  logic [8:0]       inflight_count,

  // errors and events
  input  logic             err_cmpl_tag,
  input  logic             err_cmpl_dup,
  input  logic             err_cmpl_lane,
  input  logic             err_fill,
  input  logic             err_ack,
  input  logic [1:0]       event_retired,
  input  logic [3:0]       event_samples,
  input  logic [1:0]       event_miss,
  input  logic             event_evict
);

  // register addresses, word index
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STENCIL_FRONT = 6'h01;
  localparam logic [5:0] ADDR_STENCIL_BACK = 6'h02;
  localparam logic [5:0] ADDR_FLUSH = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERROR = 6'h05;
  localparam logic [5:0] ADDR_QUADS = 6'h08;
  localparam logic [5:0] ADDR_SAMPLES = 6'h09;
  localparam logic [5:0] ADDR_MISSES = 6'h0A;
  localparam logic [5:0] ADDR_EVICTIONS = 6'h0B;

  logic [5:0]  ctrl_q;
  logic [27:0] front_q;
  logic [27:0] back_q;
  logic [4:0]  error_q;
  logic [31:0] quads_q;
  logic [31:0] samples_q;
  logic [31:0] misses_q;
  logic [31:0] evictions_q;
  logic [CFG_W-1:0] cfg_q;
  logic        flush_start_q;
  logic        ack_q;
  logic [31:0] ack_rdata_q;
  logic        ack_err_q;

  // event input registers
  logic [4:0]  error_set_q;
  logic [1:0]  retired_q;
  logic [3:0]  samples_add_q;
  logic [1:0]  miss_q;
  logic        evict_q;

  logic [5:0]  word;
  logic        access;
  logic        write;
  logic        mapped;
  logic [31:0] read_data;
  logic [2:0]  status;
  logic [27:0] byte_mask;

  // decode the access
  assign word = req_addr[7:2];
  assign access = req & ~ack_q;
  assign write = access & req_write;
  assign byte_mask = {{4{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  always_comb begin
    case (word)
      ADDR_CTRL,
      ADDR_STENCIL_FRONT,
      ADDR_STENCIL_BACK,
      ADDR_FLUSH,
      ADDR_STATUS,
      ADDR_ERROR,
      ADDR_QUADS,
      ADDR_SAMPLES,
      ADDR_MISSES,
      ADDR_EVICTIONS:
        mapped = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  // gather status bits
  assign status[0] = (inflight_count == 9'd0) & ~line_busy & ~flush_busy;
  assign status[1] = flush_busy;
  assign status[2] = dispatch_hold;

  // select read data
  always_comb begin
    case (word)
      ADDR_CTRL:
        read_data = {26'd0, ctrl_q};
      ADDR_STENCIL_FRONT:
        read_data = {4'd0, front_q};
      ADDR_STENCIL_BACK:
        read_data = {4'd0, back_q};
      ADDR_STATUS:
        read_data = {29'd0, status};
      ADDR_ERROR:
        read_data = {27'd0, error_q};
      ADDR_QUADS:
        read_data = quads_q;
      ADDR_SAMPLES:
        read_data = samples_q;
      ADDR_MISSES:
        read_data = misses_q;
      ADDR_EVICTIONS:
        read_data = evictions_q;
      default:
        read_data = 32'd0;
    endcase
  end

  // perform once, hold ack until req falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req) begin
      ack_q <= 1'b0;
    end
  end

  // gate the response data on an access
  logic ack_data_load;
  logic ack_data_clk;

  assign ack_data_load = access;

  zrop_clock_gate u_cg_ack_data (
    .clk         (clk),
    .enable      (ack_data_load),
    .test_enable (test_en),
    .gated_clk   (ack_data_clk)
  );

  always_ff @(posedge ack_data_clk) begin
    ack_rdata_q <= read_data;
    ack_err_q <= ~mapped;
  end

  // write test state by byte
  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl_q <= '0;
    else if (write && word == ADDR_CTRL)
      ctrl_q <= (ctrl_q & ~byte_mask[5:0]) | (req_wdata[5:0] & byte_mask[5:0]);
  end

  // gate the front stencil state, clocked through reset
  logic front_load;
  logic front_clk;

  assign front_load = (write & (word == ADDR_STENCIL_FRONT)) | ~rst_n;

  zrop_clock_gate u_cg_front (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (test_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (!rst_n)
      front_q <= '0;
    else
      front_q <= (front_q & ~byte_mask) | (req_wdata[27:0] & byte_mask);
  end

  // gate the back stencil state, clocked through reset
  logic back_load;
  logic back_clk;

  assign back_load = (write & (word == ADDR_STENCIL_BACK)) | ~rst_n;

  zrop_clock_gate u_cg_back (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (test_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    if (!rst_n)
      back_q <= '0;
    else
      back_q <= (back_q & ~byte_mask) | (req_wdata[27:0] & byte_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_q <= '0;
    else
      cfg_q <= {back_q, front_q, ctrl_q};
  end

  // pulse flush start
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_start_q <= 1'b0;
    else
      flush_start_q <= write & (word == ADDR_FLUSH) & req_wstrb[0] & req_wdata[0];
  end

  // register the event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set_q <= '0;
      retired_q <= '0;
      samples_add_q <= '0;
      miss_q <= 2'd0;
      evict_q <= 1'b0;
    end else begin
      error_set_q <= {err_ack, err_fill, err_cmpl_lane, err_cmpl_dup, err_cmpl_tag};
      retired_q <= event_retired;
      samples_add_q <= event_samples;
      miss_q <= event_miss;
      evict_q <= event_evict;
    end
  end

  // set errors, clear on write one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (write && word == ADDR_ERROR) begin
      error_q <= (error_q & ~(req_wdata[4:0] & byte_mask[4:0])) | error_set_q;
    end else begin
      error_q <= error_q | error_set_q;
    end
  end

  // count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_q <= '0;
      samples_q <= '0;
      misses_q <= '0;
      evictions_q <= '0;
    end else begin
      quads_q <= quads_q + {30'd0, retired_q};
      samples_q <= samples_q + {28'd0, samples_add_q};
      misses_q <= misses_q + {30'd0, miss_q};
      evictions_q <= evictions_q + {31'd0, evict_q};
    end
  end

  // drive the outputs
  assign ack = ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_err = ack_err_q;
  assign cfg = cfg_q;
  assign flush_start = flush_start_q;

endmodule
