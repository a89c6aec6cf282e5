// -----------------------------------------------------------------------------
// gray_sync.v  Gray-coded counter crossing with binary output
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

    // The decode runs in registered stages of at most four terms each, one
    // stage up to 4 bits, two up to 16 and three up to 64. Done in one cycle,
    // synthesis built each bit from the bit above wherever the path had slack,
    // and the 16-bit decode reached eight LUT levels across the die.
    function integer stage_count;
        input integer width;
        integer span;
        begin
            stage_count = 1;
            for (span = 4; span < width; span = span * 4)
                stage_count = stage_count + 1;
        end
    endfunction

    localparam             STAGES     = stage_count(WIDTH);
    localparam [WIDTH-1:0] LEAD_COUNT = LEAD;

    // Bit i of the result is the parity of bits i to i + 4 * stride - 1
    function [WIDTH-1:0] fold;
        input [WIDTH-1:0] value;
        input integer     stride;
        integer           position, term;
        reg   [WIDTH-1:0] taps;
        begin
            for (position = 0; position < WIDTH; position = position + 1) begin
                taps = {WIDTH{1'b0}};
                for (term = 0; term < 4; term = term + 1)
                    taps = taps | ({{(WIDTH-1){1'b0}}, 1'b1} << (position + term * stride));
                fold[position] = ^(value & taps);
            end
        end
    endfunction

    sync_bits #(.WIDTH(WIDTH)) gray_synchronizer (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_gray),
        .q   (dst_gray)
    );

    // Decode stages
    wire [WIDTH*(STAGES+1)-1:0] parity;

    assign parity[WIDTH-1:0] = dst_gray;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : decode
            reg [WIDTH-1:0] folded;

            always @(posedge dst_clk) begin
                if (dst_rst)
                    folded <= {WIDTH{1'b0}};
                else if (stage == STAGES - 1)
                    folded <= fold(parity[stage*WIDTH +: WIDTH], 1 << (2 * stage)) + LEAD_COUNT;
                else
                    folded <= fold(parity[stage*WIDTH +: WIDTH], 1 << (2 * stage));
            end

            assign parity[(stage+1)*WIDTH +: WIDTH] = folded;
        end
    endgenerate

    assign dst_binary = parity[STAGES*WIDTH +: WIDTH];

endmodule

`default_nettype wire
