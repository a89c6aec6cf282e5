// -----------------------------------------------------------------------------
// link_crc32.v  CRC-32 update over one 48-bit link word
// -----------------------------------------------------------------------------

`default_nettype none

module link_crc32 (
    input  wire [31:0] crc_in,
    input  wire [47:0] word,
    output reg  [31:0] crc_out
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    integer bit_index;
    reg     feedback;

    // Bit 47 enters first, non-reflected
    always @(*) begin
        crc_out = crc_in;
        for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = crc_out[31] ^ word[bit_index];
            crc_out  = {crc_out[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
        end
    end

endmodule

`default_nettype wire
