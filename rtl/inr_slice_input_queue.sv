// Input queue pairing each beat's data with its command, in arrival order.
module inr_slice_input_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // data and command pushes
  input  logic         data_push,
  input  logic [127:0] data_in,
  input  logic         command_push,
  input  logic [8:0]   command_row,
  input  logic         command_enable,
  input  logic         command_init,

  // head
  input  logic         pop,
  output logic         head_valid,
  output logic [8:0]   head_row,
  output logic         head_enable,
  output logic         head_init,
  output logic [3:0]   head_pointer,

  // data of an issued beat, one cycle after its pop
  input  logic [3:0]   read_pointer,
  output logic [127:0] read_data,

  // every waiting enabled beat, for the drain hazard
  output logic [15:0]  entry_active,
  output logic [8:0]   entry_row [16]
);

  localparam int DEPTH = 16;

  logic [127:0] data_entries [DEPTH];
  logic [10:0]  command_entries [DEPTH];
  logic [15:0]  entry_valid;
  logic [3:0]   head_index;
  logic [3:0]   data_write_pointer;
  logic [3:0]   command_write_pointer;
  logic [4:0]   command_count;

  // POINTERS
  logic       taken;
  logic [3:0] next_head_index;
  logic [4:0] next_command_count;

  assign taken = pop & head_valid;
  assign next_head_index = head_index + 4'(taken);
  assign next_command_count = command_count + 5'(command_push) - 5'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      data_write_pointer <= '0;
      command_write_pointer <= '0;
      command_count <= '0;
      head_valid <= 1'b0;
    end else begin
      head_index <= next_head_index;
      data_write_pointer <= data_write_pointer + 4'(data_push);
      command_write_pointer <= command_write_pointer + 4'(command_push);
      command_count <= next_command_count;
      head_valid <= next_command_count != 5'd0;
    end
  end

  assign head_pointer = head_index;

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (command_push && command_write_pointer == 4'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (taken && head_index == 4'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // STORAGE
  // Every data entry has a clock gate of its own, in place of a hold
  // multiplexer on each of its 128 bits.
  for (genvar i = 0; i < DEPTH; i++) begin : g_data_entry
    logic         entry_clk;
    logic [127:0] entry;

    inr_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_push && data_write_pointer == 4'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= data_in;
    end

    assign data_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (command_push) begin
      command_entries[command_write_pointer] <= {command_row, command_enable, command_init};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_active[i] = entry_valid[i] & command_entries[i][1];
      entry_row[i] = command_entries[i][10:2];
    end
  end

  // HEAD COMMAND
  always_ff @(posedge clk) begin
    if (command_push && command_count == 5'(taken)) begin
      {head_row, head_enable, head_init} <= {command_row, command_enable, command_init};
    end else begin
      {head_row, head_enable, head_init} <= command_entries[next_head_index];
    end
  end

  // ISSUED DATA
  // An entry's data is read in the cycle after its pop. Its credit reaches
  // the top only in that cycle, so no new beat can overwrite it before then.
  assign read_data = data_entries[read_pointer];

endmodule
