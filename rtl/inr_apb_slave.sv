// APB slave in the pclk domain, carrying each access to the clk domain by a four-phase handshake.
module inr_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the clk domain
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_ack,        // clk domain
  input  logic [31:0] access_rdata,      // clk domain, held while access_ack is 1
  input  logic        access_error       // clk domain, held while access_ack is 1
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  logic   sync_presetn;
  logic   preset_n;
  logic   ack_sync;
  state_t state;

  // RESET AND ACKNOWLEDGE SYNCHRONIZERS
  inr_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn | test_mode),
    .rst_n_out (sync_presetn)
  );

  assign preset_n = sync_presetn | test_mode;

  inr_sync u_ack_sync (
    .clk (pclk),
    .d   (access_ack),
    .q   (ack_sync)
  );

  // HANDSHAKE
  // Reset leaves the slave in RELEASE, so it raises no request until the acknowledge is seen
  // low. The clk side may still be acknowledging an access cut off by presetn, and that stale
  // acknowledge would otherwise complete the next access.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state <= RELEASE;
      access_request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel && apb_penable) begin
            state <= REQUEST;
            access_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= RELEASE;
            access_request <= 1'b0;
            apb_pready <= 1'b1;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  // Held while the request is up, so the clk side samples them only after it sees the request.
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && apb_penable) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_wdata <= apb_pwdata;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (state == REQUEST && ack_sync) begin
      apb_prdata <= access_rdata;
    end
  end

  // PSLVERR is a control output, so it is known from reset on.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      apb_pslverr <= 1'b0;
    end else if (state == REQUEST && ack_sync) begin
      apb_pslverr <= access_error;
    end
  end

endmodule
