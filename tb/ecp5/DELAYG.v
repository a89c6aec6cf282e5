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

    localparam integer TAP_PS = 25;

    // Only the user-defined tap count has a documented figure, so the
    // aligned and centered modes are run with no added delay
    localparam integer DELAY_PS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * TAP_PS : 0;

    initial
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYG %m: DEL_MODE=%s modelled with zero delay", DEL_MODE);

    always @(A)
        Z <= #(DELAY_PS) A;

endmodule
