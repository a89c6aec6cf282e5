// -----------------------------------------------------------------------------
// gray_sync.v  Gray-coded counter crossing with binary output
// -----------------------------------------------------------------------------

`default_nettype none

module gray_sync #(
    parameter WIDTH = 8
) (
    input  wire             dst_clk,
    input  wire             dst_rst,
    input  wire [WIDTH-1:0] src_gray,
    output wire [WIDTH-1:0] dst_gray,
    output reg  [WIDTH-1:0] dst_binary
);

    integer bit_index;
    reg [WIDTH-1:0] binary;

    sync_bits #(.WIDTH(WIDTH)) gray_synchronizer (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_gray),
        .q   (dst_gray)
    );

    // Gray to binary, one parity per bit so the depth grows with log(WIDTH)
    // rather than WIDTH
    always @(*)
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
            binary[bit_index] = ^(dst_gray >> bit_index);

    always @(posedge dst_clk) begin
        if (dst_rst)
            dst_binary <= {WIDTH{1'b0}};
        else
            dst_binary <= binary;
    end

endmodule

`default_nettype wire
