// Core reset synchronizer and the pipeline that carries the reset across the die.
module inr_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,      // partitions and the top's own state
  output logic port_rst_n       // port handshake registers
);

  logic sync_rst_n;
  logic [3:0] stage_rst_n;

  // SYNCHRONIZER
  inr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n | test_mode),
    .rst_n_out (sync_rst_n)
  );

  // PIPELINE
  // Stages 1 and 2 carry the reset from the west strip to the die centre. Stage 3 sits beside
  // the slot controller and fans out to all five partitions and the top's own state. Every
  // partition registers its reset pin once more, and stage 4 stands for that register here.
  always_ff @(posedge clk) begin
    stage_rst_n <= {stage_rst_n[2:0], sync_rst_n};
  end

  // OUTPUTS
  // The port handshakes take the AND of the first stage and the partitions' own reset register,
  // so they fall before any partition enters reset and rise only after every partition has left it.
  assign core_rst_n = stage_rst_n[2] | test_mode;
  assign port_rst_n = (stage_rst_n[0] & stage_rst_n[3]) | test_mode;

endmodule
