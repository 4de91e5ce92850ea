// Timeout pulse of the timeout_status event queue against the queue's own writes.
module timeout_seen_queue (
  input logic        clk,
  input logic        rst_n,
  input logic        timeout_written,
  input logic [4:0]  write_pointer,
  input logic [41:0] record [16]
);

  localparam int TIMEOUT = 28;  // timeout bit of a stored record

  // LAST CYCLE
  logic       checked = 1'b0;
  logic       reset_q;
  logic       written_q;
  logic [4:0] pointer_q;

  always_ff @(posedge clk) begin
    checked <= 1'b1;
    reset_q <= !rst_n;
    written_q <= timeout_written;
    pointer_q <= write_pointer;
  end

  // WRITES
  // A record is stored where the write pointer stood, and the pointer moves on.
  always_comb begin
    if (checked && !reset_q) begin
      if (written_q) begin
        written: assert (write_pointer == pointer_q + 5'd1 && record[pointer_q[3:0]][TIMEOUT]);
      end else begin
        not_written: assert (write_pointer == pointer_q || !record[pointer_q[3:0]][TIMEOUT]);
      end
    end
  end

endmodule

bind inr_event_queue timeout_seen_queue u_timeout_seen_queue (.*);
