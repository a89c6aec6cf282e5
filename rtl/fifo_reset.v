// -----------------------------------------------------------------------------
// fifo_reset.v  Reset handshake of a dual-clock FIFO
// -----------------------------------------------------------------------------

`default_nettype none

module fifo_reset #(
    parameter LOCAL_WR_RESET = 0,
    parameter LOCAL_RD_RESET = 0,
    parameter SPLIT_RD_RESET = 0
) (
    input  wire wr_clk,
    input  wire wr_rst,
    output wire wr_busy,
    output wire wr_clear,

    input  wire rd_clk,
    input  wire rd_rst,
    output wire rd_busy,
    output wire rd_clear,
    output wire rd_status_busy
);

    // A reset on either side raises that side's request, which the other
    // side sees as a reset of its own. Pointers are cleared only once the
    // other side has acknowledged, because a pointer that jumps while the
    // other side is still sampling it is not a Gray step.
    // A side built with a local reset takes its domain reset through a
    // two-stage copy of its own. A domain reset comes from a synchronizer that
    // serves many units and may be placed far from this FIFO, and the busy
    // term below runs through the push, pop and full logic in the same cycle;
    // from a local copy that path starts beside the FIFO. The copy's first
    // flop asserts with the domain reset, without a clock, and its second is
    // a plain flop placed beside the FIFO logic after placement. That side
    // becomes busy with the domain reset, and leaves it two cycles after the
    // units around it, which lengthens the handshake by two of its cycles.
    // Only a
    // reset straight from a synchronizer register may be given to a local
    // side, because the copy takes it as an asynchronous assertion; a reset
    // with synchronous terms, such as the abort of the register bridge, stays
    // direct.
    wire wr_rst_local, rd_rst_local, rd_status_local;

    generate
        if (LOCAL_WR_RESET) begin : local_wr_reset
            reset_sync #(.STAGES(2), .LOCAL(1)) copy (
                .clk (wr_clk), .rst_request (wr_rst), .rst (wr_rst_local));
        end else begin : direct_wr_reset
            assign wr_rst_local = wr_rst;
        end

        if (LOCAL_RD_RESET) begin : local_rd_reset
            reset_sync #(.STAGES(2), .LOCAL(1)) copy (
                .clk (rd_clk), .rst_request (rd_rst), .rst (rd_rst_local));
        end else begin : direct_rd_reset
            assign rd_rst_local = rd_rst;
        end

        // The busy status seen by the reading unit comes from a second copy
        // with the same timing, placed beside that unit. One copy serving
        // both was placed between the FIFO and the report framer, about 20
        // rows from the framer, and its route was the worst eth_tx path.
        if (LOCAL_RD_RESET && SPLIT_RD_RESET) begin : local_rd_status
            reset_sync #(.STAGES(2), .LOCAL(1)) copy (
                .clk (rd_clk), .rst_request (rd_rst), .rst (rd_status_local));
        end else begin : shared_rd_status
            assign rd_status_local = rd_rst_local;
        end
    endgenerate

    reg  wr_request, wr_pending, wr_hold;
    reg  rd_request, rd_pending, rd_hold;
    wire wr_sees_rd_request, wr_acknowledged;
    wire rd_sees_wr_request, rd_acknowledged;

    sync_bits #(.WIDTH(1)) rd_request_to_wr (
        .clk (wr_clk), .rst (wr_rst_local), .d (rd_request), .q (wr_sees_rd_request));

    sync_bits #(.WIDTH(1)) wr_request_to_rd (
        .clk (rd_clk), .rst (rd_rst_local), .d (wr_request), .q (rd_sees_wr_request));

    // Acknowledge paths carry no reset, so a stale acknowledge can never be
    // forced low while the other side still sees the request.
    sync_bits #(.WIDTH(1)) wr_acknowledge (
        .clk (wr_clk), .rst (1'b0), .d (rd_sees_wr_request), .q (wr_acknowledged));

    sync_bits #(.WIDTH(1)) rd_acknowledge (
        .clk (rd_clk), .rst (1'b0), .d (wr_sees_rd_request), .q (rd_acknowledged));

    always @(posedge wr_clk) begin
        if (wr_rst_local)
            wr_pending <= 1'b1;
        else if (wr_request)
            wr_pending <= 1'b0;

        if (!wr_acknowledged && (wr_rst_local || wr_pending))
            wr_request <= 1'b1;
        else if (wr_request && wr_acknowledged && !wr_rst_local && !wr_pending)
            wr_request <= 1'b0;

        wr_hold <= wr_rst_local | wr_pending | wr_request | wr_acknowledged | wr_sees_rd_request;
    end

    always @(posedge rd_clk) begin
        if (rd_rst_local)
            rd_pending <= 1'b1;
        else if (rd_request)
            rd_pending <= 1'b0;

        if (!rd_acknowledged && (rd_rst_local || rd_pending))
            rd_request <= 1'b1;
        else if (rd_request && rd_acknowledged && !rd_rst_local && !rd_pending)
            rd_request <= 1'b0;

        rd_hold <= rd_rst_local | rd_pending | rd_request | rd_acknowledged | rd_sees_wr_request;
    end

    // The hold register rises with the request, so the other side never sees
    // a request from a side that is not yet held
    assign wr_busy  = wr_rst_local | wr_hold;
    assign rd_busy  = rd_rst_local | rd_hold;
    assign rd_status_busy = rd_status_local | rd_hold;
    assign wr_clear = (wr_request & wr_acknowledged) | wr_sees_rd_request;
    assign rd_clear = (rd_request & rd_acknowledged) | rd_sees_wr_request;

endmodule

`default_nettype wire
