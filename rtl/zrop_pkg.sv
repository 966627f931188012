// zrop shared definitions

package zrop_pkg;

  // quad payload as carried from completion to bank
  localparam int QUAD_W = 165;
  localparam int Q_DEPTH_LSB = 0;
  localparam int Q_SREF_LSB = 128;
  localparam int Q_COV_LSB = 136;
  localparam int Q_BACK_BIT = 140;
  localparam int Q_QX_LSB = 141;
  localparam int Q_QY_LSB = 153;

  // tile-cache entry: four D32F then four S8
  localparam int ENTRY_W = 160;
  localparam int E_STENCIL_LSB = 128;

  // line address {ly, lx}
  localparam int LINE_W = 22;

  // test state: {back, front, ctrl}
  localparam int CFG_W = 62;
  localparam int CFG_DEPTH_TEST = 0;
  localparam int CFG_DEPTH_WRITE = 1;
  localparam int CFG_DEPTH_FUNC_LSB = 2;
  localparam int CFG_STENCIL_EN = 5;
  localparam int CFG_FRONT_LSB = 6;
  localparam int CFG_BACK_LSB = 34;

  // fields of one face's stencil state
  localparam int S_FUNC_LSB = 0;
  localparam int S_FAIL_LSB = 3;
  localparam int S_ZFAIL_LSB = 6;
  localparam int S_PASS_LSB = 9;
  localparam int S_RMASK_LSB = 12;
  localparam int S_WMASK_LSB = 20;

  // line states
  localparam logic [2:0] LINE_INVALID = 3'd0;
  localparam logic [2:0] LINE_VALID = 3'd1;
  localparam logic [2:0] LINE_DIRTY = 3'd2;
  localparam logic [2:0] LINE_FILLING = 3'd3;
  localparam logic [2:0] LINE_EVICTING = 3'd4;

  // line address of a quad; bit 0 of each coordinate is the quad index
  function automatic logic [LINE_W-1:0] line_of(input logic [11:0] qx, input logic [11:0] qy);
    line_of = {qy[11:1], qx[11:1]};
  endfunction

  // bank hash for 2, 3 or 4 banks
  function automatic logic [1:0] bank_of(input logic [LINE_W-1:0] line, input int num_banks);
    logic [2:0] lx;
    logic [2:0] ly;
    logic [3:0] sum;
    lx = line[2:0];
    ly = line[13:11];
    sum = {1'b0, lx} + {1'b0, ly};
    if (num_banks == 4)
      bank_of = lx[1:0] ^ ly[1:0];
    else if (num_banks == 3)
      bank_of = 2'(sum % 4'd3);
    else
      bank_of = {1'b0, lx[0] ^ ly[0]};
  endfunction

  // set index inside a bank
  function automatic logic [4:0] set_of(input logic [LINE_W-1:0] line, input int num_banks);
    if (num_banks == 2)
      set_of = {line[12:11], line[3:1]};
    else
      set_of = {line[12:11], line[4:2]};
  endfunction

  // widest line tag, and a tag macro word of a tag and a claim count
  localparam int TAG_MAX_W = 17;
  localparam int ENTRY_TAG_W = TAG_MAX_W + 9;

  // width of the line tag kept for each slot
  function automatic int tag_width(input int num_banks);
    if (num_banks == 4)
      tag_width = 15;
    else if (num_banks == 2)
      tag_width = 16;
    else
      tag_width = 17;
  endfunction

  // Line tag of a slot, right-aligned. It leaves out the bits that the set
  // index and the bank already give.
  function automatic logic [16:0] tag_of(input logic [LINE_W-1:0] line, input int num_banks);
    if (num_banks == 4)
      tag_of = {2'b00, line[21:13], line[10:5]};
    else if (num_banks == 2)
      tag_of = {1'b0, line[21:13], line[10:5], line[4]};
    else
      tag_of = {line[21:13], line[10:5], line[1:0]};
  endfunction

  // line address of a slot's tag
  function automatic logic [LINE_W-1:0] line_of_slot(input logic [16:0] tag, input logic [1:0] bank,
                                                     input logic [4:0] set, input int num_banks);
    if (num_banks == 4)
      line_of_slot = {tag[14:6], set[4:3], tag[5:0], set[2:0], bank ^ set[4:3]};
    else if (num_banks == 2)
      line_of_slot = {tag[15:7], set[4:3], tag[6:1], tag[0], set[2:0], bank[0] ^ set[3]};
    else
      line_of_slot = {tag[16:8], set[4:3], tag[7:2], set[2:0], tag[1:0]};
  endfunction

endpackage
