// -----------------------------------------------------------------------------
// IDDRX1F.v  Behavioral 2:1 DDR input register
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0 = 1'b0,
    output reg  Q1 = 1'b0
);

    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;

    // Q0 is the rising-edge bit and Q1 the falling-edge bit that follows it
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0       <= 1'b0;
            Q1       <= 1'b0;
            rise_bit <= 1'b0;
        end else begin
            Q0       <= rise_bit;
            Q1       <= fall_bit;
            rise_bit <= D;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;

endmodule
