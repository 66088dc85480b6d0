// ---------------------------------------------------------------------
// tb_pse_lambda_mult.sv  Unit test of the lambda multiplier
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  logic [15:0]   lambda;
  logic [27:0]   rate;
  logic [91:0]   partials;
  logic [43:0]   product;

  pse_lambda_mult u_dut (
    .lambda   (lambda),
    .rate     (rate),
    .partials (partials)
  );

  // The cost unit adds partial product d taken 7*d bits up
  assign product = 44'(partials[0 +: 23]) + (44'(partials[23 +: 23]) << 7)
                 + (44'(partials[46 +: 23]) << 14) + (44'(partials[69 +: 23]) << 21);

  task automatic apply(input logic [15:0] a, input logic [27:0] b);
    logic [43:0] expected;
    lambda = a;
    rate = b;
    #1;
    expected = 44'(a) * 44'(b);
    check(product === expected, $sformatf("%h * %h = %h, expected %h", a, b, product, expected));
  endtask

  initial begin
    // Corners and walking ones
    apply(16'h0000, 28'h0000000);
    apply(16'hFFFF, 28'hFFFFFFF);
    apply(16'hFFFF, 28'h0000001);
    apply(16'h0001, 28'hFFFFFFF);
    apply(16'h8000, 28'h8000000);
    for (int bit_a = 0; bit_a < 16; bit_a++) begin
      for (int bit_b = 0; bit_b < 28; bit_b++) begin
        apply(16'(1) << bit_a, 28'(1) << bit_b);
        apply(~(16'(1) << bit_a), ~(28'(1) << bit_b));
      end
    end

    // Random operands, seed fixed for a repeatable run
    void'($urandom(7));
    for (int count = 0; count < 20000; count++) begin
      apply(16'($urandom), 28'($urandom));
    end
    finish_test("pse_lambda_mult");
  end

endmodule
