// -----------------------------------------------------------------------------
// reset_bypass.v  Reset copy passed through for unit proofs
// -----------------------------------------------------------------------------

`default_nettype none

// Read in place of rtl/reset_sync.v, so a unit's local reset copy is held out
// of its proof and the unit sees the domain reset in the same cycle
module reset_sync #(
    parameter STAGES = 3,
    parameter LOCAL  = 0
) (
    input  wire clk,
    input  wire rst_request,
    output wire rst
);

    assign rst = rst_request;

endmodule

`default_nettype wire
