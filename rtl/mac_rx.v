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

    // The receive MAC takes the eth_rx reset through a two-stage copy of its
    // own, placed beside it after placement. The domain reset register
    // serves the whole receive side, and on one grade 7 seed its route to
    // this unit took 3.82 ns before five LUT levels into the LSR of the FIFO
    // data. The copy asserts one cycle after the domain reset and releases
    // two cycles after it, the same as the receive FIFO's write side.
    wire rst_local;

    reset_sync #(.STAGES(2), .LOCAL(1)) reset_copy (
        .clk (clk), .rst_request (rst), .rst (rst_local));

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
        free_q   <= fifo_free & {10{!in_reset}};
        room     <= !in_reset && ({1'b0, free_q} >= RESERVE);
    end

    // FCS of every frame with an SFD, for the capture training
    wire hunting     = (state == S_IDLE || state == S_PREAMBLE);
    wire frame_start = hunting && rx_dv && rx_data == 8'hD5;
    wire fcs_end     = measuring && !rx_dv;

    always @(posedge clk) begin
        if (rst_local) begin
            measuring <= 1'b0;
            fcs_done  <= 1'b0;
        end else begin
            if (frame_start)
                measuring <= 1'b1;
            else if (fcs_end)
                measuring <= 1'b0;
            fcs_done <= fcs_end;
        end

        if (!rst_local && fcs_end)
            fcs_good <= crc == CRC_RESIDUE;
    end

    // ---- Words and frame events -------------------------------------------------

    // The strobes are data terms with only the local reset at LSR, and the
    // data register loads without a reset term. The reset through the load
    // enable into LSR was the worst eth_rx path at grade 7.
    wire header_done  = state == S_HEADER && rx_dv && header_count == 4'd13;
    wire header_pass  = (unicast_next | broadcast_next) && type_next;
    wire word_room    = words_written != MAX_WORDS[7:0];
    wire payload_word = state == S_PAYLOAD && !in_reset && rx_dv &&
                        tail_count == 3'd4 && word_bytes == 2'd3 && word_room;
    wire flush_word   = state == S_FLUSH && word_room;
    wire status_word  = state == S_STATUS;

    // Zero fields are masks rather than constant choices, so that synthesis
    // does not turn them into clears at the LSR of the data register
    wire        one_byte   = word_bytes == 2'd1;
    wire        two_bytes  = word_bytes == 2'd2;
    wire [31:8] flush_data = {one_byte ? word[7:0] : two_bytes ? word[15:8] : word[23:16],
                              (two_bytes ? word[7:0] : word[15:8]) & {8{!one_byte}},
                              word[7:0] & {8{!one_byte && !two_bytes}}};
    wire [31:8] frame_word = flush_word ? flush_data : word_next[31:8];

    always @(posedge clk) begin
        if (rst_local) begin
            fifo_valid     <= 1'b0;
            frame_accepted <= 1'b0;
            frame_error    <= 1'b0;
            frame_dropped  <= 1'b0;
        end else begin
            fifo_valid     <= write_ok && (payload_word || flush_word || status_word);
            frame_accepted <= status_word && frame_ok && write_ok;
            frame_error    <= status_word && !frame_ok && write_ok;
            frame_dropped  <= header_done && header_pass && !room;
        end

        if (payload_word || flush_word || status_word) begin
            fifo_data[35:32] <= {status_word, status_word && frame_ok, first_word, 1'b0};
            fifo_data[31:16] <= frame_word[31:16] & {16{!status_word}};
            fifo_data[15:8]  <= status_word ? payload_length[15:8] : frame_word[15:8];
            fifo_data[7:0]   <= status_word ? payload_length[7:0] : word_next[7:0] & {8{!flush_word}};
        end
    end

    // ---- Frame state ----------------------------------------------------------

    always @(posedge clk) begin
        // A frame cut by the reset fails its FCS, so the preamble hunt starts at once
        if (rst_local) begin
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
                        if (header_pass && room)
                            state <= S_PAYLOAD;
                        else
                            state <= S_DISCARD;
                    end

                // Payload through a four-byte delay so the FCS is never stored
                S_PAYLOAD:
                    if (in_reset) begin
                        state <= S_DISCARD;
                    end else if (!rx_dv) begin
                        state <= (word_bytes != 2'd0) ? S_FLUSH : S_STATUS;
                    end else if (tail_count == 3'd4 && word_bytes == 2'd3) begin
                        if (!word_room)
                            too_long <= 1'b1;
                        else
                            words_written <= words_written + 1'b1;
                    end

                // Partial last word, zero padded
                S_FLUSH: begin
                    if (!word_room)
                        too_long <= 1'b1;
                    else
                        words_written <= words_written + 1'b1;
                    state <= S_STATUS;
                end

                S_STATUS:
                    state <= rx_dv ? S_DISCARD : S_IDLE;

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
