// -----------------------------------------------------------------------------
// tb_rgmii_rx_train.v  RGMII capture training against an edge-aligned PHY
// -----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_rgmii_rx_train;

    localparam integer HALF_PS    = 4000;
    localparam integer CLOCK_TAPS = 127;

    // Clock insertion less data delay that the pin plan's budget covers, as
    // insertion here, and the least sample margin expected inside it
    localparam integer PLAN_LOW_PS     = 3400;
    localparam integer PLAN_HIGH_PS    = 5900;
    localparam integer MARGIN_FLOOR_PS = 950;

    // =========================================================================
    // PHY model, edge aligned, clock insertion as a variable delay
    // =========================================================================

    reg        rxc_pin = 1'b0;
    reg        rxc_late = 1'b0;
    wire       clk;
    reg        rst = 1'b1;
    reg        rx_ctl_pin = 1'b0;
    reg  [3:0] rxd_pin = 4'h0;

    integer insertion_ps = 0;
    integer control_skew_ps = 0;
    integer data_skew_ps [0:3];

    // RXC high time, 4 ns unless a case distorts the duty
    integer high_ps = HALF_PS;

    always begin
        #(2 * HALF_PS - high_ps) rxc_pin = 1'b1;
        #(high_ps)               rxc_pin = 1'b0;
    end
    always @(rxc_pin) rxc_late <= #(insertion_ps) rxc_pin;

    // RXC delay cell of the top level, with the tap of the data delay cells
    integer tap_ps = 25;

    initial
        void'($value$plusargs("delay_tap_ps=%d", tap_ps));

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (CLOCK_TAPS)
    ) rxc_delay (
        .A (rxc_late),
        .Z (clk)
    );

    reg  [7:0] tx_byte = 8'h00;
    reg        tx_dv = 1'b0;
    reg        tx_er = 1'b0;
    reg  [3:0] nibble;
    reg        control_level;
    integer    pin;

    // Each pin changes at the RXC edge plus its own skew, around a common 500 ps
    always @(rxc_pin) begin
        nibble        = rxc_pin ? tx_byte[3:0] : tx_byte[7:4];
        control_level = rxc_pin ? tx_dv : (tx_dv ^ tx_er);
        rx_ctl_pin <= #(500 + control_skew_ps) control_level;
        for (pin = 0; pin < 4; pin = pin + 1)
            rxd_pin[pin] <= #(500 + data_skew_ps[pin]) nibble[pin];
    end

    // =========================================================================
    // Receive path
    // =========================================================================

    wire       data_loadn, data_move, data_direction;
    wire       control_loadn, control_move, control_direction;
    wire       probe_above;
    wire       rx_dv, rx_er;
    wire [7:0] rx_data;
    wire       start_valid, start_phase, frame_end, frame_sfd, swapped;
    wire       fcs_done, fcs_good;
    wire       locked, retrain;
    wire [31:0] status;
    wire       fifo_valid;
    wire [35:0] fifo_data;
    wire       frame_accepted, frame_error, frame_dropped;

    rgmii_rx pins (
        .clk (clk), .rst (rst), .rx_ctl_pin (rx_ctl_pin), .rxd_pin (rxd_pin),
        .data_loadn (data_loadn), .data_move (data_move), .data_direction (data_direction),
        .control_loadn (control_loadn), .control_move (control_move), .control_direction (control_direction),
        .probe_above (probe_above),
        .rx_dv (rx_dv), .rx_er (rx_er), .rx_data (rx_data),
        .start_valid (start_valid), .start_phase (start_phase), .frame_end (frame_end),
        .frame_sfd (frame_sfd), .swapped (swapped)
    );

    rgmii_rx_train training (
        .clk (clk), .rst (rst),
        .start_valid (start_valid), .start_phase (start_phase), .frame_end (frame_end),
        .frame_sfd (frame_sfd), .swapped (swapped), .fcs_done (fcs_done), .fcs_good (fcs_good),
        .data_loadn (data_loadn), .data_move (data_move), .data_direction (data_direction),
        .control_loadn (control_loadn), .control_move (control_move), .control_direction (control_direction),
        .probe_above (probe_above), .locked (locked), .retrain (retrain), .status (status)
    );

    mac_rx mac (
        .clk (clk), .rst (rst), .rx_dv (rx_dv), .rx_er (rx_er), .rx_data (rx_data),
        .engine_mac (48'h025354410001), .capture_locked (locked),
        .fifo_valid (fifo_valid), .fifo_data (fifo_data), .fifo_free (10'd511), .fifo_in_reset (1'b0),
        .frame_accepted (frame_accepted), .frame_error (frame_error), .frame_dropped (frame_dropped),
        .fcs_done (fcs_done), .fcs_good (fcs_good)
    );

    // =========================================================================
    // Counters and checks
    // =========================================================================

    integer accepted = 0, errors = 0, retrains = 0, failures = 0, checks = 0;
    integer words_seen = 0, words_wrong = 0;
    reg [31:0] expected_word;

    always @(posedge clk) begin
        if (frame_accepted) accepted = accepted + 1;
        if (frame_error)    errors = errors + 1;
        if (retrain)        retrains = retrains + 1;
    end

    // Once the taps are placed the data tap moves only while no frame is on
    // the pins (with 12 ns for the last nibble to be sampled), and the probe
    // only while RX_CTL is high in a frame
    integer moves_in_frame = 0, probe_moves_outside = 0;
    time    dv_fall = 0;
    wire    tracking_now = training.tracking && !training.placing;

    always @(negedge tx_dv)
        dv_fall = $time;

    always @(posedge data_move)
        if (tracking_now && (tx_dv || $time < dv_fall + 12000))
            moves_in_frame = moves_in_frame + 1;

    always @(negedge data_loadn)
        if (tracking_now && (tx_dv || $time < dv_fall + 12000))
            moves_in_frame = moves_in_frame + 1;

    always @(posedge control_move or negedge control_loadn)
        if (tracking_now && !tx_dv && !rst)
            probe_moves_outside = probe_moves_outside + 1;

    // Changes of eye at an end of the tap range
    integer loads_across = 0, moves_across = 0;

    always @(posedge clk)
        if (training.leaving) begin
            if (training.probe_above)
                moves_across = moves_across + 1;
            else
                loads_across = loads_across + 1;
        end

    // Payload words carry a running count, so a corrupted word is seen at once
    always @(posedge clk)
        if (fifo_valid && !fifo_data[35]) begin
            words_seen = words_seen + 1;
            if (fifo_data[33])
                expected_word = fifo_data[31:0];
            else if (fifo_data[31:0] != expected_word)
                words_wrong = words_wrong + 1;
            expected_word = {fifo_data[31:24] + 8'd4, fifo_data[23:16] + 8'd4,
                             fifo_data[15:8] + 8'd4, fifo_data[7:0] + 8'd4};
        end

    task check(input condition, input [8*120-1:0] message);
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL: %0s", message);
            end
        end
    endtask

    // Least time from a data sample to a data edge at the IDDRX1F, over the
    // four data pins, in whichever nibble pairing the sample falls
    integer margin_ps, pin_margin, sample_ps, short_ps, long_ps, worst_margin;

    task sample_margin;
        begin
            short_ps  = high_ps < 2 * HALF_PS - high_ps ? high_ps : 2 * HALF_PS - high_ps;
            long_ps   = 2 * HALF_PS - short_ps;
            margin_ps = 2 * HALF_PS;
            for (pin = 0; pin < 4; pin = pin + 1) begin
                sample_ps = insertion_ps + CLOCK_TAPS * tap_ps - 500 - data_skew_ps[pin] - training.data_tap * tap_ps;
                sample_ps = ((sample_ps % (2 * HALF_PS)) + 2 * HALF_PS) % (2 * HALF_PS);
                if (sample_ps < short_ps)
                    pin_margin = sample_ps < short_ps - sample_ps ? sample_ps : short_ps - sample_ps;
                else if (sample_ps > long_ps)
                    pin_margin = sample_ps - long_ps < 2 * HALF_PS - sample_ps ? sample_ps - long_ps
                                                                               : 2 * HALF_PS - sample_ps;
                else
                    pin_margin = 0;
                if (pin_margin < margin_ps)
                    margin_ps = pin_margin;
            end
        end
    endtask

    // =========================================================================
    // Frames
    // =========================================================================

    reg [7:0]  frame [0:1599];
    integer    frame_length;
    reg [31:0] crc;
    integer    index, bit_index;

    task send_byte(input [7:0] value, input dv, input er);
        begin
            @(negedge rxc_pin);
            #(HALF_PS / 2);
            tx_byte = value;
            tx_dv   = dv;
            tx_er   = er;
        end
    endtask

    // 66-byte frame to the engine address, payload bytes counting up
    task build_frame(input [7:0] first, input [7:0] destination_last);
        begin
            frame_length = 74;
            for (index = 0; index < 7; index = index + 1)
                frame[index] = 8'h55;
            frame[7] = 8'hD5;
            frame[8] = 8'h02; frame[9] = 8'h53; frame[10] = 8'h54;
            frame[11] = 8'h41; frame[12] = 8'h00; frame[13] = destination_last;
            frame[14] = 8'h02; frame[15] = 8'h00; frame[16] = 8'h00;
            frame[17] = 8'h00; frame[18] = 8'h00; frame[19] = 8'h99;
            frame[20] = 8'h88; frame[21] = 8'hB5;
            for (index = 22; index < 70; index = index + 1)
                frame[index] = first + index[7:0] - 8'd22;
            crc = 32'hFFFFFFFF;
            for (index = 8; index < 70; index = index + 1) begin
                crc = crc ^ {24'd0, frame[index]};
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
            end
            crc = ~crc;
            frame[70] = crc[7:0]; frame[71] = crc[15:8]; frame[72] = crc[23:16]; frame[73] = crc[31:24];
        end
    endtask

    task send_frame(input integer gap);
        begin
            for (index = 0; index < frame_length; index = index + 1)
                send_byte(frame[index], 1'b1, 1'b0);
            for (index = 0; index < gap; index = index + 1)
                send_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    // RX_ER on one byte of the frame, data and FCS intact
    task send_frame_er(input integer er_index);
        begin
            for (index = 0; index < frame_length; index = index + 1)
                send_byte(frame[index], 1'b1, index == er_index);
            for (index = 0; index < 12; index = index + 1)
                send_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    // =========================================================================
    // Cases
    // =========================================================================

    integer offset_index, frames_to_lock, sent, accepted_before, errors_before, worst_lock, step;
    integer duty_index;
    integer drift_ps, end_drift_ps;
    integer loads_before, moves_before, retrains_before, lost;

    task restart(input integer insertion);
        begin
            insertion_ps = insertion;
            rst = 1'b1;
            repeat (8) send_byte(8'h00, 1'b0, 1'b0);
            rst = 1'b0;
            repeat (8) send_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    // Frames until LOCKED, then a run with drift; every frame after the lock must arrive intact
    task lock_and_run(input integer insertion, input integer frames_after, input integer drift);
        begin
            restart(insertion);
            frames_to_lock = 0;
            while (!locked && frames_to_lock < 200) begin
                build_frame(frames_to_lock[7:0], 8'h01);
                send_frame(12);
                frames_to_lock = frames_to_lock + 1;
            end
            check(frames_to_lock <= 40, "search longer than 40 frames");
            if (frames_to_lock > worst_lock)
                worst_lock = frames_to_lock;
            accepted_before = accepted;
            errors_before   = errors;
            for (sent = 0; sent < frames_after; sent = sent + 1) begin
                build_frame(sent[7:0], 8'h01);
                send_frame(12);
                insertion_ps = insertion_ps + drift;
                if (insertion_ps >= 2 * HALF_PS) insertion_ps = insertion_ps - 2 * HALF_PS;
                if (insertion_ps < 0) insertion_ps = insertion_ps + 2 * HALF_PS;
            end
            repeat (20) send_byte(8'h00, 1'b0, 1'b0);
            if (accepted - accepted_before != frames_after || errors != errors_before || !locked)
                $display("  insertion %0d ps: %0d frames to lock, %0d of %0d accepted, %0d errors, status %08h",
                         insertion, frames_to_lock, accepted - accepted_before, frames_after,
                         errors - errors_before, status);
            check(accepted - accepted_before == frames_after, "a frame was lost after the lock");
            check(errors == errors_before, "a frame failed after the lock");
            check(locked, "lock lost");
            check(words_wrong == 0, "a payload word was corrupted");
        end
    endtask

    // Lock, then drift until 200 frames after the first change of eye
    integer changes, changed_at;

    task drift_to_end(input integer insertion, input integer drift);
        begin
            restart(insertion);
            frames_to_lock = 0;
            while (!locked && frames_to_lock < 200) begin
                build_frame(frames_to_lock[7:0], 8'h01);
                send_frame(12);
                frames_to_lock = frames_to_lock + 1;
            end
            loads_before    = loads_across;
            moves_before    = moves_across;
            retrains_before = retrains;
            accepted_before = accepted;
            errors_before   = errors;
            changed_at      = 0;
            worst_margin    = 2 * HALF_PS;
            for (sent = 0; sent < 4000 && (changed_at == 0 || sent < changed_at + 200 || !locked);
                 sent = sent + 1) begin
                build_frame(sent[7:0], 8'h01);
                send_frame(12);
                insertion_ps = insertion_ps + drift;
                if (insertion_ps >= 2 * HALF_PS) insertion_ps = insertion_ps - 2 * HALF_PS;
                if (insertion_ps < 0) insertion_ps = insertion_ps + 2 * HALF_PS;
                changes = loads_across - loads_before + moves_across - moves_before;
                if (changed_at == 0 && changes != 0)
                    changed_at = sent;
                if (locked) begin
                    sample_margin;
                    if (margin_ps < worst_margin)
                        worst_margin = margin_ps;
                end
            end
            repeat (20) send_byte(8'h00, 1'b0, 1'b0);
            lost = sent - (accepted - accepted_before);
        end
    endtask

    initial begin
        data_skew_ps[0] = 0; data_skew_ps[1] = 0; data_skew_ps[2] = 0; data_skew_ps[3] = 0;
        worst_lock = 0;
        if (!$value$plusargs("step=%d", step))
            step = 250;

        // Offset sweep over a whole period, no skew
        for (offset_index = 0; offset_index < 2 * HALF_PS; offset_index = offset_index + step)
            lock_and_run(offset_index, 20, 0);
        $display("sweep: worst %0d frames to lock", worst_lock);

        // Least high time of the specification, 45 %
        high_ps = 3600;
        for (offset_index = 60; offset_index < 2 * HALF_PS; offset_index = offset_index + 2 * step)
            lock_and_run(offset_index, 20, 0);
        high_ps = HALF_PS;

        // Sample margin at 45 and 55 % high time over a whole period, held
        // to the floor over the insertion of the pin plan
        worst_margin = 2 * HALF_PS;
        for (duty_index = 0; duty_index < 2; duty_index = duty_index + 1) begin
            high_ps = duty_index ? 4400 : 3600;
            for (offset_index = 0; offset_index < 2 * HALF_PS; offset_index = offset_index + 200) begin
                lock_and_run(offset_index, 4, 0);
                sample_margin;
                $display("  high %0d ps, insertion %0d ps: data tap %0d, sample margin %0d ps",
                         high_ps, offset_index, training.data_tap, margin_ps);
                if (offset_index >= PLAN_LOW_PS && offset_index <= PLAN_HIGH_PS) begin
                    if (margin_ps < worst_margin)
                        worst_margin = margin_ps;
                    check(margin_ps >= MARGIN_FLOOR_PS, "sample margin below the floor");
                end
            end
        end
        high_ps = HALF_PS;
        $display("duty: worst sample margin %0d ps inside the plan's insertion", worst_margin);

        // Skew between pins, either sign
        control_skew_ps = 200;
        data_skew_ps[0] = -200; data_skew_ps[1] = 150; data_skew_ps[2] = 0; data_skew_ps[3] = -100;
        for (offset_index = 130; offset_index < 2 * HALF_PS; offset_index = offset_index + 4 * step)
            lock_and_run(offset_index, 20, 0);
        control_skew_ps = 0;
        data_skew_ps[0] = 0; data_skew_ps[1] = 0; data_skew_ps[2] = 0; data_skew_ps[3] = 0;

        // A 3.05 ns high time puts two sampling edges in the tap range, with
        // the eye between them. The duty is outside the specification, whose
        // dead zone of high and low time difference is then 1.9 ns wide, so
        // only insertions that keep the data tap clear of it are run.
        high_ps = 3050;
        lock_and_run(0, 20, 0);
        lock_and_run(2000, 20, 0);
        lock_and_run(2600, 20, 0);
        lock_and_run(4000, 20, 0);
        high_ps = HALF_PS;

        // Drift of 1 ps per frame in both directions
        if (!$value$plusargs("drift=%d", drift_ps))
            drift_ps = 1500;
        lock_and_run(3300, drift_ps, 1);
        $display("drift up: status %08h", status);
        lock_and_run(900, drift_ps, -1);
        $display("drift down: status %08h", status);

        // Drift past each end of the tap range, 200 frames on from the first
        // change of eye. Above its edge the data is loaded across to tap 0
        // and no frame is lost. From below it the data moves across at one
        // tap every two cycles, 2.03 us for the whole range, which at most
        // four frames of 688 ns can overlap.
        if (!$value$plusargs("end_drift=%d", end_drift_ps))
            end_drift_ps = 4;
        drift_to_end(3300, end_drift_ps);
        $display("end up: %0d frames, %0d loads across, %0d moves across, %0d lost, %0d errors",
                 sent, loads_across - loads_before, moves_across - moves_before, lost, errors - errors_before);
        $display("end up: worst sample margin %0d ps", worst_margin);
        check(loads_across > loads_before, "no load across at the top of the range");
        check(moves_across == moves_before, "a move across on the way up");
        check(lost == 0, "a frame was lost on the way up");

        drift_to_end(900, -end_drift_ps);
        $display("end down: %0d frames, %0d moves across, %0d loads across, %0d lost, %0d errors",
                 sent, moves_across - moves_before, loads_across - loads_before, lost, errors - errors_before);
        $display("end down: worst sample margin %0d ps", worst_margin);
        check(moves_across > moves_before, "no move across at the bottom of the range");
        check(lost <= 4 * (moves_across - moves_before), "more frames lost than the moves across overlap");

        check(errors == errors_before, "a frame failed past an end of the range");
        check(retrains == retrains_before, "lock lost past an end of the range");
        check(locked, "no lock after the end of the range");

        // RX_ER inside a frame drops it as a bad frame at every insertion,
        // whichever side of the data tap the probe is on
        for (offset_index = 310; offset_index < 2 * HALF_PS; offset_index = offset_index + 4 * step) begin
            lock_and_run(offset_index, 2, 0);
            accepted_before = accepted;
            errors_before   = errors;
            build_frame(8'h40, 8'h01);
            send_frame_er(40);
            build_frame(8'h41, 8'h01);
            send_frame(12);
            send_frame(12);
            repeat (20) send_byte(8'h00, 1'b0, 1'b0);
            if (errors - errors_before != 1 || accepted - accepted_before != 2)
                $display("  RX_ER at insertion %0d ps: %0d errors, %0d accepted, status %08h",
                         offset_index, errors - errors_before, accepted - accepted_before, status);
            check(errors - errors_before == 1, "a frame with RX_ER was not counted as a bad frame");
            check(accepted - accepted_before == 2, "frames around a frame with RX_ER were lost");
        end

        // The least step that puts the sample of the unskewed pin on its data
        // edge, with the other pins around it, loses the lock, and it is found again
        retrains = 0;
        data_skew_ps[0] = -200; data_skew_ps[1] = 150; data_skew_ps[2] = 0; data_skew_ps[3] = -100;
        lock_and_run(2000, 10, 0);
        sample_ps    = insertion_ps + CLOCK_TAPS * tap_ps - 500 - training.data_tap * tap_ps;
        sample_ps    = ((sample_ps % HALF_PS) + HALF_PS) % HALF_PS;
        insertion_ps = sample_ps < HALF_PS / 2 ? insertion_ps - sample_ps : insertion_ps + HALF_PS - sample_ps;
        for (sent = 0; sent < 60 && retrains == 0; sent = sent + 1) begin
            build_frame(sent[7:0], 8'h01);
            send_frame(12);
        end
        check(retrains == 1, "no retrain after the step");
        frames_to_lock = 0;
        while (!locked && frames_to_lock < 200) begin
            build_frame(frames_to_lock[7:0], 8'h01);
            send_frame(12);
            frames_to_lock = frames_to_lock + 1;
        end
        check(locked && frames_to_lock <= 40, "no lock after the retrain");
        $display("step: insertion %0d ps, retrain after %0d frames, lock again after %0d", insertion_ps, sent,
                 frames_to_lock);

        check(moves_in_frame == 0, "the data tap moved while a frame was on the pins");
        check(probe_moves_outside == 0, "the probe tap moved outside a frame after placement");
        $display("%0d checks, %0d failed, worst lock %0d frames", checks, failures, worst_lock);
        if (failures == 0)
            $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
