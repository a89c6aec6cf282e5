// -----------------------------------------------------------------------------
// DCCA.v  Behavioral primary clock buffer with enable
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    // CE is taken only while the clock is low, so the output never glitches
    reg enabled = 1'b1;

    always @(CLKI or CE)
        if (!CLKI)
            enabled = CE;

    assign CLKO = CLKI & enabled;

endmodule
