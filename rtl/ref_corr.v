// -----------------------------------------------------------------------------
// ref_corr.v  Reference sequence and conjugate multiply
// -----------------------------------------------------------------------------

`default_nettype none

module ref_corr #(
    parameter COS_FILE = "rtl/tables/ref_cos.hex",
    parameter SIN_FILE = "rtl/tables/ref_sin.hex"
) (
    input  wire               clk,
    input  wire               lane_valid,
    input  wire [9:0]         lane_pos,
    input  wire [10:0]        lane_n,
    input  wire [23:0]        lane_sample,
    input  wire [31:0]        desc_p0,
    input  wire [31:0]        desc_d1,
    input  wire [31:0]        desc_d2,
    output reg  [9:0]         out_pos,
    output reg  signed [17:0] out_re,
    output reg  signed [17:0] out_im
);

    // Input registers
    reg [9:0]         pos_1;
    reg               first_1, keep_1;
    reg signed [11:0] xi_1, xq_1;
    reg [31:0]        p0_1, d1_1, d2_1;

    always @(posedge clk) begin
        pos_1   <= lane_pos;
        first_1 <= (lane_pos == 10'd0);
        keep_1  <= lane_valid && ({1'b0, lane_pos} < lane_n);
        xi_1    <= lane_sample[23:12];
        xq_1    <= lane_sample[11:0];
        p0_1    <= desc_p0;
        d1_1    <= desc_d1;
        d2_1    <= desc_d2;
    end

    // Phase recursion
    // The recursion restarts at n = 0 of every frame, so the A and B frames
    // see the same sequence.
    reg  [31:0] theta, delta;
    wire [31:0] theta_now = first_1 ? p0_1 : theta;
    wire [31:0] delta_now = first_1 ? d1_1 : delta;

    reg [9:0]         pos_2, pos_3, pos_4, pos_5, pos_6;
    reg               keep_2, keep_3, keep_4, keep_5, keep_6;
    reg signed [11:0] xi_2, xq_2, xi_3, xq_3;
    reg [9:0]         phase_2;

    always @(posedge clk) begin
        theta   <= theta_now + delta_now;
        delta   <= delta_now + d2_1;
        phase_2 <= theta_now[31:22];
        pos_2   <= pos_1;
        keep_2  <= keep_1;
        xi_2    <= xi_1;
        xq_2    <= xq_1;
    end

    // Sine and cosine ROM
    reg [15:0] cos_table [0:1023];
    reg [15:0] sin_table [0:1023];

    initial begin
        $readmemh(COS_FILE, cos_table);
        $readmemh(SIN_FILE, sin_table);
    end

    reg signed [15:0] cos_3, sin_3;

    always @(posedge clk) begin
        cos_3  <= cos_table[phase_2];
        sin_3  <= sin_table[phase_2];
        pos_3  <= pos_2;
        keep_3 <= keep_2;
        xi_3   <= xi_2;
        xq_3   <= xq_2;
    end

    // Multiplier operands
    reg signed [11:0] xi_4, xq_4;
    reg signed [15:0] cos_4, sin_4;

    always @(posedge clk) begin
        xi_4   <= xi_3;
        xq_4   <= xq_3;
        cos_4  <= cos_3;
        sin_4  <= sin_3;
        pos_4  <= pos_3;
        keep_4 <= keep_3;
    end

    // Products
    reg signed [27:0] i_cos, q_sin, q_cos, i_sin;

    always @(posedge clk) begin
        i_cos  <= xi_4 * cos_4;
        q_sin  <= xq_4 * sin_4;
        q_cos  <= xq_4 * cos_4;
        i_sin  <= xi_4 * sin_4;
        pos_5  <= pos_4;
        keep_5 <= keep_4;
    end

    // Conjugate sums
    reg signed [28:0] full_re, full_im;

    always @(posedge clk) begin
        full_re <= i_cos + q_sin;
        full_im <= q_cos - i_sin;
        pos_6   <= pos_5;
        keep_6  <= keep_5;
    end

    // Round by 2^10, saturate, zero fill
    wire signed [19:0] half_re  = full_re[28:9] + 20'sd1;
    wire signed [19:0] half_im  = full_im[28:9] + 20'sd1;
    wire signed [18:0] round_re = half_re[19:1];
    wire signed [18:0] round_im = half_im[19:1];

    function signed [17:0] sat18;
        input signed [18:0] value;
        begin
            if (value[18] != value[17])
                sat18 = value[18] ? -18'sd131072 : 18'sd131071;
            else
                sat18 = value[17:0];
        end
    endfunction

    always @(posedge clk) begin
        out_pos <= pos_6;
        out_re  <= keep_6 ? sat18(round_re) : 18'sd0;
        out_im  <= keep_6 ? sat18(round_im) : 18'sd0;
    end

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, full_re[8:0], full_im[8:0], half_re[0], half_im[0]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
