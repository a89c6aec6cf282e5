// -----------------------------------------------------------------------------
// fft1024.v  Streaming 1,024-point radix-2^2 inverse transform
// -----------------------------------------------------------------------------

`default_nettype none

module fft1024 (
    input  wire               clk,
    input  wire [9:0]         in_pos,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output wire [9:0]         out_pos,
    output wire signed [17:0] out_re,
    output wire signed [17:0] out_im
);

    // Stage chain
    wire [9:0]         pos [0:5];
    wire signed [17:0] re  [0:5];
    wire signed [17:0] im  [0:5];
    wire [9:0]         tw_addr [0:4];
    wire signed [17:0] tw_cos  [0:4];
    wire signed [17:0] tw_sin  [0:4];

    assign pos[0] = in_pos;
    assign re[0]  = in_re;
    assign im[0]  = in_im;

    genvar p;
    generate
        for (p = 0; p < 5; p = p + 1) begin : g_stage
            fft_stage #(
                .STAGE (p)
            ) u_stage (
                .clk     (clk),
                .in_pos  (pos[p]),
                .in_re   (re[p]),
                .in_im   (im[p]),
                .out_pos (pos[p+1]),
                .out_re  (re[p+1]),
                .out_im  (im[p+1]),
                .tw_addr (tw_addr[p]),
                .tw_cos  (tw_cos[p]),
                .tw_sin  (tw_sin[p])
            );
        end
    endgenerate

    // Twiddle ROMs
    // Each ROM has two read ports, so stages 0 and 1 share one and stages 2
    // and 3 the other.
    fft_twiddle u_twiddle_01 (
        .clk    (clk),
        .addr_a (tw_addr[0]),
        .addr_b (tw_addr[1]),
        .cos_a  (tw_cos[0]),
        .sin_a  (tw_sin[0]),
        .cos_b  (tw_cos[1]),
        .sin_b  (tw_sin[1])
    );

    fft_twiddle u_twiddle_23 (
        .clk    (clk),
        .addr_a (tw_addr[2]),
        .addr_b (tw_addr[3]),
        .cos_a  (tw_cos[2]),
        .sin_a  (tw_sin[2]),
        .cos_b  (tw_cos[3]),
        .sin_b  (tw_sin[3])
    );

    assign tw_cos[4] = 18'sd0;
    assign tw_sin[4] = 18'sd0;

    assign out_pos = pos[5];
    assign out_re  = re[5];
    assign out_im  = im[5];

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, tw_addr[4]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
