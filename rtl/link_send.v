// -----------------------------------------------------------------------------
// link_send.v  Credit sender at a link FIFO read port
// -----------------------------------------------------------------------------

`default_nettype none

module link_send #(
    parameter WIDTH   = 48,
    parameter CREDITS = 16
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             fifo_valid,
    output wire             fifo_ready,
    input  wire [WIDTH-1:0] fifo_data,

    output reg              push,
    output reg  [WIDTH-1:0] push_data,
    input  wire             credit
);

    localparam COUNT_WIDTH = $clog2(CREDITS + 1);

    // =========================================================================
    // Credits
    // =========================================================================

    // The receiver beside the aligner returns one credit per entry it pops.
    // Credits still on their way when a FIFO reset starts arrive here up to
    // three cycles after it, and the shortest reset hold is four cycles. The
    // hold is stretched by three cycles here, so that every such credit is
    // dropped whatever the hold, and the count then starts full again.
    //
    // The reset is the FIFO's read-side reset state, which runs through the
    // FIFO's reset logic first, so it is registered before the credit logic.
    // The hold then starts one cycle late and ends one cycle late. A credit
    // in that first cycle is counted and then overwritten by the full count,
    // no entry is taken in it because the FIFO output is gated by the same
    // reset where this sender is connected, and the FIFO pops nothing while
    // it is in reset.
    reg                    credit_q;
    reg  [COUNT_WIDTH-1:0] credits;
    reg                    has_credit;
    reg                    rst_q;
    reg  [2:0]             rst_tail;

    wire held = rst_q || (rst_tail != 3'd0);
    wire take = fifo_valid && has_credit && !held;

    wire [COUNT_WIDTH-1:0] credits_next = credits - {{(COUNT_WIDTH-1){1'b0}}, take}
                                                  + {{(COUNT_WIDTH-1){1'b0}}, credit_q};

    assign fifo_ready = has_credit && !held;

    always @(posedge clk) begin
        credit_q <= credit;
        rst_q    <= rst;
        rst_tail <= {rst_tail[1:0], rst_q};

        if (held) begin
            credits    <= CREDITS[COUNT_WIDTH-1:0];
            has_credit <= 1'b0;
        end else begin
            credits    <= credits_next;
            has_credit <= (credits_next != {COUNT_WIDTH{1'b0}});
        end
    end

    // =========================================================================
    // Output stage
    // =========================================================================

    always @(posedge clk) begin
        push      <= take;
        push_data <= fifo_data;
    end

endmodule

`default_nettype wire
