// Slot controller partition: opens slots, matches cells to them and sequences their drains.
module inr_slot_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        desc_valid,
  input  logic        desc_last,
  input  logic [15:0] desc_tag,
  input  logic [2:0]  desc_peer,
  input  logic [2:0]  desc_cell,

  input  logic        open_valid,
  input  logic [15:0] open_tag,
  input  logic [7:0]  open_mask,
  input  logic [2:0]  open_cells_m1,
  input  logic [15:0] open_deadline,
  output logic        open_ready,

  input  logic        free_valid,
  input  logic [3:0]  free_slot,

  input  logic [15:0] cfg_tick_div,

  output logic        cmd_beat_valid,
  output logic [8:0]  cmd_beat_row,
  output logic        cmd_beat_enable,
  output logic        cmd_beat_init,
  output logic        cmd_drain_valid,
  output logic [8:0]  cmd_drain_row,
  output logic [3:0]  cmd_drain_n,
  output logic [3:0]  cmd_drain_cell_k,
  output logic [3:0]  cmd_drain_slot_k,

  input  logic        drain_credit,
  output logic        rec_valid,
  output logic [63:0] rec_data,

  output logic        stat_drop,
  output logic        stat_frame,
  output logic [4:0]  stat_slots
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // RESET REGISTER
  // The partition reset is registered like every other input, so that its fan-out tree starts
  // at a flop and not at the port budget. Control state leaves reset one cycle after the port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic        in_desc_valid;
  logic        in_desc_last;
  logic [15:0] in_desc_tag;
  logic [2:0]  in_desc_peer;
  logic [2:0]  in_desc_cell;
  logic        in_open_valid;
  logic [15:0] in_open_tag;
  logic [7:0]  in_open_mask;
  logic [2:0]  in_open_cells_m1;
  logic [15:0] in_open_deadline;
  logic        in_free_valid;
  logic [3:0]  in_free_slot;
  logic [15:0] in_tick_div;
  logic        in_drain_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_desc_valid <= 1'b0;
      in_open_valid <= 1'b0;
      in_free_valid <= 1'b0;
      in_drain_credit <= 1'b0;
      in_tick_div <= 16'd899;
    end else begin
      in_desc_valid <= desc_valid;
      in_open_valid <= open_valid;
      in_free_valid <= free_valid;
      in_drain_credit <= drain_credit;
      in_tick_div <= cfg_tick_div;
    end
  end

  always_ff @(posedge clk) begin
    in_desc_last <= desc_last;
    in_desc_tag <= desc_tag;
    in_desc_peer <= desc_peer;
    in_desc_cell <= desc_cell;
    in_open_tag <= open_tag;
    in_open_mask <= open_mask;
    in_open_cells_m1 <= open_cells_m1;
    in_open_deadline <= open_deadline;
    in_free_slot <= free_slot;
  end

  // OPEN
  logic [15:0] in_use;
  logic        conflict;
  logic [15:0] pending_tag;
  logic [15:0] load;
  logic [7:0]  load_mask;
  logic [2:0]  load_cells_m1;
  logic [15:0] load_deadline;

  inr_slot_open u_open (
    .clk             (clk),
    .rst_n           (reset_n),
    .request_valid   (in_open_valid),
    .request_tag     (in_open_tag),
    .request_mask    (in_open_mask),
    .request_cells_m1(in_open_cells_m1),
    .request_deadline(in_open_deadline),
    .open_ready      (open_ready),
    .in_use          (in_use),
    .conflict        (conflict),
    .free_valid      (in_free_valid),
    .pending_tag     (pending_tag),
    .load            (load),
    .load_mask       (load_mask),
    .load_cells_m1   (load_cells_m1),
    .load_deadline   (load_deadline),
    .slots_used      (stat_slots)
  );

  // MATCH
  logic [15:0] lookup_tag;
  logic [2:0]  lookup_cell;
  logic [2:0]  lookup_peer;
  logic [1:0]  lookup_beat;
  logic [15:0] lookup_hit;
  logic [15:0] lookup_duplicate;
  logic [15:0] lookup_written;
  logic [15:0] lookup_eligible;
  logic [15:0] slot_open;
  logic [15:0] slot_expired;
  logic        contribute;
  logic        row_write;
  logic        frame_error_set;
  logic [15:0] write_slot;
  logic [2:0]  write_cell;
  logic [2:0]  write_peer;
  logic [4:0]  write_row;
  logic [15:0] hold;

  inr_slot_match u_match (
    .clk             (clk),
    .rst_n           (reset_n),
    .desc_valid      (in_desc_valid),
    .desc_last       (in_desc_last),
    .desc_tag        (in_desc_tag),
    .desc_peer       (in_desc_peer),
    .desc_cell       (in_desc_cell),
    .lookup_tag      (lookup_tag),
    .lookup_cell     (lookup_cell),
    .lookup_peer     (lookup_peer),
    .lookup_beat     (lookup_beat),
    .lookup_hit      (lookup_hit),
    .lookup_duplicate(lookup_duplicate),
    .lookup_written  (lookup_written),
    .lookup_eligible (lookup_eligible),
    .slot_open       (slot_open),
    .slot_expired    (slot_expired),
    .contribute      (contribute),
    .row_write       (row_write),
    .frame_error_set (frame_error_set),
    .write_slot      (write_slot),
    .write_cell      (write_cell),
    .write_peer      (write_peer),
    .write_row       (write_row),
    .hold            (hold),
    .cmd_beat_valid  (cmd_beat_valid),
    .cmd_beat_row    (cmd_beat_row),
    .cmd_beat_enable (cmd_beat_enable),
    .cmd_beat_init   (cmd_beat_init),
    .stat_drop       (stat_drop),
    .stat_frame      (stat_frame)
  );

  // TIMER
  inr_slot_timer u_timer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .tick_div     (in_tick_div),
    .load         (load),
    .load_deadline(load_deadline),
    .counting     (slot_open),
    .expired      (slot_expired)
  );

  // TABLE
  logic        close_valid;
  logic [3:0]  close_slot;
  logic [3:0]  read_slot;
  logic [15:0] read_tag;
  logic [7:0]  read_mask;
  logic [2:0]  read_cells_m1;
  logic [63:0] read_bitmap;
  logic [31:0] read_row_written;
  logic        read_timeout;
  logic        read_frame_error;

  inr_slot_table u_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load            (load),
    .load_tag        (pending_tag),
    .load_mask       (load_mask),
    .load_cells_m1   (load_cells_m1),
    .free_valid      (in_free_valid),
    .free_slot       (in_free_slot),
    .lookup_tag      (lookup_tag),
    .lookup_cell     (lookup_cell),
    .lookup_peer     (lookup_peer),
    .lookup_beat     (lookup_beat),
    .pending_tag     (pending_tag),
    .hit             (lookup_hit),
    .duplicate       (lookup_duplicate),
    .written         (lookup_written),
    .eligible        (lookup_eligible),
    .conflict        (conflict),
    .contribute      (contribute),
    .row_write       (row_write),
    .frame_error_set (frame_error_set),
    .write_slot      (write_slot),
    .write_cell      (write_cell),
    .write_peer      (write_peer),
    .write_row       (write_row),
    .hold            (hold),
    .expired         (slot_expired),
    .in_use          (in_use),
    .open            (slot_open),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .read_slot       (read_slot),
    .read_tag        (read_tag),
    .read_mask       (read_mask),
    .read_cells_m1   (read_cells_m1),
    .read_bitmap     (read_bitmap),
    .read_row_written(read_row_written),
    .read_timeout    (read_timeout),
    .read_frame_error(read_frame_error)
  );

  // DRAIN
  inr_drain_seq u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .read_slot       (read_slot),
    .read_tag        (read_tag),
    .read_mask       (read_mask),
    .read_cells_m1   (read_cells_m1),
    .read_bitmap     (read_bitmap),
    .read_row_written(read_row_written),
    .read_timeout    (read_timeout),
    .read_frame_error(read_frame_error),
    .drain_credit    (in_drain_credit),
    .cmd_drain_valid (cmd_drain_valid),
    .cmd_drain_row   (cmd_drain_row),
    .cmd_drain_n     (cmd_drain_n),
    .cmd_drain_cell_k(cmd_drain_cell_k),
    .cmd_drain_slot_k(cmd_drain_slot_k),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data)
  );

endmodule
