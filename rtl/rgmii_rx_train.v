// -----------------------------------------------------------------------------
// rgmii_rx_train.v  RGMII receive tap search, lock and tracking
// -----------------------------------------------------------------------------

`default_nettype none

module rgmii_rx_train #(
    parameter [6:0] RISE_OFFSET  = 7'd65,
    parameter [6:0] FALL_OFFSET  = 7'd87,
    parameter [6:0] FREE_TAP     = 7'd87,
    parameter [3:0] CONFIRM_GOOD = 4'd4,
    parameter [3:0] LOSS_BAD     = 4'd8
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       start_valid,
    input  wire       start_phase,
    input  wire       frame_end,
    input  wire       frame_sfd,
    input  wire       swapped,
    input  wire       fcs_done,
    input  wire       fcs_good,

    output reg        data_loadn,
    output reg        data_move,
    output reg        data_direction,
    output reg        control_loadn,
    output reg        control_move,
    output reg        control_direction,
    output reg        probe_above,

    output reg        locked,
    output reg        retrain,
    output wire [31:0] status
);

    localparam [6:0] LAST_TAP   = 7'd127;
    localparam [6:0] MIDDLE_TAP = 7'd64;

    localparam [3:0] S_LOAD    = 4'd0,
                     S_LOW     = 4'd1,
                     S_HIGH    = 4'd2,
                     S_MIDDLE  = 4'd3,
                     S_BISECT  = 4'd4,
                     S_STEP    = 4'd5,
                     S_SPLIT   = 4'd6,
                     S_PLACE   = 4'd7,
                     S_CONFIRM = 4'd8,
                     S_LOCKED  = 4'd9,
                     S_SETTLE  = 4'd10;

    reg  [3:0] state;
    reg  [6:0] data_tap, data_target;
    reg  [6:0] probe_tap, probe_target;
    reg  [3:0] probe_quiet;
    reg        placing;
    reg  [2:0] data_window, probe_window;
    reg        phase_low, phase_high, phase_eye;
    reg  [6:0] low_tap, high_tap, edge_tap;
    reg        edge_found;
    reg        probe_settled;
    reg        probe_top, probe_bottom;
    reg        closed;
    reg  [6:0] midpoint;
    reg  [6:0] offset;
    reg  [6:0] follow;
    reg        edge_seen;
    reg        edge_falling;
    reg  [7:0] width;
    reg        order_swapped;
    reg  [3:0] good_count, bad_count;
    reg        frame_clean;

    // =========================================================================
    // Observation
    // =========================================================================

    // A start counts only if the probe tap stood still before RX_CTL rose
    wire observe     = start_valid && probe_settled;
    wire tracking    = state == S_CONFIRM || state == S_LOCKED;
    wire result      = fcs_done || (frame_end && !frame_sfd);
    wire result_good = fcs_done && fcs_good;

    // Bisection midpoint and end test, registered for timing
    always @(posedge clk) begin
        midpoint <= low_tap + ((high_tap - low_tap) >> 1);
        closed   <= high_tap == low_tap + 7'd1;
    end

    // Data placement from the RX_CTL edge. An edge against a falling sample
    // lies off the data edges by the RXC duty distortion, so it takes the
    // longer offset. Below the edge for a rising sample and above it for a
    // falling one when the offset fits, because that side stays in reach
    // over the clock insertion of the pin plan. Clipped to the range end.
    // Registered for timing, a cycle before S_PLACE.
    // Tracking offsets count from the probe tap inside the eye, which is the
    // tap below the edge when the data is below it.
    wire       place_falling = phase_low;
    wire [6:0] place_offset  = place_falling ? FALL_OFFSET : RISE_OFFSET;
    wire       fits_below    = edge_tap >= place_offset;
    wire       fits_above    = edge_tap <= LAST_TAP - place_offset;

    reg        data_below;
    reg  [6:0] place_below, place_above;
    reg  [6:0] offset_below, offset_above;

    always @(posedge clk) begin
        data_below   <= place_falling ? fits_below && !fits_above : fits_below || !fits_above;
        place_below  <= fits_below ? edge_tap - place_offset : 7'd0;
        place_above  <= fits_above ? edge_tap + place_offset : LAST_TAP;
        offset_below <= fits_below ? place_offset - 7'd1 : edge_tap - 7'd1;
        offset_above <= fits_above ? place_offset : LAST_TAP - edge_tap;
    end

    wire [6:0] sweep_offset = (phase_eye ? FALL_OFFSET : RISE_OFFSET) - {6'd0, probe_above};

    // Both taps stand still for many cycles before a start, so the
    // registered figures are current when they are used
    wire [7:0] follow_raw = probe_above ? {1'b0, probe_tap} - {1'b0, offset}
                                        : {1'b0, probe_tap} + {1'b0, offset};

    always @(posedge clk) begin
        follow        <= follow_raw[7] ? (probe_above ? 7'd0 : LAST_TAP) : follow_raw[6:0];
        probe_settled <= probe_quiet == 4'd15 && probe_tap == probe_target && !control_move;
        probe_top     <= probe_tap == LAST_TAP;
        probe_bottom  <= probe_tap == 7'd0;
    end

    wire in_eye    = start_phase == phase_eye;
    wire probe_end = probe_above ? probe_top : probe_bottom;

    // =========================================================================
    // Search, lock and tracking
    // =========================================================================

    always @(posedge clk) begin
        retrain <= 1'b0;

        if (rst) begin
            state         <= S_LOAD;
            locked        <= 1'b0;
            order_swapped <= 1'b0;
            width         <= 8'd0;
            edge_seen     <= 1'b0;
            edge_falling  <= 1'b0;
            probe_above   <= 1'b1;
        end else begin
            case (state)
                S_LOAD: begin
                    locked       <= 1'b0;
                    data_target  <= 7'd0;
                    probe_target <= 7'd0;
                    placing      <= 1'b1;
                    edge_seen    <= 1'b0;
                    good_count   <= 4'd0;
                    bad_count    <= 4'd0;
                    frame_clean  <= 1'b0;
                    state        <= S_LOW;
                end

                // ---- RX_CTL edge, probe tap ---------------------------------

                S_LOW:
                    if (observe) begin
                        phase_low    <= start_phase;
                        probe_target <= LAST_TAP;
                        state        <= S_HIGH;
                    end

                S_HIGH:
                    if (observe) begin
                        phase_high <= start_phase;
                        low_tap    <= 7'd0;
                        high_tap   <= LAST_TAP;
                        if (start_phase == phase_low) begin
                            probe_target <= FREE_TAP;
                            state        <= S_MIDDLE;
                        end else begin
                            state <= S_STEP;
                        end
                    end

                // No edge, or one near each end of the range with the eye
                // between them. The eye's phase is taken at the free data
                // tap, and an eye that follows a falling sample is met only
                // beyond the insertion of the pin plan, where the middle of
                // the range suits it better.
                S_MIDDLE:
                    if (observe) begin
                        phase_eye  <= start_phase;
                        edge_found <= 1'b0;
                        state      <= S_PLACE;
                    end

                // A start beside the low end moves the low end up, any other the high end down
                S_BISECT:
                    if (observe) begin
                        if (start_phase == phase_low)
                            low_tap <= probe_tap;
                        else
                            high_tap <= probe_tap;
                        state <= S_STEP;
                    end

                S_STEP:
                    state <= S_SPLIT;

                S_SPLIT:
                    if (closed) begin
                        edge_found   <= 1'b1;
                        edge_tap     <= high_tap;
                        probe_target <= high_tap;
                        state        <= S_SETTLE;
                    end else begin
                        probe_target <= midpoint;
                        state        <= S_BISECT;
                    end

                // ---- Placement -----------------------------------------------

                S_SETTLE:
                    state <= S_PLACE;

                S_PLACE: begin
                    edge_seen   <= edge_found;
                    frame_clean <= 1'b0;
                    state       <= S_CONFIRM;
                    if (!edge_found) begin
                        data_target  <= phase_eye ? MIDDLE_TAP : FREE_TAP;
                        width        <= 8'd128;
                        edge_falling <= 1'b0;
                    end else begin
                        data_target  <= data_below ? place_below : place_above;
                        width        <= data_below ? {1'b0, edge_tap} : 8'd128 - {1'b0, edge_tap};
                        probe_above  <= data_below;
                        phase_eye    <= data_below ? phase_low : phase_high;
                        offset       <= data_below ? offset_below : offset_above;
                        edge_falling <= place_falling;
                    end
                end

                // ---- Lock and tracking ----------------------------------------

                default: begin
                    // Tracking at each settled start
                    if (observe && tracking && !placing) begin
                        if (edge_seen) begin
                            if (!in_eye)
                                probe_target <= probe_above ? probe_tap - 7'd1 : probe_tap + 7'd1;
                            else if (probe_end)
                                edge_seen <= 1'b0;
                            else
                                probe_target <= probe_above ? probe_tap + 7'd1 : probe_tap - 7'd1;

                            // The data tap takes its place from the probe
                            // tap inside the eye only, so the probe's
                            // step across the edge does not move it
                            if (in_eye)
                                data_target <= follow;
                        end else if (!in_eye) begin
                            // An edge met by the sweep pulls the data tap out
                            // to the offset of its kind
                            edge_seen    <= 1'b1;
                            edge_falling <= phase_eye;
                            offset       <= sweep_offset;
                        end else if (!probe_top) begin
                            probe_target <= probe_tap + 7'd1;
                        end else begin
                            probe_target <= 7'd0;
                        end
                    end

                    // While sweeping, the side of the probe follows the taps
                    if (!edge_seen)
                        probe_above <= probe_tap >= data_tap;

                    // Clean frames start with both taps in place
                    if (start_valid)
                        frame_clean <= probe_settled && !placing && data_tap == data_target;

                    if (placing && data_tap == data_target && probe_tap == probe_target)
                        placing <= 1'b0;

                    if (result && frame_clean) begin
                        if (state == S_CONFIRM) begin
                            if (!result_good) begin
                                state <= S_LOAD;
                            end else if (good_count == CONFIRM_GOOD - 4'd1) begin
                                order_swapped <= swapped;
                                locked        <= 1'b1;
                                state         <= S_LOCKED;
                            end else begin
                                good_count <= good_count + 1'b1;
                            end
                        end else if (result_good) begin
                            order_swapped <= swapped;
                            bad_count     <= 4'd0;
                        end else if (bad_count == LOSS_BAD - 4'd1) begin
                            retrain <= 1'b1;
                            state   <= S_LOAD;
                        end else begin
                            bad_count <= bad_count + 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    // =========================================================================
    // Tap steppers
    // =========================================================================

    // Outside the search the data tap moves only in the gap after a frame and
    // the probe only in the preamble, so no frame sees a data move and RX_CTL
    // is steady under every probe move. The sweep wraps with LOADN.
    wire sweep_wrap = tracking && !placing && observe && !edge_seen && in_eye && probe_top;
    wire data_free  = !tracking || placing || data_window != 3'd0;
    wire probe_free = !tracking || placing || probe_window != 3'd0;
    wire data_down  = data_target < data_tap;
    wire probe_down = probe_target < probe_tap;

    always @(posedge clk) begin
        data_move    <= 1'b0;
        control_move <= 1'b0;
        data_loadn   <= 1'b1;
        control_loadn <= 1'b1;

        if (frame_end)
            data_window <= 3'd4;
        else if (data_window != 3'd0)
            data_window <= data_window - 1'b1;

        if (start_valid)
            probe_window <= 3'd6;
        else if (probe_window != 3'd0)
            probe_window <= probe_window - 1'b1;

        if (rst || state == S_LOAD) begin
            data_loadn    <= 1'b0;
            control_loadn <= 1'b0;
            data_tap      <= 7'd0;
            probe_tap     <= 7'd0;
            probe_quiet   <= 4'd0;
            data_window   <= 3'd0;
            probe_window  <= 3'd0;
        end else begin
            if (!data_move) begin
                data_direction <= data_down;
                if (data_tap != data_target && data_direction == data_down && data_free) begin
                    data_move <= 1'b1;
                    data_tap  <= data_down ? data_tap - 1'b1 : data_tap + 1'b1;
                end
            end

            if (sweep_wrap) begin
                control_loadn <= 1'b0;
                probe_tap     <= 7'd0;
                probe_quiet   <= 4'd0;
            end else if (!control_move) begin
                control_direction <= probe_down;
                if (probe_tap != probe_target && control_direction == probe_down && probe_free) begin
                    control_move <= 1'b1;
                    probe_tap    <= probe_down ? probe_tap - 1'b1 : probe_tap + 1'b1;
                    probe_quiet  <= 4'd0;
                end else if (probe_quiet != 4'd15) begin
                    probe_quiet <= probe_quiet + 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Status
    // =========================================================================

    assign status = {1'b0, probe_tap, width, 1'b0, data_tap, 2'b00, edge_falling, !probe_above, edge_seen,
                     order_swapped, 1'b0, locked};

endmodule

`default_nettype wire
