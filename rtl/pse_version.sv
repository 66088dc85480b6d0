// ---------------------------------------------------------------------
// pse_version.sv  Bank states, valid maps, views and merge engine
// ---------------------------------------------------------------------

module pse_version
  import pse_pkg::*;
#(
  parameter int LANES      = 4,
  parameter int LANE_INDEX = $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Lookups
  input  logic [LANES*8-1:0]      lookup_row,
  input  logic [LANES-1:0]        lookup_commit,
  output logic [LANES*BANKS-1:0]  lookup_select,
  output logic [LANES-1:0]        lookup_hit,
  output logic [LANES*4-1:0]      lane_bank,
  input  logic [LANES-1:0]        lane_close,

  // Open
  input  logic                    open_valid,
  input  logic [3:0]              open_bank,
  input  logic [LANE_INDEX-1:0]   open_lane,
  input  logic [3:0]              open_parent,

  // Rollback and re-tag
  input  logic                    retag_valid,
  input  logic [BANKS-1:0]        retag_losers,
  input  logic [3:0]              retag_winner,
  input  logic [3:0]              retag_parent,
  input  logic                    retag_root_fold,
  input  logic                    merge_hold,

  // Status
  output logic [BANKS-1:0]        bank_free,
  output logic [BANKS-1:0]        bank_open,
  output logic                    merge_busy,
  output logic                    committed_any,
  output logic                    merge_due,
  output logic                    merge_done,

  // Merge ports
  output logic [BANKS-1:0]        merge_read_request,
  output logic [7:0]              merge_read_row,
  input  logic [BANKS-1:0]        merge_read_grant,
  output logic [BANKS-1:0]        merge_write_request,
  output logic [7:0]              merge_write_row,
  output logic [127:0]            merge_write_data,
  input  logic [BANKS-1:0]        merge_write_grant,
  input  logic [BANKS*128-1:0]    bank_data
);

  localparam logic [1:0] STATE_FREE      = 2'd0;
  localparam logic [1:0] STATE_OPEN      = 2'd1;
  localparam logic [1:0] STATE_CLOSED    = 2'd2;
  localparam logic [1:0] STATE_COMMITTED = 2'd3;

  // Index of the lowest set bit, in two levels of four
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad;
    logic [3:0] quad_bits;
    logic [1:0] position;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[4*q +: 4];
    end
    quad      = quad_any[0] ? 2'd0 : (quad_any[1] ? 2'd1 : (quad_any[2] ? 2'd2 : 2'd3));
    quad_bits = bits[4*quad +: 4];
    position  = quad_bits[0] ? 2'd0 : (quad_bits[1] ? 2'd1 : (quad_bits[2] ? 2'd2 : 2'd3));
    return {quad, position};
  endfunction

  // -------------------------------------------------------------------
  // Local reset
  // -------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // -------------------------------------------------------------------
  // Bank state
  // -------------------------------------------------------------------

  // Banks are indexed 0 to 8. B0 has no state and no map, because it is
  // always valid and always in every view.
  logic [1:0]       state       [1:BANKS-1];
  logic [3:0]       parent      [1:BANKS-1];
  logic [BANKS-1:0] bank_view   [1:BANKS-1];
  logic [BANKS-1:0] newer       [1:BANKS-1];
  logic [ROWS-1:0]  valid_map   [1:BANKS-1];
  logic [BANKS-1:0] lane_view   [LANES];
  logic [3:0]       own_bank    [LANES];

  logic [BANKS-1:0] committed;
  logic [BANKS-1:0] freeing;
  logic [3:0]       free_count;

  always_comb begin
    bank_free  = '0;
    bank_open  = '0;
    committed  = '0;
    free_count = '0;
    for (int b = 1; b < BANKS; b++) begin
      bank_free[b] = (state[b] == STATE_FREE);
      bank_open[b] = (state[b] == STATE_OPEN);
      committed[b] = (state[b] == STATE_COMMITTED);
      free_count   = free_count + 4'(bank_free[b]);
    end
  end

  assign committed_any = |committed;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bank
    assign lane_bank[l*4 +: 4] = own_bank[l];
  end

  // -------------------------------------------------------------------
  // Lookup
  // -------------------------------------------------------------------

  // Stage L: each lane's row selects one bit of every map, the view
  // masks them, and the newest bank wins. B0 answers when no pool bank
  // holds the row.
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    logic [7:0]       row;
    logic [BANKS-1:0] valid_at;
    logic [BANKS-1:0] hits;
    logic [BANKS-1:0] newest;

    assign row = lookup_row[l*8 +: 8];

    always_comb begin
      valid_at = '0;
      for (int b = 1; b < BANKS; b++) begin
        valid_at[b] = valid_map[b][row];
      end
      hits = valid_at & lane_view[l];
      newest = '0;
      for (int b = 1; b < BANKS; b++) begin
        newest[b] = hits[b] & ~(|(hits & ~newer[b] & ~(BANKS'(1) << b)));
      end
      if (hits == '0) begin
        newest[0] = 1'b1;
      end
    end

    assign lookup_select[l*BANKS +: BANKS] = newest;
    assign lookup_hit[l]                   = valid_at[own_bank[l]];
  end

  // -------------------------------------------------------------------
  // Views of a new branch
  // -------------------------------------------------------------------

  // Own trial bank, the parent's view, and the parent's committed
  // children. Every bank of the parent's view was opened before the new
  // branch, so the newer matrix already ranks it correctly.
  logic [BANKS-1:0] open_view;

  always_comb begin
    open_view            = '0;
    open_view[open_bank] = 1'b1;
    open_view[0]         = 1'b1;
    for (int b = 1; b < BANKS; b++) begin
      if (open_parent == 4'(b)) begin
        open_view = open_view | bank_view[b];
      end
      if (committed[b] && (parent[b] == open_parent)) begin
        open_view[b] = 1'b1;
      end
    end
    open_view = open_view & ~freeing;
  end

  // -------------------------------------------------------------------
  // Rollback and re-tag
  // -------------------------------------------------------------------

  logic [BANKS-1:0] retag_free;
  logic [BANKS-1:0] merge_free;

  // Losers go with their committed children
  always_comb begin
    retag_free = '0;
    if (retag_valid) begin
      for (int b = 1; b < BANKS; b++) begin
        retag_free[b] = retag_losers[b] | (committed[b] & retag_losers[parent[b]]);
      end
    end
  end

  assign freeing = retag_free | merge_free;

  // -------------------------------------------------------------------
  // Merge engine
  // -------------------------------------------------------------------

  logic             merge_active;
  logic [BANKS-1:0] child;
  logic [3:0]       target;
  logic [BANKS-1:0] oldest;
  logic [3:0]       oldest_index;
  logic             root_fold;
  logic             root_children;
  logic             merge_start;
  logic [ROWS-1:0]  pending;
  logic [ROWS-1:0]  child_map;
  logic             pending_any;
  logic [7:0]       next_row;
  logic             candidate_valid;
  logic [7:0]       candidate_row;
  logic             candidate_load;
  logic             read_issued;
  logic             flight_valid;
  logic [7:0]       flight_row;
  logic             copy_valid;
  logic [7:0]       copy_row;
  logic             copy_clock;
  logic [127:0]     child_data;
  logic             merge_finish;

  always_comb begin
    oldest        = '0;
    oldest_index  = '0;
    root_children = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      oldest[b]     = committed[b] & ~(|(committed & newer[b] & ~(BANKS'(1) << b)));
      root_children = root_children | (committed[b] & (parent[b] == 4'd0));
    end
    for (int b = BANKS - 1; b >= 1; b--) begin
      if (oldest[b]) begin
        oldest_index = 4'(b);
      end
    end
  end

  // A committed winner is folded when the pool runs short of banks or
  // its root fold is due; otherwise it waits for its parent's decide.
  assign merge_due   = committed_any & ((free_count < 4'(LANES)) | (root_fold & root_children));
  assign merge_start = ~merge_active & ~merge_hold & ~retag_valid & merge_due;

  always_comb begin
    child_map = '0;
    for (int b = 1; b < BANKS; b++) begin
      if (oldest[b]) begin
        child_map = child_map | valid_map[b];
      end
    end
  end

  // Lowest pending row, as sixteen groups of sixteen so that the search
  // is a shallow tree. Every group finds its own lowest bit while the
  // group itself is chosen, so the clear needs no second search. Only
  // the candidate register reaches the banks.
  logic [15:0] group_any;
  logic [3:0]  group;
  logic [3:0]  group_lowest [16];
  logic [3:0]  bit_index;
  logic [ROWS-1:0] next_clear;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]    = |pending[16*g +: 16];
      group_lowest[g] = lowest_of_16(pending[16*g +: 16]);
    end
    group     = lowest_of_16(group_any);
    bit_index = group_lowest[group];
    next_row  = {group, bit_index};
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 16; b++) begin
        next_clear[16*g+b] = (group == 4'(g)) & (group_lowest[g] == 4'(b));
      end
    end
  end

  assign pending_any        = |group_any;
  assign merge_read_request = (merge_active & candidate_valid) ? child : '0;
  assign merge_read_row     = candidate_row;
  assign read_issued        = |(merge_read_grant & child);
  assign candidate_load     = merge_active & (~candidate_valid | read_issued);

  // Child data is taken in the cycle it leaves the macro
  always_comb begin
    child_data = '0;
    for (int b = 1; b < BANKS; b++) begin
      child_data = child_data | ({128{child[b]}} & bank_data[b*128 +: 128]);
    end
  end

  pse_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (flight_valid),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    merge_write_data <= child_data;
  end

  assign merge_write_request = copy_valid ? (BANKS'(1) << target) : '0;
  assign merge_write_row     = copy_row;
  assign merge_finish        = merge_active & ~pending_any & ~candidate_valid & ~flight_valid & ~copy_valid;
  assign merge_free          = merge_finish ? child : '0;
  assign merge_busy          = merge_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_active <= 1'b0;
      child        <= '0;
      target       <= '0;
      pending         <= '0;
      candidate_valid <= 1'b0;
      candidate_row   <= '0;
      flight_valid    <= 1'b0;
      flight_row   <= '0;
      copy_valid   <= 1'b0;
      copy_row     <= '0;
      merge_done   <= 1'b0;
      root_fold    <= 1'b0;
    end else begin
      merge_done <= merge_finish;

      if (merge_start) begin
        merge_active    <= 1'b1;
        child           <= oldest;
        target          <= parent[oldest_index];
        pending         <= child_map;
        candidate_valid <= 1'b0;
      end else if (merge_finish) begin
        merge_active <= 1'b0;
        child        <= '0;
      end else if (candidate_load) begin
        candidate_valid <= pending_any;
        candidate_row   <= next_row;
        pending         <= pending & ~next_clear;
      end

      flight_valid <= read_issued;
      flight_row   <= candidate_row;
      copy_valid   <= flight_valid;
      copy_row     <= flight_row;

      if (retag_valid && retag_root_fold) begin
        root_fold <= 1'b1;
      end else if (!root_children) begin
        root_fold <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------
  // State updates
  // -------------------------------------------------------------------

  logic [BANKS-1:0] winner_mask;

  always_comb begin
    winner_mask = '0;
    for (int b = 1; b < BANKS; b++) begin
      winner_mask[b] = retag_valid & (retag_winner == 4'(b));
    end
  end

  for (genvar b = 1; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] set_by_lane;
    logic [ROWS-1:0]  set_rows;
    logic             merge_set;

    always_comb begin
      set_rows = '0;
      for (int l = 0; l < LANES; l++) begin
        set_by_lane[l] = lookup_commit[l] & (own_bank[l] == 4'(b));
        if (set_by_lane[l]) begin
          set_rows[lookup_row[l*8 +: 8]] = 1'b1;
        end
      end
      merge_set = merge_write_grant[b] & copy_valid;
      if (merge_set) begin
        set_rows[copy_row] = 1'b1;
      end
    end

    // A cleared map takes no set in the same cycle, because a freed bank
    // has no owner lane and is never a merge target.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_map[b] <= '0;
      end else if (freeing[b]) begin
        valid_map[b] <= '0;
      end else begin
        valid_map[b] <= valid_map[b] | set_rows;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[b]     <= STATE_FREE;
        parent[b]    <= '0;
        bank_view[b] <= '0;
        newer[b]     <= '0;
      end else begin
        if (freeing[b]) begin
          state[b] <= STATE_FREE;
        end else if (open_valid && (open_bank == 4'(b))) begin
          state[b] <= STATE_OPEN;
        end else if (winner_mask[b]) begin
          state[b] <= STATE_COMMITTED;
        end else begin
          for (int l = 0; l < LANES; l++) begin
            if (lane_close[l] && (own_bank[l] == 4'(b)) && (state[b] == STATE_OPEN)) begin
              state[b] <= STATE_CLOSED;
            end
          end
        end

        // A winner's committed children follow it to its parent
        if (winner_mask[b]) begin
          parent[b] <= retag_parent;
        end else if (retag_valid && committed[b] && (parent[b] == retag_winner) && (retag_winner != 4'd0)) begin
          parent[b] <= retag_parent;
        end

        if (open_valid && (open_bank == 4'(b))) begin
          bank_view[b] <= open_view;
        end else begin
          bank_view[b] <= bank_view[b] & ~freeing;
        end

        // The newest bank is newer than every other
        if (open_valid && (open_bank == 4'(b))) begin
          newer[b] <= ~(BANKS'(1) << b);
        end else if (open_valid) begin
          newer[b][open_bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_view
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_view[l] <= '0;
        own_bank[l]  <= '0;
      end else if (open_valid && (open_lane == LANE_INDEX'(l))) begin
        lane_view[l] <= open_view;
        own_bank[l]  <= open_bank;
      end else begin
        lane_view[l] <= lane_view[l] & ~freeing;
      end
    end
  end

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (lookup_commit[l]) begin
          assert ((own_bank[l] != 4'd0) && (state[own_bank[l]] == STATE_OPEN))
            else $error("pse_version: lane %0d looks up without an open trial bank", l);
        end
        for (int k = 0; k < LANES; k++) begin
          if ((k != l) && lookup_commit[l] && lookup_commit[k]) begin
            assert (own_bank[l] != own_bank[k])
              else $error("pse_version: lanes %0d and %0d share a trial bank", l, k);
          end
        end
        assert ((lane_view[l] & bank_free) == '0)
          else $error("pse_version: freed bank in the view of lane %0d", l);
      end
      for (int b = 1; b < BANKS; b++) begin
        if (!bank_free[b]) begin
          assert ((bank_view[b] & bank_free) == '0)
            else $error("pse_version: freed bank in the view of bank %0d", b);
        end
      end
      if (open_valid) begin
        assert ((open_bank != 4'd0) && bank_free[open_bank] && !freeing[open_bank])
          else $error("pse_version: open of a bank that is not free");
      end
      if (merge_active) begin
        assert (!retag_valid || !(|(retag_free & (child | (BANKS'(1) << target)))))
          else $error("pse_version: bank freed while a merge uses it");
      end
      if (copy_valid) begin
        assert (merge_write_grant[target])
          else $error("pse_version: merge write held off");
      end
    end
  end

endmodule
