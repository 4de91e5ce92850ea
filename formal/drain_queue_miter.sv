// Miter of the drain queue against one of its mutants, fed the slice's drain stream.
module drain_queue_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic [8:0] push_row,
  input logic [3:0] push_n,
  input logic [3:0] push_k,
  input logic       pop
);

  logic        valid_ref;
  logic        valid_mut;
  logic [16:0] head_ref;
  logic [16:0] head_mut;

  // Scan is off in function, so the clock gates' test pins are held at 0.
  inr_drain_queue u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .push        (push),
    .push_row    (push_row),
    .push_n      (push_n),
    .push_k      (push_k),
    .pop         (pop),
    .head_valid  (valid_ref),
    .head_row    (head_ref[16:8]),
    .head_n      (head_ref[7:4]),
    .head_k      (head_ref[3:0])
  );

  inr_drain_queue_mut u_mut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .push        (push),
    .push_row    (push_row),
    .push_n      (push_n),
    .push_k      (push_k),
    .pop         (pop),
    .head_valid  (valid_mut),
    .head_row    (head_mut[16:8]),
    .head_n      (head_mut[7:4]),
    .head_k      (head_mut[3:0])
  );

  // DRAIN STREAM
  // Both copies start from free contents, and the checks begin at the first
  // reset edge. Pushes count from the last reset, as the queue's write
  // pointer does. Pushes during reset are left free.
  logic       armed = 1'b0;
  logic [1:0] pushes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      pushes <= 2'd0;
    end else if (push) begin
      pushes <= pushes + 2'd1;
    end
  end

`ifndef FREE_STREAM
  always_comb begin
    if (armed && rst_n && push) begin
      stream: assume (push_row[1:0] == pushes);
    end
  end
`endif

  // OUTPUTS
  // The slice reads the head's fields only while it is valid.
  always_comb begin
    if (armed) begin
      equal: assert (valid_ref == valid_mut && (!valid_ref || head_ref == head_mut));
    end
  end

  // LEMMAS
  // The induction step starts from any state that meets every assertion, so
  // these rule out the states that no reset leads to: copies out of step,
  // live entries that differ, and a live entry 1 with row bit 1 set.
  logic [31:0] live;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      live[i] = {1'b0, 5'(i) - u_ref.read_pointer} < u_ref.count;
    end
  end

  always_comb begin
    if (armed) begin
      control: assert (u_ref.read_pointer == u_mut.read_pointer
                       && u_ref.write_pointer == u_mut.write_pointer
                       && u_ref.count == u_mut.count
                       && u_ref.head_valid == u_mut.head_valid);
      pointers: assert (5'(u_ref.write_pointer - u_ref.read_pointer) == u_ref.count[4:0]);
      valid_count: assert (u_ref.head_valid == (u_ref.count != 6'd0));
      push_count: assert (pushes == u_ref.write_pointer[1:0]);
`ifndef FREE_STREAM
      entry_1_row: assert (!live[1] || u_ref.g_entry[1].entry[9] == 1'b0);
`endif
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_live
    always_comb begin
      if (armed && live[i]) begin
        entry: assert (u_ref.g_entry[i].entry == u_mut.g_entry[i].entry);
      end
    end
  end

endmodule
