// Reorder buffer

module zrop_rob
  import zrop_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // shader completion
  input  logic [1:0]          cmpl_valid,
  output logic [1:0]          cmpl_ready,
  input  logic [15:0]         cmpl_tag,
  input  logic [255:0]        cmpl_depth,
  input  logic [15:0]         cmpl_stencil_ref,
  input  logic [7:0]          cmpl_coverage,
  input  logic [1:0]          cmpl_back_facing,
  input  logic [23:0]         cmpl_qx,
  input  logic [23:0]         cmpl_qy,
  input  logic                cmpl_drop,

  // pointers and commit
  input  logic [8:0]          alloc_ptr,
  input  logic [8:0]          commit_ptr,
  input  logic [1:0]          done_clear_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         done_clear_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]          dispatch_limit,
  input  logic                color_ready_q,

  // dispatch
  output logic [1:0]          disp_valid,
  output logic [15:0]         disp_tag,
  output logic [3:0]          disp_bank,
  output logic [2*QUAD_W-1:0] disp_payload,

  // errors
  output logic                err_cmpl_tag,
  output logic                err_cmpl_dup,
  output logic                err_cmpl_lane
);

  // completion port registers
  logic              ready_q;
  logic [1:0]        cmpl_valid_q;
  logic [7:0]        cmpl_tag_q [2];
  logic [QUAD_W-1:0] cmpl_payload_q [2];

  // completion check
  logic [1:0] lane_ok;
  logic [1:0] tag_ok;
  logic [1:0] dup;
  logic [1:0] write_entry;
  logic [1:0] bank_new [2];
  logic [8:0] window;

  // done bits and banks, one array a lane indexed by tag[7:1]
  logic [127:0] done_q [2];
  logic [1:0]   bank_q [2][128];

  // dispatch pointer and candidates
  logic [8:0] ptr_q;
  logic [6:0] even_index_q [2];
  logic [6:0] odd_index_q [2];
  logic [1:0] candidate_done_q;
  logic [1:0] candidate_bank_q [2];
  logic [3:0] read_done;
  logic [1:0] read_bank [4];
  logic [1:0] even_done;
  logic [1:0] even_bank [2];
  logic [1:0] odd_done;
  logic [1:0] odd_bank [2];
  logic       dispatch_enable;
  logic       send_pair;
  logic       send_single;
  logic [7:0] ptr_plus_one;
  logic [8:0] ptr_next;
  logic [8:0] room;
  logic [6:0] even_index_next;
  logic [1:0] lane_send;

  // dispatch registers
  logic [1:0] disp_valid_q;
  logic [15:0] disp_tag_q;
  logic [3:0] disp_bank_q;
  logic       err_tag_q;
  logic       err_dup_q;
  logic       err_lane_q;

  // payload macros
  logic [191:0] write_word [2];
  logic [191:0] read_word [2];

  // take completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      cmpl_valid_q <= 2'b00;
    end else begin
      ready_q <= 1'b1;
      cmpl_valid_q <= cmpl_valid & cmpl_ready & ~{2{cmpl_drop}};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_cmpl_port
    always_ff @(posedge clk) begin
      if (cmpl_valid[k] & cmpl_ready[k]) begin
        cmpl_tag_q[k] <= cmpl_tag[8*k +: 8];
        cmpl_payload_q[k][Q_DEPTH_LSB +: 128] <= cmpl_depth[128*k +: 128];
        cmpl_payload_q[k][Q_SREF_LSB +: 8] <= cmpl_stencil_ref[8*k +: 8];
        cmpl_payload_q[k][Q_COV_LSB +: 4] <= cmpl_coverage[4*k +: 4];
        cmpl_payload_q[k][Q_BACK_BIT] <= cmpl_back_facing[k];
        cmpl_payload_q[k][Q_QX_LSB +: 12] <= cmpl_qx[12*k +: 12];
        cmpl_payload_q[k][Q_QY_LSB +: 12] <= cmpl_qy[12*k +: 12];
      end
    end
  end

  assign cmpl_ready = {2{ready_q & rst_n}};

  // check lane, tag window and duplicate in that order
  assign window = alloc_ptr - commit_ptr;

  for (genvar k = 0; k < 2; k++) begin : gen_check
    logic [7:0] offset;

    assign offset = cmpl_tag_q[k] - commit_ptr[7:0];
    assign lane_ok[k] = cmpl_tag_q[k][0] == 1'(k);
    assign tag_ok[k] = {1'b0, offset} < window;
    assign dup[k] = done_q[k][cmpl_tag_q[k][7:1]];
    assign write_entry[k] = cmpl_valid_q[k] & lane_ok[k] & tag_ok[k] & ~dup[k];
    assign bank_new[k] = bank_of(line_of(cmpl_payload_q[k][Q_QX_LSB +: 12], cmpl_payload_q[k][Q_QY_LSB +: 12]), NUM_BANKS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_lane_q <= 1'b0;
      err_tag_q <= 1'b0;
      err_dup_q <= 1'b0;
    end else begin
      err_lane_q <= |(cmpl_valid_q & ~lane_ok);
      err_tag_q <= |(cmpl_valid_q & lane_ok & ~tag_ok);
      err_dup_q <= |(cmpl_valid_q & lane_ok & tag_ok & dup);
    end
  end

  // set done at an accepted completion, clear it at commit
  for (genvar k = 0; k < 2; k++) begin : gen_done
    logic         done_load;
    logic         done_clk;
    logic         bank_load;
    logic         bank_clk;
    logic [127:0] lane_done_q;
    logic [1:0]   lane_bank_q [128];

    // The gates open on every completion of the lane's parity. The window
    // and duplicate checks are too deep for a gate enable, so they stay in
    // the write select.
    assign bank_load = cmpl_valid_q[k] & lane_ok[k];
    assign done_load = bank_load | done_clear_valid[k] | ~rst_n;

    // gate the done bits
    zrop_clock_gate u_cg_done (
      .clk         (clk),
      .enable      (done_load),
      .test_enable (test_en),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk) begin
      if (!rst_n) begin
        lane_done_q <= '0;
      end else begin
        if (done_clear_valid[k])
          lane_done_q[done_clear_tag[8*k+1 +: 7]] <= 1'b0;
        if (write_entry[k])
          lane_done_q[cmpl_tag_q[k][7:1]] <= 1'b1;
      end
    end

    // gate the banks
    zrop_clock_gate u_cg_bank (
      .clk         (clk),
      .enable      (bank_load),
      .test_enable (test_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (write_entry[k])
        lane_bank_q[cmpl_tag_q[k][7:1]] <= bank_new[k];
    end

    assign done_q[k] = lane_done_q;
    assign bank_q[k] = lane_bank_q;
  end

  // Read the done bits and banks of tags d to d+3 from the arrays. Even
  // tags come from lane 0 at (d+1)/2 and the next entry, odd tags from
  // lane 1 at d/2 and the next entry.
  for (genvar j = 0; j < 2; j++) begin : gen_read
    assign even_done[j] = done_q[0][even_index_q[j]];
    assign even_bank[j] = bank_q[0][even_index_q[j]];
    assign odd_done[j] = done_q[1][odd_index_q[j]];
    assign odd_bank[j] = bank_q[1][odd_index_q[j]];
  end

  always_comb begin
    if (ptr_q[0]) begin
      read_done = {even_done[1], odd_done[1], even_done[0], odd_done[0]};
      read_bank[0] = odd_bank[0];
      read_bank[1] = even_bank[0];
      read_bank[2] = odd_bank[1];
      read_bank[3] = even_bank[1];
    end else begin
      read_done = {odd_done[1], even_done[1], odd_done[0], even_done[0]};
      read_bank[0] = even_bank[0];
      read_bank[1] = odd_bank[0];
      read_bank[2] = even_bank[1];
      read_bank[3] = odd_bank[1];
    end
  end

  // choose a pair of different banks, else the oldest alone
  // Dispatch only up to the limit of the hazard tracker, below which
  // every quad's line is resident
  assign room = dispatch_limit - ptr_q;
  assign dispatch_enable = color_ready_q & (room != 9'd0);
  assign send_pair = dispatch_enable & (room != 9'd1) & candidate_done_q[0] & candidate_done_q[1] &
                     (candidate_bank_q[0] != candidate_bank_q[1]);
  assign send_single = dispatch_enable & candidate_done_q[0] & ~send_pair;

  // move the pointer
  assign ptr_plus_one = ptr_q[7:0] + 8'd1;

  always_comb begin
    if (send_pair)
      ptr_next = ptr_q + 9'd2;
    else if (send_single)
      ptr_next = ptr_q + 9'd1;
    else
      ptr_next = ptr_q;
  end

  assign even_index_next = ptr_next[7:1] + {6'd0, ptr_next[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_q <= 9'd0;
      even_index_q[0] <= 7'd0;
      even_index_q[1] <= 7'd1;
      odd_index_q[0] <= 7'd0;
      odd_index_q[1] <= 7'd1;
    end else begin
      ptr_q <= ptr_next;
      even_index_q[0] <= even_index_next;
      even_index_q[1] <= even_index_next + 7'd1;
      odd_index_q[0] <= ptr_next[7:1];
      odd_index_q[1] <= ptr_next[7:1] + 7'd1;
    end
  end

  // Keep the bits of tags d and d+1 in registers, loaded from the array
  // reads shifted by the advance, so the choice starts from flip-flops.
  // The registers lag the arrays by one cycle, which only delays a new
  // completion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_done_q <= 2'b00;
    end else if (send_pair) begin
      candidate_done_q <= read_done[3:2];
    end else if (send_single) begin
      candidate_done_q <= read_done[2:1];
    end else begin
      candidate_done_q <= read_done[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send_pair) begin
      candidate_bank_q[0] <= read_bank[2];
      candidate_bank_q[1] <= read_bank[3];
    end else if (send_single) begin
      candidate_bank_q[0] <= read_bank[1];
      candidate_bank_q[1] <= read_bank[2];
    end else begin
      candidate_bank_q[0] <= read_bank[0];
      candidate_bank_q[1] <= read_bank[1];
    end
  end

  // register the dispatch, lane by tag bit 0
  assign lane_send[0] = ptr_q[0] ? send_pair : (send_pair | send_single);
  assign lane_send[1] = ptr_q[0] ? (send_pair | send_single) : send_pair;

  always_ff @(posedge clk) begin
    if (!rst_n)
      disp_valid_q <= 2'b00;
    else
      disp_valid_q <= lane_send;
  end

  always_ff @(posedge clk) begin
    if (ptr_q[0]) begin
      disp_tag_q <= {ptr_q[7:0], ptr_plus_one};
      disp_bank_q <= {candidate_bank_q[0], candidate_bank_q[1]};
    end else begin
      disp_tag_q <= {ptr_plus_one, ptr_q[7:0]};
      disp_bank_q <= {candidate_bank_q[1], candidate_bank_q[0]};
    end
  end

  assign disp_valid = disp_valid_q;
  assign disp_tag = disp_tag_q;
  assign disp_bank = disp_bank_q;

  // store payloads, three macros a lane
  for (genvar k = 0; k < 2; k++) begin : gen_word
    assign write_word[k] = {{(192 - QUAD_W){1'b0}}, cmpl_payload_q[k]};
    assign disp_payload[QUAD_W*k +: QUAD_W] = read_word[k][QUAD_W-1:0];
  end

  zrop_sram_128x64 u_payload0_0 (
    .clk   (clk),
    .ren   (lane_send[0]),
    .raddr (even_index_q[0]),
    .rdata (read_word[0][63:0]),
    .wen   (write_entry[0]),
    .waddr (cmpl_tag_q[0][7:1]),
    .wdata (write_word[0][63:0]),
    .wmask ({64{1'b1}})
  );

  zrop_sram_128x64 u_payload0_1 (
    .clk   (clk),
    .ren   (lane_send[0]),
    .raddr (even_index_q[0]),
    .rdata (read_word[0][127:64]),
    .wen   (write_entry[0]),
    .waddr (cmpl_tag_q[0][7:1]),
    .wdata (write_word[0][127:64]),
    .wmask ({64{1'b1}})
  );

  zrop_sram_128x64 u_payload0_2 (
    .clk   (clk),
    .ren   (lane_send[0]),
    .raddr (even_index_q[0]),
    .rdata (read_word[0][191:128]),
    .wen   (write_entry[0]),
    .waddr (cmpl_tag_q[0][7:1]),
    .wdata (write_word[0][191:128]),
    .wmask ({64{1'b1}})
  );

  zrop_sram_128x64 u_payload1_0 (
    .clk   (clk),
    .ren   (lane_send[1]),
    .raddr (odd_index_q[0]),
    .rdata (read_word[1][63:0]),
    .wen   (write_entry[1]),
    .waddr (cmpl_tag_q[1][7:1]),
    .wdata (write_word[1][63:0]),
    .wmask ({64{1'b1}})
  );

  zrop_sram_128x64 u_payload1_1 (
    .clk   (clk),
    .ren   (lane_send[1]),
    .raddr (odd_index_q[0]),
    .rdata (read_word[1][127:64]),
    .wen   (write_entry[1]),
    .waddr (cmpl_tag_q[1][7:1]),
    .wdata (write_word[1][127:64]),
    .wmask ({64{1'b1}})
  );

  zrop_sram_128x64 u_payload1_2 (
    .clk   (clk),
    .ren   (lane_send[1]),
    .raddr (odd_index_q[0]),
    .rdata (read_word[1][191:128]),
    .wen   (write_entry[1]),
    .waddr (cmpl_tag_q[1][7:1]),
    .wdata (write_word[1][191:128]),
    .wmask ({64{1'b1}})
  );

  // drive the error pulses
  assign err_cmpl_tag = err_tag_q;
  assign err_cmpl_dup = err_dup_q;
  assign err_cmpl_lane = err_lane_q;

endmodule
