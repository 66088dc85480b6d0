// ---------------------------------------------------------------------
// pse_version_context.sv  pse_version with the dispatcher's open at reset
// ---------------------------------------------------------------------

module pse_version_context
  import pse_pkg::*;
#(
  parameter int LANES      = 3,
  parameter int LANE_INDEX = $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANES*8-1:0]      lookup_row,
  input  logic [LANES-1:0]        lookup_commit,
  output  logic [LANES*BANKS-1:0] lookup_select,
  output  logic [LANES-1:0]       lookup_hit,
  output  logic [LANES*4-1:0]     lane_bank,
  input  logic [LANES-1:0]        lane_close,
  input  logic                    open_valid_next,
  input  logic [3:0]              open_bank,
  input  logic [LANE_INDEX-1:0]   open_lane,
  input  logic [3:0]              open_parent,
  input  logic                    retag_valid,
  input  logic [BANKS-1:0]        retag_losers,
  input  logic [3:0]              retag_winner,
  input  logic [3:0]              retag_parent,
  input  logic                    retag_root_fold,
  input  logic                    merge_hold,
  output  logic [BANKS-1:0]       bank_free,
  output  logic [BANKS-1:0]       bank_open,
  output  logic                   merge_busy,
  output  logic                   committed_any,
  output  logic                   merge_due,
  output  logic                   merge_done,
  output  logic [BANKS-1:0]       merge_read_request,
  output  logic [7:0]             merge_read_row,
  input  logic [BANKS-1:0]        merge_read_grant,
  output  logic [BANKS-1:0]       merge_write_request,
  output  logic [7:0]             merge_write_row,
  output  logic [127:0]           merge_write_data,
  input  logic [BANKS-1:0]        merge_write_grant,
  input  logic [BANKS*128-1:0]    bank_data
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

  logic open_valid;

  assign open_valid = open_valid_next & running;

  pse_version #(
    .LANES (LANES)
  ) u_unit (
    .*
  );

endmodule
