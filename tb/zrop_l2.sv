// zrop L2 slice model

package zrop_l2;

  import zrop_ref::*;

  localparam int OP_IDLE = 0;
  localparam int OP_EVICT = 1;
  localparam int OP_WAIT_ACK = 2;
  localparam int OP_WAIT_FILL = 3;

  typedef struct {
    bit injected;
    line_addr_t addr;
    bit generation;
    line_t data;
    int beats;
    int due;
  } response_t;

  class l2_agent;
    zrop_model model;
    prng random;

    // behaviour
    int req_ready_percent;
    int evict_ready_percent;
    int fill_latency_min;
    int fill_latency_max;
    int beat_gap_percent;
    int ack_latency_min;
    int ack_latency_max;
    bit hold_fills;
    bit hold_acks;
    int partial_ack_percent;

    // responses waiting to be sent
    response_t fills[$];
    response_t acks[$];
    int fill_beat;
    bit fill_presented;
    bit ack_presented;

    // eviction being received
    int evict_beats;
    line_addr_t evict_addr;
    bit evict_generation;
    line_t evict_data;

    // line operation of the current generation
    int op_state;
    int fill_beats_left;
    bit [21:0] last_fill_addr;

    // values driven into the block
    bit req_ready;
    bit evict_ready;
    bit fill_valid;
    bit [255:0] fill_data;
    bit fill_generation;
    bit ack_valid;
    bit ack_generation;

    // statistics
    int fill_requests;
    int evicted_lines;
    int fill_beats_sent;
    int acks_sent;
    int stale_sent;
    int partial_evictions;
    int checks;
    string errors[$];

    function new(zrop_model block_model, bit [63:0] seed);
      model = block_model;
      random = new(seed ^ 64'h4C32);
      req_ready_percent = 100;
      evict_ready_percent = 100;
      fill_latency_min = 1;
      fill_latency_max = 4;
      beat_gap_percent = 0;
      ack_latency_min = 1;
      ack_latency_max = 4;
      hold_fills = 0;
      hold_acks = 0;
      partial_ack_percent = 50;
      fills.delete();
      acks.delete();
      fill_beat = 0;
      fill_presented = 0;
      ack_presented = 0;
      evict_beats = 0;
      evict_addr = '0;
      evict_generation = 0;
      evict_data = '0;
      op_state = OP_IDLE;
      fill_beats_left = 0;
      last_fill_addr = '0;
      req_ready = 0;
      evict_ready = 0;
      fill_valid = 0;
      fill_data = '0;
      fill_generation = 0;
      ack_valid = 0;
      ack_generation = 0;
      fill_requests = 0;
      evicted_lines = 0;
      fill_beats_sent = 0;
      acks_sent = 0;
      stale_sent = 0;
      partial_evictions = 0;
      checks = 0;
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    function bit busy();
      return op_state != OP_IDLE || evict_beats != 0 || fills.size() != 0 || acks.size() != 0;
    endfunction

    // take the transfers of the coming edge, block outputs first
    function void sample(int cycle, bit req_valid, bit [21:0] req_addr, bit req_generation, bit fill_ready,
                         bit evict_valid, bit [21:0] evict_addr_in, bit [255:0] evict_data_in,
                         bit evict_generation_in, bit ack_ready);
      response_t response;
      string message;

      // eviction beat
      if (evict_valid && evict_ready) begin
        checks++;
        if (evict_generation_in != model.generation)
          fail($sformatf("eviction beat with generation %0d, expected %0d", evict_generation_in, model.generation));
        if (evict_beats == 0) begin
          if (op_state != OP_IDLE)
            fail($sformatf("eviction of line %06h while a line operation is open (state %0d)", evict_addr_in,
                           op_state));
          op_state = OP_EVICT;
          evict_addr = evict_addr_in;
          evict_generation = evict_generation_in;
        end else if (evict_addr_in != evict_addr) begin
          fail($sformatf("eviction beat %0d with line %06h, first beat had %06h", evict_beats, evict_addr_in,
                         evict_addr));
        end
        message = model.evict_beat(evict_addr, evict_beats, evict_data_in);
        if (message != "")
          fail(message);
        if (evict_beats == 2 && evict_data_in[255:128] != '0)
          fail($sformatf("eviction of line %06h: beat 2 bits 255:128 are not zero", evict_addr));
        evict_data[256*evict_beats +: 256] = evict_data_in;
        evict_beats++;
        if (evict_beats == 3) begin
          model.evict_done(evict_addr, evict_data);
          response.injected = 0;
          response.addr = evict_addr;
          response.generation = evict_generation;
          response.data = '0;
          response.beats = 1;
          response.due = cycle + random.range(ack_latency_min, ack_latency_max);
          acks.push_back(response);
          evict_beats = 0;
          evicted_lines++;
          op_state = OP_WAIT_ACK;
        end
      end

      // fill request
      if (req_valid && req_ready) begin
        checks++;
        if (req_generation != model.generation)
          fail($sformatf("fill request with generation %0d, expected %0d", req_generation, model.generation));
        if (op_state != OP_IDLE)
          fail($sformatf("fill request for line %06h while a line operation is open (state %0d)", req_addr,
                         op_state));
        message = model.fill_request(req_addr);
        if (message != "")
          fail(message);
        response.injected = 0;
        response.addr = req_addr;
        response.generation = req_generation;
        response.data = model.l2_line(req_addr);
        response.beats = 3;
        response.due = cycle + random.range(fill_latency_min, fill_latency_max);
        fills.push_back(response);
        fill_requests++;
        last_fill_addr = req_addr;
        op_state = OP_WAIT_FILL;
        fill_beats_left = 3;
      end

      // fill beat
      if (fill_valid && fill_ready) begin
        response = fills[0];
        fill_presented = 0;
        fill_beats_sent++;
        if (response.generation != model.generation) begin
          stale_sent++;
        end else if (response.injected) begin
          model.error[ERR_FILL] = 1'b1;
        end else begin
          if (op_state != OP_WAIT_FILL)
            fail("fill beat sent while no fill was requested");
          fill_beats_left--;
          if (fill_beats_left == 0)
            op_state = OP_IDLE;
        end
        fill_beat++;
        if (fill_beat == response.beats) begin
          void'(fills.pop_front());
          fill_beat = 0;
        end
      end

      // acknowledge
      if (ack_valid && ack_ready) begin
        response = acks.pop_front();
        ack_presented = 0;
        acks_sent++;
        if (response.generation != model.generation) begin
          stale_sent++;
        end else if (response.injected) begin
          model.error[ERR_ACK] = 1'b1;
        end else begin
          if (op_state != OP_WAIT_ACK)
            fail("acknowledge sent while no eviction waited");
          op_state = OP_IDLE;
        end
      end
    endfunction

    // values for the next cycle
    function void drive(int cycle);
      response_t response;
      req_ready = random.chance(req_ready_percent);
      evict_ready = random.chance(evict_ready_percent);

      if (!fill_presented && fills.size() != 0 && !hold_fills && cycle >= fills[0].due &&
          !random.chance(beat_gap_percent))
        fill_presented = 1;
      fill_valid = fill_presented;
      if (fill_presented) begin
        response = fills[0];
        fill_data = response.data[256*fill_beat +: 256];
        fill_generation = response.generation;
      end else begin
        fill_data = random.bits256();
        fill_generation = 1'(random.next() >> 63);
      end

      if (!ack_presented && acks.size() != 0 && !hold_acks && cycle >= acks[0].due)
        ack_presented = 1;
      ack_valid = ack_presented;
      if (ack_presented)
        ack_generation = acks[0].generation;
      else
        ack_generation = 1'(random.next() >> 63);
    endfunction

    // unrequested beat or acknowledge
    function void inject_fill(bit generation, int cycle);
      response_t response;
      response.injected = 1;
      response.addr = '0;
      response.generation = generation;
      response.data = '0;
      response.data[255:0] = random.bits256();
      response.beats = 1;
      response.due = cycle;
      fills.push_back(response);
    endfunction

    function void inject_ack(bit generation, int cycle);
      response_t response;
      response.injected = 1;
      response.addr = '0;
      response.generation = generation;
      response.data = '0;
      response.beats = 1;
      response.due = cycle;
      acks.push_back(response);
    endfunction

    // drop a partial eviction and keep older responses queued
    function void core_reset(int cycle);
      response_t response;
      if (evict_beats != 0) begin
        partial_evictions++;
        if (random.chance(partial_ack_percent)) begin
          response.injected = 0;
          response.addr = evict_addr;
          response.generation = evict_generation;
          response.data = '0;
          response.beats = 1;
          response.due = cycle + random.range(ack_latency_min, ack_latency_max);
          acks.push_back(response);
        end
      end
      evict_beats = 0;
      op_state = OP_IDLE;
      fill_beats_left = 0;
    endfunction

    // restart the L2 side with a reset of both domains
    function void full_reset();
      fills.delete();
      acks.delete();
      fill_beat = 0;
      fill_presented = 0;
      ack_presented = 0;
      evict_beats = 0;
      op_state = OP_IDLE;
      fill_beats_left = 0;
    endfunction

    function int stale_pending();
      int count;
      count = 0;
      foreach (fills[i])
        if (fills[i].generation != model.generation)
          count++;
      foreach (acks[i])
        if (acks[i].generation != model.generation)
          count++;
      return count;
    endfunction
  endclass

endpackage
