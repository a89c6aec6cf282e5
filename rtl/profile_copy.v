// -----------------------------------------------------------------------
// profile_copy.v  Register copy kept apart for fanout
// -----------------------------------------------------------------------
`default_nettype none

// The hierarchy is kept so that synthesis does not merge copies that have
// the same input, because each copy is meant to sit near its own loads.
(* keep_hierarchy *)
module profile_copy #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule

`default_nettype wire
