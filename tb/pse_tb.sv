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

  int              loads_after_reset;
  int              first_load_rise_edges;

  // Drivers are flushed at once; the test offers new traffic from the
  // third edge on, after the model has been reset.
  function automatic void assert_core_reset();
    rst_n             = 1'b0;
    core_fall_edges   = 0;
    core_reset_open   = 1'b1;
    loads_after_reset = 0;
    cand_flush();
    ctxld_flush();
  endfunction

  function automatic void release_core_reset();
    rst_n           = 1'b1;
    core_rise_edges = 0;
  endfunction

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
  int              stores_done;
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
    model.now = cycle;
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
      stores_done++;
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
      if (loads_after_reset == 0)
        first_load_rise_edges = core_rise_edges;
      loads_after_reset++;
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
      fail($sformatf("watchdog: run still going after %0d cycles (%0d beats, %0d decisions, %0d rows to come, phase %0d, %0d loads queued)",
                     watchdog_cycles, beats.size() + beat_loaded + beat_presenting, model.expect_decisions.size(),
                     model.expect_rows.size(), model.phase, loads.size() + load_loaded + load_presenting));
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

      // Every fold frees a bank that a decide committed, and at most the
      // eight pool banks were committed before the last clear
      reg_read(REG_MERGES, value);
      if (value > model.decisions + 8)
        fail($sformatf("%s: MERGES %0d after %0d decisions", what, value, model.decisions));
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
    while (loads.size() != 0 || load_loaded || load_presenting || model.phase == PHASE_LOAD)
      @(posedge clk);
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
  // Shared pieces of the directed runs
  // ===================================================================

  localparam int GAP_NONE = -1;
  localparam int GAP_ANY  = -2;

  // A branch on a list of rows; row -1 gives a record without a symbol
  function automatic void add_branch(ref record_t list[$], input int level, int tag, int rows[$],
                                     int coef_max = 3000, int distortion_max = 60000);
    foreach (rows[i])
      list.push_back(symbol_record(random, level, tag, (rows[i] < 0) ? 0 : rows[i],
                                   (rows[i] < 0) ? 0 : random.range(2, 9), coef_max, distortion_max));
  endfunction

  task automatic check_monitors(string what, int gap, bit hits, bit misses, int hit_exact = -1);
    bit [31:0] hit;
    bit [31:0] miss;
    bit [31:0] dependent;
    wait_idle(what);
    reg_read(REG_HIT, hit);
    reg_read(REG_MISS, miss);
    reg_read(REG_GAP, dependent);
    if (hit > 6 || (hits && hit == 0) || (!hits && hit != 0))
      fail($sformatf("%s: HIT_LATENCY_MAX %0d", what, hit));
    if (hit_exact >= 0 && hit != hit_exact)
      fail($sformatf("%s: HIT_LATENCY_MAX %0d, expected %0d", what, hit, hit_exact));
    if (miss > 9 || (misses && miss == 0) || (!misses && miss != 0))
      fail($sformatf("%s: MISS_LATENCY_MAX %0d", what, miss));
    if (gap == GAP_NONE && dependent != 32'hFFFF_FFFF)
      fail($sformatf("%s: DEPENDENT_GAP_MIN %0d with no same-row pair", what, dependent));
    if (gap >= 0 && dependent != gap)
      fail($sformatf("%s: DEPENDENT_GAP_MIN %0d, expected %0d", what, dependent, gap));
    note($sformatf("%s: hit %0d miss %0d gap %0d", what, hit, miss, dependent));
  endtask

  // ===================================================================
  // Test: pipeline
  // ===================================================================

  task automatic test_pipeline();
    record_t list[$];
    beat_t   group[$];
    int      rows[$];
    int      row;
    int      held_cases[11][3] = '{
      '{0, 16, 0}, '{1, 16, 0}, '{2, 16, 0},
      '{0, 2, 5},  '{1, 2, 5},  '{2, 2, 5},
      '{0, 4, 7},  '{1, 4, 7},  '{2, 4, 7},
      '{0, 3, 6},  '{0, 5, 0}
    };

    start_tile();
    set_lambda(5);

    // Same-row symbols back to back, two a beat
    list.delete();
    add_branch(list, 0, 0, '{10});
    send_records(list);
    wait_drained("dependent warm-up");
    clear_counters();
    list.delete();
    for (int i = 0; i < 24; i++)
      rows.push_back(10);
    add_branch(list, 0, 0, rows);
    list[$] = decides(list[$], 0, 1);
    send_records(list);
    check_monitors("back-to-back same row", 2, 1, 0, 5);

    // Arrival gaps of 2, 3 and 4 cycles on one row and on two rows. A hit
    // is written at E5, and a gap of 3 puts every read on the previous
    // write's cycle, which holds that write to E6.
    for (int gap = 2; gap <= 4; gap++) begin
      send_record(rec(0, 1, 20, 5, 1));
      wait_drained("gap warm-up");
      clear_counters();
      for (int i = 0; i < 12; i++)
        send_record((i == 11) ? decides(rec(0, 1, 20, 5, i % 5), 0, 1) : rec(0, 1, 20, 5, i % 5),
                    (i == 0) ? 0 : gap - 1);
      check_monitors($sformatf("gap %0d same row", gap), gap, 1, 0, (gap == 3) ? 6 : 5);

      send_record(rec(0, 2, 21, 6, 2));
      send_record(rec(0, 2, 22, 6, 3), 6);
      wait_drained("gap warm-up");
      clear_counters();
      for (int i = 0; i < 12; i++)
        send_record((i == 11) ? decides(rec(0, 2, 21 + i % 2, 6, i % 6), 0, 1) : rec(0, 2, 21 + i % 2, 6, i % 6),
                    (i == 0) ? 0 : gap - 1);
      check_monitors($sformatf("gap %0d two rows", gap), GAP_NONE, 1, 0, (gap == 3) ? 6 : 5);
    end

    // Mixed gaps of 1 to 4 cycles on two rows, one and two lanes
    for (int variant = 0; variant < 4; variant++) begin
      send_record(rec(0, 0, 24, 7, 1));
      send_record(rec(0, 0, 25, 7, 2));
      if (variant >= 2) begin
        send_record(rec(0, 1, 24, 7, 3));
        send_record(rec(0, 1, 25, 7, 4));
      end
      wait_drained("mixed warm-up");
      clear_counters();
      for (int i = 0; i < 40; i++) begin
        row  = 24 + random.range(0, 1);
        send_record(rec(0, (variant >= 2) ? i % 2 : 0, row, random.range(2, 9) > 1 ? 7 : 7, random.range(0, 6)),
                    random.range(0, 3));
      end
      if (variant >= 2)
        send_record(ends(rec(0, 1, 0, 0)));
      send_record(decides(rec(0, 0, 0, 0), 0, 1));
      check_monitors($sformatf("mixed gaps %0d", variant), GAP_ANY, 1, 0);
    end

    // Two-row symbols are not monitored but count once in SYMBOLS
    clear_counters();
    list.delete();
    list.push_back(rec(0, 3, 30, 16, 9));
    list.push_back(rec(0, 3, 30, 12, 11));
    list.push_back(rec(0, 3, 29, 10, 0));
    list.push_back(rec(0, 3, 254, 16, 15));
    list.push_back(rec(0, 3, 254, 11, 3));
    list.push_back(rec(0, 3, 120, 13, 12));
    list.push_back(rec(0, 3, 121, 14, 7));
    list.push_back(decides(rec(0, 3, 120, 15, 14), 0, 1));
    send_records(list);
    check_monitors("two-row only", GAP_NONE, 0, 0);
    reg_expect(REG_SYMBOLS, 8, "two-row SYMBOLS");
    model.clear_counters();
    reg_write(REG_COUNTER_CLEAR, 1);

    // Two-row symbols mixed with single-row ones on the second row
    list.delete();
    list.push_back(rec(0, 4, 40, 16, 3));
    list.push_back(rec(0, 4, 41, 5, 2));
    list.push_back(rec(0, 4, 40, 12, 10));
    list.push_back(rec(0, 4, 41, 9, 8));
    list.push_back(rec(0, 4, 40, 4, 0));
    list.push_back(rec(0, 4, 39, 10, 9));
    list.push_back(rec(0, 4, 40, 16, 15));
    list.push_back(rec(0, 4, 41, 2, 1));
    for (int i = 0; i < 30; i++) begin
      row = 38 + random.range(0, 4);
      list.push_back(rec(0, 4, row, random.chance(50) ? random.range(10, 16) : random.range(2, 9), 0,
                         random.range(0, 900), random.range(0, 900)));
      list[$][59:56] = 4'(random.range(0, list[$][64:60] - 1));
    end
    list.push_back(decides(rec(0, 4, 42, 16, 5), 0, 1));
    send_records(list);
    wait_drained("two-row mix");

    // Four same-row misses into one bank. Dispatch takes two records a
    // cycle, so the lanes' lookups line up only for some offsets: the
    // sweep varies the empty records in front and the beat gap.
    clear_counters();
    for (int variant = 0; variant < 6; variant++) begin
      group.delete();
      row = 60 + variant;
      list.delete();
      for (int i = 0; i < variant / 2; i++) begin
        list.push_back(rec(0, 0, 0, 0));
        list.push_back(rec(0, 1, 0, 0));
      end
      list.push_back(rec(0, 2, 0, 0));
      list.push_back(rec(0, 3, 0, 0));
      list.push_back(rec(0, 0, row, 8, 1));
      list.push_back(rec(0, 1, row, 8, 2));
      list.push_back(rec(0, 2, row, 8, 3));
      list.push_back(rec(0, 3, row, 8, 4));
      list.push_back(ends(rec(0, 0, 0, 0)));
      list.push_back(ends(rec(0, 1, 0, 0)));
      list.push_back(ends(rec(0, 2, 0, 0)));
      list.push_back(decides(rec(0, 3, 0, 0), 0, 1));
      pack_beats(group, list, random);
      group[group.size() - 4].gap = variant % 2;
      send(group);
      wait_drained("same-row misses");
      wait_cycles(20);
    end
    check_monitors("four same-row misses", GAP_NONE, 0, 1);

    // Case C4, delayed miss read followed by reads two cycles apart: M
    // misses on Z while another lane holds the bank, then A, B and C hit
    // on X, Y and X at cycles 2, 4 and 6
    for (int variant = 0; variant < 2; variant++) begin
      send_record(rec(0, 0, 220, 5, 1));
      send_record(rec(0, 0, 221, 5, 2), 4);
      send_record(rec(0, 1, 0, 0));
      wait_drained("C4 warm-up");
      beats.push_back(double_beat(rec(0, 0, 222, 5, 3), rec(0, 1, 223 + variant, 5, 0)));
      send_record(rec(0, 0, 220, 5, 4), 1);
      send_record(rec(0, 0, 221, 5, 0), 1);
      send_record(rec(0, 0, 220, 5, 2), 1);
      beats.push_back(double_beat(ends(rec(0, 1, 0, 0)), decides(rec(0, 0, 221, 5, 1), 0, 1)));
      wait_drained("C4 delayed miss read followed by reads two cycles apart");
    end

    // Case C5, hit behind a second-lookup miss, then a record after a gap:
    // M misses at cycle 0 into B0, a parent or a committed winner, A hits
    // at cycle 2 and C hits the same row at cycle 6, with no contention
    for (int variant = 0; variant < 3; variant++) begin
      if (variant == 1) begin
        send_record(ends(rec(0, 0, 226, 5, 1), 1));
      end else if (variant == 2) begin
        send_record(ends(rec(0, 0, 227, 5, 1), 1));
        send_record(decides(rec(1, 0, 226, 5, 2), 0));
      end
      send_record(rec(variant > 0, 1, 225, 5, 3));
      wait_drained("C5 warm-up");
      clear_counters();
      send_record(rec(variant > 0, 1, 226, 5, 4));
      send_record(rec(variant > 0, 1, 225, 5, 0), 1);
      send_record(rec(variant > 0, 1, 225, 5, 2), 3);
      if (variant == 0) begin
        send_record(decides(rec(0, 1, 0, 0), 0, 1), 20);
      end else begin
        send_record(decides(rec(1, 1, 0, 0), variant == 1 ? 0 : 64), 20);
        send_record(decides(rec(0, 2, 0, 0, 0, 0, 1 << 30), 0, 1));
      end
      check_monitors($sformatf("C5 hit behind a second-lookup miss %0d", variant), GAP_ANY, 1, 1);
    end

    // Case C6, reads held behind a fold. A level-1 winner of some rows
    // waits in its bank until the fourth candidate of the next block opens
    // and leaves the pool two free banks, which starts its fold into the
    // SPLIT parent. The new candidate takes the lane whose sibling has
    // ended, misses twice into B0, then misses on a row of the parent
    // while the copy writes it, and reads that row again after a gap that
    // can put the read on the held read's write.
    foreach (held_cases[i]) begin
      int    lane   = held_cases[i][0];
      int    copied = held_cases[i][1];
      int    gap    = held_cases[i][2];
      string what   = $sformatf("C6 lane %0d, %0d rows, gap %0d", lane, copied, gap);
      send_record(rec(0, 0, 50, 5, 1));
      send_record(rec(0, 0, 51, 5, 2));
      send_record(ends(rec(0, 0, 52, 5, 3), 1));
      for (int k = 0; k < copied - 1; k++)
        send_record(rec(1, 0, 60 + k, 5, k % 5));
      send_record(decides(rec(1, 0, 59 + copied, 5, 1), 0));
      for (int tag = 1; tag <= 3; tag++)
        send_record(rec(1, tag, 80 + tag, 5, tag));
      wait_drained("C6 siblings");
      send_record(ends(rec(1, lane + 1, 0, 0)));
      clear_counters();
      model.timing = new(1, 4);
      send_record(rec(1, 4, 90, 5, 1));
      send_record(rec(1, 4, 91, 5, 2));
      send_record(rec(1, 4, 50, 5, 3));
      send_record(rec(1, 4, 50, 5, 4), gap);
      wait_idle(what);
      if (model.timing.copy_first < 0)
        fail({what, ": the model starts no fold"});
      reg_expect(REG_HIT, model.timing.hit_max(), {what, " HIT_LATENCY_MAX"});
      reg_expect(REG_MISS, model.timing.miss_max(), {what, " MISS_LATENCY_MAX"});
      reg_expect(REG_GAP, model.timing.gap_min(), {what, " DEPENDENT_GAP_MIN"});
      note($sformatf("%s: hit %0d miss %0d gap %0d", what, model.timing.hit_max(), model.timing.miss_max(),
                     model.timing.gap_min()));
      model.timing = null;
      for (int tag = 1; tag <= 3; tag++)
        if (tag != lane + 1)
          send_record(ends(rec(1, tag, 0, 0)));
      send_record(decides(rec(1, 4, 0, 0), 64));
      send_record(decides(rec(0, 1, 0, 0, 0, 0, 1 << 30), 0, 1));
      wait_drained("C6 close");
    end

    close_tile();
    checkpoint("pipeline end");
  endtask

  // ===================================================================
  // Test: versions
  // ===================================================================

  task automatic test_versions();
    record_t   list[$];
    record_t   other[$];
    beat_t     group[$];
    bit [31:0] value;
    pse_search search;

    start_tile();
    set_lambda(40);

    // Rollback and re-tag. Variant 0 lets the SPLIT branch win with its
    // children, variant 1 lets the plain candidate win.
    for (int variant = 0; variant < 2; variant++) begin
      list.delete();
      add_branch(list, 0, 3, '{60, 61, 62, 63}, 200);
      list[$] = ends(list[$], 1);
      add_branch(list, 1, 1, '{60, 61});
      list[$] = ends(list[$]);
      add_branch(list, 1, 2, '{60, 62});
      list[$] = decides(list[$], 0);
      add_branch(list, 1, 4, '{60, 61, 62});
      list[$] = decides(list[$], 64);
      add_branch(list, 1, 1, '{61, 63});
      list[$] = ends(list[$], 1);
      add_branch(list, 2, 0, '{61, 63, 61});
      list[$] = decides(list[$], 128);
      add_branch(list, 2, 0, '{63, 60});
      list[$] = decides(list[$], 144);
      add_branch(list, 1, 5, '{61, -1}, variant ? 0 : 100000);
      list[$] = decides(list[$], 128);
      add_branch(list, 0, 5, '{60, 61, 62, 63}, variant ? 0 : 900000, variant ? 0 : 60000);
      list[$] = decides(list[$], 0, 1);
      add_branch(list, 0, 7, '{60, 61, 62, 63});
      list[$] = decides(list[$], 0, 1);
      send_records(list, 30, 10);
      wait_drained("rollback and re-tag");
    end

    // A child opens in the beat of its parent's end, on the same row, and
    // a block opens in the beat of the previous decide
    list.delete();
    list.push_back(ends(rec(0, 6, 70, 5, 2), 1));
    list.push_back(rec(1, 0, 70, 5, 3));
    list.push_back(decides(rec(1, 0, 70, 5, 4), 0));
    list.push_back(rec(1, 2, 70, 5, 0));
    list.push_back(decides(rec(1, 2, 71, 5, 4), 64));
    list.push_back(decides(rec(0, 1, 70, 5, 1), 0, 1));
    list.push_back(rec(0, 4, 70, 5, 1));
    list.push_back(decides(rec(0, 4, 70, 5, 1), 0, 1));
    send_records(list);
    wait_drained("open after end and decide");

    // A decide while the other candidate's records still queue in its lane
    for (int length = 39; length <= 40; length++) begin
      list.delete();
      for (int i = 0; i < length; i++)
        list.push_back(rec(0, 0, 80 + i % 4, 6, i % 6, 0, 10));
      list[$] = ends(list[$]);
      list.push_back(decides(rec(0, 1, 80, 6, 2, 0, 10), 0, 1));
      send_records(list);
      wait_drained("decide behind queued records");
    end

    // A delayed read (M) followed by A, B and C in the same lane
    for (int variant = 0; variant < 4; variant++) begin
      group.delete();
      group.push_back(double_beat(rec(0, 0, 84, 5, 1), rec(0, 1, 85, 5, 2)));
      group.push_back(double_beat(rec(0, 2, 86, 5, 3), rec(0, 0, 84, 5, 4)));
      group.push_back(double_beat(rec(0, 0, (variant % 2) ? 87 : 84, 5, 0), rec(0, 0, 84, 5, 2), variant / 2));
      group.push_back(double_beat(ends(rec(0, 1, 84, 5, 1)), ends(rec(0, 2, 84, 5, 1))));
      group.push_back(single_beat(decides(rec(0, 0, 84, 5, 3), 0, 1)));
      send(group);
      wait_drained("read spacing");
    end

    // Right picture edge: a level-1 block with level-2 blocks 0 and 2
    list.delete();
    list.push_back(ends(rec(0, 0, 90, 4, 1), 1));
    list.push_back(decides(rec(1, 0, 90, 4, 2), 0));
    list.push_back(ends(rec(1, 1, 91, 4, 1), 1));
    list.push_back(decides(rec(2, 0, 91, 4, 3), 64));
    list.push_back(decides(rec(2, 0, 90, 4, 3), 96));
    list.push_back(decides(rec(1, 2, 92, 4, 0, 90000), 64));
    list.push_back(decides(rec(0, 1, 92, 4, 0, 90000), 0, 1));
    send_records(list);
    wait_drained("right edge");

    // Equal costs go to the lower tag, in either order
    list.delete();
    list.push_back(ends(rec(0, 9, 0, 0, 0, 10, 500)));
    list.push_back(decides(rec(0, 4, 0, 0, 0, 10, 500), 0, 1));
    list.push_back(ends(rec(0, 2, 0, 0, 0, 10, 500)));
    list.push_back(decides(rec(0, 7, 0, 0, 0, 10, 500), 0, 1));
    send_records(list);
    wait_drained("ties");

    // Saturation of distortion, rate and cost
    set_lambda(0);
    list.delete();
    list.push_back(rec(0, 0, 0, 0, 0, 0, -1));
    list.push_back(rec(0, 0, 0, 0, 0, 0, -1));
    list.push_back(decides(rec(0, 0, 0, 0, 0, 0, 7), 0, 1));
    send_records(list);
    set_lambda(16'hFFFF);
    list.delete();
    for (int tag = 0; tag < 2; tag++) begin
      for (int i = 0; i < 18; i++)
        list.push_back(rec(0, tag, 0, 0, 0, 24'hFFFFFF, 0));
      list[$] = (tag == 1) ? decides(list[$], 0, 1) : ends(list[$]);
    end
    list.push_back(rec(0, 2, 0, 0, 0, 24'hFFFFFF, 0));
    list.push_back(ends(rec(0, 2, 0, 0, 0, 24'hFFFFFF, 0)));
    list.push_back(decides(rec(0, 3, 0, 0, 0, 24'hFFFFFF, 0), 0, 1));
    send_records(list);
    wait_drained("saturation");
    set_lambda(40);

    // Oldest committed child first: three winners hold row 100, then a
    // block of four candidates forces folds while it reads the row
    list.delete();
    list.push_back(ends(rec(0, 0, 100, 6, 1), 1));
    list.push_back(decides(rec(1, 0, 100, 6, 2), 0));
    list.push_back(decides(rec(1, 0, 100, 6, 3), 64));
    list.push_back(rec(1, 0, 101, 6, 3));
    list.push_back(decides(rec(1, 0, 100, 6, 4), 128));
    for (int tag = 0; tag < 4; tag++)
      list.push_back(rec(1, tag, 100, 6, tag));
    for (int tag = 0; tag < 4; tag++)
      list.push_back(rec(1, tag, 101, 6, tag + 1));
    for (int tag = 0; tag < 3; tag++)
      list.push_back(ends(rec(1, tag, 100, 6, tag)));
    list.push_back(decides(rec(1, 3, 100, 6, 5), 192));
    list.push_back(decides(rec(0, 1, 100, 6, 5, 200000), 0, 1));
    list.push_back(decides(rec(0, 1, 100, 6, 5), 0, 1));
    send_records(list);
    wait_drained("oldest child first");

    // SPLIT branch behind open siblings. From an idle pool, each plain
    // candidate holds a lane and a bank while the SPLIT branch opens, so
    // the SPLIT branch closes from lane k and bank k+1 (one further at
    // level 1), and its children wait for that close.
    for (int plain = 0; plain < lanes; plain++) begin
      for (int depth = 0; depth < 2; depth++) begin
        wait_idle("SPLIT branch behind open siblings");
        list.delete();
        if (depth == 1)
          list.push_back(ends(rec(0, 15, 160, 5, 1), 1));
        for (int tag = 0; tag < plain; tag++)
          list.push_back(rec(depth, tag, 161 + tag, 5, tag));
        list.push_back(rec(depth, 9, 164, 5, 2));
        for (int tag = 0; tag < plain; tag++)
          list.push_back(ends(rec(depth, tag, 164, 5, 3, 20000)));
        list.push_back(ends(rec(depth, 9, 165, 5, 4, 10), 1));
        list.push_back(rec(depth + 1, 1, 164, 5, 0));
        list.push_back(ends(rec(depth + 1, 1, 166, 5, 1)));
        list.push_back(decides(rec(depth + 1, 2, 165, 5, 2), 0));
        list.push_back(decides(rec(depth, 12, 164, 5, 3, 90000), 0, depth == 0));
        if (depth == 1)
          list.push_back(decides(rec(0, 14, 160, 5, 1, 90000), 0, 1));
        group.delete();
        foreach (list[i])
          group.push_back(single_beat(list[i]));
        send(group);
        group.delete();
        wait_drained($sformatf("SPLIT branch behind %0d open siblings at level %0d", plain, depth));
      end
    end
    checkpoint("directed versions");

    // Case C1, decide overtakes a queued branch end: A's end waits behind
    // misses of its siblings on other rows of B0 while B's decide arrives
    for (int variant = 0; variant < 3; variant++) begin
      list.delete();
      if (variant == 2) begin
        list.push_back(ends(rec(0, 0, 204, 5, 1, 0, 0)));
        list.push_back(ends(rec(0, 2, 202, 5, 2)));
      end else begin
        list.push_back(ends(rec(0, 2, 202, 5, 2)));
        list.push_back(ends(rec(0, 3, 203, 5, 3)));
        list.push_back(ends(rec(0, 0, 204 - variant, 5, 1, 0, 0)));
      end
      list.push_back(decides(rec(0, 1, 205, 5, 4), 0, 1));
      list.push_back(decides(rec(0, 0, 204, 5, 0), 0, 1));
      send_records(list);
      wait_drained("C1 decide overtakes a queued branch end");
    end

    // Case C2, child opens before the SPLIT branch's last write, which is
    // a miss that meets a sibling's miss
    list.delete();
    list.push_back(rec(0, 1, 211, 5, 2));
    list.push_back(ends(rec(0, 0, 210, 5, 1), 1));
    list.push_back(rec(1, 0, 210, 5, 3));
    list.push_back(decides(rec(1, 0, 210, 5, 4), 0));
    list.push_back(ends(rec(0, 1, 212, 5, 0)));
    list.push_back(decides(rec(0, 2, 210, 5, 1, 90000), 0, 1));
    send_records(list);
    wait_drained("C2 child opens before the SPLIT branch's last write");

    // Case C3, next block opens before the decide re-tags
    list.delete();
    list.push_back(rec(0, 0, 215, 5, 1));
    list.push_back(ends(rec(0, 0, 216, 5, 2), 1));
    list.push_back(decides(rec(1, 0, 215, 5, 0), 0));
    list.push_back(rec(1, 1, 215, 5, 4));
    list.push_back(decides(rec(1, 1, 216, 5, 3), 64));
    list.push_back(decides(rec(0, 1, 215, 5, 1, 90000), 0, 1));
    send_records(list);
    wait_drained("C3 next block opens before the decide re-tags");
    checkpoint("model cases");

    // Full pool: four ancestors and four leaf candidates, many rows, and
    // decides that follow a leaf decide while its fold still runs
    search = new(random);
    search.split_percent   = '{100, 50, 50, 100, 0};
    search.leaf_candidates = 4;
    search.row_span        = 12;
    search.records_min     = 3;
    search.records_max     = 8;
    search.edge_percent    = 10;
    search_superblock(search, 0);
    search.tail_decide     = 1;
    search.distinct_rows   = 22;
    search.records_min     = 22;
    search.records_max     = 24;
    search.split_percent   = '{100, 25, 25, 100, 0};
    search_superblock(search, 0);
    search.tail_decide     = 0;
    search.distinct_rows   = 0;
    search.records_min     = 2;
    search.records_max     = 6;
    search.split_percent   = '{100, 50, 40, 100, 0};
    search_superblock(search, 1);
    wait_drained("full pool");
    checkpoint("full pool");
    reg_read(REG_MERGES, value);
    if (value == 0)
      fail("versions: MERGES is 0 after full-pool superblocks");
  endtask

  // ===================================================================
  // Test: errors
  // ===================================================================

  function automatic record_t with_bits(record_t record, int low, int high, int value);
    for (int i = low; i <= high; i++)
      record[i] = value[i - low];
    return record;
  endfunction

  // Guards the stimulus itself: each group must raise what it aims at
  function automatic void expect_model_errors(bit [5:0] bits, string what);
    if (model.errors != bits)
      fail($sformatf("bench: %s stimulus gives error bits %b, meant %b", what, model.errors, bits));
  endfunction

  task automatic test_errors();
    record_t   list[$];
    record_t   bad[$];
    record_t   record;
    beat_t     beat;
    bit [31:0] value;
    bit [31:0] status;

    start_tile();
    set_lambda(3);
    clear_counters();

    // Illegal keep: the records of the beat never count
    beat = double_beat(rec(0, 0, 1, 4, 1), decides(rec(0, 0, 1, 4, 2), 0, 1));
    beat.keep = 2'b10;
    beats.push_back(beat);
    beat.keep = 2'b00;
    beats.push_back(beat);
    checkpoint("keep");
    expect_model_errors(1 << ERR_KEEP, "keep");
    reg_write(REG_ERROR_CLEAR, 1 << ERR_KEEP);
    clear_counters();
    checkpoint("keep cleared");

    // Field rules, each broken alone inside an open branch
    send_record(rec(0, 5, 2, 4, 1));
    bad.push_back(rec(5, 5, 2, 4, 1));
    bad.push_back(rec(7, 5, 2, 4, 1));
    bad.push_back(rec(0, 5, 2, 1, 0));
    bad.push_back(rec(0, 5, 2, 17, 0));
    bad.push_back(rec(0, 5, 2, 31, 3));
    bad.push_back(rec(0, 5, 2, 4, 4));
    bad.push_back(rec(0, 5, 2, 9, 15));
    bad.push_back(rec(0, 5, 255, 10, 0));
    bad.push_back(rec(0, 5, 255, 16, 2));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 93, 93, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 110, 110, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 127, 127, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 81, 81, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 82, 82, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 83, 83, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 84, 84, 1));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 80, 82, 7));
    bad.push_back(with_bits(rec(4, 5, 2, 4, 1), 80, 81, 3));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 80, 83, 9));
    bad.push_back(with_bits(rec(1, 5, 2, 4, 1), 80, 83, 13));
    bad.push_back(with_bits(rec(0, 5, 2, 4, 1), 80, 84, 21));
    foreach (bad[i])
      send_record(bad[i], random.range(0, 2));
    send_record(decides(rec(0, 5, 2, 4, 3), 0, 1));
    checkpoint("field");
    if (model.dropped != bad.size())
      fail($sformatf("bench: %0d field records dropped of %0d", model.dropped, bad.size()));
    expect_model_errors(1 << ERR_FIELD, "field");
    reg_write(REG_ERROR_CLEAR, 1 << ERR_FIELD);

    // A record of an ended, undecided branch, and a repeated end
    list.delete();
    list.push_back(ends(rec(0, 1, 3, 4, 1)));
    list.push_back(rec(0, 1, 3, 4, 2));
    list.push_back(ends(rec(0, 1, 3, 4, 2)));
    list.push_back(decides(rec(0, 2, 3, 4, 0), 0, 1));
    send_records(list, 50);
    checkpoint("tag");
    expect_model_errors(1 << ERR_TAG, "tag");
    reg_write(REG_ERROR_CLEAR, 1 << ERR_TAG);

    // No undecided SPLIT branch one level up
    list.delete();
    list.push_back(rec(1, 0, 4, 4, 1));
    list.push_back(ends(rec(0, 0, 4, 4, 1), 1));
    list.push_back(rec(2, 0, 4, 4, 1));
    list.push_back(ends(rec(1, 3, 4, 4, 2), 1));
    list.push_back(decides(rec(2, 0, 4, 4, 3), 0));
    list.push_back(decides(rec(1, 1, 4, 4, 0), 0));
    list.push_back(rec(2, 1, 4, 4, 1));
    list.push_back(decides(rec(1, 2, 4, 4, 0), 64));
    list.push_back(decides(rec(0, 1, 4, 4, 0), 0, 1));
    send_records(list, 30);
    checkpoint("parent");
    expect_model_errors(1 << ERR_PARENT, "parent");
    reg_write(REG_ERROR_CLEAR, 1 << ERR_PARENT);

    // Pool: LANES open branches, eight undecided at level 0, and eight
    // undecided at the leaf level with four ancestors
    list.delete();
    for (int tag = 0; tag <= lanes; tag++)
      list.push_back(rec(0, tag, 5, 4, 1));
    for (int tag = 0; tag < lanes - 1; tag++)
      list.push_back(ends(rec(0, tag, 5, 4, 2)));
    list.push_back(decides(rec(0, lanes - 1, 5, 4, 2), 0, 1));
    for (int tag = 0; tag < 7; tag++)
      list.push_back(ends(rec(0, tag, 6, 4, tag % 4)));
    list.push_back(rec(0, 7, 6, 4, 1));
    list.push_back(rec(0, 8, 6, 4, 1));
    list.push_back(decides(rec(0, 7, 6, 4, 3), 0, 1));
    for (int level = 0; level < 4; level++)
      list.push_back(ends(rec(level, 0, 7, 4, level), 1));
    for (int tag = 1; tag <= 3; tag++)
      list.push_back(ends(rec(4, tag, 7, 4, tag)));
    list.push_back(rec(4, 4, 7, 4, 0));
    list.push_back(rec(4, 5, 7, 4, 0));
    list.push_back(decides(rec(4, 4, 7, 4, 2), 0));
    for (int level = 3; level >= 0; level--)
      list.push_back(decides(rec(level, 1, 7, 4, 1), 0, level == 0));
    send_records(list, 30);
    checkpoint("pool");
    expect_model_errors(1 << ERR_POOL, "pool");
    reg_write(REG_ERROR_CLEAR, 1 << ERR_POOL);

    // Forced closes: a lost end, an ended deeper branch and an open one
    list.delete();
    list.push_back(rec(0, 0, 8, 4, 1, 0, 0));
    list.push_back(decides(rec(0, 1, 8, 4, 2, 100000, 5000), 0, 1));
    list.push_back(ends(rec(0, 0, 9, 4, 1), 1));
    list.push_back(ends(rec(1, 0, 9, 4, 1)));
    list.push_back(decides(rec(0, 1, 9, 4, 1), 0, 1));
    list.push_back(ends(rec(0, 0, 10, 4, 1), 1));
    list.push_back(rec(1, 0, 10, 4, 1));
    list.push_back(decides(rec(0, 1, 10, 4, 1), 0, 1));
    send_records(list, 30);
    checkpoint("forced");
    expect_model_errors(1 << ERR_FORCED, "forced");
    reg_write(REG_ERROR_CLEAR, 1 << ERR_FORCED);

    // A lost branch end and a duplicated record, then normal traffic
    list.delete();
    list.push_back(rec(0, 0, 11, 4, 1));
    list.push_back(ends(rec(0, 0, 11, 4, 2)));
    list.push_back(decides(rec(0, 1, 11, 4, 3), 0, 1));
    list.push_back(rec(0, 0, 11, 4, 1));
    list.push_back(rec(0, 2, 12, 4, 1));
    list.push_back(decides(rec(0, 3, 12, 4, 1), 0, 1));
    list.push_back(ends(rec(0, 4, 13, 4, 1)));
    list.push_back(ends(rec(0, 4, 13, 4, 1)));
    list.push_back(decides(rec(0, 5, 13, 4, 1), 0, 1));
    send_records(list, 50);
    checkpoint("lost end and duplicate");
    expect_model_errors((1 << ERR_TAG) | (1 << ERR_FORCED), "lost end and duplicate");

    // Every bit set, then cleared one at a time
    list.delete();
    list.push_back(rec(5, 0, 0, 4, 1));
    list.push_back(ends(rec(0, 0, 0, 4, 1)));
    list.push_back(rec(0, 0, 0, 4, 1));
    list.push_back(rec(1, 0, 0, 4, 1));
    for (int tag = 1; tag <= lanes + 1; tag++)
      list.push_back(rec(0, tag, 0, 4, 1));
    list.push_back(decides(rec(0, 1, 0, 4, 1), 0, 1));
    send_records(list, 100);
    beat = double_beat(rec(0, 0, 1, 4, 1), rec(0, 0, 1, 4, 1));
    beat.keep = 2'b10;
    beats.push_back(beat);
    checkpoint("all bits");
    expect_model_errors(6'h3F, "all bits");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reg_write(REG_ERROR_CLEAR, 1 << bit_index);
      reg_read(REG_STATUS, status);
      if (status[5:0] !== model.errors)
        fail($sformatf("error clear of bit %0d: error bits %b, expected %b", bit_index, status[5:0], model.errors));
    end
    clear_counters();

    // Clears that meet new events. Whether an event in the clear's own
    // cycle survives is not visible here, only that later ones count.
    list.delete();
    for (int i = 0; i < 300; i++)
      list.push_back(rec(0, 9, 0, 1, 0));
    send_records(list, 0);
    while (beats_accepted < 40)
      @(posedge clk);
    begin
      longint start = beats_accepted;
      while (beats_accepted < start + 20)
        @(posedge clk);
    end
    reg_write(REG_ERROR_CLEAR, 1 << ERR_FIELD);
    if (beats.size() == 0)
      fail("bench: error stream ended before its clear");
    reg_write(REG_COUNTER_CLEAR, 1);
    model.counters_known = 1'b0;
    if (beats.size() == 0)
      fail("bench: error stream ended before the counter clear");
    wait_drained("clear races");
    reg_read(REG_STATUS, status);
    if (!status[ERR_FIELD])
      fail("FIELD error after its clear is lost");
    reg_write(REG_ERROR_CLEAR, 6'h3F);
    clear_counters();

    // The engine is still live
    begin
      pse_search search = new(random);
      search_superblock(search, 0);
      search_superblock(search, 1);
    end
    checkpoint("after errors");
  endtask

  // ===================================================================
  // Test: tiles
  // ===================================================================

  // Put the store record of a superblock in slot 0 or slot 1
  task automatic send_with_store_slot(record_t records[$], int slot);
    beat_t list[$];
    beat_t last;
    beat_t previous;
    pack_beats(list, records, random);
    last = list.pop_back();
    if (slot == 0 && last.keep == 2'b11) begin
      list.push_back(single_beat(last.data[127:0]));
      list.push_back(single_beat(last.data[255:128]));
    end else if (slot == 1 && last.keep == 2'b01) begin
      previous = list.pop_back();
      if (previous.keep == 2'b11) begin
        list.push_back(single_beat(previous.data[127:0]));
        list.push_back(double_beat(previous.data[255:128], last.data[127:0]));
      end else begin
        list.push_back(double_beat(previous.data[127:0], last.data[127:0]));
      end
    end else begin
      list.push_back(last);
    end
    send(list);
  endtask

  task automatic test_tiles();
    pse_search search;
    bit [31:0] status;
    int        waited;

    search = new(random);
    search.split_percent = '{100, 40, 30, 60, 0};
    start_tile();
    set_lambda(17);
    reg_read(REG_STATUS, status);
    if (status[9:8] != PHASE_RUN)
      fail($sformatf("tiles: phase %0d in RUN", status[9:8]));

    // Tile 1 ends with the store record in slot 1. The next tile's rows
    // and records are offered in every cycle across the boundary.
    ctxst_ready_percent = 40;
    search_superblock(search, 0);
    search.records.delete();
    search.superblock(1);
    send_with_store_slot(search.records, 1);
    load_tile(0, 1);
    search_superblock(search, 0, 0, 0);
    search.records.delete();
    search.superblock(1);
    send_with_store_slot(search.records, 0);

    // Tile 2 loaded rows 0 to 254 with one of them twice, so row 255
    // keeps the value that tile 1 stored. Its store stalls for a while.
    while (stores_done < 1 || model.phase != PHASE_RUN)
      @(posedge clk);
    ctxst_ready_percent = 100;
    while (model.phase != PHASE_STORE)
      @(posedge clk);
    ctxst_ready_force_low = 1'b1;
    waited = 0;
    while (ctxst_valid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    reg_read(REG_STATUS, status);
    if (status[9:8] != PHASE_STORE || status[16])
      fail($sformatf("tiles: STATUS %h with the store stalled", status));
    wait_cycles(200);
    ctxst_ready_force_low = 1'b0;
    wait_drained("tile 2 store");
    reg_read(REG_STATUS, status);
    if (status[9:8] != PHASE_LOAD)
      fail($sformatf("tiles: phase %0d after the store", status[9:8]));
    wait_cycles(100);
    if (ctxld_ready !== 1'b1 || cand_ready !== 1'b0)
      fail("tiles: LOAD ready signals wrong");

    // Tile 3 starts with a record held valid through the load
    search.records.delete();
    search.superblock(1);
    send_records(search.records);
    wait_cycles(50);
    load_tile();
    wait_drained("tile 3");
    checkpoint("tiles");
  endtask

  // ===================================================================
  // Reset helpers
  // ===================================================================

  // Assert rst_n between edges for a number of cycles. The drivers are
  // flushed at once, and what follow are offered from the third edge.
  task automatic core_reset(int length, bit reload = 1, int skip_high = 0);
    #(period_ns * 0.37);
    assert_core_reset();
    while (core_reset_open)
      @(posedge clk);
    if (reload)
      load_tile(0, skip_high);
    repeat (length)
      @(posedge clk);
    #(period_ns * 0.41);
    release_core_reset();
  endtask

  task automatic apb_reset(int length);
    #(3.1);
    presetn         = 1'b0;
    pclk_fall_edges = 0;
    repeat (length)
      @(posedge pclk);
    #(4.2);
    presetn         = 1'b1;
    pclk_rise_edges = 0;
  endtask

  // The first row offered from the first cycle after release must be
  // taken by the fifth edge, as ctxld_ready rises within four cycles
  task automatic check_load_after_reset(string what);
    int waited = 0;
    while (loads_after_reset == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (loads_after_reset == 0)
      fail($sformatf("%s: no context row taken after release", what));
    else if (first_load_rise_edges > 5)
      fail($sformatf("%s: first context row taken %0d edges after release", what, first_load_rise_edges));
  endtask

  // ===================================================================
  // Test: registers
  // ===================================================================

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] rdata;
    bit        error;
    bit        completed;
    int        waits;
    longint    first_cycle;
    record_t   list[$];
    bit [11:0] read_only[$] = '{REG_ID, REG_LAMBDA_ACTIVE, REG_STATUS, REG_RECORDS, REG_DROPPED, REG_SYMBOLS,
                               REG_DECISIONS, REG_MERGES, REG_HIT, REG_MISS, REG_GAP, REG_CYCLES};
    bit [11:0] unmapped[$]  = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h100, 12'h800, 12'hFFC};

    start_tile();

    // Map rules
    set_lambda(16'h1234);
    reg_expect(REG_LAMBDA, 32'h1234, "LAMBDA");
    reg_expect(REG_LAMBDA_ACTIVE, 32'h1234, "LAMBDA_ACTIVE");
    foreach (read_only[i])
      reg_write(read_only[i], 32'h0000_0055);
    reg_read(REG_ERROR_CLEAR, value);
    reg_read(REG_COUNTER_CLEAR, value);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], 32'h0000_0077);
    end
    checkpoint("register map");
    reg_expect(REG_ID, {24'h5053_01, 8'(lanes)}, "ID after writes");

    // Counter values after a clear
    clear_counters();
    reg_expect(REG_HIT, 0, "HIT_LATENCY_MAX after clear");
    reg_expect(REG_MISS, 0, "MISS_LATENCY_MAX after clear");
    reg_expect(REG_GAP, 32'hFFFF_FFFF, "DEPENDENT_GAP_MIN after clear");
    reg_expect(REG_MERGES, 0, "MERGES after clear");
    reg_read(REG_CYCLES, first);
    first_cycle = cycle;
    wait_cycles(500);
    reg_read(REG_CYCLES, second);
    if (longint'(second - first) < (cycle - first_cycle) - 12 || longint'(second - first) > (cycle - first_cycle) + 12)
      fail($sformatf("CYCLES moved by %0d in %0d cycles", second - first, cycle - first_cycle));

    // Counters on a small superblock
    list.delete();
    add_branch(list, 0, 0, '{1, 2, -1, 3});
    list[$] = ends(list[$]);
    add_branch(list, 0, 1, '{1, 4, 4});
    list[$] = decides(list[$], 0, 1);
    send_records(list);
    checkpoint("counters");

    // One-record superblocks past 256 folds. Each winner is a root child
    // that the superblock end folds into B0, so MERGES counts superblocks.
    clear_counters();
    list.delete();
    for (int i = 0; i < 300; i++)
      list.push_back(decides(rec(0, i % 16, 20 + i % 50, 4, i % 4, 10, 10), 0, 1));
    send_records(list, 100);
    checkpoint("one-record superblocks");
    for (int i = 0; i < 3; i++)
      reg_expect(REG_MERGES, 300, "MERGES after 300 superblocks");

    // A lambda written during a superblock waits for its end
    set_lambda(100);
    list.delete();
    add_branch(list, 0, 0, '{5, 6});
    list[$] = ends(list[$], 1);
    add_branch(list, 1, 0, '{5, 7});
    list[$] = decides(list[$], 0);
    send_records(list);
    wait_drained("first decide of the superblock");
    reg_write(REG_LAMBDA, 200);
    reg_expect(REG_LAMBDA, 200, "pending lambda");
    reg_expect(REG_LAMBDA_ACTIVE, 100, "active lambda inside a superblock");
    list.delete();
    add_branch(list, 1, 1, '{6, 7, 8});
    list[$] = decides(list[$], 64);
    add_branch(list, 0, 1, '{5, 8});
    list[$] = decides(list[$], 0, 1);
    add_branch(list, 0, 2, '{5, 6, 7, 8});
    list[$] = decides(list[$], 0, 1);
    send_records(list);
    checkpoint("lambda at the boundary");

    // APB reset alone after one write, after two and in mid-write
    set_lambda(300);
    apb_reset(4);
    checkpoint("APB reset after one write");
    set_lambda(301);
    set_lambda(302);
    apb_reset(5);
    checkpoint("APB reset after two writes");
    fork
      apb_access(1'b1, REG_LAMBDA, 555, rdata, error, completed, waits);
      begin
        @(apb_edge);
        @(apb_edge);
        @(apb_edge);
        apb_reset(3);
      end
    join
    reg_read(REG_LAMBDA, value);
    if (value != 302 && value != 555)
      fail($sformatf("LAMBDA %0d after an APB reset in mid-write", value));
    if (value == 555)
      model.write_lambda(555);
    list.delete();
    add_branch(list, 0, 3, '{9, 10});
    list[$] = decides(list[$], 0, 1);
    send_records(list);
    checkpoint("APB reset in mid-write");

    // Core reset alone after one write and after two: both lambdas go to
    // zero and stay there
    set_lambda(400);
    core_reset(20);
    wait_cycles(300);
    checkpoint("core reset after one write");
    set_lambda(401);
    set_lambda(402);
    core_reset(7);
    wait_cycles(300);
    checkpoint("core reset after two writes");

    // A 3-cycle core pulse in the setup phase of a lambda write, then one
    // while the write waits for the core in its access phase. A write
    // that ends with pslverr must leave no trace.
    for (int phase = 0; phase < 2; phase++) begin
      set_lambda(403);
      fork
        apb_access(1'b1, REG_LAMBDA, 404 + phase, rdata, error, completed, waits);
        begin
          @(apb_edge);
          @(apb_edge);
          if (phase == 1)
            @(apb_edge);
          #(1.0);
          assert_core_reset();
          while (core_reset_open)
            @(posedge clk);
          @(posedge clk);
          #(period_ns * 0.4);
          release_core_reset();
        end
      join
      if (!completed)
        fail("lambda write cut by a core pulse does not complete");
      if (phase == 1 && !error)
        fail("lambda write waiting for the core completes without pslverr across a core pulse");
      if (!error)
        model.write_lambda(404 + phase);
      load_tile();
      wait_cycles(300);
      checkpoint($sformatf("core pulse in the %s phase of a write", phase ? "access" : "setup"));
    end

    // Accesses while the core is held in reset
    #(period_ns * 0.3);
    assert_core_reset();
    wait_cycles(20);
    apb_access(1'b0, REG_STATUS, 0, rdata, error, completed, waits);
    if (!completed || !error || waits > 2)
      fail($sformatf("STATUS read in core reset: pslverr %b after %0d waits", error, waits));
    apb_access(1'b1, REG_LAMBDA, 77, rdata, error, completed, waits);
    if (!completed || !error || waits > 2)
      fail($sformatf("LAMBDA write in core reset: pslverr %b after %0d waits", error, waits));
    reg_expect(REG_ID, {24'h5053_01, 8'(lanes)}, "ID in core reset");
    load_tile();
    #(period_ns * 0.4);
    release_core_reset();
    check_load_after_reset("core reset");
    set_lambda(9);
    close_tile();
    checkpoint("registers end");
  endtask

  // ===================================================================
  // Test: resets in mid-traffic
  // ===================================================================

  task automatic test_resets();
    pse_search search;
    bit [31:0] rdata;
    bit        error;
    bit        completed;
    int        waits;
    longint    start;

    search = new(random);
    search.split_percent = '{100, 50, 50, 100, 0};
    start_tile();
    set_lambda(50);

    // Core reset during a search, with an error bit set before it
    send_record(rec(6, 0, 0, 4, 1));
    search_superblock(search, 0);
    search_superblock(search, 0);
    while (decisions_taken < 20)
      @(posedge clk);
    loads_accepted = 0;
    fork
      core_reset(12);
      begin
        while (!core_reset_open || rst_n)
          @(posedge clk);
        while (core_reset_open)
          @(posedge clk);
        search.records.delete();
        search.superblock(0);
        send_records(search.records);
      end
    join
    check_load_after_reset("core reset during a search");
    search_superblock(search, 1);
    checkpoint("core reset during a search");
    start_tile();

    // Core reset during a store; the reload writes rows 0 to 127 twice,
    // so rows 128 to 255 keep what B0 held
    set_lambda(51);
    search_superblock(search, 0);
    search.records.delete();
    search.superblock(1);
    send_records(search.records);
    ctxst_ready_percent = 20;
    while (stored_rows % 256 < 60)
      @(posedge clk);
    loads_accepted = 0;
    fork
      core_reset(9, 1, 128);
      begin
        while (!core_reset_open || rst_n)
          @(posedge clk);
        while (core_reset_open)
          @(posedge clk);
        ctxst_ready_percent = 100;
        search.records.delete();
        search.superblock(0);
        send_records(search.records);
      end
    join
    check_load_after_reset("core reset during a store");
    search_superblock(search, 1);
    checkpoint("core reset during a store");
    start_tile();

    // APB reset during an access while records flow; the next access
    // starts in the first pclk cycle after release
    set_lambda(52);
    search_superblock(search, 0);
    search_superblock(search, 0);
    while (decisions_taken < 5)
      @(posedge clk);
    fork
      apb_access(1'b0, REG_RECORDS, 0, rdata, error, completed, waits);
      begin
        @(apb_edge);
        @(apb_edge);
        @(apb_edge);
        apb_reset(4);
      end
    join
    reg_expect(REG_LAMBDA, 52, "LAMBDA after an APB reset");
    fork
      apb_reset(6);
      begin
        while (presetn)
          @(posedge pclk);
        @(posedge presetn);
        reg_expect(REG_LAMBDA, 52, "first read after an APB reset");
      end
    join
    fork
      apb_reset(2);
      begin
        while (presetn)
          @(posedge pclk);
        @(posedge presetn);
        reg_write(REG_LAMBDA, 53);
      end
    join
    checkpoint("APB resets");
    search_superblock(search, 1);
    checkpoint("resets end");
  endtask

  // ===================================================================
  // Test: backpressure
  // ===================================================================

  task automatic test_backpressure();
    pse_search search;
    record_t   list[$];
    longint    accepted;
    longint    stalled;

    search = new(random);
    start_tile();
    set_lambda(33);
    dec_ready_percent   = 30;
    dec_stall_percent   = 2;
    ctxst_ready_percent = 40;
    ctxst_stall_percent = 1;
    search_superblock(search, 0);
    search_superblock(search, 1);
    wait_drained("backpressure search");

    // With dec_ready low the queue fills and beats stop
    load_tile();
    while (model.phase != PHASE_RUN)
      @(posedge clk);
    dec_ready_force_low = 1'b1;
    list.delete();
    for (int i = 0; i < 300; i++)
      list.push_back(decides(rec(0, i % 16, i, 4, i % 4), 0, 1));
    accepted = beats_accepted;
    send_records(list, 100);
    wait_cycles(1500);
    stalled = beats_accepted;
    wait_cycles(800);
    if (beats_accepted != stalled || beats_accepted - accepted >= 300)
      fail($sformatf("decision queue full: %0d beats taken, still %0d", beats_accepted - accepted,
                     beats_accepted - stalled));
    note($sformatf("decision queue holds %0d decisions before beats stop", stalled - accepted));
    dec_ready_force_low = 1'b0;
    wait_drained("queue drain");

    dec_ready_percent   = 60;
    ctxst_ready_percent = 70;
    search_superblock(search, 0, 30, 20);
    search_superblock(search, 1, 30, 20);
    wait_drained("backpressure end");
    dec_ready_percent   = 100;
    dec_stall_percent   = 0;
    ctxst_ready_percent = 100;
    ctxst_stall_percent = 0;
    checkpoint("backpressure end");
  endtask

  // ===================================================================
  // Test: random
  // ===================================================================

  task automatic test_random();
    pse_search search;
    search = new(random);
    for (int tile = 0; tile < 2; tile++) begin
      start_tile();
      set_lambda(random.range(0, 400));
      for (int sb = 0; sb < 3; sb++) begin
        for (int level = 1; level < 4; level++)
          search.split_percent[level] = random.range(20, 90);
        search.leaf_candidates  = random.range(1, 4);
        search.candidates_max   = random.range(1, 3);
        search.row_span         = random.range(4, 64);
        search.two_row_percent  = random.range(0, 30);
        search.zero_percent     = random.range(0, 20);
        search.records_max      = random.range(2, 10);
        search.records_min      = 1;
        search.edge_percent     = random.range(0, 30);
        search.tail_decide      = random.chance(20);
        dec_ready_percent       = random.chance(50) ? 100 : random.range(20, 100);
        ctxst_ready_percent     = random.range(30, 100);
        search_superblock(search, sb == 2, random.range(0, 50), random.range(0, 30));
        if (random.chance(40) && sb < 2)
          set_lambda(random.range(0, 65535));
      end
      wait_drained("random tile");
      checkpoint($sformatf("random tile %0d", tile));
    end
  endtask

  // ===================================================================
  // Main
  // ===================================================================

  bit run_started = 1'b0;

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

    // Power-on reset of both domains. rst_n is low from time 0 without a
    // falling edge, so the synchronizer takes the reset on the first clock
    // edge rather than at once, and the core ports are reset one edge later
    // than after a reset asserted between edges. That edge is not counted.
    assert_core_reset();
    core_fall_edges = -1;
    presetn         = 1'b0;
    #(60.3);
    presetn         = 1'b1;
    pclk_rise_edges = 0;
    #(7.7);
    release_core_reset();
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
      "workload", "pipeline", "versions", "errors", "tiles", "registers", "resets",
      "backpressure", "random": begin
        run_started = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run has a process of its own, which keeps the simulator's code
  // for one process small enough to build quickly
  task automatic end_of_run();
    wait_drained("end of run");
    finish_run();
  endtask

  initial begin wait (run_started); if (test_name == "workload")     begin test_workload();     end_of_run(); end end
  initial begin wait (run_started); if (test_name == "pipeline")     begin test_pipeline();     end_of_run(); end end
  initial begin wait (run_started); if (test_name == "versions")     begin test_versions();     end_of_run(); end end
  initial begin wait (run_started); if (test_name == "errors")       begin test_errors();       end_of_run(); end end
  initial begin wait (run_started); if (test_name == "tiles")        begin test_tiles();        end_of_run(); end end
  initial begin wait (run_started); if (test_name == "registers")    begin test_registers();    end_of_run(); end end
  initial begin wait (run_started); if (test_name == "resets")       begin test_resets();       end_of_run(); end end
  initial begin wait (run_started); if (test_name == "backpressure") begin test_backpressure(); end_of_run(); end end
  initial begin wait (run_started); if (test_name == "random")       begin test_random();       end_of_run(); end end

endmodule
