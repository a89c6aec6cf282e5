// -----------------------------------------------------------------------------
// DELAYF.v  Behavioral dynamic input delay, 128 taps
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z = 1'b0,
    output reg  CFLAG = 1'b0
);

    localparam integer TAP_PS   = 25;
    localparam integer TAP_LAST = 127;

    integer taps = DEL_VALUE;

    initial
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYF %m: DEL_MODE=%s modelled as USER_DEFINED", DEL_MODE);

    // Tap control, DIRECTION 0 adds delay and 1 removes it
    always @(negedge LOADN or posedge MOVE)
        if (!LOADN) begin
            taps  = DEL_VALUE;
            CFLAG = 1'b0;
        end else if (!DIRECTION) begin
            if (taps < TAP_LAST)
                taps = taps + 1;
            CFLAG = (taps == TAP_LAST);
        end else begin
            if (taps > 0)
                taps = taps - 1;
            CFLAG = (taps == 0);
        end

    // Transport delay, so pulses shorter than the delay still pass
    always @(A)
        Z <= #(taps * TAP_PS) A;

endmodule
