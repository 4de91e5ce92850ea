// Result FIFO of drained FP32 rows, scaled two lanes a cycle into a registered BF16 head.
module inr_result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         push,
  input  logic [255:0] push_sums,
  input  logic [3:0]   push_n,
  input  logic [3:0]   push_k,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data
);

  localparam int DEPTH = 8;

  // POINTERS
  // The pointers carry a wrap bit. An entry is free again once its last lane
  // pair has been fetched; the bank arbiter's result credits keep the rows
  // from issue to pop at eight, so a push never finds the FIFO full.
  logic [3:0] write_pointer;
  logic [3:0] scale_pointer;
  logic       entry_waiting;
  logic [1:0] phase;
  logic       fetch;
  logic       stall;

  assign entry_waiting = write_pointer != scale_pointer;
  assign fetch = entry_waiting & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      scale_pointer <= '0;
      phase <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      if (fetch) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          scale_pointer <= scale_pointer + 4'd1;
        end
      end
    end
  end

  // STORAGE
  // Every entry has a clock gate of its own, in place of a hold multiplexer
  // on each of its bits.
  logic [255:0] entry_sums [DEPTH];
  logic [3:0]   entry_n [DEPTH];
  logic [3:0]   entry_k [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] sums;
    logic [3:0]   n;
    logic [3:0]   k;

    inr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sums <= push_sums;
      n <= push_n;
      k <= push_k;
    end

    assign entry_sums[i] = sums;
    assign entry_n[i] = n;
    assign entry_k[i] = k;
  end

  // OPERAND SELECT
  // Multiplier 0 takes lane phase and multiplier 1 lane phase + 4, so each
  // stays on its own half of the row.
  logic [255:0] scale_sums;
  logic [31:0]  sum_next [2];
  logic         factor_zero_next;
  logic [1:0]   factor_exponent_next;
  logic [23:0]  factor_mantissa_next;

  assign scale_sums = entry_sums[scale_pointer[2:0]];
  assign sum_next[0] = scale_sums[32*phase +: 32];
  assign sum_next[1] = scale_sums[128 + 32*phase +: 32];

  inr_scale_factor u_scale_factor (
    .n        (entry_n[scale_pointer[2:0]]),
    .k        (entry_k[scale_pointer[2:0]]),
    .zero     (factor_zero_next),
    .exponent (factor_exponent_next),
    .mantissa (factor_mantissa_next)
  );

  // OPERAND REGISTERS
  logic        operand_clk;
  logic        operand_valid;
  logic [1:0]  operand_phase;
  logic [31:0] operand_sum [2];
  logic        factor_zero;
  logic [1:0]  factor_exponent;
  logic [23:0] factor_mantissa;

  inr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_phase <= phase;
    operand_sum[0] <= sum_next[0];
    operand_sum[1] <= sum_next[1];
    factor_zero <= factor_zero_next;
    factor_exponent <= factor_exponent_next;
    factor_mantissa <= factor_mantissa_next;
  end

  // MULTIPLY AND ROUND
  logic        product_clk;
  logic        product_valid;
  logic        product_advance;
  logic [1:0]  product_phase;
  logic [15:0] rounded [2];

  assign product_advance = operand_valid & ~stall;

  inr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_advance),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    inr_bf16_scale u_scale (
      .product_clk     (product_clk),
      .sum             (operand_sum[m]),
      .factor_zero     (factor_zero),
      .factor_exponent (factor_exponent),
      .factor_mantissa (factor_mantissa),
      .result          (rounded[m])
    );
  end

  always_ff @(posedge product_clk) begin
    product_phase <= operand_phase;
  end

  // STAGE VALIDS
  // Both stages hold while the staging register is full and not taken.
  logic staging_full;
  logic staging_take;
  logic staging_write;
  logic taken;

  assign staging_write = product_valid & ~stall;
  assign taken = pop & head_valid;
  assign staging_take = staging_full & (taken | ~head_valid);
  assign stall = product_valid & staging_full & ~staging_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      staging_full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (!stall) begin
        operand_valid <= fetch;
        product_valid <= operand_valid;
      end
      staging_full <= (staging_write & product_phase == 2'd3) | (staging_full & ~staging_take);
      head_valid <= staging_take | (head_valid & ~taken);
    end
  end

  // STAGING REGISTER
  // Lane pair p holds lanes p and p + 4 of the row.
  logic [127:0] staging;

  for (genvar p = 0; p < 4; p++) begin : g_staging
    logic        staging_clk;
    logic [15:0] low_lane;
    logic [15:0] high_lane;

    inr_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write && product_phase == 2'(p)),
      .test_enable (test_enable),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      low_lane <= rounded[0];
      high_lane <= rounded[1];
    end

    assign staging[16*p +: 16] = low_lane;
    assign staging[64 + 16*p +: 16] = high_lane;
  end

  // HEAD
  // The head loads only when it is popped or empty, so a row never changes
  // under res_valid.
  logic head_clk;

  inr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (staging_take),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= staging;
  end

endmodule
