// -----------------------------------------------------------------------------
// one_stage_decode.v  Gray decode in a single registered stage
// -----------------------------------------------------------------------------

`default_nettype none

module gray_sync #(
    parameter WIDTH = 8,
    parameter LEAD  = 0
) (
    input  wire             dst_clk,
    input  wire             dst_rst,
    input  wire [WIDTH-1:0] src_gray,
    output wire [WIDTH-1:0] dst_gray,
    output wire [WIDTH-1:0] dst_binary
);

    localparam [WIDTH-1:0] LEAD_COUNT = LEAD;

    integer         position;
    reg [WIDTH-1:0] binary;

    sync_bits #(.WIDTH(WIDTH)) gray_synchronizer (
        .clk (dst_clk), .rst (dst_rst), .d (src_gray), .q (dst_gray));

    always @(*)
        for (position = 0; position < WIDTH; position = position + 1)
            binary[position] = ^(dst_gray >> position);

    genvar stage;
    generate
        for (stage = 0; stage < 1; stage = stage + 1) begin : decode
            reg [WIDTH-1:0] folded;

            always @(posedge dst_clk)
                folded <= dst_rst ? {WIDTH{1'b0}} : binary + LEAD_COUNT;
        end
    endgenerate

    assign dst_binary = decode[0].folded;

endmodule

`default_nettype wire
