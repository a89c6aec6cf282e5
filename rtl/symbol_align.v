// -----------------------------------------------------------------------------
// symbol_align.v  Lockstep release of both links onto the lanes
// -----------------------------------------------------------------------------

`default_nettype none

module symbol_align #(
    parameter STAMP_LATENCY      = 3,
    parameter SKEW_LIMIT         = 400,
    parameter HEADER_CROSSING    = 23,
    parameter MISSING_MARGIN     = 400,
    parameter RECORD_LIMIT       = 3000,
    parameter RECEIVE_ADDR_WIDTH = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         clk_ctrl,

    input  wire         link_l_record_push,
    input  wire [85:0]  link_l_record_sent,
    output wire         link_l_record_credit,
    input  wire         link_l_event_push,
    input  wire [54:0]  link_l_event_sent,
    output wire         link_l_event_credit,
    input  wire         link_l_data_push,
    input  wire [47:0]  link_l_data_sent,
    output wire         link_l_data_credit,
    input  wire         link_l_reset_sent,
    input  wire         link_l_up,
    input  wire         link_l_running,
    input  wire         link_l_enable,

    input  wire         link_r_record_push,
    input  wire [85:0]  link_r_record_sent,
    output wire         link_r_record_credit,
    input  wire         link_r_event_push,
    input  wire [54:0]  link_r_event_sent,
    output wire         link_r_event_credit,
    input  wire         link_r_data_push,
    input  wire [47:0]  link_r_data_sent,
    output wire         link_r_data_credit,
    input  wire         link_r_reset_sent,
    input  wire         link_r_up,
    input  wire         link_r_running,
    input  wire         link_r_enable,

    input  wire         engine_enable,

    input  wire [31:0]  tick,
    input  wire [15:0]  slot,
    input  wire [31:0]  slot_tick,
    input  wire [16:0]  slot_length,
    input  wire         grid_step,
    input  wire         holdover,
    output reg          steer_valid,
    output reg  signed [15:0] steer_error,

    output reg          lane_valid,
    output reg          lane_frame_b,
    output reg  [9:0]   lane_pos,
    output reg  [5:0]   lane_index,
    output reg          lane_bank,
    output reg  [10:0]  lane_n,
    output wire [23:0]  lane_sample_0,
    output wire [23:0]  lane_sample_1,
    output wire [23:0]  lane_sample_2,
    output wire [23:0]  lane_sample_3,
    output reg  [31:0]  desc_p0,
    output reg  [31:0]  desc_d1,
    output reg  [31:0]  desc_d2,

    output wire         order_valid,
    input  wire         order_ready,
    output wire [72:0]  order_data,
    output wire         release_start,
    output reg          release_end,
    output reg  [1:0]   release_lost,

    input  wire         item_done,
    input  wire         item_bank,
    input  wire         flush_due,
    input  wire         flush_sized,
    input  wire         acc_ready,

    input  wire         commit_valid,
    input  wire [15:0]  commit_slot,
    output reg          commit_pending,
    output reg          active_bank,

    input  wire         tbl_we,
    input  wire [15:0]  tbl_addr,
    input  wire [31:0]  tbl_wdata,
    input  wire         tbl_bank,

    output wire [1:0]   link_l_state,
    output wire [1:0]   link_r_state,
    output reg  [7:0]   count_inc,
    output reg          count_overflow
);

    localparam [1:0] KIND_SYMBOL   = 2'd0;
    localparam [1:0] KIND_NULL     = 2'd1;
    localparam [1:0] KIND_SLOT_END = 2'd2;

    localparam [1:0] RUN = 2'd2;
    localparam [1:0] ADMIT = 2'd1;

    // =========================================================================
    // Link inputs
    // =========================================================================

    // Left link in bit 0 and in the low field of each pair
    wire [1:0]   record_push  = {link_r_record_push, link_l_record_push};
    wire [171:0] record_sent  = {link_r_record_sent, link_l_record_sent};
    wire [1:0]   event_push   = {link_r_event_push, link_l_event_push};
    wire [109:0] event_sent   = {link_r_event_sent, link_l_event_sent};
    wire [1:0]   data_push    = {link_r_data_push, link_l_data_push};
    wire [95:0]  data_sent    = {link_r_data_sent, link_l_data_sent};
    wire [1:0]   reset_sent   = {link_r_reset_sent, link_l_reset_sent};
    wire [1:0]   link_up      = {link_r_up, link_l_up};
    wire [1:0]   link_running = {link_r_running, link_l_running};
    wire [1:0]   link_enable  = {link_r_enable, link_l_enable};
    wire [1:0]   record_credit, event_credit, data_credit;

    assign {link_r_record_credit, link_l_record_credit} = record_credit;
    assign {link_r_event_credit, link_l_event_credit}   = event_credit;
    assign {link_r_data_credit, link_l_data_credit}     = data_credit;

    // Receive buffer heads
    wire [1:0]   record_valid, record_ready;
    wire [1:0]   record_crc_ok, record_overflow;
    wire [31:0]  record_slot, record_win_offset;
    wire [11:0]  record_index;
    wire [21:0]  record_n;
    wire [3:0]   record_comb;
    wire [65:0]  record_stamp;
    wire [1:0]   event_valid, event_ready;
    wire [31:0]  event_slot;
    wire [11:0]  event_index;
    wire [65:0]  event_stamp;
    wire [1:0]   data_valid, data_ready;
    wire [95:0]  data_word;
    reg  [1:0]   fifo_in_reset, up_q, running_q;

    always @(posedge clk) begin
        fifo_in_reset <= reset_sent;
        up_q          <= link_up;
        running_q     <= link_running;
    end

    // =========================================================================
    // Descriptor RAM
    // =========================================================================

    // Address {bank, index, word}, word 0 P0, 1 D1, 2 D2, 3 control
    // (bit 24 scheduled, bits 23:0 expected arrival offset in ticks).
    reg  [31:0] desc_mem [0:511];
    reg  [8:0]  desc_addr;
    reg  [31:0] desc_r, desc_q;

    always @(posedge clk_ctrl) begin
        if (tbl_we && tbl_addr[15:8] == 8'h30)
            desc_mem[{tbl_bank, tbl_addr[7:0]}] <= tbl_wdata;
    end

    always @(posedge clk) begin
        desc_r <= desc_mem[desc_addr];
        desc_q <= desc_r;
    end

    // =========================================================================
    // Lane frame grid
    // =========================================================================

    reg  [9:0] grid_pos;
    reg        frame_last;

    always @(posedge clk) begin
        if (rst) begin
            grid_pos   <= 10'd0;
            frame_last <= 1'b0;
        end else begin
            grid_pos   <= grid_pos + 10'd1;
            frame_last <= (grid_pos == 10'd1022);
        end
    end

    // =========================================================================
    // Links
    // =========================================================================

    reg  [31:0] deadline;
    wire [21:0] expected_key;
    wire        expected_valid;

    wire [3:0]  state;
    wire [1:0]  quiet, ready, waiting, pending;
    wire [63:0] event_tick, event_limit;
    wire [1:0]  current, known, steady;
    wire [1:0]  take;
    wire [1:0]  take_forward;
    wire        resolving;
    wire [1:0]  popped_valid;
    wire [43:0] popped_key;
    wire [63:0] popped_tick;
    reg         frame_start;
    wire [1:0]  frame_read;
    wire [1:0]  frame_done;
    wire [1:0]  timed_ready;
    wire [1:0]  lost;
    wire [1:0]  count_late, count_admit, count_drop, count_underrun;
    wire [95:0] lane_sample;

    wire [1:0] running   = {state[3:2] == RUN, state[1:0] == RUN};
    wire [1:0] admitting = {state[3:2] == ADMIT, state[1:0] == ADMIT};

    assign link_l_state  = state[1:0];
    assign link_r_state  = state[3:2];
    assign lane_sample_0 = lane_sample[23:0];
    assign lane_sample_1 = lane_sample[47:24];
    assign lane_sample_2 = lane_sample[71:48];
    assign lane_sample_3 = lane_sample[95:72];

    // The link FIFOs sit beside their banks, so everything from a link enters
    // a register here and every pop goes back as a registered credit. The
    // buffer depth must equal the CREDITS of the link's senders.
    genvar side;

    generate
        for (side = 0; side < 2; side = side + 1) begin : link
            localparam OTHER = 1 - side;

            link_receive #(.WIDTH (86), .ADDR_WIDTH (RECEIVE_ADDR_WIDTH)) u_record (
                .clk       (clk),
                .rst       (rst),
                .flush     (fifo_in_reset[side]),
                .push      (record_push[side]),
                .push_data (record_sent[86*side +: 86]),
                .valid     (record_valid[side]),
                .ready     (record_ready[side]),
                .data      ({record_overflow[side], record_crc_ok[side], record_slot[16*side +: 16],
                             record_index[6*side +: 6], record_n[11*side +: 11], record_comb[2*side +: 2],
                             record_win_offset[16*side +: 16], record_stamp[33*side +: 33]}),
                .credit    (record_credit[side])
            );

            link_receive #(.WIDTH (55), .ADDR_WIDTH (RECEIVE_ADDR_WIDTH)) u_event (
                .clk       (clk),
                .rst       (rst),
                .flush     (fifo_in_reset[side]),
                .push      (event_push[side]),
                .push_data (event_sent[55*side +: 55]),
                .valid     (event_valid[side]),
                .ready     (event_ready[side]),
                .data      ({event_slot[16*side +: 16], event_index[6*side +: 6], event_stamp[33*side +: 33]}),
                .credit    (event_credit[side])
            );

            link_receive #(.WIDTH (48), .ADDR_WIDTH (RECEIVE_ADDR_WIDTH), .HEAD_REGISTER (0)) u_data (
                .clk       (clk),
                .rst       (rst),
                .flush     (fifo_in_reset[side]),
                .push      (data_push[side]),
                .push_data (data_sent[48*side +: 48]),
                .valid     (data_valid[side]),
                .ready     (data_ready[side]),
                .data      (data_word[48*side +: 48]),
                .credit    (data_credit[side])
            );

            symbol_align_link #(
                .STAMP_LATENCY (STAMP_LATENCY),
                .SKEW_LIMIT    (SKEW_LIMIT),
                .RECORD_LIMIT  (RECORD_LIMIT)
            ) u_align (
                .clk            (clk),
                .rst            (rst),
                .record_valid   (record_valid[side]),
                .record_ready   (record_ready[side]),
                .record_slot    (record_slot[16*side +: 16]),
                .record_index   (record_index[6*side +: 6]),
                .record_n       (record_n[11*side +: 11]),
                .record_crc_ok  (record_crc_ok[side] && !record_overflow[side]),
                .event_valid    (event_valid[side]),
                .event_ready    (event_ready[side]),
                .event_slot     (event_slot[16*side +: 16]),
                .event_index    (event_index[6*side +: 6]),
                .event_stamp    (event_stamp[33*side +: 33]),
                .data_valid     (data_valid[side]),
                .data_ready     (data_ready[side]),
                .data_word      (data_word[48*side +: 48]),
                .fifo_in_reset  (fifo_in_reset[side]),
                .alive          (up_q[side] && running_q[side] && link_enable[side] && engine_enable),
                .tick           (tick),
                .expected_valid (expected_valid),
                .resolving      (resolving),
                .expected_key   (expected_key),
                .deadline       (deadline),
                .state          (state[2*side +: 2]),
                .quiet          (quiet[side]),
                .ready          (ready[side]),
                .waiting        (waiting[side]),
                .pending        (pending[side]),
                .event_tick     (event_tick[32*side +: 32]),
                .event_limit    (event_limit[32*side +: 32]),
                .event_current  (current[side]),
                .event_known    (known[side]),
                .steady         (steady[side]),
                .other_running  (state[2*OTHER +: 2] == RUN),
                .other_known    (known[OTHER]),
                .other_steady   (steady[OTHER]),
                .other_limit    (event_limit[32*OTHER +: 32]),
                .take           (take[side]),
                .take_forward   (take_forward[side]),
                .popped_valid   (popped_valid[side]),
                .popped_key     (popped_key[22*side +: 22]),
                .popped_tick    (popped_tick[32*side +: 32]),
                .frame_start    (frame_start),
                .frame_read     (frame_read[side]),
                .frame_pos      (grid_pos),
                .frame_done     (frame_done[side]),
                .timed_ready    (timed_ready[side]),
                .sample_first   (lane_sample[48*side +: 24]),
                .sample_second  (lane_sample[48*side + 24 +: 24]),
                .lost           (lost[side]),
                .count_late     (count_late[side]),
                .count_admit    (count_admit[side]),
                .count_drop     (count_drop[side]),
                .count_underrun (count_underrun[side])
            );
        end
    endgenerate

    // =========================================================================
    // Bank commit
    // =========================================================================

    reg  [15:0] commit_at;
    reg         commit_waiting;
    reg  [5:0]  in_flight_0, in_flight_1;

    function bank_of;
        input [15:0] symbol_slot;
        begin
            bank_of = (commit_waiting && $signed(symbol_slot - commit_at) >= $signed(16'd0))
                      ? ~active_bank : active_bank;
        end
    endfunction

    // =========================================================================
    // Walker over the schedule
    // =========================================================================

    localparam [3:0] W_IDLE     = 4'd0;
    localparam [3:0] W_READ     = 4'd1;
    localparam [3:0] W_CHECK    = 4'd2;
    localparam [3:0] W_RESOLVE  = 4'd3;
    localparam [3:0] W_SLOT_END = 4'd4;
    localparam [3:0] W_DESC_P0  = 4'd5;
    localparam [3:0] W_DESC_D1  = 4'd6;
    localparam [3:0] W_DESC_D2  = 4'd7;
    localparam [3:0] W_DESC_END = 4'd8;
    localparam [3:0] W_ISSUED   = 4'd9;
    localparam [3:0] W_ARM      = 4'd10;
    localparam [3:0] W_READ2    = 4'd11;
    localparam [3:0] W_DESC_W   = 4'd12;

    reg  [3:0]  walk_state;
    reg  [15:0] walk_slot;
    reg  [5:0]  walk_index;
    reg  [31:0] walk_tick;
    reg  [31:0] expected_tick;
    reg  [31:0] offset_q;
    reg  [31:0] offset_late_q;

    // Bank of the walk's slot, registered for timing. The walk stays on a
    // slot for several cycles before it resolves or ends the slot, and a
    // commit that lands in between moves its bank change by one cycle only.
    reg  walk_bank;

    // The links register a new deadline's limit a cycle after it is set and
    // their late compare a cycle later, so a decision waits two cycles in
    // W_RESOLVE. Between scheduled symbols
    // the scan position still marks what is stale.
    reg  [1:0] settle;

    always @(posedge clk) begin
        if (rst || walk_state != W_RESOLVE)
            settle <= 2'd0;
        else if (settle != 2'd2)
            settle <= settle + 2'd1;
    end

    always @(posedge clk)
        walk_bank <= bank_of(walk_slot);

    assign expected_valid = (walk_state != W_IDLE);
    assign expected_key   = {walk_slot, walk_index};

    // resolving is true in W_RESOLVE once settle has reached 2. It is kept
    // as a register, loaded with the next cycle's value, because it heads
    // the longest path through the links' housekeeping into the walker.
    reg  resolving_q;
    wire staying;

    assign resolving = resolving_q;

    always @(posedge clk) begin
        if (rst)
            resolving_q <= 1'b0;
        else
            resolving_q <= walk_state == W_RESOLVE && settle != 2'd0 && staying;
    end

    // Start of the slot after the walk's one, registered for timing. Both
    // settle long before the walk leaves a slot, which is at least two
    // cycles after slot changes.
    reg         next_is_current;
    reg  [31:0] walk_tick_next;

    always @(posedge clk) begin
        next_is_current <= (walk_slot + 16'd1 == slot);
        walk_tick_next  <= walk_tick + {15'd0, slot_length};
    end

    wire [15:0] slot_distance = slot - walk_slot;
    wire        slot_over     = !slot_distance[15] && slot_distance != 16'd0;

    // A step that restarts the walk's slot S moves its start. Before the
    // next symbol of S is decided, the slot-end item of S - 1 is issued
    // again, which closes the periods open at the step in window_map, and
    // the symbol is armed again from the new start.
    wire        walk_restart = grid_step && slot == walk_slot;
    reg         restart_close;
    reg         deadline_gone;
    reg         hold_open_l, hold_open_r;

    // Deadline and admission hold both run HEADER_CROSSING ticks past their
    // stamp limit, which is the longest a header stamped in time takes to be
    // judged at its FIFO head. Every decision therefore depends on the stamps
    // alone and not on the order in which the headers cross into proc.
    always @(posedge clk) begin
        deadline_gone <= $signed(tick - deadline - HEADER_CROSSING) > $signed(32'd0);
        hold_open_l   <= $signed(tick - event_tick[31:0] - (SKEW_LIMIT + HEADER_CROSSING)) < $signed(32'd0);
        hold_open_r   <= $signed(tick - event_tick[63:32] - (SKEW_LIMIT + HEADER_CROSSING)) < $signed(32'd0);
    end

    // Admission hold, timed from the running link's capture stamp. It ends
    // early only once the admitting link's head shows this symbol or a later
    // one, because a header for this symbol within the skew limit is then
    // admitted in the same cycle, and quiet falls.
    wire hold = (admitting[1] && !current[1] && running[0] && ready[0] && hold_open_l)
             || (admitting[0] && !current[0] && running[1] && ready[1] && hold_open_r);

    wire all_quiet   = &quiet;
    wire any_running = |running;
    wire any_waiting = |(running & waiting);
    wire any_pending = |(running & pending);
    wire [1:0] ready_run = running & ready;

    wire decide_release = all_quiet && any_running && !any_waiting
                          && !(any_pending && !deadline_gone) && !hold && (ready_run != 2'b00);
    wire decide_null    = all_quiet && ((!any_running && deadline_gone)
                          || (any_running && !any_waiting && !(any_pending && !deadline_gone)
                              && !hold && ready_run == 2'b00));

    // Item waiting for the release engine
    reg         item_valid;
    reg  [1:0]  item_kind;
    reg  [15:0] item_slot;
    reg  [5:0]  item_index;
    reg         item_bank_q;
    reg  [10:0] item_n;
    reg  [1:0]  item_comb;
    reg  [1:0]  item_present;
    reg  [1:0]  item_include;
    reg  [15:0] item_win_offset;
    reg  [15:0] item_latency;
    reg         item_holdover;
    reg         item_framed;
    reg         item_window;
    reg  [1:0]  item_reset_seen;
    reg  [31:0] item_p0, item_d1, item_d2;

    wire item_taken;

    // Latency of the first present link, stamp against the expected arrival
    function [15:0] latency_of;
        input [32:0] stamp;
        input [31:0] expected;
        reg   [32:0] wide;
        begin
            wide       = stamp - {expected, 1'b0} - (2 * STAMP_LATENCY);
            latency_of = wide[32] ? 16'd0 : (|wide[31:16]) ? 16'hFFFF : wide[15:0];
        end
    endfunction

    reg  [15:0] latency_l, latency_r;

    always @(posedge clk) begin
        latency_l <= latency_of(record_stamp[32:0], expected_tick);
        latency_r <= latency_of(record_stamp[65:33], expected_tick);
    end

    wire [1:0] crc_ok = record_crc_ok;
    wire [1:0] crc_failed = ~crc_ok & ~record_overflow;
    wire [1:0] overflowed = record_overflow;

    // The link FIFO rolls an overflowed symbol back, so its record has no
    // words even with a good CRC, and the word readers size its job as empty
    wire [1:0] kept = crc_ok & ~overflowed;

    // The decision is registered and acted on one cycle later, while every
    // link is still quiet, so the heads it describes have not moved. The take
    // reaches the links one more cycle later; a FIFO reset in between is
    // caught by the item's reset flags.
    reg        release_q, null_q;
    reg  [1:0] ready_run_q;

    always @(posedge clk) begin
        release_q   <= decide_release;
        null_q      <= decide_null;
        ready_run_q <= ready_run;
    end

    wire issuing = resolving && engine_enable && all_quiet && (release_q || null_q);

    assign staying = engine_enable && !issuing && !restart_close;
    wire release_whole = release_q && (ready_run_q & ~kept) == 2'b00;

    // A CRC failure on either link nulls the whole symbol. The good link's
    // words are then dropped by its reader outside the lane frames.
    reg  [1:0] take_q;
    reg  [1:0] take_forward_q;

    always @(posedge clk) begin
        if (rst) begin
            take_q         <= 2'b00;
            take_forward_q <= 2'b00;
        end else begin
            take_q         <= {2{issuing}} & ready_run_q;
            take_forward_q <= {2{issuing && release_whole}} & ready_run_q;
        end
    end

    assign take         = take_q;
    assign take_forward = take_forward_q;

    always @(posedge clk) begin
        if (rst) begin
            walk_state      <= W_IDLE;
            walk_slot       <= 16'd0;
            walk_index      <= 6'd0;
            walk_tick       <= 32'd0;
            expected_tick   <= 32'd0;
            offset_q        <= 32'd0;
            offset_late_q   <= 32'd0;
            deadline        <= 32'd0;
            item_valid      <= 1'b0;
            item_kind       <= KIND_SYMBOL;
            item_slot       <= 16'd0;
            item_index      <= 6'd0;
            item_bank_q     <= 1'b0;
            item_n          <= 11'd0;
            item_comb       <= 2'd0;
            item_present    <= 2'b00;
            item_include    <= 2'b00;
            item_win_offset <= 16'd0;
            item_latency    <= 16'd0;
            item_holdover   <= 1'b0;
            item_framed     <= 1'b0;
            item_window     <= 1'b0;
            item_p0         <= 32'd0;
            item_d1         <= 32'd0;
            item_d2         <= 32'd0;
            desc_addr       <= 9'd0;
            restart_close   <= 1'b0;
        end else begin
            if (item_taken)
                item_valid <= 1'b0;

            case (walk_state)
                W_IDLE: begin
                    restart_close <= 1'b0;
                    if (engine_enable && !item_valid) begin
                        walk_slot  <= slot;
                        walk_tick  <= slot_tick;
                        walk_index <= 6'd0;
                        desc_addr  <= {bank_of(slot), 6'd0, 2'd3};
                        walk_state <= W_READ;
                    end
                end

                // The descriptor RAM output passes two registers
                W_READ: begin
                    walk_state <= W_READ2;
                end

                W_READ2: begin
                    walk_state <= W_CHECK;
                end

                W_CHECK: begin
                    if (restart_close) begin
                        item_kind       <= KIND_SLOT_END;
                        item_slot       <= walk_slot - 16'd1;
                        item_index      <= 6'd63;
                        item_bank_q     <= bank_of(walk_slot - 16'd1);
                        item_n          <= 11'd0;
                        item_comb       <= 2'd0;
                        item_present    <= {1'b0, flush_due};
                        item_include    <= 2'b00;
                        item_win_offset <= 16'd0;
                        item_latency    <= 16'd0;
                        item_holdover   <= holdover;
                        item_framed     <= 1'b0;
                        item_window     <= flush_due;
                        item_valid      <= 1'b1;
                        restart_close   <= 1'b0;
                        walk_state      <= W_ISSUED;
                    end else if (desc_q[24]) begin
                        offset_q      <= {8'd0, desc_q[23:0]};
                        offset_late_q <= {8'd0, desc_q[23:0]} + SKEW_LIMIT + MISSING_MARGIN;
                        walk_state    <= W_ARM;
                    end else if (walk_index == 6'd63) begin
                        walk_state <= W_SLOT_END;
                    end else begin
                        walk_index <= walk_index + 6'd1;
                        desc_addr  <= {bank_of(walk_slot), walk_index + 6'd1, 2'd3};
                        walk_state <= W_READ;
                    end
                end

                W_ARM: begin
                    expected_tick <= walk_tick + offset_q;
                    deadline      <= walk_tick + offset_late_q;
                    walk_state    <= W_RESOLVE;
                end

                // The item fields are loaded in every cycle here and count
                // only from the cycle of issuing, which keeps issuing off
                // their enables. item_valid is low throughout this state.
                W_RESOLVE: begin
                    if (!engine_enable)
                        walk_state <= W_IDLE;
                    else if (issuing)
                        walk_state <= W_DESC_P0;
                    else if (restart_close)
                        walk_state <= W_READ;

                    item_kind       <= release_whole ? KIND_SYMBOL : KIND_NULL;
                    item_slot       <= walk_slot;
                    item_index      <= walk_index;
                    item_bank_q     <= walk_bank;
                    item_n          <= ready_run_q[0] ? record_n[10:0]
                                     : ready_run_q[1] ? record_n[21:11] : 11'd0;
                    item_comb       <= ready_run_q[0] ? record_comb[1:0]
                                     : ready_run_q[1] ? record_comb[3:2] : 2'd0;
                    item_win_offset <= ready_run_q[0] ? record_win_offset[15:0]
                                     : ready_run_q[1] ? record_win_offset[31:16] : 16'd0;
                    item_present    <= release_whole ? ready_run_q : 2'b00;
                    item_include    <= release_whole ? ready_run_q : 2'b00;
                    item_latency    <= ready_run_q[0] ? latency_l
                                     : ready_run_q[1] ? latency_r : 16'd0;
                    item_holdover   <= holdover;
                    item_framed     <= release_whole;
                    item_window     <= !release_whole;
                    desc_addr       <= {walk_bank, walk_index, restart_close && !issuing ? 2'd3 : 2'd0};
                end

                // A loaded slot number behind the walk starts the walk
                // again there, without slot-end items
                W_SLOT_END: begin
                    restart_close <= 1'b0;
                    if (!engine_enable) begin
                        walk_state <= W_IDLE;
                    end else if (slot_distance[15]) begin
                        walk_slot  <= slot;
                        walk_tick  <= slot_tick;
                        walk_index <= 6'd0;
                        desc_addr  <= {bank_of(slot), 6'd0, 2'd3};
                        walk_state <= W_READ;
                    end else if (slot_over) begin
                        item_kind       <= KIND_SLOT_END;
                        item_slot       <= walk_slot;
                        item_index      <= 6'd63;
                        item_bank_q     <= walk_bank;
                        item_n          <= 11'd0;
                        item_comb       <= 2'd0;
                        item_present    <= {1'b0, flush_due};
                        item_include    <= 2'b00;
                        item_win_offset <= 16'd0;
                        item_latency    <= 16'd0;
                        item_holdover   <= holdover;
                        item_framed     <= 1'b0;
                        item_window     <= flush_due;
                        item_valid      <= 1'b1;
                        walk_state      <= W_ISSUED;
                    end
                end

                W_DESC_P0: begin
                    desc_addr  <= desc_addr + 9'd1;
                    walk_state <= W_DESC_D1;
                end

                W_DESC_D1: begin
                    desc_addr  <= desc_addr + 9'd1;
                    walk_state <= W_DESC_D2;
                end

                W_DESC_D2: begin
                    item_p0    <= desc_q;
                    walk_state <= W_DESC_W;
                end

                W_DESC_W: begin
                    item_d1    <= desc_q;
                    walk_state <= W_DESC_END;
                end

                W_DESC_END: begin
                    item_d2    <= desc_q;
                    item_valid <= 1'b1;
                    walk_state <= W_ISSUED;
                end

                W_ISSUED: begin
                    if (!item_valid) begin
                        if (item_kind == KIND_SLOT_END && item_slot != walk_slot) begin
                            walk_state <= W_READ;
                        end else if (item_kind == KIND_SLOT_END) begin
                            walk_slot  <= walk_slot + 16'd1;
                            walk_tick  <= next_is_current ? slot_tick : walk_tick_next;
                            walk_index <= 6'd0;
                            desc_addr  <= {bank_of(walk_slot + 16'd1), 6'd0, 2'd3};
                            walk_state <= engine_enable ? W_READ : W_IDLE;
                        end else if (walk_index == 6'd63) begin
                            walk_state <= W_SLOT_END;
                        end else begin
                            walk_index <= walk_index + 6'd1;
                            desc_addr  <= {bank_of(walk_slot), walk_index + 6'd1, 2'd3};
                            walk_state <= W_READ;
                        end
                    end
                end

                default: walk_state <= W_IDLE;
            endcase

            if (walk_restart && walk_state != W_IDLE && walk_state != W_SLOT_END) begin
                walk_tick     <= slot_tick;
                restart_close <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Release engine
    // =========================================================================

    reg         rel_active;
    reg         rel_b;
    reg  [1:0]  rel_include;
    reg  [1:0]  rel_reset_seen;
    reg  [5:0]  rel_index;
    reg         rel_bank;
    reg  [10:0] rel_n;

    wire        order_full;
    wire        window_ok;
    reg         window_ok_q;
    reg         window_moved;
    reg  [3:0]  flush_unsized;
    reg         acc_cleared;

    wire lanes_free  = !rel_active || (rel_b && frame_last);
    wire item_ready  = &(~item_include | timed_ready | item_reset_seen);
    wire take_framed = item_valid && item_framed && lanes_free && frame_last
                       && item_ready && !order_full && window_ok_q && !window_moved
                       && flush_unsized == 4'd0 && acc_cleared;
    wire take_quick  = item_valid && !item_framed && !order_full;

    assign item_taken    = take_framed || take_quick;
    assign release_start = frame_start;

    // =========================================================================
    // Update windows
    // =========================================================================

    // The update stream is split into windows of one frame, window f starting
    // at lane_pos 56 of frame f. A symbol released into frame f bursts in
    // window f + 2. Every null or flush item takes a window of its own between
    // the bursts of the symbols around it, and never one earlier than two
    // frames after its push, which leaves window_map a frame for its state
    // reads. A symbol is held while its burst would fall into a taken window.
    // The frame count is kept three times, as f, f + 2 and f + 3, so that no
    // adder stands in front of a compare.
    reg  [7:0] frame_count;
    reg  [7:0] window_soonest;
    reg  [7:0] window_burst;
    reg  [7:0] window_free;

    wire       window_passed  = $signed(window_free - window_soonest) < $signed(8'd0);
    wire       window_lag     = $signed(window_free - frame_count) < $signed(8'd0);
    wire       window_taken   = take_quick && item_window;

    // The window test is registered for timing. A window set aside in the
    // cycle before a frame boundary is not yet in it, so that boundary is
    // skipped.
    always @(posedge clk) begin
        if (rst) begin
            window_ok_q  <= 1'b0;
            window_moved <= 1'b0;
        end else begin
            window_ok_q  <= window_ok;
            window_moved <= window_taken;
        end
    end

    assign window_ok = $signed(window_burst - window_free) >= $signed(8'd0);

    // The profile store clears itself after a proc reset and ignores updates
    // until acc_ready rises, so the first release waits for it.
    always @(posedge clk) begin
        if (rst)
            acc_cleared <= 1'b0;
        else if (acc_ready)
            acc_cleared <= 1'b1;
    end

    // A slot-end item's window count is known only once window_map has
    // scanned the users, so no symbol leaves before every slot-end item
    // ahead of it is sized.
    wire slot_end_taken = take_quick && item_kind == KIND_SLOT_END;

    always @(posedge clk) begin
        if (rst)
            flush_unsized <= 4'd0;
        else
            flush_unsized <= flush_unsized + {3'd0, slot_end_taken} - {3'd0, flush_sized};
    end

    always @(posedge clk) begin
        if (rst) begin
            frame_count    <= 8'd0;
            window_soonest <= 8'd2;
            window_burst   <= 8'd3;
            window_free    <= 8'd0;
        end else begin
            if (frame_last) begin
                frame_count    <= frame_count + 8'd1;
                window_soonest <= window_soonest + 8'd1;
                window_burst   <= window_burst + 8'd1;
            end

            if (take_framed)
                window_free <= window_burst + 8'd1;
            else if (window_taken)
                window_free <= window_passed ? window_soonest + 8'd1 : window_free + 8'd1;
            else if (window_lag)
                window_free <= frame_count;
        end
    end

    assign frame_read = {2{rel_active}} & rel_include & ~rel_reset_seen;
    assign frame_done = {2{rel_active && rel_b && frame_last}} & rel_include;

    always @(posedge clk) begin
        if (rst || issuing)
            item_reset_seen <= 2'b00;
        else
            item_reset_seen <= item_reset_seen
                               | (fifo_in_reset & item_include);
    end

    always @(posedge clk) begin
        if (rst) begin
            rel_active     <= 1'b0;
            rel_b          <= 1'b0;
            rel_include    <= 2'b00;
            rel_reset_seen <= 2'b00;
            rel_index      <= 6'd0;
            rel_bank       <= 1'b0;
            rel_n          <= 11'd0;
            frame_start    <= 1'b0;
            desc_p0        <= 32'd0;
            desc_d1        <= 32'd0;
            desc_d2        <= 32'd0;
        end else begin
            frame_start <= 1'b0;

            if (frame_last && rel_active) begin
                if (rel_b)
                    rel_active <= 1'b0;
                rel_b <= ~rel_b;
            end

            if (rel_active)
                rel_reset_seen <= rel_reset_seen
                                  | (fifo_in_reset & rel_include);

            if (take_framed) begin
                rel_active     <= 1'b1;
                rel_b          <= 1'b0;
                rel_include    <= item_include;
                rel_reset_seen <= item_reset_seen;
                rel_index      <= item_index;
                rel_bank       <= item_bank_q;
                rel_n          <= item_n;
                frame_start    <= 1'b1;
                desc_p0        <= item_p0;
                desc_d1        <= item_d1;
                desc_d2        <= item_d2;
            end
        end
    end

    // Lane tags follow the word reader's registered samples by one cycle
    always @(posedge clk) begin
        if (rst) begin
            lane_valid   <= 1'b0;
            lane_frame_b <= 1'b0;
            lane_pos     <= 10'd0;
            lane_index   <= 6'd0;
            lane_bank    <= 1'b0;
            lane_n       <= 11'd0;
            release_end  <= 1'b0;
            release_lost <= 2'b00;
        end else begin
            lane_valid   <= rel_active;
            lane_frame_b <= rel_b;
            lane_pos     <= grid_pos;
            lane_index   <= rel_index;
            lane_bank    <= rel_bank;
            lane_n       <= rel_n;
            release_end  <= rel_active && rel_b && frame_last;
            release_lost <= (lost | rel_reset_seen | fifo_in_reset)
                            & rel_include;
        end
    end

    // =========================================================================
    // Order FIFO
    // =========================================================================

    reg  [72:0] order_mem [0:31];
    reg  [4:0]  order_wr, order_rd;
    reg  [5:0]  order_level;

    wire order_push = item_taken;
    wire order_pop  = order_valid && order_ready;

    // The full flag is a register, set from the level's flags and this
    // cycle's push and pop, because the level compare headed the path
    // through take_framed into the bank's in-flight counters.
    reg  order_full_q;

    always @(posedge clk) begin
        if (rst)
            order_full_q <= 1'b0;
        else
            order_full_q <= order_level[5]
                            || (order_level == 6'd31 && !(order_pop && !order_push))
                            || (order_level == 6'd30 && order_push && !order_pop);
    end

    assign order_full  = order_full_q;
    assign order_valid = (order_level != 6'd0);
    assign order_data  = order_mem[order_rd];

    always @(posedge clk) begin
        if (order_push)
            order_mem[order_wr] <= {item_kind, item_slot, item_index, item_bank_q, item_n,
                                    item_comb, item_present, item_win_offset, item_latency,
                                    item_holdover};
    end

    always @(posedge clk) begin
        if (rst) begin
            order_wr    <= 5'd0;
            order_rd    <= 5'd0;
            order_level <= 6'd0;
        end else begin
            if (order_push)
                order_wr <= order_wr + 5'd1;
            if (order_pop)
                order_rd <= order_rd + 5'd1;
            order_level <= order_level + {5'd0, order_push} - {5'd0, order_pop};
        end
    end

    // =========================================================================
    // Commit
    // =========================================================================

    reg         pushed;
    reg         pushed_bank;

    wire        commit_reached   = $signed(((walk_state == W_IDLE) ? slot : walk_slot) - commit_at)
                                   >= $signed(16'd0);
    wire        old_bank_busy    = (active_bank ? in_flight_1 : in_flight_0) != 6'd0
                                   || (item_valid && item_bank_q == active_bank)
                                   || (pushed && pushed_bank == active_bank);

    // The bank changes first and the pending bit clears 16 cycles later, so
    // the ctrl side, which samples both through separate synchronizers, sees
    // the new idle bank before it sees the commit done.
    localparam [4:0] COMMIT_SETTLE = 5'd16;

    reg  [4:0]  commit_settle;

    // A push reaches the in-flight counters a cycle late, which keeps the
    // release test out of their adders. The pushed item is counted as busy
    // in that cycle.
    always @(posedge clk) begin
        if (rst) begin
            pushed      <= 1'b0;
            pushed_bank <= 1'b0;
        end else begin
            pushed      <= order_push;
            pushed_bank <= item_bank_q;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            commit_pending <= 1'b0;
            commit_waiting <= 1'b0;
            commit_settle  <= 5'd0;
            active_bank    <= 1'b0;
            commit_at      <= 16'd0;
            in_flight_0    <= 6'd0;
            in_flight_1    <= 6'd0;
        end else begin
            in_flight_0 <= in_flight_0 + {5'd0, pushed && !pushed_bank}
                                       - {5'd0, item_done && !item_bank};
            in_flight_1 <= in_flight_1 + {5'd0, pushed && pushed_bank}
                                       - {5'd0, item_done && item_bank};

            if (commit_valid && !commit_pending) begin
                commit_pending <= 1'b1;
                commit_waiting <= 1'b1;
                commit_at      <= commit_slot;
            end else if (commit_waiting && commit_reached && !old_bank_busy) begin
                commit_waiting <= 1'b0;
                commit_settle  <= COMMIT_SETTLE;
                active_bank    <= ~active_bank;
            end else if (commit_pending && !commit_waiting) begin
                if (commit_settle == 5'd1)
                    commit_pending <= 1'b0;
                commit_settle <= commit_settle - 5'd1;
            end
        end
    end

    // =========================================================================
    // Steering
    // =========================================================================

    // Expected arrivals of the last four scheduled symbols, so that a header
    // judged late still steers the grid in holdover.
    reg  [21:0] history_key  [0:3];
    reg  [31:0] history_tick [0:3];
    reg  [3:0]  history_valid;
    reg  [1:0]  history_next;

    always @(posedge clk) begin
        if (rst) begin
            history_valid <= 4'd0;
            history_next  <= 2'd0;
        end else if (walk_state == W_ARM) begin
            history_key[history_next]   <= {walk_slot, walk_index};
            history_tick[history_next]  <= walk_tick + offset_q;
            history_valid[history_next] <= 1'b1;
            history_next                <= history_next + 2'd1;
        end
    end

    // Popped header, then its history match, then the error
    reg         steer_taken;
    reg  [21:0] steer_key;
    reg  [31:0] steer_tick;

    always @(posedge clk) begin
        if (rst)
            steer_taken <= 1'b0;
        else
            steer_taken <= |popped_valid;
        steer_key  <= popped_valid[0] ? popped_key[21:0] : popped_key[43:22];
        steer_tick <= popped_valid[0] ? popped_tick[31:0] : popped_tick[63:32];
    end

    reg         match;
    reg  [31:0] match_tick;
    integer     h;

    always @(*) begin
        match      = 1'b0;
        match_tick = 32'd0;
        for (h = 0; h < 4; h = h + 1) begin
            if (history_valid[h] && history_key[h] == steer_key) begin
                match      = 1'b1;
                match_tick = history_tick[h];
            end
        end
    end

    reg         steer_found;
    reg         steer_popped;
    reg  [31:0] steer_raw;
    reg  [31:0] steer_base;
    reg  [31:0] steer_at;
    reg         steer_ready;

    always @(posedge clk) begin
        if (rst) begin
            steer_found  <= 1'b0;
            steer_popped <= 1'b0;
            steer_raw    <= 32'd0;
            steer_base   <= 32'd0;
            steer_at     <= 32'd0;
            steer_ready  <= 1'b0;
            steer_valid  <= 1'b0;
            steer_error  <= 16'sd0;
        end else begin
            steer_found  <= match;
            steer_popped <= steer_taken;
            steer_base   <= match_tick;
            steer_at     <= steer_tick;
            steer_ready  <= steer_popped && steer_found;
            steer_raw    <= steer_at - steer_base;

            steer_valid <= steer_ready;
            if (!steer_raw[31] && |steer_raw[30:15])
                steer_error <= 16'sh7FFF;
            else if (steer_raw[31] && !(&steer_raw[30:15]))
                steer_error <= -16'sh7FFF;
            else
                steer_error <= steer_raw[15:0];
        end
    end

    // =========================================================================
    // Late and unscheduled headers
    // =========================================================================

    // Each link's dropped header is sorted by its own key, because both
    // links can drop a stale header in the same cycle.
    reg  [1:0]  late_taken;
    reg  [43:0] late_key;
    reg  [1:0]  late_match;
    reg  [1:0]  late_popped;
    reg  [1:0]  late_found;
    integer     k;

    always @(posedge clk) begin
        if (rst)
            late_taken <= 2'b00;
        else
            late_taken <= count_late;
        late_key <= popped_key;
    end

    always @(*) begin
        late_match = 2'b00;
        for (k = 0; k < 4; k = k + 1) begin
            if (history_valid[k] && history_key[k] == late_key[21:0])
                late_match[0] = 1'b1;
            if (history_valid[k] && history_key[k] == late_key[43:22])
                late_match[1] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            late_popped <= 2'b00;
        else
            late_popped <= late_taken;
        late_found <= late_match;
    end

    wire [1:0] late_scheduled   = late_popped & late_found;
    wire [1:0] late_unscheduled = late_popped & ~late_found;

    // =========================================================================
    // Counts
    // =========================================================================

    // The counters take one increment per cycle. When both links count in
    // the same cycle, the second count is owed and sent in the next cycle
    // in which neither link counts. Admissions, drops and dropped headers of
    // one link are at least two cycles apart, so one owed bit each is
    // enough. Underruns can come from both links in every cycle of a
    // release, and up to 4,095 are held.
    reg         admit_owed, drop_owed, late_owed, unscheduled_owed;
    reg  [11:0] underrun_owed;

    always @(posedge clk) begin
        if (rst) begin
            admit_owed       <= 1'b0;
            drop_owed        <= 1'b0;
            late_owed        <= 1'b0;
            unscheduled_owed <= 1'b0;
            underrun_owed    <= 12'd0;
        end else begin
            admit_owed       <= &count_admit || (admit_owed && |count_admit);
            drop_owed        <= &count_drop || (drop_owed && |count_drop);
            late_owed        <= &late_scheduled || (late_owed && |late_scheduled);
            unscheduled_owed <= &late_unscheduled || (unscheduled_owed && |late_unscheduled);
            if (&count_underrun) begin
                if (underrun_owed != 12'hFFF)
                    underrun_owed <= underrun_owed + 12'd1;
            end else if (!(|count_underrun) && underrun_owed != 12'd0) begin
                underrun_owed <= underrun_owed - 12'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            count_inc      <= 8'd0;
            count_overflow <= 1'b0;
        end else begin
            count_inc[0] <= issuing && null_q && ready_run_q == 2'b00;
            count_inc[1] <= |late_scheduled || late_owed;
            count_inc[2] <= |late_unscheduled || unscheduled_owed;
            count_inc[3] <= issuing && (ready_run_q & crc_failed) != 2'b00;
            count_inc[4] <= issuing && (ready_run_q & crc_ok) != 2'b00 && (ready_run_q & crc_failed) != 2'b00;
            count_inc[5] <= |count_admit || admit_owed;
            count_inc[6] <= |count_drop || drop_owed;
            count_inc[7] <= |count_underrun || underrun_owed != 12'd0;
            count_overflow <= issuing && (ready_run_q & overflowed) != 2'b00;
        end
    end

endmodule

`default_nettype wire
