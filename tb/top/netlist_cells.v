// -----------------------------------------------------------------------------
// netlist_cells.v  Generic cells left in the synthesized netlist
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
