// The sixteen slots, their close arbitration and the read port of the drain sequencer.
module inr_slot_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] load,
  input  logic [15:0] load_tag,
  input  logic [7:0]  load_mask,
  input  logic [2:0]  load_cells_m1,
  input  logic        free_valid,
  input  logic [3:0]  free_slot,

  input  logic [15:0] lookup_tag,
  input  logic [2:0]  lookup_cell,
  input  logic [2:0]  lookup_peer,
  input  logic [1:0]  lookup_beat,
  input  logic [15:0] pending_tag,
  output logic [15:0] hit,
  output logic [15:0] duplicate,
  output logic [15:0] written,
  output logic [15:0] eligible,
  output logic        conflict,

  input  logic        contribute,
  input  logic        row_write,
  input  logic        frame_error_set,
  input  logic [15:0] write_slot,
  input  logic [2:0]  write_cell,
  input  logic [2:0]  write_peer,
  input  logic [4:0]  write_row,

  input  logic [15:0] hold,
  input  logic [15:0] expired,
  output logic [15:0] in_use,
  output logic [15:0] open,
  output logic        close_valid,
  output logic [3:0]  close_slot,

  input  logic [3:0]  read_slot,
  output logic [15:0] read_tag,
  output logic [7:0]  read_mask,
  output logic [2:0]  read_cells_m1,
  output logic [63:0] read_bitmap,
  output logic [31:0] read_row_written,
  output logic        read_timeout,
  output logic        read_frame_error
);

  logic [15:0]       conflicts;
  logic [15:0]       close_request;
  logic [15:0]       close;
  logic [15:0][15:0] tags;
  logic [15:0][7:0]  masks;
  logic [15:0][2:0]  cells_m1s;
  logic [15:0][63:0] bitmaps;
  logic [15:0][31:0] rows_written;
  logic [15:0]       timeouts;
  logic [15:0]       frame_errors;

  // SLOTS
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    inr_slot_entry u_entry (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (load[slot]),
      .load_tag       (load_tag),
      .load_mask      (load_mask),
      .load_cells_m1  (load_cells_m1),
      .release_slot   (free_valid & (free_slot == 4'(slot))),
      .lookup_tag     (lookup_tag),
      .lookup_cell    (lookup_cell),
      .lookup_peer    (lookup_peer),
      .lookup_beat    (lookup_beat),
      .pending_tag    (pending_tag),
      .hit            (hit[slot]),
      .duplicate      (duplicate[slot]),
      .written        (written[slot]),
      .eligible       (eligible[slot]),
      .conflict       (conflicts[slot]),
      .contribute     (contribute & write_slot[slot]),
      .row_write      (row_write & write_slot[slot]),
      .write_cell     (write_cell),
      .write_peer     (write_peer),
      .write_row      (write_row),
      .frame_error_set(frame_error_set & write_slot[slot]),
      .hold           (hold[slot]),
      .expired        (expired[slot]),
      .close          (close[slot]),
      .close_request  (close_request[slot]),
      .in_use         (in_use[slot]),
      .open           (open[slot]),
      .tag            (tags[slot]),
      .mask           (masks[slot]),
      .cells_m1       (cells_m1s[slot]),
      .bitmap         (bitmaps[slot]),
      .row_written    (rows_written[slot]),
      .timeout        (timeouts[slot]),
      .frame_error    (frame_errors[slot])
    );
  end

  assign conflict = |conflicts;

  // CLOSE ARBITRATION
  // The lowest requesting slot closes first, and the close order is the drain order.
  assign close = close_request & (~close_request + 16'd1);
  assign close_valid = |close_request;

  always_comb begin
    close_slot = '0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (close_request[slot]) begin
        close_slot = 4'(slot);
      end
    end
  end

  // READ PORT
  assign read_tag = tags[read_slot];
  assign read_mask = masks[read_slot];
  assign read_cells_m1 = cells_m1s[read_slot];
  assign read_bitmap = bitmaps[read_slot];
  assign read_row_written = rows_written[read_slot];
  assign read_timeout = timeouts[read_slot];
  assign read_frame_error = frame_errors[read_slot];

endmodule
