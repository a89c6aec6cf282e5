// -----------------------------------------------------------------------------
// fft_bf2.v  Radix-2 butterfly with single-delay feedback
// -----------------------------------------------------------------------------

`default_nettype none

module fft_bf2 #(
    parameter integer SPAN   = 512,
    parameter integer ROTATE = 0
) (
    input  wire               clk,
    input  wire [9:0]         in_pos,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output reg  [9:0]         out_pos,
    output reg  signed [17:0] out_re,
    output reg  signed [17:0] out_im
);

    localparam integer       SHIFT         = $clog2(SPAN);
    localparam integer       UPPER         = (SHIFT < 9) ? SHIFT + 1 : 9;
    localparam integer       SPAN_INT      = SPAN;
    localparam [9:0]         LAG           = SPAN_INT[9:0];
    localparam signed [17:0] MOST_NEGATIVE = -18'sd131072;
    localparam signed [17:0] MOST_POSITIVE =  18'sd131071;

    // Input register and +j rotation
    // Each element is held together with its value minus one, so the
    // rounded difference below needs a single carry chain. The rotated
    // element's minus-one real part is ~im except at the most negative im,
    // where the negation saturates.
    wire rotate = (ROTATE != 0) && in_pos[SHIFT] && in_pos[UPPER];

    reg  [9:0]         pos;
    reg  signed [17:0] x_re, x_im;
    reg  signed [18:0] xm_re, xm_im;

    always @(posedge clk) begin
        pos <= in_pos;
        if (rotate) begin
            x_re  <= (in_im == MOST_NEGATIVE) ? MOST_POSITIVE : -in_im;
            x_im  <= in_re;
            xm_re <= (in_im == MOST_NEGATIVE) ? 19'sd131070 : {~in_im[17], ~in_im};
            xm_im <= in_re - 19'sd1;
        end else begin
            x_re  <= in_re;
            x_im  <= in_im;
            xm_re <= in_re - 19'sd1;
            xm_im <= in_im - 19'sd1;
        end
    end

    // Feedback delay
    wire               second = pos[SHIFT];
    reg  [35:0]        feed;
    wire [35:0]        fed;
    wire signed [17:0] f_re = fed[35:18];
    wire signed [17:0] f_im = fed[17:0];

    fft_delay #(
        .DELAY (SPAN - 1),
        .WIDTH (36)
    ) u_delay (
        .clk (clk),
        .pos (pos),
        .in  (feed),
        .out (fed)
    );

    // Rounded sum and difference
    // H(f + x) comes from one adder by appending a one to both operands.
    // H(f - x) = (f - (x - 1)) >> 1 reaches +2^17 only when f - x = 2^18 - 1
    // and is saturated there.
    wire signed [19:0] sum_re_wide = {f_re[17], f_re, 1'b1} + {x_re[17], x_re, 1'b1};
    wire signed [19:0] sum_im_wide = {f_im[17], f_im, 1'b1} + {x_im[17], x_im, 1'b1};
    wire signed [17:0] sum_re = sum_re_wide[19:2];
    wire signed [17:0] sum_im = sum_im_wide[19:2];

    wire signed [19:0] dif_re_wide = {{2{f_re[17]}}, f_re} - {xm_re[18], xm_re};
    wire signed [19:0] dif_im_wide = {{2{f_im[17]}}, f_im} - {xm_im[18], xm_im};
    wire signed [17:0] dif_re = (dif_re_wide[19:18] == 2'b01) ? MOST_POSITIVE : dif_re_wide[18:1];
    wire signed [17:0] dif_im = (dif_im_wide[19:18] == 2'b01) ? MOST_POSITIVE : dif_im_wide[18:1];

    // Output and feedback registers
    always @(posedge clk) begin
        out_pos <= pos - LAG;
        if (second) begin
            feed   <= {dif_re, dif_im};
            out_re <= sum_re;
            out_im <= sum_im;
        end else begin
            feed   <= {x_re, x_im};
            out_re <= f_re;
            out_im <= f_im;
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, sum_re_wide[1:0], sum_im_wide[1:0], dif_re_wide[0], dif_im_wide[0]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
