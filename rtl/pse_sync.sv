// ---------------------------------------------------------------------
// pse_sync.sv  Flop chain synchronizer for level signals
// ---------------------------------------------------------------------

module pse_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // The first stage has no reset, so nothing but d reaches its input.
  always_ff @(posedge clk) begin
    stage[0] <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[STAGES-1:1] <= {(STAGES-1){RESET_VALUE}};
    end else begin
      stage[STAGES-1:1] <= stage[STAGES-2:0];
    end
  end

  assign q = stage[STAGES-1];

endmodule
