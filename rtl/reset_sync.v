// -----------------------------------------------------------------------------
// reset_sync.v  Per-domain reset synchronizer
// -----------------------------------------------------------------------------

`default_nettype none

module reset_sync #(
    parameter STAGES = 3,
    parameter LOCAL  = 0
) (
    input  wire clk,
    input  wire rst_request,
    output wire rst
);

    // Assertion is asynchronous so that a domain whose clock has stopped is
    // already in reset when the clock returns. Release is on the last edge.
    // Every flop of the chain comes out of configuration set, so a domain is
    // in reset from configuration until its reset sequence releases it.
    //
    // The per-unit resets of one domain are copies with the same input, and
    // without keep yosys merged them: the eleven clk_proc copies became one
    // register with 3,315 loads in every unit of that clock, and the core and
    // host copies of each link one more. Keep holds each copy apart, so the
    // placer can put each beside its unit.
    //
    // A LOCAL copy releases from a plain flop. A flop set without a clock
    // shares a slice only with flops of the same set net, so in dense logic
    // the nearest legal site was up to 21 tiles away, while the plain flop can
    // be placed beside its loads. The plain flop alone keeps its last value
    // while its clock is stopped, so the output is its OR with the set flop,
    // and asserts without a clock. The set flop's path into the loads never
    // carries the release, because the plain flop is still set on the edge
    // after the set flop falls.
    localparam ASYNC_STAGES = (LOCAL != 0) ? STAGES - 1 : STAGES;

    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg [ASYNC_STAGES-1:0] stage = {ASYNC_STAGES{1'b1}};
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always @(posedge clk or posedge rst_request) begin
        if (rst_request)
            stage <= {ASYNC_STAGES{1'b1}};
        else
            stage <= stage << 1;
    end

    generate
        if (LOCAL != 0) begin : local_stage
            /* verilator lint_off PROCASSINIT */
            (* keep *) reg held = 1'b1;
            /* verilator lint_on PROCASSINIT */
            (* keep *) wire either;

            always @(posedge clk)
                held <= stage[ASYNC_STAGES-1];

            assign either = held | stage[ASYNC_STAGES-1];
            assign rst    = either;
        end else begin : direct
            assign rst = stage[ASYNC_STAGES-1];
        end
    endgenerate

endmodule

`default_nettype wire
