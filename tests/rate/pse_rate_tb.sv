// ---------------------------------------------------------------------
// pse_rate_tb.sv  Cycle breakdown of pse4 around level-0 decides
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module pse_rate_tb;

  import pse_model_pkg::*;
  import pse_stimulus_pkg::*;

  localparam int LANES       = 4;
  localparam int SLOTS       = 2;
  localparam int SCAN_CHAINS = 22;
  localparam int BRANCHES    = 8;
  localparam int DECIDES_MAX = 64;
  localparam int OPENINGS    = 4;

  localparam bit [11:0] REG_LAMBDA = 12'h004;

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
  logic                     dec_ready = 1'b1;
  logic [63:0]              dec_data;
  logic                     ctxld_valid = 1'b0;
  logic                     ctxld_ready;
  logic [7:0]               ctxld_addr = '0;
  logic [127:0]             ctxld_data = '0;
  logic                     ctxst_valid;
  logic                     ctxst_ready = 1'b1;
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

  string     order = "rate";
  int        blocks = 14;
  int        warm = 2;
  int        seed = 1;
  longint    cycle;
  int        failures;
  pse_random random;

  function automatic void fail(string reason);
    failures++;
    $display("RATE FAIL at cycle %0d: %s", cycle, reason);
  endfunction

  // Core clock at 900 MHz, APB clock locked to ten core periods
  initial begin
    forever begin
      clk = 1'b1;
      #0.556;
      clk = 1'b0;
      #0.555;
    end
  end

  initial begin
    @(negedge clk);
    forever begin
      pclk = 1'b1;
      repeat (5) @(negedge clk);
      pclk = 1'b0;
      repeat (5) @(negedge clk);
    end
  end

  // ===================================================================
  // Stimulus
  // ===================================================================

  // Branch b runs on lane b % 4, rows 160 + 8 * lane + 0..7. The second
  // branch of each lane is lengthened or shortened by the order.
  function automatic int branch_length(int branch);
    int lane = branch % LANES;
    if (branch < LANES)
      return 100;
    case (order)
      "together":  return 101 - lane;
      "staggered": return 85 + 10 * lane;
      default:     return 100;
    endcase
  endfunction

  function automatic void block_streams(ref record_t streams[$][$]);
    record_t list[$];
    int      lane;
    streams.delete();
    for (int l = 0; l < LANES; l++)
      streams.push_back(list);
    for (int branch = 0; branch < BRANCHES; branch++) begin
      lane = branch % LANES;
      for (int k = 0; k < branch_length(branch); k++)
        streams[lane].push_back(symbol_record(random, 0, branch, 160 + lane * 8 + random.range(0, 7),
                                              random.range(2, 9), 200, 1000));
      streams[lane][$] = finish(streams[lane][$], 0, 0, 0, 0, 0);
    end
    lane = (BRANCHES - 1) % LANES;
    streams[lane][$] = finish(streams[lane][$], 0, 1, 1, 0, 0);
  endfunction

  // ===================================================================
  // Drivers
  // ===================================================================

  beat_t  beats[$];
  beat_t  beat_next;
  bit     beat_loaded;
  bit     beat_presenting;
  int     beat_idle;
  longint beats_accepted;
  longint port_held;
  longint port_empty;

  typedef struct {
    bit [7:0]   address;
    bit [127:0] data;
  } load_t;

  load_t  loads[$];
  bit     load_presenting;

  // The count moves on the falling edge, so that every block that
  // samples at the rising edge reads the same value
  always @(negedge clk)
    cycle++;

  always @(posedge clk) begin
    if (cand_valid && cand_ready === 1'b1) begin
      beats_accepted++;
      beat_presenting = 1'b0;
      cand_valid <= 1'b0;
    end else if (cand_valid) begin
      port_held++;
    end else if (rst_n && dut.phase == 2'd1) begin
      port_empty++;
    end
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

    if (ctxld_valid && ctxld_ready === 1'b1) begin
      load_presenting = 1'b0;
      ctxld_valid <= 1'b0;
    end
    if (!load_presenting && loads.size() > 0) begin
      ctxld_valid     <= 1'b1;
      ctxld_addr      <= loads[0].address;
      ctxld_data      <= loads[0].data;
      void'(loads.pop_front());
      load_presenting = 1'b1;
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr  <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // ===================================================================
  // Probes
  // ===================================================================

  // Stamps are the cycle in which a signal is seen high at a rising
  // edge. Block d ends with decide d, whose re-tag ends the stamps of
  // block d and starts those of block d + 1.
  int     decides;
  longint start_at     [DECIDES_MAX];
  longint done_at      [DECIDES_MAX];
  longint sent_at      [DECIDES_MAX];
  longint retag_at     [DECIDES_MAX];
  longint normal_at    [DECIDES_MAX];
  longint open_at      [DECIDES_MAX][OPENINGS];
  int     opens        [DECIDES_MAX];
  longint lambda_at    [DECIDES_MAX];
  longint fold_start   [DECIDES_MAX];
  longint fold_end     [DECIDES_MAX];
  int     fold_rows    [DECIDES_MAX];
  longint in_last      [LANES][DECIDES_MAX];
  longint lookup_last  [LANES][DECIDES_MAX];
  longint write_last   [LANES][DECIDES_MAX];
  longint close_last   [LANES][DECIDES_MAX];
  longint formed_last  [LANES][DECIDES_MAX];
  longint pop_first    [LANES][DECIDES_MAX];
  longint lookup_first [LANES][DECIDES_MAX];
  longint write_first  [LANES][DECIDES_MAX];
  int     waits        [LANES][DECIDES_MAX];
  int     fold_waits   [LANES][DECIDES_MAX];
  int     gaps         [LANES][DECIDES_MAX];
  longint latest_pop   [LANES];
  longint latest_lookup[LANES];
  longint latest_write [LANES];
  longint latest_close [LANES];
  longint latest_formed[LANES];
  bit     after_retag  [LANES];
  bit     before_lookup[LANES];
  bit     fold_seen;
  int     decisions_sent;
  bit     lambda_written[DECIDES_MAX];
  logic [15:0] lambda_seen;

  initial begin
    for (int d = 0; d < DECIDES_MAX; d++) begin
      start_at[d] = -1; done_at[d] = -1; sent_at[d] = -1; retag_at[d] = -1;
      normal_at[d] = -1; lambda_at[d] = -1; fold_start[d] = -1; fold_end[d] = -1; opens[d] = 0;
      fold_rows[d] = 0;
      for (int i = 0; i < OPENINGS; i++)
        open_at[d][i] = -1;
      for (int l = 0; l < LANES; l++) begin
        in_last[l][d] = -1; lookup_last[l][d] = -1; write_last[l][d] = -1; close_last[l][d] = -1;
        formed_last[l][d] = -1; pop_first[l][d] = -1; lookup_first[l][d] = -1; write_first[l][d] = -1;
        waits[l][d] = 0; fold_waits[l][d] = 0; gaps[l][d] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      latest_pop[l] = -1; latest_lookup[l] = -1; latest_write[l] = -1; latest_close[l] = -1;
      latest_formed[l] = -1; after_retag[l] = 1'b0; before_lookup[l] = 1'b0;
    end
  end

  // Dispatch, cost unit and version manager
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_dispatch.decide_start && decides < DECIDES_MAX)
        start_at[decides] = cycle;
      if (dut.u_cost.decide_done && decides < DECIDES_MAX)
        done_at[decides] = cycle;
      if (dut.u_cost.decision_sent && decisions_sent < DECIDES_MAX) begin
        sent_at[decisions_sent] = cycle;
        decisions_sent++;
      end
      if (dut.u_cost.lambda_active !== lambda_seen) begin
        if (decides < DECIDES_MAX && done_at[decides] >= 0)
          lambda_at[decides] = cycle;
        else if (decides > 0 && lambda_at[decides - 1] < 0)
          lambda_at[decides - 1] = cycle;
      end
      lambda_seen = dut.u_cost.lambda_active;

      if (dut.u_dispatch.retag_valid && decides < DECIDES_MAX) begin
        retag_at[decides] = cycle;
        for (int l = 0; l < LANES; l++) begin
          in_last[l][decides]     = latest_pop[l];
          lookup_last[l][decides] = latest_lookup[l];
          write_last[l][decides]  = latest_write[l];
          close_last[l][decides]  = latest_close[l];
          formed_last[l][decides] = latest_formed[l];
          after_retag[l]          = 1'b1;
          before_lookup[l]        = 1'b1;
        end
        decides++;
        fold_seen = 1'b0;
      end

      // Dispatch free, openings and the root fold after a re-tag
      if (decides > 0) begin
        if (normal_at[decides - 1] < 0 && dut.u_dispatch.state == 2'd0)
          normal_at[decides - 1] = cycle;
        if (dut.u_dispatch.open_valid && opens[decides - 1] < OPENINGS) begin
          open_at[decides - 1][opens[decides - 1]] = cycle;
          opens[decides - 1]++;
        end
        if (!fold_seen && dut.u_version.merge_active) begin
          fold_start[decides - 1] = cycle;
          fold_seen = 1'b1;
        end
        if (fold_seen && fold_end[decides - 1] < 0) begin
          if (dut.u_version.copy_valid)
            fold_rows[decides - 1]++;
          if (!dut.u_version.merge_active)
            fold_end[decides - 1] = cycle;
        end
      end
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_probe
    always @(posedge clk) begin
      if (rst_n) begin
        if (dut.g_lane[l].u_lane.record_pop) begin
          latest_pop[l] = cycle;
          if (after_retag[l] && decides > 0 && pop_first[l][decides - 1] < 0)
            pop_first[l][decides - 1] = cycle;
        end
        if (dut.g_lane[l].u_lane.lookup_commit) begin
          if (before_lookup[l] && decides > 0)
            lookup_first[l][decides - 1] = cycle;
          else if (latest_lookup[l] >= 0 && decides < DECIDES_MAX)
            gaps[l][decides] += int'(cycle - latest_lookup[l]) - 2;
          before_lookup[l] = 1'b0;
          latest_lookup[l] = cycle;
        end
        if (dut.g_lane[l].u_lane.wr_valid && dut.g_lane[l].u_lane.write_grant) begin
          latest_write[l] = cycle;
          if (after_retag[l] && decides > 0 && write_first[l][decides - 1] < 0) begin
            write_first[l][decides - 1] = cycle;
            after_retag[l] = 1'b0;
          end
        end
        if (dut.g_lane[l].u_lane.close_valid)
          latest_close[l] = cycle;
        if (dut.u_cost.formed_valid[l])
          latest_formed[l] = cycle;
        if (dut.g_lane[l].u_lane.rq_valid && !dut.g_lane[l].u_lane.rq_leave && decides < DECIDES_MAX) begin
          waits[l][decides]++;
          if (dut.u_version.merge_active && decides > 0)
            fold_waits[l][decides - 1]++;
        end
      end
    end
  end

  // ===================================================================
  // Breakdown
  // ===================================================================

  // Mean, minimum and maximum of one figure over the measured decides
  longint figure_values[$];

  function automatic void add_value(longint value);
    figure_values.push_back(value);
  endfunction

  function automatic void report(string name, string what);
    longint total = 0;
    longint low;
    longint high;
    if (figure_values.size() == 0) begin
      fail($sformatf("%s: no value", name));
      return;
    end
    low  = figure_values[0];
    high = figure_values[0];
    foreach (figure_values[i]) begin
      if (figure_values[i] < 0)
        fail($sformatf("%s: a probe never fired (value %0d)", name, figure_values[i]));
      total += figure_values[i];
      if (figure_values[i] < low)
        low = figure_values[i];
      if (figure_values[i] > high)
        high = figure_values[i];
    end
    $display("RATE %-22s %7.2f %5d %5d  %s", name, real'(total) / figure_values.size(), low, high, what);
    figure_values.delete();
  endfunction

  function automatic longint lane_max(longint values[LANES][DECIDES_MAX], int d);
    longint result = values[0][d];
    for (int l = 1; l < LANES; l++)
      if (values[l][d] > result)
        result = values[l][d];
    return result;
  endfunction

  function automatic longint lane_min(longint values[LANES][DECIDES_MAX], int d);
    longint result = values[0][d];
    for (int l = 1; l < LANES; l++)
      if (values[l][d] < result)
        result = values[l][d];
    return result;
  endfunction

  // A stamp that never fired gives -1, which the report fails
  function automatic longint after(longint later, longint earlier);
    return (later < 0 || earlier < 0) ? -1 : later - earlier;
  endfunction

  task automatic breakdown();
    int first = warm;
    int last  = blocks - 2;
    int lane;
    longint lost;
    longint block_cycles;
    int     symbols;

    if (decides != blocks)
      fail($sformatf("%0d decides seen, %0d sent", decides, blocks));
    if (last < first)
      fail("too few blocks for a breakdown");

    $display("RATE order %s, %0d decides measured (%0d to %0d), branches of lane l: %0d+%0d, %0d+%0d, %0d+%0d, %0d+%0d records",
             order, last - first + 1, first, last, branch_length(0), branch_length(4), branch_length(1),
             branch_length(5), branch_length(2), branch_length(6), branch_length(3), branch_length(7));
    $display("RATE %-22s %7s %5s %5s  %s", "item", "mean", "min", "max", "cycles per decide");

    // Stimulus share: spread of the lanes' last records
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(in_last, d), lane_min(in_last, d)));
    report("ends_spread", "last records of the lanes enter over this many cycles");
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(lookup_last, d), lane_min(lookup_last, d)));
    report("end_idle_lane_max", "last lookup of the first lane to the last lookup of the block");

    // Chain from the last record of the block to the next block's first write
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(lookup_last, d), lane_max(in_last, d)));
    report("last_lookup", "last record enters its lane to its lookup (E0 to E1)");
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(write_last, d), lane_max(lookup_last, d)));
    report("last_write", "lookup to the block's last write");
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(close_last, d), lane_max(write_last, d)));
    report("closing", "last write to the last close (symbol rate stages)");
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(formed_last, d), lane_max(close_last, d)));
    report("cost_multiplier", "last close to its cost formed (lambda multiplier)");
    for (int d = first; d <= last; d++)
      add_value(after(start_at[d], lane_max(formed_last, d)));
    report("drain", "last cost formed to decide start");
    for (int d = first; d <= last; d++)
      add_value(after(done_at[d], start_at[d]));
    report("compare", "decide start to winner (search over the pool)");
    for (int d = first; d <= last; d++)
      add_value(after(done_at[d], lane_max(formed_last, d)));
    report("formed_to_winner", "last cost formed to winner (drain and compare together)");
    for (int d = first; d <= last; d++)
      add_value(after(sent_at[d], done_at[d]));
    report("decision_out", "winner to the decision taken on the port (off the chain)");
    for (int d = first; d <= last; d++)
      add_value(after(retag_at[d], done_at[d]));
    report("retag", "winner to rollback and re-tag");
    for (int d = first; d <= last; d++)
      add_value(after(normal_at[d], retag_at[d]));
    report("finish", "re-tag to dispatch taking records again");
    for (int d = first; d <= last; d++)
      add_value(after(open_at[d][0], normal_at[d]));
    report("first_open", "dispatch free to the first opening");
    for (int d = first; d <= last; d++)
      add_value(after(open_at[d][OPENINGS - 1], open_at[d][0]));
    report("openings", "first to fourth opening (one every two cycles)");
    for (int d = first; d <= last; d++)
      add_value(after(lane_min(pop_first, d), open_at[d][0]));
    report("first_entry", "first opening to the first record entering a lane");
    for (int d = first; d <= last; d++)
      add_value(after(lane_min(write_first, d), lane_min(pop_first, d)));
    report("first_write", "first record entering a lane to its write (E0 to E5)");
    for (int d = first; d <= last; d++)
      add_value(after(lane_max(write_first, d), lane_min(write_first, d)));
    report("first_write_spread", "first write of the first lane to that of the last lane");

    // Totals
    for (int d = first; d <= last; d++)
      add_value(after(lane_min(write_first, d), lane_max(in_last, d)));
    report("chain_total", "last record of the block entering to the next block's first write");
    for (int d = first; d <= last; d++)
      add_value(after(lane_min(lookup_first, d), lane_max(lookup_last, d)));
    report("lookup_gap", "last lookup of the block to the next block's first lookup");

    // Side tasks of the decide
    for (int d = first; d <= last; d++)
      add_value(after(fold_start[d], retag_at[d]));
    report("fold_start", "re-tag to the start of the root fold into B0");
    for (int d = first; d <= last; d++)
      add_value(after(fold_end[d], fold_start[d]));
    report("fold_length", "root fold, start to end");
    for (int d = first; d <= last; d++)
      add_value(fold_rows[d]);
    report("fold_rows", "rows copied by the root fold (count)");
    for (int d = first; d <= last; d++)
      add_value(after(lambda_at[d], done_at[d]));
    report("lambda_update", "winner to the new lambda taking effect (off the chain)");
    for (int d = first; d <= last; d++) begin
      lost = 0;
      for (int l = 0; l < LANES; l++)
        lost += fold_waits[l][d];
      add_value(lost);
    end
    report("fold_read_waits", "lane read waits during the fold, all lanes");

    // Idle cycles of each lane: a lane looks up every two cycles, so
    // every further cycle between two lookups is lost
    for (int l = 0; l < LANES; l++) begin
      for (int d = first; d <= last; d++)
        add_value(after(lane_max(lookup_last, d), lookup_last[l][d]));
      report($sformatf("lane%0d_end_idle", l), "own last lookup to the block's last lookup");
      for (int d = first; d <= last; d++)
        add_value(after(lookup_first[l][d], lane_min(lookup_first, d)));
      report($sformatf("lane%0d_start_idle", l), "next block's first lookup to its own first lookup");
      for (int d = first; d <= last; d++)
        add_value(after(lookup_first[l][d], lookup_last[l][d]) - 2);
      report($sformatf("lane%0d_decide_lost", l), "lookup gap at the decide beyond two cycles");
      for (int d = first + 1; d <= last + 1; d++)
        add_value(gaps[l][d]);
      report($sformatf("lane%0d_block_lost", l), "lookup gaps beyond two cycles inside the next block");
      for (int d = first + 1; d <= last + 1; d++)
        add_value(waits[l][d]);
      report($sformatf("lane%0d_read_waits", l), "read waits for a shared bank inside the next block");
    end

    // Block period and its rate
    for (int d = first; d < last; d++)
      add_value(after(retag_at[d + 1], retag_at[d]));
    report("block_period", "re-tag to re-tag");
    symbols = 0;
    for (int b = 0; b < BRANCHES; b++)
      symbols += branch_length(b);
    for (int d = first; d < last; d++) begin
      block_cycles = after(retag_at[d + 1], retag_at[d]);
      add_value((block_cycles > 0) ? longint'(symbols) * 1000 / block_cycles : -1);
    end
    report("block_rate_milli", $sformatf("%0d symbols a block per 1,000 cycles", symbols));
    $display("RATE port: %0d beats taken, %0d cycles held, %0d cycles without a beat in the run phase",
             beats_accepted, port_held, port_empty);
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  initial begin
    record_t streams[$][$];
    beat_t   list[$];
    load_t   row;
    int      waited;

    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("seed=%d", seed));
    if (!(order inside {"rate", "together", "staggered"})) begin
      $display("RATE FAIL: unknown order %s", order);
      $finish;
    end
    if (blocks > DECIDES_MAX || blocks < warm + 3) begin
      $display("RATE FAIL: %0d blocks, from %0d to %0d are measured", blocks, warm + 3, DECIDES_MAX);
      $finish;
    end
    random = new(seed);

    // Resets and the tile load
    repeat (4) @(posedge clk);
    rst_n   <= 1'b1;
    presetn <= 1'b1;
    repeat (4) @(posedge clk);
    for (int r = 0; r < 256; r++) begin
      row.address = 8'(r);
      row.data    = random_row(random);
      loads.push_back(row);
    end
    waited = 0;
    while (dut.phase != 2'd1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (dut.phase != 2'd1)
      fail("the tile load does not reach the run phase");
    apb_write(REG_LAMBDA, 32'd23);

    // Blocks, each packed as the testbench packs its branch-rate window
    for (int b = 0; b < blocks; b++) begin
      block_streams(streams);
      pack_lanes(list, streams);
    end
    foreach (list[i])
      beats.push_back(list[i]);

    // A new lambda in every block once its first cost is formed, so that
    // every decide copies one at its end
    waited = 0;
    while ((decides < blocks || beats.size() != 0 || beat_presenting) && waited < 20000 * blocks) begin
      @(posedge clk);
      waited++;
      if (decides < DECIDES_MAX && !dut.u_cost.between_superblocks && !lambda_written[decides]) begin
        lambda_written[decides] = 1'b1;
        fork
          apb_write(REG_LAMBDA, 32'd23 + 32'(decides % 2));
        join_none
      end
    end
    repeat (200) @(posedge clk);
    if (decides != blocks)
      fail($sformatf("the run ends after %0d of %0d decides", decides, blocks));

    breakdown();
    if (failures == 0)
      $display("RATE PASS %s", order);
    else
      $display("RATE FAIL %s: %0d failed checks", order, failures);
    $finish;
  end

endmodule
