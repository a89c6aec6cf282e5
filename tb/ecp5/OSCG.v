// -----------------------------------------------------------------------------
// OSCG.v  Behavioral internal oscillator
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module OSCG #(
    parameter integer DIV = 128
) (
    output reg OSC = 1'b0
);

    // Nominal 310 MHz source divided by DIV
    localparam real HALF_PS = 1.0e6 / 310.0 * DIV / 2.0;

    real    start = 0.0;
    longint edges = 0;

    initial
        forever begin
            edges = edges + 1;
            #(start + edges * HALF_PS - $realtime);
            OSC = ~OSC;
        end

endmodule
