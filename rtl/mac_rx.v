// -----------------------------------------------------------------------------
// mac_rx.v  Gigabit receive MAC with address and type filter
// -----------------------------------------------------------------------------

`default_nettype none

module mac_rx #(
    parameter MAX_WORDS = 130
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rx_data,
    input  wire [47:0] engine_mac,
    input  wire        capture_locked,

    output reg         fifo_valid,
    output reg  [35:0] fifo_data,
    input  wire [9:0]  fifo_free,
    input  wire        fifo_in_reset,

    output reg         frame_accepted,
    output reg         frame_error,
    output reg         frame_dropped,

    output reg         fcs_done,
    output reg         fcs_good
);

    localparam [2:0] S_IDLE     = 3'd0,
                     S_PREAMBLE = 3'd1,
                     S_HEADER   = 3'd2,
                     S_PAYLOAD  = 3'd3,
                     S_FLUSH    = 3'd4,
                     S_STATUS   = 3'd5,
                     S_DISCARD  = 3'd6;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [10:0] RESERVE     = MAX_WORDS + 2;

    reg  [2:0]  state;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [3:0]  header_count;
    reg  [47:0] expected_mac;
    reg         unicast_match;
    reg         broadcast_match;
    reg         type_match;
    reg         symbol_error;

    reg  [31:0] tail;
    reg  [2:0]  tail_count;
    reg  [23:0] word;
    reg  [1:0]  word_bytes;
    reg  [7:0]  words_written;
    reg         too_long;
    reg  [11:0] payload_total;
    reg         queue_reset;
    reg         measuring;
    reg         in_reset;

    eth_crc32 crc_update (
        .crc_in  (crc),
        .data    (rx_data),
        .crc_out (crc_next)
    );

    wire [7:0]  expected_byte  = expected_mac[47:40];
    wire        mac_byte       = (header_count < 4'd6);
    wire        unicast_next   = unicast_match   & (!mac_byte | (rx_data == expected_byte));
    wire        broadcast_next = broadcast_match & (!mac_byte | (rx_data == 8'hFF));
    wire        type_next      = type_match &
                                 ((header_count == 4'd12) ? (rx_data == 8'h88) :
                                  (header_count == 4'd13) ? (rx_data == 8'hB5) : 1'b1);
    reg  [9:0]  free_q;
    reg         room;
    wire        frame_ok       = (crc == CRC_RESIDUE) && !symbol_error && !too_long &&
                                 (payload_total >= 12'd50);
    wire [15:0] payload_length = {4'd0, payload_total} - 16'd4;

    // Word being completed by the byte leaving the FCS delay line
    wire [31:0] word_next = {word[23:0], tail[31:24]};

    // The first word of a frame carries the start tag. A queue reset seen at
    // any point of a frame drops the rest of it, because the reader has lost
    // the words before the reset.
    wire        first_word = (words_written == 8'd0);
    wire        write_ok   = !queue_reset && !fifo_in_reset;

    // Two stages for timing; the FIFO is never written between frames, so
    // the stale figure can only be low, and one spare word covers the status.
    // Only write_ok takes the queue reset directly. Every other use takes it
    // a cycle late, which keeps the queue's reset logic off this unit's
    // wide decode, and write_ok covers that cycle.
    always @(posedge clk) begin
        in_reset <= fifo_in_reset;
        free_q   <= in_reset ? 10'd0 : fifo_free;
        room     <= !in_reset && ({1'b0, free_q} >= RESERVE);
    end

    // FCS of every frame with an SFD, for the capture training
    always @(posedge clk) begin
        fcs_done <= 1'b0;
        if (rst) begin
            measuring <= 1'b0;
        end else if ((state == S_IDLE || state == S_PREAMBLE) && rx_dv && rx_data == 8'hD5) begin
            measuring <= 1'b1;
        end else if (measuring && !rx_dv) begin
            measuring <= 1'b0;
            fcs_done  <= 1'b1;
            fcs_good  <= crc == CRC_RESIDUE;
        end
    end

    always @(posedge clk) begin
        fifo_valid     <= 1'b0;
        frame_accepted <= 1'b0;
        frame_error    <= 1'b0;
        frame_dropped  <= 1'b0;

        // A frame cut by the reset fails its FCS, so the preamble hunt starts at once
        if (rst) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_IDLE, S_PREAMBLE:
                    if (!rx_dv)
                        state <= S_IDLE;
                    else if (rx_data == 8'hD5)
                        state <= capture_locked ? S_HEADER : S_DISCARD;
                    else if (rx_data == 8'h55)
                        state <= S_PREAMBLE;
                    else
                        state <= S_DISCARD;

                // Destination, source and EtherType
                S_HEADER:
                    if (!rx_dv) begin
                        state <= S_IDLE;
                    end else if (header_count == 4'd13) begin
                        if (!(unicast_next | broadcast_next) || !type_next)
                            state <= S_DISCARD;
                        else if (room)
                            state <= S_PAYLOAD;
                        else begin
                            frame_dropped <= 1'b1;
                            state         <= S_DISCARD;
                        end
                    end

                // Payload through a four-byte delay so the FCS is never stored
                S_PAYLOAD:
                    if (in_reset) begin
                        state <= S_DISCARD;
                    end else if (!rx_dv) begin
                        state <= (word_bytes != 2'd0) ? S_FLUSH : S_STATUS;
                    end else if (tail_count == 3'd4 && word_bytes == 2'd3) begin
                        if (words_written == MAX_WORDS[7:0])
                            too_long <= 1'b1;
                        else begin
                            fifo_valid    <= write_ok;
                            fifo_data     <= {2'b00, first_word, 1'b0, word_next};
                            words_written <= words_written + 1'b1;
                        end
                    end

                // Partial last word, zero padded
                S_FLUSH: begin
                    if (words_written == MAX_WORDS[7:0])
                        too_long <= 1'b1;
                    else begin
                        fifo_valid <= write_ok;
                        case (word_bytes)
                            2'd1:    fifo_data <= {2'b00, first_word, 1'b0, word[7:0],  24'd0};
                            2'd2:    fifo_data <= {2'b00, first_word, 1'b0, word[15:0], 16'd0};
                            default: fifo_data <= {2'b00, first_word, 1'b0, word[23:0], 8'd0};
                        endcase
                        words_written <= words_written + 1'b1;
                    end
                    state <= S_STATUS;
                end

                S_STATUS: begin
                    fifo_valid     <= write_ok;
                    fifo_data      <= {1'b1, frame_ok, first_word, 1'b0, 16'd0, payload_length};
                    frame_accepted <= frame_ok && write_ok;
                    frame_error    <= !frame_ok && write_ok;
                    state          <= rx_dv ? S_DISCARD : S_IDLE;
                end

                default:
                    if (!rx_dv)
                        state <= S_IDLE;
            endcase
        end

        // Per-frame datapath
        if (state == S_IDLE || state == S_PREAMBLE) begin
            crc             <= 32'hFFFFFFFF;
            header_count    <= 4'd0;
            expected_mac    <= engine_mac;
            unicast_match   <= 1'b1;
            broadcast_match <= 1'b1;
            type_match      <= 1'b1;
            symbol_error    <= 1'b0;
            tail_count      <= 3'd0;
            word_bytes      <= 2'd0;
            words_written   <= 8'd0;
            too_long        <= 1'b0;
            payload_total   <= 12'd0;
            queue_reset     <= 1'b0;
        end else if (in_reset && (state == S_PAYLOAD || state == S_FLUSH || state == S_STATUS)) begin
            queue_reset     <= 1'b1;
        end

        if (state == S_HEADER && rx_dv) begin
            crc             <= crc_next;
            header_count    <= header_count + 1'b1;
            expected_mac    <= {expected_mac[39:0], 8'h00};
            unicast_match   <= unicast_next;
            broadcast_match <= broadcast_next;
            type_match      <= type_next;
            symbol_error    <= symbol_error | rx_er;
        end

        if ((state == S_PAYLOAD || (state == S_DISCARD && measuring)) && rx_dv)
            crc <= crc_next;

        if (state == S_PAYLOAD && rx_dv) begin
            symbol_error <= symbol_error | rx_er;
            tail         <= {tail[23:0], rx_data};
            if (payload_total != 12'hFFF)
                payload_total <= payload_total + 1'b1;
            if (tail_count != 3'd4)
                tail_count <= tail_count + 1'b1;
            else begin
                word       <= word_next[23:0];
                word_bytes <= word_bytes + 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
