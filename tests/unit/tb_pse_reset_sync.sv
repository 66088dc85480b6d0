// ---------------------------------------------------------------------
// tb_pse_reset_sync.sv  Unit test of the reset synchronizer
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic arst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  always #5 clk = clock_on ? !clk : clk;

  pse_reset_sync u_dut (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  initial begin
    repeat (3) @(posedge clk);
    #1;
    check(rst_n == 1'b0, "low while arst_n is low");

    // Release takes two edges
    @(negedge clk);
    arst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n == 1'b0, "still low after the first edge");
    @(posedge clk);
    #1;
    check(rst_n == 1'b1, "high after the second edge");

    // Assertion needs no clock edge
    @(negedge clk);
    #1;
    arst_n = 1'b0;
    #0.5;
    check(rst_n == 1'b0, "asserted without a clock edge");

    // A short pulse between edges is held until two edges after it
    #1;
    arst_n = 1'b1;
    #0.5;
    check(rst_n == 1'b0, "held after a short pulse");
    @(posedge clk);
    #1;
    check(rst_n == 1'b0, "held at the first edge after a short pulse");
    @(posedge clk);
    #1;
    check(rst_n == 1'b1, "released at the second edge after a short pulse");

    // Test mode follows arst_n with the clock stopped
    clock_on = 1'b0;
    test_mode = 1'b1;
    #3;
    check(rst_n == 1'b1, "test mode: high with arst_n high");
    arst_n = 1'b0;
    #1;
    check(rst_n == 1'b0, "test mode: follows arst_n low");
    arst_n = 1'b1;
    #1;
    check(rst_n == 1'b1, "test mode: follows arst_n high without a clock");
    test_mode = 1'b0;
    #1;
    check(rst_n == 1'b0, "operation: the cleared flops show after test mode");
    finish_test("pse_reset_sync");
  end

endmodule
