// Credit pacer, or one of its mutants, against a model of the ingress pacing rules.
module credit_pacer_check (
  input logic clk,
  input logic rst_n,
  input logic departure,
  input logic beat_issue,
  input logic drain_pending,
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
    .drain_pending (drain_pending),
    .drain_ready   (drain_ready),
    .drain_issue   (drain_issue),
    .in_credit     (in_credit)
  );

  // MODEL
  // A beat counts only while the head drain is ready and does not issue, and
  // every eighth issued beat since reset takes one off instead, unless a
  // drain issues with it. The lag is worked out in integers and then held
  // between 0 and 255. Reset clears every register, as it clears every
  // counter of the core.
  logic [7:0] model_lag;
  logic [2:0] model_beats;
  logic [3:0] model_debt;
  logic       model_credit;
  logic       paces;
  logic       held;
  logic       returned;
  logic       counted;
  logic       eighth;
  int         lag_next;

  assign paces = drain_ready && model_lag >= 8'd240;
  assign held = departure && paces && model_debt < 4'd8;
  assign returned = !departure && !paces && model_debt > 4'd0;
  assign eighth = beat_issue && model_beats == 3'd7;
  assign counted = beat_issue && drain_ready && !drain_issue && !eighth;

  always_comb begin
    lag_next = int'(model_lag) + int'(counted) - (drain_issue ? 6 : 0) - (eighth && !drain_issue ? 1 : 0);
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
      model_beats <= 3'd0;
      model_debt <= 4'd0;
      model_credit <= 1'b0;
    end else begin
      model_beats <= model_beats + 3'(beat_issue);
      model_lag <= drain_pending ? 8'(lag_next) : 8'd0;
      if (held) begin
        model_debt <= model_debt + 4'd1;
      end else if (returned) begin
        model_debt <= model_debt - 4'd1;
      end
      model_credit <= departure && !held || returned;
    end
  end

  // SLICE RESET
  // In the slice, drain_pending is the drain queue's head_valid, and the
  // queue's reset register and the pacer's copy the same port, so the queue
  // is empty in every cycle after a reset cycle. Every reset of the top lasts
  // at least 40 cycles, and the reset pipeline keeps that length.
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
      queue_empty: assume (!drain_pending);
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

  always_comb begin
    if (armed && rst_n) begin
      same_count: assert (u_pacer.beat_count == model_beats);
    end
  end

endmodule
