// ---------------------------------------------------------------------
// pse_counters.sv  Core registers, event counters and monitors
// ---------------------------------------------------------------------

module pse_counters #(
  parameter int LANES = 4,
  parameter int SLOTS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Register crossing
  input  logic                         req,
  input  logic                         req_write,
  input  logic [11:0]                  req_addr,
  input  logic [31:0]                  req_wdata,
  output logic                         ack,
  output logic [31:0]                  ack_rdata,

  // Settings and state
  output logic [15:0]                  lambda_pending,
  input  logic [15:0]                  lambda_active,
  output logic [5:0]                   errors,
  input  logic [5:0]                   error_set,
  input  logic [1:0]                   phase,
  input  logic                         idle,

  // Events
  input  logic [$clog2(SLOTS+1)-1:0]   records_taken,
  input  logic [$clog2(SLOTS+1)-1:0]   records_dropped,
  input  logic [LANES-1:0]             symbol_written,
  input  logic                         decision_sent,
  input  logic                         merge_done,
  input  logic [LANES-1:0]             latency_valid,
  input  logic [LANES-1:0]             latency_hit,
  input  logic [LANES*4-1:0]           latency_cycles,
  input  logic [LANES-1:0]             gap_valid,
  input  logic [LANES*8-1:0]           gap_cycles
);

  // -------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------

  localparam logic [11:0] ADDR_LAMBDA            = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA_ACTIVE     = 12'h008;
  localparam logic [11:0] ADDR_STATUS            = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CLEAR       = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_CLEAR     = 12'h014;
  localparam logic [11:0] ADDR_RECORDS           = 12'h020;
  localparam logic [11:0] ADDR_DROPPED           = 12'h024;
  localparam logic [11:0] ADDR_SYMBOLS           = 12'h028;
  localparam logic [11:0] ADDR_DECISIONS         = 12'h02C;
  localparam logic [11:0] ADDR_MERGES            = 12'h030;
  localparam logic [11:0] ADDR_HIT_LATENCY_MAX   = 12'h034;
  localparam logic [11:0] ADDR_MISS_LATENCY_MAX  = 12'h038;
  localparam logic [11:0] ADDR_DEPENDENT_GAP_MIN = 12'h03C;
  localparam logic [11:0] ADDR_CYCLES            = 12'h040;

  localparam int          RECORD_WIDTH           = $clog2(SLOTS + 1);
  localparam int          SYMBOL_WIDTH           = $clog2(LANES + 1);

  // -------------------------------------------------------------------
  // Local reset
  // -------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // -------------------------------------------------------------------
  // Request crossing
  // -------------------------------------------------------------------

  logic        req_seen;
  logic        req_last;
  logic        req_rise;
  logic        execute;
  logic        command_write;
  logic [11:0] command_addr;
  logic [15:0] command_wdata;

  // Reset to high, so that a request held across a core reset never shows
  // a rising edge.
  pse_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_last <= 1'b1;
      execute  <= 1'b0;
    end else begin
      req_last <= req_seen;
      execute  <= req_rise;
    end
  end

  assign req_rise = req_seen && !req_last;

  always_ff @(posedge clk) begin
    if (req_rise) begin
      command_write <= req_write;
      command_addr  <= req_addr;
      command_wdata <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else if (execute) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // -------------------------------------------------------------------
  // Register writes
  // -------------------------------------------------------------------

  logic       write_lambda;
  logic       clear_counters;
  logic [5:0] clear_errors;

  assign write_lambda   = execute && command_write && command_addr == ADDR_LAMBDA;
  assign clear_counters = execute && command_write && command_addr == ADDR_COUNTER_CLEAR;
  assign clear_errors   = (execute && command_write && command_addr == ADDR_ERROR_CLEAR) ? command_wdata[5:0] : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lambda_pending <= '0;
    end else if (write_lambda) begin
      lambda_pending <= command_wdata;
    end
  end

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~clear_errors) | error_set;
    end
  end

  // -------------------------------------------------------------------
  // Event register
  // -------------------------------------------------------------------

  logic [SYMBOL_WIDTH-1:0] symbol_count;
  logic [3:0]              hit_longest;
  logic [3:0]              miss_longest;
  logic [7:0]              gap_shortest;
  logic                    gap_any;

  always_comb begin
    symbol_count = '0;
    hit_longest  = '0;
    miss_longest = '0;
    gap_shortest = '1;
    gap_any      = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      symbol_count = symbol_count + SYMBOL_WIDTH'(symbol_written[lane]);
      if (latency_valid[lane] && latency_hit[lane] && latency_cycles[lane*4 +: 4] > hit_longest) begin
        hit_longest = latency_cycles[lane*4 +: 4];
      end
      if (latency_valid[lane] && !latency_hit[lane] && latency_cycles[lane*4 +: 4] > miss_longest) begin
        miss_longest = latency_cycles[lane*4 +: 4];
      end
      if (gap_valid[lane] && gap_cycles[lane*8 +: 8] < gap_shortest) begin
        gap_shortest = gap_cycles[lane*8 +: 8];
      end
      if (gap_valid[lane]) begin
        gap_any = 1'b1;
      end
    end
  end

  logic [RECORD_WIDTH-1:0] records_step;
  logic [RECORD_WIDTH-1:0] dropped_step;
  logic [SYMBOL_WIDTH-1:0] symbols_step;
  logic                    decisions_step;
  logic                    merges_step;
  logic [3:0]              hit_step;
  logic [3:0]              miss_step;
  logic [7:0]              gap_step;
  logic                    gap_step_valid;

  // The events are registered ahead of the 32-bit adders to keep the
  // counter paths inside one cycle. A clear also drops the events of its
  // own cycle.
  always_ff @(posedge clk) begin
    if (!reset_n || clear_counters) begin
      records_step   <= '0;
      dropped_step   <= '0;
      symbols_step   <= '0;
      decisions_step <= 1'b0;
      merges_step    <= 1'b0;
      hit_step       <= '0;
      miss_step      <= '0;
      gap_step       <= '0;
      gap_step_valid <= 1'b0;
    end else begin
      records_step   <= records_taken;
      dropped_step   <= records_dropped;
      symbols_step   <= symbol_count;
      decisions_step <= decision_sent;
      merges_step    <= merge_done;
      hit_step       <= hit_longest;
      miss_step      <= miss_longest;
      gap_step       <= gap_shortest;
      gap_step_valid <= gap_any;
    end
  end

  // -------------------------------------------------------------------
  // Counters and monitors
  // -------------------------------------------------------------------

  // The steps are small, so the low byte takes the step and the upper
  // bits only select between themselves and their increment, which is
  // formed from the register alone. Saturates at all ones.
  function automatic logic [31:0] add_saturate(input logic [31:0] count, input logic [31:0] step);
    logic [8:0]  low;
    logic [23:0] high_next;
    low       = {1'b0, count[7:0]} + {1'b0, step[7:0]};
    high_next = count[31:8] + 24'd1;
    if (!low[8]) begin
      return {count[31:8], low[7:0]};
    end else if (&count[31:8]) begin
      return '1;
    end else begin
      return {high_next, low[7:0]};
    end
  endfunction

  logic [31:0] records_count;
  logic [31:0] dropped_count;
  logic [31:0] symbols_count;
  logic [31:0] decisions_count;
  logic [31:0] merges_count;
  logic [31:0] hit_latency_max;
  logic [31:0] miss_latency_max;
  logic [31:0] dependent_gap_min;
  logic [31:0] cycles_count;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_counters) begin
      records_count     <= '0;
      dropped_count     <= '0;
      symbols_count     <= '0;
      decisions_count   <= '0;
      merges_count      <= '0;
      hit_latency_max   <= '0;
      miss_latency_max  <= '0;
      dependent_gap_min <= '1;
      cycles_count      <= '0;
    end else begin
      records_count     <= add_saturate(records_count, 32'(records_step));
      dropped_count     <= add_saturate(dropped_count, 32'(dropped_step));
      symbols_count     <= add_saturate(symbols_count, 32'(symbols_step));
      decisions_count   <= add_saturate(decisions_count, 32'(decisions_step));
      merges_count      <= add_saturate(merges_count, 32'(merges_step));
      cycles_count      <= add_saturate(cycles_count, 32'd1);
      if (32'(hit_step) > hit_latency_max) begin
        hit_latency_max <= 32'(hit_step);
      end
      if (32'(miss_step) > miss_latency_max) begin
        miss_latency_max <= 32'(miss_step);
      end
      if (gap_step_valid && 32'(gap_step) < dependent_gap_min) begin
        dependent_gap_min <= 32'(gap_step);
      end
    end
  end

  // -------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (command_addr)
      ADDR_LAMBDA:            read_value = 32'(lambda_pending);
      ADDR_LAMBDA_ACTIVE:     read_value = 32'(lambda_active);
      ADDR_STATUS:            read_value = {15'd0, idle, 6'd0, phase, 2'd0, errors};
      ADDR_RECORDS:           read_value = records_count;
      ADDR_DROPPED:           read_value = dropped_count;
      ADDR_SYMBOLS:           read_value = symbols_count;
      ADDR_DECISIONS:         read_value = decisions_count;
      ADDR_MERGES:            read_value = merges_count;
      ADDR_HIT_LATENCY_MAX:   read_value = hit_latency_max;
      ADDR_MISS_LATENCY_MAX:  read_value = miss_latency_max;
      ADDR_DEPENDENT_GAP_MIN: read_value = dependent_gap_min;
      ADDR_CYCLES:            read_value = cycles_count;
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      ack_rdata <= read_value;
    end
  end

endmodule
