// -----------------------------------------------------------------------------
// ODDRX1F.v  Behavioral 1:2 DDR output register
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q = 1'b0
);

    reg fall_bit = 1'b0;

    // D0 leaves in the high half of SCLK and D1 in the low half
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q        <= 1'b0;
            fall_bit <= 1'b0;
        end else begin
            Q        <= D0;
            fall_bit <= D1;
        end

    always @(negedge SCLK)
        if (!RST)
            Q <= fall_bit;

endmodule
