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
    // already in reset when the clock returns. Release is on the third edge.
    (* async_reg = "true" *) reg [STAGES-1:0] stage;

    always @(posedge clk or posedge rst_request) begin
        if (rst_request)
            stage <= {STAGES{1'b1}};
        else
            stage <= {stage[STAGES-2:0], 1'b0};
    end

    assign rst = stage[STAGES-1];

endmodule

`default_nettype wire
