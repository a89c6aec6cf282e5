// -----------------------------------------------------------------------------
// link_deframer.v  Symbol framing, header and CRC checks, FIFO writes
// -----------------------------------------------------------------------------

`default_nettype none

module link_deframer (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire [51:0] aligned,
    input  wire [31:0] tick,

    output reg         data_push,
    output reg  [47:0] data_word,
    output reg         record_push,
    output reg         record_commit,
    output reg  [84:0] record,
    input  wire [6:0]  record_free,
    output reg         event_push,
    output reg  [54:0] event_data,
    input  wire [6:0]  event_free,
    input  wire        fifo_in_reset,

    output reg         crc_error,
    output reg         header_error,
    output reg         ra_symbol,
    output reg         overflow_drop,
    output reg         aborted_symbol,
    output reg         frame_locked,
    output reg         link_up,
    output reg         relock
);

    localparam [1:0] CLASS_DATA   = 2'b00,
                     CLASS_HEADER = 2'b11;

    localparam [1:0] KIND_HEADER0 = 2'd0,
                     KIND_HEADER1 = 2'd1,
                     KIND_BODY    = 2'd2;

    localparam [7:0] TYPE_PILOT  = 8'hA5,
                     TYPE_ACCESS = 8'h5A;

    localparam [1:0] S_HUNT    = 2'd0,
                     S_HEADER1 = 2'd1,
                     S_BODY    = 2'd2,
                     S_SKIP    = 2'd3;

    localparam [2:0] LOSS_LIMIT = 3'd4;

    // =========================================================================
    // Element split
    // =========================================================================

    reg [23:0] element0, element1;
    reg [1:0]  class0, class1;
    integer    p;

    always @(*) begin
        for (p = 0; p < 12; p = p + 1) begin
            element0[12+p] = aligned[4*p+3];
            element0[p]    = aligned[4*p+2];
            element1[12+p] = aligned[4*p+1];
            element1[p]    = aligned[4*p];
        end
        class0 = enable ? aligned[51:50] : 2'b01;
        class1 = enable ? aligned[49:48] : 2'b01;
    end

    // =========================================================================
    // Element stage: header runs, idle removal, pairing into words
    // =========================================================================

    reg        previous_header, hunting, pending_valid;
    reg [2:0]  header_run;
    reg [1:0]  word_count;
    reg [23:0] pending;

    reg        next_previous_header, next_hunting, next_pending_valid;
    reg [2:0]  next_header_run;
    reg [1:0]  next_word_count;
    reg [23:0] next_pending;
    reg        emit_valid, emit_error, emit_start, emit_position;
    reg [47:0] emit_word;
    reg [1:0]  emit_kind;

    reg        element_header, element_data;
    reg [23:0] element;
    integer    slot;

    always @(*) begin
        next_previous_header = previous_header;
        next_hunting         = hunting;
        next_pending_valid   = pending_valid;
        next_header_run      = header_run;
        next_word_count      = word_count;
        next_pending         = pending;
        emit_valid           = 1'b0;
        emit_error           = 1'b0;
        emit_start           = 1'b0;
        emit_position        = 1'b0;
        emit_word            = 48'd0;
        emit_kind            = KIND_BODY;

        for (slot = 0; slot < 2; slot = slot + 1) begin
            element        = (slot == 0) ? element0 : element1;
            element_header = (slot == 0) ? (class0 == CLASS_HEADER) : (class1 == CLASS_HEADER);
            element_data   = (slot == 0) ? (class0 == CLASS_DATA)   : (class1 == CLASS_DATA);

            if (element_header && !next_previous_header) begin
                // First header element starts a symbol
                emit_start         = 1'b1;
                emit_position      = (slot == 1);
                next_hunting       = 1'b0;
                next_header_run    = 3'd1;
                next_word_count    = 2'd0;
                next_pending       = element;
                next_pending_valid = 1'b1;
            end else if (element_header) begin
                if (next_header_run == 3'd4 && !next_hunting) begin
                    emit_error   = 1'b1;
                    next_hunting = 1'b1;
                end
                if (next_header_run != 3'd5)
                    next_header_run = next_header_run + 1'b1;
            end else if (next_previous_header && next_header_run != 3'd4 && !next_hunting) begin
                // Idle or payload before the header is complete
                emit_error   = 1'b1;
                next_hunting = 1'b1;
            end

            if ((element_header || element_data) && !next_hunting &&
                !(element_header && !next_previous_header)) begin
                if (next_pending_valid) begin
                    emit_valid         = 1'b1;
                    emit_word          = {next_pending, element};
                    emit_kind          = next_word_count;
                    next_pending_valid = 1'b0;
                    if (next_word_count != KIND_BODY)
                        next_word_count = next_word_count + 1'b1;
                end else begin
                    next_pending       = element;
                    next_pending_valid = 1'b1;
                end
            end

            next_previous_header = element_header;
        end
    end

    reg        word_valid, word_error;
    reg [1:0]  word_kind;
    reg [47:0] word;
    reg [32:0] start_stamp;

    always @(posedge clk) begin
        if (rst || !enable) begin
            previous_header <= 1'b0;
            hunting         <= 1'b1;
            pending_valid   <= 1'b0;
            header_run      <= 3'd0;
            word_count      <= KIND_BODY;
            word_valid      <= 1'b0;
            word_error      <= 1'b0;
        end else begin
            previous_header <= next_previous_header;
            hunting         <= next_hunting;
            pending_valid   <= next_pending_valid;
            header_run      <= next_header_run;
            word_count      <= next_word_count;
            word_valid      <= emit_valid;
            word_error      <= emit_error;
        end

        pending   <= next_pending;
        word      <= emit_word;
        word_kind <= emit_kind;

        // Capture stamp in 5 ns units
        if (emit_start)
            start_stamp <= {tick, emit_position};
    end

    // =========================================================================
    // Word stage: header checks, CRC, FIFO writes
    // =========================================================================

    reg  [1:0]  state;
    reg  [47:5] header_word;
    reg  [15:0] symbol_offset;
    reg  [32:0] symbol_stamp;
    reg  [11:0] words_done;
    reg  [31:0] crc;
    reg  [2:0]  header_loss, crc_loss;

    // Header word 0 fields
    wire [7:0]  symbol_type  = header_word[47:40];
    wire [15:0] symbol_slot  = header_word[39:24];
    wire [5:0]  symbol_index = header_word[23:18];
    wire [1:0]  symbol_comb  = header_word[17:16];
    wire [10:0] symbol_n     = header_word[15:5];
    wire        is_access    = (symbol_type == TYPE_ACCESS);
    wire        header_good  = (symbol_type == TYPE_PILOT || is_access) && symbol_comb != 2'd3
                            && symbol_n != 11'd0 && symbol_n <= 11'd1024;

    wire [31:0] crc_next;
    wire [11:0] words_total = {symbol_n, 1'b0};
    reg         body_complete;

    link_crc32 crc_update (
        .crc_in  ((word_kind == KIND_HEADER0) ? 32'hFFFFFFFF : crc),
        .word    (word),
        .crc_out (crc_next)
    );

    // The free counts arrive through a register stage and room is judged a
    // cycle ahead of header word 1, so the counts can miss the pushes of the
    // last three cycles. Those hold at most two records (the symbol before,
    // and the one before that when it was cut short at once) and one event,
    // so two entries of each FIFO are kept in hand.
    reg         room;

    always @(posedge clk)
        room <= (record_free > 7'd2) && (event_free > 7'd2) && !fifo_in_reset;

    wire        crc_match   = (~crc == word[47:16]);
    wire        writing     = (state == S_HEADER1 && !is_access) || state == S_BODY;
    wire [83:0] fields      = {symbol_slot, symbol_index, symbol_n, symbol_comb,
                               symbol_offset, symbol_stamp};

    // Registered because it feeds a synchronizer in proc
    always @(posedge clk)
        link_up <= !rst && frame_locked && (crc_loss != LOSS_LIMIT);

    // Lost header, and loss of lock after LOSS_LIMIT in a row
    task lose_header;
        begin
            state        <= S_HUNT;
            header_error <= 1'b1;
            if (header_loss != LOSS_LIMIT) begin
                header_loss <= header_loss + 1'b1;
                if (header_loss == LOSS_LIMIT - 1) begin
                    frame_locked <= 1'b0;
                    relock       <= 1'b1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        data_push      <= 1'b0;
        record_push    <= 1'b0;
        record_commit  <= 1'b0;
        event_push     <= 1'b0;
        crc_error      <= 1'b0;
        header_error   <= 1'b0;
        ra_symbol      <= 1'b0;
        overflow_drop  <= 1'b0;
        aborted_symbol <= 1'b0;
        relock         <= 1'b0;

        // An accepted symbol that ends early gives up its words and still
        // pushes its record, with crc_ok low
        if (!rst && !(fifo_in_reset && writing) && state == S_BODY
            && (!enable || word_error || (word_valid && word_kind == KIND_HEADER0))) begin
            record_push    <= 1'b1;
            record         <= {1'b0, fields};
            aborted_symbol <= 1'b1;
        end

        if (rst) begin
            state        <= S_HUNT;
            frame_locked <= 1'b0;
            header_loss  <= 3'd0;
            crc_loss     <= 3'd0;
        end else if (fifo_in_reset && writing) begin
            // The FIFOs are cleared as one unit, so nothing of this symbol survives
            state          <= S_HUNT;
            aborted_symbol <= 1'b1;
        end else if (!enable) begin
            state        <= S_HUNT;
            frame_locked <= 1'b0;
            header_loss  <= 3'd0;
            crc_loss     <= 3'd0;
        end else if (word_error) begin
            lose_header;
        end else if (word_valid) begin
            case (word_kind)
                // A header inside a payload cuts that symbol short and
                // starts the next one
                KIND_HEADER0: begin
                    crc           <= crc_next;
                    header_word   <= word[47:5];
                    symbol_stamp  <= start_stamp;
                    words_done    <= 12'd0;
                    body_complete <= 1'b0;
                    state         <= S_HEADER1;
                end

                // Header word 0 is judged only once the header is complete, so
                // a header broken by idle counts once per fragment
                KIND_HEADER1:
                    if (state == S_HEADER1) begin
                        crc           <= crc_next;
                        symbol_offset <= word[47:32];
                        if (!header_good) begin
                            lose_header;
                        end else begin
                            frame_locked <= 1'b1;
                            header_loss  <= 3'd0;
                            if (is_access) begin
                                ra_symbol <= 1'b1;
                                state     <= S_SKIP;
                            end else if (room) begin
                                event_push <= 1'b1;
                                event_data <= {symbol_slot, symbol_index, symbol_stamp};
                                state      <= S_BODY;
                            end else begin
                                overflow_drop <= 1'b1;
                                state         <= S_SKIP;
                            end
                        end
                    end

                default:
                    if (state == S_BODY || state == S_SKIP) begin
                        if (!body_complete) begin
                            crc           <= crc_next;
                            words_done    <= words_done + 1'b1;
                            body_complete <= (words_done + 1'b1 == words_total);
                            if (state == S_BODY) begin
                                data_push <= 1'b1;
                                data_word <= word;
                            end
                        end else begin
                            // Trailer
                            state <= S_HUNT;
                            // The FIFO rolls the symbol back instead if it
                            // refused one of its words
                            if (state == S_BODY) begin
                                record_push   <= 1'b1;
                                record_commit <= crc_match;
                                record        <= {crc_match, fields};
                            end
                            if (state == S_BODY || is_access) begin
                                crc_error <= !crc_match;
                                if (crc_match)
                                    crc_loss <= 3'd0;
                                else if (crc_loss != LOSS_LIMIT) begin
                                    crc_loss <= crc_loss + 1'b1;
                                    if (crc_loss == LOSS_LIMIT - 1) begin
                                        frame_locked <= 1'b0;
                                        relock       <= 1'b1;
                                    end
                                end
                            end
                        end
                    end
            endcase
        end
    end

endmodule

`default_nettype wire
