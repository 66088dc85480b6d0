// ---------------------------------------------------------------------
// tb_pse_cost_reset.sv  Unit test of the cost unit's reset
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  import pse_pkg::*;

  `include "tb_check.svh"

  localparam int LANES = 3;

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic                  clk               = 1'b0;
  logic                  rst_n             = 1'b0;
  logic                  scan_en           = 1'b0;
  logic [LANES-1:0]      close_valid       = '0;
  logic [LANES*4-1:0]    close_bank        = '0;
  logic [LANES*28-1:0]   close_rate        = '0;
  logic [LANES*32-1:0]   close_distortion  = '0;
  logic                  open_valid        = 1'b0;
  logic [3:0]            open_bank         = '0;
  logic                  decide_start      = 1'b0;
  logic [2:0]            decide_level      = '0;
  logic [7:0]            decide_block      = '0;
  logic [BANKS-1:0]      decide_candidates = '0;
  logic [3:0]            decide_parent     = '0;
  logic                  decide_forced     = 1'b0;
  logic                  decide_sb_end     = 1'b0;
  logic [BANKS*4-1:0]    bank_tag          = '0;
  logic [BANKS-1:0]      bank_split        = '0;
  logic                  decide_done;
  logic [3:0]            decide_winner;
  logic                  busy;
  logic                  queue_room;
  logic                  queue_empty;
  logic [15:0]           lambda_pending    = 16'h0100;
  logic [15:0]           lambda_active;
  logic                  dec_valid;
  logic                  dec_ready         = 1'b1;
  logic [63:0]           dec_data;
  logic                  decision_sent;

  // Clip flag of release 1.1, not a port of 1.0
  logic                  saturate;

  always #1 clk = !clk;

  pse_cost #(
    .LANES (LANES)
  ) dut (
    .*
  );

  // -------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------

  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    check(!busy, "busy after the first reset");

    // The unit's own reset flop holds the reset for one cycle after
    // rst_n rises, so a close in that cycle is dropped and the unit
    // stays idle
    for (int lane = 0; lane < LANES; lane++) begin
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #0.1;
      rst_n             = 1'b1;
      close_valid[lane] = 1'b1;
      @(posedge clk);
      #0.1 close_valid = '0;
      #0.1;
      check(!busy, $sformatf("busy after a close on lane %0d at the end of a reset", lane));
      repeat (4) @(posedge clk);
      #0.1;
      check(!busy, $sformatf("busy later after a close on lane %0d at the end of a reset", lane));
    end

    finish_test("pse_cost_reset");
  end

endmodule
