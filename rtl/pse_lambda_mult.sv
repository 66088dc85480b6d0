// ---------------------------------------------------------------------
// pse_lambda_mult.sv  Lambda times rate, as four partial products
// ---------------------------------------------------------------------

// The product lambda * rate is formed as four partial products, one for
// each 7-bit digit of the rate, which the cost stage adds with the
// distortion. Each is a 16 x 7 multiplier; the whole 16 x 28 product, and
// two 16 x 14 halves, missed the 1.111 ns clock at the slow corner.
module pse_lambda_mult (
  input  logic [15:0]     lambda,
  input  logic [27:0]     rate,
  output logic [4*23-1:0] partials
);

  for (genvar d = 0; d < 4; d++) begin : g_digit
    assign partials[d*23 +: 23] = 23'(lambda) * 23'(rate[d*7 +: 7]);
  end

endmodule
