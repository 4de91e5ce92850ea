// Completion record queue, egress descriptor source, event port and slot free.
module inr_event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Records from the slot controller
  input  logic        rec_valid,
  input  logic [63:0] rec_data,

  // Record of the slot being drained
  output logic [15:0] egress_tag,
  output logic [3:0]  egress_slot,
  output logic [3:0]  egress_cells,
  input  logic        slot_rows_taken,   // last row of the slot entered the row register
  input  logic        slot_sent,         // last egress beat of the slot was transferred

  // Completion events
  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  // Slot free to the controller
  output logic        free_valid,
  output logic [3:0]  free_slot
);

  localparam int RECORDS = 16;

  typedef struct packed {
    logic [3:0]  slot;
    logic [7:0]  complete_peers;
    logic        framing_error;
    logic        timeout;
    logic [3:0]  cells;
    logic [3:0]  k;
    logic [3:0]  n;
    logic [15:0] tag;
  } record_t;

  logic        rec_valid_q;
  record_t     rec_q;
  record_t     record [RECORDS];
  record_t     event_record;
  logic [4:0]  write_pointer;
  logic [4:0]  egress_pointer;
  logic [4:0]  sent_pointer;
  logic [4:0]  event_pointer;
  logic        event_waiting;
  logic        event_load;
  logic        event_transfer;
  logic        event_clk;

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_q.tag <= rec_data[15:0];
    rec_q.n <= rec_data[19:16];
    rec_q.k <= rec_data[23:20];
    rec_q.cells <= rec_data[27:24];
    rec_q.timeout <= rec_data[28];
    rec_q.framing_error <= rec_data[29];
    rec_q.complete_peers <= rec_data[39:32];
    rec_q.slot <= rec_data[43:40];
  end

  // STORAGE
  // At most one record per slot in use is held, so 16 records never overflow. Five-bit
  // pointers keep a full queue apart from an empty one.
  always_ff @(posedge clk) begin
    if (rec_valid_q) begin
      record[write_pointer[3:0]] <= rec_q;
    end
  end

  // POINTERS
  // The egress pointer moves when the slot's last row is taken, the sent pointer when its last
  // beat leaves the port, and the event pointer when its event is loaded into the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      egress_pointer <= '0;
      sent_pointer <= '0;
      event_pointer <= '0;
    end else begin
      if (rec_valid_q) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (slot_rows_taken) begin
        egress_pointer <= egress_pointer + 5'd1;
      end
      if (slot_sent) begin
        sent_pointer <= sent_pointer + 5'd1;
      end
      if (event_load) begin
        event_pointer <= event_pointer + 5'd1;
      end
    end
  end

  // EGRESS DESCRIPTOR
  assign egress_tag = record[egress_pointer[3:0]].tag;
  assign egress_slot = record[egress_pointer[3:0]].slot;
  assign egress_cells = record[egress_pointer[3:0]].cells;

  // EVENT PORT
  assign event_waiting = event_pointer != sent_pointer;
  assign event_load = event_waiting & (~evt_valid | evt_ready);
  assign event_transfer = evt_valid & evt_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      evt_valid <= 1'b0;
    end else if (~evt_valid | evt_ready) begin
      evt_valid <= event_waiting;
    end
  end

  // Clock gated, so evt_ready reaches the gate and not the enables of 42 flops.
  inr_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_record <= record[event_pointer[3:0]];
  end

  assign evt_data = {20'd0, event_record.slot, event_record.complete_peers, 2'b00,
                     event_record.framing_error, event_record.timeout, event_record.cells,
                     event_record.k, event_record.n, event_record.tag};

  // SLOT FREE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= event_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (event_transfer) begin
      free_slot <= event_record.slot;
    end
  end

endmodule
