// ---------------------------------------------------------------------
// tb_pse_crossing.sv  Unit test of the APB to core register crossing
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  // -------------------------------------------------------------------
  // Clocks, resets and devices under test
  // -------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        prst_n;
  logic        core_rst_n;
  logic        core_flag_n;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic [15:0] lambda_pending;
  logic [5:0]  errors;
  logic [1:0]  records_taken = '0;

  always #0.5555 clk = !clk;
  always #5 pclk = !pclk;

  pse_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n     (prst_n)
  );

  pse_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  pse_reset_sync u_core_flag (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_flag_n)
  );

  pse_apb #(
    .LANES (4)
  ) u_apb (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_in_reset (!core_flag_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  pse_counters #(
    .LANES (4),
    .SLOTS (2)
  ) u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .lambda_pending  (lambda_pending),
    .lambda_active   (16'h0ACE),
    .errors          (errors),
    .error_set       (6'h0),
    .phase           (2'd1),
    .idle            (1'b1),
    .records_taken   (records_taken),
    .records_dropped (2'd0),
    .symbol_written  (4'h0),
    .decision_sent   (1'b0),
    .merge_done      (1'b0),
    .latency_valid   (4'h0),
    .latency_hit     (4'h0),
    .latency_cycles  (16'h0),
    .gap_valid       (4'h0),
    .gap_cycles      (32'h0)
  );

  int executions = 0;

  always @(posedge clk) begin
    if (u_counters.execute === 1'b1) begin
      executions++;
    end
  end

  // -------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------

  task automatic apb_start(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
  endtask

  task automatic apb_finish(output logic [31:0] rdata, output bit error);
    int waits;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1 || waits > 200) begin
        break;
      end
      waits++;
    end
    check(apb_pready === 1'b1, $sformatf("transfer to %h completes", apb_paddr));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    apb_start(write, addr, data);
    apb_finish(rdata, error);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit          error;
    apb(1'b0, addr, 32'h0, rdata, error);
    check(!error && rdata === expected, $sformatf("%s: error %0d data %h, expected %h", what, error, rdata, expected));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit          error;
    apb(1'b1, addr, data, rdata, error);
    check(!error && rdata === 32'h0, $sformatf("%s: error %0d", what, error));
  endtask

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          first;

    repeat (3) @(posedge pclk);
    #2;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Normal traffic
    expect_read(12'h000, 32'h5053_0104, "ID");
    expect_write(12'h004, 32'h0000_1234, "write of LAMBDA");
    check(lambda_pending === 16'h1234, "lambda pending written");
    expect_read(12'h004, 32'h0000_1234, "LAMBDA read back");
    expect_read(12'h008, 32'h0000_0ACE, "LAMBDA_ACTIVE");
    expect_read(12'h00C, 32'h0001_0100, "STATUS");
    expect_write(12'h014, 32'h0, "COUNTER_CLEAR");
    @(negedge clk);
    records_taken = 2'd1;
    repeat (10) @(negedge clk);
    records_taken = 2'd0;
    expect_read(12'h020, 32'd10, "RECORDS");
    apb(1'b1, 12'h020, 32'h5, rdata, error);
    check(error, "write of RECORDS is an error");
    expect_read(12'h020, 32'd10, "RECORDS unchanged by a refused write");

    // A core reset pulse of three core cycles during a waiting write
    first = executions;
    apb_start(1'b1, 12'h004, 32'h0000_4321);
    wait (req === 1'b1);
    #0.2;
    rst_n = 1'b0;
    #3.333;
    rst_n = 1'b1;
    apb_finish(rdata, error);
    check(error && rdata === 32'h0, "waiting write completes with an error after a three-cycle core reset");
    check(executions == first, "the write is not acted on");
    check(lambda_pending === 16'h0, "lambda cleared by the core reset");
    expect_read(12'h004, 32'h0, "LAMBDA after the core reset");
    expect_read(12'h020, 32'h0, "RECORDS after the core reset");

    // Access in the first cycle after the core reset ends
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    apb(1'b1, 12'h004, 32'h0000_0042, rdata, error);
    check(error || lambda_pending === 16'h0042, "write at the end of a core reset has full effect or an error");
    wait (core_flag_n === 1'b1);
    expect_write(12'h004, 32'h0000_0043, "write once the core reset is over");
    check(lambda_pending === 16'h0043, "lambda written after the core reset");

    // APB reset alone in the middle of a write
    expect_write(12'h004, 32'h0000_2222, "write before an APB reset");
    first = executions;
    apb_start(1'b1, 12'h004, 32'h0000_3333);
    wait (req === 1'b1);
    #0.5;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge pclk);
    check(apb_pready === 1'b0, "no completion in APB reset");
    #2;
    presetn = 1'b1;
    apb(1'b0, 12'h004, 32'h0, rdata, error);
    check(!error && (rdata === 32'h2222 || rdata === 32'h3333),
          $sformatf("write cut by an APB reset has full effect or none: %h", rdata));
    check(rdata[15:0] === lambda_pending, "read agrees with the pending lambda");
    check(executions <= first + 2, "at most the cut write and the read were acted on");
    expect_read(12'h000, 32'h5053_0104, "ID after the APB reset");
    expect_write(12'h004, 32'h0000_4444, "write after the APB reset");
    check(lambda_pending === 16'h4444, "lambda written after the APB reset");

    // Lambda is kept across an APB reset
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    expect_read(12'h004, 32'h0000_4444, "lambda kept across an APB reset");
    finish_test("pse_crossing");
  end

endmodule
