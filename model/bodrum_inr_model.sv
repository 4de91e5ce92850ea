package bodrum_inr_model_pkg;

  // NUMBER FORMAT

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // Value is mant * 2^exp, with mant holding exactly the requested number of
  // significant bits (leading one set) unless zero is set.
  typedef struct {
    bit          zero;
    logic [23:0] mant;
    int          exp;
  } rounded_t;

  // Static methods, so that simulators call them rather than copy them into
  // every caller.
  class inr_number;

    // Round a magnitude (value = mag * 2^scale) to the given number of
    // significant bits, to nearest even, with an unbounded exponent.
    static function rounded_t round_magnitude(logic [63:0] mag, int scale, int bits);
      rounded_t    result;
      int          msb;
      int          shift;
      logic [63:0] quotient;
      logic [63:0] remainder;
      logic [63:0] half;

      result.zero = (mag == 64'd0);
      result.mant = '0;
      result.exp = 0;
      if (result.zero)
        return result;

      msb = 63;
      while (!mag[msb])
        msb--;

      if (msb + 1 <= bits) begin
        quotient = mag << (bits - 1 - msb);
        result.mant = quotient[23:0];
        result.exp = scale - (bits - 1 - msb);
        return result;
      end

      shift = msb + 1 - bits;
      quotient = mag >> shift;
      remainder = mag & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 64'd1;
      if (quotient[bits]) begin
        quotient = quotient >> 1;
        shift++;
      end
      result.mant = quotient[23:0];
      result.exp = scale + shift;
      return result;
    endfunction

    // Flush below 2^-126 and saturate to infinity above the largest normal.
    static function logic [31:0] pack_fp32(bit sign, rounded_t value);
      int biased;
      if (value.zero)
        return {sign, 31'd0};
      biased = value.exp + 23 + 127;
      if (biased < 1)
        return {sign, 31'd0};
      if (biased > 254)
        return {sign, 8'hFF, 23'd0};
      return {sign, biased[7:0], value.mant[22:0]};
    endfunction

    static function logic [15:0] pack_bf16(bit sign, rounded_t value);
      int biased;
      if (value.zero)
        return {sign, 15'd0};
      biased = value.exp + 7 + 127;
      if (biased < 1)
        return {sign, 15'd0};
      if (biased > 254)
        return {sign, 8'hFF, 7'd0};
      return {sign, biased[7:0], value.mant[6:0]};
    endfunction

    static function logic [31:0] bf16_to_fp32(logic [15:0] value);
      return {value, 16'h0000};
    endfunction

    // FP32 addition as the engine does it: denormal inputs count as zero of
    // their sign, one rounding to nearest even, flush and overflow after it.
    static function logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
      bit          sign_a;
      bit          sign_b;
      logic [7:0]  exp_a;
      logic [7:0]  exp_b;
      logic [22:0] frac_a;
      logic [22:0] frac_b;
      logic [63:0] larger;
      logic [63:0] smaller;
      logic [63:0] magnitude;
      int          distance;
      bit          swap;
      rounded_t    rounded;

      sign_a = a[31];
      exp_a = a[30:23];
      frac_a = a[22:0];
      sign_b = b[31];
      exp_b = b[30:23];
      frac_b = b[22:0];

      // special operands
      if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
        return FP32_NAN;
      if (exp_a == 8'hFF && exp_b == 8'hFF)
        return (sign_a == sign_b) ? {sign_a, 8'hFF, 23'd0} : FP32_NAN;
      if (exp_a == 8'hFF)
        return {sign_a, 8'hFF, 23'd0};
      if (exp_b == 8'hFF)
        return {sign_b, 8'hFF, 23'd0};
      if (exp_a == 8'h00 && exp_b == 8'h00)
        return {sign_a & sign_b, 31'd0};
      if (exp_a == 8'h00)
        return b;
      if (exp_b == 8'h00)
        return a;

      // larger magnitude first
      swap = ({exp_a, frac_a} < {exp_b, frac_b});
      if (swap) begin
        {sign_a, exp_a, frac_a, sign_b, exp_b, frac_b} = {sign_b, exp_b, frac_b, sign_a, exp_a, frac_a};
      end
      distance = int'(exp_a) - int'(exp_b);

      // Beyond 30 bits of distance the smaller operand only matters as a sticky
      // bit, and it sits far below every rounding position.
      larger = {10'd0, 1'b1, frac_a, 30'd0};
      if (distance > 30)
        smaller = 64'd1;
      else
        smaller = {10'd0, 1'b1, frac_b, 30'd0} >> distance;

      if (sign_a == sign_b)
        magnitude = larger + smaller;
      else
        magnitude = larger - smaller;
      if (magnitude == 64'd0)
        return 32'h0000_0000;

      rounded = round_magnitude(magnitude, int'(exp_a) - 150 - 30, 24);
      return pack_fp32(sign_a, rounded);
    endfunction

    // n/k rounded to FP32 to nearest even
    static function logic [31:0] fp32_ratio(int n, int k);
      logic [63:0] numerator;
      logic [63:0] quotient;
      logic [63:0] magnitude;
      rounded_t    rounded;
      numerator = 64'(n) << 40;
      quotient = numerator / 64'(k);
      magnitude = {quotient[62:0], (numerator % 64'(k)) != 64'd0};
      rounded = round_magnitude(magnitude, -41, 24);
      return pack_fp32(1'b0, rounded);
    endfunction

    // One result lane: sum times FP32(n/k), rounded once to BF16.
    static function logic [15:0] drain_lane(logic [31:0] sum, int n, int k);
      logic [31:0] scale;
      logic [63:0] product;
      rounded_t    rounded;
      if (k == 0)
        return 16'h0000;
      if (sum[30:23] == 8'hFF && sum[22:0] != 0)
        return BF16_NAN;
      if (sum[30:23] == 8'hFF)
        return {sum[31], 8'hFF, 7'd0};
      if (sum[30:23] == 8'h00)
        return {sum[31], 15'd0};
      scale = fp32_ratio(n, k);
      product = 64'({1'b1, sum[22:0]}) * 64'({1'b1, scale[22:0]});
      rounded = round_magnitude(product, int'(sum[30:23]) - 150 + int'(scale[30:23]) - 150, 8);
      return pack_bf16(sum[31], rounded);
    endfunction

    static function int popcount8(logic [7:0] value);
      int count;
      count = 0;
      for (int i = 0; i < 8; i++)
        count += value[i];
      return count;
    endfunction
  endclass

  // SLOT BOOKKEEPING

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Margin in clk cycles for the engine's internal latencies when a cell's
  // arrival is judged against an opening, a deadline or a free.
  localparam longint MARGIN = 24;

  // Bound on the time from a request's transfer to its slot's opening.
  localparam longint OPEN_LATENCY = 32;

  typedef enum int {
    MATCH_NONE,
    MATCH_OPEN,
    MATCH_CLOSED,
    MATCH_UNSURE
  } match_t;

  class inr_slot;
    int          index;                  // request order since reset
    logic [15:0] tag;
    logic [7:0]  mask;
    int          cells;
    int          deadline;
    longint      tick_period;
    longint      request_time;
    bit          conflict;               // an older slot of the tag was in use
    inr_slot     previous;               // request ahead in the queue
    inr_slot     older_same_tag;

    logic [7:0]  bitmap [8];
    logic [31:0] sums [32][32];
    bit          written [32];
    bit          framing;
    bit          complete;
    longint      complete_time;
    longint      last_cell_end;

    bit          draining;
    bit          evented;
    longint      event_time;
    int          slot_number;

    function new(int index, logic [63:0] request, longint now, longint tick_period);
      this.index = index;
      tag = request[15:0];
      mask = request[23:16];
      cells = int'(request[26:24]) + 1;
      deadline = int'(request[47:32]);
      this.tick_period = tick_period;
      request_time = now;
      for (int c = 0; c < 8; c++)
        bitmap[c] = '0;
      for (int r = 0; r < 32; r++) begin
        written[r] = 0;
        for (int lane = 0; lane < 32; lane++)
          sums[r][lane] = 32'h0000_0000;
      end
      framing = 0;
      complete = (mask == 8'h00);
      complete_time = NEVER;
      last_cell_end = -1;
      draining = 0;
      evented = 0;
      event_time = NEVER;
      slot_number = -1;
      conflict = 0;
      previous = null;
      older_same_tag = null;
    endfunction

    function int n();
      return inr_number::popcount8(mask);
    endfunction

    function logic [7:0] complete_peers();
      logic [7:0] all_cells;
      all_cells = mask;
      for (int c = 0; c < cells; c++)
        all_cells &= bitmap[c];
      return all_cells;
    endfunction

    function bit all_delivered();
      for (int c = 0; c < cells; c++)
        if (bitmap[c] != mask)
          return 0;
      return 1;
    endfunction

    // Latest cycle at which the slot can open, or NEVER while a slot ahead of
    // it has not been freed.
    function longint open_max();
      longint bound;
      bound = request_time;
      if (older_same_tag != null && conflict) begin
        if (!older_same_tag.evented)
          return NEVER;
        if (older_same_tag.event_time > bound)
          bound = older_same_tag.event_time;
      end
      if (previous != null && previous.delayed()) begin
        longint ahead;
        ahead = previous.open_max();
        if (ahead == NEVER)
          return NEVER;
        if (ahead > bound)
          bound = ahead;
      end
      return bound + OPEN_LATENCY;
    endfunction

    // True when the opening can be later than OPEN_LATENCY after the request.
    function bit delayed();
      longint latest;
      if (conflict)
        return 1;
      if (previous == null || !previous.delayed())
        return 0;
      latest = previous.open_max();
      return (latest == NEVER || latest + MARGIN > request_time);
    endfunction

    function longint open_min();
      return request_time + 1;
    endfunction

    function longint expiry_min();
      if (deadline == 0)
        return open_min() + 1;
      return open_min() + (longint'(deadline) - 1) * tick_period + 1;
    endfunction

    function longint expiry_max();
      longint latest;
      latest = open_max();
      if (latest == NEVER)
        return NEVER;
      return latest + longint'(deadline) * tick_period + 2;
    endfunction

    // Window in which the slot closes, as seen from the ingress port.
    function longint close_min();
      if (mask == 8'h00)
        return open_min();
      if (complete)
        return complete_time;
      return expiry_min();
    endfunction

    function longint close_max();
      longint latest;
      if (mask == 8'h00)
        return open_max();
      if (complete)
        return complete_time;
      latest = expiry_max();
      if (latest != NEVER && last_cell_end > latest)
        latest = last_cell_end;
      return latest;
    endfunction

    function int cell_k(int cell_number);
      return inr_number::popcount8(bitmap[cell_number]);
    endfunction

    function logic [255:0] egress_data(int row, int half);
      logic [255:0] data;
      int           k;
      k = written[row] ? cell_k(row / 4) : 0;
      for (int lane = 0; lane < 16; lane++)
        data[16*lane +: 16] = inr_number::drain_lane(sums[row][16*half + lane], n(), k);
      return data;
    endfunction

    function logic [31:0] egress_user(int row, int half);
      logic [31:0] user;
      user = '0;
      user[15:0] = tag;
      user[18:16] = 3'(row / 4);
      user[20:19] = 2'(row % 4);
      user[21] = 1'(half);
      user[25:22] = 4'(slot_number);
      return user;
    endfunction

    function logic [63:0] event_word();
      logic [63:0] word;
      logic [7:0]  peers;
      peers = complete_peers();
      word = '0;
      word[15:0] = tag;
      word[19:16] = 4'(n());
      word[23:20] = 4'(inr_number::popcount8(peers));
      word[27:24] = 4'(cells);
      word[28] = !complete;
      word[29] = framing;
      word[39:32] = peers;
      word[43:40] = 4'(slot_number);
      return word;
    endfunction
  endclass

  class inr_model;
    inr_slot     slots[$];               // every accepted request since reset, oldest first
    int          requests;
    longint      tick_period;
    longint      drop_count;
    longint      frame_count;
    bit          status_framing;
    string       stimulus_errors[$];

    // ingress framing
    int          beat_index;
    bit          trailing;
    bit          cell_accepted;
    inr_slot     cell_slot;
    int          cell_index;
    longint      cell_start;

    function new();
      reset();
    endfunction

    function void reset();
      slots.delete();
      requests = 0;
      tick_period = 900;
      drop_count = 0;
      frame_count = 0;
      status_framing = 0;
      beat_index = 0;
      trailing = 0;
      cell_accepted = 0;
      cell_slot = null;
      cell_index = 0;
      cell_start = 0;
    endfunction

    function void unsure(longint now, string what);
      stimulus_errors.push_back($sformatf("cycle %0d: outcome depends on timing: %s", now, what));
    endfunction

    function inr_slot request(longint now, logic [63:0] word);
      inr_slot slot;
      slot = new(requests, word, now, tick_period);
      requests++;
      if (slots.size() > 0)
        slot.previous = slots[slots.size() - 1];
      for (int i = slots.size() - 1; i >= 0; i--) begin
        if (slots[i].tag == slot.tag) begin
          slot.older_same_tag = slots[i];
          slot.conflict = !slots[i].evented || slots[i].event_time + MARGIN > now;
          break;
        end
      end
      slots.push_back(slot);
      return slot;
    endfunction

    // State of a slot for a cell whose first beat crossed the port at now.
    function match_t slot_state(inr_slot slot, longint now);
      longint latest_open;
      if (slot.evented && now > slot.event_time + MARGIN)
        return MATCH_NONE;
      if (slot.evented)
        return MATCH_CLOSED;
      if (now + MARGIN <= slot.request_time)
        return MATCH_NONE;
      latest_open = slot.open_max();
      if (latest_open == NEVER || now < latest_open + MARGIN)
        return MATCH_UNSURE;
      if (slot.mask == 8'h00)
        return MATCH_CLOSED;
      if (slot.complete)
        return MATCH_CLOSED;
      if (now + MARGIN < slot.expiry_min())
        return MATCH_OPEN;
      if (slot.expiry_max() != NEVER && now > slot.expiry_max() + MARGIN)
        return MATCH_CLOSED;
      return MATCH_UNSURE;
    endfunction

    function match_t find(logic [15:0] tag, longint now, output inr_slot found);
      match_t state;
      found = null;
      foreach (slots[i]) begin
        if (slots[i].tag != tag)
          continue;
        state = slot_state(slots[i], now);
        if (state == MATCH_NONE) begin
          if (!slots[i].evented)
            return MATCH_NONE;
          continue;
        end
        found = slots[i];
        return state;
      end
      return MATCH_NONE;
    endfunction

    // One accepted ingress beat, in port order.
    function void beat(longint now, logic [511:0] data, logic [63:0] user, bit last);
      int row;
      bit cell_end;

      if (trailing) begin
        if (last)
          trailing = 0;
        return;
      end

      // cell decision at beat 0
      if (beat_index == 0) begin
        logic [15:0] tag;
        int          peer;
        inr_slot     slot;
        match_t      state;
        tag = user[15:0];
        peer = int'(user[18:16]);
        cell_index = int'(user[21:19]);
        cell_start = now;
        state = find(tag, now, slot);
        cell_accepted = 0;
        cell_slot = slot;
        if (state == MATCH_UNSURE)
          unsure(now, $sformatf("cell of tag %h near its slot's opening, deadline or free", tag));
        if (state == MATCH_OPEN && slot.mask[peer] && cell_index < slot.cells && !slot.bitmap[cell_index][peer]) begin
          cell_accepted = 1;
          slot.bitmap[cell_index][peer] = 1'b1;
        end
        else begin
          drop_count++;
        end
      end

      // accumulate
      if (cell_accepted) begin
        row = cell_index * 4 + beat_index;
        for (int lane = 0; lane < 32; lane++) begin
          if (cell_slot.written[row])
            cell_slot.sums[row][lane] = inr_number::fp32_add(cell_slot.sums[row][lane], inr_number::bf16_to_fp32(data[16*lane +: 16]));
          else
            cell_slot.sums[row][lane] = inr_number::fp32_add(32'h0000_0000, inr_number::bf16_to_fp32(data[16*lane +: 16]));
        end
        cell_slot.written[row] = 1;
      end

      // framing
      cell_end = last || beat_index == 3;
      if (beat_index == 3 && !last)
        trailing = 1;
      if (cell_end && !(beat_index == 3 && last)) begin
        frame_count++;
        status_framing = 1;
        if (cell_accepted)
          cell_slot.framing = 1;
      end

      if (!cell_end) begin
        beat_index++;
        return;
      end
      beat_index = 0;
      if (!cell_accepted)
        return;

      // completion at the cell's end
      cell_slot.last_cell_end = now;
      if (!cell_slot.complete && cell_slot.all_delivered()) begin
        cell_slot.complete = 1;
        cell_slot.complete_time = now;
        if (now + MARGIN >= cell_slot.expiry_min())
          unsure(now, $sformatf("slot of tag %h completes near its deadline", cell_slot.tag));
        if (trailing)
          unsure(now, $sformatf("slot of tag %h completes on a cell without TLAST", cell_slot.tag));
      end
    endfunction

    // Slot in use, by tag, whose drain has not started.
    function inr_slot drain_candidate(logic [15:0] tag);
      foreach (slots[i])
        if (slots[i].tag == tag && !slots[i].draining)
          return slots[i];
      return null;
    endfunction

    function int slots_in_use();
      int count;
      count = 0;
      foreach (slots[i])
        if (!slots[i].evented)
          count++;
      return count;
    endfunction

    function bit all_done();
      foreach (slots[i])
        if (!slots[i].evented)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
