// -----------------------------------------------------------------------------
// link_crc32.v  CRC-32 update over one 48-bit link word
// -----------------------------------------------------------------------------

`default_nettype none

module link_crc32 (
    input  wire [31:0] crc_in,
    input  wire [47:0] word,
    output wire [31:0] crc_out
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Bit-serial reference, bit 47 first and non-reflected
    function [31:0] serial_step(input [31:0] crc, input [47:0] data);
        integer bit_index;
        reg     feedback;
        begin
            serial_step = crc;
            for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback    = serial_step[31] ^ data[bit_index];
                serial_step = {serial_step[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
            end
        end
    endfunction

    function [31:0] crc_mask(input [4:0] out_bit);
        integer in_bit;
        reg [31:0] column;
        begin
            for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
                column           = serial_step(32'd1 << in_bit, 48'd0);
                crc_mask[in_bit] = column[out_bit];
            end
        end
    endfunction

    function [47:0] word_mask(input [4:0] out_bit);
        integer in_bit;
        reg [31:0] column;
        begin
            for (in_bit = 0; in_bit < 48; in_bit = in_bit + 1) begin
                column            = serial_step(32'd0, 48'd1 << in_bit);
                word_mask[in_bit] = column[out_bit];
            end
        end
    endfunction

    // The update is linear, so each output bit is a flat parity of fixed
    // input bits. The serial form mapped to about ten LUT levels.
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : parity
            localparam [31:0] CRC_MASK  = crc_mask(g);
            localparam [47:0] WORD_MASK = word_mask(g);
            assign crc_out[g] = ^(crc_in & CRC_MASK) ^ ^(word & WORD_MASK);
        end
    endgenerate

endmodule

`default_nettype wire
