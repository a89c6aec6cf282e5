// -----------------------------------------------------------------------------
// tb_reset_seq.v  Reset sequencer and synchronizer self-check
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_reset_seq;

    integer checks   = 0;
    integer failures = 0;

    task expect_true(input condition, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                failures = failures + 1;
                $display("FAIL at %0t ns: %0s", $time, what);
            end
        end
    endtask

    // ---- Clocks ---------------------------------------------------------------

    reg clk_ctrl   = 1'b0;
    reg clk_proc   = 1'b0;
    reg clk_link_l = 1'b0;
    reg clk_link_r = 1'b0;
    reg link_l_on  = 1'b1;
    reg link_r_on  = 1'b1;
    reg pll_lock   = 1'b0;

    always #20    clk_ctrl = ~clk_ctrl;
    always #5     clk_proc = ~clk_proc;
    always #5.1   if (link_l_on) clk_link_l = ~clk_link_l;
    always #4.9   if (link_r_on) clk_link_r = ~clk_link_r;

    // ---- Design ---------------------------------------------------------------

    wire rst_ctrl_request, rst_proc_request, rst_eth_tx_request, rst_eth_rx_request;
    wire rst_link_l_request, rst_link_r_request, pll_locked;
    wire rst_proc, rst_link_l;

    reset_seq dut (
        .clk                (clk_ctrl),
        .pll_lock           (pll_lock),
        .clk_link_l         (clk_link_l),
        .clk_link_r         (clk_link_r),
        .rst_ctrl_request   (rst_ctrl_request),
        .rst_proc_request   (rst_proc_request),
        .rst_eth_tx_request (rst_eth_tx_request),
        .rst_eth_rx_request (rst_eth_rx_request),
        .rst_link_l_request (rst_link_l_request),
        .rst_link_r_request (rst_link_r_request),
        .pll_locked         (pll_locked)
    );

    reset_sync sync_proc   (.clk(clk_proc),   .rst_request(rst_proc_request),   .rst(rst_proc));
    reset_sync sync_link_l (.clk(clk_link_l), .rst_request(rst_link_l_request), .rst(rst_link_l));

    // Sample just after the edge, once its register updates have landed
    task ctrl_cycles(input integer count);
        begin
            repeat (count) @(posedge clk_ctrl);
            #1;
        end
    endtask

    // ---- Sequence ---------------------------------------------------------------

    integer cycles;

    initial begin
        // Power-on
        ctrl_cycles(2);
        expect_true(rst_ctrl_request && rst_proc_request && rst_link_l_request && rst_eth_rx_request,
                    "every request asserted after power-up");
        cycles = 2;
        while (rst_ctrl_request && cycles < 400) begin
            ctrl_cycles(1);
            cycles = cycles + 1;
        end
        expect_true(cycles >= 256 && cycles <= 260, "ctrl released after 256 ctrl cycles");
        expect_true(!rst_eth_rx_request, "eth_rx released with ctrl");
        expect_true(rst_proc_request && rst_eth_tx_request, "proc and eth_tx held without PLL lock");
        expect_true(rst_link_l_request && rst_link_r_request, "links held without PLL lock");

        // PLL lock
        ctrl_cycles(100);
        expect_true(rst_proc_request, "proc still held after 100 cycles unlocked");
        pll_lock = 1'b1;
        cycles = 0;
        while (rst_proc_request && cycles < 400) begin
            ctrl_cycles(1);
            cycles = cycles + 1;
        end
        expect_true(cycles >= 256 && cycles <= 262, "proc released 256 ctrl cycles after lock");
        expect_true(!rst_eth_tx_request && pll_locked, "eth_tx released with proc");
        repeat (3) @(posedge clk_proc);
        #1 expect_true(!rst_proc, "proc synchronizer released within three proc edges");

        // Links follow once their clocks have run for 256 ctrl cycles
        cycles = 0;
        while ((rst_link_l_request || rst_link_r_request) && cycles < 400) begin
            ctrl_cycles(1);
            cycles = cycles + 1;
        end
        expect_true(cycles >= 250 && cycles <= 262, "links released 256 ctrl cycles after lock");
        repeat (3) @(posedge clk_link_l);
        #1 expect_true(!rst_link_l, "link_l synchronizer released");

        // Left link clock stops: only its own domain is reset
        link_l_on = 1'b0;
        cycles = 0;
        while (!rst_link_l_request && cycles < 200) begin
            ctrl_cycles(1);
            cycles = cycles + 1;
        end
        expect_true(cycles <= 72, "link_l reset within 72 ctrl cycles of its clock stopping");
        #1 expect_true(rst_link_l, "link_l reset asserted without its clock");
        expect_true(!rst_link_r_request && !rst_proc_request && !rst_ctrl_request && !rst_eth_tx_request,
                    "other domains stay out of reset");

        // Clock returns: reset held, then released
        ctrl_cycles(20);
        link_l_on = 1'b1;
        @(posedge clk_link_l);
        #1 expect_true(rst_link_l, "link_l domain still in reset at its first edge back");
        cycles = 0;
        while (rst_link_l_request && cycles < 400) begin
            ctrl_cycles(1);
            cycles = cycles + 1;
        end
        expect_true(cycles >= 256 && cycles <= 266, "link_l released 256 ctrl cycles after its clock returned");

        // Loss of lock resets every PLL-dependent domain, not ctrl or eth_rx
        pll_lock = 1'b0;
        ctrl_cycles(6);
        expect_true(rst_proc_request && rst_eth_tx_request && rst_link_l_request && rst_link_r_request,
                    "loss of lock resets proc, eth_tx and both links");
        expect_true(!rst_ctrl_request && !rst_eth_rx_request, "ctrl and eth_rx stay out of reset");
        pll_lock = 1'b1;
        ctrl_cycles(270);
        expect_true(!rst_proc_request && !rst_eth_tx_request, "proc and eth_tx back after relock");

        // No unknown output once the power-on count has run
        expect_true((^{rst_ctrl_request, rst_proc_request, rst_eth_tx_request, rst_eth_rx_request,
                       rst_link_l_request, rst_link_r_request, pll_locked}) !== 1'bx,
                    "no unknown output");

        $display("tb_reset_seq: %0d checks, %0d failed", checks, failures);
        if (failures == 0)
            $display("PASS");
        $finish;
    end

endmodule
