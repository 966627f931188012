// Depth and stencil test

module zrop_zstest
  import zrop_pkg::*;
(
  input  logic [CFG_W-1:0]   cfg,
  // quad position bits are used by the bank only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [QUAD_W-1:0]  quad,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENTRY_W-1:0] old_entry,
  output logic [ENTRY_W-1:0] new_entry,
  output logic [3:0]         pass_mask
);

  // test state
  logic       depth_test;
  logic       depth_write;
  logic [2:0] depth_func;
  logic       stencil_en;
  logic       back;
  logic [27:0] face;
  logic [2:0] stencil_func;
  logic [2:0] fail_op;
  logic [2:0] zfail_op;
  logic [2:0] pass_op;
  logic [7:0] read_mask;
  logic [7:0] write_mask;
  logic [7:0] ref_value;
  logic [7:0] ref_masked;

  assign depth_test = cfg[CFG_DEPTH_TEST];
  assign depth_write = cfg[CFG_DEPTH_WRITE];
  assign depth_func = cfg[CFG_DEPTH_FUNC_LSB +: 3];
  assign stencil_en = cfg[CFG_STENCIL_EN];

  // select the face state
  assign back = quad[Q_BACK_BIT];
  assign face = back ? cfg[CFG_BACK_LSB +: 28] : cfg[CFG_FRONT_LSB +: 28];
  assign stencil_func = face[S_FUNC_LSB +: 3];
  assign fail_op = face[S_FAIL_LSB +: 3];
  assign zfail_op = face[S_ZFAIL_LSB +: 3];
  assign pass_op = face[S_PASS_LSB +: 3];
  assign read_mask = face[S_RMASK_LSB +: 8];
  assign write_mask = face[S_WMASK_LSB +: 8];

  assign ref_value = quad[Q_SREF_LSB +: 8];
  assign ref_masked = ref_value & read_mask;

  // apply one stencil op
  function automatic logic [7:0] stencil_op(input logic [2:0] op, input logic [7:0] stored,
                                            input logic [7:0] ref_in, input logic [7:0] incr,
                                            input logic [7:0] decr);
    case (op)
      3'd0: stencil_op = stored;
      3'd1: stencil_op = 8'h00;
      3'd2: stencil_op = ref_in;
      3'd3: stencil_op = (&stored) ? stored : incr;
      3'd4: stencil_op = (|stored) ? decr : stored;
      3'd5: stencil_op = ~stored;
      3'd6: stencil_op = incr;
      default: stencil_op = decr;
    endcase
  endfunction

  for (genvar i = 0; i < 4; i++) begin : gen_sample
    logic [31:0] src_depth;
    logic [31:0] dst_depth;
    logic [7:0]  dst_stencil;
    logic        covered;

    logic [31:0] src_key;
    logic [31:0] dst_key;
    logic        key_lt;
    logic        key_eq;
    logic        both_zero;
    logic        src_nan;
    logic        dst_nan;
    logic        unordered;
    logic        depth_lt;
    logic        depth_eq;
    logic        depth_gt;
    logic        depth_func_pass;
    logic        depth_pass;

    logic [7:0]  dst_masked;
    logic        stencil_lt;
    logic        stencil_eq;
    logic        stencil_gt;
    logic        stencil_func_pass;
    logic        stencil_pass;

    logic [7:0]  incr;
    logic [7:0]  decr;
    logic [7:0]  merge_mask;
    logic [7:0]  fail_value;
    logic [7:0]  zfail_value;
    logic [7:0]  pass_value;
    logic [7:0]  stencil_if_depth_fail;
    logic [7:0]  stencil_if_depth_pass;
    logic        write_depth;

    assign src_depth = quad[Q_DEPTH_LSB + 32*i +: 32];
    assign dst_depth = old_entry[32*i +: 32];
    assign dst_stencil = old_entry[E_STENCIL_LSB + 8*i +: 8];
    assign covered = quad[Q_COV_LSB + i];

    // map sign-magnitude to an unsigned order
    assign src_key = {~src_depth[31], src_depth[30:0] ^ {31{src_depth[31]}}};
    assign dst_key = {~dst_depth[31], dst_depth[30:0] ^ {31{dst_depth[31]}}};
    assign key_lt = src_key < dst_key;
    assign key_eq = src_key == dst_key;

    // fix up signed zeros and NaNs in parallel with the compare
    assign both_zero = ~|{src_depth[30:0], dst_depth[30:0]};
    assign src_nan = (&src_depth[30:23]) & (|src_depth[22:0]);
    assign dst_nan = (&dst_depth[30:23]) & (|dst_depth[22:0]);
    assign unordered = src_nan | dst_nan;
    assign depth_lt = key_lt & ~both_zero & ~unordered;
    assign depth_eq = (key_eq | both_zero) & ~unordered;
    assign depth_gt = ~key_lt & ~key_eq & ~both_zero & ~unordered;

    // function bits 0, 1 and 2 accept less, equal and greater
    assign depth_func_pass = (depth_func[0] & depth_lt)
                           | (depth_func[1] & depth_eq)
                           | (depth_func[2] & depth_gt)
                           | (depth_func[0] & depth_func[2] & unordered);
    assign depth_pass = ~depth_test | depth_func_pass;

    // compare stencil under the read mask
    assign dst_masked = dst_stencil & read_mask;
    assign stencil_lt = ref_masked < dst_masked;
    assign stencil_eq = ref_masked == dst_masked;
    assign stencil_gt = ~stencil_lt & ~stencil_eq;
    assign stencil_func_pass = (stencil_func[0] & stencil_lt)
                             | (stencil_func[1] & stencil_eq)
                             | (stencil_func[2] & stencil_gt);
    assign stencil_pass = ~stencil_en | stencil_func_pass;

    // compute the three op results ahead of the test outcome
    assign incr = dst_stencil + 8'd1;
    assign decr = dst_stencil - 8'd1;
    assign merge_mask = write_mask & {8{stencil_en & covered}};
    assign fail_value = (stencil_op(fail_op, dst_stencil, ref_value, incr, decr) & merge_mask)
                      | (dst_stencil & ~merge_mask);
    assign zfail_value = (stencil_op(zfail_op, dst_stencil, ref_value, incr, decr) & merge_mask)
                       | (dst_stencil & ~merge_mask);
    assign pass_value = (stencil_op(pass_op, dst_stencil, ref_value, incr, decr) & merge_mask)
                      | (dst_stencil & ~merge_mask);

    // select with the depth outcome last, since it arrives last
    assign stencil_if_depth_fail = stencil_pass ? zfail_value : fail_value;
    assign stencil_if_depth_pass = stencil_pass ? pass_value : fail_value;
    assign write_depth = covered & stencil_pass & depth_test & depth_write;

    assign new_entry[E_STENCIL_LSB + 8*i +: 8] = depth_pass ? stencil_if_depth_pass : stencil_if_depth_fail;
    assign new_entry[32*i +: 32] = (write_depth & depth_pass) ? src_depth : dst_depth;
    assign pass_mask[i] = covered & stencil_pass & depth_pass;
  end

endmodule
