// -----------------------------------------------------------------------------
// CLKDIVF.v  Behavioral edge clock divider with word slip
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX = 1'b0
);

    localparam integer HALF = (DIV == "2.0") ? 1 : (DIV == "4.0") ? 2 : 0;

    integer count      = 0;
    reg     align_last = 1'b0;

    initial
        if (HALF == 0) begin
            $display("CLKDIVF %m: DIV=%s is not modelled", DIV);
            $finish;
        end

    // Each rising edge of ALIGNWD holds the output for one extra input cycle
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            CDIVX      <= 1'b0;
            count      <= 0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (ALIGNWD && !align_last)
                count <= count;
            else if (count == HALF - 1) begin
                CDIVX <= ~CDIVX;
                count <= 0;
            end else
                count <= count + 1;
        end

endmodule
