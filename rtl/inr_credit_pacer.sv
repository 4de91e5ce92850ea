// Ingress credit return, paced so that waiting drains find idle bank cycles.
module inr_credit_pacer (
  input  logic clk,
  input  logic rst_n,

  input  logic departure,        // an input queue entry leaves
  input  logic beat_issue,
  input  logic drain_pending,    // the drain queue is not empty
  input  logic drain_ready,      // the head drain could issue in an idle bank cycle
  input  logic drain_issue,

  output logic in_credit
);

  // DRAIN LAG
  // Eight peers need one drain for every eight beats. The lag counts beats
  // issued while the head drain is ready and waits, less six for each drain
  // that issues, so that paced drains run ahead of the ingress and work off
  // what built up before pacing began. A drain that waits for result room
  // waits for egress, which no idle bank cycle would help, so those beats are
  // not counted. Every eighth issued beat takes one off the lag instead of
  // counting: a drain that keeps up rides one init beat in eight and waits
  // through at most seven, so its lag cannot grow, while drains that miss
  // init beats still gain six in eight. Pacing starts at 240, close to a slot
  // of eight peers.
  localparam logic [7:0] LAG_LIMIT = 8'd240;

  logic [7:0] drain_lag;
  logic [2:0] beat_count;
  logic       eighth_beat;
  logic       pace;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (beat_issue) begin
      beat_count <= beat_count + 3'd1;
    end
  end

  assign eighth_beat = beat_issue & beat_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || !drain_pending) begin
      drain_lag <= 8'd0;
    end else if (drain_issue) begin
      drain_lag <= drain_lag > 8'd6 ? drain_lag - 8'd6 : 8'd0;
    end else if (eighth_beat) begin
      drain_lag <= drain_lag != 8'd0 ? drain_lag - 8'd1 : 8'd0;
    end else if (drain_ready && beat_issue && drain_lag != 8'd255) begin
      drain_lag <= drain_lag + 8'd1;
    end
  end

  assign pace = drain_ready & drain_lag >= LAG_LIMIT;

  // CREDIT DEBT
  // While the drains lag, credits of leaving entries are held back. Once the
  // spare entries of the credit loop (six in a steady stream) are used up,
  // each further credit held is one cycle without a beat at the port, which
  // reaches the bank arbiter as an idle bank cycle for a drain. Held credits
  // return in cycles without a departure.
  logic [3:0] credit_debt;
  logic       withhold;
  logic       repay;

  assign withhold = departure & pace & credit_debt != 4'd8;
  assign repay = ~departure & ~pace & credit_debt != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_debt <= 4'd0;
      in_credit <= 1'b0;
    end else begin
      credit_debt <= credit_debt + 4'(withhold) - 4'(repay);
      in_credit <= departure & ~withhold | repay;
    end
  end

endmodule
