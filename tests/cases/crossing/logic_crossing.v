// -----------------------------------------------------------------------------
// logic_crossing.v  Crossing net driven by a gate, for the crossing check
// -----------------------------------------------------------------------------

`default_nettype none

module logic_crossing (
    input  wire clk_source,
    input  wire clk_destination,
    input  wire a,
    input  wire b,
    output reg  q
);

    reg a_q, b_q;
    reg first, second;

    always @(posedge clk_source) begin
        a_q <= a_q ^ a;
        b_q <= b_q ^ b;
    end

    // The gate's output glitches when both inputs change
    wire either = a_q ^ b_q;

    always @(posedge clk_destination) begin
        first  <= either;
        second <= first;
        q      <= second;
    end

endmodule

`default_nettype wire
