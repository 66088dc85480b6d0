// ---------------------------------------------------------------------
// pse_adapt.sv  CDF row adaptation of one symbol
// ---------------------------------------------------------------------

module pse_adapt (
  input  logic [127:0] row_in,
  input  logic         second_row,
  input  logic [7:0]   entry_active,
  input  logic [7:0]   entry_up,
  input  logic         many_symbols,
  input  logic [1:0]   held_count_step,
  output logic [1:0]   count_step,
  output logic [127:0] row_out
);

  // -------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------

  // The shift is 4 + (c > 15) + (c > 31) + (N >= 4). The second row of
  // a wide alphabet has no counter of its own and reuses the first
  // row's count step.
  logic [5:0] counter;
  logic [1:0] step;
  logic [2:0] shift;

  assign counter    = row_in[125:120];
  assign count_step = {counter > 6'd31, (counter > 6'd15) & (counter <= 6'd31)};
  assign step       = second_row ? held_count_step : count_step;
  assign shift      = 3'd4 + 3'(step[1] ? 2'd2 : {1'b0, step[0]}) + 3'(many_symbols);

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
      raise    = 15'(distance >> shift);
      lower    = value >> shift;
      if (entry_active[i]) begin
        row_out[15*i +: 15] = entry_up[i] ? (value + raise) : (value - lower);
      end
    end
    if (!second_row && (counter < 6'd32)) begin
      row_out[125:120] = counter + 6'd1;
    end
  end

endmodule
