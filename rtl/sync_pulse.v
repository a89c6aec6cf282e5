// -----------------------------------------------------------------------------
// sync_pulse.v  Toggle-based single-cycle pulse crossing
// -----------------------------------------------------------------------------

`default_nettype none

module sync_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // Source toggle
    reg toggle;

    always @(posedge src_clk) begin
        if (src_rst)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;
    end

    // Destination edge detect
    wire toggle_sync;
    reg  toggle_last;

    sync_bits #(.WIDTH(1)) toggle_synchronizer (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (toggle),
        .q   (toggle_sync)
    );

    always @(posedge dst_clk) begin
        if (dst_rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_sync;
    end

    assign dst_pulse = toggle_sync ^ toggle_last;

endmodule

`default_nettype wire
