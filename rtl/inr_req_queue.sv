// Four-entry in-order slot request queue with the slot reservation count.
module inr_req_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Slot requests
  input  logic [63:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,

  // Head to the slot controller
  output logic        open_valid,
  output logic [15:0] open_tag,
  output logic [7:0]  open_mask,
  output logic [2:0]  open_cells_m1,
  output logic [15:0] open_deadline,
  input  logic        open_ready,

  // Slot freed
  input  logic        free_valid
);

  localparam int STORED = 3;
  localparam logic [4:0] SLOTS = 5'd16;

  typedef struct packed {
    logic [15:0] deadline;
    logic [2:0]  cells_m1;
    logic [7:0]  mask;
    logic [15:0] tag;
  } request_t;

  request_t   incoming;
  logic       incoming_valid;
  request_t   stored [STORED];
  logic [1:0] stored_count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  request_t   head;
  request_t   head_next;
  logic       head_clk;
  logic       accept;
  logic       head_load;
  logic [2:0] held;
  logic [2:0] held_next;
  logic [4:0] reserved;
  logic [4:0] reserved_next;

  // PORT REGISTER
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    incoming.tag <= req_data[15:0];
    incoming.mask <= req_data[23:16];
    incoming.cells_m1 <= req_data[26:24];
    incoming.deadline <= req_data[47:32];
  end

  // STORAGE
  // Entries are written at the write pointer and read at the read pointer, so open_ready
  // steers only the head register and the pointers.
  assign head_load = (stored_count != 2'd0) & (~open_valid | open_ready);

  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      stored[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
    end else begin
      if (incoming_valid) begin
        write_pointer <= write_pointer == 2'(STORED - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_load) begin
        read_pointer <= read_pointer == 2'(STORED - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      stored_count <= stored_count + 2'(incoming_valid) - 2'(head_load);
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (~open_valid | open_ready) begin
      open_valid <= stored_count != 2'd0;
    end
  end

  // The head register is clock gated so that open_ready, which arrives late from the
  // controller's pin, drives the gate and not the enables of 43 flops.
  always_comb begin
    case (read_pointer)
      2'd0: head_next = stored[0];
      2'd1: head_next = stored[1];
      default: head_next = stored[2];
    endcase
  end

  inr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  assign open_tag = head.tag;
  assign open_mask = head.mask;
  assign open_cells_m1 = head.cells_m1;
  assign open_deadline = head.deadline;

  // QUEUE ROOM
  // The four requests may sit in the port register, the three stored entries and the head,
  // but never more than four at once.
  assign held_next = 3'(incoming_valid) + 3'(stored_count) + 3'(open_valid) + 3'(accept) -
                     3'(open_valid & open_ready);

  // RESERVED SLOTS
  // Every accepted request holds a slot from its transfer until the slot is freed, whether it
  // is queued, pending in the controller or open.
  always_comb begin
    reserved_next = reserved;
    if (accept && !free_valid) begin
      reserved_next = reserved + 5'd1;
    end else if (free_valid && !accept) begin
      reserved_next = reserved - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (held_next < 3'd4) & (reserved_next < SLOTS);
    end
  end

endmodule
