// Bodrum-INR top level: ingress, command fan-out, egress, events and registers around five partitions.
module bodrum_inr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // INGRESS
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // SLOT REQUESTS
  input  logic [63:0]  req_data,
  input  logic         req_valid,
  output logic         req_ready,

  // EGRESS
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // COMPLETION EVENTS
  output logic [63:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int SLICES = 4;

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  inr_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // INGRESS PORT AND CREDITS
  logic [SLICES-1:0] slice_in_credit;
  logic [SLICES-1:0] slice_drain_credit;
  logic [SLICES-1:0] slice_res_valid;
  logic              beat_valid;
  logic [511:0]      beat_data;
  logic              beat_last;
  logic [15:0]       beat_tag;
  logic [2:0]        beat_peer;
  logic [2:0]        beat_cell;

  inr_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .in_credit     (slice_in_credit[0]),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_tag      (beat_tag),
    .beat_peer     (beat_peer),
    .beat_cell     (beat_cell)
  );

  // REQUEST QUEUE
  logic        open_valid;
  logic [15:0] open_tag;
  logic [7:0]  open_mask;
  logic [2:0]  open_cells_m1;
  logic [15:0] open_deadline;
  logic        open_ready;
  logic        free_valid;
  logic [3:0]  free_slot;

  inr_req_queue u_req_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .req_data      (req_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .open_valid    (open_valid),
    .open_tag      (open_tag),
    .open_mask     (open_mask),
    .open_cells_m1 (open_cells_m1),
    .open_deadline (open_deadline),
    .open_ready    (open_ready),
    .free_valid    (free_valid)
  );

  // DRAIN CREDIT REGISTER
  logic drain_credit_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_credit_q <= 1'b0;
    end else begin
      drain_credit_q <= slice_drain_credit[0];
    end
  end

  // SLOT CONTROLLER
  logic        ctrl_beat_valid;
  logic [8:0]  ctrl_beat_row;
  logic        ctrl_beat_enable;
  logic        ctrl_beat_init;
  logic        ctrl_drain_valid;
  logic [8:0]  ctrl_drain_row;
  logic [3:0]  ctrl_drain_n;
  logic [3:0]  ctrl_drain_cell_k;
  logic [3:0]  ctrl_drain_slot_k;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        stat_drop;
  logic        stat_frame;
  logic [4:0]  stat_slots;
  logic [15:0] cfg_tick_div;

  inr_slot_ctrl u_slot_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[35:32]),
    .scan_out         (scan_out[35:32]),
    .desc_valid       (beat_valid),
    .desc_last        (beat_last),
    .desc_tag         (beat_tag),
    .desc_peer        (beat_peer),
    .desc_cell        (beat_cell),
    .open_valid       (open_valid),
    .open_tag         (open_tag),
    .open_mask        (open_mask),
    .open_cells_m1    (open_cells_m1),
    .open_deadline    (open_deadline),
    .open_ready       (open_ready),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .cfg_tick_div     (cfg_tick_div),
    .cmd_beat_valid   (ctrl_beat_valid),
    .cmd_beat_row     (ctrl_beat_row),
    .cmd_beat_enable  (ctrl_beat_enable),
    .cmd_beat_init    (ctrl_beat_init),
    .cmd_drain_valid  (ctrl_drain_valid),
    .cmd_drain_row    (ctrl_drain_row),
    .cmd_drain_n      (ctrl_drain_n),
    .cmd_drain_cell_k (ctrl_drain_cell_k),
    .cmd_drain_slot_k (ctrl_drain_slot_k),
    .drain_credit     (drain_credit_q),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .stat_drop        (stat_drop),
    .stat_frame       (stat_frame),
    .stat_slots       (stat_slots)
  );

  // COMMAND REGISTER
  logic       cmd_beat_valid;
  logic [8:0] cmd_beat_row;
  logic       cmd_beat_enable;
  logic       cmd_beat_init;
  logic       cmd_drain_valid;
  logic [8:0] cmd_drain_row;
  logic [3:0] cmd_drain_n;
  logic [3:0] cmd_drain_k;
  logic [3:0] cmd_drain_slot_k;

  inr_cmd_pipe u_cmd_pipe (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ctrl_beat_valid   (ctrl_beat_valid),
    .ctrl_beat_row     (ctrl_beat_row),
    .ctrl_beat_enable  (ctrl_beat_enable),
    .ctrl_beat_init    (ctrl_beat_init),
    .ctrl_drain_valid  (ctrl_drain_valid),
    .ctrl_drain_row    (ctrl_drain_row),
    .ctrl_drain_n      (ctrl_drain_n),
    .ctrl_drain_cell_k (ctrl_drain_cell_k),
    .ctrl_drain_slot_k (ctrl_drain_slot_k),
    .cmd_beat_valid    (cmd_beat_valid),
    .cmd_beat_row      (cmd_beat_row),
    .cmd_beat_enable   (cmd_beat_enable),
    .cmd_beat_init     (cmd_beat_init),
    .cmd_drain_valid   (cmd_drain_valid),
    .cmd_drain_row     (cmd_drain_row),
    .cmd_drain_n       (cmd_drain_n),
    .cmd_drain_k       (cmd_drain_k),
    .cmd_drain_slot_k  (cmd_drain_slot_k)
  );

  // SLICES
  logic         res_pop;
  logic [511:0] res_data;

  inr_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .in_valid        (beat_valid),
    .in_data         (beat_data[127:0]),
    .cmd_beat_valid  (cmd_beat_valid),
    .cmd_beat_row    (cmd_beat_row),
    .cmd_beat_enable (cmd_beat_enable),
    .cmd_beat_init   (cmd_beat_init),
    .cmd_drain_valid (cmd_drain_valid),
    .cmd_drain_row   (cmd_drain_row),
    .cmd_drain_n     (cmd_drain_n),
    .cmd_drain_k     (cmd_drain_k),
    .in_credit       (slice_in_credit[0]),
    .drain_credit    (slice_drain_credit[0]),
    .res_valid       (slice_res_valid[0]),
    .res_data        (res_data[127:0]),
    .res_pop         (res_pop)
  );

  inr_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .in_valid        (beat_valid),
    .in_data         (beat_data[255:128]),
    .cmd_beat_valid  (cmd_beat_valid),
    .cmd_beat_row    (cmd_beat_row),
    .cmd_beat_enable (cmd_beat_enable),
    .cmd_beat_init   (cmd_beat_init),
    .cmd_drain_valid (cmd_drain_valid),
    .cmd_drain_row   (cmd_drain_row),
    .cmd_drain_n     (cmd_drain_n),
    .cmd_drain_k     (cmd_drain_k),
    .in_credit       (slice_in_credit[1]),
    .drain_credit    (slice_drain_credit[1]),
    .res_valid       (slice_res_valid[1]),
    .res_data        (res_data[255:128]),
    .res_pop         (res_pop)
  );

  inr_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .in_valid        (beat_valid),
    .in_data         (beat_data[383:256]),
    .cmd_beat_valid  (cmd_beat_valid),
    .cmd_beat_row    (cmd_beat_row),
    .cmd_beat_enable (cmd_beat_enable),
    .cmd_beat_init   (cmd_beat_init),
    .cmd_drain_valid (cmd_drain_valid),
    .cmd_drain_row   (cmd_drain_row),
    .cmd_drain_n     (cmd_drain_n),
    .cmd_drain_k     (cmd_drain_k),
    .in_credit       (slice_in_credit[2]),
    .drain_credit    (slice_drain_credit[2]),
    .res_valid       (slice_res_valid[2]),
    .res_data        (res_data[383:256]),
    .res_pop         (res_pop)
  );

  inr_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .in_valid        (beat_valid),
    .in_data         (beat_data[511:384]),
    .cmd_beat_valid  (cmd_beat_valid),
    .cmd_beat_row    (cmd_beat_row),
    .cmd_beat_enable (cmd_beat_enable),
    .cmd_beat_init   (cmd_beat_init),
    .cmd_drain_valid (cmd_drain_valid),
    .cmd_drain_row   (cmd_drain_row),
    .cmd_drain_n     (cmd_drain_n),
    .cmd_drain_k     (cmd_drain_k),
    .in_credit       (slice_in_credit[3]),
    .drain_credit    (slice_drain_credit[3]),
    .res_valid       (slice_res_valid[3]),
    .res_data        (res_data[511:384]),
    .res_pop         (res_pop)
  );

  // LOCKSTEP CHECK
  // Only slice 0 returns credits and result valid, so the other three must match it every cycle.
  // The check waits until rst_n has been low for seven edges, which clears the synchronizer, the
  // three pipeline stages and the partitions' own reset register. From a random start the slices
  // differ until then, and the reset pipeline itself may start inactive. Only the check reads
  // this count, so synthesis removes it.
  logic [2:0] reset_edges = 3'd0;
  logic       lockstep_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  assign lockstep_armed = (reset_edges == 3'd7);

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !lockstep_armed)
    slice_in_credit == {SLICES{slice_in_credit[0]}});
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !lockstep_armed)
    slice_drain_credit == {SLICES{slice_drain_credit[0]}});
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !lockstep_armed)
    slice_res_valid == {SLICES{slice_res_valid[0]}});

  // EGRESS
  logic [15:0] egress_tag;
  logic [3:0]  egress_slot;
  logic [3:0]  egress_cells;
  logic        slot_rows_taken;
  logic        slot_sent;

  inr_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .res_valid       (slice_res_valid[0]),
    .res_data        (res_data),
    .res_pop         (res_pop),
    .egress_tag      (egress_tag),
    .egress_slot     (egress_slot),
    .egress_cells    (egress_cells),
    .slot_rows_taken (slot_rows_taken),
    .slot_sent       (slot_sent),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  // EVENT QUEUE
  inr_event_queue u_event_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .egress_tag      (egress_tag),
    .egress_slot     (egress_slot),
    .egress_cells    (egress_cells),
    .slot_rows_taken (slot_rows_taken),
    .slot_sent       (slot_sent),
    .evt_data        (evt_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .free_valid      (free_valid),
    .free_slot       (free_slot)
  );

  // APB
  logic        access_request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  inr_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  inr_apb_regs u_apb_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .stat_drop      (stat_drop),
    .stat_frame     (stat_frame),
    .stat_slots     (stat_slots),
    .cfg_tick_div   (cfg_tick_div)
  );

  // TOP-LEVEL SCAN CHAINS
  // Chains 36 to 39 are stitched through the top's flops in layout.
  assign scan_out[39:36] = 4'd0;

endmodule
