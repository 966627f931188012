// zrop reference model

package zrop_ref;

  localparam int NUM_BANKS = 4;
  localparam int NUM_SETS = 32;

  typedef bit [767:0] line_t;
  typedef bit [21:0] line_addr_t;

  typedef struct packed {
    bit [11:0] qx;
    bit [11:0] qy;
    bit [127:0] depth;
    bit [7:0] stencil_ref;
    bit [3:0] coverage;
    bit back_facing;
  } quad_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [3:0] mask;
    bit [127:0] depth;
    bit [31:0] stencil;
  } result_t;

  // error bits
  localparam int ERR_TAG = 0;
  localparam int ERR_DUP = 1;
  localparam int ERR_LANE = 2;
  localparam int ERR_FILL = 3;
  localparam int ERR_ACK = 4;

  // register map
  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_STENCIL_FRONT = 8'h04;
  localparam bit [7:0] ADDR_STENCIL_BACK = 8'h08;
  localparam bit [7:0] ADDR_FLUSH = 8'h0C;
  localparam bit [7:0] ADDR_STATUS = 8'h10;
  localparam bit [7:0] ADDR_ERROR = 8'h14;
  localparam bit [7:0] ADDR_QUADS = 8'h20;
  localparam bit [7:0] ADDR_SAMPLES = 8'h24;
  localparam bit [7:0] ADDR_MISSES = 8'h28;
  localparam bit [7:0] ADDR_EVICTIONS = 8'h2C;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // compare functions
  localparam bit [2:0] FUNC_NEVER = 3'd0;
  localparam bit [2:0] FUNC_LESS = 3'd1;
  localparam bit [2:0] FUNC_EQUAL = 3'd2;
  localparam bit [2:0] FUNC_LESS_EQUAL = 3'd3;
  localparam bit [2:0] FUNC_GREATER = 3'd4;
  localparam bit [2:0] FUNC_NOT_EQUAL = 3'd5;
  localparam bit [2:0] FUNC_GREATER_EQUAL = 3'd6;
  localparam bit [2:0] FUNC_ALWAYS = 3'd7;

  // stencil ops
  localparam bit [2:0] OP_KEEP = 3'd0;
  localparam bit [2:0] OP_ZERO = 3'd1;
  localparam bit [2:0] OP_REPLACE = 3'd2;
  localparam bit [2:0] OP_INCR_SAT = 3'd3;
  localparam bit [2:0] OP_DECR_SAT = 3'd4;
  localparam bit [2:0] OP_INVERT = 3'd5;
  localparam bit [2:0] OP_INCR_WRAP = 3'd6;
  localparam bit [2:0] OP_DECR_WRAP = 3'd7;

  // tag states
  localparam bit [1:0] TAG_FREE = 2'd0;
  localparam bit [1:0] TAG_ALLOCATED = 2'd1;
  localparam bit [1:0] TAG_COMPLETED = 2'd2;
  localparam bit [1:0] TAG_COMMITTED = 2'd3;

  // line address, bank and set
  function automatic line_addr_t line_of(bit [11:0] qx, bit [11:0] qy);
    return {qy[11:1], qx[11:1]};
  endfunction

  function automatic int quad_index(bit [11:0] qx, bit [11:0] qy);
    return int'({qy[0], qx[0]});
  endfunction

  function automatic int bank_of(line_addr_t line);
    bit [1:0] bank;
    bank = line[1:0] ^ line[12:11];
    return int'(bank);
  endfunction

  function automatic int set_of(line_addr_t line);
    return int'({line[12:11], line[4:2]});
  endfunction

  function automatic line_addr_t line_at(int lx, int ly);
    return {11'(ly), 11'(lx)};
  endfunction

  // stencil field builders
  function automatic bit [27:0] stencil_state(bit [2:0] func, bit [2:0] fail_op, bit [2:0] depth_fail_op,
                                              bit [2:0] pass_op, bit [7:0] read_mask, bit [7:0] write_mask);
    return {write_mask, read_mask, pass_op, depth_fail_op, fail_op, func};
  endfunction

  function automatic bit [5:0] ctrl_value(bit depth_test, bit depth_write, bit [2:0] depth_func, bit stencil_enable);
    return {stencil_enable, depth_func, depth_write, depth_test};
  endfunction

  // hashing for initial L2 contents
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // interesting depth values
  function automatic bit [31:0] depth_palette(int index);
    case (index % 14)
      0: return 32'h00000000;
      1: return 32'h80000000;
      2: return 32'h00000001;
      3: return 32'h00400000;
      4: return 32'h80000001;
      5: return 32'h3E800000;
      6: return 32'h3F000000;
      7: return 32'h3F333333;
      8: return 32'h3F800000;
      9: return 32'h7F800000;
      10: return 32'hFF800000;
      11: return 32'h7FC00000;
      12: return 32'hBF800000;
      default: return 32'h7F800001;
    endcase
  endfunction

  function automatic bit [31:0] depth_value(bit [63:0] random, int special_percent);
    if (int'(random[15:0]) % 100 < special_percent)
      return depth_palette(int'(random[23:16]));
    return {1'b0, 8'd125 + 8'(random[24]), random[47:25]};
  endfunction

  function automatic bit [7:0] stencil_value(bit [63:0] random);
    if (random[50:48] == 3'd0) begin
      case (random[52:51])
        2'd0: return 8'h00;
        2'd1: return 8'hFF;
        2'd2: return 8'h01;
        default: return 8'hFE;
      endcase
    end
    return random[63:56];
  endfunction

  function automatic line_t initial_line(bit [63:0] seed, line_addr_t addr);
    line_t line;
    bit [63:0] random;
    line = '0;
    for (int s = 0; s < 16; s++) begin
      random = mix64(seed ^ (64'(addr) << 8) ^ 64'(s));
      line[32*s +: 32] = depth_value(random, 8);
      line[512 + 8*s +: 8] = stencil_value(random);
    end
    return line;
  endfunction

  // depth compare as IEEE single precision
  function automatic bit is_nan(bit [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  // -1 less, 0 equal, 1 greater, 2 unordered
  function automatic int float_order(bit [31:0] left, bit [31:0] right);
    bit [31:0] left_key;
    bit [31:0] right_key;
    if (is_nan(left) || is_nan(right))
      return 2;
    if (left[30:0] == 0 && right[30:0] == 0)
      return 0;
    left_key = left[31] ? ~left : {1'b1, left[30:0]};
    right_key = right[31] ? ~right : {1'b1, right[30:0]};
    if (left_key < right_key)
      return -1;
    if (left_key == right_key)
      return 0;
    return 1;
  endfunction

  function automatic int unsigned_order(bit [7:0] left, bit [7:0] right);
    if (left < right)
      return -1;
    if (left == right)
      return 0;
    return 1;
  endfunction

  function automatic bit compare(bit [2:0] func, int order);
    case (func)
      FUNC_NEVER: return 0;
      FUNC_LESS: return order == -1;
      FUNC_EQUAL: return order == 0;
      FUNC_LESS_EQUAL: return order == -1 || order == 0;
      FUNC_GREATER: return order == 1;
      FUNC_NOT_EQUAL: return order != 0;
      FUNC_GREATER_EQUAL: return order == 1 || order == 0;
      default: return 1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_op(bit [2:0] op, bit [7:0] stored, bit [7:0] reference);
    case (op)
      OP_KEEP: return stored;
      OP_ZERO: return 8'h00;
      OP_REPLACE: return reference;
      OP_INCR_SAT: return stored == 8'hFF ? 8'hFF : stored + 8'd1;
      OP_DECR_SAT: return stored == 8'h00 ? 8'h00 : stored - 8'd1;
      OP_INVERT: return ~stored;
      OP_INCR_WRAP: return stored + 8'd1;
      default: return stored - 8'd1;
    endcase
  endfunction

  // depth and stencil test of one quad
  function automatic void test_quad(bit [5:0] ctrl, bit [27:0] front, bit [27:0] back, quad_t quad,
                                    bit [127:0] old_depth, bit [31:0] old_stencil, output bit [3:0] mask,
                                    output bit [127:0] new_depth, output bit [31:0] new_stencil);
    bit [27:0] face;
    bit [31:0] stored_depth;
    bit [7:0] stored_stencil;
    bit [7:0] read_mask;
    bit [7:0] write_mask;
    bit [7:0] op_result;
    bit [2:0] op;
    bit stencil_pass;
    bit depth_pass;
    face = quad.back_facing ? back : front;
    read_mask = face[19:12];
    write_mask = face[27:20];
    mask = 4'd0;
    new_depth = old_depth;
    new_stencil = old_stencil;
    for (int i = 0; i < 4; i++) begin
      if (quad.coverage[i]) begin
        stored_depth = old_depth[32*i +: 32];
        stored_stencil = old_stencil[8*i +: 8];
        stencil_pass = !ctrl[5] || compare(face[2:0], unsigned_order(quad.stencil_ref & read_mask,
                                                                      stored_stencil & read_mask));
        depth_pass = !ctrl[0] || compare(ctrl[4:2], float_order(quad.depth[32*i +: 32], stored_depth));
        if (ctrl[5]) begin
          op = !stencil_pass ? face[5:3] : (!depth_pass ? face[8:6] : face[11:9]);
          op_result = stencil_op(op, stored_stencil, quad.stencil_ref);
          new_stencil[8*i +: 8] = (op_result & write_mask) | (stored_stencil & ~write_mask);
        end
        if (stencil_pass && depth_pass) begin
          mask[i] = 1'b1;
          if (ctrl[0] && ctrl[1])
            new_depth[32*i +: 32] = quad.depth[32*i +: 32];
        end
      end
    end
  endfunction

  // pseudo-random numbers, xorshift64*
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // draws in a fixed order, since argument and concatenation order may differ between simulators
    function bit [255:0] bits256();
      bit [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // transaction-level model of the block
  class zrop_model;
    bit [63:0] seed;

    // registers
    bit [5:0] ctrl;
    bit [27:0] front;
    bit [27:0] back;
    bit [4:0] error;
    bit [31:0] quads;
    bit [31:0] samples;
    bit [31:0] misses;
    bit [31:0] evictions;

    // tags since the last core reset
    int unsigned allocated;
    int unsigned committed;
    int unsigned released;
    bit [1:0] tag_state[256];
    quad_t payload[256];
    line_addr_t claimed_line[256];

    // L2 contents and lines whose cached data differs from them
    line_t l2_lines[line_addr_t];
    line_t modified[line_addr_t];

    // Lines held by the tile cache, as far as the traffic shows. A fill
    // request may leave before the eviction of the line it replaces, so the
    // replaced lines of a slot stay listed until their eviction is seen.
    bit flush_open;
    bit resident_known[NUM_BANKS][NUM_SETS];
    bit resident_valid[NUM_BANKS][NUM_SETS];
    bit resident_evicted[NUM_BANKS][NUM_SETS];
    line_addr_t resident_line[NUM_BANKS][NUM_SETS];
    line_addr_t outgoing[NUM_BANKS][NUM_SETS][$];

    function new(bit [63:0] run_seed);
      seed = run_seed;
      l2_lines.delete();
      core_reset();
    endfunction

    // reset of the core domain
    function void core_reset();
      ctrl = '0;
      front = '0;
      back = '0;
      error = '0;
      quads = '0;
      samples = '0;
      misses = '0;
      evictions = '0;
      allocated = 0;
      committed = 0;
      released = 0;
      for (int t = 0; t < 256; t++) begin
        tag_state[t] = TAG_FREE;
        payload[t] = '0;
        claimed_line[t] = '0;
      end
      modified.delete();
      flush_open = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < NUM_SETS; s++) begin
          resident_known[b][s] = 1'b1;
          resident_valid[b][s] = 1'b0;
          resident_evicted[b][s] = 1'b0;
          resident_line[b][s] = '0;
          outgoing[b][s].delete();
        end
      end
    endfunction

    // line contents
    function line_t l2_line(line_addr_t addr);
      if (l2_lines.exists(addr))
        return l2_lines[addr];
      return initial_line(seed, addr);
    endfunction

    function line_t view(line_addr_t addr);
      if (modified.exists(addr))
        return modified[addr];
      return l2_line(addr);
    endfunction

    function void set_view(line_addr_t addr, line_t line);
      if (line == l2_line(addr))
        modified.delete(addr);
      else
        modified[addr] = line;
    endfunction

    function void preset_l2(line_addr_t addr, line_t line);
      l2_lines[addr] = line;
    endfunction

    // tags
    function int in_flight();
      return int'(allocated - released);
    endfunction

    function int uncommitted();
      return int'(allocated - committed);
    endfunction

    function bit [7:0] next_tag();
      return allocated[7:0];
    endfunction

    function bit [7:0] oldest_uncommitted();
      return committed[7:0];
    endfunction

    function bit [7:0] allocate(line_addr_t line);
      bit [7:0] tag;
      tag = allocated[7:0];
      tag_state[tag] = TAG_ALLOCATED;
      claimed_line[tag] = line;
      allocated++;
      return tag;
    endfunction

    // completion check in the order of the specification, -1 when taken
    function int complete(int lane, bit [7:0] tag, quad_t quad);
      if (int'(tag[0]) != lane) begin
        error[ERR_LANE] = 1'b1;
        return ERR_LANE;
      end
      if (tag_state[tag] == TAG_FREE || tag_state[tag] == TAG_COMMITTED) begin
        error[ERR_TAG] = 1'b1;
        return ERR_TAG;
      end
      if (tag_state[tag] == TAG_COMPLETED) begin
        error[ERR_DUP] = 1'b1;
        return ERR_DUP;
      end
      tag_state[tag] = TAG_COMPLETED;
      payload[tag] = quad;
      return -1;
    endfunction

    // test a retired quad against the current view
    function string retire(bit [7:0] tag, output result_t result);
      line_addr_t addr;
      line_t line;
      quad_t quad;
      int q;
      int bank;
      int set;
      bit [3:0] mask;
      bit [127:0] new_depth;
      bit [31:0] new_stencil;
      result = '0;
      if (tag != committed[7:0])
        return $sformatf("notice for tag %0d, expected tag %0d", tag, committed[7:0]);
      if (tag_state[tag] != TAG_COMPLETED)
        return $sformatf("notice for tag %0d, which is not completed (state %0d)", tag, tag_state[tag]);
      quad = payload[tag];
      addr = line_of(quad.qx, quad.qy);
      if (addr != claimed_line[tag])
        return $sformatf("tag %0d completed in line %06h, allocated with line %06h", tag, addr, claimed_line[tag]);
      q = quad_index(quad.qx, quad.qy);
      line = view(addr);
      test_quad(ctrl, front, back, quad, line[128*q +: 128], line[512 + 32*q +: 32], mask, new_depth, new_stencil);
      line[128*q +: 128] = new_depth;
      line[512 + 32*q +: 32] = new_stencil;
      set_view(addr, line);
      tag_state[tag] = TAG_COMMITTED;
      committed++;
      result.tag = tag;
      result.mask = mask;
      result.depth = new_depth;
      result.stencil = new_stencil;
      bank = bank_of(addr);
      set = set_of(addr);
      if (resident_known[bank][set] && (!resident_valid[bank][set] || resident_line[bank][set] != addr))
        return $sformatf("tag %0d retired on line %06h, which was never filled (set holds %s)", tag, addr,
                         resident_valid[bank][set] ? $sformatf("%06h", resident_line[bank][set]) : "nothing");
      return "";
    endfunction

    // the slot of a line holds it now, or held it and has not yet evicted it
    function bit held_or_outgoing(line_addr_t addr);
      int bank;
      int set;
      bank = bank_of(addr);
      set = set_of(addr);
      if (!resident_known[bank][set])
        return 1'b1;
      if (resident_valid[bank][set] && resident_line[bank][set] == addr && !resident_evicted[bank][set])
        return 1'b1;
      for (int i = 0; i < outgoing[bank][set].size(); i++)
        if (outgoing[bank][set][i] == addr)
          return 1'b1;
      return 1'b0;
    endfunction

    function void result_left(bit [7:0] tag, bit [3:0] mask);
      tag_state[tag] = TAG_FREE;
      released++;
      quads++;
      samples += 32'($countones(mask));
    endfunction

    // eviction beat against the view
    function string evict_beat(line_addr_t addr, int beat, bit [255:0] data);
      line_t line;
      int bank;
      int set;
      string message;
      message = "";
      line = view(addr);
      if (data != line[256*beat +: 256])
        message = $sformatf("eviction of line %06h beat %0d: data %064h, expected %064h", addr, beat, data,
                            line[256*beat +: 256]);
      if (beat == 0) begin
        bank = bank_of(addr);
        set = set_of(addr);
        if (!held_or_outgoing(addr))
          message = {message, $sformatf(" eviction of line %06h, which the tile cache does not hold", addr)};

        // each line that a slot held is written back once at most
        for (int i = 0; i < outgoing[bank][set].size(); i++) begin
          if (outgoing[bank][set][i] == addr) begin
            outgoing[bank][set].delete(i);
            break;
          end
        end
        if (resident_valid[bank][set] && resident_line[bank][set] == addr)
          resident_evicted[bank][set] = 1'b1;
      end
      return message;
    endfunction

    // The expected L2 image takes the model's own view of the line, so that
    // the L2 agent's memory, built from the beats it received, can be compared
    function void evict_done(line_addr_t addr);
      line_t current;
      current = view(addr);
      l2_lines[addr] = current;
      set_view(addr, current);
      evictions++;
    endfunction

    // Check that a fill loses no written data. The line that the slot held
    // may still be written back after this request.
    function string fill_request(line_addr_t addr);
      string message;
      int bank;
      int set;
      message = "";
      bank = bank_of(addr);
      set = set_of(addr);
      if (modified.exists(addr))
        message = $sformatf("fill of line %06h, whose written data never reached the L2", addr);
      if (resident_known[bank][set] && resident_valid[bank][set] && resident_line[bank][set] == addr &&
          !resident_evicted[bank][set])
        message = {message, $sformatf(" fill of line %06h, which its slot already holds", addr)};
      for (int i = 0; i < outgoing[bank][set].size(); i++) begin
        if (outgoing[bank][set][i] == addr) begin
          outgoing[bank][set].delete(i);
          break;
        end
      end
      if (resident_known[bank][set] && resident_valid[bank][set] && !resident_evicted[bank][set] &&
          resident_line[bank][set] != addr)
        outgoing[bank][set].push_back(resident_line[bank][set]);
      resident_known[bank][set] = !flush_open;
      resident_valid[bank][set] = 1'b1;
      resident_evicted[bank][set] = 1'b0;
      resident_line[bank][set] = addr;
      misses++;
      return message;
    endfunction

    // Flush bookkeeping. The slots stay unknown until the bench has seen
    // the flush end, since fills of earlier claims may come during it.
    function void flush_started();
      flush_open = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++)
        for (int s = 0; s < NUM_SETS; s++)
          resident_known[b][s] = 1'b0;
    endfunction

    function string flush_finished();
      string message;
      message = "";
      foreach (modified[addr])
        message = {message, $sformatf(" %06h", addr)};
      flush_open = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < NUM_SETS; s++) begin
          resident_known[b][s] = 1'b1;
          resident_valid[b][s] = 1'b0;
          resident_evicted[b][s] = 1'b0;
          outgoing[b][s].delete();
        end
      end
      if (message != "")
        return {"lines not written back by the flush:", message};
      return "";
    endfunction

    // registers
    function bit mapped(bit [7:0] addr);
      case (addr[7:2])
        6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h08, 6'h09, 6'h0A, 6'h0B: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    function bit [31:0] strobe_mask(bit [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // apply a write that got OKAY, returning 1 when it starts a flush
    function bit write_register(bit [7:0] addr, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] bytes;
      bytes = strobe_mask(strobe);
      case ({addr[7:2], 2'b00})
        ADDR_CTRL: ctrl = 6'(({26'd0, ctrl} & ~bytes) | (data & bytes));
        ADDR_STENCIL_FRONT: front = 28'(({4'd0, front} & ~bytes) | (data & bytes));
        ADDR_STENCIL_BACK: back = 28'(({4'd0, back} & ~bytes) | (data & bytes));
        ADDR_ERROR: error = error & ~5'(data & bytes);
        ADDR_FLUSH: return data[0] & strobe[0];
        default: ;
      endcase
      return 1'b0;
    endfunction

    // value a read must return, when the model knows it
    function bit read_known(bit [7:0] addr, output bit [31:0] value);
      value = '0;
      case ({addr[7:2], 2'b00})
        ADDR_CTRL: value = {26'd0, ctrl};
        ADDR_STENCIL_FRONT: value = {4'd0, front};
        ADDR_STENCIL_BACK: value = {4'd0, back};
        ADDR_FLUSH: value = '0;
        ADDR_ERROR: value = {27'd0, error};
        ADDR_QUADS: value = quads;
        ADDR_SAMPLES: value = samples;
        ADDR_MISSES: value = misses;
        ADDR_EVICTIONS: value = evictions;
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction
  endclass

  // self-check of the compare and op functions
  function automatic int self_test();
    int failures;
    failures = 0;
    if (float_order(32'h00000000, 32'h80000000) != 0) failures++;
    if (float_order(32'h00000001, 32'h00000000) != 1) failures++;
    if (float_order(32'h80000001, 32'h00000000) != -1) failures++;
    if (float_order(32'h00400000, 32'h00000001) != 1) failures++;
    if (float_order(32'hBF800000, 32'hC0000000) != 1) failures++;
    if (float_order(32'h3F000000, 32'h3F800000) != -1) failures++;
    if (float_order(32'hFF800000, 32'hBF800000) != -1) failures++;
    if (float_order(32'h7F800000, 32'h7F7FFFFF) != 1) failures++;
    if (float_order(32'h7FC00000, 32'h7FC00000) != 2) failures++;
    if (compare(FUNC_NOT_EQUAL, 2) != 1) failures++;
    if (compare(FUNC_EQUAL, 2) != 0) failures++;
    if (compare(FUNC_GREATER_EQUAL, 2) != 0) failures++;
    if (compare(FUNC_ALWAYS, 2) != 1) failures++;
    if (compare(FUNC_NEVER, 0) != 0) failures++;
    if (compare(FUNC_LESS_EQUAL, 0) != 1) failures++;
    if (stencil_op(OP_INCR_SAT, 8'hFF, 8'h00) != 8'hFF) failures++;
    if (stencil_op(OP_DECR_SAT, 8'h00, 8'h00) != 8'h00) failures++;
    if (stencil_op(OP_INCR_WRAP, 8'hFF, 8'h00) != 8'h00) failures++;
    if (stencil_op(OP_DECR_WRAP, 8'h00, 8'h00) != 8'hFF) failures++;
    if (stencil_op(OP_INVERT, 8'h5A, 8'h00) != 8'hA5) failures++;
    if (stencil_op(OP_REPLACE, 8'h5A, 8'h33) != 8'h33) failures++;
    if (bank_of(line_at(1, 2)) != 3) failures++;
    if (set_of(line_at(12, 3)) != 27) failures++;
    return failures;
  endfunction

endpackage
