// -----------------------------------------------------------------------------
// report_framer.v  Report batches from the report FIFO
// -----------------------------------------------------------------------------

`default_nettype none

module report_framer #(
    parameter BATCH_MAX    = 45,
    parameter CYCLES_PER_US = 125
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         fifo_valid,
    input  wire [255:0] fifo_data,
    input  wire [9:0]   fifo_level,
    input  wire         fifo_in_reset,
    output wire         fifo_pop,

    input  wire [15:0]  flush_us,
    input  wire [15:0]  dropped,

    output wire         batch_ready,
    input  wire         batch_chosen,
    input  wire         byte_take,
    output wire [7:0]   byte_data,
    output wire         byte_last,
    output wire         byte_abort
);

    // The framer takes the eth_tx reset through a two-stage copy of its own,
    // beside it, because the domain reset register serves the whole transmit
    // side and its reset terms run through the framer's enables in the same
    // cycle. The copy takes the domain reset one cycle late and releases two
    // cycles after it; the framer starts no batch in those cycles.
    wire rst_local;

    reset_sync #(.STAGES(2), .LOCAL(1)) reset_copy (
        .clk (clk), .rst_request (rst), .rst (rst_local));

    localparam [9:0] BATCH_LIMIT = BATCH_MAX;

    // =========================================================================
    // Flush timer
    // =========================================================================

    reg  [6:0]  prescale;
    reg  [16:0] elapsed;
    reg         active;
    reg  [5:0]  level_q;
    reg         level_any_q;
    reg         level_full_q;

    // Clears of the timer and stream registers are data terms, so every flop
    // takes only the local reset at its LSR. A clear mapped to LSR can share
    // a slice only with flops of the same clear, and byte_index was placed
    // 36 to 39 columns from its logic.
    wire timer_run     = !active && level_any_q;
    wire prescale_wrap = prescale == CYCLES_PER_US - 1;

    always @(posedge clk) begin
        if (rst_local) begin
            prescale <= 7'd0;
            elapsed  <= 17'd0;
        end else begin
            prescale <= (prescale + 1'b1) & {7{timer_run && !prescale_wrap}};
            elapsed  <= (elapsed + (prescale_wrap && !elapsed[16])) & {17{timer_run}};
        end
    end

    // The level is registered twice before use, so a batch can start two
    // cycles late and count up to two reports short, never too many
    reg       ready_q;
    reg [5:0] count_q;

    // The two level tests are registered with the level itself, from the
    // same inputs, so that the decision below starts at local flops: the
    // level register sits where the placer finds it between the report
    // RAMs and the framer (timing at grade 7)
    always @(posedge clk) begin
        level_q      <= fifo_level[5:0] & {6{!fifo_in_reset}};
        level_any_q  <= !fifo_in_reset && fifo_level != 10'd0;
        level_full_q <= !fifo_in_reset && fifo_level >= BATCH_LIMIT;
        ready_q      <= !rst_local && !active && !fifo_in_reset && level_any_q &&
                        (level_full_q || elapsed >= {1'b0, flush_us});
        count_q      <= (level_q & {6{!level_full_q}}) | (BATCH_LIMIT[5:0] & {6{level_full_q}});
    end

    assign batch_ready = ready_q && !active;

    // =========================================================================
    // Batch stream
    // =========================================================================

    // The arbiter's choice is registered here, in the cycle in which the
    // arbiter takes its frame, so the start loads see a local flop. In the
    // full design the arbiter is placed far from the report RAMs.
    reg batch_start;

    always @(posedge clk)
        batch_start <= batch_chosen && !rst_local;

    reg  [15:0]  sequence_number;
    reg  [63:0]  header_shift;
    reg  [255:0] report_shift;
    reg          in_header;
    reg  [4:0]   byte_index;
    reg  [5:0]   remaining;

    // One report is fetched ahead into a register, so the FIFO read enable
    // depends on registered state only and never on the byte being taken
    reg  [255:0] next_report;
    reg          next_full;
    reg  [5:0]   to_fetch;
    reg          fetch_more;

    // fetch_more is active with reports left to fetch, kept as one register
    // because the pop drives the clock enables of eight block RAMs
    assign fifo_pop = fetch_more && !next_full && fifo_valid;

    // The last byte of the header, of a report and of the batch, and an
    // abort, are decided one byte ahead (timing)
    reg  last_q;
    reg  aborting;
    reg  header_end;
    reg  report_end;

    wire batch_end  = last_q;
    wire load_next  = header_end || (report_end && !batch_end);

    assign byte_data  = aborting ? 8'h00 : in_header ? header_shift[63:56] : report_shift[255:248];
    assign byte_last  = aborting || batch_end;
    assign byte_abort = aborting;

    wire batch_done  = byte_take && (aborting || batch_end);
    wire stream_step = !rst_local && (active ? byte_take : batch_start);
    wire shift_step  = !rst_local && active && byte_take;

    wire [63:0] header_value = {8'h82, 8'h00, sequence_number, 10'd0, count_q, dropped};

    // Abort and last byte
    always @(posedge clk) begin
        // A FIFO reset mid-batch ends the frame early with a bad FCS
        aborting <= active && (aborting || fifo_in_reset || (byte_take && load_next && !next_full));
        last_q   <= active && (byte_take ? !in_header && remaining == 6'd1 && byte_index == 5'd30 : last_q);
    end

    // Batch control
    always @(posedge clk) begin
        if (rst_local) begin
            active          <= 1'b0;
            next_full       <= 1'b0;
            to_fetch        <= 6'd0;
            fetch_more      <= 1'b0;
            sequence_number <= 16'd0;
        end else begin
            active    <= active ? !batch_done : batch_start;
            next_full <= active && !(byte_take && load_next) && (fifo_pop || next_full);

            if (!active) begin
                if (batch_start) begin
                    to_fetch        <= count_q;
                    fetch_more      <= count_q != 6'd0;
                    sequence_number <= sequence_number + 1'b1;
                end
            end else begin
                if (fifo_pop)
                    to_fetch <= to_fetch - 1'b1;
                fetch_more <= !batch_done && (fifo_pop ? to_fetch != 6'd1 : fetch_more);
            end
        end
    end

    // Byte position
    always @(posedge clk) begin
        if (stream_step) begin
            in_header    <= !active || (in_header && !load_next);
            byte_index   <= (byte_index + 1'b1) & {5{active && !load_next}};
            header_end   <= active && in_header && byte_index == 5'd6 && !load_next;
            report_end   <= active && !in_header && byte_index == 5'd30 && !load_next;
            header_shift <= (header_value & {64{!active}}) | ({header_shift[55:0], 8'h00} & {64{active}});
        end

        if (!rst_local && !active && batch_start)
            remaining <= count_q;
        else if (shift_step && report_end)
            remaining <= remaining - 1'b1;
    end

    // Report bytes
    always @(posedge clk) begin
        if (!rst_local && active && fifo_pop)
            next_report <= fifo_data;

        if (shift_step) begin
            report_shift[255:8] <= load_next ? next_report[255:8] : report_shift[247:0];
            report_shift[7:0]   <= next_report[7:0] & {8{load_next}};
        end
    end

endmodule

`default_nettype wire
