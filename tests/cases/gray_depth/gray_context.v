// -----------------------------------------------------------------------------
// gray_context.v  Gray count crossings beside a deep logic cone
// -----------------------------------------------------------------------------

`default_nettype none

module gray_context (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] count_gray,
    input  wire [31:0] tick_gray,
    input  wire [63:0] mask,
    input  wire [63:0] gate,
    output wire [15:0] count,
    output wire [31:0] tick,
    output reg         chain
);

    wire [15:0] count_sync_unused;
    wire [31:0] tick_sync_unused;

    gray_sync #(.WIDTH(16)) count_crossing (
        .dst_clk (clk), .dst_rst (rst), .src_gray (count_gray),
        .dst_gray (count_sync_unused), .dst_binary (count));

    gray_sync #(.WIDTH(32), .LEAD(2)) tick_crossing (
        .dst_clk (clk), .dst_rst (rst), .src_gray (tick_gray),
        .dst_gray (tick_sync_unused), .dst_binary (tick));

    // Sixty-four dependent steps, so the mapper has depth to spare elsewhere
    reg [63:0] mask_q, gate_q;
    reg        state;
    integer    step;

    always @(posedge clk) begin
        mask_q <= mask;
        gate_q <= gate;
        state = chain;
        for (step = 0; step < 64; step = step + 1)
            state = (state ^ mask_q[step]) & gate_q[step];
        chain <= state;
    end

endmodule

`default_nettype wire
