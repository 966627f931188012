// AXI4-Lite slave

module zrop_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        test_en,

  // AXI4-Lite port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // access to the state registers
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    OFFER_WRITE,
    OFFER_READ,
    LAUNCH,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        write_q;

  // port registers
  logic        aw_valid_q;
  logic        w_valid_q;
  logic        ar_valid_q;
  logic [7:0]  awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [7:0]  araddr_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // request registers
  logic        req_q;
  logic [7:0]  req_addr_q;

  logic        respond;
  logic [1:0]  resp_code;
  logic        core_active_q;

  // Take the core reset from its clk register on an edge of axi_clk, so the
  // slave's own paths from it are timed in its domain
  always_ff @(posedge axi_clk) begin
    core_active_q <= core_rst_n;
  end

  // sample the valid pins
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= axi_awvalid;
      w_valid_q <= axi_wvalid;
      ar_valid_q <= axi_arvalid;
    end
  end

  // load address and data on their transfer
  always_ff @(posedge axi_clk) begin
    if (axi_awvalid & axi_awready)
      awaddr_q <= axi_awaddr;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_wvalid & axi_wready) begin
      wdata_q <= axi_wdata;
      wstrb_q <= axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid & axi_arready)
      araddr_q <= axi_araddr;
  end

  // Answer with SLVERR and without a request once the core reset is seen,
  // because the core registers lose whatever the access did.
  assign respond = (state_q == LAUNCH && !core_active_q) || (state_q == REQUEST && (!core_active_q || ack));
  assign resp_code = (!core_active_q || ack_err) ? RESP_SLVERR : RESP_OKAY;

  // sequence accesses, writes first
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state_q <= IDLE;
      write_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (core_active_q && !ack && aw_valid_q && w_valid_q) begin
            state_q <= OFFER_WRITE;
            write_q <= 1'b1;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end else if (core_active_q && !ack && ar_valid_q) begin
            state_q <= OFFER_READ;
            write_q <= 1'b0;
            arready_q <= 1'b1;
          end
        end
        // Go on only when the transfer took place at the pins on this
        // edge: a master in reset drops its valids instead
        OFFER_WRITE: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          if (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
            state_q <= LAUNCH;
          else
            state_q <= IDLE;
        end
        OFFER_READ: begin
          arready_q <= 1'b0;
          if (axi_arvalid && axi_arready)
            state_q <= LAUNCH;
          else
            state_q <= IDLE;
        end
        LAUNCH: begin
          if (core_active_q) begin
            state_q <= REQUEST;
            req_q <= 1'b1;
          end else begin
            state_q <= RESPOND;
          end
        end
        REQUEST: begin
          if (respond) begin
            state_q <= RESPOND;
            req_q <= 1'b0;
          end
        end
        RESPOND: begin
          if (!bvalid_q && !rvalid_q)
            state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // capture the request address
  always_ff @(posedge axi_clk) begin
    if (state_q == LAUNCH)
      req_addr_q <= write_q ? awaddr_q : araddr_q;
  end

  // hold responses until ready
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if (respond) begin
      bvalid_q <= write_q;
      rvalid_q <= ~write_q;
    end else begin
      bvalid_q <= bvalid_q & ~axi_bready;
      rvalid_q <= rvalid_q & ~axi_rready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (respond && write_q)
      bresp_q <= resp_code;
  end

  // gate the read response on its launch
  logic read_response_load;
  logic read_response_clk;

  assign read_response_load = respond & ~write_q;

  zrop_clock_gate u_cg_read_response (
    .clk         (axi_clk),
    .enable      (read_response_load),
    .test_enable (test_en),
    .gated_clk   (read_response_clk)
  );

  always_ff @(posedge read_response_clk) begin
    rresp_q <= resp_code;
    rdata_q <= ack_rdata;
  end

  // drive the outputs
  assign axi_awready = awready_q & axi_rst_n & core_active_q;
  assign axi_wready = wready_q & axi_rst_n & core_active_q;
  assign axi_arready = arready_q & axi_rst_n & core_active_q;
  assign axi_bvalid = bvalid_q & axi_rst_n;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q & axi_rst_n;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign req = req_q;
  assign req_write = write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = wdata_q;
  assign req_wstrb = wstrb_q;

endmodule
