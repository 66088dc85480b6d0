// ---------------------------------------------------------------------
// pse_apb.sv  APB slave and register request crossing
// ---------------------------------------------------------------------

module pse_apb #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_in_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register crossing
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  // -------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA            = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA_ACTIVE     = 12'h008;
  localparam logic [11:0] ADDR_STATUS            = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CLEAR       = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_CLEAR     = 12'h014;
  localparam logic [11:0] ADDR_RECORDS           = 12'h020;
  localparam logic [11:0] ADDR_DROPPED           = 12'h024;
  localparam logic [11:0] ADDR_SYMBOLS           = 12'h028;
  localparam logic [11:0] ADDR_DECISIONS         = 12'h02C;
  localparam logic [11:0] ADDR_MERGES            = 12'h030;
  localparam logic [11:0] ADDR_HIT_LATENCY_MAX   = 12'h034;
  localparam logic [11:0] ADDR_MISS_LATENCY_MAX  = 12'h038;
  localparam logic [11:0] ADDR_DEPENDENT_GAP_MIN = 12'h03C;
  localparam logic [11:0] ADDR_CYCLES            = 12'h040;

  localparam logic [31:0] ID_VALUE               = {16'h5053, 8'h01, 8'(LANES)};

  // -------------------------------------------------------------------
  // Local reset and synchronizers
  // -------------------------------------------------------------------

  logic reset_n;
  logic core_reset_seen;
  logic ack_seen;

  always_ff @(posedge pclk) begin
    reset_n <= prst_n;
  end

  // The core reset flag is asserted asynchronously, so it is synchronized
  // before it decides a response. The flag itself also holds back a new
  // request: a core reset shorter than the synchronizer's delay would
  // otherwise end before the response logic sees it, and the core would
  // execute a request that is then answered with an error. A request
  // raised on the edge where the flag rises is held high across the core
  // reset, which gives the core no rising edge, so either outcome of that
  // edge leaves the access unexecuted and answered with an error.
  pse_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // Reset to high, so that after an APB reset no request is raised before
  // the acknowledge of an aborted access has been seen low.
  pse_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // -------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------

  logic readable;
  logic writable;
  logic allowed;
  logic local_read;

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    case (apb_paddr)
      ADDR_ID,
      ADDR_LAMBDA_ACTIVE,
      ADDR_STATUS,
      ADDR_RECORDS,
      ADDR_DROPPED,
      ADDR_SYMBOLS,
      ADDR_DECISIONS,
      ADDR_MERGES,
      ADDR_HIT_LATENCY_MAX,
      ADDR_MISS_LATENCY_MAX,
      ADDR_DEPENDENT_GAP_MIN,
      ADDR_CYCLES: begin
        readable = 1'b1;
      end
      ADDR_LAMBDA: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      ADDR_ERROR_CLEAR,
      ADDR_COUNTER_CLEAR: begin
        writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign allowed    = apb_pwrite ? writable : readable;
  assign local_read = !apb_pwrite && apb_paddr == ADDR_ID;

  // -------------------------------------------------------------------
  // Transfer control
  // -------------------------------------------------------------------

  logic        waiting;
  logic        start;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // A transfer is taken in its setup phase, or in its access phase when it
  // began while this side was still in reset.
  assign start = apb_psel && !waiting && !apb_pready;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;
    if (start) begin
      if (!allowed || (!local_read && core_reset_seen)) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end else if (local_read) begin
        respond       = 1'b1;
        respond_data  = ID_VALUE;
      end
    end else if (waiting) begin
      if (core_reset_seen) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end else if (req && ack_seen) begin
        respond       = 1'b1;
        respond_data  = req_write ? '0 : ack_rdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      req     <= 1'b0;
    end else if (start) begin
      waiting <= !respond;
    end else if (waiting && respond) begin
      waiting <= 1'b0;
      req     <= 1'b0;
    end else if (waiting && !req && !ack_seen && !core_in_reset) begin
      req     <= 1'b1;
    end
  end

  // Request data, loaded while req is low
  always_ff @(posedge pclk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // -------------------------------------------------------------------
  // Response
  // -------------------------------------------------------------------

  // The unregistered reset also clears the response, so that no transfer
  // completes in the first cycle of an APB reset.
  always_ff @(posedge pclk) begin
    if (!reset_n || !prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond_error;
      apb_prdata  <= respond_data;
    end
  end

endmodule
