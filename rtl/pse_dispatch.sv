// ---------------------------------------------------------------------
// pse_dispatch.sv  Candidate input, record checks and lane routing
// ---------------------------------------------------------------------

module pse_dispatch
  import pse_pkg::*;
#(
  parameter int LANES       = 4,
  parameter int SLOTS       = (LANES + 1) / 2,
  parameter int LANE_INDEX  = $clog2(LANES),
  parameter int COUNT_WIDTH = $clog2(SLOTS + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Candidate port
  input  logic                                 cand_valid,
  output logic                                 cand_ready,
  input  logic [SLOTS-1:0]                     cand_keep,
  input  logic [128*SLOTS-1:0]                 cand_data,

  // Lane queues
  output logic [LANES-1:0]                     lane_record_valid,
  output logic [LANES*LANE_RECORD_WIDTH-1:0]   lane_record,
  input  logic [LANES-1:0]                     lane_record_pop,
  input  logic [LANES-1:0]                     lane_idle,
  input  logic [LANES-1:0]                     lane_close,

  // Version manager
  output logic                                 open_valid,
  output logic [3:0]                           open_bank,
  output logic [LANE_INDEX-1:0]                open_lane,
  output logic [3:0]                           open_parent,
  input  logic [BANKS-1:0]                     bank_free,
  input  logic [BANKS-1:0]                     bank_open,
  input  logic                                 merge_busy,
  output logic                                 merge_hold,
  output logic                                 retag_valid,
  output logic [BANKS-1:0]                     retag_losers,
  output logic [3:0]                           retag_winner,
  output logic [3:0]                           retag_parent,
  output logic                                 retag_root_fold,

  // Cost unit
  output logic                                 decide_start,
  output logic [2:0]                           decide_level,
  output logic [7:0]                           decide_block,
  output logic [BANKS-1:0]                     decide_candidates,
  output logic [3:0]                           decide_parent,
  output logic                                 decide_forced,
  output logic                                 decide_sb_end,
  output logic [BANKS*4-1:0]                   bank_tag,
  output logic [BANKS-1:0]                     bank_split,
  input  logic                                 decide_done,
  input  logic [3:0]                           decide_winner,
  input  logic                                 cost_busy,
  input  logic                                 decision_room,

  // Phase
  input  logic [1:0]                           phase,
  output logic                                 store_taken,
  output logic                                 decide_idle,
  output logic                                 busy,

  // Events
  output logic [COUNT_WIDTH-1:0]               records_taken,
  output logic [COUNT_WIDTH-1:0]               records_dropped,
  output logic [5:0]                           error_set
);

  localparam int BEAT_WIDTH  = SLOTS + 128 * SLOTS;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] STATE_NORMAL = 2'd0;
  localparam logic [1:0] STATE_DRAIN  = 2'd1;
  localparam logic [1:0] STATE_DECIDE = 2'd2;
  localparam logic [1:0] STATE_FINISH = 2'd3;

  // -------------------------------------------------------------------
  // Local reset
  // -------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // -------------------------------------------------------------------
  // Beat buffer
  // -------------------------------------------------------------------

  // A head register and a skid register, so that cand_ready can come
  // from a flop and still admit a beat every cycle, and the records under
  // test come straight from flops.
  logic                  beat_push;
  logic                  beat_pop;
  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat;
  logic                  skid_valid;
  logic [BEAT_WIDTH-1:0] skid;
  logic [BEAT_WIDTH-1:0] incoming_beat;
  logic                  head_load;
  logic                  skid_load;
  logic                  head_from_skid;
  logic                  beat_shift;
  logic [BEAT_WIDTH-1:0] shifted_beat;
  logic [COUNT_WIDTH-1:0] consumed;
  logic                  head_clock;
  logic                  skid_clock;
  logic [1:0]            beat_count;
  logic [1:0]            beat_count_next;
  logic [SLOTS-1:0]      keep;
  logic [127:0]          record [SLOTS];
  logic                  push_has_store;
  logic                  head_has_store;
  logic                  store_block;
  logic                  store_block_next;

  assign beat_push      = cand_valid & cand_ready;
  assign incoming_beat  = {cand_keep, cand_data};
  assign head_from_skid = beat_pop & skid_valid;
  assign head_load      = head_from_skid | (beat_push & (~beat_valid | beat_pop)) | beat_shift;
  assign skid_load      = beat_push & beat_valid & (skid_valid | ~beat_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      beat_valid <= (beat_valid & ~beat_pop) | skid_valid | beat_push;
      skid_valid <= (skid_valid & ~beat_pop) | skid_load;
    end
  end

  pse_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  // A beat that is partly handled moves its remaining records down, so
  // that the first record under test is always in slot 0.
  always_ff @(posedge head_clock) begin
    if (head_from_skid) begin
      beat <= skid;
    end else if (beat_shift) begin
      beat <= shifted_beat;
    end else begin
      beat <= incoming_beat;
    end
  end

  pse_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= incoming_beat;
  end

  assign beat_count = 2'(beat_valid) + 2'(skid_valid);

  always_comb begin
    shifted_beat                         = '0;
    shifted_beat[BEAT_WIDTH-1 -: SLOTS]  = keep >> consumed;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if ((s + k < SLOTS) && (consumed == COUNT_WIDTH'(k))) begin
          shifted_beat[s*128 +: 128] = record[(s + k) % SLOTS];
        end
      end
    end
  end

  assign keep = beat[BEAT_WIDTH-1 -: SLOTS];

  always_comb begin
    push_has_store = 1'b0;
    head_has_store = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      record[s]      = beat[s*128 +: 128];
      push_has_store = push_has_store | (cand_keep[s] & cand_data[s*128+STORE_BIT]);
      head_has_store = head_has_store | (keep[s] & record[s][STORE_BIT]);
    end
  end

  // No beat is taken behind a record that may end the tile, until that
  // record has been handled.
  assign store_block_next = (store_block | (beat_push & push_has_store)) & ~(beat_pop & head_has_store);
  assign beat_count_next  = beat_count + 2'(beat_push) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_ready  <= 1'b0;
      store_block <= 1'b0;
    end else begin
      cand_ready  <= (phase == PHASE_RUN) & ~store_taken & ~store_block_next & (beat_count_next <= 2'd1);
      store_block <= store_block_next;
    end
  end

  // -------------------------------------------------------------------
  // Branch table
  // -------------------------------------------------------------------

  // One entry per pool bank, valid while its branch is undecided
  logic [BANKS-1:1]      entry_valid;
  logic [BANKS-1:1]      entry_ended;
  logic [BANKS-1:1]      entry_split;
  logic [2:0]            entry_level [1:BANKS-1];
  logic [3:0]            entry_tag   [1:BANKS-1];
  logic [LANE_INDEX-1:0] entry_lane  [1:BANKS-1];

  logic [4:0]            split_valid;
  logic [3:0]            split_bank  [5];
  logic [LANES-1:0]      lane_busy;

  logic [3:0]            open_count;
  logic [3:0]            undecided_count;

  always_comb begin
    open_count      = '0;
    undecided_count = '0;
    for (int b = 1; b < BANKS; b++) begin
      open_count      = open_count + 4'({entry_valid[b] & ~entry_ended[b]});
      undecided_count = undecided_count + 4'(entry_valid[b]);
    end
  end

  always_comb begin
    bank_tag   = '0;
    bank_split = '0;
    for (int b = 1; b < BANKS; b++) begin
      bank_tag[b*4 +: 4] = entry_tag[b];
      bank_split[b]      = entry_split[b];
    end
  end

  // -------------------------------------------------------------------
  // Record decode and checks
  // -------------------------------------------------------------------

  logic [2:0]            rec_level    [SLOTS];
  logic [3:0]            rec_tag      [SLOTS];
  logic [7:0]            rec_row      [SLOTS];
  logic [4:0]            rec_nsymbols [SLOTS];
  logic [3:0]            rec_symbol   [SLOTS];
  logic                  rec_end      [SLOTS];
  logic                  rec_split    [SLOTS];
  logic                  rec_decide   [SLOTS];
  logic                  rec_sb_end   [SLOTS];
  logic                  rec_store    [SLOTS];
  logic [7:0]            rec_block    [SLOTS];
  logic                  field_error  [SLOTS];
  logic                  found        [SLOTS];
  logic                  ended        [SLOTS];
  logic [3:0]            rec_bank     [SLOTS];
  logic [LANE_INDEX-1:0] rec_lane     [SLOTS];
  logic                  simple       [SLOTS];
  lane_record_t          queued       [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rec_level[s]    = record[s][LEVEL_LSB +: 3];
      rec_tag[s]      = record[s][TAG_LSB +: 4];
      rec_row[s]      = record[s][ROW_LSB +: 8];
      rec_nsymbols[s] = record[s][NSYMBOLS_LSB +: 5];
      rec_symbol[s]   = record[s][SYMBOL_LSB +: 4];
      rec_end[s]      = record[s][END_BIT];
      rec_split[s]    = record[s][SPLIT_BIT];
      rec_decide[s]   = record[s][DECIDE_BIT];
      rec_sb_end[s]   = record[s][SB_END_BIT];
      rec_store[s]    = record[s][STORE_BIT];
      rec_block[s]    = record[s][BLOCK_LSB +: 8];

      field_error[s] = (rec_level[s] > 3'd4)
                     | (rec_nsymbols[s] == 5'd1)
                     | (rec_nsymbols[s] > 5'd16)
                     | ((rec_nsymbols[s] != 5'd0) & (5'(rec_symbol[s]) >= rec_nsymbols[s]))
                     | ((rec_nsymbols[s] > 5'd9) & (rec_row[s] == 8'd255))
                     | (|record[s][127:RESERVED_LSB])
                     | ((rec_split[s] | rec_decide[s] | rec_sb_end[s] | rec_store[s]) & ~rec_end[s])
                     | (rec_split[s] & rec_decide[s])
                     | (rec_split[s] & (rec_level[s] == 3'd4))
                     | (rec_sb_end[s] & (~rec_decide[s] | (rec_level[s] != 3'd0)))
                     | (rec_store[s] & ~rec_sb_end[s]);

      found[s]    = 1'b0;
      ended[s]    = 1'b0;
      rec_bank[s] = '0;
      rec_lane[s] = '0;
      for (int b = 1; b < BANKS; b++) begin
        if (entry_valid[b] && (entry_level[b] == rec_level[s]) && (entry_tag[b] == rec_tag[s])) begin
          found[s]    = 1'b1;
          ended[s]    = entry_ended[b];
          rec_bank[s] = 4'(b);
          rec_lane[s] = entry_lane[b];
        end
      end

      simple[s] = ~field_error[s] & found[s] & ~ended[s] & ~rec_end[s];

      queued[s].first      = ~found[s];
      queued[s].last       = rec_end[s];
      queued[s].row        = rec_row[s];
      queued[s].nsymbols   = rec_nsymbols[s];
      queued[s].symbol     = rec_symbol[s];
      queued[s].coef_rate  = record[s][COEF_RATE_LSB +: 24];
      queued[s].distortion = record[s][DISTORTION_LSB +: 32];
    end
  end

  // -------------------------------------------------------------------
  // Lane queues
  // -------------------------------------------------------------------

  logic [2:0]                         queue_count [LANES];
  logic [2:0]                         queue_room  [LANES];
  logic [SLOTS-1:0]                   queue_push  [LANES];
  logic [SLOTS*LANE_RECORD_WIDTH-1:0] queue_data  [LANES];
  logic [LANES-1:0]                   queue_valid;
  logic [LANES-1:0]                   queue_empty;
  logic [SLOTS-1:0]                   route;
  logic [LANE_INDEX-1:0]              route_lane  [SLOTS];

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic [LANE_RECORD_WIDTH-1:0] head;

    // A slot routed here takes the queue position after the earlier
    // slots routed here. Positions and slots are both constant indices,
    // so the mux has no index that depends on data.
    logic [SLOTS-1:0]       mine;
    logic [COUNT_WIDTH-1:0] earlier [SLOTS];

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        mine[s]    = route[s] && (route_lane[s] == LANE_INDEX'(l));
        earlier[s] = '0;
        for (int e = 0; e < s; e++) begin
          earlier[s] = earlier[s] + COUNT_WIDTH'(mine[e]);
        end
      end
      queue_push[l] = '0;
      queue_data[l] = '0;
      for (int p = 0; p < SLOTS; p++) begin
        for (int s = p; s < SLOTS; s++) begin
          if (mine[s] && (earlier[s] == COUNT_WIDTH'(p))) begin
            queue_push[l][p]                                        = 1'b1;
            queue_data[l][p*LANE_RECORD_WIDTH +: LANE_RECORD_WIDTH] = queued[s];
          end
        end
      end
    end

    pse_fifo #(
      .WIDTH  (LANE_RECORD_WIDTH),
      .DEPTH  (QUEUE_DEPTH),
      .PUSHES (SLOTS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .push       (queue_push[l]),
      .push_data  (queue_data[l]),
      .pop        (lane_record_pop[l]),
      .head_valid (queue_valid[l]),
      .head_data  (head),
      .count      (queue_count[l])
    );

    // The open command reaches the version manager at the edge that
    // first lets the lane pop, so the view is set before any lookup.
    assign lane_record_valid[l]                                  = queue_valid[l];
    assign lane_record[l*LANE_RECORD_WIDTH +: LANE_RECORD_WIDTH] = head;
    assign queue_room[l]                                         = 3'(QUEUE_DEPTH) - queue_count[l];
    assign queue_empty[l]                                        = (queue_count[l] == '0);
  end

  // -------------------------------------------------------------------
  // Record handling
  // -------------------------------------------------------------------

  logic [1:0]             state;
  logic                   keep_ok;
  logic [COUNT_WIDTH-1:0] record_total;
  logic                   active;
  logic [SLOTS-1:0]       drop;
  logic [5:0]             error_now;
  logic                   take_first;
  logic                   opening;
  logic                   parent_ready;
  logic                   lane_available;
  logic                   bank_available;
  logic [LANE_INDEX-1:0]  free_lane;
  logic [3:0]             free_bank;
  logic [3:0]             first_bank;
  logic [COUNT_WIDTH-1:0] taken_now;
  logic [COUNT_WIDTH-1:0] dropped_now;
  logic [2:0]             lane_used [LANES];
  logic                   chain;

  // Kept slots fill from slot 0 upward
  always_comb begin
    keep_ok      = keep[0];
    record_total = '0;
    for (int s = 0; s < SLOTS; s++) begin
      record_total = record_total + COUNT_WIDTH'(keep[s]);
      if ((s > 0) && keep[s] && !keep[s-1]) begin
        keep_ok = 1'b0;
      end
    end
  end

  always_comb begin
    free_lane      = '0;
    lane_available = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!lane_busy[l]) begin
        free_lane      = LANE_INDEX'(l);
        lane_available = 1'b1;
      end
    end
    free_bank      = '0;
    bank_available = 1'b0;
    for (int b = BANKS - 1; b >= 1; b--) begin
      if (bank_free[b]) begin
        free_bank      = 4'(b);
        bank_available = 1'b1;
      end
    end
  end

  assign active = beat_valid & (state == STATE_NORMAL) & (phase == PHASE_RUN);

  // Parent closed and its last write retired
  always_comb begin
    parent_ready = 1'b1;
    for (int level = 1; level < 5; level++) begin
      if (rec_level[0] == 3'(level)) begin
        parent_ready = ~bank_open[split_bank[level-1]];
      end
    end
  end

  always_comb begin
    route       = '0;
    drop        = '0;
    error_now   = '0;
    take_first  = 1'b0;
    opening     = 1'b0;
    chain       = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      route_lane[s] = rec_lane[s];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_used[l] = '0;
    end

    if (active && !keep_ok) begin
      drop         = keep;
      error_now[0] = 1'b1;
    end else if (active) begin
      // First record: every rule applies
      if (field_error[0]) begin
        drop[0]   = 1'b1;
        error_now[1] = 1'b1;
      end else if (found[0] && ended[0]) begin
        drop[0]   = 1'b1;
        error_now[2] = 1'b1;
      end else if (!found[0]) begin
        if ((rec_level[0] != 3'd0) && !split_valid[rec_level[0]-3'd1]) begin
          drop[0]   = 1'b1;
          error_now[3] = 1'b1;
        end else if ((open_count >= 4'(LANES)) || (undecided_count >= 4'(MAX_OPEN))) begin
          drop[0]   = 1'b1;
          error_now[4] = 1'b1;
        end else if (lane_available && bank_available && parent_ready && !open_valid) begin
          take_first       = 1'b1;
          opening          = 1'b1;
          route[0]      = 1'b1;
          route_lane[0] = free_lane;
        end
      end else if (queue_room[rec_lane[0]] != '0) begin
        take_first  = 1'b1;
        route[0] = 1'b1;
      end

      // Later records of the beat follow only while every record is a
      // plain continuation of an open branch.
      if (take_first) begin
        lane_used[route_lane[0]] = 3'd1;
      end
      chain = take_first & simple[0];
      for (int s = 0; s < SLOTS; s++) begin
        if ((s > 0) && chain) begin
          if (keep[s] && simple[s] && (lane_used[rec_lane[s]] < queue_room[rec_lane[s]])) begin
            route[s]               = 1'b1;
            lane_used[rec_lane[s]] = lane_used[rec_lane[s]] + 3'd1;
          end else begin
            chain = 1'b0;
          end
        end
      end

      // Nothing follows a record that ends the tile
      if (take_first && rec_store[0]) begin
        for (int s = 0; s < SLOTS; s++) begin
          if ((s > 0) && keep[s]) begin
            drop[s]      = 1'b1;
            error_now[1] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    taken_now   = '0;
    dropped_now = '0;
    for (int s = 0; s < SLOTS; s++) begin
      taken_now   = taken_now + COUNT_WIDTH'(route[s]);
      dropped_now = dropped_now + COUNT_WIDTH'(drop[s]);
    end
    consumed = taken_now + dropped_now;
  end

  assign beat_pop    = active & (~keep_ok | (consumed >= record_total));
  assign beat_shift  = active & keep_ok & ~beat_pop & (consumed != '0);
  assign first_bank  = opening ? free_bank : rec_bank[0];
  assign store_taken = take_first & rec_store[0];

  // -------------------------------------------------------------------
  // Table, lanes and decide sequence
  // -------------------------------------------------------------------

  logic             drain_done;
  logic [BANKS-1:0] decided;
  logic [BANKS-1:0] candidates_now;
  logic [BANKS-1:0] winner_mask;
  logic [2:0]       saved_level;
  logic             saved_sb_end;

  assign drain_done = (&queue_empty) & (&lane_idle) & ~cost_busy & ~merge_busy & decision_room & ~open_valid;

  always_comb begin
    decided        = '0;
    candidates_now = '0;
    for (int b = 1; b < BANKS; b++) begin
      decided[b]        = entry_valid[b] & (entry_level[b] >= saved_level);
      candidates_now[b] = entry_valid[b] & entry_ended[b] & (entry_level[b] == saved_level);
    end
    winner_mask = '0;
    for (int b = 1; b < BANKS; b++) begin
      winner_mask[b] = (decide_winner == 4'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= STATE_NORMAL;
      entry_valid     <= '0;
      entry_ended     <= '0;
      entry_split     <= '0;
      split_valid     <= '0;
      lane_busy       <= '0;
      open_valid      <= 1'b0;
      decide_start    <= 1'b0;
      retag_valid     <= 1'b0;
      records_taken   <= '0;
      records_dropped <= '0;
      error_set       <= '0;
    end else begin
      open_valid      <= opening;
      decide_start    <= 1'b0;
      retag_valid     <= 1'b0;
      records_taken   <= taken_now;
      records_dropped <= dropped_now;
      error_set       <= error_now;

      // Lanes free when their branch's last record has retired
      lane_busy <= lane_busy & ~lane_close;

      if (take_first) begin
        if (opening) begin
          entry_valid[free_bank]  <= 1'b1;
          entry_ended[free_bank]  <= rec_end[0];
          entry_split[free_bank]  <= rec_split[0];
          entry_level[free_bank]  <= rec_level[0];
          entry_tag[free_bank]    <= rec_tag[0];
          entry_lane[free_bank]   <= free_lane;
          lane_busy[free_lane]    <= 1'b1;
        end else if (rec_end[0]) begin
          entry_ended[rec_bank[0]] <= 1'b1;
          entry_split[rec_bank[0]] <= rec_split[0];
        end
        if (rec_split[0]) begin
          split_valid[rec_level[0]] <= 1'b1;
          split_bank[rec_level[0]]  <= first_bank;
        end
        if (rec_decide[0]) begin
          state <= STATE_DRAIN;
        end
      end

      case (state)
        STATE_DRAIN: begin
          if (drain_done) begin
            state        <= STATE_DECIDE;
            decide_start <= 1'b1;
          end
        end
        STATE_DECIDE: begin
          if (decide_done) begin
            state       <= STATE_FINISH;
            retag_valid <= 1'b1;
            error_set[5] <= decide_forced;
            for (int b = 1; b < BANKS; b++) begin
              if (decided[b]) begin
                entry_valid[b] <= 1'b0;
                entry_ended[b] <= 1'b0;
                entry_split[b] <= 1'b0;
                if (!entry_ended[b]) begin
                  lane_busy[entry_lane[b]] <= 1'b0;
                end
              end
            end
            for (int level = 0; level < 5; level++) begin
              if (3'(level) >= saved_level) begin
                split_valid[level] <= 1'b0;
              end
            end
          end
        end
        STATE_FINISH: begin
          state <= STATE_NORMAL;
        end
        default: begin
        end
      endcase
    end
  end

  // Decide fields
  always_ff @(posedge clk) begin
    if (take_first && rec_decide[0]) begin
      saved_level   <= rec_level[0];
      saved_sb_end  <= rec_sb_end[0];
      decide_block  <= rec_block[0];
    end
    if (state == STATE_DRAIN) begin
      decide_candidates <= candidates_now;
      decide_forced     <= |(decided & ~candidates_now);
      retag_losers      <= decided;
    end
    if (decide_done) begin
      retag_losers <= retag_losers & ~winner_mask;
      retag_winner <= decide_winner;
    end
  end

  always_comb begin
    decide_parent = '0;
    for (int level = 1; level < 5; level++) begin
      if (saved_level == 3'(level)) begin
        decide_parent = split_bank[level-1];
      end
    end
  end

  assign decide_level    = saved_level;
  assign decide_sb_end   = saved_sb_end;
  assign retag_parent    = decide_parent;
  assign retag_root_fold = saved_sb_end;

  // Version manager open command
  always_ff @(posedge clk) begin
    if (opening) begin
      open_bank   <= free_bank;
      open_lane   <= free_lane;
      open_parent <= (rec_level[0] == 3'd0) ? 4'd0 : split_bank[rec_level[0]-3'd1];
    end
  end

  assign merge_hold  = (state != STATE_NORMAL);
  assign decide_idle = (state == STATE_NORMAL);
  assign busy        = beat_valid | ~(&queue_empty) | (state != STATE_NORMAL) | open_valid;

endmodule
