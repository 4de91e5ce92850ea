// Drain stream from the slot controller's sequencer to a slice's ports.
module drain_stream_check (
  input logic        clk,
  input logic        rst_n,
  input logic        close_valid,
  input logic [3:0]  close_slot,
  input logic [15:0] read_tag,
  input logic [7:0]  read_mask,
  input logic [2:0]  read_cells_m1,
  input logic [63:0] read_bitmap,
  input logic [31:0] read_row_written,
  input logic        read_timeout,
  input logic        read_frame_error,
  input logic        drain_credit,
  input logic [2:0]  cfg_min_k
);

  // RESET
  logic core_rst_n;
  logic ctrl_reset_n;     // the slot controller's own reset register

  inr_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .core_rst_n (core_rst_n),
    .port_rst_n ()
  );

  always_ff @(posedge clk) begin
    ctrl_reset_n <= core_rst_n;
  end

  // SEQUENCER
  // The slot table's outputs and the credits are free, so every slot
  // contents and credit pattern is covered.
  logic       ctrl_drain_valid;
  logic [8:0] ctrl_drain_row;
  logic [3:0] ctrl_drain_n;
  logic [3:0] ctrl_drain_cell_k;
  logic [3:0] ctrl_drain_slot_k;
  logic       sent_valid;

  inr_drain_seq u_drain (
    .clk              (clk),
    .rst_n            (ctrl_reset_n),
    .close_valid      (close_valid),
    .close_slot       (close_slot),
    .read_slot        (),
    .read_tag         (read_tag),
    .read_mask        (read_mask),
    .read_cells_m1    (read_cells_m1),
    .read_bitmap      (read_bitmap),
    .read_row_written (read_row_written),
    .read_timeout     (read_timeout),
    .read_frame_error (read_frame_error),
    .drain_credit     (drain_credit),
    .cmd_drain_valid  (ctrl_drain_valid),
    .cmd_drain_row    (ctrl_drain_row),
    .cmd_drain_n      (ctrl_drain_n),
    .cmd_drain_cell_k (ctrl_drain_cell_k),
    .cmd_drain_slot_k (ctrl_drain_slot_k),
    .rec_valid        (),
    .rec_data         ()
  );

  // The negative case loses row 5 of every slot on the way.
`ifdef DROP_ROW
  assign sent_valid = ctrl_drain_valid && ctrl_drain_row[4:0] != 5'd5;
`else
  assign sent_valid = ctrl_drain_valid;
`endif

  // COMMAND REGISTER
  // The min_contributors revision's register has one more drain stage and
  // takes MIN_K, which is left free.
  logic       cmd_drain_valid;
  logic [8:0] cmd_drain_row;

  inr_cmd_pipe u_cmd_pipe (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ctrl_beat_valid   (1'b0),
    .ctrl_beat_row     (9'd0),
    .ctrl_beat_enable  (1'b0),
    .ctrl_beat_init    (1'b0),
    .ctrl_drain_valid  (sent_valid),
    .ctrl_drain_row    (ctrl_drain_row),
    .ctrl_drain_n      (ctrl_drain_n),
    .ctrl_drain_cell_k (ctrl_drain_cell_k),
    .ctrl_drain_slot_k (ctrl_drain_slot_k),
`ifdef MIN_CONTRIBUTORS
    .cfg_min_k         (cfg_min_k),
    .drain_first       (),
    .drain_below_min   (),
`endif
    .cmd_beat_valid    (),
    .cmd_beat_row      (),
    .cmd_beat_enable   (),
    .cmd_beat_init     (),
    .cmd_drain_valid   (cmd_drain_valid),
    .cmd_drain_row     (cmd_drain_row),
    .cmd_drain_n       (),
    .cmd_drain_k       (),
    .cmd_drain_slot_k  ()
  );

  // SLICE PORTS
  // The reset pipeline starts from free contents and can pulse the slices'
  // rst_n low for a single edge, which no reset of the top makes, so the
  // check is armed by two low edges in a row. A slice takes a drain command
  // when its rst_n was high at that edge and at the one before.
  logic [1:0] low_edges = 2'd0;
  logic       armed;
  logic       core_rst_n_q;
  logic [1:0] expected_row;

  assign armed = low_edges == 2'd2;

  always_ff @(posedge clk) begin
    core_rst_n_q <= core_rst_n;
    if (!core_rst_n) begin
      expected_row <= 2'd0;
      if (!armed) begin
        low_edges <= low_edges + 2'd1;
      end
    end else begin
      if (!armed) begin
        low_edges <= 2'd0;
      end
      if (core_rst_n_q && cmd_drain_valid) begin
        expected_row <= expected_row + 2'd1;
      end
    end
  end

  always_comb begin
    if (armed && core_rst_n && core_rst_n_q && cmd_drain_valid) begin
      in_order: assert (cmd_drain_row[1:0] == expected_row);
    end
  end

endmodule
