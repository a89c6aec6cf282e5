// -----------------------------------------------------------------------------
// power_combine.v  Bin power and sum over the lane's antennas
// -----------------------------------------------------------------------------

`default_nettype none

module power_combine (
    input  wire               clk,
    input  wire               rst,
    input  wire [9:0]         in_t,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    input  wire               in_valid,
    input  wire               in_frame_b,
    input  wire [5:0]         in_index,
    input  wire               in_bank,
    output reg                sum_valid,
    output reg  [9:0]         sum_t,
    output reg  [5:0]         sum_index,
    output reg                sum_bank,
    output reg  [36:0]        lane_sum
);

    // Squares
    reg signed [35:0] square_re, square_im;
    reg [9:0]         t_1, t_2, t_3;
    reg               valid_1, valid_2, valid_3;
    reg               frame_b_1, frame_b_2;
    reg [5:0]         index_1, index_2, index_3;
    reg               bank_1, bank_2, bank_3;

    always @(posedge clk) begin
        square_re <= in_re * in_re;
        square_im <= in_im * in_im;
        t_1       <= in_t;
        frame_b_1 <= in_frame_b;
        index_1   <= in_index;
        bank_1    <= in_bank;
    end

    // Power and A-frame store
    // The store is written in A frames and read in B frames. The read
    // address leads the write address by one, so the two ports never meet.
    reg [35:0] store [0:1023];
    reg [35:0] power_2, power_3;
    reg [35:0] stored_2, stored_3;

    always @(posedge clk) begin
        power_2   <= square_re[35:0] + square_im[35:0];
        stored_2  <= store[t_1];
        t_2       <= t_1;
        frame_b_2 <= frame_b_1;
        index_2   <= index_1;
        bank_2    <= bank_1;
    end

    always @(posedge clk) begin
        if (!frame_b_2)
            store[t_2] <= power_2;
        power_3   <= power_2;
        stored_3  <= stored_2;
        t_3       <= t_2;
        index_3   <= index_2;
        bank_3    <= bank_2;
    end

    // Lane sum
    always @(posedge clk) begin
        lane_sum  <= {1'b0, stored_3} + {1'b0, power_3};
        sum_t     <= t_3;
        sum_index <= index_3;
        sum_bank  <= bank_3;
    end

    // Valid flags
    always @(posedge clk) begin
        if (rst) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid && in_frame_b;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            sum_valid <= valid_3;
        end
    end

endmodule

`default_nettype wire
