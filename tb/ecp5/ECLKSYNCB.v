// -----------------------------------------------------------------------------
// ECLKSYNCB.v  Behavioral edge clock synchronizer with stop
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is taken only while the clock is low, so the output never glitches
    reg stopped = 1'b0;

    always @(ECLKI or STOP)
        if (!ECLKI)
            stopped = STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule
