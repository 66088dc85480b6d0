// ---------------------------------------------------------------------
// tb_pse_counters.sv  Unit test of the core registers and counters
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  localparam int          LANES                  = 4;
  localparam int          SLOTS                  = 2;

  localparam logic [11:0] ADDR_LAMBDA            = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA_ACTIVE     = 12'h008;
  localparam logic [11:0] ADDR_STATUS            = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CLEAR       = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_CLEAR     = 12'h014;
  localparam logic [11:0] ADDR_RECORDS           = 12'h020;
  localparam logic [11:0] ADDR_DROPPED           = 12'h024;
  localparam logic [11:0] ADDR_SYMBOLS           = 12'h028;
  localparam logic [11:0] ADDR_DECISIONS         = 12'h02C;
  localparam logic [11:0] ADDR_MERGES            = 12'h030;
  localparam logic [11:0] ADDR_HIT_LATENCY_MAX   = 12'h034;
  localparam logic [11:0] ADDR_MISS_LATENCY_MAX  = 12'h038;
  localparam logic [11:0] ADDR_DEPENDENT_GAP_MIN = 12'h03C;
  localparam logic [11:0] ADDR_CYCLES            = 12'h040;

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic             clk             = 1'b0;
  logic             rst_n           = 1'b0;
  logic             req             = 1'b0;
  logic             req_write       = 1'b0;
  logic [11:0]      req_addr        = '0;
  logic [31:0]      req_wdata       = '0;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic [15:0]      lambda_pending;
  logic [15:0]      lambda_active   = 16'h0ACE;
  logic [5:0]       errors;
  logic [5:0]       error_set       = '0;
  logic [1:0]       phase           = 2'd1;
  logic             idle            = 1'b1;
  logic [1:0]       records_taken   = '0;
  logic [1:0]       records_dropped = '0;
  logic [LANES-1:0] symbol_written  = '0;
  logic             decision_sent   = 1'b0;
  logic             merge_done      = 1'b0;
  logic [LANES-1:0] latency_valid   = '0;
  logic [LANES-1:0] latency_hit     = '0;
  logic [15:0]      latency_cycles  = '0;
  logic [LANES-1:0] gap_valid       = '0;
  logic [31:0]      gap_cycles      = '0;

  always #1 clk = !clk;

  pse_counters #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) dut (
    .*
  );

  int executions = 0;

  always @(posedge clk) begin
    if (dut.execute === 1'b1) begin
      executions++;
    end
  end

  // Request data never changes while req is high
  always @(req_write or req_addr or req_wdata) begin
    check(!req, "request data changed while req is high");
  end

  // -------------------------------------------------------------------
  // Four-phase access
  // -------------------------------------------------------------------

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    req_write = write;
    req_addr = addr;
    req_wdata = data;
    @(negedge clk);
    req = 1'b1;
    wait_cycles = 0;
    while (ack !== 1'b1 && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(ack === 1'b1, $sformatf("ack for address %h", addr));
    rdata = ack_rdata;
    req = 1'b0;
    wait_cycles = 0;
    while (ack !== 1'b0 && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(ack === 1'b0, $sformatf("ack falls after req for address %h", addr));

    // Leave a write of LAMBDA on the lines, which must not be acted on
    req_write = 1'b1;
    req_addr = ADDR_LAMBDA;
    req_wdata = 32'hDEAD_BEEF;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    check(value === expected, $sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_execute();
    while (dut.execute !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_for_rise();
    while (dut.req_rise !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          executions_before;

    // Reset values
    idle_cycles(4);
    check(ack === 1'b0, "ack low in reset");
    check(lambda_pending === 16'h0, "lambda pending clear in reset");
    check(errors === 6'h0, "errors clear in reset");
    @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(2);
    expect_register(ADDR_LAMBDA, 32'h0, "LAMBDA after reset");
    expect_register(ADDR_LAMBDA_ACTIVE, 32'h0ACE, "LAMBDA_ACTIVE");
    expect_register(ADDR_STATUS, 32'h0001_0100, "STATUS after reset");
    expect_register(ADDR_RECORDS, 32'h0, "RECORDS after reset");
    expect_register(ADDR_HIT_LATENCY_MAX, 32'h0, "HIT_LATENCY_MAX after reset");
    expect_register(ADDR_DEPENDENT_GAP_MIN, 32'hFFFF_FFFF, "DEPENDENT_GAP_MIN after reset");
    expect_register(ADDR_ERROR_CLEAR, 32'h0, "ERROR_CLEAR reads zero");
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads zero");
    expect_register(12'h018, 32'h0, "unmapped address reads zero");
    check(lambda_pending === 16'h0, "lambda untouched by data left on the lines");

    // Lambda
    write_register(ADDR_LAMBDA, 32'hABCD_1234);
    check(lambda_pending === 16'h1234, "lambda pending after write");
    expect_register(ADDR_LAMBDA, 32'h0000_1234, "LAMBDA read back");
    write_register(ADDR_LAMBDA_ACTIVE, 32'h5555);
    write_register(ADDR_STATUS, 32'hFFFF);
    check(lambda_pending === 16'h1234, "write to a read-only register leaves lambda");

    // Sticky errors and clear
    @(negedge clk);
    error_set = 6'b100101;
    @(negedge clk);
    error_set = 6'b000000;
    idle_cycles(3);
    check(errors === 6'b100101, "errors sticky");
    phase = 2'd2;
    idle = 1'b0;
    expect_register(ADDR_STATUS, 32'h0000_0225, "STATUS with errors and phase");
    phase = 2'd1;
    idle = 1'b1;
    write_register(ADDR_ERROR_CLEAR, 32'h0000_0005);
    check(errors === 6'b100000, "error clear by mask");

    // A new error against its clear in the same cycle stays set
    fork
      write_register(ADDR_ERROR_CLEAR, 32'h0000_0022);
      begin
        wait_for_execute();
        error_set = 6'b100010;
        @(negedge clk);
        error_set = 6'b000000;
      end
    join
    check(errors === 6'b100010, $sformatf("error set wins over clear: %b", errors));
    write_register(ADDR_ERROR_CLEAR, 32'h0000_003F);
    check(errors === 6'b000000, "all errors cleared");

    // Event counts
    write_register(ADDR_COUNTER_CLEAR, 32'h0);
    @(negedge clk);
    records_taken = 2'd2;
    records_dropped = 2'd1;
    symbol_written = 4'b1011;
    decision_sent = 1'b1;
    merge_done = 1'b1;
    @(negedge clk);
    records_taken = 2'd1;
    records_dropped = 2'd0;
    symbol_written = 4'b1111;
    decision_sent = 1'b0;
    @(negedge clk);
    records_taken = 2'd0;
    symbol_written = 4'b0000;
    merge_done = 1'b0;
    idle_cycles(3);
    expect_register(ADDR_RECORDS, 32'd3, "RECORDS");
    expect_register(ADDR_DROPPED, 32'd1, "DROPPED");
    expect_register(ADDR_SYMBOLS, 32'd7, "SYMBOLS");
    expect_register(ADDR_DECISIONS, 32'd1, "DECISIONS");
    expect_register(ADDR_MERGES, 32'd2, "MERGES");

    // Monitors take the worst valid lane, hits and misses apart
    @(negedge clk);
    latency_valid = 4'b0111;
    latency_hit = 4'b1101;
    latency_cycles = {4'd15, 4'd6, 4'd8, 4'd5};
    gap_valid = 4'b0110;
    gap_cycles = {8'd1, 8'd3, 8'd7, 8'd1};
    @(negedge clk);
    latency_valid = 4'b1001;
    latency_hit = 4'b0001;
    latency_cycles = {4'd9, 4'd15, 4'd15, 4'd4};
    gap_valid = 4'b0001;
    gap_cycles = {8'd1, 8'd1, 8'd1, 8'd200};
    @(negedge clk);
    latency_valid = 4'b0000;
    gap_valid = 4'b0000;
    idle_cycles(3);
    expect_register(ADDR_HIT_LATENCY_MAX, 32'd6, "HIT_LATENCY_MAX");
    expect_register(ADDR_MISS_LATENCY_MAX, 32'd9, "MISS_LATENCY_MAX");
    expect_register(ADDR_DEPENDENT_GAP_MIN, 32'd3, "DEPENDENT_GAP_MIN");

    // Counter clear against events: the cycle before and the cycle of the
    // clear are lost, the cycle after counts.
    fork
      write_register(ADDR_COUNTER_CLEAR, 32'h0);
      begin
        wait_for_rise();
        decision_sent = 1'b1;
        @(negedge clk);
        check(dut.execute === 1'b1, "clear executes one cycle after the rise");
        merge_done = 1'b1;
        gap_valid = 4'b0001;
        gap_cycles = 32'd2;
        latency_valid = 4'b0001;
        latency_hit = 4'b0001;
        latency_cycles = 16'd5;
        @(negedge clk);
        merge_done = 1'b0;
        gap_valid = 4'b0000;
        latency_valid = 4'b0000;
        records_taken = 2'd2;
        @(negedge clk);
        decision_sent = 1'b0;
        records_taken = 2'd0;
      end
    join
    idle_cycles(3);
    expect_register(ADDR_DECISIONS, 32'd1, "DECISIONS: clear wins over the event of its cycle");
    expect_register(ADDR_MERGES, 32'd0, "MERGES: event in the clear cycle lost");
    expect_register(ADDR_RECORDS, 32'd2, "RECORDS: event after the clear counts");
    expect_register(ADDR_DEPENDENT_GAP_MIN, 32'hFFFF_FFFF, "DEPENDENT_GAP_MIN clears to all ones");
    expect_register(ADDR_HIT_LATENCY_MAX, 32'd0, "HIT_LATENCY_MAX: event in the clear cycle lost");

    // Saturation
    @(negedge clk);
    dut.records_count = 32'hFFFF_FFFD;
    dut.symbols_count = 32'hFFFF_FFFE;
    dut.dropped_count = 32'hFFFF_FFFF;
    dut.decisions_count = 32'hFFFF_FFFF;
    dut.merges_count = 32'hFFFF_FFFE;
    dut.cycles_count = 32'hFFFF_FFF0;
    records_taken = 2'd2;
    records_dropped = 2'd2;
    symbol_written = 4'b1111;
    decision_sent = 1'b1;
    merge_done = 1'b1;
    idle_cycles(24);
    records_taken = 2'd0;
    records_dropped = 2'd0;
    symbol_written = 4'b0000;
    decision_sent = 1'b0;
    merge_done = 1'b0;
    idle_cycles(2);
    expect_register(ADDR_RECORDS, 32'hFFFF_FFFF, "RECORDS saturates");
    expect_register(ADDR_DROPPED, 32'hFFFF_FFFF, "DROPPED saturates");
    expect_register(ADDR_SYMBOLS, 32'hFFFF_FFFF, "SYMBOLS saturates");
    expect_register(ADDR_DECISIONS, 32'hFFFF_FFFF, "DECISIONS saturates");
    expect_register(ADDR_MERGES, 32'hFFFF_FFFF, "MERGES saturates");
    expect_register(ADDR_CYCLES, 32'hFFFF_FFFF, "CYCLES saturates");

    // A request held across a core reset, before it was seen, is not acted on
    executions_before = executions;
    @(negedge clk);
    req_write = 1'b1;
    req_addr = ADDR_LAMBDA;
    req_wdata = 32'h5555;
    @(negedge clk);
    req = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    idle_cycles(3);
    rst_n = 1'b1;
    idle_cycles(30);
    check(executions == executions_before, "request held across a reset before it was seen: not acted on");
    check(ack === 1'b0, "no ack for a request held across a reset");
    check(lambda_pending === 16'h0, "lambda clear after reset");
    req = 1'b0;
    idle_cycles(4);
    check(executions == executions_before, "falling request after reset: not acted on");
    expect_register(ADDR_LAMBDA, 32'h0, "LAMBDA after a reset with a held request");
    expect_register(ADDR_RECORDS, 32'h0, "RECORDS cleared by reset");
    expect_register(ADDR_DEPENDENT_GAP_MIN, 32'hFFFF_FFFF, "DEPENDENT_GAP_MIN set by reset");

    // The same after the request was acted on
    @(negedge clk);
    req_write = 1'b1;
    req_addr = ADDR_LAMBDA;
    req_wdata = 32'h6666;
    @(negedge clk);
    req = 1'b1;
    while (ack !== 1'b1) begin
      @(negedge clk);
    end
    check(lambda_pending === 16'h6666, "write done before the reset");
    executions_before = executions;
    rst_n = 1'b0;
    idle_cycles(3);
    rst_n = 1'b1;
    idle_cycles(30);
    check(executions == executions_before, "request acted on and held across a reset: not acted on again");
    check(ack === 1'b0, "ack cleared by reset");
    check(lambda_pending === 16'h0, "lambda cleared by reset");
    req = 1'b0;
    idle_cycles(4);

    // A request that rises in the first cycle after a reset ends is acted
    // on. One that is already high when the reset ends is not, which the
    // pclk side avoids by waiting for its own view of the reset to end.
    @(negedge clk);
    rst_n = 1'b0;
    req_write = 1'b1;
    req_addr = ADDR_LAMBDA;
    req_wdata = 32'h7777;
    idle_cycles(3);
    rst_n = 1'b1;
    @(negedge clk);
    req = 1'b1;
    while (ack !== 1'b1) begin
      @(negedge clk);
    end
    req = 1'b0;
    while (ack !== 1'b0) begin
      @(negedge clk);
    end
    check(lambda_pending === 16'h7777, "write in the first cycle after reset");
    expect_register(ADDR_LAMBDA, 32'h7777, "LAMBDA after a write at the end of reset");
    finish_test("pse_counters");
  end

endmodule
