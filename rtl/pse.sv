// ---------------------------------------------------------------------
// pse.sv  Partition-search rate engine, top level
// ---------------------------------------------------------------------

module pse
  import pse_pkg::*;
#(
  parameter int LANES       = 3,
  parameter int SLOTS       = (LANES + 1) / 2,
  parameter int SCAN_CHAINS = 20
) (
  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // Candidate stream
  input  logic                     cand_valid,
  output logic                     cand_ready,
  input  logic [SLOTS-1:0]         cand_keep,
  input  logic [128*SLOTS-1:0]     cand_data,

  // Decision stream
  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [63:0]              dec_data,

  // Context load
  input  logic                     ctxld_valid,
  output logic                     ctxld_ready,
  input  logic [7:0]               ctxld_addr,
  input  logic [127:0]             ctxld_data,

  // Context store
  output logic                     ctxst_valid,
  input  logic                     ctxst_ready,
  output logic [7:0]               ctxst_addr,
  output logic [127:0]             ctxst_data,

  // APB
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int LANE_INDEX  = $clog2(LANES);
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  // Chains are stitched after synthesis, so scan_in has no load here
  assign scan_out = '0;

  // -------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;
  logic core_flag_n;
  logic core_in_reset;

  pse_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  pse_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Core reset seen from pclk: asserted at once, released by pclk
  pse_reset_sync u_core_flag (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_flag_n)
  );

  assign core_in_reset = ~core_flag_n;

  // -------------------------------------------------------------------
  // Registers and counters
  // -------------------------------------------------------------------

  logic                   register_req;
  logic                   register_write;
  logic [11:0]            register_addr;
  logic [31:0]            register_wdata;
  logic                   register_ack;
  logic [31:0]            register_rdata;
  logic [15:0]            lambda_pending;
  logic [15:0]            lambda_active;
  logic [5:0]             error_set;
  logic [1:0]             phase;
  logic                   idle;
  logic [COUNT_WIDTH-1:0] records_taken;
  logic [COUNT_WIDTH-1:0] records_dropped;
  logic [LANES-1:0]       symbol_written;
  logic                   decision_sent;
  logic                   merge_done;
  logic [LANES-1:0]       latency_valid;
  logic [LANES-1:0]       latency_hit;
  logic [LANES*4-1:0]     latency_cycles;
  logic [LANES-1:0]       gap_valid;
  logic [LANES*8-1:0]     gap_cycles;

  pse_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk          (pclk),
    .prst_n        (apb_rst_n),
    .core_in_reset (core_in_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (register_req),
    .req_write     (register_write),
    .req_addr      (register_addr),
    .req_wdata     (register_wdata),
    .ack           (register_ack),
    .ack_rdata     (register_rdata)
  );

  pse_counters #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (register_req),
    .req_write       (register_write),
    .req_addr        (register_addr),
    .req_wdata       (register_wdata),
    .ack             (register_ack),
    .ack_rdata       (register_rdata),
    .lambda_pending  (lambda_pending),
    .errors          (),
    .lambda_active   (lambda_active),
    .error_set       (error_set),
    .phase           (phase),
    .idle            (idle),
    .records_taken   (records_taken),
    .records_dropped (records_dropped),
    .symbol_written  (symbol_written),
    .decision_sent   (decision_sent),
    .merge_done      (merge_done),
    .latency_valid   (latency_valid),
    .latency_hit     (latency_hit),
    .latency_cycles  (latency_cycles),
    .gap_valid       (gap_valid),
    .gap_cycles      (gap_cycles)
  );

  // -------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------

  logic [LANES-1:0]                   lane_record_valid;
  logic [LANES*LANE_RECORD_WIDTH-1:0] lane_record;
  logic [LANES-1:0]                   lane_record_pop;
  logic [LANES-1:0]                   lane_idle;
  logic [LANES-1:0]                   lane_close;
  logic                               open_valid;
  logic [3:0]                         open_bank;
  logic [LANE_INDEX-1:0]              open_lane;
  logic [3:0]                         open_parent;
  logic [BANKS-1:0]                   bank_free;
  logic [BANKS-1:0]                   bank_open;
  logic                               merge_busy;
  logic                               merge_due;
  logic                               merge_hold;
  logic                               committed_any;
  logic                               retag_valid;
  logic [BANKS-1:0]                   retag_losers;
  logic [3:0]                         retag_winner;
  logic [3:0]                         retag_parent;
  logic                               retag_root_fold;
  logic                               decide_start;
  logic [2:0]                         decide_level;
  logic [7:0]                         decide_block;
  logic [BANKS-1:0]                   decide_candidates;
  logic [3:0]                         decide_parent;
  logic                               decide_forced;
  logic                               decide_sb_end;
  logic [BANKS*4-1:0]                 bank_tag;
  logic [BANKS-1:0]                   bank_split;
  logic                               decide_done;
  logic [3:0]                         decide_winner;
  logic                               cost_busy;
  logic                               queue_room;
  logic                               queue_empty;
  logic                               store_taken;
  logic                               decide_idle;
  logic                               dispatch_busy;

  pse_dispatch #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_keep         (cand_keep),
    .cand_data         (cand_data),
    .lane_record_valid (lane_record_valid),
    .lane_record       (lane_record),
    .lane_record_pop   (lane_record_pop),
    .lane_idle         (lane_idle),
    .lane_close        (lane_close),
    .open_valid        (open_valid),
    .open_bank         (open_bank),
    .open_lane         (open_lane),
    .open_parent       (open_parent),
    .bank_free         (bank_free),
    .bank_open         (bank_open),
    .merge_busy        (merge_busy),
    .merge_hold        (merge_hold),
    .retag_valid       (retag_valid),
    .retag_losers      (retag_losers),
    .retag_winner      (retag_winner),
    .retag_parent      (retag_parent),
    .retag_root_fold   (retag_root_fold),
    .decide_start      (decide_start),
    .decide_level      (decide_level),
    .decide_block      (decide_block),
    .decide_candidates (decide_candidates),
    .decide_parent     (decide_parent),
    .decide_forced     (decide_forced),
    .decide_sb_end     (decide_sb_end),
    .bank_tag          (bank_tag),
    .bank_split        (bank_split),
    .decide_done       (decide_done),
    .decide_winner     (decide_winner),
    .cost_busy         (cost_busy),
    .decision_room     (queue_room),
    .phase             (phase),
    .store_taken       (store_taken),
    .decide_idle       (decide_idle),
    .busy              (dispatch_busy),
    .records_taken     (records_taken),
    .records_dropped   (records_dropped),
    .error_set         (error_set)
  );

  // -------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------

  logic [LANES*8-1:0]                 lookup_row;
  logic [LANES-1:0]                   lookup_commit;
  logic [LANES*BANKS-1:0]             lookup_select;
  logic [LANES-1:0]                   lookup_hit;
  logic [LANES*4-1:0]                 lane_bank;
  logic [LANES-1:0][BANKS-1:0]        lane_read_request;
  logic [LANES-1:0]                   lane_read_retry;
  logic [LANES*8-1:0]                 lane_read_row;
  logic [LANES-1:0]                   lane_read_grant;
  logic [LANES*LANES-1:0]             lane_row_equal;
  logic [LANES-1:0][BANKS-1:0]        lane_write_request;
  logic [LANES*8-1:0]                 lane_write_row;
  logic [LANES*128-1:0]               lane_write_data;
  logic [LANES-1:0]                   lane_write_grant;
  logic [LANES*28-1:0]                close_rate;
  logic [LANES*32-1:0]                close_distortion;
  logic [LANES*4-1:0]                 close_bank;
  logic [BANKS*128-1:0]               bank_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pse_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .record_valid     (lane_record_valid[l]),
      .record           (lane_record[l*LANE_RECORD_WIDTH +: LANE_RECORD_WIDTH]),
      .record_pop       (lane_record_pop[l]),
      .own_bank         (lane_bank[l*4 +: 4]),
      .lookup_row       (lookup_row[l*8 +: 8]),
      .lookup_commit    (lookup_commit[l]),
      .lookup_select    (lookup_select[l*BANKS +: BANKS]),
      .lookup_hit       (lookup_hit[l]),
      .read_request     (lane_read_request[l]),
      .read_row         (lane_read_row[l*8 +: 8]),
      .read_retry       (lane_read_retry[l]),
      .read_grant       (lane_read_grant[l]),
      .bank_data        (bank_data),
      .write_request    (lane_write_request[l]),
      .write_row        (lane_write_row[l*8 +: 8]),
      .write_data       (lane_write_data[l*128 +: 128]),
      .write_grant      (lane_write_grant[l]),
      .close_valid      (lane_close[l]),
      .close_rate       (close_rate[l*28 +: 28]),
      .close_distortion (close_distortion[l*32 +: 32]),
      .close_bank       (close_bank[l*4 +: 4]),
      .idle             (lane_idle[l]),
      .symbol_written   (symbol_written[l]),
      .latency_valid    (latency_valid[l]),
      .latency_hit      (latency_hit[l]),
      .latency_cycles   (latency_cycles[l*4 +: 4]),
      .gap_valid        (gap_valid[l]),
      .gap_cycles       (gap_cycles[l*8 +: 8])
    );
  end

  // Row matches let one read serve every lane on the same row
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_row_equal[i*LANES+j] = (lane_read_row[i*8 +: 8] == lane_read_row[j*8 +: 8]);
      end
    end
  end

  // -------------------------------------------------------------------
  // Version manager
  // -------------------------------------------------------------------

  logic [BANKS-1:0] merge_read_request;
  logic [7:0]       merge_read_row;
  logic [BANKS-1:0] merge_read_grant;
  logic [BANKS-1:0] merge_write_request;
  logic [7:0]       merge_write_row;
  logic [127:0]     merge_write_data;
  logic [BANKS-1:0] merge_write_grant;

  pse_version #(
    .LANES (LANES)
  ) u_version (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lookup_row          (lookup_row),
    .lookup_commit       (lookup_commit),
    .lookup_select       (lookup_select),
    .lookup_hit          (lookup_hit),
    .lane_bank           (lane_bank),
    .lane_close          (lane_close),
    .open_valid          (open_valid),
    .open_bank           (open_bank),
    .open_lane           (open_lane),
    .open_parent         (open_parent),
    .retag_valid         (retag_valid),
    .retag_losers        (retag_losers),
    .retag_winner        (retag_winner),
    .retag_parent        (retag_parent),
    .retag_root_fold     (retag_root_fold),
    .merge_hold          (merge_hold),
    .bank_free           (bank_free),
    .bank_open           (bank_open),
    .merge_busy          (merge_busy),
    .committed_any       (committed_any),
    .merge_due           (merge_due),
    .merge_done          (merge_done),
    .merge_read_request  (merge_read_request),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant),
    .merge_write_request (merge_write_request),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant),
    .bank_data           (bank_data)
  );

  // -------------------------------------------------------------------
  // Cost unit
  // -------------------------------------------------------------------

  pse_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .close_valid       (lane_close),
    .close_bank        (close_bank),
    .close_rate        (close_rate),
    .close_distortion  (close_distortion),
    .open_valid        (open_valid),
    .open_bank         (open_bank),
    .decide_start      (decide_start),
    .decide_level      (decide_level),
    .decide_block      (decide_block),
    .decide_candidates (decide_candidates),
    .decide_parent     (decide_parent),
    .decide_forced     (decide_forced),
    .decide_sb_end     (decide_sb_end),
    .bank_tag          (bank_tag),
    .bank_split        (bank_split),
    .decide_done       (decide_done),
    .decide_winner     (decide_winner),
    .busy              (cost_busy),
    .queue_room        (queue_room),
    .queue_empty       (queue_empty),
    .lambda_pending    (lambda_pending),
    .lambda_active     (lambda_active),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .decision_sent     (decision_sent)
  );

  // -------------------------------------------------------------------
  // Context port
  // -------------------------------------------------------------------

  logic         context_load_request;
  logic [7:0]   context_load_row;
  logic [127:0] context_load_data;
  logic         context_store_request;
  logic [7:0]   context_store_row;
  logic         store_allowed;

  // The store waits for the tile's last decide and for every fold
  assign store_allowed = decide_idle & ~merge_busy & ~committed_any;

  pse_context u_context (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctxld_valid     (ctxld_valid),
    .ctxld_ready     (ctxld_ready),
    .ctxld_addr      (ctxld_addr),
    .ctxld_data      (ctxld_data),
    .ctxst_valid     (ctxst_valid),
    .ctxst_ready     (ctxst_ready),
    .ctxst_addr      (ctxst_addr),
    .ctxst_data      (ctxst_data),
    .store_taken     (store_taken),
    .store_allowed   (store_allowed),
    .phase           (phase),
    .load_request    (context_load_request),
    .load_row        (context_load_row),
    .load_data       (context_load_data),
    .store_request   (context_store_request),
    .store_row       (context_store_row),
    .entry_read_data (bank_data[127:0])
  );

  // A committed winner that waits for its parent's decide is no work in
  // progress; a merge that is due is.
  assign idle = ~dispatch_busy & (&lane_idle) & ~merge_busy & ~merge_due & ~cost_busy & queue_empty
              & (phase != PHASE_STORE);

  // -------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------

  logic [BANKS-1:0][LANES-1:0] bank_read_request;
  logic [BANKS-1:0][LANES-1:0] bank_read_grant;
  logic [BANKS-1:0][LANES-1:0] bank_write_request;
  logic [BANKS-1:0][LANES-1:0] bank_write_grant;
  logic [BANKS-1:0][127:0]     bank_read_data;

  // Requests by bank, grants back by lane
  always_comb begin
    lane_read_grant  = '0;
    lane_write_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_read_request[b][l]  = lane_read_request[l][b];
        bank_write_request[b][l] = lane_write_request[l][b];
        lane_read_grant[l]       = lane_read_grant[l] | bank_read_grant[b][l];
        lane_write_grant[l]      = lane_write_grant[l] | bank_write_grant[b][l];
      end
      bank_data[b*128 +: 128] = bank_read_data[b];
    end
  end

  pse_bank #(
    .LANES (LANES)
  ) u_bank_0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[0]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[0]),
    .write_request       (bank_write_request[0]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[0]),
    .merge_read_request  (merge_read_request[0]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[0]),
    .merge_write_request (merge_write_request[0]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[0]),
    .load_request        (context_load_request),
    .load_row            (context_load_row),
    .load_data           (context_load_data),
    .store_request       (context_store_request),
    .store_row           (context_store_row),
    .read_data           (bank_read_data[0])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[1]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[1]),
    .write_request       (bank_write_request[1]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[1]),
    .merge_read_request  (merge_read_request[1]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[1]),
    .merge_write_request (merge_write_request[1]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[1]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[1])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[2]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[2]),
    .write_request       (bank_write_request[2]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[2]),
    .merge_read_request  (merge_read_request[2]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[2]),
    .merge_write_request (merge_write_request[2]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[2]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[2])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[3]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[3]),
    .write_request       (bank_write_request[3]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[3]),
    .merge_read_request  (merge_read_request[3]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[3]),
    .merge_write_request (merge_write_request[3]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[3]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[3])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_4 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[4]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[4]),
    .write_request       (bank_write_request[4]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[4]),
    .merge_read_request  (merge_read_request[4]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[4]),
    .merge_write_request (merge_write_request[4]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[4]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[4])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_5 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[5]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[5]),
    .write_request       (bank_write_request[5]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[5]),
    .merge_read_request  (merge_read_request[5]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[5]),
    .merge_write_request (merge_write_request[5]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[5]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[5])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_6 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[6]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[6]),
    .write_request       (bank_write_request[6]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[6]),
    .merge_read_request  (merge_read_request[6]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[6]),
    .merge_write_request (merge_write_request[6]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[6]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[6])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_7 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[7]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[7]),
    .write_request       (bank_write_request[7]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[7]),
    .merge_read_request  (merge_read_request[7]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[7]),
    .merge_write_request (merge_write_request[7]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[7]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[7])
  );

  pse_bank #(
    .LANES (LANES)
  ) u_bank_8 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (bank_read_request[8]),
    .read_retry          (lane_read_retry),
    .read_row            (lane_read_row),
    .read_row_equal      (lane_row_equal),
    .read_grant          (bank_read_grant[8]),
    .write_request       (bank_write_request[8]),
    .write_row           (lane_write_row),
    .write_data          (lane_write_data),
    .write_grant         (bank_write_grant[8]),
    .merge_read_request  (merge_read_request[8]),
    .merge_read_row      (merge_read_row),
    .merge_read_grant    (merge_read_grant[8]),
    .merge_write_request (merge_write_request[8]),
    .merge_write_row     (merge_write_row),
    .merge_write_data    (merge_write_data),
    .merge_write_grant   (merge_write_grant[8]),
    .load_request        (1'b0),
    .load_row            (8'd0),
    .load_data           (128'd0),
    .store_request       (1'b0),
    .store_row           (8'd0),
    .read_data           (bank_read_data[8])
  );

endmodule
