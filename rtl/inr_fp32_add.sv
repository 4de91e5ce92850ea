// FP32 sum plus a BF16 lane over stages S2 (align), S3 (add) and S4 (round).
module inr_fp32_add (
  input  logic        align_clk,
  input  logic        add_clk,
  input  logic [31:0] sum,
  input  logic [15:0] addend,
  output logic [31:0] result
);

  // S2 UNPACK
  logic        sum_sign;
  logic [7:0]  sum_exponent;
  logic        sum_zero;
  logic        sum_nan;
  logic        sum_inf;
  logic [23:0] sum_mantissa;
  logic        addend_sign;
  logic [7:0]  addend_exponent;
  logic        addend_zero;
  logic        addend_nan;
  logic        addend_inf;
  logic [23:0] addend_mantissa;

  assign sum_sign = sum[31];
  assign sum_exponent = sum[30:23];
  assign sum_zero = sum_exponent == 8'd0;
  assign sum_nan = sum_exponent == 8'hff && sum[22:0] != 23'd0;
  assign sum_inf = sum_exponent == 8'hff && sum[22:0] == 23'd0;
  assign sum_mantissa = sum_zero ? 24'd0 : {1'b1, sum[22:0]};

  assign addend_sign = addend[15];
  assign addend_exponent = addend[14:7];
  assign addend_zero = addend_exponent == 8'd0;
  assign addend_nan = addend_exponent == 8'hff && addend[6:0] != 7'd0;
  assign addend_inf = addend_exponent == 8'hff && addend[6:0] == 7'd0;
  assign addend_mantissa = addend_zero ? 24'd0 : {1'b1, addend[6:0], 16'd0};

  // S2 ORDER BY MAGNITUDE
  logic        sum_larger;
  logic [7:0]  sum_minus_addend;
  logic [7:0]  addend_minus_sum;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_mantissa;

  // The addend's low 16 mantissa bits are zero, so only the top seven
  // fraction bits of the sum take part. Where both exponents are 0 the order
  // can go either way, which leaves the zero result unchanged.
  assign sum_larger = {sum_exponent, sum[22:16]} >= {addend_exponent, addend[6:0]};
  assign sum_minus_addend = sum_exponent - addend_exponent;
  assign addend_minus_sum = addend_exponent - sum_exponent;
  assign big_sign = sum_larger ? sum_sign : addend_sign;
  assign big_exponent = sum_larger ? sum_exponent : addend_exponent;
  assign big_mantissa = sum_larger ? sum_mantissa : addend_mantissa;

  // S2 ALIGN
  // Guard, round and sticky bits below the mantissa. The sticky bit is the OR
  // of everything shifted past it, which keeps subtraction correctly rounded.
  // Beyond 26 places the small operand can no longer change the rounded
  // result, so it is dropped.
  // Each operand is aligned by its own difference and the smaller one is
  // picked last, so the magnitude compare does not steer the shifter. Only
  // the picked difference is non-negative.
  logic [26:0] addend_aligned;
  logic [26:0] sum_aligned;
  logic [26:0] aligned;

  function automatic logic [26:0] align(logic [23:0] mantissa, logic [7:0] shift);
    logic [53:0] shifted;
    shifted = {mantissa, 30'd0} >> shift[4:0];
    return (shift > 8'd26) ? 27'd0 : {shifted[53:28], shifted[27] | (|shifted[26:0])};
  endfunction

  assign addend_aligned = align(addend_mantissa, sum_minus_addend);
  assign sum_aligned = align(sum_mantissa, addend_minus_sum);
  assign aligned = sum_larger ? addend_aligned : sum_aligned;

  // S2 SPECIAL CASES
  logic subtract;
  logic nan;
  logic inf;
  logic inf_sign;

  assign subtract = sum_sign ^ addend_sign;
  assign nan = sum_nan | addend_nan | (sum_inf & addend_inf & subtract);
  assign inf = sum_inf | addend_inf;
  assign inf_sign = sum_inf ? sum_sign : addend_sign;

  // S2 REGISTERS
  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_big;
  logic [26:0] align_small;
  logic        align_subtract;
  logic        align_nan;
  logic        align_inf;
  logic        align_inf_sign;

  always_ff @(posedge align_clk) begin
    align_sign <= big_sign;
    align_exponent <= big_exponent;
    align_big <= big_mantissa;
    align_small <= aligned;
    align_subtract <= subtract;
    align_nan <= nan;
    align_inf <= inf;
    align_inf_sign <= inf_sign;
  end

  // S3 ADD
  // The larger magnitude comes first, so a difference is never negative. The
  // count covers the carry bit too, so S4 normalizes with one left shift.
  logic [27:0] total;
  logic [4:0]  leading_zeros;

  assign total = align_subtract ? {1'b0, align_big, 3'd0} - {1'b0, align_small}
                                : {1'b0, align_big, 3'd0} + {1'b0, align_small};

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i <= 27; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // S3 REGISTERS
  logic        add_sign;
  logic [7:0]  add_exponent;
  logic [27:0] add_total;
  logic [4:0]  add_leading_zeros;
  logic [4:0]  add_shift_high;      // copy for bits 26:14 of the shifter
  logic [4:0]  add_shift_low;       // copy for bits 13:0
  logic        add_subtract;
  logic        add_nan;
  logic        add_inf;
  logic        add_inf_sign;

  always_ff @(posedge add_clk) begin
    add_sign <= align_sign;
    add_exponent <= align_exponent;
    add_total <= total;
    add_leading_zeros <= leading_zeros;
    add_shift_high <= leading_zeros;
    add_shift_low <= leading_zeros;
    add_subtract <= align_subtract;
    add_nan <= align_nan;
    add_inf <= align_inf;
    add_inf_sign <= align_inf_sign;
  end

  // S4 NORMALIZE
  // The count is registered three times so that no copy drives more than
  // about 15 loads.
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0] shifted_high;
  logic [26:0] shifted_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  assign shifted_high = 27'(add_total << add_shift_high);
  assign shifted_low = 27'(add_total << add_shift_low);
  assign normalized = {shifted_high[26:14], shifted_low[13:0]};
  assign fraction = normalized[26:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];

  // S4 EXPONENT
  // Both exponents that rounding can give, with their range checks, are ready
  // before the round decision and only selected by its carry.
  logic [9:0] exponent;
  logic [7:0] exponent_up;
  logic       flush;
  logic       flush_up;
  logic       overflow;
  logic       overflow_up;

  assign exponent = {2'b00, add_exponent} + 10'd1 - {5'd0, add_leading_zeros};
  assign exponent_up = add_exponent + 8'd2 - {3'd0, add_leading_zeros};
  assign flush = exponent[9] || exponent == 10'd0;
  assign flush_up = exponent[9];
  assign overflow = !exponent[9] && exponent >= 10'd255;
  assign overflow_up = !exponent[9] && exponent >= 10'd254;

  // S4 ROUND TO NEAREST EVEN
  // Prefix ANDs of the fraction are built as a log-depth tree so the
  // increment does not ripple. A carry out leaves the fraction zero.
  logic [22:0] ones_below;
  logic [22:0] prefix [6];
  logic        round_up;
  logic        carry;
  logic [22:0] rounded;

  always_comb begin
    prefix[0] = fraction;
    for (int level = 0; level < 5; level++) begin
      prefix[level + 1] = prefix[level];
      for (int i = 1 << level; i < 23; i++) begin
        prefix[level + 1][i] = prefix[level][i] & prefix[level][i - (1 << level)];
      end
    end
  end

  assign ones_below = {prefix[5][21:0], 1'b1};
  assign round_up = guard & (sticky | fraction[0]);
  assign carry = round_up & prefix[5][22];
  assign rounded = fraction ^ ({23{round_up}} & ones_below);

  // S4 PACK
  // A zero total from a subtraction is +0.0, and from an addition only two
  // zeros of one sign meet. Results below 2^-126 flush to zero of their sign.
  logic       zero_total;
  logic       final_flush;
  logic       final_overflow;
  logic [7:0] final_exponent;

  assign zero_total = add_total == 28'd0;
  assign final_flush = carry ? flush_up : flush;
  assign final_overflow = carry ? overflow_up : overflow;
  assign final_exponent = carry ? exponent_up : exponent[7:0];

  always_comb begin
    if (add_nan) begin
      result = 32'h7fc0_0000;
    end else if (add_inf) begin
      result = {add_inf_sign, 8'hff, 23'd0};
    end else if (zero_total) begin
      result = {add_sign & ~add_subtract, 31'd0};
    end else if (final_flush) begin
      result = {add_sign, 31'd0};
    end else if (final_overflow) begin
      result = {add_sign, 8'hff, 23'd0};
    end else begin
      result = {add_sign, final_exponent, rounded};
    end
  end

endmodule
