// Cell framing, descriptor matching and the beat field of the command word.
module inr_slot_match (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,        // from the input register
  input  logic        desc_last,
  input  logic [15:0] desc_tag,
  input  logic [2:0]  desc_peer,
  input  logic [2:0]  desc_cell,

  output logic [15:0] lookup_tag,
  output logic [2:0]  lookup_cell,
  output logic [2:0]  lookup_peer,
  output logic [1:0]  lookup_beat,
  input  logic [15:0] lookup_hit,
  input  logic [15:0] lookup_duplicate,
  input  logic [15:0] lookup_written,
  input  logic [15:0] lookup_eligible,
  input  logic [15:0] slot_open,
  input  logic [15:0] slot_expired,

  output logic        contribute,
  output logic        row_write,
  output logic        frame_error_set,
  output logic [15:0] write_slot,
  output logic [2:0]  write_cell,
  output logic [2:0]  write_peer,
  output logic [4:0]  write_row,
  output logic [15:0] hold,              // a cell of the slot is in flight

  output logic        cmd_beat_valid,
  output logic [8:0]  cmd_beat_row,
  output logic        cmd_beat_enable,
  output logic        cmd_beat_init,
  output logic        stat_drop,
  output logic        stat_frame
);

  // FRAMING
  // Four beats make a cell, and a TLAST ends it early. After a fourth beat without TLAST the
  // beats up to the next TLAST are discarded.
  logic [1:0] frame_beat;
  logic       discarding;
  logic       start;
  logic [2:0] held_cell;

  assign start = ~discarding & (frame_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_beat <= 2'd0;
      discarding <= 1'b0;
    end else if (desc_valid) begin
      if (discarding) begin
        discarding <= ~desc_last;
      end else if (desc_last | (frame_beat == 2'd3)) begin
        frame_beat <= 2'd0;
        discarding <= ~desc_last;
      end else begin
        frame_beat <= frame_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid & start) begin
      held_cell <= desc_cell;
    end
  end

  // LOOKUP STAGE
  // Every slot answers for the beat's tag and row here, and the decide stage picks one.
  assign lookup_tag = desc_tag;
  assign lookup_cell = start ? desc_cell : held_cell;
  assign lookup_peer = desc_peer;
  assign lookup_beat = frame_beat;

  logic        decide_valid;
  logic        decide_start;
  logic        decide_discard;
  logic        decide_last;
  logic [1:0]  decide_beat;
  logic [2:0]  decide_cell;
  logic [2:0]  decide_peer;
  logic [15:0] decide_hit;
  logic [15:0] decide_duplicate;
  logic [15:0] decide_written;
  logic [15:0] decide_eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_start <= start;
    decide_discard <= discarding;
    decide_last <= desc_last;
    decide_beat <= frame_beat;
    decide_cell <= lookup_cell;
    decide_peer <= desc_peer;
    decide_hit <= lookup_hit;
    decide_duplicate <= lookup_duplicate;
    decide_written <= lookup_written;
    decide_eligible <= lookup_eligible;
  end

  // DECIDE STAGE
  // The table does not yet hold the previous cycle's write, so that write is compared here.
  logic        last_contribute;
  logic        last_row_write;
  logic [15:0] last_slot;
  logic [2:0]  last_cell;
  logic [2:0]  last_peer;
  logic [4:0]  last_row;

  logic [15:0] candidate;
  logic        repeat_contribution;
  logic        start_accept;
  logic        beat_live;
  logic        beat_accept;
  logic        beat_enable;
  logic [15:0] slot_select;
  logic [3:0]  slot_number;
  logic        row_repeat;
  logic        beat_init;
  logic        cell_end;
  logic        frame_short;
  logic        frame_long;

  logic        cell_accept;
  logic        cell_active;
  logic [15:0] cell_slot;
  logic        next_cell_active;
  logic [15:0] next_cell_slot;

  assign candidate = decide_hit & decide_eligible & ~decide_duplicate & slot_open & ~slot_expired;
  assign repeat_contribution = last_contribute & (|(decide_hit & last_slot)) & (last_cell == decide_cell) & (last_peer == decide_peer);
  assign start_accept = (|candidate) & ~repeat_contribution;

  assign beat_live = decide_valid & ~decide_discard;
  assign slot_select = decide_start ? decide_hit : cell_slot;
  assign beat_accept = decide_start ? start_accept : cell_accept;
  assign beat_enable = beat_live & beat_accept;

  assign row_repeat = last_row_write & (|(slot_select & last_slot)) & (last_row == {decide_cell, decide_beat});
  assign beat_init = beat_enable & ~(|(slot_select & decide_written)) & ~row_repeat;

  assign cell_end = beat_live & (decide_last | (decide_beat == 2'd3));
  assign frame_short = beat_live & decide_last & (decide_beat != 2'd3);
  assign frame_long = beat_live & ~decide_last & (decide_beat == 2'd3);

  always_comb begin
    slot_number = '0;
    for (int slot = 0; slot < 16; slot++) begin
      if (slot_select[slot]) begin
        slot_number = 4'(slot);
      end
    end
  end

  // TABLE WRITES
  assign contribute = beat_live & decide_start & start_accept;
  assign row_write = beat_enable;
  assign frame_error_set = beat_enable & (frame_short | frame_long);
  assign write_slot = slot_select;
  assign write_cell = decide_cell;
  assign write_peer = decide_peer;
  assign write_row = {decide_cell, decide_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_contribute <= 1'b0;
      last_row_write <= 1'b0;
    end else begin
      last_contribute <= contribute;
      last_row_write <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    last_slot <= slot_select;
    last_cell <= decide_cell;
    last_peer <= decide_peer;
    last_row <= {decide_cell, decide_beat};
  end

  // CELL IN PROGRESS
  // hold keeps a slot from closing while one of its cells is in progress, and for one cycle after
  // its ending beat, until the slot's completion register has seen the cell's bitmap write.
  assign next_cell_active = beat_live ? (beat_accept & ~cell_end) : cell_active;
  assign next_cell_slot = (beat_live & decide_start) ? decide_hit : cell_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_accept <= 1'b0;
      cell_active <= 1'b0;
      hold <= '0;
    end else begin
      if (beat_live & decide_start) begin
        cell_accept <= start_accept;
      end
      cell_active <= next_cell_active;
      hold <= ({16{next_cell_active}} & next_cell_slot) | ({16{beat_enable}} & slot_select);
    end
  end

  always_ff @(posedge clk) begin
    cell_slot <= next_cell_slot;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_beat_valid <= 1'b0;
      stat_drop <= 1'b0;
      stat_frame <= 1'b0;
    end else begin
      cmd_beat_valid <= decide_valid;
      stat_drop <= beat_live & decide_start & ~start_accept;
      stat_frame <= frame_short | frame_long;
    end
  end

  always_ff @(posedge clk) begin
    cmd_beat_row <= {slot_number, decide_cell, decide_beat};
    cmd_beat_enable <= beat_enable;
    cmd_beat_init <= beat_init;
  end

endmodule
