// South-strip command register between the slot controller and the four slices.
module inr_cmd_pipe (
  input  logic       clk,
  input  logic       rst_n,

  // From the slot controller
  input  logic       ctrl_beat_valid,
  input  logic [8:0] ctrl_beat_row,
  input  logic       ctrl_beat_enable,
  input  logic       ctrl_beat_init,
  input  logic       ctrl_drain_valid,
  input  logic [8:0] ctrl_drain_row,
  input  logic [3:0] ctrl_drain_n,
  input  logic [3:0] ctrl_drain_cell_k,
  input  logic [3:0] ctrl_drain_slot_k,

  // To the slices
  output logic       cmd_beat_valid,
  output logic [8:0] cmd_beat_row,
  output logic       cmd_beat_enable,
  output logic       cmd_beat_init,
  output logic       cmd_drain_valid,
  output logic [8:0] cmd_drain_row,
  output logic [3:0] cmd_drain_n,
  output logic [3:0] cmd_drain_k,
  output logic [3:0] cmd_drain_slot_k    // for the minimum-contributors compare
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_beat_valid <= 1'b0;
      cmd_drain_valid <= 1'b0;
    end else begin
      cmd_beat_valid <= ctrl_beat_valid;
      cmd_drain_valid <= ctrl_drain_valid;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    cmd_beat_row <= ctrl_beat_row;
    cmd_beat_enable <= ctrl_beat_enable;
    cmd_beat_init <= ctrl_beat_init;
    cmd_drain_row <= ctrl_drain_row;
    cmd_drain_n <= ctrl_drain_n;
    cmd_drain_k <= ctrl_drain_cell_k;
    cmd_drain_slot_k <= ctrl_drain_slot_k;
  end

endmodule
