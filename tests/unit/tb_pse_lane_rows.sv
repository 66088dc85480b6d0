// ---------------------------------------------------------------------
// tb_pse_lane_rows.sv  Unit test of a lane's row ages and writes
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  import pse_pkg::*;

  `include "tb_check.svh"

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic                         clk              = 1'b0;
  logic                         rst_n            = 1'b0;
  logic                         scan_en          = 1'b0;
  logic                         record_valid     = 1'b0;
  lane_record_t                 record           = '0;
  logic                         record_pop;
  logic [3:0]                   own_bank         = 4'd1;
  logic [7:0]                   lookup_row;
  logic                         lookup_commit;
  logic [BANKS-1:0]             lookup_select    = 9'b0_0000_0010;
  logic                         lookup_hit       = 1'b1;
  logic [BANKS-1:0]             read_request;
  logic [7:0]                   read_row;
  logic                         read_retry;
  logic                         read_grant;
  logic [BANKS*128-1:0]         bank_data        = '0;
  logic [BANKS-1:0]             write_request;
  logic [7:0]                   write_row;
  logic [127:0]                 write_data;
  logic                         write_grant;
  logic                         close_valid;
  logic [27:0]                  close_rate;
  logic [31:0]                  close_distortion;
  logic [3:0]                   close_bank;
  logic                         idle;
  logic                         symbol_written;
  logic                         latency_valid;
  logic                         latency_hit;
  logic [3:0]                   latency_cycles;
  logic                         gap_valid;
  logic [7:0]                   gap_cycles;

  logic                         write_stall      = 1'b0;

  always #1 clk = !clk;

  // Reads are granted at once, writes unless a case stalls the port
  assign read_grant  = |read_request;
  assign write_grant = (|write_request) & ~write_stall;

  pse_lane dut (
    .*
  );

  // -------------------------------------------------------------------
  // Port monitors
  // -------------------------------------------------------------------

  // latency_cycles carries the age of the write granted at the edge
  // before, also for rows that the monitors do not count
  int               ages[$];
  logic             granted = 1'b0;
  logic [BANKS-1:0] waiting = '0;

  always @(posedge clk) begin
    if (granted) begin
      ages.push_back(latency_cycles);
    end
    granted <= (|write_request) & write_grant;
  end

  // A write request holds its bank while it waits for the port
  always @(posedge clk) begin
    if (waiting != '0) begin
      check(write_request == waiting, $sformatf("write request %b changed to %b while waiting",
                                                waiting, write_request));
    end
    waiting <= ((|write_request) && !write_grant) ? write_request : '0;
  end

  // -------------------------------------------------------------------
  // Tasks
  // -------------------------------------------------------------------

  task automatic send(input bit first, input bit last, input logic [7:0] row, input int symbols);
    record            = '0;
    record.first      = first;
    record.last       = last;
    record.row        = row;
    record.nsymbols   = 5'(symbols);
    record.symbol     = 4'd2;
    record_valid      = 1'b1;
    do @(posedge clk); while (!record_pop);
    #0.1 record_valid = 1'b0;
  endtask

  task automatic reset_lane();
    #0.1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
  endtask

  task automatic drain();
    repeat (20) @(posedge clk);
    #0.1;
    check(idle, "lane not idle after the writes");
  endtask

  // Stalls the write port for one cycle at the next write request
  task automatic stall_next_write(input logic [3:0] bank_after);
    fork
      begin
        wait (|write_request);
        #0.1;
        write_stall = 1'b1;
        own_bank    = bank_after;
        @(posedge clk);
        #0.1 write_stall = 1'b0;
      end
    join_none
  endtask

  // -------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------

  initial begin
    reset_lane();

    // Two-row symbol: the second row waits two cycles behind the first
    // in the input register, so it is written two cycles older
    ages.delete();
    send(1'b1, 1'b1, 8'd20, 12);
    drain();
    check(ages.size() == 2, $sformatf("%0d writes for a two-row symbol", ages.size()));
    if (ages.size() == 2) begin
      check(ages[1] == ages[0] + 2, $sformatf("row ages %0d and %0d", ages[0], ages[1]));
    end

    // Single-row symbol whose write waits a cycle while the trial bank
    // input moves on
    own_bank = 4'd1;
    stall_next_write(4'd5);
    send(1'b1, 1'b1, 8'd30, 3);
    drain();

    // The next branch follows at once on another bank while the first
    // write waits
    own_bank = 4'd1;
    stall_next_write(4'd1);
    send(1'b1, 1'b1, 8'd40, 3);
    @(posedge clk);
    #0.1 own_bank = 4'd5;
    send(1'b1, 1'b1, 8'd50, 3);
    drain();

    finish_test("pse_lane_rows");
  end

endmodule
