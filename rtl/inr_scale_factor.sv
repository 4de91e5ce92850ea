// Scale factor n/k of a drained cell as an FP32 exponent and mantissa.
module inr_scale_factor (
  input  logic [3:0]  n,
  input  logic [3:0]  k,
  output logic        zero,
  output logic [1:0]  exponent,
  output logic [23:0] mantissa
);

  logic [22:0] fraction;

  // N/K ROUNDED TO FP32
  // Pairs outside 1 <= k <= n <= 8 never reach a slice and read as 1.0.
  always_comb begin
    case ({n, k})
      {4'd1, 4'd1}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd2, 4'd1}: {exponent, fraction} = {2'd1, 23'h000000};
      {4'd2, 4'd2}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd3, 4'd1}: {exponent, fraction} = {2'd1, 23'h400000};
      {4'd3, 4'd2}: {exponent, fraction} = {2'd0, 23'h400000};
      {4'd3, 4'd3}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd4, 4'd1}: {exponent, fraction} = {2'd2, 23'h000000};
      {4'd4, 4'd2}: {exponent, fraction} = {2'd1, 23'h000000};
      {4'd4, 4'd3}: {exponent, fraction} = {2'd0, 23'h2aaaab};
      {4'd4, 4'd4}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd5, 4'd1}: {exponent, fraction} = {2'd2, 23'h200000};
      {4'd5, 4'd2}: {exponent, fraction} = {2'd1, 23'h200000};
      {4'd5, 4'd3}: {exponent, fraction} = {2'd0, 23'h555555};
      {4'd5, 4'd4}: {exponent, fraction} = {2'd0, 23'h200000};
      {4'd5, 4'd5}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd6, 4'd1}: {exponent, fraction} = {2'd2, 23'h400000};
      {4'd6, 4'd2}: {exponent, fraction} = {2'd1, 23'h400000};
      {4'd6, 4'd3}: {exponent, fraction} = {2'd1, 23'h000000};
      {4'd6, 4'd4}: {exponent, fraction} = {2'd0, 23'h400000};
      {4'd6, 4'd5}: {exponent, fraction} = {2'd0, 23'h19999a};
      {4'd6, 4'd6}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd7, 4'd1}: {exponent, fraction} = {2'd2, 23'h600000};
      {4'd7, 4'd2}: {exponent, fraction} = {2'd1, 23'h600000};
      {4'd7, 4'd3}: {exponent, fraction} = {2'd1, 23'h155555};
      {4'd7, 4'd4}: {exponent, fraction} = {2'd0, 23'h600000};
      {4'd7, 4'd5}: {exponent, fraction} = {2'd0, 23'h333333};
      {4'd7, 4'd6}: {exponent, fraction} = {2'd0, 23'h155555};
      {4'd7, 4'd7}: {exponent, fraction} = {2'd0, 23'h000000};
      {4'd8, 4'd1}: {exponent, fraction} = {2'd3, 23'h000000};
      {4'd8, 4'd2}: {exponent, fraction} = {2'd2, 23'h000000};
      {4'd8, 4'd3}: {exponent, fraction} = {2'd1, 23'h2aaaab};
      {4'd8, 4'd4}: {exponent, fraction} = {2'd1, 23'h000000};
      {4'd8, 4'd5}: {exponent, fraction} = {2'd0, 23'h4ccccd};
      {4'd8, 4'd6}: {exponent, fraction} = {2'd0, 23'h2aaaab};
      {4'd8, 4'd7}: {exponent, fraction} = {2'd0, 23'h124925};
      {4'd8, 4'd8}: {exponent, fraction} = {2'd0, 23'h000000};
      default: {exponent, fraction} = {2'd0, 23'h000000};
    endcase
  end

  assign zero = k == 4'd0;
  assign mantissa = {1'b1, fraction};

endmodule
