// ---------------------------------------------------------------------
// pse_context.sv  Tile phases, entry bank load and store
// ---------------------------------------------------------------------

module pse_context
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Context load port
  input  logic         ctxld_valid,
  output logic         ctxld_ready,
  input  logic [7:0]   ctxld_addr,
  input  logic [127:0] ctxld_data,

  // Context store port
  output logic         ctxst_valid,
  input  logic         ctxst_ready,
  output logic [7:0]   ctxst_addr,
  output logic [127:0] ctxst_data,

  // Phase control
  input  logic         store_taken,
  input  logic         store_allowed,
  output logic [1:0]   phase,

  // Entry bank port
  output logic         load_request,
  output logic [7:0]   load_row,
  output logic [127:0] load_data,
  output logic         store_request,
  output logic [7:0]   store_row,
  input  logic [127:0] entry_read_data
);

  // -------------------------------------------------------------------
  // Local reset
  // -------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // -------------------------------------------------------------------
  // Load port
  // -------------------------------------------------------------------

  logic         load_transfer;
  logic [8:0]   load_count;
  logic [8:0]   load_count_next;
  logic         load_last;
  logic         load_clock;
  logic         store_done;
  logic [1:0]   phase_next;

  assign load_transfer   = ctxld_valid & ctxld_ready;
  assign load_count_next = load_count + 9'(load_transfer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_request <= 1'b0;
      load_count   <= '0;
    end else begin
      load_request <= load_transfer;
      load_count   <= (phase_next == PHASE_LOAD) ? load_count_next : '0;
    end
  end

  pse_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_transfer),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_row  <= ctxld_addr;
    load_data <= ctxld_data;
  end

  // The 256th row is written in the cycle after its transfer, and the
  // run phase starts at the edge of that write.
  assign load_last = load_request & (load_count == 9'd256);

  // -------------------------------------------------------------------
  // Phase
  // -------------------------------------------------------------------

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_LOAD:  if (load_last)   phase_next = PHASE_RUN;
      PHASE_RUN:   if (store_taken) phase_next = PHASE_STORE;
      PHASE_STORE: if (store_done)  phase_next = PHASE_LOAD;
      default:                      phase_next = PHASE_LOAD;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase       <= PHASE_LOAD;
      ctxld_ready <= 1'b0;
    end else begin
      phase       <= phase_next;
      ctxld_ready <= (phase_next == PHASE_LOAD) & (load_count_next != 9'd256);
    end
  end

  // -------------------------------------------------------------------
  // Store stream
  // -------------------------------------------------------------------

  logic         streaming;
  logic         issued_all;
  logic         in_flight;
  logic [7:0]   flight_row;
  logic [1:0]   occupancy;
  logic         out_free;
  logic         skid_valid;
  logic [7:0]   skid_addr;
  logic [127:0] skid_data;
  logic         out_load;
  logic         skid_load;
  logic         out_clock;
  logic         skid_clock;
  logic [7:0]   out_addr_next;
  logic [127:0] out_data_next;

  // Credits cover the output register and the skid register
  assign occupancy     = 2'(ctxst_valid) + 2'(skid_valid) + 2'(in_flight);
  assign store_request = streaming & ~issued_all & (occupancy < 2'd2);
  assign out_free      = ~ctxst_valid | ctxst_ready;
  assign store_done    = streaming & issued_all & ~in_flight & ~skid_valid & out_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming  <= 1'b0;
      issued_all <= 1'b0;
      store_row  <= '0;
      in_flight  <= 1'b0;
      flight_row <= '0;
    end else begin
      if (store_done) begin
        streaming <= 1'b0;
      end else if ((phase == PHASE_STORE) & store_allowed) begin
        streaming <= 1'b1;
      end
      if (store_done) begin
        issued_all <= 1'b0;
      end else if (store_request & (store_row == 8'd255)) begin
        issued_all <= 1'b1;
      end
      if (store_request) begin
        store_row <= store_row + 8'd1;
      end
      in_flight  <= store_request;
      flight_row <= store_row;
    end
  end

  always_comb begin
    out_load      = 1'b0;
    skid_load     = 1'b0;
    out_addr_next = flight_row;
    out_data_next = entry_read_data;
    if (out_free) begin
      if (skid_valid) begin
        out_load      = 1'b1;
        out_addr_next = skid_addr;
        out_data_next = skid_data;
        skid_load     = in_flight;
      end else begin
        out_load = in_flight;
      end
    end else begin
      skid_load = in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctxst_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (out_free) begin
        ctxst_valid <= skid_valid | in_flight;
      end
      if (out_free) begin
        skid_valid <= skid_valid & in_flight;
      end else begin
        skid_valid <= skid_valid | in_flight;
      end
    end
  end

  pse_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load | ~reset_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!reset_n) begin
      ctxst_addr <= '0;
      ctxst_data <= '0;
    end else begin
      ctxst_addr <= out_addr_next;
      ctxst_data <= out_data_next;
    end
  end

  pse_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_addr <= flight_row;
    skid_data <= entry_read_data;
  end

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(skid_load && skid_valid && !out_free))
        else $error("pse_context: store skid overrun");
    end
  end

endmodule
