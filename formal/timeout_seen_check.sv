// STATUS bit 1 of the timeout_status register file, checked from inside.
module timeout_seen_check #(
  parameter int STATUS = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic        timeout_written,
  input logic [5:0]  write_select,
  input logic [15:0] wdata_q,
  input logic        timeout_seen
);

  // LAST CYCLE
  logic checked = 1'b0;
  logic reset_q;
  logic set_q;
  logic clear_q;
  logic seen_q;

  always_ff @(posedge clk) begin
    checked <= 1'b1;
    reset_q <= !rst_n;
    set_q <= timeout_written;
    clear_q <= write_select[STATUS] && wdata_q[1];
    seen_q <= timeout_seen;
  end

  // NEXT VALUE
  always_comb begin
    if (checked) begin
      if (reset_q) begin
        reset: assert (!timeout_seen);
      end else if (set_q && clear_q) begin
        set_wins: assert (timeout_seen);
      end else if (set_q) begin
        set: assert (timeout_seen);
      end else if (clear_q) begin
        clear: assert (!timeout_seen);
      end else begin
        hold: assert (timeout_seen == seen_q);
      end
    end
  end

endmodule

bind inr_apb_regs timeout_seen_check #(.STATUS(STATUS)) u_timeout_seen_check (.*);
