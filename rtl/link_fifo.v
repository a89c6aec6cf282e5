// -----------------------------------------------------------------------------
// link_fifo.v  Symbol FIFO with commit and rollback into proc
// -----------------------------------------------------------------------------

`default_nettype none

module link_fifo #(
    parameter DATA_WIDTH        = 48,
    parameter ADDR_WIDTH        = 12,
    parameter RECORD_WIDTH      = 85,
    parameter RECORD_ADDR_WIDTH = 4,
    // Reset inputs straight from synchronizer registers only (fifo_reset.v)
    parameter LOCAL_WR_RESET    = 0,
    parameter LOCAL_RD_RESET    = 0
) (
    input  wire                         wr_clk,
    input  wire                         wr_rst,
    input  wire                         wr_data_valid,
    input  wire [DATA_WIDTH-1:0]        wr_data,
    output wire                         wr_overflow,
    input  wire                         wr_record_valid,
    input  wire                         wr_commit,
    input  wire [RECORD_WIDTH-1:0]      wr_record,
    output wire [RECORD_ADDR_WIDTH:0]   wr_record_free,
    output wire                         wr_in_reset,
    output reg                          wr_symbol_kept,
    output reg                          wr_symbol_lost,

    input  wire                         rd_clk,
    input  wire                         rd_rst,
    output wire                         rd_data_valid,
    input  wire                         rd_data_ready,
    output wire [DATA_WIDTH-1:0]        rd_data,
    output wire [ADDR_WIDTH:0]          rd_level,
    output wire                         rd_record_valid,
    input  wire                         rd_record_ready,
    output wire [RECORD_WIDTH-1:0]      rd_record,
    output wire                         rd_record_overflow,
    output wire                         rd_in_reset
);

    localparam DEPTH        = 1 << ADDR_WIDTH;
    localparam RECORD_DEPTH = 1 << RECORD_ADDR_WIDTH;

    // =========================================================================
    // Reset handshake
    // =========================================================================

    wire wr_busy, wr_clear, rd_busy, rd_clear, rd_status_unused;

    fifo_reset #(.LOCAL_WR_RESET(LOCAL_WR_RESET), .LOCAL_RD_RESET(LOCAL_RD_RESET)) reset_handshake (
        .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_busy (wr_busy), .wr_clear (wr_clear),
        .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_busy (rd_busy), .rd_clear (rd_clear),
        .rd_status_busy (rd_status_unused));

    assign wr_in_reset = wr_busy;
    assign rd_in_reset = rd_busy;

    // =========================================================================
    // Write side
    // =========================================================================

    reg  [ADDR_WIDTH:0]        wr_pointer;
    reg  [ADDR_WIDTH:0]        wr_committed;
    reg                        wr_refused;
    reg                        wr_full;
    reg  [RECORD_ADDR_WIDTH:0] wr_record_pointer;
    reg  [RECORD_ADDR_WIDTH:0] wr_record_space;
    reg                        wr_record_full;
    wire [ADDR_WIDTH:0]        wr_read_pointer;
    wire [RECORD_ADDR_WIDTH:0] wr_record_read_pointer;

    // A word is refused once the FIFO is full, and every later word of the
    // same symbol too, so a symbol is never stored with a hole in it.
    wire wr_accept      = wr_data_valid && !wr_busy && !wr_full && !wr_refused;
    wire wr_end         = wr_record_valid && !wr_busy;
    wire wr_record_push = wr_end && !wr_record_full;

    assign wr_overflow    = wr_refused || (wr_data_valid && wr_full);
    assign wr_record_free = wr_busy ? {(RECORD_ADDR_WIDTH+1){1'b0}} : wr_record_space;

    // The writer asks for a commit on its own verdict, and a symbol with a
    // refused word is rolled back here. Judging the refusal on this side
    // keeps the full flag out of the writer's paths.
    wire wr_keep = wr_commit && !wr_overflow;

    // Rollback returns to the end of the last committed symbol
    wire [ADDR_WIDTH:0] wr_next = (wr_end && !wr_keep) ? wr_committed
                                : wr_accept ? wr_pointer + 1'b1 : wr_pointer;

    // The full flag is compared for each outcome from registers alone and
    // chosen late, which keeps the pointer arithmetic out of the push path
    wire [ADDR_WIDTH:0] wr_used      = wr_pointer - wr_read_pointer;
    wire [ADDR_WIDTH:0] wr_kept      = wr_committed - wr_read_pointer;
    wire                wr_full_stay = (wr_used == DEPTH[ADDR_WIDTH:0]);
    wire                wr_full_push = (wr_used == DEPTH[ADDR_WIDTH:0] - 1'b1);
    wire                wr_full_back = (wr_kept == DEPTH[ADDR_WIDTH:0]);

    // The record fill state is formed the same way, so a record push only
    // selects. Behind the push it was two carry chains from the FIFO reset.
    wire [RECORD_ADDR_WIDTH:0] wr_record_used      = wr_record_pointer - wr_record_read_pointer;
    wire [RECORD_ADDR_WIDTH:0] wr_record_room      = RECORD_DEPTH[RECORD_ADDR_WIDTH:0] - wr_record_used;
    wire [RECORD_ADDR_WIDTH:0] wr_record_room_push = wr_record_room - 1'b1;
    wire                       wr_record_full_stay = (wr_record_used == RECORD_DEPTH[RECORD_ADDR_WIDTH:0]);
    wire                       wr_record_full_push = (wr_record_used == RECORD_DEPTH[RECORD_ADDR_WIDTH:0] - 1'b1);

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_pointer        <= {(ADDR_WIDTH+1){1'b0}};
            wr_committed      <= {(ADDR_WIDTH+1){1'b0}};
            wr_refused        <= 1'b0;
            wr_record_pointer <= {(RECORD_ADDR_WIDTH+1){1'b0}};
        end else begin
            wr_pointer        <= wr_next;
            if (wr_record_push)
                wr_record_pointer <= wr_record_pointer + 1'b1;
            if (wr_end && wr_keep)
                wr_committed <= wr_pointer;
            if (wr_end)
                wr_refused <= 1'b0;
            else if (wr_data_valid && !wr_busy && wr_full)
                wr_refused <= 1'b1;
        end

        // Fill state after this cycle's push, so it errs towards full
        if (wr_busy) begin
            wr_full         <= 1'b1;
            wr_record_space <= {(RECORD_ADDR_WIDTH+1){1'b0}};
            wr_record_full  <= 1'b1;
        end else begin
            wr_full         <= (wr_end && !wr_keep) ? wr_full_back
                             : wr_accept ? wr_full_push : wr_full_stay;
            wr_record_space <= wr_record_push ? wr_record_room_push : wr_record_room;
            wr_record_full  <= wr_record_push ? wr_record_full_push : wr_record_full_stay;
        end

        // Outcome of each symbol end for the link counters
        wr_symbol_kept <= wr_end && wr_keep;
        wr_symbol_lost <= wr_end && wr_overflow;
    end

    // =========================================================================
    // Publication of committed symbols
    // =========================================================================

    // A commit moves the data pointer by a whole symbol, which is not one
    // Gray step, so both pointers cross as one word under a toggle
    // handshake. The word is held from the toggle until its acknowledge
    // returns, and the read side takes the data and record pointers in the
    // same cycle, so a record is never seen before its words.
    reg  [ADDR_WIDTH:0]        wr_published;
    reg  [RECORD_ADDR_WIDTH:0] wr_record_published;
    reg                        wr_toggle;
    reg                        wr_dirty;
    wire                       wr_toggle_returned;
    wire                       wr_publish = !wr_busy && wr_dirty && (wr_toggle == wr_toggle_returned);

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_published        <= {(ADDR_WIDTH+1){1'b0}};
            wr_record_published <= {(RECORD_ADDR_WIDTH+1){1'b0}};
            wr_toggle           <= 1'b0;
            wr_dirty            <= 1'b0;
        end else begin
            wr_dirty <= wr_end | (wr_dirty & !wr_publish);
            if (wr_publish) begin
                wr_published        <= wr_committed;
                wr_record_published <= wr_record_pointer;
                wr_toggle           <= ~wr_toggle;
            end
        end
    end

    wire rd_toggle;
    reg  rd_toggle_seen;
    reg  [ADDR_WIDTH:0]        rd_limit;
    reg  [RECORD_ADDR_WIDTH:0] rd_record_limit_new;
    reg  [RECORD_ADDR_WIDTH:0] rd_record_limit;

    sync_bits #(.WIDTH(1)) toggle_to_rd (
        .clk (rd_clk), .rst (rd_busy), .d (wr_toggle), .q (rd_toggle));

    sync_bits #(.WIDTH(1)) toggle_to_wr (
        .clk (wr_clk), .rst (wr_busy), .d (rd_toggle_seen), .q (wr_toggle_returned));

    // The record limit is taken two cycles later than the data limit, which
    // matches the two extra stages of the data read path.
    reg  [RECORD_ADDR_WIDTH:0] rd_record_limit_late;

    always @(posedge rd_clk) begin
        if (rd_busy) begin
            rd_toggle_seen       <= 1'b0;
            rd_limit             <= {(ADDR_WIDTH+1){1'b0}};
            rd_record_limit_new  <= {(RECORD_ADDR_WIDTH+1){1'b0}};
            rd_record_limit_late <= {(RECORD_ADDR_WIDTH+1){1'b0}};
            rd_record_limit      <= {(RECORD_ADDR_WIDTH+1){1'b0}};
        end else begin
            rd_toggle_seen       <= rd_toggle;
            rd_record_limit_late <= rd_record_limit_new;
            rd_record_limit      <= rd_record_limit_late;
            if (rd_toggle != rd_toggle_seen) begin
                rd_limit            <= wr_published;
                rd_record_limit_new <= wr_record_published;
            end
        end
    end

    // =========================================================================
    // Read side, data
    // =========================================================================

    reg  [ADDR_WIDTH:0] rd_pointer;
    reg  [ADDR_WIDTH:0] rd_pointer_gray;
    reg  [ADDR_WIDTH:0] rd_popped;
    reg  [ADDR_WIDTH:0] rd_level_q;
    reg                 rd_fetched_valid;
    reg                 rd_output_valid;
    reg  [DATA_WIDTH-1:0] rd_fetched;
    reg  [DATA_WIDTH-1:0] rd_output;

    // The reader's pop acts only on a two-word buffer at the port, which
    // takes a word from the output register on a registered ready. Popping
    // the RAM stages directly made a path from the reader back to the block
    // RAM within one proc cycle.
    reg  [1:0]            rd_buffered;
    reg                   rd_buffer_ready;
    reg  [DATA_WIDTH-1:0] rd_head, rd_tail;

    wire rd_pop     = (rd_buffered != 2'd0) && rd_data_ready && !rd_busy;
    wire rd_move    = rd_output_valid && rd_buffer_ready && !rd_busy;
    wire rd_advance = rd_fetched_valid && (!rd_output_valid || rd_move);
    wire rd_fetch   = !rd_busy && (rd_limit != rd_pointer) && (!rd_fetched_valid || rd_advance);

    wire [1:0] rd_buffered_next = rd_buffered + {1'b0, rd_move} - {1'b0, rd_pop};

    assign rd_data_valid = (rd_buffered != 2'd0) && !rd_busy;
    assign rd_data       = rd_head;
    assign rd_level      = rd_busy ? {(ADDR_WIDTH+1){1'b0}} : rd_level_q;

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_pointer      <= {(ADDR_WIDTH+1){1'b0}};
            rd_pointer_gray <= {(ADDR_WIDTH+1){1'b0}};
            rd_popped       <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            if (rd_fetch) begin
                rd_pointer      <= rd_pointer + 1'b1;
                rd_pointer_gray <= (rd_pointer + 1'b1) ^ ((rd_pointer + 1'b1) >> 1);
            end
            if (rd_pop)
                rd_popped <= rd_popped + 1'b1;
        end

        if (rd_busy) begin
            rd_fetched_valid <= 1'b0;
            rd_output_valid  <= 1'b0;
            rd_buffered      <= 2'd0;
            rd_buffer_ready  <= 1'b0;
        end else begin
            rd_fetched_valid <= rd_fetch | (rd_fetched_valid & !rd_advance);
            rd_output_valid  <= rd_advance | (rd_output_valid & !rd_move);
            rd_buffered      <= rd_buffered_next;
            rd_buffer_ready  <= (rd_buffered_next < 2'd2);
        end

        // Level after this cycle's pop against the limit of this cycle, so it
        // can lag a new commit but never exceeds the words present
        rd_level_q <= rd_limit - rd_popped - {{ADDR_WIDTH{1'b0}}, rd_pop};

        if (rd_advance)
            rd_output <= rd_fetched;

        // Port buffer
        if (rd_move && (rd_buffered_next == 2'd1 || (rd_buffered == 2'd0)))
            rd_head <= rd_output;
        else if (rd_pop && rd_buffered == 2'd2)
            rd_head <= rd_tail;
        if (rd_move)
            rd_tail <= rd_output;
    end

    // =========================================================================
    // Read side, records
    // =========================================================================

    reg  [RECORD_ADDR_WIDTH:0] rd_record_pointer;
    reg  [RECORD_ADDR_WIDTH:0] rd_record_pointer_gray;
    reg                        rd_record_output_valid;
    reg  [RECORD_WIDTH:0]      rd_record_output;

    wire rd_record_fetch = !rd_busy && (rd_record_limit != rd_record_pointer)
                           && (!rd_record_output_valid || rd_record_ready);

    assign rd_record_valid = rd_record_output_valid && !rd_busy;
    assign rd_record          = rd_record_output[RECORD_WIDTH-1:0];
    assign rd_record_overflow = rd_record_output[RECORD_WIDTH];

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_record_pointer      <= {(RECORD_ADDR_WIDTH+1){1'b0}};
            rd_record_pointer_gray <= {(RECORD_ADDR_WIDTH+1){1'b0}};
        end else if (rd_record_fetch) begin
            rd_record_pointer      <= rd_record_pointer + 1'b1;
            rd_record_pointer_gray <= (rd_record_pointer + 1'b1) ^ ((rd_record_pointer + 1'b1) >> 1);
        end

        if (rd_busy)
            rd_record_output_valid <= 1'b0;
        else if (rd_record_fetch)
            rd_record_output_valid <= 1'b1;
        else if (rd_record_ready)
            rd_record_output_valid <= 1'b0;
    end

    // =========================================================================
    // Read pointers back to the write side
    // =========================================================================

    wire [ADDR_WIDTH:0]        wr_read_gray_unused;
    wire [RECORD_ADDR_WIDTH:0] wr_record_read_gray_unused;

    gray_sync #(.WIDTH(ADDR_WIDTH + 1)) read_pointer_to_wr (
        .dst_clk    (wr_clk),
        .dst_rst    (wr_busy),
        .src_gray   (rd_pointer_gray),
        .dst_gray   (wr_read_gray_unused),
        .dst_binary (wr_read_pointer)
    );

    gray_sync #(.WIDTH(RECORD_ADDR_WIDTH + 1)) record_read_pointer_to_wr (
        .dst_clk    (wr_clk),
        .dst_rst    (wr_busy),
        .src_gray   (rd_record_pointer_gray),
        .dst_gray   (wr_record_read_gray_unused),
        .dst_binary (wr_record_read_pointer)
    );

    // =========================================================================
    // Storage
    // =========================================================================

    // The block RAM output register is not inferred, so the second read
    // stage is a fabric register next to the RAM.
    (* ram_style = "block" *) reg [DATA_WIDTH-1:0] data_memory   [0:DEPTH-1];
    (* ram_style = "block" *) reg [RECORD_WIDTH:0] record_memory [0:RECORD_DEPTH-1];

    always @(posedge wr_clk)
        if (wr_accept)
            data_memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;

    always @(posedge rd_clk)
        if (rd_fetch)
            rd_fetched <= data_memory[rd_pointer[ADDR_WIDTH-1:0]];

    always @(posedge wr_clk)
        if (wr_record_push)
            record_memory[wr_record_pointer[RECORD_ADDR_WIDTH-1:0]] <= {wr_overflow, wr_record};

    always @(posedge rd_clk)
        if (rd_record_fetch)
            rd_record_output <= record_memory[rd_record_pointer[RECORD_ADDR_WIDTH-1:0]];

endmodule

`default_nettype wire
