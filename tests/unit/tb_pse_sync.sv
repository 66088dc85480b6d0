// ---------------------------------------------------------------------
// tb_pse_sync.sv  Unit test of the level synchronizer
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d = 3'b010;
  logic [2:0] q_two;
  logic [2:0] q_three;

  always #1 clk = !clk;

  pse_sync #(
    .WIDTH       (3),
    .STAGES      (2),
    .RESET_VALUE (3'b101)
  ) u_two (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_two)
  );

  pse_sync #(
    .WIDTH       (3),
    .STAGES      (3),
    .RESET_VALUE (3'b000)
  ) u_three (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_three)
  );

  // Latency of a change on d, in rising edges
  task automatic measure(input logic [2:0] value);
    int edges;
    @(negedge clk);
    d = value;
    for (edges = 1; edges <= 4; edges++) begin
      @(posedge clk);
      #0.1;
      if (edges == 2) begin
        check(q_two == value, $sformatf("two stages: q %b after 2 edges, expected %b", q_two, value));
      end else if (edges < 2) begin
        check(q_two != value, "two stages: q changed before 2 edges");
      end
      if (edges == 3) begin
        check(q_three == value, $sformatf("three stages: q %b after 3 edges, expected %b", q_three, value));
      end else if (edges < 3) begin
        check(q_three != value, "three stages: q changed before 3 edges");
      end
    end
  endtask

  initial begin
    // Reset value while in reset
    repeat (4) @(posedge clk);
    #0.1;
    check(q_two == 3'b101, "two stages: reset value");
    check(q_three == 3'b000, "three stages: reset value");
    @(negedge clk);
    d = 3'b110;
    repeat (3) @(posedge clk);
    #0.1;
    check(q_two == 3'b101, "two stages: reset value held while d changes");

    // The first stage keeps sampling in reset, so d is out one edge after release
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(q_two == 3'b110, "two stages: d out at the first edge after release");

    measure(3'b001);
    measure(3'b111);
    measure(3'b010);
    finish_test("pse_sync");
  end

endmodule
