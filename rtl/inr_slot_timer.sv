// Deadline prescaler and the remaining-tick count of every slot.
module inr_slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] tick_div,
  input  logic [15:0] load,           // slot opens this cycle
  input  logic [15:0] load_deadline,
  input  logic [15:0] counting,       // slot is open
  output logic [15:0] expired
);

  // PRESCALER
  logic [15:0] prescale_count;
  logic        tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_count <= '0;
      tick <= 1'b0;
    end else if (prescale_count >= tick_div) begin
      prescale_count <= '0;
      tick <= 1'b1;
    end else begin
      prescale_count <= prescale_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // PER-SLOT COUNTS
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        count_enable;
    logic        count_clk;
    logic [15:0] remaining;

    assign count_enable = load[slot] | (tick & counting[slot] & ~expired[slot]);

    inr_clock_gate u_gate (
      .clk        (clk),
      .enable     (count_enable),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (load[slot]) begin
        remaining <= load_deadline;
      end else begin
        remaining <= remaining - 16'd1;
      end
    end

    // A deadline of 0 expires at once, so expiry is loaded with the count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expired[slot] <= 1'b0;
      end else if (load[slot]) begin
        expired[slot] <= load_deadline == 16'd0;
      end else if (tick & counting[slot] & remaining == 16'd1) begin
        expired[slot] <= 1'b1;
      end
    end
  end

endmodule
