// -----------------------------------------------------------------------------
// tb_host_if.v  Host interface testbench with RGMII driver and models
// -----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_host_if;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    reg clk_ctrl = 1'b0, clk_proc = 1'b0, clk_eth_tx = 1'b0, clk_eth_txc = 1'b0;
    reg clk_link_l = 1'b0, clk_link_r = 1'b0;
    reg link_r_clock_on = 1'b1;
    reg rst_ctrl = 1'b1, rst_proc = 1'b1, rst_eth_rx = 1'b1, rst_eth_tx = 1'b1;
    reg rst_link_l = 1'b1, rst_link_r = 1'b1;

    always #20000 clk_ctrl   = !clk_ctrl;
    always #5003  clk_proc   = !clk_proc;
    always #4000  clk_eth_tx = !clk_eth_tx;
    always @(clk_eth_tx) clk_eth_txc <= #2000 clk_eth_tx;
    always #4999  clk_link_l = !clk_link_l;
    always #5001  if (link_r_clock_on) clk_link_r = !clk_link_r;

    // =========================================================================
    // Device under test
    // =========================================================================

    reg         rgmii_rxc = 1'b0;
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd = 4'h0;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc, mdio_o, mdio_oe;
    reg         phy_drive = 1'b0;
    reg         phy_bit = 1'b1;
    wire        mdio = mdio_oe ? mdio_o : phy_drive ? phy_bit : 1'b1;

    reg         link_l_running = 1'b1, link_r_running = 1'b1;
    reg         commit_pending = 1'b0, active_bank = 1'b0;
    reg  [13:0] count_inc = 14'd0;
    reg         report_valid = 1'b0;
    reg  [255:0] report_data = 256'd0;
    wire [31:0] timebase_rdata;

    wire        engine_enable;
    wire [2:0]  align_enable;
    wire [1:0]  slot_setting;
    wire [15:0] epoch_slot;
    wire        commit_valid;
    wire [15:0] commit_slot;
    wire        ta_confirm_valid, ta_cancel_valid, user_release_valid;
    wire [8:0]  ta_confirm_user, ta_cancel_user, user_release_user;
    wire [15:0] ta_confirm_slot;
    wire [7:0]  ta_confirm_sequence, ta_cancel_sequence;
    wire        timebase_we, timebase_re;
    wire [3:0]  timebase_addr;
    wire [31:0] timebase_wdata;
    wire        tbl_we, tbl_bank;
    wire [15:0] tbl_addr;
    wire [31:0] tbl_wdata;

    wire        link_l_reg_req, link_l_reg_we, link_r_reg_req, link_r_reg_we;
    wire [7:0]  link_l_reg_addr, link_r_reg_addr;
    wire [31:0] link_l_reg_wdata, link_r_reg_wdata;
    reg         link_l_reg_ack = 1'b0, link_r_reg_ack = 1'b0;
    reg  [31:0] link_l_reg_rdata = 32'd0, link_r_reg_rdata = 32'd0;

    host_if dut (
        .clk_ctrl (clk_ctrl), .rst_ctrl (rst_ctrl),
        .clk_proc (clk_proc), .rst_proc (rst_proc),
        .clk_eth_rx (rgmii_rxc), .rst_eth_rx (rst_eth_rx),
        .clk_eth_tx (clk_eth_tx), .clk_eth_txc (clk_eth_txc), .rst_eth_tx (rst_eth_tx),
        .clk_link_l (clk_link_l), .rst_link_l (rst_link_l),
        .clk_link_r (clk_link_r), .rst_link_r (rst_link_r),
        .rgmii_rx_ctl (rgmii_rx_ctl), .rgmii_rxd (rgmii_rxd),
        .rgmii_txc (rgmii_txc), .rgmii_tx_ctl (rgmii_tx_ctl), .rgmii_txd (rgmii_txd),
        .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (mdio),
        .pll_locked (1'b1),
        .link_l_running (link_l_running), .link_l_up (1'b1),
        .link_r_running (link_r_running), .link_r_up (1'b0),
        .pps_valid (1'b1), .holdover (1'b0),
        .engine_enable (engine_enable), .align_enable (align_enable),
        .slot_setting (slot_setting), .epoch_slot (epoch_slot), .slot_number (16'h1234),
        .commit_valid (commit_valid), .commit_slot (commit_slot),
        .commit_pending (commit_pending), .active_bank (active_bank),
        .ta_confirm_valid (ta_confirm_valid), .ta_confirm_user (ta_confirm_user),
        .ta_confirm_slot (ta_confirm_slot), .ta_confirm_sequence (ta_confirm_sequence),
        .ta_cancel_valid (ta_cancel_valid), .ta_cancel_user (ta_cancel_user),
        .ta_cancel_sequence (ta_cancel_sequence),
        .user_release_valid (user_release_valid), .user_release_user (user_release_user),
        .timebase_we (timebase_we), .timebase_re (timebase_re), .timebase_addr (timebase_addr),
        .timebase_wdata (timebase_wdata), .timebase_rdata (timebase_rdata),
        .count_inc (count_inc),
        .report_valid (report_valid), .report_data (report_data),
        .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_wdata (tbl_wdata), .tbl_bank (tbl_bank),
        .link_l_reg_req (link_l_reg_req), .link_l_reg_we (link_l_reg_we),
        .link_l_reg_addr (link_l_reg_addr), .link_l_reg_wdata (link_l_reg_wdata),
        .link_l_reg_ack (link_l_reg_ack), .link_l_reg_error (1'b0), .link_l_reg_rdata (link_l_reg_rdata),
        .link_r_reg_req (link_r_reg_req), .link_r_reg_we (link_r_reg_we),
        .link_r_reg_addr (link_r_reg_addr), .link_r_reg_wdata (link_r_reg_wdata),
        .link_r_reg_ack (link_r_reg_ack), .link_r_reg_error (1'b0), .link_r_reg_rdata (link_r_reg_rdata)
    );

    // =========================================================================
    // Files
    // =========================================================================

    integer rx_file, report_file, event_file, tx_log, side_log;
    reg [8*256-1:0] case_dir;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL: no +case=<directory>");
            $finish;
        end
        rx_file     = $fopen({case_dir, "/rx_frames.txt"}, "r");
        report_file = $fopen({case_dir, "/reports.txt"}, "r");
        event_file  = $fopen({case_dir, "/events.txt"}, "r");
        tx_log      = $fopen({case_dir, "/tx_frames.txt"}, "w");
        side_log    = $fopen({case_dir, "/side.txt"}, "w");
        if (rx_file == 0 || report_file == 0 || event_file == 0 || tx_log == 0 || side_log == 0) begin
            $display("FAIL: cannot open the case files in %0s", case_dir);
            $finish;
        end
    end

    // =========================================================================
    // Power-up reset and counter increments
    // =========================================================================

    integer counter_index, pulse_index;

    initial begin
        #1000000;
        @(posedge clk_ctrl) rst_ctrl <= 1'b0;
        @(posedge clk_eth_tx) rst_eth_tx <= 1'b0;
        @(posedge clk_link_l) rst_link_l <= 1'b0;
        @(posedge clk_link_r) rst_link_r <= 1'b0;
        @(posedge clk_proc) rst_proc <= 1'b0;
        repeat (100) @(posedge clk_proc);

        // Counter 0x0012+i gets i+1 increments
        for (counter_index = 0; counter_index < 14; counter_index = counter_index + 1)
            for (pulse_index = 0; pulse_index <= counter_index; pulse_index = pulse_index + 1) begin
                @(posedge clk_proc) count_inc <= 14'd1 << counter_index;
                @(posedge clk_proc) count_inc <= 14'd0;
            end
    end

    // =========================================================================
    // RGMII receive driver (PHY side, data centred on RXC)
    // =========================================================================

    integer mode, gap, length, byte_index, value, status;
    reg [7:0] frame_bytes [0:2047];

    task send_slot(input [7:0] data, input dv, input reset_level);
        begin
            rgmii_rxd    = data[3:0];
            rgmii_rx_ctl = dv;
            rst_eth_rx   = reset_level;
            #2000 rgmii_rxc = 1'b1;
            #2000 rgmii_rxd = data[7:4];
            rgmii_rx_ctl = dv;
            #2000 rgmii_rxc = 1'b0;
            #2001;
        end
    endtask

    initial begin
        // Reset of eth_rx follows the others
        repeat (130) send_slot(8'h00, 1'b0, 1'b1);
        forever begin
            status = $fscanf(rx_file, "%d %d %d", mode, gap, length);
            if (status != 3) begin
                forever send_slot(8'h00, 1'b0, 1'b0);
            end
            for (byte_index = 0; byte_index < length; byte_index = byte_index + 1) begin
                status = $fscanf(rx_file, "%h", value);
                frame_bytes[byte_index] = value[7:0];
            end
            repeat (gap) send_slot(8'h00, 1'b0, 1'b0);

            // Mode 2: reset just before, first preamble byte meets the first free cycle
            if (mode == 2)
                repeat (10) send_slot(8'h00, 1'b0, 1'b1);

            // Mode 4: ctrl reset, first preamble byte in the first slot after it
            if (mode == 4) begin
                fork pulse_ctrl_reset; join_none
                while (!rst_ctrl)
                    send_slot(8'h00, 1'b0, 1'b0);
                while (rst_ctrl)
                    send_slot(8'h00, 1'b0, 1'b0);
            end

            // Mode 3: ctrl reset while the request is arriving
            for (byte_index = 0; byte_index < length; byte_index = byte_index + 1) begin
                if (mode == 3 && byte_index == 110)
                    fork pulse_ctrl_reset; join_none
                send_slot(frame_bytes[byte_index], 1'b1,
                          (mode == 2 && byte_index < 3) ||
                          (mode == 1 && byte_index >= 30 && byte_index < 40));
            end
            send_slot(8'h00, 1'b0, 1'b0);
        end
    end

    // =========================================================================
    // RGMII transmit monitor
    // =========================================================================

    reg [7:0]  tx_low;
    reg        tx_en_rise;
    reg [7:0]  tx_frame [0:2047];
    integer    tx_count = 0;
    integer    tx_index;
    reg        tx_active = 1'b0;
    reg        arm_tx_reset = 1'b0;
    reg        arm_proc_reset = 1'b0;
    reg        arm_ctrl_reset = 1'b0;

    // TXC is centred in the data, so the data are taken at its edges
    always @(posedge rgmii_txc) begin
        tx_low     = {4'h0, rgmii_txd};
        tx_en_rise = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (tx_en_rise) begin
            tx_frame[tx_count] = {rgmii_txd, tx_low[3:0]};
            tx_count  = tx_count + 1;
            tx_active = 1'b1;

            // Resets placed inside a frame of a given message type
            if (arm_tx_reset && tx_count == 40 && tx_frame[22] == 8'h81) begin
                arm_tx_reset = 1'b0;
                fork pulse_eth_tx_reset; join_none
            end
            if (arm_ctrl_reset && tx_count == 100 && tx_frame[22] == 8'h81) begin
                arm_ctrl_reset = 1'b0;
                fork pulse_ctrl_reset; join_none
            end
            if (arm_proc_reset && tx_count == 100 && tx_frame[22] == 8'h82) begin
                arm_proc_reset = 1'b0;
                fork pulse_proc_reset; join_none
            end
        end else if (tx_active) begin
            $fwrite(tx_log, "%0d %0d", $time / 1000, tx_count);
            for (tx_index = 0; tx_index < tx_count; tx_index = tx_index + 1)
                $fwrite(tx_log, " %02x", tx_frame[tx_index]);
            $fwrite(tx_log, "\n");
            $fflush(tx_log);
            tx_count  = 0;
            tx_active = 1'b0;
        end
    end

    task pulse_eth_tx_reset;
        begin
            @(posedge clk_eth_tx) rst_eth_tx <= 1'b1;
            repeat (20) @(posedge clk_eth_tx);
            rst_eth_tx <= 1'b0;
        end
    endtask

    task pulse_proc_reset;
        begin
            @(posedge clk_proc) rst_proc <= 1'b1;
            repeat (20) @(posedge clk_proc);
            rst_proc <= 1'b0;
        end
    endtask

    // =========================================================================
    // Reports (proc), deterministic contents from a running index
    // =========================================================================

    integer report_time, report_count, report_index = 0, report_k;
    event   never;

    function [255:0] report_word(input integer index);
        reg [31:0] k;
        begin
            k = index;
            report_word = {32'h52000000 | k, ~k, k * 32'd3, 32'hA5A50000 ^ k,
                           k << 8, 32'h0F0F0F0F, k + 32'd7, 32'hFFFF0000 | k};
        end
    endfunction

    initial begin
        forever begin
            status = $fscanf(report_file, "%d %d", report_time, report_count);
            if (status != 2) begin
                report_valid = 1'b0;
                @(posedge clk_proc);
                @(never);
            end
            while ($time < report_time * 64'd1000)
                @(posedge clk_proc);
            for (report_k = 0; report_k < report_count; report_k = report_k + 1) begin
                @(posedge clk_proc);
                report_valid <= 1'b1;
                report_data  <= report_word(report_index);
                report_index = report_index + 1;
            end
            @(posedge clk_proc) report_valid <= 1'b0;
        end
    end

    // =========================================================================
    // Timed events
    // =========================================================================

    integer event_time, event_code;

    initial begin
        forever begin
            status = $fscanf(event_file, "%d %d", event_time, event_code);
            if (status != 2)
                @(never);
            #(event_time * 64'd1000 - $time);
            case (event_code)
                1: arm_proc_reset = 1'b1;
                2: begin
                    @(posedge clk_ctrl) rst_ctrl <= 1'b1;
                    repeat (10) @(posedge clk_ctrl);
                    rst_ctrl <= 1'b0;
                end
                default: $display("FAIL: unknown event %0d", event_code);
            endcase
        end
    end

    // =========================================================================
    // Bus-triggered events (MDIO_DIVIDER writes carry a code in bits 31:8)
    // =========================================================================

    reg release_link_l = 1'b0;
    reg release_proc   = 1'b0;
    reg release_eth_tx = 1'b0;
    wire       trigger      = dut.reg_req && dut.reg_we && dut.reg_addr == 16'h0043;
    wire [23:0] trigger_code = dut.reg_wdata[31:8];

    // Optional trace of every register access for latency figures
    always @(posedge clk_ctrl)
        if (dut.reg_req && $test$plusargs("trace_bus"))
            $display("bus %0d ns %04x", $time / 1000, dut.reg_addr);

    // eth_tx leaves reset as the next response starts waiting for room
    always @(posedge clk_ctrl)
        if (release_eth_tx && dut.parser.state == 4'd1) begin
            release_eth_tx <= 1'b0;
            fork end_eth_tx_reset; join_none
        end

    task end_eth_tx_reset;
        @(posedge clk_eth_tx) rst_eth_tx <= 1'b0;
    endtask

    always @(posedge clk_ctrl) begin
        if (dut.reg_req && !trigger) begin
            if (release_link_l) begin
                rst_link_l     <= 1'b0;
                release_link_l <= 1'b0;
            end
            if (release_proc) begin
                rst_proc     <= 1'b0;
                release_proc <= 1'b0;
            end
        end
        if (trigger)
            case (trigger_code)
                3: link_r_clock_on <= 1'b0;
                4: link_r_running  <= 1'b0;
                5: fork restart_link_r; join_none
                6: release_link_l  <= 1'b1;
                7: begin
                    rst_proc     <= 1'b1;
                    release_proc <= 1'b1;
                end
                8: arm_tx_reset = 1'b1;
                11: fork pulse_eth_tx_reset; join_none
                12: begin
                    rst_eth_tx       <= 1'b1;
                    release_eth_tx   <= 1'b1;
                end
                9: fork pulse_ctrl_reset; join_none
                10: arm_ctrl_reset = 1'b1;
                default: ;
            endcase
    end

    task restart_link_r;
        begin
            rst_link_r      <= 1'b1;
            link_r_clock_on <= 1'b1;
            repeat (20) @(posedge clk_link_r);
            rst_link_r     <= 1'b0;
            link_r_running <= 1'b1;
        end
    endtask

    task pulse_ctrl_reset;
        begin
            @(posedge clk_ctrl) rst_ctrl <= 1'b1;
            repeat (10) @(posedge clk_ctrl);
            rst_ctrl <= 1'b0;
        end
    endtask

    // =========================================================================
    // Link register targets
    // =========================================================================

    reg [31:0] link_l_regs [0:255];
    reg [31:0] link_r_regs [0:255];
    integer    slow_count = -1;

    always @(posedge clk_link_l) begin
        link_l_reg_ack <= 1'b0;
        if (rst_link_l)
            slow_count <= -1;
        else if (slow_count > 0)
            slow_count <= slow_count - 1;
        else if (slow_count == 0) begin
            slow_count     <= -1;
            link_l_reg_ack <= 1'b1;
        end
        if (link_l_reg_req && !rst_link_l) begin
            // Address 0xFF answers slowly and is reset in mid-access
            if (link_l_reg_addr == 8'hFF) begin
                slow_count <= 400;
                rst_link_l <= 1'b1;
            end else begin
                link_l_reg_ack <= 1'b1;
                if (link_l_reg_we) begin
                    link_l_regs[link_l_reg_addr] <= link_l_reg_wdata;
                    link_l_reg_rdata             <= link_l_reg_wdata;
                end else
                    link_l_reg_rdata <= link_l_regs[link_l_reg_addr];
            end
        end
    end

    always @(posedge clk_link_r) begin
        link_r_reg_ack <= 1'b0;
        if (link_r_reg_req && !rst_link_r) begin
            link_r_reg_ack <= 1'b1;
            if (link_r_reg_we) begin
                link_r_regs[link_r_reg_addr] <= link_r_reg_wdata;
                link_r_reg_rdata             <= link_r_reg_wdata;
            end else
                link_r_reg_rdata <= link_r_regs[link_r_reg_addr];
        end
    end

    // =========================================================================
    // Proc models: commit, timebase registers, strobe log
    // =========================================================================

    // Commit slot bits 15:12 choose the order at the end of a commit: 0 both
    // in one cycle after 3,000 cycles, 1 the bank and then pending 16 cycles
    // later, 2 pending and then the bank 30 cycles later (an exaggerated
    // synchronizer skew). Modes 1 and 2 last 16 x slot[11:0] cycles.
    integer    commit_count = 0;
    integer    commit_after = 0;
    reg [3:0]  commit_mode = 4'd0;
    reg [31:0] timebase_regs [0:15];
    reg [31:0] timebase_q;

    assign timebase_rdata = timebase_q;

    always @(posedge clk_proc) begin
        if (rst_proc) begin
            commit_pending <= 1'b0;
            active_bank    <= 1'b0;
            commit_count   <= 0;
            commit_after   <= 0;
        end else if (commit_valid) begin
            commit_pending <= 1'b1;
            commit_mode    <= commit_slot[15:12];
            commit_count   <= (commit_slot[15:12] == 4'd0) ? 3000 : commit_slot[11:0] * 16;
        end else if (commit_count > 0) begin
            commit_count <= commit_count - 1;
            if (commit_count == 1)
                case (commit_mode)
                    4'd1: begin
                        active_bank  <= !active_bank;
                        commit_after <= 16;
                    end
                    4'd2: begin
                        commit_pending <= 1'b0;
                        commit_after   <= 30;
                    end
                    default: begin
                        commit_pending <= 1'b0;
                        active_bank    <= !active_bank;
                    end
                endcase
        end else if (commit_after > 0) begin
            commit_after <= commit_after - 1;
            if (commit_after == 1) begin
                if (commit_mode == 4'd1)
                    commit_pending <= 1'b0;
                else
                    active_bank <= !active_bank;
            end
        end

        if (timebase_we)
            timebase_regs[timebase_addr] <= timebase_wdata;
        timebase_q <= timebase_regs[timebase_addr];

        if (commit_valid)
            $fwrite(side_log, "commit %04x\n", commit_slot);
        if (ta_confirm_valid)
            $fwrite(side_log, "confirm %03x %04x %02x\n", ta_confirm_user, ta_confirm_slot,
                    ta_confirm_sequence);
        if (ta_cancel_valid)
            $fwrite(side_log, "cancel %03x %02x\n", ta_cancel_user, ta_cancel_sequence);
        if (user_release_valid)
            $fwrite(side_log, "release %03x\n", user_release_user);
    end

    always @(posedge clk_ctrl)
        if (tbl_we) begin
            $fwrite(side_log, "table %04x %08x %0d\n", tbl_addr, tbl_wdata, tbl_bank);
            if (tbl_bank == active_bank)
                $fwrite(side_log, "table write into the active bank at %0d ns\n", $time / 1000);
        end

    // =========================================================================
    // MDIO PHY model (clause 22, registers kept per PHY and register address)
    // =========================================================================

    reg [15:0] phy_regs [0:1023];
    reg [63:0] mdio_shift = 64'd0;
    integer    mdio_bits = 0;
    integer    ones = 0;
    reg        mdio_sample;
    reg        mdio_read = 1'b0;
    reg [9:0]  mdio_target;
    reg [15:0] mdio_out;

    // Bits are counted from the first start bit. In a read the PHY drives the
    // second turnaround bit 100 ns after the rising edge of the first one, and
    // each data bit 100 ns after the rising edge that ends the bit before.
    always @(posedge mdc) begin
        mdio_sample = mdio;
        if (mdio_bits == 0) begin
            if (!mdio_sample && ones >= 32) begin
                mdio_bits  = 1;
                mdio_shift = 64'd0;
            end
            ones = mdio_sample ? ones + 1 : 0;
        end else begin
            mdio_shift = {mdio_shift[62:0], mdio_sample};
            mdio_bits  = mdio_bits + 1;
            if (mdio_bits == 14) begin
                mdio_read   = mdio_shift[11:10] == 2'b10;
                mdio_target = mdio_shift[9:0];
                mdio_out    = phy_regs[mdio_target];
            end
            if (mdio_read && mdio_bits >= 15 && mdio_bits <= 31) begin
                #100000;
                phy_drive = 1'b1;
                phy_bit   = (mdio_bits == 15) ? 1'b0 : mdio_out[15];
                if (mdio_bits != 15)
                    mdio_out = {mdio_out[14:0], 1'b0};
            end
            if (!mdio_read && mdio_bits == 32)
                phy_regs[mdio_target] = mdio_shift[15:0];
            if (mdio_bits == 32) begin
                #100000 phy_drive = 1'b0;
                mdio_bits = 0;
                ones      = 0;
            end
        end
    end

    // Both ends driving MDIO at once is logged, so the side effects differ
    always @(posedge clk_ctrl)
        if (mdio_oe && phy_drive)
            $fwrite(side_log, "mdio driven by both ends at %0d ns\n", $time / 1000);

    // =========================================================================
    // End of run
    // =========================================================================

    integer end_time;

    initial begin
        if (!$value$plusargs("end_us=%d", end_time))
            end_time = 600;
        #(end_time * 64'd1000000);
        $fclose(tx_log);
        $fclose(side_log);
        $display("simulation ended at %0d us", end_time);
        $finish;
    end

endmodule

`default_nettype wire
