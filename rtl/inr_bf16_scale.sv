// FP32 sum times the cell's n/k, rounded once to BF16 (multiply, then round).
module inr_bf16_scale (
  input  logic        product_clk,
  input  logic [31:0] sum,
  input  logic        factor_zero,      // k = 0
  input  logic [1:0]  factor_exponent,
  input  logic [23:0] factor_mantissa,
  output logic [15:0] result
);

  // MULTIPLY
  logic        sum_zero;
  logic        sum_nan;
  logic        sum_inf;
  logic [23:0] sum_mantissa;
  logic [9:0]  product_top;
  logic [9:0]  exponent;

  assign sum_zero = sum[30:23] == 8'd0;
  assign sum_nan = sum[30:23] == 8'hff && sum[22:0] != 23'd0;
  assign sum_inf = sum[30:23] == 8'hff && sum[22:0] == 23'd0;
  assign sum_mantissa = {1'b1, sum[22:0]};
  assign product_top = 10'(({24'd0, sum_mantissa} * {24'd0, factor_mantissa}) >> 38);
  assign exponent = {2'b00, sum[30:23]} + {8'd0, factor_exponent};

  // TRAILING ZEROS
  // The product's low bits are all zero exactly when the trailing zeros of
  // the two mantissas add up to their width, so only the top ten product
  // bits are kept and the sticky bit comes from this count.
  logic [4:0] sum_trailing;
  logic [4:0] factor_trailing;

  always_comb begin
    sum_trailing = 5'd23;
    factor_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (sum_mantissa[i]) begin
        sum_trailing = 5'(i);
      end
      if (factor_mantissa[i]) begin
        factor_trailing = 5'(i);
      end
    end
  end

  // PRODUCT REGISTERS
  logic       product_sign;
  logic [9:0] product_high;
  logic [5:0] product_trailing;
  logic [9:0] product_exponent;
  logic       product_zero;
  logic       product_nan;
  logic       product_inf;
  logic       product_cleared;

  always_ff @(posedge product_clk) begin
    product_sign <= sum[31];
    product_high <= product_top;
    product_trailing <= {1'b0, sum_trailing} + {1'b0, factor_trailing};
    product_exponent <= exponent;
    product_zero <= sum_zero;
    product_nan <= sum_nan;
    product_inf <= sum_inf;
    product_cleared <= factor_zero;
  end

  // ROUND TO NEAREST EVEN
  logic       high;
  logic [6:0] fraction;
  logic       guard;
  logic       sticky;
  logic       round_up;
  logic       carry;
  logic [6:0] rounded;
  logic [9:0] final_exponent;

  assign high = product_high[9];
  assign fraction = high ? product_high[8:2] : product_high[7:1];
  assign guard = high ? product_high[1] : product_high[0];
  assign sticky = high ? product_trailing < 6'd39 : product_trailing < 6'd38;
  assign round_up = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + {7'd0, round_up};
  assign final_exponent = product_exponent + {9'd0, high} + {9'd0, carry};

  // PACK
  // The factor is at least 1.0 and a stored sum is never denormal, so no
  // product falls below 2^-126.
  always_comb begin
    if (product_cleared) begin
      result = 16'h0000;
    end else if (product_nan) begin
      result = 16'h7fc0;
    end else if (product_inf) begin
      result = {product_sign, 15'h7f80};
    end else if (product_zero) begin
      result = {product_sign, 15'd0};
    end else if (final_exponent >= 10'd255) begin
      result = {product_sign, 15'h7f80};
    end else begin
      result = {product_sign, final_exponent[7:0], rounded};
    end
  end

endmodule
