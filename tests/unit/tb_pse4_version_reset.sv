// ---------------------------------------------------------------------
// tb_pse4_version_reset.sv  Unit test of the trial banks at reset, pse4
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  import pse_pkg::*;

  `include "tb_check.svh"

  localparam int LANES      = 4;
  localparam int LANE_INDEX = $clog2(LANES);

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic                   clk                 = 1'b0;
  logic                   rst_n               = 1'b0;
  logic                   scan_en             = 1'b0;
  logic [LANES*8-1:0]     lookup_row          = '0;
  logic [LANES-1:0]       lookup_commit       = '0;
  logic [LANES*BANKS-1:0] lookup_select;
  logic [LANES-1:0]       lookup_hit;
  logic [LANES*4-1:0]     lane_bank;
  logic [LANES-1:0]       lane_close          = '0;
  logic [LANES*4-1:0]     close_bank          = '0;
  logic [LANES-1:0]       lane_first_pop      = '0;
  logic                   open_valid          = 1'b0;
  logic [3:0]             open_bank           = '0;
  logic [LANE_INDEX-1:0]  open_lane           = '0;
  logic [3:0]             open_parent         = '0;
  logic                   retag_valid         = 1'b0;
  logic [BANKS-1:0]       retag_losers        = '0;
  logic [3:0]             retag_winner        = '0;
  logic [3:0]             retag_parent        = '0;
  logic                   retag_root_fold     = 1'b0;
  logic                   merge_hold          = 1'b0;
  logic [BANKS-1:0]       bank_free;
  logic [BANKS-1:0]       bank_open;
  logic                   merge_busy;
  logic                   committed_any;
  logic                   merge_due;
  logic                   merge_done;
  logic [BANKS-1:0]       merge_read_request;
  logic [7:0]             merge_read_row;
  logic [BANKS-1:0]       merge_read_grant    = '0;
  logic [BANKS-1:0]       merge_write_request;
  logic [7:0]             merge_write_row;
  logic [127:0]           merge_write_data;
  logic [BANKS-1:0]       merge_write_grant   = '0;
  logic [BANKS*128-1:0]   bank_data           = '0;
  // Lane reads of B0, an input from release 2.1 on; .* leaves it out
  // where the unit has no such port
  logic                   b0_read_request     = 1'b0;

  always #1 clk = !clk;

  pse_version #(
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
    check(lane_bank == '0, "trial banks not 0 after the first reset");

    // The unit's own reset flop holds the reset for one cycle after
    // rst_n rises, so an open with the branch's first record in that
    // cycle is dropped and every trial bank reads 0
    for (int lane = 0; lane < LANES; lane++) begin
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #0.1;
      rst_n                = 1'b1;
      open_valid           = 1'b1;
      open_lane            = LANE_INDEX'(lane);
      open_bank            = 4'd5;
      lane_first_pop[lane] = 1'b1;
      @(posedge clk);
      #0.1;
      open_valid     = 1'b0;
      lane_first_pop = '0;
      repeat (2) @(posedge clk);
      #0.1;
      check(lane_bank == '0, $sformatf("trial banks %h after a first record on lane %0d at the end of a reset",
                                       lane_bank, lane));
    end

    finish_test("pse4_version_reset");
  end

endmodule
