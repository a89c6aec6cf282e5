// -----------------------------------------------------------------------------
// netlist_cells.v  Cell models for the synthesized netlist
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

// =============================================================================
// Tristate buffer
// =============================================================================

module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule

// =============================================================================
// Block RAM
// =============================================================================

// The DP16KD of the installed yosys cell library is an empty black box, so
// every block RAM of the netlist read zero. This model covers the modes that
// synth_ecp5 emits. The array is 1,024 rows of 18 bits, matching the INITVAL
// rows. Port widths of 9, 18 and 36 use every bit in address order, and
// widths of 1, 2 and 4 skip the ninth bit of each byte.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ---- Parameters ---------------------------------------------------------

    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";
    parameter integer WID         = 0;

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam [64*320-1:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // ---- Mode checks --------------------------------------------------------

    function integer width_shift(input integer width);
        case (width)
            1:       width_shift = 0;
            2:       width_shift = 1;
            4:       width_shift = 2;
            9:       width_shift = 3;
            18:      width_shift = 4;
            36:      width_shift = 5;
            default: width_shift = -1;
        endcase
    endfunction

    localparam integer SHIFT_A = width_shift(DATA_WIDTH_A);
    localparam integer SHIFT_B = width_shift(DATA_WIDTH_B);
    localparam         WIDE    = (DATA_WIDTH_A == 36);

    initial begin
        if (SHIFT_A < 0 || SHIFT_B < 0)
            $fatal(1, "DP16KD %m: data widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD %m: the 36-bit mode needs both widths at 36");
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: register mode %s, %s", REGMODE_A, REGMODE_B);
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: reset mode %s", RESETMODE);
        if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
            $fatal(1, "DP16KD %m: clock muxes %s, %s", CLKAMUX, CLKBMUX);
    end

    // ---- Array --------------------------------------------------------------

    reg [17:0] rows [0:1023];

    integer init_row;
    initial
        for (init_row = 0; init_row < 1024; init_row = init_row + 1)
            rows[init_row] = INIT_ALL[init_row * 20 +: 18];

    // Row that holds a word of a narrow port, 16 data bits to a row
    function [9:0] narrow_row(input integer shift, input [13:0] word);
        reg [17:0] data_bit;
        begin
            data_bit   = {4'd0, word} << shift;
            narrow_row = data_bit[13:4];
        end
    endfunction

    // Column of bit k of a word of a narrow port
    function [4:0] narrow_column(input integer shift, input [13:0] word, input integer k);
        reg [17:0] data_bit;
        begin
            data_bit      = ({4'd0, word} << shift) + k;
            narrow_column = (data_bit[3] ? 5'd9 : 5'd0) + {2'd0, data_bit[2:0]};
        end
    endfunction

    function [35:0] read_word(input integer shift, input [13:0] word);
        integer    k;
        reg [17:0] row;
        begin
            read_word = 36'd0;
            case (shift)
                5: read_word = {rows[{word[8:0], 1'b1}], rows[{word[8:0], 1'b0}]};
                4: read_word[17:0] = rows[word[9:0]];
                3: read_word[8:0] = word[0] ? rows[word[10:1]][17:9] : rows[word[10:1]][8:0];
                default: begin
                    row = rows[narrow_row(shift, word)];
                    for (k = 0; k < (1 << shift); k = k + 1)
                        read_word[k] = row[narrow_column(shift, word, k)];
                end
            endcase
        end
    endfunction

    // Rows are written nonblocking, so a read on the other port at the same
    // edge returns the old contents. A write changes one row, or two in the
    // 36-bit mode.
    task automatic write_word(input integer shift, input [13:0] word, input [35:0] value, input [3:0] enables);
        integer    k;
        reg [17:0] low;
        reg [17:0] high;
        reg [9:0]  index;
        begin
            case (shift)
                5: begin
                    low  = rows[{word[8:0], 1'b0}];
                    high = rows[{word[8:0], 1'b1}];
                    if (enables[0]) low[8:0]   = value[8:0];
                    if (enables[1]) low[17:9]  = value[17:9];
                    if (enables[2]) high[8:0]  = value[26:18];
                    if (enables[3]) high[17:9] = value[35:27];
                    rows[{word[8:0], 1'b0}] <= low;
                    rows[{word[8:0], 1'b1}] <= high;
                end
                4: begin
                    low = rows[word[9:0]];
                    if (enables[0]) low[8:0]  = value[8:0];
                    if (enables[1]) low[17:9] = value[17:9];
                    rows[word[9:0]] <= low;
                end
                3: begin
                    low = rows[word[10:1]];
                    if (word[0])
                        low[17:9] = value[8:0];
                    else
                        low[8:0] = value[8:0];
                    rows[word[10:1]] <= low;
                end
                default: begin
                    index = narrow_row(shift, word);
                    low   = rows[index];
                    for (k = 0; k < (1 << shift); k = k + 1)
                        low[narrow_column(shift, word, k)] = value[k];
                    rows[index] <= low;
                end
            endcase
        end
    endtask

    function [35:0] merge(input [35:0] old_word, input [35:0] value, input [3:0] enables);
        merge = {enables[3] ? value[35:27] : old_word[35:27], enables[2] ? value[26:18] : old_word[26:18],
                 enables[1] ? value[17:9]  : old_word[17:9],  enables[0] ? value[8:0]   : old_word[8:0]};
    endfunction

    // ---- Pins ---------------------------------------------------------------

    wire        clock_a   = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire        clock_b   = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] word_a    = address_a >> SHIFT_A;
    wire [13:0] word_b    = address_b >> SHIFT_B;

    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

    // Byte enables sit on the low address bits of the 18-bit and 36-bit
    // ports. In the 36-bit mode port A writes, port B reads, and each half of
    // the word has its own data bus.
    wire [35:0] value_a   = WIDE ? {data_b, data_a} : {18'd0, data_a};
    wire [35:0] value_b   = {18'd0, data_b};
    wire [3:0]  enables_a = WIDE ? address_a[3:0] : (SHIFT_A == 4) ? {2'b00, address_a[1:0]} : 4'b1111;
    wire [3:0]  enables_b = (SHIFT_B == 4) ? {2'b00, address_b[1:0]} : 4'b1111;

    // ---- Port A -------------------------------------------------------------

    reg [35:0] latch_a  = 36'd0;
    reg [35:0] output_a = 36'd0;
    wire       reset_a  = (RESETMODE == "ASYNC") && RSTA;

    always @(posedge clock_a or posedge reset_a)
        if (RSTA) begin
            latch_a  <= 36'd0;
            output_a <= 36'd0;
        end else begin
            if (CEA && select_a && WEA) begin
                if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= merge(read_word(SHIFT_A, word_a), value_a, enables_a);
                else if (!WIDE && WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_word(SHIFT_A, word_a);
                write_word(SHIFT_A, word_a, value_a, enables_a);
            end else if (CEA && select_a && !WIDE)
                latch_a <= read_word(SHIFT_A, word_a);
            if (OCEA)
                output_a <= latch_a;
        end

    // ---- Port B -------------------------------------------------------------

    reg [35:0] latch_b  = 36'd0;
    reg [35:0] output_b = 36'd0;
    wire       reset_b  = (RESETMODE == "ASYNC") && RSTB;

    always @(posedge clock_b or posedge reset_b)
        if (RSTB) begin
            latch_b  <= 36'd0;
            output_b <= 36'd0;
        end else begin
            if (CEB && select_b && WEB) begin
                if (WIDE)
                    $error("DP16KD %m: port B cannot write in the 36-bit mode");
                else begin
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= merge(read_word(SHIFT_B, word_b), value_b, enables_b);
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= read_word(SHIFT_B, word_b);
                    write_word(SHIFT_B, word_b, value_b, enables_b);
                end
            end else if (CEB && select_b)
                latch_b <= read_word(SHIFT_B, word_b);
            if (OCEB)
                output_b <= latch_b;
        end

    // ---- Outputs ------------------------------------------------------------

    wire [35:0] shown_a = (REGMODE_A == "OUTREG") ? output_a : latch_a;
    wire [35:0] shown_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;
    wire [17:0] out_a   = WIDE ? shown_b[17:0]  : shown_a[17:0];
    wire [17:0] out_b   = WIDE ? shown_b[35:18] : shown_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
