// Ingress port register, slice credit count and s_axis_tready.
module inr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // AXI4-Stream ingress
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Credit return from slice 0
  input  logic         in_credit,

  // Accepted beat
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_last,
  output logic [15:0]  beat_tag,
  output logic [2:0]   beat_peer,
  output logic [2:0]   beat_cell
);

  localparam logic [4:0] QUEUE_ENTRIES = 5'd16;

  logic       credit_q;
  logic [4:0] credit_count;
  logic [4:0] credit_count_next;
  logic       accept;

  // PORT REGISTER
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_tag <= s_axis_tuser[15:0];
    beat_peer <= s_axis_tuser[18:16];
    beat_cell <= s_axis_tuser[21:19];
  end

  // CREDIT COUNT
  // The credit pulse is registered once before the count because it comes from a slice pin
  // at half the period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= in_credit;
    end
  end

  always_comb begin
    credit_count_next = credit_count;
    if (accept && !credit_q) begin
      credit_count_next = credit_count - 5'd1;
    end else if (credit_q && !accept) begin
      credit_count_next = credit_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= QUEUE_ENTRIES;
    end else begin
      credit_count <= credit_count_next;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= credit_count_next != 5'd0;
    end
  end

endmodule
