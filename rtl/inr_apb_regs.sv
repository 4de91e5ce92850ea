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

  // Register index, byte address bits 11:2
  localparam int ID = 0;
  localparam int TICK_DIV = 1;
  localparam int STATUS = 3;
  localparam int DROP_COUNT = 4;
  localparam int FRAME_COUNT = 5;
  localparam int REGISTERS = 6;

  logic                 request_sync;
  logic                 busy;
  logic                 decoded;
  logic                 execute;
  logic                 write_q;
  logic [9:0]           word_q;         // byte address bits 11:2
  logic [15:0]          wdata_q;
  logic [REGISTERS-1:0] select;
  logic [REGISTERS-1:0] write_select;
  logic [31:0]          read_value;

  logic        drop_q;
  logic        frame_q;
  logic [4:0]  slots_q;
  logic        framing_error;
  logic [31:0] drop_count;
  logic        drop_full;
  logic [31:0] frame_count;
  logic        frame_full;

  // REQUEST SYNCHRONIZER
  inr_sync u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // The access is captured in the cycle after the synchronized request is seen, decoded in the
  // next, then executed and acknowledged with its read data held until the request falls.
  assign execute = decoded & ~access_ack;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      busy <= 1'b0;
      decoded <= 1'b0;
      access_ack <= 1'b0;
    end else if (!busy) begin
      busy <= request_sync;
    end else if (!decoded) begin
      decoded <= 1'b1;
    end else if (!access_ack) begin
      access_ack <= 1'b1;
    end else if (!request_sync) begin
      busy <= 1'b0;
      decoded <= 1'b0;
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

  // DECODE
  always_ff @(posedge clk) begin
    if (busy && !decoded) begin
      for (int i = 0; i < REGISTERS; i++) begin
        select[i] <= word_q == 10'(i);
      end
    end
  end

  assign write_select = {REGISTERS{execute & write_q}} & select;

  // READ
  // MIN_K (index 2) is mapped and reads 0.
  always_comb begin
    read_value = '0;
    if (select[ID]) begin
      read_value = ID_VALUE;
    end
    if (select[TICK_DIV]) begin
      read_value = {16'd0, cfg_tick_div};
    end
    if (select[STATUS]) begin
      read_value = {19'd0, slots_q, 7'd0, framing_error};
    end
    if (select[DROP_COUNT]) begin
      read_value = drop_count;
    end
    if (select[FRAME_COUNT]) begin
      read_value = frame_count;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      access_rdata <= read_value;
      access_error <= ~|select;
    end
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tick_div <= TICK_DIV_RESET;
    end else if (write_select[TICK_DIV]) begin
      cfg_tick_div <= wdata_q;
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
    end else if (write_select[STATUS] && wdata_q[0]) begin
      framing_error <= 1'b0;
    end
  end

  // COUNTERS
  // Saturation is flagged a cycle ahead, from the count one below the top, so the increment
  // enable comes straight from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_full <= 1'b0;
    end else if (write_select[DROP_COUNT]) begin
      drop_count <= '0;
      drop_full <= 1'b0;
    end else if (drop_q && !drop_full) begin
      drop_count <= drop_count + 32'd1;
      drop_full <= drop_count == 32'hFFFF_FFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_full <= 1'b0;
    end else if (write_select[FRAME_COUNT]) begin
      frame_count <= '0;
      frame_full <= 1'b0;
    end else if (frame_q && !frame_full) begin
      frame_count <= frame_count + 32'd1;
      frame_full <= frame_count == 32'hFFFF_FFFE;
    end
  end

endmodule
