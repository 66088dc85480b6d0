// ---------------------------------------------------------------------
// tb_pse_clock_gate.sv  Unit test of the clock gate wrapper
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   pulses = 0;

  always #5 clk = !clk;

  pse_clock_gate u_dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    pulses++;
  end

  // The gated clock is never high while the clock is low
  always @(gclk) begin
    #0.01;
    check(!(gclk && !clk), "gated clock high while clock is low");
  end

  task automatic count_pulses(input int edges, input int expected, input string what);
    int first;
    first = pulses;
    repeat (edges) @(posedge clk);
    #1;
    check(pulses - first == expected, $sformatf("%s: %0d pulses, expected %0d", what, pulses - first, expected));
  endtask

  initial begin
    @(negedge clk);
    count_pulses(4, 0, "disabled");

    @(negedge clk);
    enable = 1'b1;
    count_pulses(4, 4, "enabled");

    @(negedge clk);
    enable = 1'b0;
    scan_en = 1'b1;
    count_pulses(4, 4, "scan enable");

    @(negedge clk);
    scan_en = 1'b0;
    count_pulses(3, 0, "disabled again");

    // Enable changing while the clock is high does not cut the pulse
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #2;
    enable = 1'b0;
    #1;
    check(gclk == 1'b1, "pulse held when enable falls with the clock high");
    @(posedge clk);
    #2;
    enable = 1'b1;
    #1;
    check(gclk == 1'b0, "no pulse when enable rises with the clock high");
    @(negedge clk);
    enable = 1'b0;
    finish_test("pse_clock_gate");
  end

endmodule
