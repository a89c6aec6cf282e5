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

    localparam integer TAP_LAST = 127;

    // Every delay cell of a run takes the same tap, +delay_tap_ps=<n> (25 by default)
    integer tap_ps = 25;
    integer taps = DEL_VALUE;

    initial begin
        if ($value$plusargs("delay_tap_ps=%d", tap_ps) && (tap_ps < 1 || tap_ps > 100))
            $fatal(1, "DELAYF %m: delay_tap_ps=%0d out of range", tap_ps);
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYF %m: DEL_MODE=%s modelled as USER_DEFINED", DEL_MODE);
    end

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
        Z <= #(taps * tap_ps) A;

endmodule
