// ---------------------------------------------------------------------
// pse_sram.sv  One bank as a pair of 256x64 macros
// ---------------------------------------------------------------------

module pse_sram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Bits 63:0
  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  // Bits 127:64
  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
