// -----------------------------------------------------------------------------
// tb_timebase.sv  Slot grid, period counters, PPS lock and holdover
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_timebase;

    // The second is shortened to 10 ms of ticks, with offsets scaled to
    // keep the real case's ticks per second of error.
    localparam real OSC_PPM   = 500.0;
    localparam real SLOT      = 12500.0;
    localparam real SECOND    = 1.0e6 * (1.0 + OSC_PPM * 1.0e-6);
    localparam real STEER_PPM = 100.0;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg         pps_in = 1'b0;
    reg         reg_we = 1'b0;
    reg  [3:0]  reg_addr = 4'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         steer_valid = 1'b0;
    reg         engine_enable = 1'b0;
    reg  signed [15:0] steer_error = 16'sd0;

    wire [31:0] reg_rdata, tick, tick_gray, slot_tick;
    wire [15:0] slot;
    wire        slot_start, step, holdover, pps_valid, step_notice;
    wire [15:0] notice_slot;
    wire [1:0]  slot_setting_q;
    wire [16:0] slot_length;
    wire [63:0] period_count;

    timebase #(
        .TICKS_PER_SECOND (1_000_000),
        .PPS_WINDOW       (2_000),
        .RATE_GAIN        (68719),
        .RATE_SHIFT       (4)
    ) u_dut (
        .clk (clk), .rst (rst), .pps_in (pps_in),
        .slot_setting (2'd3), .epoch_slot (16'd5), .engine_enable (engine_enable),
        .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
        .steer_valid (steer_valid), .steer_error (steer_error),
        .tick (tick), .tick_gray (tick_gray), .slot (slot), .slot_start (slot_start),
        .slot_tick (slot_tick), .slot_setting_q (slot_setting_q), .slot_length (slot_length),
        .period_count (period_count), .step (step), .step_notice (step_notice), .notice_slot (notice_slot),
        .holdover (holdover), .pps_valid (pps_valid)
    );

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at tick %0d: %s", tick, text);
        end
    endtask

    // =========================================================================
    // Gray export and period counters, checked at every slot
    // =========================================================================

    integer p;
    integer gray_errors = 0;
    integer count_errors = 0;
    integer slots_counted = 0;

    always @(posedge clk) begin
        if (!rst && tick_gray != (tick ^ (tick >> 1)))
            gray_errors++;
    end

    always @(posedge clk) begin
        if (!rst && slot_start && slot >= 16'd6 && slot < 16'd200) begin
            @(posedge clk);
            #1;
            for (p = 1; p <= 16; p++)
                if (period_count[4*(p-1) +: 4] != (slot - 5) % p)
                    count_errors++;
            slots_counted++;
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    real    pps_time, ideal_start, error_ticks, worst;
    integer n_ref, k, last_tick;
    real    ref_tick;

    task automatic wait_ticks(input real count);
        real target;
        target = $itor(tick) + count;
        while ($itor(tick) < target) @(posedge clk);
    endtask

    task automatic pps_edge();
        pps_in = 1'b1;
        repeat (100) @(posedge clk);
        pps_in = 1'b0;
    endtask

    task automatic read_register(input [3:0] address, output [31:0] value);
        @(posedge clk);
        reg_addr <= address;
        repeat (2) @(posedge clk);
        value = reg_rdata;
    endtask

    task automatic write_register(input [3:0] address, input [31:0] data);
        @(posedge clk);
        reg_we    <= 1'b1;
        reg_addr  <= address;
        reg_wdata <= data;
        @(posedge clk);
        reg_we <= 1'b0;
    endtask

    reg [31:0] value;
    integer    steps = 0;
    integer    steps_before;
    integer    step_tick = 0;

    always @(posedge clk)
        if (step) begin
            steps++;
            step_tick = slot_tick;
        end

    // Step notices
    integer    notices = 0;
    integer    notices_before;
    integer    notice_tick = 0;
    reg [15:0] noticed = 16'd0;
    reg [15:0] kept;

    always @(posedge clk)
        if (step_notice) begin
            notices++;
            noticed     = notice_slot;
            notice_tick = tick;
        end

    localparam integer SHORT_TIMEOUT = 30_000;
    localparam integer RESET_TIMEOUT = 1_002_100;

    integer edge_tick, glitch_tick, delay, steps_seen, start_after;

    // Ticks from the PPS pin edge to the holdover flag, or -1 if the flag
    // stays low for limit ticks
    task automatic time_holdover(input integer edge_tick, input integer limit, output integer delay);
        delay = -1;
        while (tick - edge_tick < limit && !holdover) @(posedge clk);
        if (holdover) delay = tick - edge_tick;
    endtask

    // Slot number and period counters across the last edge
    integer    slot_gain;
    integer    starts_seen;
    bit        counters_follow;
    reg [15:0] slot_at_edge;
    reg [63:0] count_at_edge;
    integer    starts = 0;

    always @(posedge clk)
        if (slot_start) starts++;

    // Edge at a set offset into a slot, with the slot start that follows it
    task automatic edge_into_slot(input integer offset, output integer edge_tick, output integer steps_seen,
                                  output integer start_after);
        integer steps_start, starts_start;
        @(posedge slot_start);
        wait_ticks($itor(offset));
        steps_start   = steps;
        starts_start  = starts;
        edge_tick     = tick;
        slot_at_edge  = slot;
        count_at_edge = period_count;
        pps_edge();
        repeat (100) @(posedge clk);
        steps_seen  = steps - steps_start;
        starts_seen = starts - starts_start;
        start_after = step_tick - edge_tick;
        slot_gain   = $signed(slot - slot_at_edge);
        counters_follow = 1'b1;
        for (int q = 1; q <= 16; q++)
            if (period_count[4*(q-1) +: 4] != (count_at_edge[4*(q-1) +: 4] + slot_gain) % q)
                counters_follow = 1'b0;
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // ---- slot lengths: the first slot runs at the reset setting
        @(posedge slot_start);
        @(posedge clk);
        @(posedge slot_start);
        last_tick = slot_tick;
        @(posedge clk);
        @(posedge slot_start);
        check(slot_tick - last_tick == 12500, "slot length at 0.125 ms");
        check(slot_length == 17'd12500, "slot_length export");

        while (slot < 16'd200) @(posedge clk);
        check(count_errors == 0 && slots_counted > 150, "period counters from the epoch slot");
        check(gray_errors == 0, "Gray tick export");

        // ---- PPS lock with the oscillator 5 ppm fast
        pps_time = $itor(tick) + 1000.0;
        for (k = 0; k < 4; k++) begin
            wait_ticks(pps_time - $itor(tick));
            pps_edge();
            pps_time = pps_time + SECOND;
        end
        repeat (20) @(posedge clk);
        check(pps_valid && !holdover, "locked after four edges");
        read_register(4'd2, value);
        check($signed(value) <= 2 && $signed(value) >= -2, "phase error at the fourth edge within 2 ticks");
        read_register(4'd3, value);
        check($signed(value) >= 495 && $signed(value) <= 505, "frequency error near 500 ticks per second");

        // ---- glitch inside the window but past the slew limit, in lock
        steps_before   = steps;
        notices_before = notices;
        wait_ticks(pps_time - 1500.0 - $itor(tick));
        pps_edge();
        repeat (20) @(posedge clk);
        read_register(4'd1, value);
        check(pps_valid && steps == steps_before && value[15:8] == 8'd1,
              "glitch in the window beyond the slew limit ignored while locked");
        check(notices == notices_before, "no step notice for an edge ignored while locked");

        // ---- holdover: the grid keeps the PPS rate
        wait_ticks(SLOT);
        @(posedge slot_start);
        n_ref    = slot;
        ref_tick = $itor(slot_tick);
        wait_ticks(SECOND * 1.003 - SLOT);
        check(holdover && !pps_valid, "holdover after a missing edge");
        worst = 0.0;
        repeat (40) begin
            @(posedge slot_start);
            error_ticks = $itor(slot_tick) - (ref_tick + $itor(slot - n_ref) * SLOT * (1.0 + OSC_PPM * 1.0e-6));
            if (error_ticks < 0.0) error_ticks = -error_ticks;
            if (error_ticks > worst) worst = error_ticks;
        end
        $display("holdover grid error after 1 s: %0.1f ticks", worst);
        check(worst <= 3.0, "holdover grid within 3 ticks after 1 s");

        // ---- header steering: the front end drifts 20 ppm against the grid
        worst = 0.0;
        for (k = 0; k < 120; k++) begin
            @(posedge slot_start);
            ideal_start = ref_tick + $itor(slot - n_ref) * SLOT * (1.0 + OSC_PPM * 1.0e-6);
            ideal_start = ideal_start + (ideal_start - ref_tick - SECOND) * STEER_PPM * 1.0e-6;
            error_ticks = ideal_start - $itor(slot_tick);
            repeat (3) @(posedge clk);
            steer_valid <= 1'b1;
            steer_error <= $rtoi(error_ticks);
            @(posedge clk);
            steer_valid <= 1'b0;
            if (k >= 60) begin
                if (error_ticks < 0.0) error_ticks = -error_ticks;
                if (error_ticks > worst) worst = error_ticks;
            end
        end
        $display("steered error over the last 60 slots: %0.1f ticks (unsteered drift %0.0f)",
                 worst, 1.5 * SECOND * STEER_PPM * 1.0e-6);
        check(worst <= 30.0, "steering holds the grid within 30 ticks of the headers");
        check(holdover, "holdover flag kept while steering");

        // ---- return of PPS: the first edge is held as a candidate, and the
        // one a second later ends the holdover, stepped above the slew limit.
        // It comes 500 ticks off the candidate's grid phase, so only the
        // one-second rule confirms it.
        steps_before   = steps;
        notices_before = notices;
        wait_ticks(3000.0);
        edge_tick = tick;
        pps_edge();
        repeat (200) @(posedge clk);
        check(holdover && steps == steps_before, "single edge in holdover leaves the grid and the holdover");
        check(notices == notices_before + 1, "candidate above the slew limit in holdover gives a step notice");
        wait_ticks($itor(edge_tick) + SECOND - 3.0 * SLOT - $itor(tick));
        notices_before = notices;
        wait_ticks(2.0 * SLOT);
        check(notices == notices_before + 1 && notice_tick - edge_tick >= SECOND - 2.6 * SLOT
              && notice_tick - edge_tick <= SECOND - 1.4 * SLOT,
              "one-second notice 1.5 to 2.5 slots ahead of the expected edge");
        wait_ticks($itor(edge_tick) + SECOND + 500.0 - $itor(tick));
        edge_tick = tick;
        pps_edge();
        repeat (200) @(posedge clk);
        check(!holdover && pps_valid, "holdover ends on the edge one second after the candidate");
        kept = slot - 16'd1;
        $display("one-second notice: slot %0d, step keeps slot %0d", noticed, kept);
        check(noticed == kept, "one-second notice names the slot that the step keeps");
        read_register(4'd2, value);
        $display("phase error on return: %0d ticks, steps %0d", $signed(value), steps - steps_before);
        check((steps != steps_before) == ($signed(value) > 1000 || $signed(value) < -1000),
              "step exactly when the return error exceeds the slew limit");

        // ---- holdover from locked with a short timeout
        read_register(4'd8, value);
        check(value == RESET_TIMEOUT, "PPS_TIMEOUT reset value one second and the window");
        write_register(4'd8, SHORT_TIMEOUT);
        read_register(4'd8, value);
        check(value == SHORT_TIMEOUT, "PPS_TIMEOUT read back");
        notices_before = notices;
        edge_into_slot(4000, glitch_tick, steps_seen, start_after);
        check(notices == notices_before, "no step notice for an edge far from one second while locked");
        read_register(4'd1, value);
        check(pps_valid && !holdover && steps_seen == 0 && value[15:8] == 8'd2,
              "edge far from one second ignored while locked");
        time_holdover(edge_tick, 2 * SHORT_TIMEOUT, delay);
        $display("holdover from locked %0d ticks after the last edge used", delay);
        check(delay >= SHORT_TIMEOUT && delay <= SHORT_TIMEOUT + 10,
              "holdover from locked at the short timeout after the last edge used");
        read_register(4'd1, value);
        check(value[3:0] == 4'b1011, "locked to holdover in PPS_STATE");
        wait_ticks(1000.0);
        read_register(4'd6, value);
        check(value == 0, "no whole second counted just after a short-timeout holdover");

        // ---- return to locked: a glitch is held, and the edge that repeats
        // its grid phase one slot later steps the grid
        notices_before = notices;
        edge_into_slot(5000, edge_tick, steps_seen, start_after);
        check(steps_seen == 0 && holdover && slot_gain == 0, "first returning edge leaves the grid in holdover");
        check(notices == notices_before + 1 && noticed == slot_at_edge,
              "notice of an edge in the first half of a slot names that slot");
        edge_into_slot(5000, edge_tick, steps_seen, start_after);
        check(noticed == slot - 16'd1, "repeat notice names the slot that the step keeps");
        $display("return from locked holdover: %0d steps, slot start %0d ticks after the pin",
                 steps_seen, start_after);
        check(steps_seen == 1 && start_after >= 3 && start_after <= 6,
              "grid step to the returning edge after a locked holdover");
        check(slot_gain == 0 && counters_follow, "slot restarted under its own number after a locked holdover");
        read_register(4'd1, value);
        check(value[3:0] == 4'b0110, "holdover to locked when the frequency is known");

        // ---- no holdover before the first edge
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        write_register(4'd8, SHORT_TIMEOUT);
        edge_tick = tick;
        time_holdover(edge_tick, 2 * SHORT_TIMEOUT, delay);
        read_register(4'd1, value);
        check(delay < 0 && value[3:0] == 4'b0000, "free state keeps no holdover without an edge");

        // ---- holdover from acquire
        edge_into_slot(3000, edge_tick, steps_seen, start_after);
        read_register(4'd1, value);
        check(steps_seen == 1 && value[3:0] == 4'b0001, "first edge steps the grid and acquires");
        check(slot_gain == 0, "first edge restarts the slot in progress");
        glitch_tick = edge_tick;
        notices_before = notices;
        edge_into_slot(9000, edge_tick, steps_seen, start_after);
        read_register(4'd1, value);
        check(steps_seen == 0 && value[3:0] == 4'b0001, "glitch in the acquire state leaves the grid");
        check(notices == notices_before + 1 && noticed == slot_at_edge + 16'd1,
              "notice of an edge in the second half of a slot names the next slot");
        edge_tick = glitch_tick;
        time_holdover(edge_tick, 2 * SHORT_TIMEOUT, delay);
        $display("holdover from acquire %0d ticks after the edge", delay);
        check(delay >= SHORT_TIMEOUT && delay <= SHORT_TIMEOUT + 10,
              "holdover from acquire at the short timeout");
        read_register(4'd1, value);
        check(value[3:0] == 4'b1011, "acquire to holdover in PPS_STATE");
        wait_ticks(SECOND + 1000.0);
        read_register(4'd6, value);
        check(value == 1, "one whole second counted one second into the holdover");
        @(posedge clk);
        steer_valid <= 1'b1;
        steer_error <= 16'sd160;
        @(posedge clk);
        steer_valid <= 1'b0;
        read_register(4'd7, value);
        check(value == 160, "header steering on in a holdover entered from acquire");

        // ---- return without a known frequency: step and acquire again
        edge_into_slot(6000, edge_tick, steps_seen, start_after);
        check(steps_seen == 0 && holdover, "first edge after a holdover from acquire leaves the grid");
        edge_into_slot(5300, edge_tick, steps_seen, start_after);
        check(steps_seen == 0 && holdover, "edge at another grid phase does not confirm the candidate");
        edge_into_slot(5300, edge_tick, steps_seen, start_after);
        check(noticed == slot - 16'd1, "notice of the replacing candidate names the slot that the step keeps");
        $display("return from acquire holdover: %0d steps, slot start %0d ticks after the pin",
                 steps_seen, start_after);
        read_register(4'd1, value);
        check(steps_seen == 1 && start_after >= 3 && start_after <= 6,
              "grid step to the returning edge after a holdover from acquire");
        check(slot_gain == 0 && counters_follow, "slot restarted under its own number after a holdover from acquire");
        check(value[3:0] == 4'b0001, "holdover to acquire when no frequency was measured");

        // ---- the next edge one second later locks
        write_register(4'd8, RESET_TIMEOUT);
        wait_ticks($itor(edge_tick) + SECOND - $itor(tick));
        pps_edge();
        repeat (20) @(posedge clk);
        read_register(4'd1, value);
        check(value[3:0] == 4'b0110, "acquire to locked one second after the return");

        // ---- window edges: an interval of the tolerance plus up to the
        // stated edge error locks, and one beyond it times out first
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        edge_into_slot(3000, edge_tick, steps_seen, start_after);
        wait_ticks($itor(edge_tick) + 1.0e6 + 2095.0 - $itor(tick));
        pps_edge();
        repeat (20) @(posedge clk);
        read_register(4'd1, value);
        check(value[3:0] == 4'b0110, "edge at the tolerance plus 95 ticks of edge error locks");
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        edge_into_slot(3000, edge_tick, steps_seen, start_after);
        wait_ticks($itor(edge_tick) + 1.0e6 + 2105.0 - $itor(tick));
        pps_edge();
        repeat (20) @(posedge clk);
        read_register(4'd1, value);
        check(value[3:0] == 4'b1011, "edge beyond the window found the timebase in holdover");

        // ---- slot number after a step, grid behind and ahead of the edge
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        write_register(4'd8, SHORT_TIMEOUT);
        while (slot < 16'd8) @(posedge clk);
        edge_into_slot(12497, edge_tick, steps_seen, start_after);
        $display("edge 3 ticks before a slot start: %0d steps, %0d slot starts, slot %0d to %0d",
                 steps_seen, starts_seen, slot_at_edge, slot);
        check(steps_seen == 1 && start_after >= 3 && start_after <= 6, "step on an edge just before a slot start");
        check(slot_gain == 1 && counters_follow, "edge just before a slot start steps into the next slot once");
        time_holdover(edge_tick, 2 * SHORT_TIMEOUT, delay);
        check(delay > 0, "holdover from acquire before the early-grid return");

        // A grid steered ahead of the front end has just started a slot when
        // PPS returns, so the step restarts that slot
        edge_into_slot(200, edge_tick, steps_seen, start_after);
        check(steps_seen == 0, "first edge 200 ticks into a slot held as a candidate");
        edge_into_slot(200, edge_tick, steps_seen, start_after);
        $display("edge 200 ticks after a slot start: %0d steps, slot %0d to %0d", steps_seen, slot_at_edge, slot);
        check(steps_seen == 1 && start_after >= 3 && start_after <= 6, "step on an edge just after a slot start");
        check(slot_gain == 0 && counters_follow, "edge just after a slot start restarts that slot");

        // ---- SLOT_LOAD waits for the edge and is refused under traffic
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        while (slot < 16'd3) @(posedge clk);
        write_register(4'd4, 32'h0001_0028);
        repeat (3) @(posedge slot_start);
        read_register(4'd4, value);
        check(slot != 16'd40 && slot != 16'd41 && value[17:0] == 18'h1_0028, "load held over free-running slot ends");
        engine_enable <= 1'b1;
        write_register(4'd4, 32'h0001_004D);
        read_register(4'd4, value);
        check(value[17:0] == 18'h3_0028, "load refused while the engine is enabled");
        engine_enable <= 1'b0;
        edge_into_slot(3000, edge_tick, steps_seen, start_after);
        read_register(4'd4, value);
        $display("first edge with a load: slot %0d, slot start %0d ticks after the pin", slot, start_after);
        check(steps_seen == 1 && slot == 16'd40 && start_after >= 3 && start_after <= 6,
              "loaded slot starts at the first edge");
        check(value[17:16] == 2'b10, "load taken, refusal kept until the next accepted write");

        write_register(4'd4, 32'h0001_0032);
        read_register(4'd4, value);
        check(value[17:0] == 18'h1_0032, "load accepted with the engine disabled");
        steps_before = steps;
        wait_ticks($itor(edge_tick) + SECOND - $itor(tick));
        edge_tick = tick;
        pps_edge();
        repeat (20) @(posedge clk);
        read_register(4'd1, value);
        check(value[3:0] == 4'b0110 && steps == steps_before + 1 && slot == 16'd50,
              "load taken at the locking edge");

        write_register(4'd4, 32'h0001_003C);
        steps_before = steps;
        wait_ticks($itor(edge_tick) + SECOND - $itor(tick));
        edge_tick = tick;
        pps_edge();
        repeat (20) @(posedge clk);
        read_register(4'd2, value);
        $display("locked edge with a load: phase error %0d ticks, slot %0d", $signed(value), slot);
        check(steps == steps_before + 1 && slot == 16'd60 && pps_valid,
              "pending load steps the grid at a locked edge within the slew limit");

        // ---- lock with the oscillator slow, so the frequency error and the
        // rate product are negative
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        pps_time = $itor(tick) + 1000.0;
        for (k = 0; k < 4; k++) begin
            wait_ticks(pps_time - $itor(tick));
            pps_edge();
            pps_time = pps_time + 1.0e6 * (1.0 - OSC_PPM * 1.0e-6);
        end
        repeat (20) @(posedge clk);
        read_register(4'd1, value);
        check(value[3:0] == 4'b0110, "locked with the oscillator slow");
        read_register(4'd3, value);
        check($signed(value) >= -505 && $signed(value) <= -495, "frequency error near -500 ticks per second");
        @(posedge slot_start);
        last_tick = slot_tick;
        worst = 0.0;
        repeat (20) begin
            @(posedge slot_start);
            error_ticks = $itor(slot_tick - last_tick) - SLOT * (1.0 - OSC_PPM * 1.0e-6);
            if (error_ticks < 0.0) error_ticks = -error_ticks;
            if (error_ticks > worst) worst = error_ticks;
            last_tick = slot_tick;
        end
        $display("slot length error with the oscillator slow: %0.1f ticks", worst);
        check(worst <= 2.0, "slot length follows a slow oscillator");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
