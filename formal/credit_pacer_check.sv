// Credit pacer, or one of its mutants, against a model of the ingress pacing rules.
module credit_pacer_check (
  input logic clk,
  input logic rst_n,
  input logic departure,
  input logic beat_issue,
  input logic drain_backlog,
  input logic drain_ready,
  input logic drain_issue
);

  // PACER
  logic in_credit;

`ifdef MUTANT
  inr_credit_pacer_mut u_pacer (
`else
  inr_credit_pacer u_pacer (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .departure     (departure),
    .beat_issue    (beat_issue),
    .drain_backlog (drain_backlog),
    .drain_ready   (drain_ready),
    .drain_issue   (drain_issue),
    .in_credit     (in_credit)
  );

  // MODEL
  // A beat counts only while the head drain is ready and does not issue.
  // The lag is worked out in integers and then held between 0 and 255. Reset
  // clears all three registers, as it clears every counter of the core.
  logic [7:0] model_lag;
  logic [3:0] model_debt;
  logic       model_credit;
  logic       paces;
  logic       held;
  logic       returned;
  logic       counted;
  int         lag_next;

  assign paces = drain_ready && model_lag >= 8'd64;
  assign held = departure && paces && model_debt < 4'd8;
  assign returned = !departure && !paces && model_debt > 4'd0;
  assign counted = beat_issue && drain_ready && !drain_issue;

  always_comb begin
    lag_next = int'(model_lag) + int'(counted) - (drain_issue ? 6 : 0);
    if (lag_next < 0) begin
      lag_next = 0;
    end
    if (lag_next > 255) begin
      lag_next = 255;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_lag <= 8'd0;
      model_debt <= 4'd0;
      model_credit <= 1'b0;
    end else begin
      model_lag <= drain_backlog ? 8'(lag_next) : 8'd0;
      if (held) begin
        model_debt <= model_debt + 4'd1;
      end else if (returned) begin
        model_debt <= model_debt - 4'd1;
      end
      model_credit <= departure && !held || returned;
    end
  end

  // SLICE RESET
  // In the slice, drain_backlog is an input register that the pacer's own
  // reset clears, so it is low in every cycle after a reset cycle. Every
  // reset of the top lasts at least 40 cycles, and the reset pipeline keeps
  // that length.
`ifdef SLICE_RESET
  logic       reset_q = 1'b1;
  logic [5:0] reset_cycles = 6'd0;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    if (rst_n) begin
      reset_cycles <= 6'd0;
    end else if (reset_cycles != 6'd40) begin
      reset_cycles <= reset_cycles + 6'd1;
    end
  end

  always_comb begin
    if (!reset_q) begin
      backlog_low: assume (!drain_backlog);
    end
    if (rst_n && reset_cycles != 6'd0) begin
      reset_length: assume (reset_cycles == 6'd40);
    end
  end
`endif

  // CHECK
  // The pacer starts from free contents, so it is compared from the first
  // reset edge on.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed) begin
      same_credit: assert (in_credit == model_credit);
    end
  end

  // LEMMA
  // PDR does not find the equal lags by itself and instead counts the lag up
  // one frame at a time, which takes longer than the time limit. The lemma
  // is left out for the mutants whose lag can differ from the model's. It
  // skips reset cycles because pacer_m22 keeps its lag in the first one.
`ifndef NO_LAG_LEMMA
  always_comb begin
    if (armed && rst_n) begin
      same_lag: assert (u_pacer.drain_lag == model_lag);
    end
  end
`endif

endmodule
