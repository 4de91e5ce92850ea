// Drain command queue of one slot's rows with a registered head.
module inr_drain_queue (
  input  logic       clk,
  input  logic       rst_n,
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
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {push_row, push_n, push_k};
    end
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
