// One slot: its request fields, contributor bitmaps, row-written bits and close state.
module inr_slot_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,            // the pending request opens here
  input  logic [15:0] load_tag,
  input  logic [7:0]  load_mask,
  input  logic [2:0]  load_cells_m1,
  input  logic        release_slot,    // the slot's event has left

  input  logic [15:0] lookup_tag,
  input  logic [2:0]  lookup_cell,
  input  logic [2:0]  lookup_peer,
  input  logic [1:0]  lookup_beat,
  input  logic [15:0] pending_tag,
  output logic        hit,
  output logic        duplicate,
  output logic        written,
  output logic        eligible,
  output logic        conflict,

  input  logic        contribute,
  input  logic        row_write,
  input  logic [2:0]  write_cell,
  input  logic [2:0]  write_peer,
  input  logic [4:0]  write_row,
  input  logic        frame_error_set,

  input  logic        hold,
  input  logic        expired,
  input  logic        close,
  output logic        close_request,
  output logic        in_use,
  output logic        open,

  output logic [15:0] tag,
  output logic [7:0]  mask,
  output logic [2:0]  cells_m1,
  output logic [63:0] bitmap,          // bit cell*8 + peer
  output logic [31:0] row_written,     // bit cell*4 + beat
  output logic        timeout,
  output logic        frame_error
);

  // REQUEST FIELDS
  logic request_clk;

  inr_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tag <= load_tag;
    mask <= load_mask;
    cells_m1 <= load_cells_m1;
  end

  // BITMAPS AND ROW-WRITTEN BITS
  logic table_enable;
  logic table_clk;

  assign table_enable = load | contribute | row_write;

  inr_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_enable),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (load) begin
      bitmap <= '0;
      row_written <= '0;
    end else begin
      if (contribute) begin
        bitmap[{write_cell, write_peer}] <= 1'b1;
      end
      if (row_write) begin
        row_written[write_row] <= 1'b1;
      end
    end
  end

  // LOOKUP
  assign hit = in_use & (tag == lookup_tag);
  assign duplicate = bitmap[{lookup_cell, lookup_peer}];
  assign written = row_written[{lookup_cell, lookup_beat}];
  assign eligible = open & mask[lookup_peer] & (lookup_cell <= cells_m1);
  assign conflict = in_use & (tag == pending_tag);

  // COMPLETION
  logic [7:0] cell_used;
  logic [7:0] cell_done;
  logic       complete_now;
  logic       complete;

  assign cell_used = ~(8'hfe << cells_m1);

  for (genvar c = 0; c < 8; c++) begin : g_cell
    assign cell_done[c] = ~cell_used[c] | (bitmap[8*c +: 8] == mask);
  end

  assign complete_now = &cell_done;

  // The bitmaps are cleared by the load itself, so an empty mask is complete from the load on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (load) begin
      complete <= load_mask == 8'd0;
    end else begin
      complete <= complete_now;
    end
  end

  assign close_request = open & ~hold & (complete | expired);

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= 1'b0;
      open <= 1'b0;
      timeout <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (load) begin
        in_use <= 1'b1;
      end else if (release_slot) begin
        in_use <= 1'b0;
      end

      if (load) begin
        open <= 1'b1;
      end else if (close) begin
        open <= 1'b0;
      end

      if (load) begin
        timeout <= 1'b0;
      end else if (close) begin
        timeout <= ~complete;
      end

      if (load) begin
        frame_error <= 1'b0;
      end else if (frame_error_set) begin
        frame_error <= 1'b1;
      end
    end
  end

endmodule
