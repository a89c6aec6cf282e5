// -----------------------------------------------------------------------------
// ref_corr.v  Reference, conjugate multiply and pilot taper
// -----------------------------------------------------------------------------

`default_nettype none

module ref_corr #(
    parameter COS_FILE   = "rtl/tables/ref_cos.hex",
    parameter SIN_FILE   = "rtl/tables/ref_sin.hex",
    parameter TAPER_FILE = "rtl/tables/ref_taper.hex"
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
    reg [10:0]        count_1;

    always @(posedge clk) begin
        pos_1   <= lane_pos;
        first_1 <= (lane_pos == 10'd0);
        keep_1  <= lane_valid && ({1'b0, lane_pos} < lane_n);
        xi_1    <= lane_sample[23:12];
        xq_1    <= lane_sample[11:0];
        p0_1    <= desc_p0;
        d1_1    <= desc_d1;
        d2_1    <= desc_d2;
        count_1 <= lane_n;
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

    // Second operand stage
    // The table blocks and the multipliers sit in different rows of the die,
    // and on one seed a table's register landed 88 columns from its
    // multiplier (7.0 ns of routing in a 10 ns cycle). A second register lets
    // the placer put the operands halfway. The correlation waits one cycle
    // less for its weight below, so the latency of the unit is unchanged.
    reg signed [11:0] xi_m, xq_m;
    reg signed [15:0] cos_m, sin_m;
    reg [9:0]         pos_m;
    reg               keep_m;

    always @(posedge clk) begin
        xi_m   <= xi_4;
        xq_m   <= xq_4;
        cos_m  <= cos_4;
        sin_m  <= sin_4;
        pos_m  <= pos_4;
        keep_m <= keep_4;
    end

    // Products
    reg signed [27:0] i_cos, q_sin, q_cos, i_sin;

    always @(posedge clk) begin
        i_cos  <= xi_m * cos_m;
        q_sin  <= xq_m * sin_m;
        q_cos  <= xq_m * cos_m;
        i_sin  <= xi_m * sin_m;
        pos_5  <= pos_m;
        keep_5 <= keep_m;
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

    reg [9:0]         pos_7;
    reg signed [17:0] corr_re, corr_im;

    always @(posedge clk) begin
        pos_7   <= pos_6;
        corr_re <= keep_6 ? sat18(round_re) : 18'sd0;
        corr_im <= keep_6 ? sat18(round_im) : 18'sd0;
    end

    // Taper step
    // The taper index floor((2n + 1) * 512 / N) advances by 1024 / N per
    // element. The quotient and remainder of 512 / N are found bit-serially
    // at frame positions 0 to 9, and the index then runs as a quotient and
    // remainder pair from position 12 on. The remainder is kept as r + b - N
    // (b = 1024 mod N), so its sign decides the carry into the index straight
    // from a register.
    reg  [10:0] divide_rem;
    reg  [9:0]  divide_quo;
    wire [10:0] trial    = {divide_rem[9:0], 1'b0};
    wire        trial_ge = (trial >= count_1);

    always @(posedge clk) begin
        if (pos_1 == 10'd0) begin
            divide_rem <= (count_1 <= 11'd1) ? 11'd0 : 11'd1;
            divide_quo <= {9'd0, count_1 <= 11'd1};
        end else if (pos_1 <= 10'd9) begin
            divide_rem <= trial_ge ? trial - count_1 : trial;
            divide_quo <= {divide_quo[8:0], trial_ge};
        end
    end

    wire signed [12:0] twice_less = {1'b0, divide_rem, 1'b0} - {2'b00, count_1};
    wire signed [12:0] twice_back = twice_less - {2'b00, count_1};
    wire               twice_ge   = !twice_less[12];
    reg  [9:0]         step_quo;
    reg  signed [11:0] step_rem, step_back;
    reg  [9:0]         taper_index;
    reg  signed [11:0] taper_excess;
    wire               taper_wrap = !taper_excess[11];

    always @(posedge clk) begin
        if (pos_1 == 10'd10) begin
            step_quo  <= {divide_quo[8:0], twice_ge};
            step_rem  <= twice_ge ? twice_less[11:0] : {divide_rem, 1'b0};
            step_back <= twice_ge ? twice_back[11:0] : twice_less[11:0];
        end
    end

    always @(posedge clk) begin
        if (pos_1 == 10'd11) begin
            taper_index  <= divide_quo;
            taper_excess <= {1'b0, divide_rem} + step_back;
        end else begin
            taper_index  <= taper_index + step_quo + {9'd0, taper_wrap};
            taper_excess <= taper_excess + (taper_wrap ? step_back : step_rem);
        end
    end

    // Taper ROM
    reg [15:0] taper_table [0:1023];

    initial
        $readmemh(TAPER_FILE, taper_table);

    reg [15:0] weight_rom;

    always @(posedge clk)
        weight_rom <= taper_table[taper_index];

    // Align the correlation with its weight
    // The weight of element n leaves the ROM 14 cycles after the element
    // entered, six cycles after its correlation, so the correlation waits
    // in a short register chain.
    localparam integer WAIT = 6;

    reg [46*WAIT-1:0] waiting;

    always @(posedge clk)
        waiting <= {waiting[46*(WAIT-1)-1:0], pos_7, corr_re, corr_im};

    wire [45:0] waited = waiting[46*WAIT-1:46*(WAIT-1)];

    // Taper multiply
    reg [9:0]         pos_t1, pos_t2;
    reg signed [17:0] taper_re, taper_im;
    reg signed [16:0] weight;
    reg signed [34:0] weighted_re, weighted_im;

    always @(posedge clk) begin
        pos_t1      <= waited[45:36];
        taper_re    <= waited[35:18];
        taper_im    <= waited[17:0];
        weight      <= {1'b0, weight_rom};
        pos_t2      <= pos_t1;
        weighted_re <= taper_re * weight;
        weighted_im <= taper_im * weight;
    end

    // Round by 2^16
    // The weight is below one, so the rounded product always fits 18 bits.
    wire signed [19:0] taper_half_re = weighted_re[34:15] + 20'sd1;
    wire signed [19:0] taper_half_im = weighted_im[34:15] + 20'sd1;

    always @(posedge clk) begin
        out_pos <= pos_t2;
        out_re  <= taper_half_re[18:1];
        out_im  <= taper_half_im[18:1];
    end

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, full_re[8:0], full_im[8:0], half_re[0], half_im[0],
                    weighted_re[14:0], weighted_im[14:0], taper_half_re[19],
                    taper_half_re[0], taper_half_im[19], taper_half_im[0],
                    twice_back[12]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
