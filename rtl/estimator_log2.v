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

    // Leading zeros in six groups of six bits, then across the groups. Each
    // group gives its whole count and exponent, so the second step is a
    // selection without an adder.
    reg [5:0]  group_nonzero;
    reg [35:0] group_leading, group_exponent;
    integer    group, bit_index;

    always @* begin
        group_nonzero  = 6'd0;
        group_leading  = 36'd0;
        group_exponent = 36'd0;
        for (group = 0; group < 6; group = group + 1) begin
            group_nonzero[group] = |in_value[35 - 6 * group -: 6];
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                if (in_value[30 - 6 * group + bit_index]) begin
                    group_leading[6 * group +: 6]  = 6'd6 * group[5:0] + 6'd5 - bit_index[5:0];
                    group_exponent[6 * group +: 6] = 6'd30 - 6'd6 * group[5:0] + bit_index[5:0];
                end
        end
    end

    reg        valid_1, valid_2, valid_3, valid_4, valid_5, valid_6;
    reg [2:0]  tag_1, tag_2, tag_3, tag_4, tag_5, tag_6;
    reg        zero_2, zero_3, zero_4, zero_5, zero_6;
    reg [5:0]  exponent_2, exponent_3, exponent_4, exponent_5, exponent_6;
    reg [5:0]  nonzero_1;
    reg [35:0] leading_1, exponent_1;
    reg [5:0]  leading_2;
    reg [2:0]  fine_3;
    reg [35:0] value_1, value_2, coarse_3;
    reg [9:0]  mantissa_4;
    reg [9:0]  table_5, table_6;

    reg [5:0]  leading, exponent;
    integer    pick;

    always @* begin
        leading  = 6'd35;
        exponent = 6'd0;
        for (pick = 5; pick >= 0; pick = pick - 1)
            if (nonzero_1[pick]) begin
                leading  = leading_1[6 * pick +: 6];
                exponent = exponent_1[6 * pick +: 6];
            end
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            valid_4   <= 1'b0;
            valid_5   <= 1'b0;
            valid_6   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            valid_4   <= valid_3;
            valid_5   <= valid_4;
            valid_6   <= valid_5;
            out_valid <= valid_6;
        end

        tag_1      <= in_tag;
        nonzero_1  <= group_nonzero;
        leading_1  <= group_leading;
        exponent_1 <= group_exponent;
        value_1    <= in_value;

        tag_2      <= tag_1;
        zero_2     <= (nonzero_1 == 6'd0);
        exponent_2 <= exponent;
        leading_2  <= leading;
        value_2    <= value_1;

        // Normalise to the leading one in two shifts
        tag_3      <= tag_2;
        zero_3     <= zero_2;
        exponent_3 <= exponent_2;
        fine_3     <= leading_2[2:0];
        coarse_3   <= value_2 << {leading_2[5:3], 3'b000};

        tag_4      <= tag_3;
        zero_4     <= zero_3;
        exponent_4 <= exponent_3;
        mantissa_4 <= coarse_3[6'd34 - {3'd0, fine_3} -: 10];

        // Table and exponent
        tag_5      <= tag_4;
        zero_5     <= zero_4;
        exponent_5 <= exponent_4;
        table_5    <= log_table[mantissa_4];

        tag_6      <= tag_5;
        zero_6     <= zero_5;
        exponent_6 <= exponent_5;
        table_6    <= table_5;

        out_tag <= tag_6;
        out_log <= zero_6 ? 16'd0 : {exponent_6, table_6};
    end

endmodule

`default_nettype wire
