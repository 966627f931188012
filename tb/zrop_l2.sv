// zrop L2 slice model

package zrop_l2;

  import zrop_ref::*;

  localparam int HANDSHAKE_IDLE = 0;
  localparam int HANDSHAKE_OWING = 1;
  localparam int HANDSHAKE_ACKED = 2;
  localparam int HANDSHAKE_LOWERING = 3;

  typedef struct {
    bit injected;
    bit stale;
    line_addr_t addr;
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
    int latency;
    bit hold_fills;
    bit hold_acks;
    int evict_stop_beats;

    // reset handshake timing
    int ack_delay_min;
    int ack_delay_max;
    int lower_delay_min;
    int lower_delay_max;

    // lines behind the port, written only by whole evictions
    line_t memory[line_addr_t];

    // responses waiting to be sent
    response_t fills[$];
    response_t acks[$];
    int fill_beat;
    bit fill_presented;
    bit ack_presented;

    // eviction being received
    int evict_beats;
    line_addr_t evict_addr;
    line_t evict_data;

    // latest fill request
    bit [21:0] last_fill_addr;

    // reset handshake
    int handshake_state;
    int handshake_timer;
    bit handshake_open;
    bit handshake_again;
    logic last_reset_req;

    // values driven into the block
    bit req_ready;
    bit evict_ready;
    bit fill_valid;
    bit [255:0] fill_data;
    bit ack_valid;
    bit reset_ack;

    // statistics
    int fill_requests;
    int evicted_lines;
    int fill_beats_sent;
    int acks_sent;
    int stale_sent;
    int partial_evictions;
    int handshakes;
    int stale_ack_handshakes;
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
      latency = 0;
      hold_fills = 0;
      hold_acks = 0;
      evict_stop_beats = 0;
      ack_delay_min = 1;
      ack_delay_max = 6;
      lower_delay_min = 0;
      lower_delay_max = 4;
      memory.delete();
      fills.delete();
      acks.delete();
      fill_beat = 0;
      fill_presented = 0;
      ack_presented = 0;
      evict_beats = 0;
      evict_addr = '0;
      evict_data = '0;
      last_fill_addr = '0;
      handshake_state = HANDSHAKE_IDLE;
      handshake_timer = -1;
      handshake_open = 0;
      handshake_again = 0;
      last_reset_req = 1'bx;
      req_ready = 0;
      evict_ready = 0;
      fill_valid = 0;
      fill_data = '0;
      ack_valid = 0;
      reset_ack = 0;
      fill_requests = 0;
      evicted_lines = 0;
      fill_beats_sent = 0;
      acks_sent = 0;
      stale_sent = 0;
      partial_evictions = 0;
      handshakes = 0;
      stale_ack_handshakes = 0;
      checks = 0;
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    function line_t line(line_addr_t addr);
      if (memory.exists(addr))
        return memory[addr];
      return initial_line(model.seed, addr);
    endfunction

    function void preset(line_addr_t addr, line_t data);
      memory[addr] = data;
      model.preset_l2(addr, data);
    endfunction

    // responses owed from before the last core reset
    function bit owes();
      foreach (fills[i])
        if (fills[i].stale)
          return 1;
      foreach (acks[i])
        if (acks[i].stale)
          return 1;
      return 0;
    endfunction

    // fill beats and acknowledges owed for traffic since the last core reset
    function bit fill_owed();
      foreach (fills[i])
        if (!fills[i].stale && !fills[i].injected)
          return 1;
      return 0;
    endfunction

    function bit ack_owed();
      foreach (acks[i])
        if (!acks[i].stale && !acks[i].injected)
          return 1;
      return 0;
    endfunction

    function bit busy();
      return evict_beats != 0 || fill_owed() || ack_owed();
    endfunction

    // an eviction of the line whose acknowledge has not been sent
    function bit eviction_open(line_addr_t addr);
      if (evict_beats != 0 && evict_addr == addr)
        return 1;
      foreach (acks[i])
        if (!acks[i].injected && acks[i].addr == addr)
          return 1;
      return 0;
    endfunction

    // delay of a response, at least the round trip
    function int response_delay(int low, int high);
      int delay;
      delay = random.range(low, high);
      return delay < latency ? latency : delay;
    endfunction

    // lines whose memory differs from the expected image
    function string compare_memory();
      string message;
      int count;
      message = "";
      count = 0;
      foreach (memory[addr]) begin
        if (memory[addr] != model.l2_line(addr)) begin
          count++;
          if (count <= 4)
            message = {message, $sformatf(" %06h", addr)};
        end
      end
      foreach (model.l2_lines[addr]) begin
        if (!memory.exists(addr) && model.l2_lines[addr] != initial_line(model.seed, addr)) begin
          count++;
          if (count <= 4)
            message = {message, $sformatf(" %06h (never written)", addr)};
        end
      end
      if (count != 0)
        return $sformatf("L2 memory differs from the expected image in %0d lines:%s", count, message);
      return "";
    endfunction

    // take the transfers of the coming edge, block outputs first, then the handshake request
    function void sample(int cycle, bit req_valid, bit [21:0] req_addr, bit fill_ready, bit evict_valid,
                         bit [21:0] evict_addr_in, bit [255:0] evict_data_in, bit ack_ready, logic reset_req);
      response_t response;
      string message;

      // eviction beat
      if (evict_valid && evict_ready) begin
        checks++;
        if (reset_req === 1'b1)
          fail($sformatf("eviction beat of line %06h during the L2 reset handshake", evict_addr_in));
        if (evict_beats == 0) begin
          evict_addr = evict_addr_in;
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

        // commit three beats of one line
        if (evict_beats == 3) begin
          memory[evict_addr] = evict_data;
          model.evict_done(evict_addr);
          response.injected = 0;
          response.stale = 0;
          response.addr = evict_addr;
          response.data = '0;
          response.beats = 1;
          response.due = cycle + response_delay(ack_latency_min, ack_latency_max);
          acks.push_back(response);
          evict_beats = 0;
          evicted_lines++;
        end
      end

      // fill request
      if (req_valid && req_ready) begin
        checks++;
        if (reset_req === 1'b1)
          fail($sformatf("fill request for line %06h during the L2 reset handshake", req_addr));
        if (eviction_open(req_addr))
          fail($sformatf("fill request for line %06h while its eviction is not acknowledged", req_addr));
        if (line(req_addr) != model.l2_line(req_addr))
          fail($sformatf("fill request for line %06h, whose L2 copy differs from the data written back", req_addr));
        message = model.fill_request(req_addr);
        if (message != "")
          fail(message);
        response.injected = 0;
        response.stale = 0;
        response.addr = req_addr;
        response.data = line(req_addr);
        response.beats = 3;
        response.due = cycle + response_delay(fill_latency_min, fill_latency_max);
        fills.push_back(response);
        fill_requests++;
        last_fill_addr = req_addr;
      end

      // fill beat
      if (fill_valid && fill_ready) begin
        response = fills[0];
        fill_presented = 0;
        fill_beats_sent++;
        if (response.stale) begin
          stale_sent++;
          if (!handshake_open)
            fail($sformatf("fill beat for line %06h, requested before a core reset, taken after the L2 handshake ended",
                           response.addr));
        end else if (response.injected) begin
          model.error[ERR_FILL] = 1'b1;
        end else begin
          checks++;
          if (response.data[256*fill_beat +: 256] != line(response.addr)[256*fill_beat +: 256])
            fail($sformatf("fill beat %0d of line %06h is not the line's last evicted data", fill_beat,
                           response.addr));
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
        if (response.stale) begin
          stale_sent++;
          if (!handshake_open)
            fail($sformatf("acknowledge for line %06h, evicted before a core reset, taken after the L2 handshake ended",
                           response.addr));
        end else if (response.injected) begin
          model.error[ERR_ACK] = 1'b1;
        end
      end

      // A rising request means a core reset: owe the old responses, drop a
      // partial eviction and start the handshake. An acknowledge still high
      // from the previous handshake is lowered first.
      if (reset_req === 1'b1 && last_reset_req !== 1'b1) begin
        handshakes++;
        handshake_open = 1;
        foreach (fills[i])
          fills[i].stale = 1;
        foreach (acks[i])
          acks[i].stale = 1;
        if (evict_beats != 0)
          partial_evictions++;
        evict_beats = 0;
        if (reset_ack) begin
          stale_ack_handshakes++;
          handshake_again = 1;
        end else begin
          handshake_state = HANDSHAKE_OWING;
          handshake_timer = -1;
        end
      end
      if (reset_req === 1'b0) begin
        handshake_open = 0;
        if (handshake_state == HANDSHAKE_ACKED) begin
          handshake_state = HANDSHAKE_LOWERING;
          handshake_timer = random.range(lower_delay_min, lower_delay_max);
        end
      end
      last_reset_req = reset_req;
    endfunction

    // values for the next cycle
    function void drive(int cycle);
      response_t response;
      req_ready = random.chance(req_ready_percent);
      evict_ready = random.chance(evict_ready_percent) && !(evict_stop_beats != 0 && evict_beats >= evict_stop_beats);

      if (!fill_presented && fills.size() != 0 && !(hold_fills && !fills[0].stale) && cycle >= fills[0].due &&
          !random.chance(beat_gap_percent))
        fill_presented = 1;
      fill_valid = fill_presented;
      if (fill_presented) begin
        response = fills[0];
        fill_data = response.data[256*fill_beat +: 256];
      end else begin
        fill_data = random.bits256();
      end

      if (!ack_presented && acks.size() != 0 && !(hold_acks && !acks[0].stale) && cycle >= acks[0].due)
        ack_presented = 1;
      ack_valid = ack_presented;

      // raise the acknowledge once nothing old is owed, lower it after the request falls
      case (handshake_state)
        HANDSHAKE_OWING: begin
          if (!owes()) begin
            if (handshake_timer < 0)
              handshake_timer = random.range(ack_delay_min, ack_delay_max);
            if (handshake_timer == 0) begin
              reset_ack = 1;
              handshake_state = HANDSHAKE_ACKED;
              handshake_timer = -1;
            end else begin
              handshake_timer--;
            end
          end
        end
        HANDSHAKE_LOWERING: begin
          if (handshake_timer <= 0) begin
            reset_ack = 0;
            handshake_state = handshake_again ? HANDSHAKE_OWING : HANDSHAKE_IDLE;
            handshake_again = 0;
            handshake_timer = -1;
          end else begin
            handshake_timer--;
          end
        end
        default: ;
      endcase
    endfunction

    // beat or acknowledge that nothing asked for, owed as old traffic when stale
    function void inject_fill(bit stale, int cycle);
      response_t response;
      response.injected = 1;
      response.stale = stale;
      response.addr = '0;
      response.data = '0;
      response.data[255:0] = random.bits256();
      response.beats = 1;
      response.due = cycle;
      fills.push_back(response);
    endfunction

    function void inject_ack(bit stale, int cycle);
      response_t response;
      response.injected = 1;
      response.stale = stale;
      response.addr = '0;
      response.data = '0;
      response.beats = 1;
      response.due = cycle;
      acks.push_back(response);
    endfunction
  endclass

endpackage
