// -----------------------------------------------------------------------------
// estimator_log2.v  Pipelined Q6.10 base-2 logarithm
// -----------------------------------------------------------------------------

`default_nettype none

module estimator_log2 #(
    parameter LOG_FILE = "rtl/tables/est_log2.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [2:0]  in_tag,
    input  wire [35:0] in_value,
    output reg         out_valid,
    output reg  [2:0]  out_tag,
    output reg  [15:0] out_log
);

    reg [9:0] log_table [0:1023];

    initial
        $readmemh(LOG_FILE, log_table);

    // Leading zeros
    reg [5:0] leading;
    integer   bit_index;

    always @* begin
        leading = 6'd35;
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
            if (in_value[bit_index])
                leading = 6'd35 - bit_index[5:0];
    end

    reg        valid_1, valid_2, valid_3, valid_4, valid_5;
    reg [2:0]  tag_1, tag_2, tag_3, tag_4, tag_5;
    reg        zero_1, zero_2, zero_3, zero_4, zero_5;
    reg [5:0]  exponent_1, exponent_2, exponent_3, exponent_4, exponent_5;
    reg [5:0]  leading_1;
    reg [2:0]  fine_2;
    reg [35:0] value_1, coarse_2;
    reg [9:0]  mantissa_3;
    reg [9:0]  table_4, table_5;

    always @(posedge clk) begin
        if (rst) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            valid_4   <= 1'b0;
            valid_5   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            valid_4   <= valid_3;
            valid_5   <= valid_4;
            out_valid <= valid_5;
        end

        // Normalise to the leading one in two shifts
        tag_1      <= in_tag;
        zero_1     <= (in_value == 36'd0);
        exponent_1 <= 6'd35 - leading;
        leading_1  <= leading;
        value_1    <= in_value;

        tag_2      <= tag_1;
        zero_2     <= zero_1;
        exponent_2 <= exponent_1;
        fine_2     <= leading_1[2:0];
        coarse_2   <= value_1 << {leading_1[5:3], 3'b000};

        tag_3      <= tag_2;
        zero_3     <= zero_2;
        exponent_3 <= exponent_2;
        mantissa_3 <= coarse_2[6'd34 - {3'd0, fine_2} -: 10];

        // Table and exponent
        tag_4      <= tag_3;
        zero_4     <= zero_3;
        exponent_4 <= exponent_3;
        table_4    <= log_table[mantissa_3];

        tag_5      <= tag_4;
        zero_5     <= zero_4;
        exponent_5 <= exponent_4;
        table_5    <= table_4;

        out_tag <= tag_5;
        out_log <= zero_5 ? 16'd0 : {exponent_5, table_5};
    end

endmodule

`default_nettype wire
