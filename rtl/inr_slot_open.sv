// Pending request behind open_ready, its tag check and the choice of a free slot.
module inr_slot_open (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,     // open_valid, one cycle after the port
  input  logic [15:0] request_tag,
  input  logic [7:0]  request_mask,
  input  logic [2:0]  request_cells_m1,
  input  logic [15:0] request_deadline,
  output logic        open_ready,

  input  logic [15:0] in_use,
  input  logic        conflict,          // a slot in use holds the pending tag
  input  logic        free_valid,

  output logic [15:0] pending_tag,
  output logic [15:0] load,
  output logic [7:0]  load_mask,
  output logic [2:0]  load_cells_m1,
  output logic [15:0] load_deadline,
  output logic [4:0]  slots_used
);

  logic        ready_seen;               // open_ready as the port saw it
  logic        take;
  logic        pending_valid;
  logic        checked;
  logic        conflict_seen;
  logic        open_now;
  logic [15:0] free;
  logic        loading;

  // HANDSHAKE
  // The request arrives through an input register, so a transfer is known one cycle late.
  // open_ready therefore stays low in the cycle after it was high.
  assign take = request_valid & ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      open_ready <= 1'b0;
    end else begin
      ready_seen <= open_ready;
      open_ready <= ~open_ready & ~take & (~pending_valid | open_now);
    end
  end

  // PENDING REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (take) begin
      pending_valid <= 1'b1;
    end else if (open_now) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_tag <= request_tag;
      load_mask <= request_mask;
      load_cells_m1 <= request_cells_m1;
      load_deadline <= request_deadline;
    end
  end

  // TAG CHECK
  // The check is registered, and checked marks that it was made on the pending request.
  // Only the pending request can put a slot into use, so a result a cycle old is at worst cautious.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
      conflict_seen <= 1'b0;
    end else begin
      checked <= pending_valid & ~open_now;
      conflict_seen <= conflict;
    end
  end

  // FREE SLOT AND LOAD
  // The free choice and the load are registered to keep the 16-way load fan-out off the tag
  // check. The choice lags in_use by a cycle, which is safe because the next opening comes at
  // least three cycles after a load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
      load <= '0;
    end else begin
      free <= ~in_use & (in_use + 16'd1);
      load <= open_now ? free : 16'd0;
    end
  end

  assign open_now = pending_valid & checked & ~conflict_seen & (|free);
  assign loading = |load;

  // SLOTS IN USE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
    end else if (loading & ~free_valid) begin
      slots_used <= slots_used + 5'd1;
    end else if (free_valid & ~loading) begin
      slots_used <= slots_used - 5'd1;
    end
  end

endmodule
