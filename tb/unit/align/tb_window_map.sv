// -----------------------------------------------------------------------------
// tb_window_map.sv  Window map driven from a model-generated stimulus
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_window_map;

    reg clk = 1'b0;
    reg clk_ctrl = 1'b0;
    reg rst = 1'b1;

    always #5  clk = ~clk;
    always #20 clk_ctrl = ~clk_ctrl;

    // Lane timing: sum t = 0 of a symbol comes this many cycles after its
    // release_start, and release_end one cycle after its B frame
    localparam BURST_DELAY   = 2105;
    localparam RELEASE_DELAY = 2048;

    reg          tbl_we = 1'b0;
    reg  [15:0]  tbl_addr = 16'd0;
    reg  [31:0]  tbl_wdata = 32'd0;
    reg          tbl_bank = 1'b0;
    wire         order_valid;
    wire         order_ready;
    wire [72:0]  order_data;
    reg          release_start = 1'b0;
    reg          release_end = 1'b0;
    reg  [1:0]   release_lost = 2'b00;
    wire         item_done, item_bank, flush_due, flush_sized;
    reg          sum_valid = 1'b0;
    reg  [9:0]   sum_t = 10'd0;
    reg  [36:0]  lane_sum [0:3];
    reg  [15:0]  slot = 16'd0;
    reg          slot_start = 1'b0;
    reg  [63:0]  period_count = 64'd0;
    reg          grid_step = 1'b0;
    reg          step_notice = 1'b0;
    reg  [15:0]  notice_slot = 16'd0;
    reg          ta_confirm_valid = 1'b0;
    reg  [8:0]   ta_confirm_user = 9'd0;
    reg  [15:0]  ta_confirm_slot = 16'd0;
    reg          user_release_valid = 1'b0;
    reg  [8:0]   user_release_user = 9'd0;
    wire         upd_valid, upd_restart, upd_last, upd_batch_end, meta_valid;
    wire [8:0]   upd_user;
    wire [5:0]   upd_block;
    wire [35:0]  upd_power;
    wire [3:0]   upd_row, meta_row;
    wire [152:0] meta_data;
    wire [10:0]  meta_n_min;
    wire [5:0]   meta_target;
    wire [1:0]   count_inc;

    window_map u_dut (
        .clk (clk), .rst (rst), .clk_ctrl (clk_ctrl),
        .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_wdata (tbl_wdata), .tbl_bank (tbl_bank),
        .order_valid (order_valid), .order_ready (order_ready), .order_data (order_data),
        .release_start (release_start), .release_end (release_end), .release_lost (release_lost),
        .item_done (item_done), .item_bank (item_bank), .flush_due (flush_due),
        .flush_sized (flush_sized),
        .sum_valid (sum_valid), .sum_t (sum_t),
        .lane_sum_0 (lane_sum[0]), .lane_sum_1 (lane_sum[1]),
        .lane_sum_2 (lane_sum[2]), .lane_sum_3 (lane_sum[3]),
        .slot (slot), .slot_start (slot_start), .period_count (period_count),
        .grid_step (grid_step), .step_notice (step_notice), .notice_slot (notice_slot),
        .ta_confirm_valid (ta_confirm_valid), .ta_confirm_user (ta_confirm_user),
        .ta_confirm_slot (ta_confirm_slot),
        .ta_cancel_valid (1'b0), .ta_cancel_user (9'd0),
        .user_release_valid (user_release_valid), .user_release_user (user_release_user),
        .upd_valid (upd_valid), .upd_user (upd_user), .upd_block (upd_block),
        .upd_power (upd_power), .upd_restart (upd_restart), .upd_last (upd_last),
        .upd_row (upd_row), .upd_batch_end (upd_batch_end),
        .meta_valid (meta_valid), .meta_row (meta_row), .meta_data (meta_data),
        .meta_n_min (meta_n_min), .meta_target (meta_target),
        .count_inc (count_inc)
    );

    // =========================================================================
    // Observed stream
    // =========================================================================

    integer observed;
    integer failed = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (upd_valid)
                $fdisplay(observed, "U %0d %0d %09x %0d %0d %0d", upd_user, upd_block, upd_power,
                          upd_restart, upd_last, upd_row);
            if (meta_valid)
                $fdisplay(observed, "M %0d %039x %03x %02x", meta_row, meta_data, meta_n_min,
                          meta_target);
            if (upd_batch_end)
                $fdisplay(observed, "E");
        end
    end

    // =========================================================================
    // Aligner stand-in: frame grid, order queue and update windows
    // =========================================================================

    integer now = 0;
    integer frame = 0;
    integer window_free = 0;
    integer pushed = 0;
    integer done = 0;
    integer unsized = 0;

    // Counted on the falling edge, so a rising edge sees a settled cycle
    // number, and the driver acts 1 ns after a rising edge.
    always @(negedge clk) begin
        if (!rst) begin
            now   = now + 1;
            frame = now / 1024;
        end
    end

    function integer later(input integer a, input integer b);
        later = (a > b) ? a : b;
    endfunction

    // window_map asks for one more window when a flush outgrows its own
    // The estimator holds each batch in one of two halves until up to 627
    // cycles after its end, and drops a batch that finds both held.
    integer half_free [0:1];
    integer half_now = 0;
    reg     in_batch = 1'b0;

    initial begin
        half_free[0] = 0;
        half_free[1] = 0;
    end

    always @(posedge clk) begin
        if (!rst && upd_valid && !in_batch) begin
            in_batch = 1'b1;
            if (now >= half_free[0])
                half_now = 0;
            else if (now >= half_free[1])
                half_now = 1;
            else begin
                $display("FAIL: batch of user %0d at cycle %0d finds both estimator halves held",
                         upd_user, now);
                failed = failed + 1;
            end
            half_free[half_now] = 32'h7FFF_FFFF;
        end
        if (!rst && upd_batch_end && in_batch) begin
            in_batch = 1'b0;
            half_free[half_now] = now + 627;
        end
    end

    // Close-pending episodes: from the first mark while none is pending to
    // the last row out. The list episode covers the null-pass users alone.
    integer pending_from = -1;
    integer pending_rows_out = 0;
    integer pending_bursts = 0;
    integer listed_from = -1;
    integer listed_rows = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (pending_from < 0 && u_dut.pending_count != 0) begin
                pending_from     = now;
                pending_rows_out = 0;
                pending_bursts   = 0;
            end
            if (pending_from >= 0 && u_dut.emit_close)
                pending_rows_out = pending_rows_out + 1;
            if (pending_from >= 0 && sum_valid && sum_t == 10'd0)
                pending_bursts = pending_bursts + 1;
            if (pending_from >= 0 && u_dut.pending_count == 0 && u_dut.row_level == 0
                && !u_dut.emit_active) begin
                if (pending_rows_out >= 32)
                    $display("pending rows: %0d rows in %0d cycles, %0d bursts", pending_rows_out,
                             now - pending_from, pending_bursts);
                pending_from = -1;
            end

            if (listed_from < 0 && u_dut.u_urgent_queue.count != 0) begin
                listed_from = now;
                listed_rows = 0;
            end
            if (listed_from >= 0 && u_dut.urgent_pop)
                listed_rows = listed_rows + 1;
            if (listed_from >= 0 && u_dut.u_urgent_queue.count == 0 && u_dut.row_level == 0
                && !u_dut.emit_active) begin
                $display("null-pass list: %0d users taken, list and row queue empty %0d cycles after the first mark",
                         listed_rows, now - listed_from);
                listed_from = -1;
            end
        end
    end

    // Pending rows sent ahead of a burst of their own user
    integer drained = 0;

    always @(posedge clk) begin
        if (!rst && u_dut.mode == u_dut.M_DRAIN_TEST && u_dut.pend_open && u_dut.row_space)
            drained = drained + 1;
    end

    always @(posedge clk) begin
        if (!rst && item_done)
            done = done + 1;
        if (!rst && flush_sized)
            unsized = unsized - 1;
    end

    reg  [72:0]  queue [0:63];
    integer      queue_head = 0;
    integer      queue_tail = 0;

    assign order_valid = (queue_head != queue_tail);
    assign order_data  = queue[queue_head % 64];

    always @(posedge clk) begin
        if (order_ready)
            queue_head = queue_head + 1;
    end

    task automatic push(input [72:0] item);
        begin
            queue[queue_tail % 64] = item;
            queue_tail = queue_tail + 1;
            pushed = pushed + 1;
        end
    endtask

    // =========================================================================
    // Bursts
    // =========================================================================

    reg  [36:0] sums [0:2][0:1023][0:3];
    reg  [1:0]  burst_lost_of [0:2];
    integer     symbols = 0;

    task automatic release_symbol(input integer which);
        integer t, lane;
        begin
            release_start <= 1'b1;
            @(posedge clk);
            release_start <= 1'b0;
            repeat (RELEASE_DELAY - 1) @(posedge clk);
            release_end  <= 1'b1;
            release_lost <= burst_lost_of[which];
            @(posedge clk);
            release_end  <= 1'b0;
            repeat (BURST_DELAY - RELEASE_DELAY - 1) @(posedge clk);
            for (t = 0; t < 1024; t = t + 1) begin
                sum_valid <= 1'b1;
                sum_t     <= t[9:0];
                for (lane = 0; lane < 4; lane = lane + 1)
                    lane_sum[lane] <= sums[which][t][lane];
                @(posedge clk);
            end
            sum_valid <= 1'b0;
        end
    endtask

    // =========================================================================
    // Driver
    // =========================================================================

    integer tables, stimulus, code, t, k;
    integer v_bank, v_kind, v_slot, v_index, v_n, v_present, v_latency, v_holdover, v_lost;
    integer v_user, v_addr, v_on;
    integer last_release = -100000;
    integer arrived, earliest;
    integer prompt = 0;
    integer held = 0;
    integer late = 0;
    reg [31:0] v_data;
    reg [15:0] v_offset;
    reg [63:0] v_counts;
    reg [36:0] s0, s1, s2, s3;
    reg [8*8-1:0] command;

    task automatic settle;
        begin
            while (done != pushed) @(posedge clk);
        end
    endtask

    initial begin
        lane_sum[0] = 0; lane_sum[1] = 0; lane_sum[2] = 0; lane_sum[3] = 0;
        tables   = $fopen("tables.txt", "r");
        stimulus = $fopen("stimulus.txt", "r");
        observed = $fopen("observed.txt", "w");
        if (tables == 0 || stimulus == 0) begin
            $display("FAIL: stimulus files missing");
            $finish;
        end
        repeat (10) @(posedge clk);
        rst <= 1'b0;

        // host tables
        while ($fscanf(tables, "%d %h %h", v_bank, v_addr, v_data) == 3) begin
            @(posedge clk_ctrl);
            tbl_we    <= 1'b1;
            tbl_bank  <= v_bank[0];
            tbl_addr  <= v_addr[15:0];
            tbl_wdata <= v_data;
            @(posedge clk_ctrl);
            tbl_we    <= 1'b0;
        end
        repeat (20) @(posedge clk);

        forever begin
            code = $fscanf(stimulus, "%s", command);
            if (code != 1 || command == "Q") begin
                settle;
                // Pending rows of the last flushes leave at the sweep's pace
                repeat (80000) @(posedge clk);
                $fclose(observed);
                $display("window map stimulus done, %0d releases held, %0d late host releases, %0d pending rows drained",
                         held, late, drained);
                $display("%0d passed, %0d failed", (failed == 0) ? 1 : 0, failed);
                $finish;
            end
            if (command == "S" || command == "T") begin
                code = $fscanf(stimulus, "%d %h", v_slot, v_counts);
                @(posedge clk);
                slot         <= v_slot[15:0];
                slot_start   <= 1'b1;
                grid_step    <= (command == "T");
                @(posedge clk);
                slot_start   <= 1'b0;
                grid_step    <= 1'b0;
                period_count <= v_counts;
                repeat (4) @(posedge clk);
            end else if (command == "N") begin
                code = $fscanf(stimulus, "%d", v_slot);
                settle;
                @(posedge clk);
                step_notice <= 1'b1;
                notice_slot <= v_slot[15:0];
                @(posedge clk);
                step_notice <= 1'b0;
            end else if (command == "P") begin
                code = $fscanf(stimulus, "%d", v_on);
                prompt = v_on;
            end else if (command == "C") begin
                code = $fscanf(stimulus, "%d %d", v_user, v_slot);
                settle;
                @(posedge clk);
                ta_confirm_valid <= 1'b1;
                ta_confirm_user  <= v_user[8:0];
                ta_confirm_slot  <= v_slot[15:0];
                @(posedge clk);
                ta_confirm_valid <= 1'b0;
                repeat (4) @(posedge clk);
            end else if (command == "R") begin
                code = $fscanf(stimulus, "%d", v_user);
                settle;
                @(posedge clk);
                user_release_valid <= 1'b1;
                user_release_user  <= v_user[8:0];
                @(posedge clk);
                user_release_valid <= 1'b0;
                repeat (4) @(posedge clk);
            end else if (command == "L") begin
                // Release strobe once the slot-end item just queued is
                // sized, and before it is taken
                code = $fscanf(stimulus, "%d", v_user);
                while (unsized != 0) @(posedge clk);
                if (done == pushed) begin
                    $display("FAIL: slot-end item taken before the late release of user %0d", v_user);
                    failed = failed + 1;
                end
                @(posedge clk);
                user_release_valid <= 1'b1;
                user_release_user  <= v_user[8:0];
                @(posedge clk);
                user_release_valid <= 1'b0;
                late = late + 1;
            end else if (command == "I") begin
                code = $fscanf(stimulus, "%d %d %d %d %d %d %h %d %d %d", v_kind, v_slot, v_index,
                               v_bank, v_n, v_present, v_offset, v_latency, v_holdover, v_lost);
                if (v_kind == 0) begin
                    // A symbol leaves at the first frame boundary where the
                    // lanes are free and its burst takes no reserved window.
                    for (t = 0; t < 1024; t = t + 1) begin
                        code = $fscanf(stimulus, "%h %h %h %h", s0, s1, s2, s3);
                        sums[symbols % 3][t][0] = s0;
                        sums[symbols % 3][t][1] = s1;
                        sums[symbols % 3][t][2] = s2;
                        sums[symbols % 3][t][3] = s3;
                    end
                    burst_lost_of[symbols % 3] = v_lost[1:0];
                    arrived  = now;
                    earliest = later(last_release + 2048, arrived + 1024 - arrived % 1024);
                    @(posedge clk);
                    #1;
                    while (now % 1024 != 0 || now < last_release + 2048 || frame + 2 < window_free
                           || unsized != 0) begin
                        @(posedge clk);
                        #1;
                    end
                    if (now != earliest) begin
                        held = held + 1;
                        if (prompt != 0) begin
                            $display("FAIL: symbol of slot %0d index %0d held from %0d to %0d", v_slot,
                                     v_index, earliest, now);
                            failed = failed + 1;
                        end
                    end
                    push({v_kind[1:0], v_slot[15:0], v_index[5:0], v_bank[0], v_n[10:0], 2'd0,
                          v_present[1:0], v_offset, v_latency[15:0], v_holdover[0]});
                    window_free  = frame + 3;
                    last_release = now;
                    k = symbols % 3;
                    symbols = symbols + 1;
                    fork
                        release_symbol(k);
                    join_none
                end else begin
                    @(posedge clk);
                    #1;
                    push({v_kind[1:0], v_slot[15:0], v_index[5:0], v_bank[0], v_n[10:0], 2'd0,
                          v_present[1:0], v_offset, v_latency[15:0], v_holdover[0]});
                    if (v_kind == 1 || v_present[0])
                        window_free = later(window_free, frame + 2) + 1;
                    if (v_kind == 2)
                        unsized = unsized + 1;
                end
            end else begin
                $display("FAIL: unknown stimulus %0s", command);
                failed = failed + 1;
            end
        end
    end

endmodule
