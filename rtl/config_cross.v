// -----------------------------------------------------------------------------
// config_cross.v  Quasi-static register copy into another domain
// -----------------------------------------------------------------------------

`default_nettype none

module config_cross #(
    parameter             WIDTH       = 48,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_update,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data
);

    // Refresh request after a destination reset
    reg  dst_rst_last;
    wire dst_refresh = dst_rst_last & !dst_rst;
    wire src_refresh;

    always @(posedge dst_clk)
        dst_rst_last <= dst_rst;

    sync_pulse refresh_crossing (
        .src_clk   (dst_clk),
        .src_rst   (dst_rst),
        .src_pulse (dst_refresh),
        .dst_clk   (src_clk),
        .dst_rst   (src_rst),
        .dst_pulse (src_refresh)
    );

    // Update after a write, a source reset or a refresh request
    reg  src_rst_last;
    wire src_send = src_update | (src_rst_last & !src_rst) | src_refresh;
    wire dst_update;

    always @(posedge src_clk)
        src_rst_last <= src_rst;

    sync_pulse update_crossing (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_send),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_pulse (dst_update)
    );

    // The source bus has been stable for two destination cycles when the
    // pulse arrives, so it is sampled directly (bounded path, no synchronizer).
    always @(posedge dst_clk) begin
        if (dst_rst)
            dst_data <= RESET_VALUE;
        else if (dst_update)
            dst_data <= src_data;
    end

endmodule

`default_nettype wire
