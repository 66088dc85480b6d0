// ---------------------------------------------------------------------
// tb_pse_apb.sv  Unit test of the APB slave against a core model
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module tb;

  `include "tb_check.svh"

  localparam logic [31:0] ID_VALUE = 32'h5053_0104;

  // -------------------------------------------------------------------
  // Clocks, resets and device under test
  // -------------------------------------------------------------------

  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack         = 1'b0;
  logic [31:0] ack_rdata   = '0;
  logic        prst_n;
  logic        core_flag_n;

  always #5 pclk = !pclk;

  pse_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n     (prst_n)
  );

  pse_reset_sync u_core_flag (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_flag_n)
  );

  pse_apb #(
    .LANES (4)
  ) dut (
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

  // -------------------------------------------------------------------
  // Core model
  // -------------------------------------------------------------------

  bit          hold          = 1'b0;
  realtime     ack_delay     = 7ns;
  realtime     release_delay = 7ns;
  int          requests      = 0;
  int          raises        = 0;
  logic        seen_write;
  logic [11:0] seen_addr;
  logic [31:0] seen_wdata;

  initial begin
    forever begin
      wait (req === 1'b1 && core_rst_n === 1'b1 && !hold);
      #(ack_delay);
      if (req === 1'b1 && core_rst_n === 1'b1 && !hold) begin
        requests++;
        seen_write = req_write;
        seen_addr = req_addr;
        seen_wdata = req_wdata;
        ack_rdata = 32'hC0DE_0000 | 32'(req_addr);
        ack = 1'b1;
        wait (req === 1'b0 || core_rst_n === 1'b0);
        if (core_rst_n === 1'b1) begin
          #(release_delay);
        end
        ack = 1'b0;
      end
    end
  end

  always @(negedge core_rst_n) begin
    ack = 1'b0;
  end

  // -------------------------------------------------------------------
  // Protocol monitors
  // -------------------------------------------------------------------

  logic prst_n_at_edge = 1'b0;

  always @(posedge pclk) begin
    prst_n_at_edge <= prst_n;
  end

  always @(negedge pclk) begin
    if (!prst_n_at_edge) begin
      check(apb_pready === 1'b0, "pready high in APB reset");
    end
    if (!(apb_pready && !apb_pslverr && apb_psel && apb_penable && !apb_pwrite)) begin
      check(apb_prdata === 32'h0, "prdata not zero outside a good read");
    end
    if ($time > 40ns) begin
      check(!$isunknown({apb_pready, req}), "pready or req unknown after reset");
    end
  end

  always @(posedge req) begin
    raises++;
    check(ack === 1'b0, "req raised while ack is high");
  end

  always @(req_write or req_addr or req_wdata) begin
    check(req !== 1'b1, "request data changed while req is high");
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

  task automatic apb_finish(output logic [31:0] rdata, output bit error, output int waits);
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
                     output logic [31:0] rdata, output bit error, output int waits);
    apb_start(write, addr, data);
    apb_finish(rdata, error, waits);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          first;
    first = raises;
    apb(write, addr, 32'hFFFF_FFFF, rdata, error, waits);
    check(error && rdata == 32'h0 && waits == 0,
          $sformatf("%s: error %0d data %h waits %0d", what, error, rdata, waits));
    check(raises == first, $sformatf("%s: no request", what));
  endtask

  task automatic expect_good(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          first;
    first = requests;
    apb(write, addr, data, rdata, error, waits);
    check(!error && rdata == expected, $sformatf("%s: error %0d data %h", what, error, rdata));
    check(requests == first + 1, $sformatf("%s: one request", what));
    check(seen_write == write && seen_addr == addr && (!write || seen_wdata == data),
          $sformatf("%s: request fields", what));
  endtask

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          first;

    // A transfer started in APB reset completes after it
    repeat (3) @(posedge pclk);
    #2;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    apb(1'b0, 12'h000, 32'h0, rdata, error, waits);
    check(!error && rdata == ID_VALUE, $sformatf("ID at the end of reset: %h", rdata));
    repeat (4) @(posedge pclk);

    // Local answers
    apb(1'b0, 12'h000, 32'h0, rdata, error, waits);
    check(!error && rdata == ID_VALUE && waits == 0, "ID read without wait states");
    expect_error(1'b1, 12'h000, "write of ID");
    expect_error(1'b1, 12'h008, "write of LAMBDA_ACTIVE");
    expect_error(1'b1, 12'h00C, "write of STATUS");
    expect_error(1'b1, 12'h020, "write of RECORDS");
    expect_error(1'b1, 12'h040, "write of CYCLES");
    expect_error(1'b0, 12'h010, "read of ERROR_CLEAR");
    expect_error(1'b0, 12'h014, "read of COUNTER_CLEAR");
    expect_error(1'b0, 12'h018, "read of unmapped 0x018");
    expect_error(1'b1, 12'h01C, "write of unmapped 0x01C");
    expect_error(1'b0, 12'h044, "read of unmapped 0x044");
    expect_error(1'b0, 12'hFFC, "read of unmapped 0xFFC");
    expect_error(1'b0, 12'h005, "read of unaligned 0x005");

    // Core accesses
    expect_good(1'b1, 12'h004, 32'h0000_1234, 32'h0, "write of LAMBDA");
    expect_good(1'b0, 12'h004, 32'h0, 32'hC0DE_0004, "read of LAMBDA");
    expect_good(1'b0, 12'h03C, 32'h0, 32'hC0DE_003C, "read of DEPENDENT_GAP_MIN");
    expect_good(1'b1, 12'h014, 32'h0, 32'h0, "write of COUNTER_CLEAR");

    // The next request waits for ack to fall
    release_delay = 200ns;
    expect_good(1'b1, 12'h010, 32'h3F, 32'h0, "write of ERROR_CLEAR, slow ack release");
    apb(1'b0, 12'h008, 32'h0, rdata, error, waits);
    check(!error && rdata == 32'hC0DE_0008 && waits > 18, $sformatf("read behind a slow ack release waits %0d", waits));
    release_delay = 7ns;

    // Core held in reset: completes at once with an error
    core_rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    first = raises;
    apb(1'b0, 12'h004, 32'h0, rdata, error, waits);
    check(error && rdata == 32'h0 && waits == 0, "read of LAMBDA in core reset");
    apb(1'b1, 12'h004, 32'h99, rdata, error, waits);
    check(error && waits == 0, "write of LAMBDA in core reset");
    apb(1'b0, 12'h000, 32'h0, rdata, error, waits);
    check(!error && rdata == ID_VALUE, "ID read in core reset");
    check(raises == first, "no request in core reset");
    core_rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    expect_good(1'b0, 12'h020, 32'h0, 32'hC0DE_0020, "read after core reset");

    // A core reset pulse of three core cycles during a waiting write
    hold = 1'b1;
    first = requests;
    apb_start(1'b1, 12'h004, 32'h0000_4321);
    wait (req === 1'b1);
    #13;
    core_rst_n = 1'b0;
    #3.333;
    core_rst_n = 1'b1;
    apb_finish(rdata, error, waits);
    check(error && rdata == 32'h0, "waiting write completes with an error after a short core reset");
    check(waits < 8, $sformatf("error after the short core reset within %0d cycles", waits));
    check(req === 1'b0, "request dropped after the short core reset");
    hold = 1'b0;
    check(requests == first, "write not taken by the core");
    expect_good(1'b0, 12'h004, 32'h0, 32'hC0DE_0004, "read after the short core reset");

    // A core reset while the access still waits for ack to fall
    release_delay = 300ns;
    expect_good(1'b1, 12'h004, 32'h1, 32'h0, "write before a core reset");
    first = raises;
    apb_start(1'b0, 12'h004, 32'h0);
    repeat (3) @(posedge pclk);
    check(req === 1'b0, "request held back while ack is high");
    #2;
    core_rst_n = 1'b0;
    #3.333;
    core_rst_n = 1'b1;
    apb_finish(rdata, error, waits);
    check(error && rdata == 32'h0, "access waiting for ack low completes with an error after a core reset");
    check(raises == first, "no request raised for it");
    release_delay = 7ns;
    repeat (6) @(posedge pclk);

    // APB reset alone in the middle of a waiting write
    hold = 1'b1;
    apb_start(1'b1, 12'h004, 32'h0000_5678);
    wait (req === 1'b1);
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1;
    check(req === 1'b0, "request dropped in APB reset");
    check(req_write === 1'b1 && req_addr == 12'h004 && req_wdata == 32'h0000_5678, "request data kept in APB reset");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    hold = 1'b0;
    repeat (4) @(posedge pclk);
    check(apb_pready === 1'b0, "no completion in APB reset");
    #2;
    presetn = 1'b1;

    // Access in the first cycle after the APB reset ends
    expect_good(1'b0, 12'h008, 32'h0, 32'hC0DE_0008, "read in the first cycle after APB reset");

    // APB reset after the core answered, with ack still high
    release_delay = 200ns;
    apb_start(1'b1, 12'h004, 32'h0000_9ABC);
    wait (ack === 1'b1);
    #1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    expect_good(1'b0, 12'h00C, 32'h0, 32'hC0DE_000C, "read after an APB reset with ack high");
    release_delay = 7ns;
    finish_test("pse_apb");
  end

endmodule
