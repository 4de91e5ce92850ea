// Four-entry in-order slot request queue with the slot reservation count.
module inr_req_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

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

  localparam int ENTRIES = 4;
  localparam logic [4:0] SLOTS = 5'd16;

  typedef struct packed {
    logic [15:0] deadline;
    logic [2:0]  cells_m1;
    logic [7:0]  mask;
    logic [15:0] tag;
  } request_t;

  request_t             entry [ENTRIES];
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   shifted_valid;
  logic [ENTRIES-1:0]   push_select;
  logic [ENTRIES-1:0]   entry_valid_next;
  request_t             incoming;
  logic                 push;
  logic                 pop;
  logic [4:0]           reserved;
  logic [4:0]           reserved_next;

  assign incoming.tag = req_data[15:0];
  assign incoming.mask = req_data[23:16];
  assign incoming.cells_m1 = req_data[26:24];
  assign incoming.deadline = req_data[47:32];

  assign push = req_valid & req_ready;
  assign pop = entry_valid[0] & open_ready;

  // QUEUE
  // Entry 0 is the head and drives the controller's open port directly. A pop shifts every
  // entry down by one, and a push lands in the lowest free entry after the shift.
  assign shifted_valid = pop ? {1'b0, entry_valid[ENTRIES-1:1]} : entry_valid;

  always_comb begin
    push_select = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i == 0) begin
        push_select[i] = push & ~shifted_valid[i];
      end else begin
        push_select[i] = push & ~shifted_valid[i] & shifted_valid[i-1];
      end
    end
  end

  assign entry_valid_next = shifted_valid | push_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (push_select[i]) begin
        entry[i] <= incoming;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (push_select[ENTRIES-1]) begin
      entry[ENTRIES-1] <= incoming;
    end
  end

  assign open_valid = entry_valid[0];
  assign open_tag = entry[0].tag;
  assign open_mask = entry[0].mask;
  assign open_cells_m1 = entry[0].cells_m1;
  assign open_deadline = entry[0].deadline;

  // RESERVED SLOTS
  // Every accepted request holds a slot from its transfer until the slot is freed, whether it
  // is queued, pending in the controller or open.
  always_comb begin
    reserved_next = reserved;
    if (push && !free_valid) begin
      reserved_next = reserved + 5'd1;
    end else if (free_valid && !push) begin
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
      req_ready <= ~entry_valid_next[ENTRIES-1] & (reserved_next < SLOTS);
    end
  end

endmodule
