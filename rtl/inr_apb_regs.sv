// Register file and counters in the clk domain, behind the APB handshake.
module inr_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Crossing from the pclk domain
  input  logic        access_request,    // pclk domain
  input  logic        access_write,      // pclk domain, held while access_request is 1
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Slot controller status and configuration
  input  logic        stat_drop,
  input  logic        stat_frame,
  input  logic [4:0]  stat_slots,
  output logic [15:0] cfg_tick_div
);

  localparam logic [31:0] ID_VALUE = 32'h4252_0001;
  localparam logic [15:0] TICK_DIV_RESET = 16'd899;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_TICK_DIV = 10'h001;
  localparam logic [9:0] ADDRESS_MIN_K = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_DROP_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_FRAME_COUNT = 10'h005;

  logic        request_sync;
  logic        busy;
  logic        execute;
  logic        write_q;
  logic [9:0]  word_q;                  // byte address bits 11:2
  logic [15:0] wdata_q;
  logic        write_strobe;
  logic [31:0] read_value;
  logic        unmapped;

  logic        drop_q;
  logic        frame_q;
  logic [4:0]  slots_q;
  logic        framing_error;
  logic [31:0] drop_count;
  logic [31:0] frame_count;

  // REQUEST SYNCHRONIZER
  inr_sync u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // The access is captured in the cycle after the synchronized request is seen, executed in
  // the next, and acknowledged with its read data held until the request falls.
  assign execute = busy & ~access_ack;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      busy <= 1'b0;
      access_ack <= 1'b0;
    end else if (!busy) begin
      busy <= request_sync;
    end else if (execute) begin
      access_ack <= 1'b1;
    end else if (!request_sync) begin
      busy <= 1'b0;
      access_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && request_sync) begin
      write_q <= access_write;
      word_q <= access_address[11:2];
      wdata_q <= access_wdata[15:0];
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    unmapped = 1'b0;
    case (word_q)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_TICK_DIV:    read_value = {16'd0, cfg_tick_div};
      ADDRESS_MIN_K:       read_value = '0;
      ADDRESS_STATUS:      read_value = {19'd0, slots_q, 7'd0, framing_error};
      ADDRESS_DROP_COUNT:  read_value = drop_count;
      ADDRESS_FRAME_COUNT: read_value = frame_count;
      default:             unmapped = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      access_rdata <= unmapped ? 32'd0 : read_value;
      access_error <= unmapped;
    end
  end

  // WRITE
  assign write_strobe = execute & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tick_div <= TICK_DIV_RESET;
    end else if (write_strobe && word_q == ADDRESS_TICK_DIV) begin
      cfg_tick_div <= wdata_q[15:0];
    end
  end

  // STATUS INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      frame_q <= 1'b0;
      slots_q <= '0;
    end else begin
      drop_q <= stat_drop;
      frame_q <= stat_frame;
      slots_q <= stat_slots;
    end
  end

  // A framing error in the cycle of the clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (frame_q) begin
      framing_error <= 1'b1;
    end else if (write_strobe && word_q == ADDRESS_STATUS && wdata_q[0]) begin
      framing_error <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write_strobe && word_q == ADDRESS_DROP_COUNT) begin
      drop_count <= '0;
    end else if (drop_q && drop_count != '1) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (write_strobe && word_q == ADDRESS_FRAME_COUNT) begin
      frame_count <= '0;
    end else if (frame_q && frame_count != '1) begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
