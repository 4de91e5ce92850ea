// Per-bank arbitration between the due write, the head beat and the head drain.
module inr_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,

  // head beat at S0
  input  logic       head_valid,
  input  logic       head_enable,
  input  logic       head_init,
  input  logic       head_bank,
  input  logic       head_stall,       // its row is 1 to 3 cycles ahead
  input  logic       pipe_busy,        // a beat in S1 to S4

  // head drain
  input  logic       drain_valid,
  input  logic       drain_bank,
  input  logic       drain_blocked,    // its row still waits in the queue or the pipeline

  // writes and results
  input  logic       s4_valid,
  input  logic       s4_bank,
  input  logic       result_pop,

  output logic       drain_ready,      // unblocked, with room for two rows
  output logic       beat_issue,
  output logic       beat_discard,
  output logic       drain_issue,
  output logic [1:0] write_due,
  output logic [1:0] beat_read,
  output logic [1:0] drain_read
);

  // WRITE SCHEDULE
  // A beat at S4 writes its bank in the next cycle, which that bank then
  // refuses to every read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 2'b00;
    end else begin
      write_due[0] <= s4_valid & ~s4_bank;
      write_due[1] <= s4_valid & s4_bank;
    end
  end

  // RESULT SPACE
  // Each drain takes a result FIFO entry when it issues, so rows in flight
  // are counted.
  logic [3:0] result_credits;
  logic       result_space;
  logic       result_pair;
  logic [3:0] next_result_credits;

  assign next_result_credits = result_credits - 4'(drain_issue) + 4'(result_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credits <= 4'd8;
      result_space <= 1'b1;
    end else begin
      result_credits <= next_result_credits;
      result_space <= next_result_credits != 4'd0;
    end
  end

  assign result_pair = result_credits > 4'd1;

  // BANK PHASE
  // A beat that issues one cycle off the stream's alternation would meet the
  // writes of the beats issued before it, and each refusal would shift the
  // stream again. So a beat waits for the cycle in which its bank is in step,
  // unless no beat is in flight at all and the stream can start afresh.
  logic step_bank;
  logic pipe_empty;
  logic beat_in_step;

  assign pipe_empty = ~pipe_busy & ~|write_due;
  assign beat_in_step = head_bank == step_bank | pipe_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_bank <= 1'b0;
    end else begin
      step_bank <= beat_issue ? ~head_bank : ~step_bank;
    end
  end

  // HEAD BEAT
  // An init beat is arbitrated as a read but leaves its SRAM cycle idle.
  assign beat_discard = head_valid & ~head_enable;
  assign beat_issue = head_valid & head_enable & ~head_stall & ~write_due[head_bank] & beat_in_step;
  assign beat_read[0] = beat_issue & ~head_init & ~head_bank;
  assign beat_read[1] = beat_issue & ~head_init & head_bank;

  // HEAD DRAIN
  logic drain_eligible;

  assign drain_eligible = drain_valid & ~drain_blocked & result_space;
  assign drain_ready = drain_eligible & result_pair;
  assign drain_read[0] = drain_eligible & ~drain_bank & ~write_due[0] & ~beat_read[0];
  assign drain_read[1] = drain_eligible & drain_bank & ~write_due[1] & ~beat_read[1];
  assign drain_issue = |drain_read;

endmodule
