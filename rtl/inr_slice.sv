// Accumulation slice: FP32 sums of eight lanes in two SRAM banks, drained as BF16.
module inr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic [127:0] in_data,

  input  logic         cmd_beat_valid,
  input  logic [8:0]   cmd_beat_row,
  input  logic         cmd_beat_enable,
  input  logic         cmd_beat_init,
  input  logic         cmd_drain_valid,
  input  logic [8:0]   cmd_drain_row,
  input  logic [3:0]   cmd_drain_n,
  input  logic [3:0]   cmd_drain_k,

  output logic         in_credit,
  output logic         drain_credit,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_pop
);

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // RESET REGISTERS
  // The partition reset is registered like the other inputs, in one copy per
  // group of state, so that its fan-out starts at a flop and not at the port
  // budget. The slice leaves reset one cycle after its port.
  logic reset_n;          // pipeline, credits and bank arbiter
  logic queue_reset_n;    // input queue
  logic drain_reset_n;    // drain queue and result FIFO

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    queue_reset_n <= rst_n;
    drain_reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic         data_valid;
  logic [127:0] data;
  logic         beat_valid;
  logic [8:0]   beat_row;
  logic         beat_enable;
  logic         beat_init;
  logic         drain_valid;
  logic [8:0]   drain_row;
  logic [3:0]   drain_n;
  logic [3:0]   drain_k;
  logic         pop_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      beat_valid <= 1'b0;
      drain_valid <= 1'b0;
      pop_request <= 1'b0;
    end else begin
      data_valid <= in_valid;
      beat_valid <= cmd_beat_valid;
      drain_valid <= cmd_drain_valid;
      pop_request <= res_pop;
    end
  end

  always_ff @(posedge clk) begin
    data <= in_data;
    beat_row <= cmd_beat_row;
    beat_enable <= cmd_beat_enable;
    beat_init <= cmd_beat_init;
    drain_row <= cmd_drain_row;
    drain_n <= cmd_drain_n;
    drain_k <= cmd_drain_k;
  end

  // INPUT QUEUE
  logic         head_valid;
  logic [8:0]   head_row;
  logic         head_enable;
  logic         head_init;
  logic [3:0]   head_pointer;
  logic         queue_pop;
  logic [3:0]   s1_pointer;
  logic [127:0] issued_data;
  logic [15:0]  entry_active;
  logic [8:0]   entry_row [16];

  inr_slice_input_queue u_input_queue (
    .clk            (clk),
    .rst_n          (queue_reset_n),
    .test_enable    (scan_en),
    .data_push      (data_valid),
    .data_in        (data),
    .command_push   (beat_valid),
    .command_row    (beat_row),
    .command_enable (beat_enable),
    .command_init   (beat_init),
    .pop            (queue_pop),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_enable    (head_enable),
    .head_init      (head_init),
    .head_pointer   (head_pointer),
    .read_pointer   (s1_pointer),
    .read_data      (issued_data),
    .entry_active   (entry_active),
    .entry_row      (entry_row)
  );

  // DRAIN QUEUE
  logic       drain_head_valid;
  logic [8:0] drain_head_row;
  logic [3:0] drain_head_n;
  logic [3:0] drain_head_k;
  logic       drain_issue;

  inr_drain_queue u_drain_queue (
    .clk        (clk),
    .rst_n      (drain_reset_n),
    .test_enable (scan_en),
    .push       (drain_valid),
    .push_row   (drain_row),
    .push_n     (drain_n),
    .push_k     (drain_k),
    .pop        (drain_issue),
    .head_valid (drain_head_valid),
    .head_row   (drain_head_row),
    .head_n     (drain_head_n),
    .head_k     (drain_head_k)
  );

  // PIPELINE ROWS
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic [8:0] s1_row;
  logic [8:0] s2_row;
  logic [8:0] s3_row;
  logic [8:0] s4_row;
  logic [7:0] s5_address;
  logic       s1_init;
  logic       s1_forward;

  // HAZARDS
  // Rows 1 to 3 cycles ahead stall the head beat; a row 4 cycles ahead is
  // forwarded from the write register. A drain waits while any enabled beat
  // of its row is queued (the head beat included) or in S1 to S4. A beat in
  // S5 needs no compare, because its write holds the drain's bank.
  logic        head_stall;
  logic        head_forward;
  logic [15:0] queued_match;
  logic [3:0]  flight_match;
  logic        drain_blocked;

  assign head_stall = (s1_valid && s1_row == head_row)
                    | (s2_valid && s2_row == head_row)
                    | (s3_valid && s3_row == head_row);
  assign head_forward = s4_valid && s4_row == head_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      queued_match[i] = entry_active[i] && entry_row[i] == drain_head_row;
    end
  end

  assign flight_match[0] = s1_valid && s1_row == drain_head_row;
  assign flight_match[1] = s2_valid && s2_row == drain_head_row;
  assign flight_match[2] = s3_valid && s3_row == drain_head_row;
  assign flight_match[3] = s4_valid && s4_row == drain_head_row;
  assign drain_blocked = |queued_match | |flight_match;

  // BANK ARBITRATION
  logic       beat_issue;
  logic       beat_discard;
  logic [1:0] write_due;
  logic [1:0] beat_read;
  logic [1:0] drain_read;
  logic       result_taken;
  logic       drain_ready;
  logic       pipe_busy;

  assign pipe_busy = s1_valid | s2_valid | s3_valid | s4_valid;

  inr_bank_arbiter u_bank_arbiter (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_enable   (head_enable),
    .head_init     (head_init),
    .head_bank     (head_row[0]),
    .head_stall    (head_stall),
    .pipe_busy     (pipe_busy),
    .drain_valid   (drain_head_valid),
    .drain_bank    (drain_head_row[0]),
    .drain_blocked (drain_blocked),
    .s4_valid      (s4_valid),
    .s4_bank       (s4_row[0]),
    .result_pop    (result_taken),
    .drain_ready   (drain_ready),
    .beat_issue    (beat_issue),
    .beat_discard  (beat_discard),
    .drain_issue   (drain_issue),
    .write_due     (write_due),
    .beat_read     (beat_read),
    .drain_read    (drain_read)
  );

  assign queue_pop = beat_issue | beat_discard;

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= beat_issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row <= head_row;
    s1_init <= head_init;
    s1_forward <= head_forward;
    s1_pointer <= head_pointer;
    s2_row <= s1_row;
    s3_row <= s2_row;
    s4_row <= s3_row;
    s5_address <= s4_row[8:1];
  end

  // CLOCK GATES
  logic read_clk;
  logic align_clk;
  logic add_clk;
  logic write_clk;
  logic d1_valid;

  inr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  inr_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  inr_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  inr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // SRAM BANKS
  // Bank b holds the odd or even rows; its low macro has lanes 0 to 3 and
  // its high macro lanes 4 to 7.
  logic [255:0] write_register;
  logic [7:0]   bank_address [2];
  logic [1:0]   bank_enable;
  logic [255:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    assign bank_enable[b] = write_due[b] | beat_read[b] | drain_read[b];
    assign bank_address[b] = write_due[b] ? s5_address
                           : beat_read[b] ? head_row[8:1]
                           : drain_head_row[8:1];
  end

  inr_sram_256x128 u_bank0_low (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write_due[0]),
    .addr  (bank_address[0]),
    .wdata (write_register[127:0]),
    .rdata (bank_data[0][127:0])
  );

  inr_sram_256x128 u_bank0_high (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write_due[0]),
    .addr  (bank_address[0]),
    .wdata (write_register[255:128]),
    .rdata (bank_data[0][255:128])
  );

  inr_sram_256x128 u_bank1_low (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write_due[1]),
    .addr  (bank_address[1]),
    .wdata (write_register[127:0]),
    .rdata (bank_data[1][127:0])
  );

  inr_sram_256x128 u_bank1_high (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write_due[1]),
    .addr  (bank_address[1]),
    .wdata (write_register[255:128]),
    .rdata (bank_data[1][255:128])
  );

  // S1 READ REGISTER
  // An init beat adds to +0.0 and a forwarded beat to the sum in S5.
  logic [255:0] read_register;
  logic [127:0] addend_register;

  always_ff @(posedge read_clk) begin
    if (s1_init) begin
      read_register <= '0;
    end else if (s1_forward) begin
      read_register <= write_register;
    end else begin
      read_register <= bank_data[s1_row[0]];
    end
    addend_register <= issued_data;
  end

  // S2 TO S4 ADDERS
  logic [255:0] lane_result;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_add
    inr_fp32_add u_add (
      .align_clk (align_clk),
      .add_clk   (add_clk),
      .sum       (read_register[32*lane +: 32]),
      .addend    (addend_register[16*lane +: 16]),
      .result    (lane_result[32*lane +: 32])
    );
  end

  // S5 WRITE REGISTER
  always_ff @(posedge write_clk) begin
    write_register <= lane_result;
  end

  // DRAIN CONTROL
  logic       d1_bank;
  logic [3:0] d1_n;
  logic [3:0] d1_k;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    d1_bank <= drain_head_row[0];
    d1_n <= drain_head_n;
    d1_k <= drain_head_k;
  end

  // RESULT FIFO
  // The row goes from the bank multiplexer straight into a FIFO entry, with
  // its n and k, and the scaler behind the FIFO turns it into BF16.
  inr_result_fifo u_result_fifo (
    .clk         (clk),
    .rst_n       (drain_reset_n),
    .test_enable (scan_en),
    .push        (d1_valid),
    .push_sums   (bank_data[d1_bank]),
    .push_n      (d1_n),
    .push_k      (d1_k),
    .pop         (pop_request),
    .head_valid  (res_valid),
    .head_data   (res_data)
  );

  assign result_taken = pop_request & res_valid;

  // CREDITS
  inr_credit_pacer u_credit_pacer (
    .clk           (clk),
    .rst_n         (reset_n),
    .departure     (queue_pop),
    .beat_issue    (beat_issue),
    .drain_pending (drain_head_valid),
    .drain_ready   (drain_ready),
    .drain_issue   (drain_issue),
    .in_credit     (in_credit)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_credit <= 1'b0;
    end else begin
      drain_credit <= drain_issue;
    end
  end

endmodule
