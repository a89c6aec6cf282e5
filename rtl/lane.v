// -----------------------------------------------------------------------------
// lane.v  One lane: correlation, transform and power
// -----------------------------------------------------------------------------

`default_nettype none

module lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        lane_valid,
    input  wire        lane_frame_b,
    input  wire [9:0]  lane_pos,
    input  wire [5:0]  lane_index,
    input  wire        lane_bank,
    input  wire [10:0] lane_n,
    input  wire [23:0] lane_sample,
    input  wire [31:0] desc_p0,
    input  wire [31:0] desc_d1,
    input  wire [31:0] desc_d2,
    output wire        sum_valid,
    output wire [9:0]  sum_t,
    output wire [5:0]  sum_index,
    output wire        sum_bank,
    output wire [36:0] lane_sum
);

    // Correlation
    wire [9:0]         corr_pos;
    wire signed [17:0] corr_re, corr_im;

    ref_corr u_ref_corr (
        .clk         (clk),
        .lane_valid  (lane_valid),
        .lane_pos    (lane_pos),
        .lane_n      (lane_n),
        .lane_sample (lane_sample),
        .desc_p0     (desc_p0),
        .desc_d1     (desc_d1),
        .desc_d2     (desc_d2),
        .out_pos     (corr_pos),
        .out_re      (corr_re),
        .out_im      (corr_im)
    );

    // Transform
    wire [9:0]         fft_t;
    wire signed [17:0] fft_re, fft_im;

    fft1024 u_fft1024 (
        .clk     (clk),
        .in_pos  (corr_pos),
        .in_re   (corr_re),
        .in_im   (corr_im),
        .out_pos (fft_t),
        .out_re  (fft_re),
        .out_im  (fft_im)
    );

    // Frame tags
    // A frame's tag is taken at its first input position and handed to the
    // transform output one frame later. The correlation and transform
    // together take 1,076 cycles, which is one frame and 52 cycles, so at
    // the last output position of a frame the older of the two held tags
    // belongs to the frame that starts next.
    reg [8:0] tag_new, tag_old, tag_out;

    always @(posedge clk) begin
        if (rst) begin
            tag_new <= 9'd0;
            tag_old <= 9'd0;
            tag_out <= 9'd0;
        end else begin
            if (lane_pos == 10'd0) begin
                tag_new <= {lane_valid, lane_frame_b, lane_index, lane_bank};
                tag_old <= tag_new;
            end
            if (fft_t == 10'd1023)
                tag_out <= tag_old;
        end
    end

    // Power and combining
    power_combine u_power_combine (
        .clk        (clk),
        .rst        (rst),
        .in_t       (fft_t),
        .in_re      (fft_re),
        .in_im      (fft_im),
        .in_valid   (tag_out[8]),
        .in_frame_b (tag_out[7]),
        .in_index   (tag_out[6:1]),
        .in_bank    (tag_out[0]),
        .sum_valid  (sum_valid),
        .sum_t      (sum_t),
        .sum_index  (sum_index),
        .sum_bank   (sum_bank),
        .lane_sum   (lane_sum)
    );

endmodule

`default_nettype wire
