// -----------------------------------------------------------------------------
// DELAYG.v  Behavioral fixed input delay
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z = 1'b0
);

    // The tap is that of every DELAYF of the run, +delay_tap_ps=<n> (25 by default)
    integer tap_ps = 25;
    integer delay_ps = 0;

    // Only the user-defined tap count has a documented figure, so the
    // aligned and centered modes are run with no added delay
    initial begin
        if ($value$plusargs("delay_tap_ps=%d", tap_ps) && (tap_ps < 1 || tap_ps > 100))
            $fatal(1, "DELAYG %m: delay_tap_ps=%0d out of range", tap_ps);
        delay_ps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * tap_ps : 0;
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYG %m: DEL_MODE=%s modelled with zero delay", DEL_MODE);
    end

    always @(A)
        Z <= #(delay_ps) A;

endmodule
