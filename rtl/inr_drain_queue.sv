// Drain command queue of one slot's rows with a registered head.
module inr_drain_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       push,
  input  logic [8:0] push_row,
  input  logic [3:0] push_n,
  input  logic [3:0] push_k,
  input  logic       pop,
  output logic       head_valid,
  output logic [8:0] head_row,
  output logic [3:0] head_n,
  output logic [3:0] head_k
);

  localparam int DEPTH = 32;

  logic [16:0] entries [DEPTH];
  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic [5:0]  count;

  // POINTERS
  logic       taken;
  logic [4:0] next_read_pointer;
  logic [5:0] next_count;

  assign taken = pop & head_valid;
  assign next_read_pointer = read_pointer + 5'(taken);
  assign next_count = count + 6'(push) - 6'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= next_read_pointer;
      write_pointer <= write_pointer + 5'(push);
      count <= next_count;
      head_valid <= next_count != 6'd0;
    end
  end

  // STORAGE
  // Every entry has a clock gate of its own, in place of a hold multiplexer
  // on each of its bits.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [16:0] entry;

    inr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 5'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_row, push_n, push_k};
    end

    assign entries[i] = entry;
  end

  // HEAD
  // A drain pushed into an empty queue is eligible in the next cycle.
  always_ff @(posedge clk) begin
    if (push && count == 6'(taken)) begin
      {head_row, head_n, head_k} <= {push_row, push_n, push_k};
    end else begin
      {head_row, head_n, head_k} <= entries[next_read_pointer];
    end
  end

endmodule
