package bodrum_inr_tb_pkg;

  // BEATS AND REQUESTS

  typedef struct {
    logic [511:0] data;
    logic [63:0]  user;
    bit           last;
    int           gap;                   // idle cycles before the beat is offered
  } beat_t;

  typedef struct {
    logic [63:0] word;
    int          gap;
  } request_t;

  // Stimulus as class methods, so that every call site shares one copy.
  class inr_stimulus;
    beat_t    beats[$];
    request_t requests[$];

    function logic [63:0] cell_user(logic [15:0] tag, int peer, int cell_index);
      logic [63:0] user;
      user = '0;
      user[15:0] = tag;
      user[18:16] = 3'(peer);
      user[21:19] = 3'(cell_index);
      return user;
    endfunction

    function logic [63:0] request_word(logic [15:0] tag, logic [7:0] mask, int cells, int deadline);
      logic [63:0] word;
      word = '0;
      word[15:0] = tag;
      word[23:16] = mask;
      word[26:24] = 3'(cells - 1);
      word[47:32] = 16'(deadline);
      return word;
    endfunction

    // Lane values by kind: 0 moderate, 1 special values, 2 tiny, 3 huge.
    function logic [15:0] random_lane(int kind);
      logic [15:0] lane;
      int          pick;
      lane[15] = $urandom_range(1, 0);
      lane[6:0] = 7'($urandom);
      case (kind)
        1: begin
          pick = $urandom_range(11, 0);
          case (pick)
            0: lane = 16'h0000;
            1: lane = 16'h8000;
            2: lane = {lane[15], 8'h00, lane[6:0] | 7'h01};
            3: lane = {lane[15], 8'hFF, 7'h00};
            4: lane = {lane[15], 8'hFF, lane[6:0] | 7'h01};
            5: lane = {lane[15], 8'hFE, lane[6:0]};
            6: lane = {lane[15], 8'h01, lane[6:0]};
            7: lane = {lane[15], 8'h7F, 7'h00};
            default: lane[14:7] = 8'($urandom_range(140, 110));
          endcase
        end
        2: lane[14:7] = 8'($urandom_range(3, 1));
        3: lane[14:7] = 8'($urandom_range(254, 250));
        default: begin
          lane[14:7] = 8'($urandom_range(136, 118));
          if ($urandom_range(31, 0) == 0)
            lane[14:0] = '0;
        end
      endcase
      return lane;
    endfunction

    function logic [511:0] random_beat(int kind);
      logic [511:0] data;
      for (int lane = 0; lane < 32; lane++)
        data[16*lane +: 16] = random_lane(kind);
      return data;
    endfunction

    function void push_beat(logic [511:0] data, logic [63:0] user, bit last, int gap);
      beat_t item;
      item.data = data;
      item.user = user;
      item.last = last;
      item.gap = gap;
      beats.push_back(item);
    endfunction

    // A cell of the given length, TLAST on its last beat unless told otherwise.
    function void send_cell(logic [15:0] tag, int peer, int cell_index, int length = 4, int kind = 0,
                             bit with_last = 1, int gap = 0);
      for (int b = 0; b < length; b++)
        push_beat(random_beat(kind), cell_user(tag, peer, cell_index), with_last && b == length - 1, b == 0 ? gap : 0);
    endfunction

    function void send_request(logic [15:0] tag, logic [7:0] mask, int cells, int deadline, int gap = 0);
      request_t item;
      item.word = request_word(tag, mask, cells, deadline);
      item.gap = gap;
      requests.push_back(item);
    endfunction

    // Row patterns whose bits differ from the previous slot's in the same rows.
    function logic [511:0] pattern_beat(bit second);
      logic [511:0] data;
      for (int lane = 0; lane < 32; lane++) begin
        if (second)
          data[16*lane +: 16] = {1'b1, 8'(126 - $urandom_range(2, 0)), 7'h2A};
        else
          data[16*lane +: 16] = {1'b0, 8'(127 + $urandom_range(3, 0)), 7'h55};
      end
      return data;
    endfunction

    function void send_pattern_cell(logic [15:0] tag, int peer, int cell_index, int length, bit second);
      for (int b = 0; b < length; b++)
        push_beat(pattern_beat(second), cell_user(tag, peer, cell_index), b == length - 1, 0);
    endfunction

    function void stream_slot(logic [15:0] tag, int cells, int peers);
      for (int c = 0; c < cells; c++)
        for (int p = 0; p < peers; p++)
          send_cell(tag, p, c);
    endfunction

    // Lanes grouped by kind: moderate, tiny, huge, cancelling, zeros and
    // denormals, infinities, NaN and mixed special values.
    function logic [511:0] numbers_beat(logic [511:0] first, bit partner);
      logic [511:0] data;
      for (int lane = 0; lane < 32; lane++) begin
        logic [15:0] value;
        case (lane / 4)
          0: value = random_lane(0);
          1: value = random_lane(2);
          2: value = random_lane(3);
          3: value = partner ? (first[16*lane +: 16] ^ 16'h8000) : random_lane(0);
          4: value = (partner && lane == 16) ? (first[16*lane +: 16] | 16'h8000) :
                     {1'($urandom_range(1, 0)), 8'h00, 7'($urandom_range(127, 0) & {7{$urandom_range(1, 0) == 1}})};
          5: value = $urandom_range(1, 0) ? {1'($urandom_range(1, 0)), 8'hFF, 7'h00} : random_lane(0);
          6: value = (!partner && lane == 24) ? 16'h7F81 : random_lane(0);
          default: value = random_lane(1);
        endcase
        data[16*lane +: 16] = value;
      end
      return data;
    endfunction

    // One peer's share of a lane whose last addition normalizes by a chosen
    // count: recipe r leaves r leading zeros for r up to 25. Recipe 26 cancels
    // to zero, 27 rounds a tie to even and 28 rounds up on the sticky bit
    // alone, each onto a sum that sits on a BF16 tie so that the drain shows it.
    // Recipe 29 fills all 24 significand bits and then rounds up, so the
    // increment carries out and the sum becomes the next power of two.
    // Recipe 30 cancels twice: 1 + 2^-depth less 1 normalizes by depth + 1
    // (16 to 24 for depth 15 to 23) in the third addition, and the fourth
    // takes 2^-depth away again, so the exact sum is +0.0. Any stray bit that
    // a long normalization leaves below the significand of the third sum is
    // what the fourth addition exposes, and it would drain as a nonzero lane.
    function logic [15:0] recipe_lane(int recipe, int peer, int exponent_offset, bit negate, int depth = 15);
      logic [15:0] steps [4];
      logic [15:0] value;
      case (recipe)
        0: steps = '{16'h0000, 16'h0000, 16'h3F80, 16'h3F80};
        1: steps = '{16'h0000, 16'h0000, 16'h3F80, 16'h3F00};
        25: steps = '{16'h3FFF, 16'h3BFF, 16'h37FF, 16'hC000};
        26: steps = '{16'h0000, 16'h0000, 16'h3F80, 16'hBF80};
        27: steps = '{16'h0000, 16'h3F80, 16'h3B80, 16'h3380};
        28: steps = '{16'h0000, 16'h3F80, 16'h3B80, 16'h3381};
        29: steps = '{16'h3FFF, 16'h3BFF, 16'h37FF, 16'h33C0};
        30: steps = '{16'h3F80, {1'b0, 8'(127 - depth), 7'h00}, 16'hBF80, {1'b1, 8'(127 - depth), 7'h00}};
        default: steps = '{16'h0000, 16'h3F80, {1'b0, 8'(128 - recipe), 7'h00}, 16'hBF80};
      endcase
      value = steps[peer];
      if (value[14:0] != 15'd0)
        value[14:7] = 8'(int'(value[14:7]) + exponent_offset);
      value[15] ^= negate;
      return value;
    endfunction

    // Every lane meets all 31 recipes across rows 0 to 30, each recipe at its
    // own scale and sign. Peers arrive cell by cell (rows recur four beats
    // apart) or one whole peer after another (rows come back from the SRAM).
    function void send_recipe_slot(logic [15:0] tag, bit interleaved);
      int           offsets [32][32];
      bit           negates [32][32];
      int           depths [32][32];
      int           rotation;
      int           cell_index;
      int           peer;
      int           row;
      logic [511:0] data;

      rotation = $urandom_range(30, 0);
      for (int r = 0; r < 32; r++)
        for (int lane = 0; lane < 32; lane++) begin
          offsets[r][lane] = $urandom_range(40, 0) - 20;
          negates[r][lane] = 1'($urandom_range(1, 0));
          depths[r][lane] = $urandom_range(23, 15);
        end

      for (int outer = 0; outer < (interleaved ? 8 : 4); outer++)
        for (int inner = 0; inner < (interleaved ? 4 : 8); inner++) begin
          cell_index = interleaved ? outer : inner;
          peer = interleaved ? inner : outer;
          for (int b = 0; b < 4; b++) begin
            row = 4 * cell_index + b;
            for (int lane = 0; lane < 32; lane++)
              data[16*lane +: 16] = recipe_lane((row + lane + rotation) % 31, peer, offsets[row][lane], negates[row][lane],
                                                depths[row][lane]);
            push_beat(data, cell_user(tag, peer, cell_index), b == 3, 0);
          end
        end
    endfunction
  endclass

endpackage
