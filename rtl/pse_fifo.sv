// ---------------------------------------------------------------------
// pse_fifo.sv  Small FIFO with several pushes per cycle
// ---------------------------------------------------------------------

module pse_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter int PUSHES = 1,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Pushes fill from bit 0 upward
  input  logic [PUSHES-1:0]       push,
  input  logic [PUSHES*WIDTH-1:0] push_data,
  input  logic                    pop,

  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,
  output logic [COUNT_WIDTH-1:0]  count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   push_count;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         entry_next [DEPTH];
  logic [WIDTH-1:0]         entry_data [DEPTH];

  // -------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------

  always_comb begin
    push_count = '0;
    for (int k = 0; k < PUSHES; k++) begin
      push_count = push_count + COUNT_WIDTH'(push[k]);
    end
  end

  // The sums are formed from the registers alone, and the late push and
  // pop only select among them.
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [POINTER_WIDTH-1:0] write_next;

  always_comb begin
    count_next = pop ? (count - COUNT_WIDTH'(1)) : count;
    write_next = write_pointer;
    for (int k = 0; k < PUSHES; k++) begin
      if (push[k]) begin
        count_next = pop ? (count + COUNT_WIDTH'(k)) : (count + COUNT_WIDTH'(k + 1));
        write_next = write_pointer + POINTER_WIDTH'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_pointer + POINTER_WIDTH'(pop);
      count         <= count_next;
    end
  end

  // -------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------

  // The data of an entry depends on the write pointer alone, so that a
  // late push only reaches the clock gate enables and the counters.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_WIDTH-1:0] offset;
      offset        = POINTER_WIDTH'(i) - write_pointer;
      entry_load[i] = 1'b0;
      entry_next[i] = push_data[WIDTH-1:0];
      for (int k = 0; k < PUSHES; k++) begin
        if (offset == POINTER_WIDTH'(k)) begin
          entry_load[i] = push[k];
          entry_next[i] = push_data[k*WIDTH +: WIDTH];
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    pse_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry <= entry_next[i];
    end

    assign entry_data[i] = entry;
  end

  assign head_valid = (count != '0);
  assign head_data  = entry_data[read_pointer];

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count) + 32'(push_count) - 32'(pop) <= DEPTH)
        else $error("pse_fifo: overflow");
      assert (!pop || head_valid)
        else $error("pse_fifo: pop when empty");
    end
  end

endmodule
