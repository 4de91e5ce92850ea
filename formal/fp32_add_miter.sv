// Miter of the FP32 adder against one of its mutants.
module fp32_add_miter (
  input logic        align_clk,
  input logic        add_clk,
  input logic [31:0] sum,
  input logic [15:0] addend
);

  logic [31:0] result_ref;
  logic [31:0] result_mut;

  inr_fp32_add u_ref (
    .align_clk (align_clk),
    .add_clk   (add_clk),
    .sum       (sum),
    .addend    (addend),
    .result    (result_ref)
  );

  inr_fp32_add_mut u_mut (
    .align_clk (align_clk),
    .add_clk   (add_clk),
    .sum       (sum),
    .addend    (addend),
    .result    (result_mut)
  );

  // The adder has no reset, so both copies start from free contents. Results
  // are compared from the first add_clk edge after an align_clk edge.
  logic align_loaded = 1'b0;
  logic add_loaded = 1'b0;

  always_ff @(posedge align_clk) align_loaded <= 1'b1;
  always_ff @(posedge add_clk) add_loaded <= align_loaded;

  always_comb begin
    if (add_loaded) begin
      equal: assert (result_ref == result_mut);
    end
  end

endmodule
