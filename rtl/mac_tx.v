// -----------------------------------------------------------------------------
// mac_tx.v  Gigabit transmit MAC with padding and FCS
// -----------------------------------------------------------------------------

`default_nettype none

module mac_tx (
    input  wire       clk,
    input  wire       rst,

    input  wire       in_valid,
    input  wire [7:0] in_data,
    input  wire       in_last,
    input  wire       in_abort,
    output wire       in_ready,

    output reg        tx_en,
    output reg  [7:0] tx_data
);

    localparam [2:0] S_IDLE     = 3'd0,
                     S_PREAMBLE = 3'd1,
                     S_DATA     = 3'd2,
                     S_PAD      = 3'd3,
                     S_FCS      = 3'd4,
                     S_GAP      = 3'd5;

    localparam [10:0] MIN_BYTES = 11'd60;
    localparam [3:0]  GAP_BYTES = 4'd12;

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [10:0] length;
    reg  [7:0]  byte_hold;
    reg         byte_last;
    reg         byte_abort;
    reg         abort;
    reg  [31:0] crc;
    wire [31:0] crc_data;
    wire [31:0] crc_pad;

    eth_crc32 crc_data_update (.crc_in (crc), .data (byte_hold), .crc_out (crc_data));
    eth_crc32 crc_pad_update  (.crc_in (crc), .data (8'h00),     .crc_out (crc_pad));

    // The source byte is taken one cycle ahead of the wire. The take strobe is
    // itself a register, high from the SFD cycle until the last byte is taken.
    reg ready_q;

    assign in_ready = ready_q;

    always @(posedge clk)
        ready_q <= !rst && ((state == S_PREAMBLE && count == 4'd6) || (ready_q && !in_last));

    always @(posedge clk) begin
        if (in_ready) begin
            byte_hold  <= in_data;
            byte_last  <= in_last;
            byte_abort <= in_abort;
        end

        if (rst) begin
            state     <= S_IDLE;
            tx_en     <= 1'b0;
            tx_data   <= 8'h00;
            byte_last <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    tx_en  <= 1'b0;
                    abort  <= 1'b0;
                    count  <= 4'd0;
                    length <= 11'd0;
                    crc    <= 32'hFFFFFFFF;
                    if (in_valid)
                        state <= S_PREAMBLE;
                end

                // Seven preamble bytes and the SFD
                S_PREAMBLE: begin
                    tx_en   <= 1'b1;
                    tx_data <= (count == 4'd7) ? 8'hD5 : 8'h55;
                    count   <= count + 1'b1;
                    if (count == 4'd7)
                        state <= S_DATA;
                end

                S_DATA: begin
                    tx_data <= byte_hold;
                    crc     <= crc_data;
                    length  <= length + 1'b1;
                    count   <= 4'd0;
                    abort   <= byte_abort;
                    if (byte_last)
                        state <= (length + 1'b1 < MIN_BYTES) ? S_PAD : S_FCS;
                end

                S_PAD: begin
                    tx_data <= 8'h00;
                    crc     <= crc_pad;
                    length  <= length + 1'b1;
                    if (length + 1'b1 == MIN_BYTES)
                        state <= S_FCS;
                end

                // FCS least significant byte first, left uninverted to spoil an aborted frame
                S_FCS: begin
                    tx_data <= abort ? crc[7:0] : ~crc[7:0];
                    crc     <= {8'h00, crc[31:8]};
                    count   <= count + 1'b1;
                    if (count == 4'd3) begin
                        count <= 4'd0;
                        state <= S_GAP;
                    end
                end

                S_GAP: begin
                    tx_en   <= 1'b0;
                    tx_data <= 8'h00;
                    count   <= count + 1'b1;
                    if (count == GAP_BYTES - 1'b1)
                        state <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
