// North-strip row register, two-beat merge and egress port register.
module inr_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Result FIFO heads
  input  logic         res_valid,          // slice 0
  input  logic [511:0] res_data,           // slice i in bits 128i+127 to 128i
  output logic         res_pop,

  // Record of the slot being drained
  input  logic [15:0]  egress_tag,
  input  logic [3:0]   egress_slot,
  input  logic [3:0]   egress_cells,
  output logic         slot_rows_taken,
  output logic         slot_sent,

  // AXI4-Stream egress
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         pop_delay_1;
  logic         pop_delay_2;
  logic         pop_next;
  logic [4:0]   row_count;
  logic         row_count_last;
  logic [2:0]   cells_m1;

  logic         row_valid;
  logic         row_half;
  logic [511:0] row_data;
  logic [15:0]  row_tag;
  logic [3:0]   row_slot;
  logic [2:0]   row_cell;
  logic [1:0]   row_beat;
  logic         row_last;

  logic         row_clk;
  logic         output_clk;
  logic         output_load;
  logic         beat_take;
  logic [25:0]  egress_user;
  logic [25:0]  egress_user_q;

  // RESULT POP
  // The four FIFOs pop together. res_valid is sampled again only three cycles after a pop,
  // when the slices' heads have settled, and only while the row register is empty.
  assign pop_next = res_valid & ~row_valid & ~res_pop & ~pop_delay_1 & ~pop_delay_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pop <= 1'b0;
      pop_delay_1 <= 1'b0;
      pop_delay_2 <= 1'b0;
    end else begin
      res_pop <= pop_next;
      pop_delay_1 <= res_pop;
      pop_delay_2 <= pop_delay_1;
    end
  end

  // ROW COUNT
  // A slot drains 4C rows in order of cell and beat.
  assign cells_m1 = 3'(egress_cells - 4'd1);
  assign row_count_last = (row_count[4:2] == cells_m1) & (row_count[1:0] == 2'd3);
  assign slot_rows_taken = res_pop & row_count_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (res_pop) begin
      row_count <= row_count_last ? 5'd0 : row_count + 5'd1;
    end
  end

  // ROW REGISTER
  // The heads are captured in the cycle of the pop, before any slice can move its head.
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign beat_take = output_load & row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_half <= 1'b0;
    end else if (res_pop) begin
      row_valid <= 1'b1;
      row_half <= 1'b0;
    end else if (beat_take) begin
      row_valid <= ~row_half;
      row_half <= ~row_half;
    end
  end

  // The row and the egress port register are clock gated, which keeps m_axis_tready off the
  // enables of 283 flops; it reaches only the gate and the control bits.
  inr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (res_pop),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= res_data;
    row_tag <= egress_tag;
    row_slot <= egress_slot;
    row_cell <= row_count[4:2];
    row_beat <= row_count[1:0];
    row_last <= row_count_last;
  end

  // EGRESS PORT REGISTER
  assign egress_user = {row_slot, row_half, row_beat, row_cell, row_tag};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= row_valid;
    end
  end

  inr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= row_half ? row_data[511:256] : row_data[255:0];
    egress_user_q <= egress_user;
  end

  // TLAST is a control output, so it is known from reset on, like TVALID.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (beat_take) begin
      m_axis_tlast <= row_half & row_last;
    end
  end

  assign m_axis_tuser = {6'd0, egress_user_q};
  assign slot_sent = m_axis_tvalid & m_axis_tready & m_axis_tlast;

endmodule
