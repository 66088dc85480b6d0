// ---------------------------------------------------------------------
// pse_cost_context.sv  pse_cost with the lanes' closes at reset
// ---------------------------------------------------------------------

module pse_cost_context
  import pse_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    close_valid_next,
  input  logic [LANES*4-1:0]  close_bank,
  input  logic [LANES*28-1:0] close_rate,
  input  logic [LANES*32-1:0] close_distortion,
  input  logic                open_valid,
  input  logic [3:0]          open_bank,
  input  logic                decide_start,
  input  logic [2:0]          decide_level,
  input  logic [7:0]          decide_block,
  input  logic [BANKS-1:0]    decide_candidates,
  input  logic [3:0]          decide_parent,
  input  logic                decide_forced,
  input  logic                decide_sb_end,
  input  logic [BANKS*4-1:0]  bank_tag,
  input  logic [BANKS-1:0]    bank_split,
  output  logic               decide_done,
  output  logic [3:0]         decide_winner,
  output  logic               busy,
  output  logic               queue_room,
  output  logic               queue_empty,
  input  logic [15:0]         lambda_pending,
  output  logic [15:0]        lambda_active,
  output  logic               dec_valid,
  input  logic                dec_ready,
  output  logic [63:0]        dec_data,
  output  logic               decision_sent
);

  // The driving unit's flop is cleared by a local reset flop of its own
  // on the same rst_n, so it reads 0 after every edge at which that
  // reset was low and may take any value otherwise.
  logic local_reset_n;
  logic running;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
    running       <= local_reset_n;
  end

  logic [LANES-1:0] close_valid;

  assign close_valid = close_valid_next & {$bits(close_valid){running}};

  pse_cost #(
    .LANES (LANES)
  ) u_unit (
    .*
  );

endmodule
