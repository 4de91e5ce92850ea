// Result FIFO of drained rows with a registered head.
module inr_result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data
);

  localparam int DEPTH = 8;

  logic [127:0] entries [DEPTH];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [3:0]   count;

  // POINTERS
  logic       taken;
  logic [2:0] next_read_pointer;
  logic [3:0] next_count;

  assign taken = pop & head_valid;
  assign next_read_pointer = read_pointer + 3'(taken);
  assign next_count = count + 4'(push) - 4'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= next_read_pointer;
      write_pointer <= write_pointer + 3'(push);
      count <= next_count;
      head_valid <= next_count != 4'd0;
    end
  end

  // STORAGE
  // Every entry has a clock gate of its own, in place of a hold multiplexer
  // on each of its 128 bits.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry;

    inr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // HEAD
  // A row pushed into an empty FIFO goes straight to the head register.
  always_ff @(posedge clk) begin
    if (push && count == 4'(taken)) begin
      head_data <= push_data;
    end else begin
      head_data <= entries[next_read_pointer];
    end
  end

endmodule
