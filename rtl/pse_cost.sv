// ---------------------------------------------------------------------
// pse_cost.sv  Branch costs, winner selection and decision queue
// ---------------------------------------------------------------------

module pse_cost
  import pse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Branch closes from the lanes
  input  logic [LANES-1:0]      close_valid,
  input  logic [LANES*4-1:0]    close_bank,
  input  logic [LANES*28-1:0]   close_rate,
  input  logic [LANES*32-1:0]   close_distortion,

  // Branch opens
  input  logic                  open_valid,
  input  logic [3:0]            open_bank,

  // Decide
  input  logic                  decide_start,
  input  logic [2:0]            decide_level,
  input  logic [7:0]            decide_block,
  input  logic [BANKS-1:0]      decide_candidates,
  input  logic [3:0]            decide_parent,
  input  logic                  decide_forced,
  input  logic                  decide_sb_end,
  input  logic [BANKS*4-1:0]    bank_tag,
  input  logic [BANKS-1:0]      bank_split,
  output logic                  decide_done,
  output logic [3:0]            decide_winner,

  // Status
  output logic                  busy,
  output logic                  queue_room,
  output logic                  queue_empty,

  // Lambda
  input  logic [15:0]           lambda_pending,
  output logic [15:0]           lambda_active,

  // Decision port
  output logic                  dec_valid,
  input  logic                  dec_ready,
  output logic [63:0]           dec_data,
  output logic                  decision_sent
);

  localparam logic [39:0] COST_MAX    = {40{1'b1}};
  localparam int          QUEUE_DEPTH = 4;

  // -------------------------------------------------------------------
  // Local reset
  // -------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // -------------------------------------------------------------------
  // Lambda
  // -------------------------------------------------------------------

  // The pending lambda is copied while no superblock has formed a cost,
  // so that one superblock sees exactly one lambda.
  logic between_superblocks;
  logic set_between;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      between_superblocks <= 1'b1;
      lambda_active       <= '0;
    end else begin
      if (set_between) begin
        between_superblocks <= 1'b1;
      end else if (|close_valid) begin
        between_superblocks <= 1'b0;
      end
      // No update in a cycle with a close, so the product formed in the
      // next cycle still sees the lambda of its own superblock.
      if (between_superblocks & ~(|close_valid)) begin
        lambda_active <= lambda_pending;
      end
    end
  end

  // -------------------------------------------------------------------
  // Cost of a closed branch
  // -------------------------------------------------------------------

  logic [LANES-1:0]   rate_valid;
  logic [27:0]        rate_held          [LANES];
  logic [3:0]         rate_bank          [LANES];
  logic [31:0]        rate_distortion    [LANES];
  logic [LANES-1:0]   product_valid;
  logic [3:0]         product_bank       [LANES];
  logic [4*23-1:0]    product            [LANES];
  logic [31:0]        product_distortion [LANES];
  logic [4*23-1:0]    product_next       [LANES];
  logic [44:0]        cost_sum           [LANES];
  logic [LANES-1:0]   formed_valid;
  logic [3:0]         formed_bank        [LANES];
  logic [44:0]        formed_sum         [LANES];
  logic [39:0]        formed_cost        [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // The closing sums are taken next to the multipliers first, so that
    // the wires from the lanes and the product have a cycle each.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rate_valid[l]    <= 1'b0;
        product_valid[l] <= 1'b0;
      end else begin
        rate_valid[l]    <= close_valid[l];
        product_valid[l] <= rate_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      if (close_valid[l]) begin
        rate_held[l]       <= close_rate[l*28 +: 28];
        rate_bank[l]       <= close_bank[l*4 +: 4];
        rate_distortion[l] <= close_distortion[l*32 +: 32];
      end
    end

    pse_lambda_mult u_mult (
      .lambda   (lambda_active),
      .rate     (rate_held[l]),
      .partials (product_next[l])
    );

    always_ff @(posedge clk) begin
      if (rate_valid[l]) begin
        product[l]            <= product_next[l];
        product_bank[l]       <= rate_bank[l];
        product_distortion[l] <= rate_distortion[l];
      end
    end

    // D + lambda * R, with partial product d taken 7*d bits up
    assign cost_sum[l] = 45'(product[l][0 +: 23])
                       + (45'(product[l][23 +: 23]) << 7)
                       + (45'(product[l][46 +: 23]) << 14)
                       + (45'(product[l][69 +: 23]) << 21)
                       + 45'(product_distortion[l]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        formed_valid[l] <= 1'b0;
      end else begin
        formed_valid[l] <= product_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      if (product_valid[l]) begin
        formed_bank[l] <= product_bank[l];
        formed_sum[l]  <= cost_sum[l];
      end
    end

    // Saturated on the way into the bank's cost
    assign formed_cost[l] = (|formed_sum[l][44:40]) ? COST_MAX : formed_sum[l][39:0];
  end


  // -------------------------------------------------------------------
  // Cost and split sum of each pool bank
  // -------------------------------------------------------------------

  logic [39:0] base_cost [1:BANKS-1];
  logic [39:0] split_sum [1:BANKS-1];
  logic        sum_add;
  logic [3:0]  sum_parent;
  logic [39:0] sum_added;
  logic [3:0]  scan_bank;
  logic [39:0] scan_base;
  logic [39:0] scan_split;
  logic [39:0] parent_split;

  for (genvar b = 1; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (formed_valid[l] && (formed_bank[l] == 4'(b))) begin
          base_cost[b] <= formed_cost[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (open_valid && (open_bank == 4'(b))) begin
        split_sum[b] <= '0;
      end else if (sum_add && (sum_parent == 4'(b))) begin
        split_sum[b] <= sum_added;
      end
    end
  end

  always_comb begin
    scan_base    = '0;
    scan_split   = '0;
    parent_split = '0;
    for (int b = 1; b < BANKS; b++) begin
      if (scan_bank == 4'(b)) begin
        scan_base  = base_cost[b];
        scan_split = split_sum[b];
      end
      if (decide_parent == 4'(b)) begin
        parent_split = split_sum[b];
      end
    end
  end

  // -------------------------------------------------------------------
  // Winner search
  // -------------------------------------------------------------------

  // One bank a cycle: the first stage selects the bank, the second
  // forms its total, the third compares it. Ties go to the lower tag.
  logic             searching;
  logic             stage_valid;
  logic [3:0]       stage_bank;
  logic [39:0]      stage_base;
  logic [39:0]      stage_split;
  logic             total_valid;
  logic             compare_valid;
  logic [3:0]       compare_bank;
  logic [39:0]      compare_cost;
  logic [3:0]       total_bank;
  logic [40:0]      total_sum;
  logic [40:0]      total_raw;
  logic [39:0]      total_cost;
  logic             best_valid;
  logic [3:0]       best_bank;
  logic [39:0]      best_cost;
  logic [3:0]       best_tag;
  logic [3:0]       total_tag;
  logic             better;
  logic             finish;
  logic [BANKS-1:0] candidates;
  logic [2:0]       level;
  logic [7:0]       block;
  logic             forced;
  logic             sb_end;

  assign total_sum  = 41'(stage_base) + 41'(stage_split);
  assign total_cost = total_raw[40] ? COST_MAX : total_raw[39:0];
  assign total_tag = bank_tag[compare_bank*4 +: 4];
  assign better    = ~best_valid | (compare_cost < best_cost) | ((compare_cost == best_cost) & (total_tag < best_tag));
  assign finish    = searching & (scan_bank == 4'(BANKS)) & ~stage_valid & ~total_valid & ~compare_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      searching   <= 1'b0;
      scan_bank   <= '0;
      stage_valid   <= 1'b0;
      total_valid   <= 1'b0;
      compare_valid <= 1'b0;
      best_valid    <= 1'b0;
      decide_done <= 1'b0;
    end else begin
      decide_done <= finish;
      if (decide_start) begin
        searching  <= 1'b1;
        scan_bank  <= 4'd1;
        best_valid <= 1'b0;
      end else if (finish) begin
        searching <= 1'b0;
      end else if (searching && (scan_bank != 4'(BANKS))) begin
        scan_bank <= scan_bank + 4'd1;
      end
      stage_valid <= searching & (scan_bank != 4'(BANKS)) & candidates[scan_bank];
      total_valid   <= stage_valid;
      compare_valid <= total_valid;
      if (compare_valid & better) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_start) begin
      candidates <= decide_candidates;
      level      <= decide_level;
      block      <= decide_block;
      forced     <= decide_forced;
      sb_end     <= decide_sb_end;
    end
    stage_bank  <= scan_bank;
    stage_base  <= scan_base;
    stage_split <= scan_split;
    total_bank  <= stage_bank;
    total_raw    <= total_sum;
    compare_bank <= total_bank;
    compare_cost <= total_cost;
    if (compare_valid & better) begin
      best_bank <= compare_bank;
      best_cost <= compare_cost;
      best_tag  <= total_tag;
    end
  end

  // -------------------------------------------------------------------
  // Decide result
  // -------------------------------------------------------------------

  logic [40:0] parent_sum;
  logic [63:0] decision;
  logic [39:0] winner_cost;
  logic [39:0] sum_base;
  logic [39:0] sum_winner;

  // The winner's cost joins its parent's split sum a cycle after the
  // search, from registered operands.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_add <= 1'b0;
    end else begin
      sum_add <= finish & best_valid & (decide_parent != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      sum_parent <= decide_parent;
      sum_base   <= parent_split;
      sum_winner <= winner_cost;
    end
  end

  assign winner_cost   = best_valid ? best_cost : COST_MAX;
  assign parent_sum    = 41'(sum_base) + 41'(sum_winner);
  assign sum_added     = parent_sum[40] ? COST_MAX : parent_sum[39:0];
  assign set_between   = finish & sb_end;
  assign decide_winner = best_valid ? best_bank : 4'd0;

  assign decision = {7'd0,
                     forced,
                     best_valid & bank_split[best_bank],
                     level,
                     block,
                     best_valid ? best_tag : 4'd0,
                     winner_cost};

  // -------------------------------------------------------------------
  // Decision queue and output register
  // -------------------------------------------------------------------

  logic        queue_valid;
  logic [63:0] queue_data;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        out_clock;

  assign queue_pop = queue_valid & (~dec_valid | dec_ready);

  pse_fifo #(
    .WIDTH  (64),
    .DEPTH  (QUEUE_DEPTH),
    .PUSHES (1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (finish),
    .push_data  (decision),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .count      (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
    end else if (~dec_valid | dec_ready) begin
      dec_valid <= queue_valid;
    end
  end

  pse_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (queue_pop | ~reset_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!reset_n) begin
      dec_data <= '0;
    end else begin
      dec_data <= queue_data;
    end
  end

  assign busy          = (|close_valid) | (|rate_valid) | (|product_valid) | (|formed_valid) | sum_add;
  assign decision_sent = dec_valid & dec_ready;
  assign queue_room    = (queue_count < 3'(QUEUE_DEPTH));
  assign queue_empty   = ~queue_valid & ~dec_valid;

endmodule
