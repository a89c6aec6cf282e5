// -----------------------------------------------------------------------------
// symbol_align_link.v  Per-link state, FIFO heads and word reader
// -----------------------------------------------------------------------------

`default_nettype none

module symbol_align_link #(
    parameter STAMP_LATENCY = 3,
    parameter SKEW_LIMIT    = 400,
    parameter RECORD_LIMIT  = 3000,
    parameter DROP_SETTLE   = 32
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        record_valid,
    output reg         record_ready,
    input  wire [15:0] record_slot,
    input  wire [5:0]  record_index,
    input  wire [10:0] record_n,
    input  wire        record_crc_ok,
    input  wire        event_valid,
    output reg         event_ready,
    input  wire [15:0] event_slot,
    input  wire [5:0]  event_index,
    input  wire [32:0] event_stamp,
    input  wire        data_valid,
    output wire        data_ready,
    input  wire [47:0] data_word,
    input  wire        fifo_in_reset,
    input  wire        alive,

    input  wire [31:0] tick,
    input  wire        expected_valid,
    input  wire        resolving,
    input  wire [21:0] expected_key,
    input  wire [31:0] deadline,

    output reg  [1:0]  state,
    output wire        quiet,
    output wire        ready,
    output wire        waiting,
    output wire        pending,
    output wire [31:0] event_tick,
    output wire [31:0] event_limit,
    output wire        event_current,
    output wire        event_known,
    output wire        steady,

    input  wire        other_running,
    input  wire        other_known,
    input  wire        other_steady,
    input  wire [31:0] other_limit,

    input  wire        take,
    input  wire        take_forward,

    output reg         popped_valid,
    output reg  [21:0] popped_key,
    output reg  [31:0] popped_tick,

    input  wire        frame_start,
    input  wire        frame_read,
    input  wire [9:0]  frame_pos,
    input  wire        frame_done,
    output wire        timed_ready,
    output reg  [23:0] sample_first,
    output reg  [23:0] sample_second,
    output reg         lost,

    output reg         count_late,
    output reg         count_admit,
    output reg         count_drop,
    output reg         count_underrun
);

    localparam [1:0] DOWN  = 2'd0;
    localparam [1:0] ADMIT = 2'd1;
    localparam [1:0] RUN   = 2'd2;

    // =========================================================================
    // Heads against the expected symbol
    // =========================================================================

    wire [21:0] event_key   = {event_slot, event_index};
    wire [21:0] record_key  = {record_slot, record_index};

    // The element position bit is finer than a tick, and taking off
    // STAMP_LATENCY in ticks is exact because it is a whole number of them.
    // Each stamp limit is folded into a register on the other side of its
    // compare, so every compare is a single carry chain from the head.
    wire [31:0] stamp_tick = event_stamp[32:1];

    /* verilator lint_off UNUSEDSIGNAL */
    wire        stamp_position_unused = event_stamp[0];
    /* verilator lint_on UNUSEDSIGNAL */

    // The deadline limit lags the deadline by a cycle. It is read only while
    // resolving, which starts two cycles after a new deadline.
    reg  [31:0] deadline_limit;

    always @(posedge clk)
        deadline_limit <= deadline + STAMP_LATENCY + 1;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] late_diff = stamp_tick - deadline_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    // Head compares are registered. A head they describe is one cycle old,
    // so every pop is followed by a second cycle in which the link does
    // nothing, and the walker waits two cycles after each new deadline. Every
    // compare is taken straight from the head, because one taken a stage
    // later would judge a new header by the stale stamp of an empty FIFO.
    reg  event_seen, record_seen;
    reg  event_before, event_equal, event_after;
    reg  record_before, record_equal, record_after;
    reg  event_late, trailer_lost;
    reg  [31:0] event_tick_q, event_limit_q;

    wire [21:0] event_diff  = event_key - expected_key;
    wire [21:0] record_diff = record_key - expected_key;

    always @(posedge clk) begin
        event_seen    <= event_valid && !fifo_in_reset;
        record_seen   <= record_valid && !fifo_in_reset;
        event_before  <= event_diff[21];
        event_equal   <= (event_diff == 22'd0);
        event_after   <= !event_diff[21] && event_diff != 22'd0;
        record_before <= record_diff[21];
        record_equal  <= (record_diff == 22'd0);
        record_after  <= !record_diff[21] && record_diff != 22'd0;
        event_tick_q  <= stamp_tick - STAMP_LATENCY;
        event_limit_q <= stamp_tick + SKEW_LIMIT;
        event_late    <= !late_diff[31];
        trailer_lost  <= $signed(tick - stamp_tick - (RECORD_LIMIT - STAMP_LATENCY)) >= $signed(32'd0);
    end

    assign event_tick    = event_tick_q;
    assign event_limit   = event_limit_q;
    assign event_current = event_seen && !event_before;
    assign event_known   = state == RUN && event_seen && event_equal;

    // Join test against the running link's header for the same symbol. Both
    // inputs are registered here, so the other link's head must be steady
    // (other_steady) before the result is used. The other link's limit is
    // its stamp plus SKEW_LIMIT, and the sum below is this stamp less that
    // limit less one.
    reg  other_known_q, beyond_skew;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] skew_diff = stamp_tick + ~other_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        other_known_q <= other_known;
        beyond_skew   <= !skew_diff[31];
    end

    wire join_ok = !other_running || (other_steady && !(other_known_q && beyond_skew));

    reg  skip;
    reg  fresh;
    reg  [5:0] drop_wait;
    wire job_full;

    // =========================================================================
    // Housekeeping, one action per head
    // =========================================================================

    // A pop is registered, so the head it removes is still visible in the
    // cycle of the pop and must not be acted on again.
    reg  popped_last;
    wire popping = record_ready || event_ready || popped_last;

    always @(posedge clk) begin
        if (rst)
            popped_last <= 1'b0;
        else
            popped_last <= record_ready || event_ready;
    end

    // A head is steady once no pop has been made for POP_SETTLE cycles. An
    // entry that waited in the link FIFO for the credit of the last pop
    // reaches the head compares seven cycles after that pop, so an empty
    // head before then does not yet mean an empty FIFO.
    localparam [2:0] POP_SETTLE = 3'd6;

    reg  [2:0] since_pop;
    reg        pops_settled;

    always @(posedge clk) begin
        if (rst || record_ready || event_ready) begin
            since_pop    <= 3'd0;
            pops_settled <= 1'b0;
        end else begin
            if (since_pop != POP_SETTLE)
                since_pop <= since_pop + 3'd1;
            pops_settled <= (since_pop >= POP_SETTLE - 3'd1);
        end
    end

    assign steady = !fifo_in_reset && !record_ready && !event_ready && pops_settled;

    // A down link that has seen a FIFO reset holds only words of its next
    // session. It is not drained but loses stale entries only, like a link
    // in admission, to avoid losing the first header after relock. A link
    // that drops without a FIFO reset is drained until DROP_SETTLE cycles
    // have passed and its event FIFO is empty, and is then treated as clean.
    // Every entry written before the drop has crossed by then, and a
    // retrain lasts far longer than the drain.
    wire judged        = state != DOWN || fresh;
    wire drain_event   = !judged && event_seen;
    wire drain_record  = !judged && record_seen && !job_full;
    wire stale_event   = judged && event_seen
                         && (!expected_valid || event_before || (resolving && event_equal && event_late));
    wire stale_record  = judged && record_seen && !job_full
                         && (!expected_valid || record_before || (resolving && record_equal && skip));
    wire admit_now     = state == ADMIT && resolving && event_seen && event_equal
                         && !event_late && join_ok;
    wire give_up       = state == RUN && resolving && !skip && event_seen && event_equal
                         && !(record_seen && record_equal) && trailer_lost;
    wire settled       = state == DOWN && !fresh && drop_wait == 6'd0 && steady && !event_seen;
    wire state_change  = (state == DOWN && fresh && alive) || (state != DOWN && !alive) || settled;

    wire drop_event  = drain_event || stale_event || give_up;
    wire drop_record = drain_record || stale_record;

    // A take pushes a reader job two cycles after the decision, so no
    // decision is made while the job queue is full. Rolled-back symbols are
    // taken while a release holds the head job and can fill it.
    assign quiet = !fifo_in_reset && !popping && !state_change
                   && !drop_event && !drop_record && !admit_now && !job_full;

    // =========================================================================
    // Status for the expected symbol
    // =========================================================================

    wire is_run = (state == RUN);

    assign ready   = is_run && !skip && record_seen && record_equal;
    assign waiting = is_run && !skip && !ready && event_seen && event_equal;
    assign pending = is_run && !skip && !ready && !waiting
                     && !(event_seen && event_after) && !(record_seen && record_after);

    // =========================================================================
    // State and pops
    // =========================================================================

    reg push_timed;

    always @(posedge clk) begin
        if (rst) begin
            state        <= DOWN;
            fresh        <= 1'b0;
            drop_wait    <= DROP_SETTLE[5:0];
            skip         <= 1'b0;
            record_ready <= 1'b0;
            event_ready  <= 1'b0;
            push_timed   <= 1'b0;
            popped_valid <= 1'b0;
            popped_key   <= 22'd0;
            popped_tick  <= 32'd0;
            count_late   <= 1'b0;
            count_admit  <= 1'b0;
            count_drop   <= 1'b0;
        end else begin
            record_ready <= 1'b0;
            event_ready  <= 1'b0;
            push_timed   <= 1'b0;
            popped_valid <= 1'b0;
            count_late   <= 1'b0;
            count_admit  <= 1'b0;
            count_drop   <= 1'b0;

            if (!resolving)
                skip <= 1'b0;

            if (drop_wait != 6'd0)
                drop_wait <= drop_wait - 6'd1;

            // A FIFO reset takes the link down whatever its state, and the
            // fall of link_up from the same link reset can reach proc on
            // either side of it. Entering admission waits for link_up alone.
            if (fifo_in_reset) begin
                skip       <= 1'b0;
                fresh      <= 1'b1;
                state      <= DOWN;
                count_drop <= state != DOWN;
            end else if (take) begin
                record_ready <= 1'b1;
                push_timed   <= take_forward;
                event_ready  <= event_seen && event_equal;
                popped_valid <= event_seen && event_equal;
                popped_key   <= event_key;
                popped_tick  <= event_tick;
                skip         <= 1'b0;
            end else if (state != DOWN && !alive) begin
                state      <= DOWN;
                fresh      <= 1'b0;
                drop_wait  <= DROP_SETTLE[5:0];
                skip       <= 1'b0;
                count_drop <= 1'b1;
            end else if (state == DOWN && fresh && alive) begin
                state <= ADMIT;
            end else if (settled) begin
                fresh <= 1'b1;
            end else if (!popping) begin
                if (drop_event) begin
                    event_ready  <= 1'b1;
                    popped_valid <= state != DOWN;
                    popped_key   <= event_key;
                    popped_tick  <= event_tick;
                    count_late   <= stale_event && expected_valid && state != DOWN;
                    if ((stale_event && resolving && event_equal) || give_up)
                        skip <= 1'b1;
                end else if (drop_record) begin
                    record_ready <= 1'b1;
                end else if (admit_now) begin
                    state       <= RUN;
                    count_admit <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Word reader jobs
    // =========================================================================

    // Every record becomes a job on the data FIFO in record order. The head
    // job of a release is read in the release frames, any other is discarded
    // at one word per cycle. A record with a failed CRC has no words, so its
    // job is empty.
    reg  [10:0] job_n       [0:3];
    reg         job_timed   [0:3];
    reg  [1:0]  job_head, job_tail;
    reg  [2:0]  job_count;

    assign job_full = (job_count == 3'd4);

    wire        push_job     = record_ready && record_valid;
    wire        head_valid   = (job_count != 3'd0);
    wire [10:0] head_n       = job_n[job_head];
    wire        head_timed   = job_timed[job_head];

    reg  [11:0] left;
    reg         free_active;

    wire in_range  = head_n[10] || (frame_pos < head_n[9:0]);
    wire timed_pop = frame_read && head_valid && head_timed && in_range;
    wire free_pop  = free_active && left != 12'd0 && data_valid;
    wire free_done = free_active && left == 12'd0;
    wire retire    = free_done || (frame_done && head_valid && head_timed);

    // The next release may start in the last cycle of the current one,
    // while the current job is still at the head, so the job behind it is
    // judged then. A discard job between the two must run first. The test
    // is registered for timing, which can only delay a release by a frame.
    wire [1:0] next_slot  = job_head + 2'd1;
    wire       next_timed = job_count >= 3'd2 && job_timed[next_slot];
    reg        timed_ready_q;

    always @(posedge clk) begin
        if (rst || fifo_in_reset)
            timed_ready_q <= 1'b0;
        else
            timed_ready_q <= frame_read ? next_timed : head_valid && head_timed;
    end

    assign timed_ready = timed_ready_q;
    assign data_ready  = timed_pop || free_pop;

    always @(posedge clk) begin
        if (rst || fifo_in_reset) begin
            job_head    <= 2'd0;
            job_tail    <= 2'd0;
            job_count   <= 3'd0;
            free_active <= 1'b0;
            left        <= 12'd0;
        end else begin
            if (push_job) begin
                job_n[job_tail]       <= record_crc_ok ? record_n : 11'd0;
                job_timed[job_tail]   <= push_timed;
                job_tail              <= job_tail + 2'd1;
            end
            if (retire)
                job_head <= job_head + 2'd1;
            job_count <= job_count + {2'd0, push_job} - {2'd0, retire};

            if (!free_active && head_valid && !head_timed && !retire) begin
                free_active <= 1'b1;
                left        <= {head_n, 1'b0};
            end else if (free_done) begin
                free_active <= 1'b0;
            end else if (free_pop) begin
                left <= left - 12'd1;
            end
        end
    end

    // =========================================================================
    // Lane samples
    // =========================================================================

    always @(posedge clk) begin
        if (rst) begin
            lost           <= 1'b0;
            count_underrun <= 1'b0;
            sample_first   <= 24'd0;
            sample_second  <= 24'd0;
        end else begin
            count_underrun <= timed_pop && !data_valid;

            lost <= (lost && !frame_start) || (timed_pop && !data_valid)
                    || (frame_read && fifo_in_reset);

            if (timed_pop && data_valid) begin
                sample_first  <= data_word[47:24];
                sample_second <= data_word[23:0];
            end else begin
                sample_first  <= 24'd0;
                sample_second <= 24'd0;
            end
        end
    end

endmodule

`default_nettype wire
