// ---------------------------------------------------------------------
// pse.sv  Partition-search rate engine, top level
// ---------------------------------------------------------------------

module pse #(
  parameter int LANES       = 4,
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

endmodule
