// ---------------------------------------------------------------------
// pse_lane.sv  Symbol pipeline of one candidate branch
// ---------------------------------------------------------------------

module pse_lane
  import pse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Input queue
  input  logic                          record_valid,
  input  logic [LANE_RECORD_WIDTH-1:0]  record,
  output logic                          record_pop,
  input  logic [3:0]                    own_bank,

  // Lookup
  output logic [7:0]                    lookup_row,
  output logic                          lookup_commit,
  input  logic [BANKS-1:0]              lookup_select,
  input  logic                          lookup_hit,

  // Bank read
  output logic [BANKS-1:0]              read_request,
  output logic [7:0]                    read_row,
  output logic                          read_retry,
  input  logic                          read_grant,
  input  logic [BANKS*128-1:0]          bank_data,

  // Bank write
  output logic [BANKS-1:0]              write_request,
  output logic [7:0]                    write_row,
  output logic [127:0]                  write_data,
  input  logic                          write_grant,

  // Branch close
  output logic                          close_valid,
  output logic [27:0]                   close_rate,
  output logic [31:0]                   close_distortion,
  output logic [3:0]                    close_bank,
  output logic                          idle,

  // Monitors
  output logic                          symbol_written,
  output logic                          latency_valid,
  output logic                          latency_hit,
  output logic [3:0]                    latency_cycles,
  output logic                          gap_valid,
  output logic [7:0]                    gap_cycles
);

  // One row access on its way down the pipeline
  typedef struct packed {
    logic       read;
    logic       last_part;
    logic       single;
    logic       last;
    logic       second_row;
    logic       forward;
    logic       hit;
    logic [7:0] row;
    logic [7:0] entry_active;
    logic [7:0] entry_up;
    logic       many_symbols;
    logic       prev_top;
    logic       prev_here;
    logic [2:0] prev_index;
    logic       cur_zero;
    logic       cur_here;
    logic [2:0] cur_index;
    logic [3:0] latency;
  } operation_t;

  // 2 when the counter is above 31, 1 when above 15
  function automatic logic [1:0] step_of(input logic [5:0] counter);
    return {counter > 6'd31, (counter > 6'd15) & (counter <= 6'd31)};
  endfunction

  function automatic logic [3:0] older(input logic [3:0] latency);
    return (latency == 4'hF) ? latency : latency + 4'd1;
  endfunction

  // -------------------------------------------------------------------
  // Local reset
  // -------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // -------------------------------------------------------------------
  // Input register (E0)
  // -------------------------------------------------------------------

  lane_record_t incoming;
  logic         held_last;
  logic [4:0]   held_nsymbols;
  logic [3:0]   held_symbol;
  logic         held_first;
  logic [23:0]  held_coef_rate;
  logic [31:0]  held_distortion;
  logic         add_pending;
  logic         in_valid;
  logic         in_part;
  logic [7:0]   in_row;
  logic [3:0]   in_latency;
  logic         in_clock;
  logic         transfer;
  logic         rq_valid;
  logic         rq_leave;
  logic         two_row;

  assign incoming = lane_record_t'(record);
  assign two_row  = (held_nsymbols > 5'd9);

  // A record enters only when its lookup can go to the request register
  // at the next edge. A delayed read therefore holds the next record in
  // the queue, and the latency counted from E0 does not grow.
  assign record_pop = record_valid & ~in_valid & (~rq_valid | rq_leave);
  assign transfer   = in_valid & ~rq_valid;

  pse_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (record_pop),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    held_last       <= incoming.last;
    held_nsymbols   <= incoming.nsymbols;
    held_symbol     <= incoming.symbol;
    held_first      <= incoming.first;
    held_coef_rate  <= incoming.coef_rate;
    held_distortion <= incoming.distortion;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid   <= 1'b0;
      in_part    <= 1'b0;
      in_row     <= '0;
      in_latency <= '0;
    end else begin
      if (record_pop) begin
        in_valid   <= 1'b1;
        in_part    <= 1'b0;
        in_row     <= incoming.row;
        in_latency <= '0;
      end else if (transfer) begin
        if (two_row && !in_part) begin
          in_part    <= 1'b1;
          in_row     <= in_row + 8'd1;
          in_latency <= older(in_latency);
        end else begin
          in_valid <= 1'b0;
        end
      end else if (in_valid) begin
        in_latency <= older(in_latency);
      end
    end
  end

  // -------------------------------------------------------------------
  // Stage L
  // -------------------------------------------------------------------

  operation_t lookup;
  logic       last_valid;
  logic [7:0] last_row;
  logic [4:0] first_entry;
  logic [3:0] previous;

  assign lookup_row    = in_row;
  assign lookup_commit = transfer & (held_nsymbols != 5'd0);

  always_comb begin
    first_entry = in_part ? 5'd8 : 5'd0;
    previous    = held_symbol - 4'd1;

    lookup.read       = (held_nsymbols != 5'd0);
    lookup.last_part  = ~two_row | in_part;
    lookup.single     = lookup.read & ~two_row;
    lookup.last       = held_last & lookup.last_part;
    lookup.second_row = in_part;
    lookup.forward    = last_valid & (last_row == in_row);
    lookup.hit        = lookup_hit;
    lookup.row        = in_row;
    for (int i = 0; i < 8; i++) begin
      lookup.entry_active[i] = ((first_entry + 5'(i) + 5'd2) <= held_nsymbols);
      lookup.entry_up[i]     = ((first_entry + 5'(i)) < 5'(held_symbol));
    end
    lookup.many_symbols = (held_nsymbols >= 5'd4);
    lookup.prev_top     = (held_symbol == 4'd0);
    lookup.prev_here    = ~lookup.prev_top & (previous[3] == in_part);
    lookup.prev_index   = previous[2:0];
    lookup.cur_zero     = (5'(held_symbol) == (held_nsymbols - 5'd1));
    lookup.cur_here     = ~lookup.cur_zero & (held_symbol[3] == in_part);
    lookup.cur_index    = held_symbol[2:0];
    lookup.latency      = older(in_latency);
  end

  // The forward register holds the last row read by this branch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      last_row   <= '0;
    end else if (record_pop && incoming.first) begin
      last_valid <= 1'b0;
    end else if (lookup_commit) begin
      last_valid <= 1'b1;
      last_row   <= in_row;
    end
  end

  // -------------------------------------------------------------------
  // Stage Q
  // -------------------------------------------------------------------

  operation_t       rq_op;
  logic [BANKS-1:0] rq_bank;
  logic             rq_wait;

  assign rq_leave      = rq_valid & (~rq_op.read | read_grant);
  assign read_request  = (rq_valid & rq_op.read) ? rq_bank : '0;
  assign read_row      = rq_op.row;
  assign read_retry    = rq_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq_valid <= 1'b0;
      rq_wait  <= 1'b0;
    end else begin
      if (transfer) begin
        rq_valid <= 1'b1;
      end else if (rq_leave) begin
        rq_valid <= 1'b0;
      end
      rq_wait <= rq_valid & ~rq_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      rq_op   <= lookup;
      rq_bank <= lookup_select;
    end else if (rq_valid) begin
      rq_op.latency <= older(rq_op.latency);
    end
  end

  // -------------------------------------------------------------------
  // Stage R
  // -------------------------------------------------------------------

  logic             rs_valid;
  operation_t       rs_op;
  logic [BANKS-1:0] rs_bank;
  logic             rr_valid;
  operation_t       rr_op;
  logic [127:0]     read_data;
  logic [127:0]     row_read;
  logic [127:0]     rr_data;
  logic [3:0]       rr_shift;
  logic [1:0]       row_step;
  logic [1:0]       held_step;
  logic [2:0]       shift_sum;
  logic             rr_clock;
  logic [127:0]     forward_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_valid <= 1'b0;
      rr_valid <= 1'b0;
    end else begin
      rs_valid <= rq_leave;
      rr_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    rs_op         <= rq_op;
    rs_op.latency <= older(rq_op.latency);
    rs_bank       <= rq_bank;
    rr_op         <= rs_op;
    rr_op.latency <= older(rs_op.latency);
  end

  // 9:1 read mux, taken only in the cycle the data leaves the macros
  always_comb begin
    read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_data = read_data | ({128{rs_bank[b]}} & bank_data[b*128 +: 128]);
    end
  end

  // A dependent symbol reads at least two cycles after its predecessor,
  // so the predecessor's result is in the forward register one edge
  // before the read register loads. Choosing it here keeps the select
  // and the counter compare out of the adaptation loop.
  assign row_read = rs_op.forward ? forward_data : read_data;

  // Shift 4 + step + (N >= 4), where the second row of a wide alphabet
  // reuses the first row's step
  assign row_step  = rs_op.second_row ? held_step : step_of(row_read[125:120]);
  assign shift_sum = 3'(row_step) + 3'(rs_op.many_symbols);

  always_ff @(posedge clk) begin
    if (rs_valid && rs_op.read && !rs_op.second_row) begin
      held_step <= row_step;
    end
  end

  pse_clock_gate u_rr_gate (
    .clk     (clk),
    .enable  (rs_valid & rs_op.read),
    .scan_en (scan_en),
    .gclk    (rr_clock)
  );

  always_ff @(posedge rr_clock) begin
    rr_data  <= row_read;
    rr_shift <= 4'b0001 << shift_sum;
  end

  // -------------------------------------------------------------------
  // Stage A
  // -------------------------------------------------------------------

  // The adaptation from the read register into the forward register is
  // the one-cycle loop of a dependent symbol on the same row.
  logic [127:0] adapt_out;
  logic         adapt_load;
  logic         forward_clock;

  assign adapt_load = rr_valid & rr_op.read;

  pse_adapt u_adapt (
    .row_in       (rr_data),
    .second_row   (rr_op.second_row),
    .entry_active (rr_op.entry_active),
    .entry_up     (rr_op.entry_up),
    .shift_select (rr_shift),
    .row_out      (adapt_out)
  );

  pse_clock_gate u_forward_gate (
    .clk     (clk),
    .enable  (adapt_load),
    .scan_en (scan_en),
    .gclk    (forward_clock)
  );

  // The forward register also holds a write that waits a cycle for the
  // port, since the next adaptation comes two cycles later at the
  // earliest.
  always_ff @(posedge forward_clock) begin
    forward_data <= adapt_out;
  end

  // -------------------------------------------------------------------
  // Stage W
  // -------------------------------------------------------------------

  logic             wr_valid;
  logic [7:0]       wr_row;
  logic             wr_last_part;
  logic             wr_single;
  logic             wr_hit;
  logic [3:0]       wr_latency;
  logic [BANKS-1:0] wr_bank;
  logic             wr_held;

  assign write_request = wr_valid ? wr_bank : '0;
  assign write_row     = wr_row;
  assign write_data    = forward_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
      wr_held  <= 1'b0;
    end else begin
      if (adapt_load) begin
        wr_valid <= 1'b1;
      end else if (write_grant) begin
        wr_valid <= 1'b0;
      end
      wr_held <= wr_valid & ~write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_load) begin
      wr_row       <= rr_op.row;
      wr_last_part <= rr_op.last_part;
      wr_single    <= rr_op.single;
      wr_hit       <= rr_op.hit;
      wr_latency   <= older(rr_op.latency);
      wr_bank      <= BANKS'(1) << own_bank;
    end else if (wr_valid) begin
      wr_latency <= older(wr_latency);
    end
  end

  // -------------------------------------------------------------------
  // Symbol rate
  // -------------------------------------------------------------------

  // Two stages behind A: the probability, its logarithm, the table, and
  // then the accumulators.
  logic [15:0] rate_previous;
  logic [14:0] rate_current;
  logic [14:0] entry_previous;
  logic [14:0] entry_current;
  logic        x1_valid;
  logic        x1_symbol;
  logic        x1_last;
  logic        x2_valid;
  logic        x2_symbol;
  logic        x2_last;
  logic [15:0] x2_probability;
  logic        x3_valid;
  logic        x3_symbol;
  logic        x3_last;
  logic [3:0]  x3_exponent;
  logic [6:0]  x3_fraction;
  logic        x4_valid;
  logic        x4_last;
  logic [12:0] x4_rate;
  logic [16:0] difference;
  logic [3:0]  exponent;
  logic [6:0]  normalized;

  assign entry_previous = rr_data[15*rr_op.prev_index +: 15];
  assign entry_current  = rr_data[15*rr_op.cur_index +: 15];

  always_ff @(posedge clk) begin
    if (adapt_load) begin
      if (rr_op.prev_top) begin
        rate_previous <= 16'h8000;
      end else if (rr_op.prev_here) begin
        rate_previous <= 16'(entry_previous);
      end
      if (rr_op.cur_zero) begin
        rate_current <= '0;
      end else if (rr_op.cur_here) begin
        rate_current <= entry_current;
      end
    end
  end

  assign difference = 17'(rate_previous) - 17'(rate_current);

  always_comb begin
    exponent = '0;
    for (int k = 0; k < 16; k++) begin
      if (x2_probability[k]) begin
        exponent = 4'(k);
      end
    end
    normalized = 7'({x2_probability, 7'd0} >> exponent);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      x4_valid <= 1'b0;
    end else begin
      x1_valid <= rr_valid & rr_op.last_part;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      x4_valid <= x3_valid;
    end
  end

  always_ff @(posedge clk) begin
    x1_symbol      <= rr_op.read;
    x1_last        <= rr_op.last;
    x2_symbol      <= x1_symbol;
    x2_last        <= x1_last;
    x2_probability <= (difference[16] || (difference == '0)) ? 16'd1 : difference[15:0];
    x3_symbol      <= x2_symbol;
    x3_last        <= x2_last;
    x3_exponent    <= exponent;
    x3_fraction    <= normalized;
    x4_last        <= x3_last;
    x4_rate        <= x3_symbol ? ({4'd15 - x3_exponent, 9'd0} - 13'(LOG_FRACTION[x3_fraction])) : '0;
  end

  // -------------------------------------------------------------------
  // Accumulators
  // -------------------------------------------------------------------

  // Coefficient rate and distortion are added in the cycle after the
  // record enters, symbol rates as they leave the table. Both sums
  // saturate.
  logic [28:0] rate_sum;
  logic [32:0] distortion_sum;
  logic [27:0] rate_total;
  logic [31:0] distortion_total;
  logic        starting;

  assign starting       = add_pending & held_first;
  assign rate_sum       = 29'(starting ? 28'd0 : rate_total)
                        + 29'(add_pending ? held_coef_rate : 24'd0)
                        + 29'(x4_valid ? x4_rate : 13'd0);
  assign distortion_sum = 33'(starting ? 32'd0 : distortion_total)
                        + 33'(add_pending ? held_distortion : 32'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_total       <= '0;
      distortion_total <= '0;
      close_valid      <= 1'b0;
      add_pending      <= 1'b0;
    end else begin
      add_pending      <= record_pop;
      rate_total       <= rate_sum[28] ? {28{1'b1}} : rate_sum[27:0];
      distortion_total <= distortion_sum[32] ? {32{1'b1}} : distortion_sum[31:0];
      close_valid      <= x4_valid & x4_last;
    end
  end

  assign close_rate       = rate_total;
  assign close_distortion = distortion_total;
  assign close_bank       = own_bank;

  assign idle = ~add_pending & ~in_valid & ~rq_valid & ~rs_valid & ~rr_valid & ~wr_valid
              & ~x1_valid & ~x2_valid & ~x3_valid & ~x4_valid & ~close_valid;

  // -------------------------------------------------------------------
  // Monitors
  // -------------------------------------------------------------------

  logic [7:0] since_lookup;
  logic       single_valid;
  logic [7:0] single_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_written <= 1'b0;
      latency_valid  <= 1'b0;
      latency_hit    <= 1'b0;
      latency_cycles <= '0;
      gap_valid      <= 1'b0;
      gap_cycles     <= '0;
      since_lookup   <= '0;
      single_valid   <= 1'b0;
      single_row     <= '0;
    end else begin
      symbol_written <= wr_valid & write_grant & wr_last_part;
      latency_valid  <= wr_valid & write_grant & wr_single;
      latency_hit    <= wr_hit;
      latency_cycles <= older(wr_latency);

      gap_valid <= lookup_commit & lookup.single & single_valid & (single_row == in_row);
      if (lookup_commit) begin
        gap_cycles   <= since_lookup;
        since_lookup <= 8'd1;
        single_valid <= lookup.single;
        single_row   <= in_row;
      end else if (since_lookup != 8'hFF) begin
        since_lookup <= since_lookup + 8'd1;
      end
    end
  end

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(wr_held && wr_valid && !write_grant))
        else $error("pse_lane: write held for more than one cycle");
      assert (!(adapt_load && wr_valid && !write_grant))
        else $error("pse_lane: adaptation overtakes a waiting write");
      assert (!(read_grant && !rq_valid))
        else $error("pse_lane: read grant without a request");
      assert (!(rs_valid && rs_op.read && rs_op.forward && adapt_load))
        else $error("pse_lane: forwarded row taken while the forward register loads");
    end
  end

endmodule
