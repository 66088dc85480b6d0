// ---------------------------------------------------------------------
// pse_tb.sv  Self-checking top-level testbench of pse
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module pse_tb;

  import pse_model_pkg::*;
  import pse_stimulus_pkg::*;

  localparam int SLOTS       = 2;
  localparam int SCAN_CHAINS = 20;

  // Register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_LAMBDA        = 12'h004;
  localparam bit [11:0] REG_LAMBDA_ACTIVE = 12'h008;
  localparam bit [11:0] REG_STATUS        = 12'h00C;
  localparam bit [11:0] REG_ERROR_CLEAR   = 12'h010;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h014;
  localparam bit [11:0] REG_RECORDS       = 12'h020;
  localparam bit [11:0] REG_DROPPED       = 12'h024;
  localparam bit [11:0] REG_SYMBOLS       = 12'h028;
  localparam bit [11:0] REG_DECISIONS     = 12'h02C;
  localparam bit [11:0] REG_MERGES        = 12'h030;
  localparam bit [11:0] REG_HIT           = 12'h034;
  localparam bit [11:0] REG_MISS          = 12'h038;
  localparam bit [11:0] REG_GAP           = 12'h03C;
  localparam bit [11:0] REG_CYCLES        = 12'h040;

  // ===================================================================
  // Ports and design
  // ===================================================================

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     cand_valid = 1'b0;
  logic                     cand_ready;
  logic [SLOTS-1:0]         cand_keep = '0;
  logic [128*SLOTS-1:0]     cand_data = '0;
  logic                     dec_valid;
  logic                     dec_ready = 1'b0;
  logic [63:0]              dec_data;
  logic                     ctxld_valid = 1'b0;
  logic                     ctxld_ready;
  logic [7:0]               ctxld_addr = '0;
  logic [127:0]             ctxld_data = '0;
  logic                     ctxst_valid;
  logic                     ctxst_ready = 1'b0;
  logic [7:0]               ctxst_addr;
  logic [127:0]             ctxst_data;
  logic                     pclk = 1'b0;
  logic                     presetn = 1'b0;
  logic                     apb_psel = 1'b0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite = 1'b0;
  logic [11:0]              apb_paddr = '0;
  logic [31:0]              apb_pwdata = '0;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  pse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_keep   (cand_keep),
    .cand_data   (cand_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .ctxld_valid (ctxld_valid),
    .ctxld_ready (ctxld_ready),
    .ctxld_addr  (ctxld_addr),
    .ctxld_data  (ctxld_data),
    .ctxst_valid (ctxst_valid),
    .ctxst_ready (ctxst_ready),
    .ctxst_addr  (ctxst_addr),
    .ctxst_data  (ctxst_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===================================================================
  // Run control
  // ===================================================================

  string           test_name = "workload";
  int              seed = 1;
  real             period_ns = 1.111;
  longint          watchdog_cycles = 200000;

  pse_model        model;
  pse_random       random;
  pse_random       driver_random;
  int              lanes = 4;

  int              failures;
  string           first_failure;
  bit              finishing;

  function automatic void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= 12)
      $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    finishing = 1;
    foreach (model.faults[i])
      fail({"bench stimulus: ", model.faults[i]});
    if (failures == 0) begin
      $display("run %s: %0d records, %0d symbols, %0d decisions, %0d forced, %0d stored rows",
               test_name, model.stat_records, model.stat_symbols, model.stat_decisions,
               model.stat_forced, stored_rows);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks, first: %s", test_name, failures, first_failure);
    end
    $finish;
  endtask

  // ===================================================================
  // Clocks
  // ===================================================================

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  // The APB clock starts at an odd offset and never lines up with clk
  initial begin
    #(2.345);
    forever begin
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  // ===================================================================
  // Reset bookkeeping
  // ===================================================================

  // A transfer in the first two edges after a reset is asserted is still
  // allowed, because the synchronized reset reaches the port flops only
  // then. From the third edge, and in the two edges after release, the
  // logic behind the port is in reset and no transfer may take place.
  longint          cycle;
  int              core_fall_edges = 0;
  int              core_rise_edges = 1000;
  bit              core_reset_open = 1'b1;
  bit              core_judged;
  int              core_resets;
  bit              store_rows_seen;
  int              pclk_fall_edges = 0;
  int              pclk_rise_edges = 1000;
  bit              apb_judged;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_reset_open = 1'b1;
    cand_flush();
    ctxld_flush();
  end

  always @(posedge rst_n)
    core_rise_edges = 0;

  always @(negedge presetn)
    pclk_fall_edges = 0;

  always @(posedge presetn)
    pclk_rise_edges = 0;

  function automatic bit core_blocked();
    return (!rst_n && core_fall_edges >= 3) || (rst_n && core_rise_edges <= 2);
  endfunction

  function automatic bit apb_blocked();
    return (!presetn && pclk_fall_edges >= 3) || (presetn && pclk_rise_edges <= 2);
  endfunction

  // ===================================================================
  // Candidate, context and decision ports
  // ===================================================================

  beat_t           beats[$];
  beat_t           beat_next;
  bit              beat_loaded;
  int              beat_idle;
  bit              beat_presenting;
  longint          beats_accepted;
  longint          first_accept_cycle;
  longint          last_accept_cycle;
  longint          decide_accept_cycles[$];

  typedef struct {
    bit [7:0]   address;
    bit [127:0] data;
    int         gap;
  } load_t;

  load_t           loads[$];
  load_t           load_next;
  bit              load_loaded;
  int              load_idle;
  bit              load_presenting;
  longint          loads_accepted;
  longint          first_load_cycle;

  longint          decisions_taken;
  longint          last_decision_cycle;
  longint          decision_latency[$];
  bit              dec_waiting;
  logic [63:0]     dec_held;
  int              dec_ready_percent = 100;
  int              dec_stall_percent = 0;
  int              dec_stall_left;
  bit              dec_ready_force_low;

  int              stored_rows;
  int              store_index;
  bit              ctxst_waiting;
  logic [135:0]    ctxst_held;
  int              ctxst_ready_percent = 100;
  int              ctxst_stall_percent = 0;
  int              ctxst_stall_left;
  bit              ctxst_ready_force_low;

  function automatic void cand_flush();
    beats.delete();
    beat_loaded     = 1'b0;
    beat_presenting = 1'b0;
    cand_valid      = 1'b0;
  endfunction

  function automatic void ctxld_flush();
    loads.delete();
    load_loaded     = 1'b0;
    load_presenting = 1'b0;
    ctxld_valid     = 1'b0;
  endfunction

  function automatic void accept_beat();
    int earlier = model.expect_decisions.size();
    model.beat(cand_keep, cand_data);
    for (int i = earlier; i < model.expect_decisions.size(); i++)
      decide_accept_cycles.push_back(cycle);
    if (beats_accepted == 0)
      first_accept_cycle = cycle;
    beats_accepted++;
    last_accept_cycle = cycle;
  endfunction

  function automatic void take_decision();
    decision_t expected;
    if (model.expect_decisions.size() == 0) begin
      fail($sformatf("unexpected decision %s", decision_text(dec_data)));
      return;
    end
    expected = model.expect_decisions.pop_front();
    if (dec_data !== expected)
      fail($sformatf("decision %0d is %s, expected %s", decisions_taken,
                     decision_text(dec_data), decision_text(expected)));
    decision_latency.push_back(cycle - decide_accept_cycles.pop_front());
    decisions_taken++;
    last_decision_cycle = cycle;
  endfunction

  function automatic void take_row();
    row_t expected;
    if (model.expect_rows.size() == 0) begin
      fail($sformatf("unexpected stored row %0d", ctxst_addr));
      return;
    end
    expected = model.expect_rows.pop_front();
    if (ctxst_addr !== store_index[7:0])
      fail($sformatf("stored row address %0d, expected %0d", ctxst_addr, store_index));
    if (ctxst_data !== expected)
      fail($sformatf("stored row %0d is %h, expected %h", store_index, ctxst_data, expected));
    store_rows_seen = 1'b1;
    store_index++;
    stored_rows++;
    if (store_index == 256) begin
      store_index     = 0;
      store_rows_seen = 1'b0;
      model.store_done();
    end
  endfunction

  function automatic bit draw_ready(int percent, int stall_percent, ref int stall_left);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_percent > 0 && driver_random.chance(stall_percent)) begin
      stall_left = driver_random.range(20, 160);
      return 1'b0;
    end
    return (percent >= 100) ? 1'b1 : driver_random.chance(percent);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (core_fall_edges < 1000)
      core_fall_edges++;
    if (core_rise_edges < 1000)
      core_rise_edges++;

    // Outputs are judged once the first reset has acted
    if (!rst_n && core_fall_edges >= 3)
      core_judged = 1'b1;
    if (core_judged && $isunknown({cand_ready, dec_valid, ctxld_ready, ctxst_valid}))
      fail($sformatf("unknown control output: cand_ready %b dec_valid %b ctxld_ready %b ctxst_valid %b",
                     cand_ready, dec_valid, ctxld_ready, ctxst_valid));
    if (core_blocked() && (cand_ready === 1'b1 || ctxld_ready === 1'b1 || dec_valid === 1'b1 ||
                           ctxst_valid === 1'b1) && !rst_n)
      fail("a core port is active while the core is in reset");

    // Candidate beats
    if (cand_valid && cand_ready === 1'b1) begin
      if (core_blocked())
        fail("candidate beat accepted while the core is in reset");
      else if (model.phase != PHASE_RUN)
        fail($sformatf("candidate beat accepted in phase %0d", model.phase));
      accept_beat();
      beat_presenting = 1'b0;
      cand_valid <= 1'b0;
    end

    // Context rows
    if (ctxld_valid && ctxld_ready === 1'b1) begin
      if (core_blocked())
        fail("context row accepted while the core is in reset");
      else if (model.phase != PHASE_LOAD)
        fail($sformatf("context row accepted in phase %0d", model.phase));
      if (loads_accepted == 0)
        first_load_cycle = cycle;
      loads_accepted++;
      model.load(ctxld_addr, ctxld_data);
      load_presenting = 1'b0;
      ctxld_valid <= 1'b0;
    end

    // Decisions
    if (core_judged && dec_valid === 1'b1 && dec_ready) begin
      if (core_blocked())
        fail("decision sent while the core is in reset");
      take_decision();
    end
    if (dec_waiting && rst_n && core_fall_edges >= 1000 && (dec_valid !== 1'b1 || dec_data !== dec_held))
      fail("decision withdrawn or changed before it was taken");
    dec_waiting = core_judged && rst_n && dec_valid === 1'b1 && !dec_ready;
    dec_held    = dec_data;

    // Stored rows
    if (core_judged && ctxst_valid === 1'b1 && ctxst_ready) begin
      if (core_blocked())
        fail("row stored while the core is in reset");
      take_row();
    end
    if (ctxst_waiting && rst_n && core_fall_edges >= 1000 &&
        (ctxst_valid !== 1'b1 || {ctxst_addr, ctxst_data} !== ctxst_held))
      fail("stored row withdrawn or changed before it was taken");
    ctxst_waiting = core_judged && rst_n && ctxst_valid === 1'b1 && !ctxst_ready;
    ctxst_held    = {ctxst_addr, ctxst_data};

    // Model reset once the reset has reached the ports
    if (core_reset_open && core_fall_edges == 2) begin
      model.reset(!(model.phase == PHASE_RUN || (model.phase == PHASE_STORE && !store_rows_seen)));
      decide_accept_cycles.delete();
      store_index     = 0;
      store_rows_seen = 1'b0;
      core_reset_open = 1'b0;
      core_resets++;
    end

    // Drive the next beat
    if (!beat_presenting) begin
      if (!beat_loaded && beats.size() > 0) begin
        beat_next   = beats.pop_front();
        beat_loaded = 1'b1;
        beat_idle   = beat_next.gap;
      end
      if (beat_loaded) begin
        if (beat_idle > 0) begin
          beat_idle--;
        end else begin
          cand_valid      <= 1'b1;
          cand_keep       <= beat_next.keep;
          cand_data       <= beat_next.data;
          beat_presenting = 1'b1;
          beat_loaded     = 1'b0;
        end
      end
    end

    // Drive the next context row
    if (!load_presenting) begin
      if (!load_loaded && loads.size() > 0) begin
        load_next   = loads.pop_front();
        load_loaded = 1'b1;
        load_idle   = load_next.gap;
      end
      if (load_loaded) begin
        if (load_idle > 0) begin
          load_idle--;
        end else begin
          ctxld_valid     <= 1'b1;
          ctxld_addr      <= load_next.address;
          ctxld_data      <= load_next.data;
          load_presenting = 1'b1;
          load_loaded     = 1'b0;
        end
      end
    end

    // Output stalls
    dec_ready   <= !dec_ready_force_low &&
                   draw_ready(dec_ready_percent, dec_stall_percent, dec_stall_left);
    ctxst_ready <= !ctxst_ready_force_low &&
                   draw_ready(ctxst_ready_percent, ctxst_stall_percent, ctxst_stall_left);

    if (cycle > watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ===================================================================
  // APB
  // ===================================================================

  // Tasks wait for this block's event and read what it sampled, so that
  // they see the values of the edge in every simulator.
  event            apb_edge;
  bit              apb_seen_ready;
  bit              apb_seen_error;
  bit [31:0]       apb_seen_data;

  always @(posedge pclk) begin
    if (pclk_fall_edges < 1000)
      pclk_fall_edges++;
    if (pclk_rise_edges < 1000)
      pclk_rise_edges++;
    if (!presetn && pclk_fall_edges >= 3)
      apb_judged = 1'b1;
    if (apb_judged) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown APB control output: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (apb_blocked() && apb_pready === 1'b1)
        fail("apb_pready high while the APB side is in reset");
      if (!(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0) &&
          apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata is %h outside a good read", apb_prdata));
    end
    apb_seen_ready = apb_pready === 1'b1;
    apb_seen_error = apb_pslverr === 1'b1;
    apb_seen_data  = apb_prdata;
    -> apb_edge;
  end

  function automatic bit register_error(bit write, bit [11:0] address);
    case (address)
      REG_LAMBDA:                                     return 1'b0;
      REG_ERROR_CLEAR, REG_COUNTER_CLEAR:             return !write;
      REG_ID, REG_LAMBDA_ACTIVE, REG_STATUS, REG_RECORDS, REG_DROPPED, REG_SYMBOLS, REG_DECISIONS,
      REG_MERGES, REG_HIT, REG_MISS, REG_GAP, REG_CYCLES:
                                                      return write;
      default:                                        return 1'b1;
    endcase
  endfunction

  // One access. An APB reset during it ends it without completion.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit completed,
                            output int waits);
    completed = 1'b0;
    error     = 1'b0;
    rdata     = '0;
    waits     = 0;
    @(apb_edge);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(apb_edge);
    apb_penable <= 1'b1;
    forever begin
      @(apb_edge);
      if (!presetn)
        break;
      if (apb_seen_ready) begin
        completed = 1'b1;
        rdata     = apb_seen_data;
        error     = apb_seen_error;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h hangs", address));
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // Access with the model's side effects and the map's error rule
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit expect_error = 0);
    bit error;
    bit completed;
    int waits;
    apb_access(write, address, wdata, rdata, error, completed, waits);
    if (!completed) begin
      fail($sformatf("APB access to %h did not complete", address));
      return;
    end
    if (error !== (register_error(write, address) | expect_error))
      fail($sformatf("APB %s of %h: pslverr %b, expected %b", write ? "write" : "read", address,
                     error, register_error(write, address) | expect_error));
    if (write && !error) begin
      case (address)
        REG_LAMBDA:        model.write_lambda(wdata[15:0]);
        REG_ERROR_CLEAR:   model.clear_errors(wdata[5:0]);
        REG_COUNTER_CLEAR: model.clear_counters();
        default: ;
      endcase
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // ===================================================================
  // Sequencing helpers
  // ===================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(beat_t list[$]);
    foreach (list[i])
      beats.push_back(list[i]);
  endtask

  task automatic send_records(record_t records[$], int single_percent = 0, int gap_percent = 0,
                              int gap_max = 3);
    beat_t list[$];
    pack_beats(list, records, random, single_percent, gap_percent, gap_max);
    send(list);
  endtask

  task automatic send_record(record_t record, int gap = 0);
    beats.push_back(single_beat(record, gap));
  endtask

  // Every beat taken, every decision and stored row checked
  task automatic wait_drained(string what, int limit = 60000);
    int waited = 0;
    while (beats.size() != 0 || beat_loaded || beat_presenting || model.expect_decisions.size() != 0 ||
           model.expect_rows.size() != 0 || model.phase == PHASE_STORE) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: stuck with %0d beats, %0d decisions and %0d rows outstanding, phase %0d",
                       what, beats.size() + beat_loaded + beat_presenting, model.expect_decisions.size(),
                       model.expect_rows.size(), model.phase));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(string what);
    bit [31:0] status;
    int        polls = 0;
    wait_drained(what);
    forever begin
      reg_read(REG_STATUS, status);
      if (status[16])
        break;
      polls++;
      if (polls > 300) begin
        fail($sformatf("%s: STATUS idle never rises (%h)", what, status));
        break;
      end
    end
  endtask

  // Errors, phase, counters and lambdas against the model
  task automatic checkpoint(string what);
    bit [31:0] status;
    bit [31:0] value;
    int        low;
    int        high;
    wait_idle(what);
    reg_read(REG_STATUS, status);
    if (status[5:0] !== model.errors)
      fail($sformatf("%s: error bits %b, expected %b", what, status[5:0], model.errors));
    if (status[9:8] !== model.phase[1:0])
      fail($sformatf("%s: phase %0d, expected %0d", what, status[9:8], model.phase));
    if (model.counters_known) begin
      reg_expect(REG_RECORDS, model.records, {what, " RECORDS"});
      reg_expect(REG_SYMBOLS, model.symbols, {what, " SYMBOLS"});
      reg_expect(REG_DECISIONS, model.decisions, {what, " DECISIONS"});
      reg_read(REG_DROPPED, value);
      low  = model.dropped + model.keep_slots;
      high = model.dropped + SLOTS * model.keep_beats;
      if (value != low && value != high)
        fail($sformatf("%s: DROPPED %0d, expected %0d or %0d", what, value, low, high));
    end
    reg_expect(REG_LAMBDA, {16'h0, model.lambda_pending}, {what, " LAMBDA"});
    reg_expect(REG_LAMBDA_ACTIVE, {16'h0, model.lambda_active}, {what, " LAMBDA_ACTIVE"});
  endtask

  task automatic clear_counters();
    wait_idle("counter clear");
    reg_write(REG_COUNTER_CLEAR, 32'h1);
  endtask

  // Lambda is changed only with no superblock in flight
  task automatic set_lambda(int value);
    wait_drained("lambda change");
    if (model.in_superblock)
      fail("bench: lambda change inside a superblock");
    reg_write(REG_LAMBDA, value);
  endtask

  // Load a whole tile of random rows and wait for RUN
  task automatic load_tile(int duplicates = 0, int skip_high = 0);
    load_t item;
    int    count = 0;
    for (int row = 0; row < 256 - skip_high; row++) begin
      item.address = row;
      item.data    = random_row(random, !random.chance(6));
      item.gap     = random.chance(10) ? random.range(1, 3) : 0;
      loads.push_back(item);
      count++;
    end
    for (int i = 0; count < 256; i++) begin
      item.address = 8'(random.range(0, 255 - skip_high));
      item.data    = random_row(random);
      item.gap     = 0;
      loads.push_back(item);
      count++;
    end
  endtask

  task automatic start_tile(int skip_high = 0);
    int waited = 0;
    load_tile(0, skip_high);
    while (model.phase != PHASE_RUN) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("tile load does not reach RUN");
        finish_run();
      end
    end
  endtask

  function automatic bit [31:0] saturated_difference(bit [31:0] later, bit [31:0] earlier);
    return later - earlier;
  endfunction

  // ===================================================================
  // Record shorthands
  // ===================================================================

  function automatic record_t rec(int level, int tag, int row, int nsymbols, int symbol = 0,
                                  int coef = 100, int distortion = 1000);
    return make_record(level, tag, row, nsymbols, symbol, coef, distortion);
  endfunction

  function automatic record_t ends(record_t record, bit split = 0);
    return finish(record, split, 0, 0, 0, 0);
  endfunction

  function automatic record_t decides(record_t record, int block = 0, bit sb_end = 0, bit store = 0);
    return finish(record, 0, 1, sb_end, store, block);
  endfunction

  // One superblock of a depth-first search
  task automatic search_superblock(pse_search search, bit store, int single_percent = 10,
                                   int gap_percent = 5);
    search.records.delete();
    search.superblock(store);
    send_records(search.records, single_percent, gap_percent);
  endtask

  // A superblock closed by a single record, so the next one starts clean
  task automatic close_tile();
    wait_drained("close tile");
    send_record(decides(rec(0, 0, 0, 0, 0, 0, 5), 0, 1, 1));
    wait_drained("store");
  endtask

  // ===================================================================
  // Test: workload
  // ===================================================================

  task automatic test_workload();
    record_t   streams[$][$];
    record_t   list[$];
    beat_t     window[$];
    record_t   record;
    bit [31:0] cycles_first;
    bit [31:0] cycles_second;
    bit [31:0] symbol_count;
    bit [31:0] hit_steady;
    bit [31:0] gap_steady;
    bit [31:0] hit_isolated;
    bit [31:0] miss_isolated;
    bit [31:0] hit_cross;
    bit [31:0] miss_cross;
    bit [31:0] value;
    bit [31:0] id;
    longint    window_start;
    longint    window_end;
    int        symbols_start;
    int        symbols_end;
    int        per_lane;
    int        row;
    int        previous;
    int        lane_index;
    int        symbol_rate;
    int        own_rate;
    int        search_rate;
    int        search_symbols;
    longint    search_start;
    longint    port_miss;
    longint    port_hit;
    pse_search search;

    reg_read(REG_ID, id);
    start_tile();
    set_lambda(23);

    // Warm rows: every lane runs one long branch of a level-0 block on
    // eight rows that its own first records bring into its trial bank.
    per_lane = 3000;
    for (int lane = 0; lane < lanes; lane++) begin
      list.delete();
      previous = lane * 8;
      for (int k = 0; k < per_lane; k++) begin
        if (k < 8)
          row = lane * 8 + k;
        else if (random.chance(30))
          row = previous;
        else
          row = lane * 8 + random.range(0, 7);
        previous = row;
        list.push_back(symbol_record(random, 0, lane, row, random.range(2, 9), 200, 1000));
      end
      list[$] = ends(list[$]);
      streams.push_back(list);
    end
    streams[lanes - 1][per_lane - 1] = decides(streams[lanes - 1][per_lane - 1], 0, 1);
    lane_index = 0;
    for (int k = 0; k < per_lane * lanes; k += 2) begin
      window.push_back(double_beat(streams[(k % lanes)][k / lanes], streams[((k + 1) % lanes)][(k + 1) / lanes]));
    end
    send(window);

    // Steady window on counters and on the bench's own count
    while (beats_accepted < 400)
      @(posedge clk);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    model.counters_known = 1'b0;
    window_start  = cycle;
    symbols_start = model.stat_symbols;
    wait_cycles(5000);
    reg_read(REG_CYCLES, cycles_first);
    reg_read(REG_SYMBOLS, symbol_count);
    window_end  = cycle;
    symbols_end = model.stat_symbols;
    reg_read(REG_CYCLES, cycles_second);
    reg_read(REG_HIT, hit_steady);
    reg_read(REG_GAP, gap_steady);
    if (beats.size() == 0)
      fail("workload: the warm stream ran dry inside the window");
    symbol_rate = int'(longint'(symbol_count) * 2000 / (longint'(cycles_first) + longint'(cycles_second)));
    own_rate    = int'(longint'(symbols_end - symbols_start) * 1000 / (window_end - window_start));
    note($sformatf("window: SYMBOLS %0d CYCLES %0d/%0d, own %0d symbols in %0d cycles",
                   symbol_count, cycles_first, cycles_second, symbols_end - symbols_start,
                   window_end - window_start));
    if ((cycles_first + cycles_second) / 2 < 4000)
      fail($sformatf("workload: window of %0d cycles is below 4000", (cycles_first + cycles_second) / 2));
    if (symbol_rate * 100 < own_rate * 99 || symbol_rate * 100 > own_rate * 101)
      fail($sformatf("workload: counter rate %0d and own rate %0d differ by over 1%%", symbol_rate, own_rate));
    if (cycles_first > window_end - window_start + 100 || cycles_first + 100 < window_end - window_start - 200)
      fail($sformatf("workload: CYCLES %0d against %0d own cycles", cycles_first, window_end - window_start));
    wait_drained("warm block");
    model.counters_known = 1'b0;
    checkpoint("warm block");

    // Isolated misses: into B0, into a closed parent and into a decided
    // winner, each alone in the pipeline
    clear_counters();
    for (int i = 0; i < 3; i++) begin
      send_record(decides(rec(0, i, 100 + i, 5, i, 10, 10), 0, 1));
      wait_drained("isolated miss");
      wait_cycles(40);
    end
    send_record(ends(rec(0, 3, 110, 6, 2), 1));
    wait_cycles(40);
    send_record(decides(rec(1, 0, 110, 6, 4), 0));
    wait_drained("miss into parent");
    wait_cycles(40);
    send_record(decides(rec(1, 1, 111, 6, 4), 64));
    wait_drained("winner");
    wait_cycles(40);
    send_record(decides(rec(1, 2, 111, 6, 1), 128));
    wait_drained("miss into winner");
    wait_cycles(40);
    send_record(decides(rec(0, 4, 112, 0, 0, 1, 1 << 30), 0, 1));
    wait_drained("isolated misses");
    reg_read(REG_MISS, miss_isolated);
    reg_read(REG_HIT, value);
    if (value != 0)
      fail($sformatf("workload: HIT_LATENCY_MAX %0d after misses only", value));

    // Port cross-check: the same two-record branch ends on a miss, then
    // on a hit. The decision's port latency moves by the same amount as
    // the monitors.
    clear_counters();
    send_record(rec(0, 0, 130, 0));
    wait_cycles(40);
    send_record(decides(rec(0, 0, 130, 4, 1), 0, 1));
    wait_drained("cross-check miss");
    port_miss = decision_latency[$];
    reg_read(REG_MISS, miss_cross);
    clear_counters();
    send_record(rec(0, 0, 131, 4, 1));
    wait_cycles(40);
    send_record(decides(rec(0, 0, 131, 4, 2), 0, 1));
    wait_drained("cross-check hit");
    port_hit = decision_latency[$];
    reg_read(REG_HIT, hit_cross);
    reg_read(REG_MISS, value);
    note($sformatf("cross-check: port %0d/%0d cycles, monitors miss %0d hit %0d", port_miss, port_hit,
                   miss_cross, hit_cross));
    if (port_miss - port_hit != longint'(miss_cross) - longint'(hit_cross))
      fail($sformatf("workload: port latency moves by %0d, monitors by %0d", port_miss - port_hit,
                     longint'(miss_cross) - longint'(hit_cross)));
    if (port_hit <= hit_cross || port_miss <= miss_cross)
      fail("workload: decision port latency below the monitored latency");
    if (miss_cross > miss_isolated)
      miss_isolated = miss_cross;
    hit_isolated = (hit_cross > hit_steady) ? hit_cross : hit_steady;
    checkpoint("latency cases");

    // Depth-first search over a few superblocks, SPLIT first and the
    // shortest leaf candidate last
    set_lambda(61);
    clear_counters();
    search = new(random);
    search.split_percent    = '{100, 50, 50, 100, 0};
    search.leaf_candidates  = 4;
    search.two_row_percent  = 6;
    search.zero_percent     = 4;
    search.records_min      = 3;
    search.records_max      = 8;
    search_symbols = 0;
    search_start   = beats_accepted;
    for (int sb = 0; sb < 3; sb++) begin
      search.records.delete();
      search.symbols = 0;
      search.superblock(sb == 2);
      search_symbols += search.symbols;
      send_records(search.records);
    end
    while (beats_accepted == search_start)
      @(posedge clk);
    search_start = last_accept_cycle;
    wait_drained("search workload");
    reg_read(REG_SYMBOLS, value);
    if (value != search_symbols)
      fail($sformatf("search workload: SYMBOLS %0d, stream has %0d", value, search_symbols));
    search_rate = int'(longint'(search_symbols) * 1000 / (last_decision_cycle - search_start));
    checkpoint("search workload");

    // Figures
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE symbol_rate_milli %0d", symbol_rate);
    $display("FIGURE hit_latency_cycles %0d", hit_isolated);
    $display("FIGURE miss_latency_cycles %0d", miss_isolated);
    $display("FIGURE dependent_gap_cycles %0d", gap_steady);
    $display("FIGURE search_rate_milli %0d", search_rate);
    if (symbol_rate < 498 * int'(id[7:0]))
      fail($sformatf("workload: %0d symbols per 1000 cycles is below 498 per lane", symbol_rate));
    if (hit_isolated > 6)
      fail($sformatf("workload: hit latency %0d is above 6", hit_isolated));
    if (miss_isolated > 9)
      fail($sformatf("workload: miss latency %0d is above 9", miss_isolated));
    if (gap_steady != 2)
      fail($sformatf("workload: dependent gap %0d, expected 2", gap_steady));
  endtask

  // ===================================================================
  // Main
  // ===================================================================

  initial begin
    int errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random        = new(seed);
    driver_random = new(seed + 1000);
    model         = new(4);

    errors = model_self_check();
    if (errors != 0)
      fail($sformatf("reference model fails %0d worked examples", errors));

    // Power-on reset of both domains
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(60.3);
    presetn = 1'b1;
    #(7.7);
    rst_n = 1'b1;
    wait_cycles(8);

    begin
      bit [31:0] id;
      reg_read(REG_ID, id);
      lanes = id[7:0];
      if (id[31:8] !== 24'h5053_01 || lanes < 3 || lanes > 6)
        fail($sformatf("ID reads %h", id));
      if (lanes < 3 || lanes > 6)
        lanes = 4;
      model.lanes = lanes;
    end

    case (test_name)
      "workload": test_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained("end of run");
    finish_run();
  end

endmodule
