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

    reg          tbl_we = 1'b0;
    reg  [15:0]  tbl_addr = 16'd0;
    reg  [31:0]  tbl_wdata = 32'd0;
    reg          tbl_bank = 1'b0;
    reg          order_valid = 1'b0;
    wire         order_ready;
    reg  [72:0]  order_data = 73'd0;
    reg          release_end = 1'b0;
    reg  [1:0]   release_lost = 2'b00;
    wire         item_done, item_bank, flush_due;
    reg          sum_valid = 1'b0;
    reg  [9:0]   sum_t = 10'd0;
    reg  [36:0]  lane_sum [0:3];
    reg  [15:0]  slot = 16'd0;
    reg          slot_start = 1'b0;
    reg  [63:0]  period_count = 64'd0;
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
    wire [1:0]   count_inc;

    window_map u_dut (
        .clk (clk), .rst (rst), .clk_ctrl (clk_ctrl),
        .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_wdata (tbl_wdata), .tbl_bank (tbl_bank),
        .order_valid (order_valid), .order_ready (order_ready), .order_data (order_data),
        .release_end (release_end), .release_lost (release_lost),
        .item_done (item_done), .item_bank (item_bank), .flush_due (flush_due),
        .sum_valid (sum_valid), .sum_t (sum_t),
        .lane_sum_0 (lane_sum[0]), .lane_sum_1 (lane_sum[1]),
        .lane_sum_2 (lane_sum[2]), .lane_sum_3 (lane_sum[3]),
        .slot (slot), .slot_start (slot_start), .period_count (period_count),
        .ta_confirm_valid (ta_confirm_valid), .ta_confirm_user (ta_confirm_user),
        .ta_confirm_slot (ta_confirm_slot),
        .ta_cancel_valid (1'b0), .ta_cancel_user (9'd0),
        .user_release_valid (user_release_valid), .user_release_user (user_release_user),
        .upd_valid (upd_valid), .upd_user (upd_user), .upd_block (upd_block),
        .upd_power (upd_power), .upd_restart (upd_restart), .upd_last (upd_last),
        .upd_row (upd_row), .upd_batch_end (upd_batch_end),
        .meta_valid (meta_valid), .meta_row (meta_row), .meta_data (meta_data),
        .count_inc (count_inc)
    );

    // =========================================================================
    // Observed stream
    // =========================================================================

    integer observed;

    always @(posedge clk) begin
        if (!rst) begin
            if (upd_valid)
                $fdisplay(observed, "U %0d %0d %09x %0d %0d %0d", upd_user, upd_block, upd_power,
                          upd_restart, upd_last, upd_row);
            if (meta_valid)
                $fdisplay(observed, "M %0d %039x", meta_row, meta_data);
            if (upd_batch_end)
                $fdisplay(observed, "E");
        end
    end

    // =========================================================================
    // Driver
    // =========================================================================

    integer tables, stimulus, code, t, k;
    integer v_bank, v_kind, v_slot, v_index, v_n, v_present, v_latency, v_holdover, v_lost;
    integer v_user, v_addr;
    reg [31:0] v_data;
    reg [15:0] v_offset;
    reg [63:0] v_counts;
    reg [36:0] s0, s1, s2, s3;
    reg [8*8-1:0] command;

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
                repeat (200) @(posedge clk);
                $fclose(observed);
                $display("window map stimulus done");
                $finish;
            end
            if (command == "S") begin
                code = $fscanf(stimulus, "%d %h", v_slot, v_counts);
                @(posedge clk);
                slot         <= v_slot[15:0];
                slot_start   <= 1'b1;
                @(posedge clk);
                slot_start   <= 1'b0;
                period_count <= v_counts;
                repeat (4) @(posedge clk);
            end else if (command == "C") begin
                code = $fscanf(stimulus, "%d %d", v_user, v_slot);
                @(posedge clk);
                ta_confirm_valid <= 1'b1;
                ta_confirm_user  <= v_user[8:0];
                ta_confirm_slot  <= v_slot[15:0];
                @(posedge clk);
                ta_confirm_valid <= 1'b0;
                repeat (4) @(posedge clk);
            end else if (command == "R") begin
                code = $fscanf(stimulus, "%d", v_user);
                @(posedge clk);
                user_release_valid <= 1'b1;
                user_release_user  <= v_user[8:0];
                @(posedge clk);
                user_release_valid <= 1'b0;
                repeat (4) @(posedge clk);
            end else if (command == "I") begin
                code = $fscanf(stimulus, "%d %d %d %d %d %d %h %d %d %d", v_kind, v_slot, v_index,
                               v_bank, v_n, v_present, v_offset, v_latency, v_holdover, v_lost);
                @(posedge clk);
                order_valid <= 1'b1;
                order_data  <= {v_kind[1:0], v_slot[15:0], v_index[5:0], v_bank[0], v_n[10:0], 2'd0,
                                v_present[1:0], v_offset, v_latency[15:0], v_holdover[0]};
                @(posedge clk);
                while (!order_ready) @(posedge clk);
                order_valid <= 1'b0;
                if (v_kind == 0) begin
                    repeat (100) @(posedge clk);
                    release_end  <= 1'b1;
                    release_lost <= v_lost[1:0];
                    @(posedge clk);
                    release_end  <= 1'b0;
                    repeat (40) @(posedge clk);
                    for (t = 0; t < 1024; t = t + 1) begin
                        code = $fscanf(stimulus, "%h %h %h %h", s0, s1, s2, s3);
                        sum_valid   <= 1'b1;
                        sum_t       <= t[9:0];
                        lane_sum[0] <= s0;
                        lane_sum[1] <= s1;
                        lane_sum[2] <= s2;
                        lane_sum[3] <= s3;
                        @(posedge clk);
                    end
                    sum_valid <= 1'b0;
                end
                k = 0;
                while (!item_done && k < 20000) begin
                    @(posedge clk);
                    k = k + 1;
                end
                if (k == 20000)
                    $display("FAIL: item of slot %0d index %0d never done", v_slot, v_index);
                repeat (4) @(posedge clk);
            end else begin
                $display("FAIL: unknown stimulus %0s", command);
            end
        end
    end

endmodule
