// ---------------------------------------------------------------------
// pse_lambda_mult.sv  Lambda times rate multiplier
// ---------------------------------------------------------------------

module pse_lambda_mult (
  input  logic [15:0] lambda,
  input  logic [27:0] rate,
  output logic [43:0] product
);

  assign product = 44'(lambda) * 44'(rate);

endmodule
