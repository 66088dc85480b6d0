// ---------------------------------------------------------------------
// scan_tb.sv  Shift test of every scan chain of a netlist
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

`include "scan_chains.svh"

localparam int FLUSH   = MAX_LENGTH + 16;
localparam int PATTERN = MAX_LENGTH + 256;
localparam int LAGS    = MAX_LENGTH + 16;

logic              clk  = 1'b0;
logic              pclk = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire  [CHAINS-1:0] scan_out;

logic sent     [CHAINS][PATTERN];
logic received [CHAINS][PATTERN];

`include "scan_dut.svh"

// Both clocks shift at 100 MHz
always #5 clk = ~clk;
always #5 pclk = ~pclk;

// Pseudo-random bits, a different sequence for each chain
function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
endfunction

// ======================================================================
// Shift
// ======================================================================

// Inputs change and outputs are read at the falling edge, half a period
// away from the shifting edge
initial begin : shift
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    end

    for (int cycle = 0; cycle < FLUSH; cycle++) begin
        @(negedge clk);
        scan_in <= '0;
    end

    for (int cycle = 0; cycle < PATTERN; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            received[chain][cycle] = scan_out[chain];
            state[chain] = next_state(state[chain]);
            sent[chain][cycle] = state[chain][0];
            scan_in[chain] <= state[chain][0];
        end
    end
    check();
    $finish;
end

// ======================================================================
// Check
// ======================================================================

// A chain of N flops gives back each bit N cycles later, inverted when N
// is odd, because every scan flop drives its next stage from QN
function automatic bit gives_back(int chain, int lag);
    for (int cycle = lag; cycle < PATTERN; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - lag] ^ lag[0])) begin
            return 0;
        end
    end
    return 1;
endfunction

task automatic check();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        int measured = -1;
        for (int lag = 1; lag <= LAGS && measured < 0; lag++) begin
            if (gives_back(chain, lag)) begin
                measured = lag;
            end
        end
        if (measured == LENGTH[chain]) begin
            $display("PASS  chain %2d  %4d flops", chain, measured);
            passed++;
        end else if (measured < 0) begin
            $error("chain %0d: no shift of 1 to %0d cycles gives the pattern back, expected %0d flops",
                   chain, LAGS, LENGTH[chain]);
            failed++;
        end else begin
            $error("chain %0d: %0d flops, expected %0d", chain, measured, LENGTH[chain]);
            failed++;
        end
    end
    $display("%0d passed, %0d failed", passed, failed);
endtask

endmodule
