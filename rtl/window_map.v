// -----------------------------------------------------------------------------
// window_map.v  User map lookup, update flags and period sums
// -----------------------------------------------------------------------------

`default_nettype none

module window_map (
    input  wire          clk,
    input  wire          rst,
    input  wire          clk_ctrl,

    input  wire          tbl_we,
    input  wire [15:0]   tbl_addr,
    input  wire [31:0]   tbl_wdata,
    input  wire          tbl_bank,

    input  wire          order_valid,
    output reg           order_ready,
    // The comb code of an item is not needed for the windows.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [72:0]   order_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          release_start,
    input  wire          release_end,
    input  wire [1:0]    release_lost,
    output reg           item_done,
    output reg           item_bank,
    output wire          flush_due,
    output reg           flush_sized,

    input  wire          sum_valid,
    input  wire [9:0]    sum_t,
    input  wire [36:0]   lane_sum_0,
    input  wire [36:0]   lane_sum_1,
    input  wire [36:0]   lane_sum_2,
    input  wire [36:0]   lane_sum_3,

    input  wire [15:0]   slot,
    input  wire          slot_start,
    input  wire [63:0]   period_count,
    input  wire          grid_step,
    input  wire          step_notice,
    input  wire [15:0]   notice_slot,

    input  wire          ta_confirm_valid,
    input  wire [8:0]    ta_confirm_user,
    input  wire [15:0]   ta_confirm_slot,
    input  wire          ta_cancel_valid,
    input  wire [8:0]    ta_cancel_user,
    input  wire          user_release_valid,
    input  wire [8:0]    user_release_user,

    output reg           upd_valid,
    output reg  [8:0]    upd_user,
    output reg  [5:0]    upd_block,
    output reg  [35:0]   upd_power,
    output reg           upd_restart,
    output reg           upd_last,
    output reg  [3:0]    upd_row,
    output reg           upd_batch_end,

    output reg           meta_valid,
    output reg  [3:0]    meta_row,
    output reg  [152:0]  meta_data,
    output reg  [10:0]   meta_n_min,
    output reg  [5:0]    meta_target,
    output reg           meta_enable,
    output reg  [1:0]    count_inc
);

    localparam [1:0] KIND_SYMBOL   = 2'd0;
    localparam [1:0] KIND_SLOT_END = 2'd2;

    localparam [2:0] REASON_FINAL    = 3'd0;
    localparam [2:0] REASON_NULL     = 3'd1;
    localparam [2:0] REASON_SLOT_END = 3'd2;
    localparam [2:0] REASON_RELEASE  = 3'd3;
    localparam [2:0] REASON_RESTART  = 3'd4;

    // Release timer values at which a null row may no longer start and may
    // start again. The timer reads 0 in the cycle after release_start. A row
    // started at GUARD_FROM - 1 leaves its last update just before the
    // burst's first one, and a row started at GUARD_TO follows the burst's
    // last update without a gap (LAT_LANE = 1,080).
    localparam [11:0] GUARD_FROM = 12'd2043;
    localparam [11:0] GUARD_TO   = 12'd3130;

    // Saturated flag in the row metadata
    localparam META_SATURATED = 46;

    // Row metadata inside the unit, {target[5:0], enable, n_min[10:0], record[152:0]}
    localparam MW = 171;

    function [3:0] bitrev4;
        input [3:0] value;
        bitrev4 = {value[0], value[1], value[2], value[3]};
    endfunction

    function [5:0] bitrev6;
        input [5:0] value;
        bitrev6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
    endfunction

    // =========================================================================
    // Host tables
    // =========================================================================

    // User map {bank, index, window}: [8:0] user, [9] valid, [10] first,
    // [11] last_in_slot, [31:16] active mask. Settings {bank, user}: [3:0]
    // shift, [7:4] period-1, [11:8] phase, [15:12] final position, [16]
    // loop enable, [22:17] target bin. Target and enable travel together.
    reg  [31:0] map_mem      [0:2047];
    reg  [31:0] settings_mem [0:1023];
    reg  [10:0] map_addr;
    reg  [9:0]  settings_addr;
    reg  [31:0] map_r, map_q;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [31:0] settings_r, settings_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // Both tables start at zero, as the block RAMs do after configuration,
    // so an entry that the host never writes is not valid.
    integer k;

    initial begin
        for (k = 0; k < 2048; k = k + 1)
            map_mem[k] = 32'd0;
        for (k = 0; k < 1024; k = k + 1)
            settings_mem[k] = 32'd0;
    end

    always @(posedge clk_ctrl) begin
        if (tbl_we && tbl_addr[15:10] == 6'b000100)
            map_mem[{tbl_bank, tbl_addr[9:0]}] <= tbl_wdata;
        if (tbl_we && tbl_addr[15:9] == 7'b0010000)
            settings_mem[{tbl_bank, tbl_addr[8:0]}] <= tbl_wdata;
    end

    // Block RAM outputs pass a second register, which takes their slow
    // clock-to-output time off the lookup logic.
    always @(posedge clk) begin
        map_r      <= map_mem[map_addr];
        settings_r <= settings_mem[settings_addr];
        map_q      <= map_r;
        settings_q <= settings_r;
    end

    // =========================================================================
    // Period state per user
    // =========================================================================

    // {n_min[10:0], sum_an[23:0], sum_an2[33:0], symbols[10:0], slots[4:0],
    //  last_slot[15:0], latency_sum[26:0], unused, restarted, holdover, reduced,
    //  win_offset[15:0]}
    localparam SW = 148;

    reg  [SW-1:0] state_mem [0:511];
    reg  [8:0]    state_addr;
    reg  [SW-1:0] state_r, state_q;
    reg           state_we;
    reg  [SW-1:0] state_wdata;

    always @(posedge clk) begin
        if (state_we)
            state_mem[state_addr] <= state_wdata;
        state_r <= state_mem[state_addr];
        state_q <= state_r;
    end

    // The walk decides from state_q at once, and the sequencer's closes
    // from a copy registered a cycle later.
    wire        old_open = (state_q[78:68] != 11'd0);
    reg         state_open;

    always @(posedge clk)
        state_open <= old_open;

    // Close-pending users, {pending, reason[2:0], slot[15:0], shift[3:0],
    // target[6:0]}, read beside the period state. A pending period is
    // closed for every decision and its row is still to be sent.
    localparam PW = 31;
    localparam PEND = 30;

    reg  [PW-1:0] pend_mem [0:511];
    reg  [PW-1:0] pend_r, pend_q;
    reg           pend_we;
    reg  [8:0]    pend_waddr;
    reg  [PW-1:0] pend_wdata;
    reg           pend_open;
    wire          clearing;
    wire          pend_write = clearing ? state_we : pend_we;
    wire [8:0]    pend_where = clearing ? state_addr : pend_waddr;

    always @(posedge clk) begin
        if (pend_write)
            pend_mem[pend_where] <= clearing ? {PW{1'b0}} : pend_wdata;
        pend_r    <= pend_mem[state_addr];
        pend_q    <= pend_r;
        pend_open <= pend_q[PEND];
    end

    // Restart pending and effective slot of the last confirmed command,
    // {pending, slot}. Clears from the sequencer take the write port first,
    // and a host strobe waits in a register until the port is free.
    reg  [16:0] command_mem [0:511];
    reg  [8:0]  command_addr;
    reg  [16:0] command_r, command_q;
    reg         command_clear;
    reg  [8:0]  command_clear_user;
    reg         host_write;
    reg  [8:0]  host_user;
    reg  [16:0] host_word;

    always @(posedge clk) begin
        if (command_clear || clearing)
            command_mem[clearing ? state_addr : command_clear_user] <= 17'd0;
        else if (host_write)
            command_mem[host_user] <= host_word;
        command_r <= command_mem[command_addr];
        command_q <= command_r;
    end

    always @(posedge clk) begin
        if (rst) begin
            host_write <= 1'b0;
            host_user  <= 9'd0;
            host_word  <= 17'd0;
        end else begin
            if (host_write && !command_clear)
                host_write <= 1'b0;
            if (ta_confirm_valid) begin
                host_write <= 1'b1;
                host_user  <= ta_confirm_user;
                host_word  <= {1'b1, ta_confirm_slot};
            end else if (ta_cancel_valid) begin
                host_write <= 1'b1;
                host_user  <= ta_cancel_user;
                host_word  <= 17'd0;
            end
        end
    end

    // =========================================================================
    // Period counters of recent slots
    // =========================================================================

    // With the front end's full backlog of 32 symbols, items trail the slot
    // counter by up to seven slots at 0.125 ms. The counters of the last 16
    // slots are kept and looked up by the item's slot.
    localparam HISTORY_LOG2 = 4;

    reg  [63:0] count_history [0:(1 << HISTORY_LOG2) - 1];
    reg  [15:0] slot_history  [0:(1 << HISTORY_LOG2) - 1];
    reg         history_load;

    always @(posedge clk) begin
        if (rst) begin
            history_load <= 1'b0;
        end else begin
            history_load <= slot_start;
            if (history_load) begin
                count_history[slot[HISTORY_LOG2-1:0]] <= period_count;
                slot_history[slot[HISTORY_LOG2-1:0]]  <= slot;
            end
        end
    end

    // =========================================================================
    // Current item
    // =========================================================================

    reg  [1:0]  item_kind;
    reg  [15:0] item_slot;
    reg  [5:0]  item_index;
    reg         item_bank_q;
    reg  [10:0] item_n;
    reg  [1:0]  item_present;
    reg  [15:0] item_win_offset;
    reg  [15:0] item_latency;
    reg         item_holdover;

    // Counters of the slot that the sequencer works on, which is the
    // item's slot or, while a slot-end item is sized ahead, that item's slot
    reg  [15:0] count_slot;
    reg  [63:0] counts;
    reg         counts_ok;

    always @(posedge clk) begin
        counts    <= count_history[count_slot[HISTORY_LOG2-1:0]];
        counts_ok <= (slot_history[count_slot[HISTORY_LOG2-1:0]] == count_slot);
    end

    // =========================================================================
    // Window tables
    // =========================================================================

    // Two tables, one per symbol in turn, so that a symbol's windows are
    // looked up while the burst of the symbol before it still reads the
    // other. A null item uses the table of the next symbol, whose previous
    // owner finished its burst before the null item was taken. Index
    // {table, window}.
    reg  [31:0] win_valid;
    reg  [31:0] win_first;
    reg  [31:0] win_last;
    reg  [31:0] win_restart;
    reg  [31:0] win_cut;
    // The tables are read from many places at once, so they are kept as
    // registers rather than offered to the memory mapper.
    (* mem2reg *) reg  [8:0]  win_user  [0:31];
    (* mem2reg *) reg  [3:0]  win_shift [0:31];
    (* mem2reg *) reg  [6:0]  win_target [0:31];
    reg  [1:0]  table_present [0:1];
    reg  [1:0]  table_ready;
    reg         prep_table;

    // =========================================================================
    // Release requests
    // =========================================================================

    // A release waits for the next slot-end item. One that arrives after
    // that item was sized waits for the slot-end item after it, because the
    // symbol behind the sized item may already be on its way to the lanes.
    wire [8:0]  release_user;
    wire [15:0] release_slot;
    wire [2:0]  release_count;
    wire        release_full;
    wire        release_pop;
    reg  [9:0]  open_count;

    /* verilator lint_off PINCONNECTEMPTY */
    small_queue #(
        .WIDTH      (25),
        .DEPTH_LOG2 (2)
    ) u_release_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (user_release_valid),
        .push_data ({user_release_user, slot}),
        .pop       (release_pop),
        .head      ({release_user, release_slot}),
        .count     (release_count),
        .filled    (),
        .full      (release_full)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign flush_due = (open_count != 10'd0) || (release_count != 3'd0);

    // =========================================================================
    // Released symbols
    // =========================================================================

    // Links lost during each released symbol, for its burst and, in release
    // order, for its period sums
    reg  [1:0]  burst_lost;
    reg  [1:0]  lost_queue [0:1];
    reg         lost_head, lost_tail;
    reg  [1:0]  lost_count;
    wire        lost_pop;

    always @(posedge clk) begin
        if (rst) begin
            burst_lost <= 2'b00;
            lost_head  <= 1'b0;
            lost_tail  <= 1'b0;
            lost_count <= 2'd0;
        end else begin
            if (release_end) begin
                burst_lost            <= release_lost;
                lost_queue[lost_tail] <= release_lost;
                lost_tail             <= ~lost_tail;
            end
            if (lost_pop)
                lost_head <= ~lost_head;
            lost_count <= lost_count + {1'b0, release_end} - {1'b0, lost_pop};
        end
    end

    // Two bursts can be on their way, so two timers run from release_start.
    // Each guard is high while its timer reads GUARD_FROM to GUARD_TO - 1.
    reg  [11:0] since_release [0:1];
    reg  [1:0]  timer_on;
    reg  [1:0]  guard;
    reg         timer_next;
    integer     i;

    always @(posedge clk) begin
        if (rst) begin
            timer_on   <= 2'b00;
            guard      <= 2'b00;
            timer_next <= 1'b0;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (timer_on[i]) begin
                    since_release[i] <= since_release[i] + 12'd1;
                    if (since_release[i] == GUARD_FROM - 12'd1)
                        guard[i] <= 1'b1;
                    if (since_release[i] == GUARD_TO - 12'd1) begin
                        timer_on[i] <= 1'b0;
                        guard[i]    <= 1'b0;
                    end
                end
            end
            if (release_start) begin
                since_release[timer_next] <= 12'd0;
                timer_on[timer_next]      <= 1'b1;
                guard[timer_next]         <= 1'b0;
                timer_next                <= ~timer_next;
            end
        end
    end

    // =========================================================================
    // Burst datapath
    // =========================================================================

    reg         burst_table;
    reg         burst_any;
    reg         burst_valid;
    reg  [3:0]  burst_window;
    reg  [5:0]  burst_block;
    reg  [38:0] burst_total;
    reg         burst_end;

    wire [1:0]  burst_links = table_present[burst_table] & ~burst_lost;
    wire [38:0] lane_total  = (burst_links[0] ? {2'd0, lane_sum_0} + {2'd0, lane_sum_1} : 39'd0)
                            + (burst_links[1] ? {2'd0, lane_sum_2} + {2'd0, lane_sum_3} : 39'd0);

    // Window lookup, rounding add and shift take one stage each
    reg         lookup_valid;
    reg  [3:0]  lookup_window;
    reg  [5:0]  lookup_block;
    reg  [3:0]  lookup_shift;
    reg  [39:0] lookup_sum;
    reg         lookup_end;
    reg         shift_valid;
    reg  [3:0]  shift_window;
    reg  [8:0]  shift_user;
    reg         shift_restart;
    reg         shift_last;
    reg  [5:0]  shift_block;
    reg  [39:0] shift_result;
    reg         shift_end;

    // Table fields of the incoming sum
    wire [4:0]  sum_slot = {burst_table, bitrev4(sum_t[3:0])};
    reg  [3:0]  burst_shift;
    reg  [8:0]  burst_owner;
    reg         burst_in;
    reg         burst_restart;
    reg         burst_last;
    reg  [8:0]  lookup_user;
    reg         lookup_restart;
    reg         lookup_last;
    wire [38:0] burst_half  = (burst_shift == 4'd0) ? 39'd0 : (39'd1 << (burst_shift - 4'd1));
    wire        burst_over  = |shift_result[39:36];

    always @(posedge clk) begin
        if (rst) begin
            burst_any    <= 1'b0;
            burst_valid  <= 1'b0;
            burst_end    <= 1'b0;
            lookup_valid <= 1'b0;
            lookup_end   <= 1'b0;
            shift_valid  <= 1'b0;
            shift_end    <= 1'b0;
            burst_table  <= 1'b0;
        end else begin
            burst_any    <= sum_valid;
            burst_valid  <= sum_valid && table_ready[burst_table];
            burst_end    <= sum_valid && sum_t == 10'd1023;
            lookup_valid <= burst_valid && burst_in;
            lookup_end   <= burst_end;
            shift_valid  <= lookup_valid;
            shift_end    <= lookup_end;
            if (shift_end)
                burst_table <= ~burst_table;
        end
        burst_window  <= bitrev4(sum_t[3:0]);
        burst_shift   <= win_shift[sum_slot];
        burst_owner   <= win_user[sum_slot];
        burst_in      <= win_valid[sum_slot];
        burst_restart <= win_restart[sum_slot];
        burst_last    <= win_last[sum_slot];
        lookup_user   <= burst_owner;
        lookup_restart <= burst_restart;
        lookup_last   <= burst_last;
        burst_block   <= bitrev6(sum_t[9:4]);
        burst_total   <= lane_total;
        lookup_window <= burst_window;
        lookup_block  <= burst_block;
        lookup_shift  <= burst_shift;
        lookup_sum    <= {1'b0, burst_total} + {1'b0, burst_half};
        shift_window  <= lookup_window;
        shift_user    <= lookup_user;
        shift_restart <= lookup_restart;
        shift_last    <= lookup_last;
        shift_block   <= lookup_block;
        shift_result  <= lookup_sum >> lookup_shift;
    end

    // =========================================================================
    // Saturation per user
    // =========================================================================

    // The period's saturated flag is kept in update order beside the
    // accumulator rather than in the period state, because the state of a
    // symbol is written before its burst. It is set by a saturated update,
    // cleared by the first update of a restarted period and read and cleared
    // by the last update of a closing row. No write depends on the read.
    // The record's read is made two cycles ahead and passes a register, to
    // keep the store's clock-to-output time off the record, and the two
    // writes made in between are taken from a short history instead. The
    // history also covers a read that meets a write, so the store's own
    // read-during-write result is never used.
    (* no_rw_check *) reg sat_mem [0:511];
    wire [8:0]  burst_user = shift_user;
    reg  [8:0]  sat_addr;
    reg         sat_clearing;
    reg         sat_read;
    reg         sat_q;
    reg  [1:0]  sat_done_we;
    reg  [1:0]  sat_done_data;
    reg  [8:0]  sat_done_addr [0:1];
    reg         emit_active;
    reg  [5:0]  emit_block;
    reg         emit_close;
    reg  [MW-1:0] head_meta;
    reg  [8:0]  head_user;
    wire        burst_close = shift_valid && shift_block == 6'd63 && shift_last;
    wire        burst_fresh = shift_restart && shift_block == 6'd0;
    wire        sat_we      = sat_clearing || emit_close
                              || (shift_valid && (burst_close || burst_fresh || burst_over));
    wire        sat_wdata   = !sat_clearing && shift_valid && !burst_close && burst_over;
    wire [8:0]  sat_raddr   = burst_any ? burst_owner : head_user;
    wire [8:0]  sat_user    = shift_valid ? shift_user : head_user;
    wire        sat_hit_0   = sat_done_we[0] && sat_done_addr[0] == sat_user;
    wire        sat_hit_1   = sat_done_we[1] && sat_done_addr[1] == sat_user;
    wire        sat_old     = sat_hit_0 ? sat_done_data[0] : sat_hit_1 ? sat_done_data[1] : sat_q;

    always @(posedge clk) begin
        sat_clearing <= clearing;
        sat_addr     <= clearing ? state_addr : lookup_valid ? lookup_user : head_user;
        if (sat_we)
            sat_mem[sat_addr] <= sat_wdata;
        sat_read <= sat_mem[sat_raddr];
        sat_q    <= sat_read;

        sat_done_we      <= {sat_done_we[0], sat_we};
        sat_done_data    <= {sat_done_data[0], sat_wdata};
        sat_done_addr[0] <= sat_addr;
        sat_done_addr[1] <= sat_done_addr[0];
    end

    // Metadata of the burst's closing rows, written before the burst
    reg  [MW-1:0] close_meta [0:15];
    reg           close_we;
    reg  [3:0]    close_window;
    reg  [MW-1:0] close_data;
    wire [MW-1:0] close_head = close_meta[shift_window];

    always @(posedge clk) begin
        if (close_we)
            close_meta[close_window] <= close_data;
    end

    // =========================================================================
    // Null and flush rows
    // =========================================================================

    // Metadata of each closed row, in order
    reg  [MW-1:0] row_mem [0:15];
    reg  [3:0]   row_wr, row_rd;
    reg  [4:0]   row_level;
    reg          row_push;
    reg  [MW-1:0] row_data;
    wire         row_pop   = emit_close;

    // Room for a row, registered. It misses a push decided in the cycle
    // before, so the sequencer never decides two pushes in adjacent cycles.
    reg          row_space;

    // Fill tests of the emit decision, registered with the level
    reg          level_one;
    reg          level_two;
    wire [4:0]   level_next = row_level + {4'd0, row_push} - {4'd0, row_pop};

    // The head row is registered and read a row ahead while the head row
    // leaves, so back-to-back rows see no stale head.
    wire [3:0]    row_next = row_pop ? row_rd + 4'd1 : row_rd;
    wire [MW-1:0] next_head = row_mem[row_next];

    always @(posedge clk) begin
        head_user <= next_head[152:144];
        head_meta <= next_head;
    end

    always @(posedge clk) begin
        if (row_push)
            row_mem[row_wr] <= row_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            row_wr    <= 4'd0;
            row_rd    <= 4'd0;
            row_level <= 5'd0;
            row_space <= 1'b0;
            level_one <= 1'b0;
            level_two <= 1'b0;
        end else begin
            if (row_push)
                row_wr <= row_wr + 4'd1;
            if (row_pop)
                row_rd <= row_rd + 4'd1;
            row_level <= level_next;
            level_one <= level_next != 5'd0;
            level_two <= level_next > 5'd1;
            row_space <= (row_level < 5'd15) || (row_level == 5'd15 && !row_push);
        end
    end

    // A row starts only where it ends before the next burst. Rows queued
    // behind a released symbol therefore wait for its burst. The last burst
    // stage does not block, because a row's first update leaves two cycles
    // after its start.
    //
    // Rows that follow each other without a gap form one batch of up to 16,
    // numbered from 0.
    //
    // The decision is written out from registered tests, so that the batch
    // end reaches the hold counters through two LUT levels. sum_valid is
    // the only term that is not a register of this unit.
    reg  [3:0]  batch_row;
    reg         batch_last;
    reg         batch_open;
    reg         held_back;
    reg         close_refused;
    wire        emit_next    = (emit_close ? level_two : level_one) && !held_back && !sum_valid;
    wire        emit_join    = emit_next && !batch_last;
    wire        emit_start   = emit_next && batch_open;
    wire        rows_done    = close_refused || (emit_close && sum_valid);
    wire        batch_done   = shift_end || rows_done;

    // held_back is the guard or a burst stage in this cycle, and
    // close_refused a row ending in this cycle that no row of the queue can
    // join for a reason other than sum_valid. Both are decided from the
    // next values of their terms.
    wire [1:0]  guard_next;
    wire        held_next  = |guard_next || sum_valid || burst_any;
    wire        close_next = !emit_close && emit_active && emit_block == 6'd62;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_guard_next
            assign guard_next[half] = (release_start && timer_next == half) ? 1'b0
                                    : (timer_on[half] && since_release[half] == GUARD_TO - 12'd1) ? 1'b0
                                    : (timer_on[half] && since_release[half] == GUARD_FROM - 12'd1) ? 1'b1
                                    : guard[half];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            held_back     <= 1'b0;
            close_refused <= 1'b0;
        end else begin
            held_back     <= held_next;
            close_refused <= close_next && (level_next < 5'd2 || batch_last || held_next);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            batch_row  <= 4'd0;
            batch_last <= 1'b0;
        end else if (emit_close) begin
            batch_row  <= emit_join ? batch_row + 4'd1 : 4'd0;
            batch_last <= emit_join && batch_row == 4'd14;
        end
    end

    // =========================================================================
    // Estimator halves
    // =========================================================================

    // The estimator keeps every batch in one of its two halves for up to 627
    // cycles after its end and drops a batch that finds both held. Each half
    // is modelled here by a count of the cycles it is still held, loaded at
    // every batch end, bursts included.
    localparam [10:0] HALF_HOLD = 11'd640;

    reg  [10:0] hold_a, hold_b;
    reg         idle_a, idle_b;
    reg  [10:0] hold_longer;
    reg         half_free;
    reg  [1:0]  batch_blank;

    // The idle flags are the zero tests of the counts, kept as registers
    wire        load_a = batch_done && idle_a;
    wire        load_b = batch_done && !idle_a;

    always @(posedge clk) begin
        if (rst) begin
            hold_a <= 11'd0;
            hold_b <= 11'd0;
            idle_a <= 1'b1;
            idle_b <= 1'b1;
        end else begin
            if (load_a)
                hold_a <= HALF_HOLD;
            else if (!idle_a)
                hold_a <= hold_a - 11'd1;
            if (load_b)
                hold_b <= HALF_HOLD;
            else if (!idle_b)
                hold_b <= hold_b - 11'd1;
            idle_a <= !load_a && (idle_a || hold_a == 11'd1);
            idle_b <= !load_b && (idle_b || hold_b == 11'd1);
        end
    end

    // A batch of pending rows starts only with a half free, and only where
    // the other half is released before the next burst can begin, so that
    // the burst finds a half too. Holds and release timers move in step, so
    // their sum is fixed and a registered test stays valid. The test is
    // blanked for two cycles after a batch of rows ends, until the counts
    // show it. A burst's end is not waited for, because the drain behind it
    // needs the whole window: a burst always leaves the other half free and
    // ends at most 1,085 cycles after the next release_start, so its own
    // hold of 640 cycles meets the test.
    wire [12:0] reach_0 = {1'b0, since_release[0]} + {2'b00, hold_longer};
    wire [12:0] reach_1 = {1'b0, since_release[1]} + {2'b00, hold_longer};
    wire        clear_0 = !timer_on[0] || since_release[0] >= GUARD_FROM
                          || reach_0 <= {1'b0, GUARD_FROM};
    wire        clear_1 = !timer_on[1] || since_release[1] >= GUARD_FROM
                          || reach_1 <= {1'b0, GUARD_FROM};

    always @(posedge clk) begin
        if (rst) begin
            hold_longer <= 11'd0;
            half_free   <= 1'b1;
            batch_blank <= 2'b00;
            batch_open  <= 1'b0;
        end else begin
            hold_longer <= (hold_a > hold_b) ? hold_a : hold_b;
            half_free   <= idle_a || idle_b;
            batch_blank <= {batch_blank[0], rows_done};
            batch_open  <= half_free && clear_0 && clear_1 && !rows_done && batch_blank == 2'b00;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            emit_active <= 1'b0;
            emit_block  <= 6'd0;
            emit_close  <= 1'b0;
        end else if (emit_close) begin
            emit_active <= emit_join;
            emit_block  <= 6'd0;
            emit_close  <= 1'b0;
        end else if (!emit_active) begin
            emit_active <= emit_start;
            emit_block  <= 6'd0;
            emit_close  <= 1'b0;
        end else begin
            emit_block  <= emit_block + 6'd1;
            emit_close  <= (emit_block == 6'd62);
        end
    end

    // =========================================================================
    // Close-pending rows
    // =========================================================================

    // A pending row is queued only where it starts at once or behind the
    // row now leaving, and ends 140 cycles ahead of every known burst.
    // The window before a released symbol's burst is then left to that
    // symbol's own pending rows, which are queued before it opens.
    localparam [11:0] CLOSER_LEAD = 12'd140;

    // Decided a cycle ahead. The row now leaving must be four cycles from
    // its end and must not be the 16th of its batch, so a row queued behind
    // it joins the batch. A row that missed the join would wait for a free
    // half and could be stranded behind a burst.
    wire closer_room = (!timer_on[0] || since_release[0] < GUARD_FROM - CLOSER_LEAD)
                    && (!timer_on[1] || since_release[1] < GUARD_FROM - CLOSER_LEAD);
    reg  closer_go;

    always @(posedge clk)
        closer_go <= closer_room
                     && ((row_level == 5'd0 && !emit_active && batch_open && !rows_done)
                         || (row_level == 5'd1 && emit_active && emit_block < 6'd60
                             && !batch_last));

    // Users marked by a null pass are listed and closed in marking order
    // ahead of the user-order sweep, which visits one user per six cycles
    // and takes the slot-end, grid-step and release marks. A null user that
    // finds the list full is left to the sweep.
    reg         urgent_push;
    reg  [8:0]  urgent_user;
    reg         urgent_pop;
    wire [8:0]  urgent_head;
    wire        urgent_any;

    /* verilator lint_off PINCONNECTEMPTY */
    small_queue #(
        .WIDTH      (9),
        .DEPTH_LOG2 (6)
    ) u_urgent_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (urgent_push),
        .push_data (urgent_user),
        .pop       (urgent_pop),
        .head      (urgent_head),
        .count     (),
        .filled    (urgent_any),
        .full      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    // Update stream
    // =========================================================================

    always @(posedge clk) begin
        if (rst) begin
            upd_valid     <= 1'b0;
            upd_user      <= 9'd0;
            upd_block     <= 6'd0;
            upd_power     <= 36'd0;
            upd_restart   <= 1'b0;
            upd_last      <= 1'b0;
            upd_row       <= 4'd0;
            upd_batch_end <= 1'b0;
            meta_valid    <= 1'b0;
            meta_row      <= 4'd0;
            meta_data     <= 153'd0;
            meta_n_min    <= 11'd0;
            meta_target   <= 6'd0;
            meta_enable   <= 1'b0;
        end else begin
            upd_valid     <= shift_valid || emit_active;
            upd_batch_end <= shift_end || (emit_close && !emit_join);
            meta_valid    <= burst_close || emit_close;

            if (shift_valid) begin
                upd_user    <= burst_user;
                upd_block   <= shift_block;
                upd_power   <= burst_over ? 36'hF_FFFF_FFFF : shift_result[35:0];
                upd_restart <= shift_restart;
                upd_last    <= shift_last;
                upd_row     <= shift_window;
            end else begin
                upd_user    <= head_user;
                upd_block   <= emit_block;
                upd_power   <= 36'd0;
                upd_restart <= 1'b0;
                upd_last    <= 1'b1;
                upd_row     <= batch_row;
            end

            if (burst_close) begin
                meta_row  <= shift_window;
                {meta_target, meta_enable, meta_n_min, meta_data} <= close_head;
                meta_data[META_SATURATED] <= sat_old || burst_over;
            end else if (emit_close) begin
                meta_row  <= batch_row;
                {meta_target, meta_enable, meta_n_min, meta_data} <= head_meta;
                meta_data[META_SATURATED] <= sat_old;
            end
        end
    end

    // =========================================================================
    // Period arithmetic
    // =========================================================================

    // A*N needs no multiplier (A is 4 or 8), A*N^2 takes one registered product.
    reg  [1:0]  post_links;
    reg  [13:0] item_an;
    reg  [10:0] item_n_q;
    reg  [24:0] item_an2;

    always @(posedge clk) begin
        item_an  <= (post_links == 2'b11) ? {item_n, 3'd0}
                  : (post_links == 2'b00) ? 14'd0 : {1'b0, item_n, 2'd0};
        item_n_q <= item_n;
        item_an2 <= item_an * item_n_q;
    end

    reg  [4:0]    step;
    reg  [15:0]   pass_left;
    wire [3:0]    step_window = bitrev4(step[3:0]);
    wire [4:0]    step_slot   = {prep_table, step_window};
    reg  [8:0]    step_user;
    reg  [3:0]    step_shift;
    reg  [6:0]    step_target;
    reg  [8:0]    pick_user   [0:3];
    reg  [3:0]    pick_shift  [0:3];
    reg  [6:0]    pick_target [0:3];
    reg  [SW-1:0] post_base;
    reg  [SW-1:0] post_state;
    reg  [SW-1:0] post_state_q;
    reg           post_restart;
    reg           post_first;
    reg           post_new_slot;
    reg           post_new_min;
    reg           post_last;
    reg           post_cut;
    reg           post_opened;
    reg           post_was_open;

    // The window's fields are read from the table in two registered steps,
    // eight ways and then four, and are valid two cycles after the step.
    integer g;

    always @(posedge clk) begin
        for (g = 0; g < 4; g = g + 1) begin
            pick_user[g]   <= win_user[{prep_table, step[0], step[1], g[1:0]}];
            pick_shift[g]  <= win_shift[{prep_table, step[0], step[1], g[1:0]}];
            pick_target[g] <= win_target[{prep_table, step[0], step[1], g[1:0]}];
        end
        step_user   <= pick_user[{step[2], step[3]}];
        step_shift  <= pick_shift[{step[2], step[3]}];
        step_target <= pick_target[{step[2], step[3]}];
    end

    always @(*) begin
        post_state = post_base;
        if (post_first) begin
            if (post_new_min)
                post_state[147:137] = item_n;
            post_state[136:113] = post_state[136:113] + {10'd0, item_an};
            post_state[112:79]  = post_state[112:79] + {9'd0, item_an2};
            post_state[78:68]   = post_state[78:68] + 11'd1;
            if (post_new_slot) begin
                post_state[67:63] = post_state[67:63] + 5'd1;
                post_state[62:47] = item_slot;
            end
            post_state[46:20]   = post_state[46:20] + {11'd0, item_latency};
            post_state[16]      = post_state[16] | (post_links != 2'b11);
            post_state[17]      = post_state[17] | item_holdover;
            post_state[15:0]    = item_win_offset;
        end
    end

    // The period state is written only in the post-pass and cleared
    // elsewhere, so its write data needs no enable.
    reg           post_keep;

    always @(posedge clk)
        state_wdata <= post_keep ? post_state_q : {SW{1'b0}};

    // The last slot of a period stays internal.
    /* verilator lint_off UNUSEDSIGNAL */
    function [MW-1:0] pack_meta;
        input [8:0]    user;
        input [2:0]    reason;
        input [3:0]    shift;
        input [6:0]    target;
        input [15:0]   close_slot;
        input [SW-1:0] period;
        begin
            pack_meta = {target, period[147:137],
                         user, reason, shift, close_slot, period[136:113], period[112:79],
                         period[78:68], period[67:63], period[19:16], period[46:20],
                         period[15:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // =========================================================================
    // Step of the slot grid
    // =========================================================================

    // The slot-end item of the slot before the step, or of a later slot,
    // closes every period still open. step_last is that slot.
    reg         step_pending;
    reg  [15:0] step_last;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] step_gap = count_slot - step_last;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        step_due = step_pending && !step_gap[15];

    // A step notice names the slot that an expected step will keep. The
    // user's last window of that slot closes its period, and the slot-end
    // item of that slot or a later one closes every period still open.
    reg         notice_pending;
    reg  [15:0] notice_last;
    reg         item_cut;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] notice_gap = count_slot - notice_last;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        notice_due = notice_pending && !notice_gap[15];

    // =========================================================================
    // Sequencer
    // =========================================================================

    // Items are taken in order, and every period state change is made here
    // in that order. A symbol's windows are looked up as soon as it is
    // taken and its sums written once its release has ended, both before
    // its burst. Closes of null passes, releases and slot ends become rows
    // for the emitter.
    localparam [5:0] M_IDLE       = 6'd0;
    localparam [5:0] M_PRE        = 6'd1;
    localparam [5:0] M_POST_HOLD  = 6'd2;
    localparam [5:0] M_POST_ADDR  = 6'd3;
    localparam [5:0] M_POST_SEL   = 6'd4;
    localparam [5:0] M_POST_READ  = 6'd5;
    localparam [5:0] M_POST_WAIT  = 6'd6;
    localparam [5:0] M_POST_CALC  = 6'd7;
    localparam [5:0] M_POST_WRITE = 6'd8;
    localparam [5:0] M_CHECK_ADDR = 6'd9;
    localparam [5:0] M_CHECK_SEL  = 6'd10;
    localparam [5:0] M_CHECK_READ = 6'd11;
    localparam [5:0] M_CHECK_WAIT = 6'd12;
    localparam [5:0] M_CHECK_TEST = 6'd13;
    localparam [5:0] M_CHECK_END  = 6'd14;
    localparam [5:0] M_RELEASES   = 6'd15;
    localparam [5:0] M_SCAN_START = 6'd16;
    localparam [5:0] M_SCAN       = 6'd17;
    localparam [5:0] M_FLUSH_READ = 6'd20;
    localparam [5:0] M_FLUSH_WAIT = 6'd21;
    localparam [5:0] M_FLUSH_SET  = 6'd22;
    localparam [5:0] M_CLOSE      = 6'd23;
    localparam [5:0] M_DONE       = 6'd26;
    localparam [5:0] M_CLEAR      = 6'd27;
    localparam [5:0] M_POST_PICK  = 6'd28;
    localparam [5:0] M_POST_SUM   = 6'd29;
    localparam [5:0] M_CHECK_PICK = 6'd30;
    localparam [5:0] M_CHECK_OPEN = 6'd31;
    localparam [5:0] M_DRAIN_ADDR = 6'd18;
    localparam [5:0] M_DRAIN_PICK = 6'd19;
    localparam [5:0] M_DRAIN_SEL  = 6'd32;
    localparam [5:0] M_DRAIN_READ = 6'd33;
    localparam [5:0] M_DRAIN_WAIT = 6'd34;
    localparam [5:0] M_DRAIN_OPEN = 6'd35;
    localparam [5:0] M_DRAIN_TEST = 6'd36;
    localparam [5:0] M_SWEEP_SEL  = 6'd37;
    localparam [5:0] M_SWEEP_READ = 6'd38;
    localparam [5:0] M_SWEEP_WAIT = 6'd39;
    localparam [5:0] M_SWEEP_OPEN = 6'd40;
    localparam [5:0] M_SWEEP_TEST = 6'd24;

    (* fsm_encoding = "one-hot" *)
    reg  [5:0]  mode;
    reg  [4:0]  pre_issue;
    reg  [7:0]  pre_valid;
    reg  [4:0]  decide_slot;
    reg         decide_active;
    reg         decide_first;
    reg         decide_last;
    reg         decide_restart;
    reg         decide_cut;
    reg  [8:0]  decide_user;
    reg  [3:0]  decide_shift;
    reg  [6:0]  decide_target;
    reg  [3:0]  pre_window [1:7];
    reg  [31:0] pre_entry  [4:7];
    reg  [3:0]  pre_count;
    reg  [3:0]  pre_period;
    reg  [3:0]  pre_phase;
    reg  [3:0]  pre_final;
    reg  [3:0]  pre_shift;
    reg  [6:0]  pre_target;
    reg         pre_pending;
    reg         pre_reached;
    reg         item_sized;
    reg  [2:0]  item_releases;

    // One walk over all users serves both the sizing of a slot-end item
    // ahead of it (counting) and its own flush (closing). Reads stream one
    // user per cycle and are decided four cycles later. A close stops the
    // stream, reads the user's state again, and the walk goes on from the
    // next user.
    reg         scan_step;
    reg         scan_bank;
    reg  [8:0]  scan_user;
    reg         scan_issued;
    reg  [4:0]  scan_valid;
    reg  [8:0]  scan_who [1:5];
    reg         scan_hit;
    reg         scan_final_hit;
    reg         scan_open;
    reg  [3:0]  scan_count;
    reg  [3:0]  scan_period;
    reg  [3:0]  scan_phase;
    reg  [3:0]  scan_final;
    reg  [3:0]  scan_shift, scan_shift_d;
    reg  [6:0]  scan_target, scan_target_d;

    // Close-pending users and the sweep over them
    reg  [9:0]  pending_count;
    reg  [8:0]  sweep_user;
    reg  [8:0]  sweep_who;
    reg         sweep_urgent;
    reg         sweep_return;

    // Row being closed
    reg  [8:0]  flush_user;
    reg  [15:0] flush_slot;
    reg  [3:0]  flush_shift;
    reg  [6:0]  flush_target;
    wire [MW-1:0] pending_row = pack_meta(sweep_who, pend_q[29:27], pend_q[10:7], pend_q[6:0],
                                          pend_q[26:11], state_q);

    // Releases counted when a slot-end item is sized
    reg         peek_done;
    reg  [2:0]  peek_releases;
    integer     w;

    // The sweep leaves a symbol's release time only for the release end
    // and for a slot-end item still to be sized. Items behind the symbol
    // cannot be taken before its release ends, so pending rows go first.
    wire        peek_due    = order_valid && !order_ready && order_data[72:71] == KIND_SLOT_END
                              && !peek_done;
    wire        sweep_yield = (lost_count != 2'd0) || (sweep_return ? peek_due : order_valid);

    assign release_pop = (mode == M_RELEASES) && (item_releases != 3'd0);
    assign clearing    = (mode == M_CLEAR);
    assign lost_pop    = (mode == M_POST_HOLD) && (lost_count != 2'd0);

    // Pre-pass stage 6 registers the settings fields and the user's counter,
    // stage 7 decides the window's flags and stage 8 writes them.
    wire [31:0] entry         = pre_entry[7];
    wire        entry_active  = entry[9] && entry[16 + item_slot[3:0]];
    wire [4:0]  entry_offset  = {1'b0, pre_count} - {1'b0, pre_phase};
    wire [3:0]  entry_pos     = entry_offset[4] ? entry_offset[3:0] + pre_period + 4'd1
                                                : entry_offset[3:0];
    wire        entry_last    = entry[11] && counts_ok && entry_pos == pre_final;
    wire        entry_restart = item_kind == KIND_SYMBOL && entry[10] && pre_pending && pre_reached;
    wire [4:0]  pre_slot      = {prep_table, pre_window[7]};

    wire [4:0]  scan_offset = {1'b0, scan_count} - {1'b0, scan_phase};
    wire [3:0]  scan_pos    = scan_offset[4] ? scan_offset[3:0] + scan_period + 4'd1
                                             : scan_offset[3:0];

    always @(posedge clk) begin
        if (rst) begin
            mode            <= M_CLEAR;
            step            <= 5'd0;
            pre_issue       <= 5'd0;
            pre_valid       <= 8'd0;
            order_ready     <= 1'b0;
            item_done       <= 1'b0;
            item_bank       <= 1'b0;
            item_kind       <= KIND_SYMBOL;
            item_slot       <= 16'd0;
            item_index      <= 6'd0;
            item_bank_q     <= 1'b0;
            item_n          <= 11'd0;
            item_present    <= 2'b00;
            item_win_offset <= 16'd0;
            item_latency    <= 16'd0;
            item_holdover   <= 1'b0;
            item_sized      <= 1'b0;
            item_releases   <= 3'd0;
            count_slot      <= 16'd0;
            flush_sized     <= 1'b0;
            peek_done       <= 1'b0;
            peek_releases   <= 3'd0;
            pend_we         <= 1'b0;
            pend_waddr      <= 9'd0;
            pend_wdata      <= {PW{1'b0}};
            pending_count   <= 10'd0;
            urgent_push     <= 1'b0;
            urgent_user     <= 9'd0;
            urgent_pop      <= 1'b0;
            sweep_user      <= 9'd0;
            sweep_who       <= 9'd0;
            sweep_urgent    <= 1'b0;
            sweep_return    <= 1'b0;
            map_addr        <= 11'd0;
            settings_addr   <= 10'd0;
            command_addr    <= 9'd0;
            command_clear   <= 1'b0;
            command_clear_user <= 9'd0;
            state_addr      <= 9'd0;
            state_we        <= 1'b0;
            post_keep       <= 1'b0;
            close_we        <= 1'b0;
            close_window    <= 4'd0;
            close_data      <= {MW{1'b0}};
            row_push        <= 1'b0;
            row_data        <= {MW{1'b0}};
            win_valid       <= 32'd0;
            win_first       <= 32'd0;
            win_last        <= 32'd0;
            win_restart     <= 32'd0;
            win_cut         <= 32'd0;
            table_ready     <= 2'b00;
            prep_table      <= 1'b0;
            post_links      <= 2'b00;
            scan_step       <= 1'b0;
            scan_bank       <= 1'b0;
            scan_user       <= 9'd0;
            scan_issued     <= 1'b0;
            scan_valid      <= 5'b00000;
            flush_user      <= 9'd0;
            flush_slot      <= 16'd0;
            flush_shift     <= 4'd0;
            flush_target    <= 7'd0;
            open_count      <= 10'd0;
            step_pending    <= 1'b0;
            step_last       <= 16'd0;
            notice_pending  <= 1'b0;
            notice_last     <= 16'd0;
            item_cut        <= 1'b0;
            count_inc       <= 2'b00;
        end else begin
            order_ready   <= 1'b0;
            item_done     <= 1'b0;
            flush_sized   <= 1'b0;
            state_we      <= 1'b0;
            close_we      <= 1'b0;
            row_push      <= 1'b0;
            post_keep     <= 1'b0;
            pend_we       <= 1'b0;
            urgent_push   <= 1'b0;
            urgent_pop    <= 1'b0;
            row_data      <= pending_row;
            count_inc     <= {user_release_valid && release_full, 1'b0};

            command_clear <= 1'b0;

            if (shift_valid && burst_over)
                count_inc[0] <= 1'b1;

            // A burst frees its table
            if (shift_end)
                table_ready[burst_table] <= 1'b0;

            case (mode)
                M_IDLE: begin
                    if (order_valid && !order_ready) begin
                        order_ready     <= 1'b1;
                        item_kind       <= order_data[72:71];
                        item_slot       <= order_data[70:55];
                        count_slot      <= order_data[70:55];
                        item_index      <= order_data[54:49];
                        item_bank_q     <= order_data[48];
                        item_n          <= order_data[47:37];
                        item_present    <= order_data[34:33];
                        item_win_offset <= order_data[32:17];
                        item_latency    <= order_data[16:1];
                        item_holdover   <= order_data[0];
                        item_cut        <= notice_pending && order_data[70:55] == notice_last;
                        item_sized      <= peek_done;
                        item_releases   <= peek_done ? peek_releases : release_count;
                        if (order_data[72:71] == KIND_SLOT_END)
                            peek_done <= 1'b0;
                        table_present[prep_table] <= order_data[34:33];
                        win_valid[prep_table * 16 +: 16]   <= 16'd0;
                        win_first[prep_table * 16 +: 16]   <= 16'd0;
                        win_last[prep_table * 16 +: 16]    <= 16'd0;
                        win_restart[prep_table * 16 +: 16] <= 16'd0;
                        win_cut[prep_table * 16 +: 16]     <= 16'd0;
                        step            <= 5'd0;
                        pre_issue       <= 5'd0;
                        mode            <= (order_data[72:71] == KIND_SLOT_END) ? M_RELEASES : M_PRE;
                    end else if (!order_valid && pending_count != 10'd0) begin
                        sweep_return <= 1'b0;
                        mode         <= M_SWEEP_SEL;
                    end
                end

                // ---- pre-pass over the windows in burst order
                M_PRE: begin
                    pre_valid <= {pre_valid[6:0], pre_issue != 5'd16};
                    if (pre_issue != 5'd16) begin
                        map_addr      <= {item_bank_q, item_index, bitrev4(pre_issue[3:0])};
                        pre_window[1] <= bitrev4(pre_issue[3:0]);
                        pre_issue     <= pre_issue + 5'd1;
                    end
                    pre_window[2] <= pre_window[1];
                    pre_window[3] <= pre_window[2];
                    pre_window[4] <= pre_window[3];
                    pre_window[5] <= pre_window[4];
                    pre_window[6] <= pre_window[5];
                    pre_window[7] <= pre_window[6];
                    pre_entry[4]  <= map_q;
                    pre_entry[5]  <= pre_entry[4];
                    pre_entry[6]  <= pre_entry[5];
                    pre_entry[7]  <= pre_entry[6];
                    pre_count     <= counts[4*settings_q[7:4] +: 4];
                    pre_period    <= settings_q[7:4];
                    pre_phase     <= settings_q[11:8];
                    pre_final     <= settings_q[15:12];
                    pre_shift     <= settings_q[3:0];
                    pre_target    <= settings_q[22:16];
                    pre_pending   <= command_q[16];
                    pre_reached   <= $signed(item_slot - command_q[15:0]) >= $signed(16'd0);
                    if (pre_valid[2]) begin
                        settings_addr  <= {item_bank_q, map_q[8:0]};
                        command_addr   <= map_q[8:0];
                    end
                    decide_slot    <= pre_slot;
                    decide_active  <= entry_active;
                    decide_first   <= entry_active && entry[10] && item_kind == KIND_SYMBOL;
                    decide_last    <= entry_active && (entry_last || (entry[11] && item_cut));
                    decide_cut     <= entry_active && entry[11] && item_cut && !entry_last;
                    decide_restart <= entry_active && entry_restart;
                    decide_user    <= entry[8:0];
                    decide_shift   <= pre_shift;
                    decide_target  <= pre_target;
                    if (pre_valid[7]) begin
                        win_valid[decide_slot]   <= decide_active;
                        win_first[decide_slot]   <= decide_first;
                        win_user[decide_slot]    <= decide_user;
                        win_shift[decide_slot]   <= decide_shift;
                        win_target[decide_slot]  <= decide_target;
                        win_last[decide_slot]    <= decide_last;
                        win_restart[decide_slot] <= decide_restart;
                        win_cut[decide_slot]     <= decide_cut;
                        if (decide_restart) begin
                            command_clear      <= 1'b1;
                            command_clear_user <= decide_user;
                        end
                    end
                    if (pre_issue == 5'd16 && pre_valid == 8'd0) begin
                        step <= 5'd0;
                        for (w = 0; w < 16; w = w + 1)
                            pass_left[w] <= (item_kind == KIND_SYMBOL)
                                            ? win_valid[{prep_table, bitrev4(w[3:0])}]
                                            : win_last[{prep_table, bitrev4(w[3:0])}];
                        if (item_kind == KIND_SYMBOL) begin
                            table_ready[prep_table] <= 1'b1;
                            mode <= M_DRAIN_ADDR;
                        end else begin
                            mode <= M_CHECK_ADDR;
                        end
                    end
                end

                // ---- post-pass: period sums and closes, after the release
                // While the release runs, a slot-end item waiting behind the
                // symbol is sized, so that symbol_align can set aside its
                // windows before the next release. The symbol's own windows
                // decide who will be open after it.
                M_POST_HOLD: begin
                    if (lost_count != 2'd0) begin
                        post_links <= item_present & ~lost_queue[lost_head];
                        mode       <= M_POST_ADDR;
                    end else if (peek_due) begin
                        peek_releases <= release_count;
                        peek_done     <= 1'b1;
                        flush_sized   <= 1'b1;
                    end else if (pending_count != 10'd0) begin
                        sweep_return <= 1'b1;
                        mode         <= M_SWEEP_SEL;
                    end
                end

                // ---- drain: pending rows of the symbol's own users, ahead
                // of its burst and its sums
                M_DRAIN_ADDR: begin
                    if (step[4]) begin
                        step <= 5'd0;
                        for (w = 0; w < 16; w = w + 1)
                            pass_left[w] <= win_valid[{prep_table, bitrev4(w[3:0])}];
                        mode <= M_POST_HOLD;
                    end else if (pass_left[0] && pending_count != 10'd0) begin
                        mode <= M_DRAIN_PICK;
                    end else begin
                        step      <= step + 5'd1;
                        pass_left <= pass_left >> 1;
                    end
                end

                M_DRAIN_PICK: begin
                    mode <= M_DRAIN_SEL;
                end

                M_DRAIN_SEL: begin
                    state_addr <= step_user;
                    sweep_who  <= step_user;
                    mode       <= M_DRAIN_READ;
                end

                M_DRAIN_READ: begin
                    mode <= M_DRAIN_WAIT;
                end

                M_DRAIN_WAIT: begin
                    mode <= M_DRAIN_OPEN;
                end

                M_DRAIN_OPEN: begin
                    mode <= M_DRAIN_TEST;
                end

                M_DRAIN_TEST: begin
                    if (!pend_open) begin
                        step      <= step + 5'd1;
                        pass_left <= pass_left >> 1;
                        mode      <= M_DRAIN_ADDR;
                    end else if (row_space) begin
                        row_push      <= 1'b1;
                        
                        state_we      <= 1'b1;
                        pend_we       <= 1'b1;
                        pend_waddr    <= sweep_who;
                        pend_wdata    <= {PW{1'b0}};
                        pending_count <= pending_count - 10'd1;
                        step          <= step + 5'd1;
                        pass_left     <= pass_left >> 1;
                        mode          <= M_DRAIN_ADDR;
                    end
                end

                // ---- sweep: one pending row where it fits, listed users
                // first, then in user order
                M_SWEEP_SEL: begin
                    sweep_urgent <= urgent_any;
                    sweep_who    <= urgent_any ? urgent_head : sweep_user;
                    state_addr   <= urgent_any ? urgent_head : sweep_user;
                    mode         <= M_SWEEP_READ;
                end

                M_SWEEP_READ: begin
                    mode <= M_SWEEP_WAIT;
                end

                M_SWEEP_WAIT: begin
                    mode <= M_SWEEP_OPEN;
                end

                M_SWEEP_OPEN: begin
                    mode <= M_SWEEP_TEST;
                end

                M_SWEEP_TEST: begin
                    if (!pend_open || closer_go) begin
                        urgent_pop <= sweep_urgent;
                        if (!sweep_urgent)
                            sweep_user <= sweep_user + 9'd1;
                        mode <= sweep_return ? M_POST_HOLD : M_IDLE;
                    end else if (sweep_yield) begin
                        mode <= sweep_return ? M_POST_HOLD : M_IDLE;
                    end
                    if (pend_open && closer_go) begin
                        row_push      <= 1'b1;
                        
                        state_we      <= 1'b1;
                        pend_we       <= 1'b1;
                        pend_waddr    <= sweep_who;
                        pend_wdata    <= {PW{1'b0}};
                        pending_count <= pending_count - 10'd1;
                    end
                end

                M_POST_ADDR: begin
                    if (step[4]) begin
                        prep_table <= ~prep_table;
                        mode       <= M_DONE;
                    end else if (pass_left[0]) begin
                        mode       <= M_POST_PICK;
                    end else begin
                        step      <= step + 5'd1;
                        pass_left <= pass_left >> 1;
                    end
                end

                M_POST_PICK: begin
                    mode <= M_POST_SEL;
                end

                M_POST_SEL: begin
                    state_addr <= step_user;
                    mode       <= M_POST_READ;
                end

                M_POST_READ: begin
                    mode <= M_POST_WAIT;
                end

                M_POST_WAIT: begin
                    post_restart <= win_restart[step_slot];
                    post_first   <= win_first[step_slot];
                    post_last    <= win_last[step_slot];
                    post_cut     <= win_cut[step_slot];
                    mode         <= M_POST_CALC;
                end

                M_POST_CALC: begin
                    post_base     <= post_restart ? {{(SW-20){1'b0}}, 4'b0100, 16'd0} : state_q;
                    post_new_slot <= post_restart || !old_open || state_q[62:47] != item_slot;
                    post_new_min  <= post_restart || state_q[147:137] == 11'd0
                                     || item_n < state_q[147:137];
                    mode          <= M_POST_SUM;
                end

                M_POST_SUM: begin
                    post_state_q  <= post_state;
                    post_was_open <= state_open;
                    post_opened   <= !post_last && (post_first || (!post_restart && state_open));
                    post_keep    <= !post_last;
                    mode         <= M_POST_WRITE;
                end

                M_POST_WRITE: begin
                    state_we    <= 1'b1;
                    if (post_last) begin
                        close_we     <= 1'b1;
                        close_window <= step_window;
                        close_data   <= pack_meta(step_user, post_cut ? REASON_RESTART : REASON_FINAL,
                                                  step_shift, step_target, item_slot, post_state_q);
                    end
                    open_count <= open_count + {9'd0, post_opened} - {9'd0, post_was_open};
                    step       <= step + 5'd1;
                    pass_left  <= pass_left >> 1;
                    mode       <= M_POST_ADDR;
                end

                // ---- null pass: final windows of open periods only. Each
                // close is held until the next is found, which tells whether
                // it ends the batch.
                M_CHECK_ADDR: begin
                    if (step[4]) begin
                        mode <= M_CHECK_END;
                    end else if (pass_left[0]) begin
                        mode <= M_CHECK_PICK;
                    end else begin
                        step      <= step + 5'd1;
                        pass_left <= pass_left >> 1;
                    end
                end

                M_CHECK_PICK: begin
                    mode <= M_CHECK_SEL;
                end

                M_CHECK_SEL: begin
                    state_addr   <= step_user;
                    flush_user   <= step_user;
                    flush_shift  <= step_shift;
                    flush_target <= step_target;
                    flush_slot   <= item_slot;
                    mode         <= M_CHECK_READ;
                end

                M_CHECK_READ: begin
                    mode <= M_CHECK_WAIT;
                end

                M_CHECK_WAIT: begin
                    mode <= M_CHECK_OPEN;
                end

                M_CHECK_OPEN: begin
                    mode <= M_CHECK_TEST;
                end

                M_CHECK_TEST: begin
                    if (state_open && !pend_open) begin
                        pend_we       <= 1'b1;
                        pend_waddr    <= flush_user;
                        pend_wdata    <= {1'b1, REASON_NULL, flush_slot, flush_shift, flush_target};
                        pending_count <= pending_count + 10'd1;
                        open_count    <= open_count - 10'd1;
                        urgent_push   <= 1'b1;
                        urgent_user   <= flush_user;
                    end
                    step      <= step + 5'd1;
                    pass_left <= pass_left >> 1;
                    mode      <= M_CHECK_ADDR;
                end

                M_CHECK_END: begin
                    mode <= M_DONE;
                end

                // ---- slot end: sized releases, then the closing walk
                M_RELEASES: begin
                    if (item_releases != 3'd0) begin
                        flush_user    <= release_user;
                        flush_slot    <= release_slot;
                        state_addr    <= release_user;
                        settings_addr <= {item_bank_q, release_user};
                        item_releases <= item_releases - 3'd1;
                        mode          <= M_FLUSH_READ;
                    end else begin
                        scan_bank  <= item_bank_q;
                        mode       <= M_SCAN_START;
                    end
                end

                M_SCAN_START: begin
                    scan_user   <= 9'd0;
                    scan_issued <= 1'b0;
                    scan_valid  <= 5'b00000;
                    scan_step   <= step_due || notice_due;
                    if (step_due)
                        step_pending <= 1'b0;
                    if (notice_due)
                        notice_pending <= 1'b0;
                    mode        <= (open_count == 10'd0) ? M_DONE : M_SCAN;
                end

                M_SCAN: begin
                    scan_valid  <= {scan_valid[3:0], 1'b0};
                    scan_who[1] <= scan_user;
                    scan_who[2] <= scan_who[1];
                    scan_who[3] <= scan_who[2];
                    scan_who[4] <= scan_who[3];
                    scan_who[5] <= scan_who[4];
                    scan_open   <= old_open && !pend_q[PEND];
                    scan_shift  <= settings_q[3:0];
                    scan_target <= settings_q[22:16];
                    scan_shift_d  <= scan_shift;
                    scan_target_d <= scan_target;
                    scan_count  <= counts[4*settings_q[7:4] +: 4];
                    scan_period <= settings_q[7:4];
                    scan_phase  <= settings_q[11:8];
                    scan_final  <= settings_q[15:12];
                    scan_final_hit <= scan_open && counts_ok && scan_pos == scan_final;
                    scan_hit    <= scan_open && (scan_step || (counts_ok && scan_pos == scan_final));
                    if (!scan_issued) begin
                        state_addr    <= scan_user;
                        settings_addr <= {scan_bank, scan_user};
                        scan_valid[0] <= 1'b1;
                        scan_issued   <= (scan_user == 9'd511);
                        scan_user     <= scan_user + 9'd1;
                    end
                    if (scan_valid[4]) begin
                        if (scan_hit) begin
                            pend_we       <= 1'b1;
                            pend_waddr    <= scan_who[5];
                            pend_wdata    <= {1'b1, scan_final_hit ? REASON_SLOT_END : REASON_RESTART,
                                              item_slot, scan_shift_d, scan_target_d};
                            pending_count <= pending_count + 10'd1;
                            open_count    <= open_count - 10'd1;
                        end
                        if (scan_who[5] == 9'd511)
                            mode <= M_DONE;
                    end
                end

                M_FLUSH_READ: begin
                    mode <= M_FLUSH_WAIT;
                end

                M_FLUSH_WAIT: begin
                    mode <= M_FLUSH_SET;
                end

                M_FLUSH_SET: begin
                    flush_shift  <= settings_q[3:0];
                    flush_target <= settings_q[22:16];
                    mode         <= M_CLOSE;
                end

                M_CLOSE: begin
                    if (state_open && !pend_open) begin
                        pend_we       <= 1'b1;
                        pend_waddr    <= flush_user;
                        pend_wdata    <= {1'b1, REASON_RELEASE, flush_slot, flush_shift, flush_target};
                        pending_count <= pending_count + 10'd1;
                        open_count    <= open_count - 10'd1;
                    end
                    mode <= M_RELEASES;
                end

                // Period state, saturation and pending commands start empty
                // after a reset
                M_CLEAR: begin
                    state_we    <= 1'b1;
                    if (state_we)
                        state_addr <= state_addr + 9'd1;
                    if (state_we && state_addr == 9'd511)
                        mode <= M_IDLE;
                end

                M_DONE: begin
                    item_done   <= 1'b1;
                    item_bank   <= item_bank_q;
                    flush_sized <= item_kind == KIND_SLOT_END && !item_sized;
                    mode        <= M_IDLE;
                end

                default: mode <= M_IDLE;
            endcase

            // A step of the grid outranks the clear of the one before
            if (grid_step) begin
                step_pending <= 1'b1;
                step_last    <= slot - 16'd1;
            end
            if (step_notice) begin
                notice_pending <= 1'b1;
                notice_last    <= notice_slot;
            end
        end
    end

endmodule

`default_nettype wire
