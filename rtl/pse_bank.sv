// ---------------------------------------------------------------------
// pse_bank.sv  Port arbiter and port mux of one bank
// ---------------------------------------------------------------------

module pse_bank #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Lane reads
  input  logic [LANES-1:0]         read_request,
  input  logic [LANES-1:0]         read_retry,
  input  logic [LANES*8-1:0]       read_row,
  input  logic [LANES*LANES-1:0]   read_row_equal,
  output logic [LANES-1:0]         read_grant,

  // Lane writes
  input  logic [LANES-1:0]         write_request,
  input  logic [LANES*8-1:0]       write_row,
  input  logic [LANES*128-1:0]     write_data,
  output logic [LANES-1:0]         write_grant,

  // Merge engine
  input  logic                     merge_read_request,
  input  logic [7:0]               merge_read_row,
  output logic                     merge_read_grant,
  input  logic                     merge_write_request,
  input  logic [7:0]               merge_write_row,
  input  logic [127:0]             merge_write_data,
  output logic                     merge_write_grant,

  // Context ports
  input  logic                     load_request,
  input  logic [7:0]               load_row,
  input  logic [127:0]             load_data,
  input  logic                     store_request,
  input  logic [7:0]               store_row,

  output logic [127:0]             read_data
);

  // -------------------------------------------------------------------
  // Arbitration
  // -------------------------------------------------------------------

  // Order: context load, context store, merge write, lane reads, lane
  // write, merge read. A lane read beats the owner's write so that the
  // write waits in the lane's hold slot and the read keeps its cycle.

  logic             load_grant;
  logic             store_grant;
  logic             lanes_allowed;
  logic [LANES-1:0] retry_request;
  logic [LANES-1:0] read_winner;
  logic [LANES-1:0] read_match;
  logic             any_read;
  logic [LANES-1:0] write_winner;
  logic             any_write;

  assign load_grant        = load_request;
  assign store_grant       = store_request & ~load_request;
  assign merge_write_grant = merge_write_request & ~load_request & ~store_request;
  assign lanes_allowed     = ~load_request & ~store_request & ~merge_write_request;
  assign retry_request     = read_request & read_retry;

  // Waiting lanes first, then the lowest lane
  always_comb begin
    read_winner = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (read_request[i]) begin
        read_winner    = '0;
        read_winner[i] = 1'b1;
      end
    end
    if (|retry_request) begin
      read_winner = '0;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (retry_request[i]) begin
          read_winner    = '0;
          read_winner[i] = 1'b1;
        end
      end
    end
  end

  // One read serves every lane on the winner's row
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_match[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        read_match[i] = read_match[i] | (read_winner[j] & read_row_equal[i*LANES+j]);
      end
    end
  end

  assign any_read   = |read_request;
  assign read_grant = lanes_allowed ? (read_request & read_match) : '0;

  always_comb begin
    write_winner = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (write_request[i]) begin
        write_winner    = '0;
        write_winner[i] = 1'b1;
      end
    end
  end

  assign any_write        = |write_request;
  assign write_grant      = (lanes_allowed & ~any_read) ? write_winner : '0;
  assign merge_read_grant = merge_read_request & lanes_allowed & ~any_read & ~any_write;

  // -------------------------------------------------------------------
  // Port mux
  // -------------------------------------------------------------------

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] port_data;

  assign chip_enable  = load_request | store_request | merge_write_request | any_read | any_write | merge_read_request;
  assign write_enable = load_grant | merge_write_grant | (|write_grant);

  // Grants are exclusive, so the mux is a flat AND-OR
  always_comb begin
    address   = ({8{load_grant}} & load_row)
              | ({8{store_grant}} & store_row)
              | ({8{merge_write_grant}} & merge_write_row)
              | ({8{merge_read_grant}} & merge_read_row);
    port_data = ({128{load_grant}} & load_data)
              | ({128{merge_write_grant}} & merge_write_data);
    for (int i = 0; i < LANES; i++) begin
      address   = address | ({8{lanes_allowed & read_winner[i]}} & read_row[i*8 +: 8]);
      address   = address | ({8{write_grant[i]}} & write_row[i*8 +: 8]);
      port_data = port_data | ({128{write_grant[i]}} & write_data[i*128 +: 128]);
    end
  end

  pse_sram u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (port_data),
    .read_data    (read_data)
  );

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  // At most one owner of the port, so at most one write
  logic [5:0] owner;

  assign owner = {load_grant, store_grant, merge_write_grant, |read_grant, |write_grant, merge_read_grant};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((owner & (owner - 6'd1)) == '0)
        else $error("pse_bank: two port owners in one cycle");
    end
  end

endmodule
