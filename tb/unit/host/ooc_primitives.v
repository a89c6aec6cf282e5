// -----------------------------------------------------------------------------
// ooc_primitives.v  Fabric stand-ins for pin primitives in OOC runs
// -----------------------------------------------------------------------------

`default_nettype none

// Out of context the pins have no I/O cells, so each DDR primitive becomes
// fabric flops that keep every input path of the real cell timed.

module ooc_IDDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire RST,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  Q0,
    output reg  Q1
);

    reg fall_bit;

    always @(negedge SCLK)
        fall_bit <= D;

    always @(posedge SCLK) begin
        Q0 <= D;
        Q1 <= fall_bit;
    end

endmodule

module ooc_ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire SCLK,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire RST,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    always @(posedge SCLK)
        Q <= D0 ^ D1;

endmodule

// The delay controls fold into the data so their registers and the logic
// in front of them stay in the netlist and are timed.
module ooc_DELAYF #(
    /* verilator lint_off UNUSEDPARAM */
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    assign Z     = A ^ (MOVE & DIRECTION & !LOADN);
    assign CFLAG = 1'b0;

endmodule

`default_nettype wire
