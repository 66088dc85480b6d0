// ---------------------------------------------------------------------
// pse_adapt.sv  CDF row adaptation of one symbol
// ---------------------------------------------------------------------

module pse_adapt (
  input  logic [127:0] row_in,
  input  logic         second_row,
  input  logic [7:0]   entry_active,
  input  logic [7:0]   entry_up,
  input  logic [3:0]   shift_select,
  output logic [127:0] row_out
);

  // The shift (4 to 7) arrives one-hot and registered with the row, so
  // that no compare or sum sits in the loop.
  logic [5:0] counter;

  assign counter = row_in[125:120];

  // -------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------

  always_comb begin
    row_out = row_in;
    for (int i = 0; i < 8; i++) begin
      logic [14:0] value;
      logic [15:0] distance;
      logic [14:0] raise;
      logic [14:0] lower;
      value    = row_in[15*i +: 15];
      distance = 16'h8000 - 16'(value);
      raise    = '0;
      lower    = '0;
      for (int k = 0; k < 4; k++) begin
        raise = raise | ({15{shift_select[k]}} & 15'(distance >> (4 + k)));
        lower = lower | ({15{shift_select[k]}} & (value >> (4 + k)));
      end
      if (entry_active[i]) begin
        row_out[15*i +: 15] = entry_up[i] ? (value + raise) : (value - lower);
      end
    end
    if (!second_row && (counter < 6'd32)) begin
      row_out[125:120] = counter + 6'd1;
    end
  end

endmodule
