// -----------------------------------------------------------------------------
// fft_cmul.v  Twiddle multiply with rounding and saturation
// -----------------------------------------------------------------------------

`default_nettype none

module fft_cmul (
    input  wire               clk,
    input  wire [9:0]         in_pos,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    input  wire signed [17:0] w_cos,
    input  wire signed [17:0] w_sin,
    output reg  [9:0]         out_pos,
    output reg  signed [17:0] out_re,
    output reg  signed [17:0] out_im
);

    // Operand registers
    reg [9:0]         pos_1, pos_2, pos_3;
    reg signed [17:0] a_re, a_im, b_cos, b_sin;

    always @(posedge clk) begin
        pos_1 <= in_pos;
        a_re  <= in_re;
        a_im  <= in_im;
        b_cos <= w_cos;
        b_sin <= w_sin;
    end

    // Products
    reg signed [35:0] re_cos, im_sin, re_sin, im_cos;

    always @(posedge clk) begin
        pos_2  <= pos_1;
        re_cos <= a_re * b_cos;
        im_sin <= a_im * b_sin;
        re_sin <= a_re * b_sin;
        im_cos <= a_im * b_cos;
    end

    // Sums
    reg signed [36:0] full_re, full_im;

    always @(posedge clk) begin
        pos_3   <= pos_2;
        full_re <= re_cos - im_sin;
        full_im <= re_sin + im_cos;
    end

    // Round by 2^16 and saturate
    // R(v, 16) = (v[36:15] + 1) >> 1, so only the upper 22 bits take part.
    wire signed [21:0] half_re = full_re[36:15] + 22'sd1;
    wire signed [21:0] half_im = full_im[36:15] + 22'sd1;
    wire signed [20:0] round_re = half_re[21:1];
    wire signed [20:0] round_im = half_im[21:1];

    // Overflow is read from the top bits rather than by comparison, which
    // keeps a second carry chain off the rounding path.
    function signed [17:0] sat18;
        input signed [20:0] value;
        begin
            if (value[20:17] != {4{value[20]}})
                sat18 = value[20] ? -18'sd131072 : 18'sd131071;
            else
                sat18 = value[17:0];
        end
    endfunction

    always @(posedge clk) begin
        out_pos <= pos_3;
        out_re  <= sat18(round_re);
        out_im  <= sat18(round_im);
    end

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, full_re[14:0], full_im[14:0], half_re[0], half_im[0]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
