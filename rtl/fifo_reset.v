// -----------------------------------------------------------------------------
// fifo_reset.v  Reset handshake of a dual-clock FIFO
// -----------------------------------------------------------------------------

`default_nettype none

module fifo_reset (
    input  wire wr_clk,
    input  wire wr_rst,
    output wire wr_busy,
    output wire wr_clear,

    input  wire rd_clk,
    input  wire rd_rst,
    output wire rd_busy,
    output wire rd_clear
);

    // A reset on either side raises that side's request, which the other
    // side sees as a reset of its own. Pointers are cleared only once the
    // other side has acknowledged, because a pointer that jumps while the
    // other side is still sampling it is not a Gray step.
    reg  wr_request, wr_pending, wr_hold;
    reg  rd_request, rd_pending, rd_hold;
    wire wr_sees_rd_request, wr_acknowledged;
    wire rd_sees_wr_request, rd_acknowledged;

    sync_bits #(.WIDTH(1)) rd_request_to_wr (
        .clk (wr_clk), .rst (wr_rst), .d (rd_request), .q (wr_sees_rd_request));

    sync_bits #(.WIDTH(1)) wr_request_to_rd (
        .clk (rd_clk), .rst (rd_rst), .d (wr_request), .q (rd_sees_wr_request));

    // Acknowledge paths carry no reset, so a stale acknowledge can never be
    // forced low while the other side still sees the request.
    sync_bits #(.WIDTH(1)) wr_acknowledge (
        .clk (wr_clk), .rst (1'b0), .d (rd_sees_wr_request), .q (wr_acknowledged));

    sync_bits #(.WIDTH(1)) rd_acknowledge (
        .clk (rd_clk), .rst (1'b0), .d (wr_sees_rd_request), .q (rd_acknowledged));

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_pending <= 1'b1;
        else if (wr_request)
            wr_pending <= 1'b0;

        if (!wr_acknowledged && (wr_rst || wr_pending))
            wr_request <= 1'b1;
        else if (wr_request && wr_acknowledged && !wr_rst && !wr_pending)
            wr_request <= 1'b0;

        wr_hold <= wr_rst | wr_pending | wr_request | wr_acknowledged | wr_sees_rd_request;
    end

    always @(posedge rd_clk) begin
        if (rd_rst)
            rd_pending <= 1'b1;
        else if (rd_request)
            rd_pending <= 1'b0;

        if (!rd_acknowledged && (rd_rst || rd_pending))
            rd_request <= 1'b1;
        else if (rd_request && rd_acknowledged && !rd_rst && !rd_pending)
            rd_request <= 1'b0;

        rd_hold <= rd_rst | rd_pending | rd_request | rd_acknowledged | rd_sees_wr_request;
    end

    // The hold register rises with the request, so the other side never sees
    // a request from a side that is not yet held
    assign wr_busy  = wr_rst | wr_hold;
    assign rd_busy  = rd_rst | rd_hold;
    assign wr_clear = (wr_request & wr_acknowledged) | wr_sees_rd_request;
    assign rd_clear = (rd_request & rd_acknowledged) | rd_sees_wr_request;

endmodule

`default_nettype wire
