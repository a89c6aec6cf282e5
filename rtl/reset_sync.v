// -----------------------------------------------------------------------------
// reset_sync.v  Per-domain reset synchronizer
// -----------------------------------------------------------------------------

`default_nettype none

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_request,
    output wire rst
);

    // Assertion is asynchronous so that a domain whose clock has stopped is
    // already in reset when the clock returns. Release is on the last edge.
    //
    // The per-unit resets of one domain are copies with the same input, and
    // without keep yosys merged them: the eleven clk_proc copies became one
    // register with 3,315 loads in every unit of that clock, and the core and
    // host copies of each link one more. Keep holds each copy apart, so the
    // placer can put each beside its unit.
    (* async_reg = "true" *) reg [STAGES-1:0] stage;

    (* keep *)
    always @(posedge clk or posedge rst_request) begin
        if (rst_request)
            stage <= {STAGES{1'b1}};
        else
            stage <= {stage[STAGES-2:0], 1'b0};
    end

    assign rst = stage[STAGES-1];

endmodule

`default_nettype wire
