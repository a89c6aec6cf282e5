// -----------------------------------------------------------------------------
// fft_stage.v  One radix-2^2 stage of the transform
// -----------------------------------------------------------------------------

`default_nettype none

module fft_stage #(
    parameter integer STAGE = 0
) (
    input  wire               clk,
    input  wire [9:0]         in_pos,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output wire [9:0]         out_pos,
    output wire signed [17:0] out_re,
    output wire signed [17:0] out_im,
    output reg  [9:0]         tw_addr,
    input  wire signed [17:0] tw_cos,
    input  wire signed [17:0] tw_sin
);

    localparam integer QUARTER = 256 >> (2 * STAGE);
    localparam integer QBITS   = 8 - 2 * STAGE;

    // BF2I, span 2Q
    wire [9:0]         pos_1;
    wire signed [17:0] re_1, im_1;

    fft_bf2 #(
        .SPAN   (2 * QUARTER),
        .ROTATE (0)
    ) u_bf2i (
        .clk     (clk),
        .in_pos  (in_pos),
        .in_re   (in_re),
        .in_im   (in_im),
        .out_pos (pos_1),
        .out_re  (re_1),
        .out_im  (im_1)
    );

    // BF2II, span Q, with +j on the last quarter
    wire [9:0]         pos_2;
    wire signed [17:0] re_2, im_2;

    fft_bf2 #(
        .SPAN   (QUARTER),
        .ROTATE (1)
    ) u_bf2ii (
        .clk     (clk),
        .in_pos  (pos_1),
        .in_re   (re_1),
        .in_im   (im_1),
        .out_pos (pos_2),
        .out_re  (re_2),
        .out_im  (im_2)
    );

    generate
        if (STAGE < 4) begin : g_twiddle

            // Twiddle address
            // The ROM answers one cycle after the address register, so the
            // address is formed for the element two places ahead.
            wire [9:0] ahead = pos_2 + 10'd2;
            wire [1:0] part  = ahead[QBITS+1:QBITS];
            wire [9:0] step  = {{(10-QBITS){1'b0}}, ahead[QBITS-1:0]};
            wire [9:0] three = step + {step[8:0], 1'b0};
            reg  [9:0] exponent;

            always @(*) begin
                case (part)
                    2'd1:    exponent = {step[8:0], 1'b0};
                    2'd2:    exponent = step;
                    2'd3:    exponent = three;
                    default: exponent = 10'd0;
                endcase
            end

            always @(posedge clk)
                tw_addr <= exponent << (2 * STAGE);

            // Twiddle multiply
            fft_cmul u_cmul (
                .clk     (clk),
                .in_pos  (pos_2),
                .in_re   (re_2),
                .in_im   (im_2),
                .w_cos   (tw_cos),
                .w_sin   (tw_sin),
                .out_pos (out_pos),
                .out_re  (out_re),
                .out_im  (out_im)
            );

            // verilator lint_off UNUSEDSIGNAL
            wire unused = &{1'b0, ahead};
            // verilator lint_on UNUSEDSIGNAL

        end else begin : g_last

            assign out_pos = pos_2;
            assign out_re  = re_2;
            assign out_im  = im_2;

            always @(posedge clk)
                tw_addr <= 10'd0;

            // verilator lint_off UNUSEDSIGNAL
            wire unused = &{1'b0, tw_cos, tw_sin};
            // verilator lint_on UNUSEDSIGNAL

        end
    endgenerate

endmodule

`default_nettype wire
