// -----------------------------------------------------------------------------
// rgmii_rx_train.v  RGMII receive tap search, lock and tracking
// -----------------------------------------------------------------------------

`default_nettype none

module rgmii_rx_train #(
    parameter [6:0] PLACE_OFFSET = 7'd72,
    parameter [6:0] GAP_TAPS     = 7'd80,
    parameter [6:0] SFD_LOW_TAP  = 7'd32,
    parameter [6:0] NEAR_TAPS    = 7'd40,
    parameter [6:0] SKIP_TAPS    = 7'd20,
    parameter [6:0] RISE_SPLIT   = 7'd64,
    parameter [3:0] CONFIRM_GOOD = 4'd4,
    parameter [3:0] LOSS_BAD     = 4'd8,
    parameter [6:0] END_TAPS     = 7'd32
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

    localparam [3:0] S_LOAD     = 4'd0,
                     S_LOW      = 4'd1,
                     S_HIGH     = 4'd2,
                     S_MIDDLE   = 4'd3,
                     S_SFD_LOW  = 4'd4,
                     S_BOTTOM   = 4'd5,
                     S_BISECT   = 4'd6,
                     S_STEP     = 4'd7,
                     S_SPLIT    = 4'd8,
                     S_EDGE     = 4'd9,
                     S_BOUNDARY = 4'd10,
                     S_PLACE    = 4'd11,
                     S_CONFIRM  = 4'd12,
                     S_LOCKED   = 4'd13;

    localparam [1:0] SFD_BELOW_EDGE  = 2'd0,
                     SFD_ALONE_BELOW = 2'd1,
                     SFD_ALONE_ABOVE = 2'd2;

    reg  [3:0] state;
    reg  [6:0] data_tap, data_target;
    reg  [6:0] probe_tap, probe_target;
    reg  [3:0] probe_quiet;
    reg        placing;
    reg  [2:0] data_window, probe_window;
    reg        low_phase, low_sfd, top_sfd;
    reg        phase_eye;
    reg  [6:0] low_tap, high_tap, edge_tap, boundary_tap;
    reg        edge_sfd;
    reg        bisect_sfd;
    reg  [1:0] sfd_mode;
    reg        anchored, place_below;
    reg        probe_settled;
    reg        probe_top, probe_bottom;
    reg        closed;
    reg  [6:0] midpoint;
    reg  [6:0] offset;
    reg  [6:0] follow;
    reg  [7:0] place;
    reg        past_end;
    reg        leave_pending;
    reg        changed;
    reg        load_across;
    reg        edge_seen;
    reg        edge_falling;
    reg  [7:0] width;
    reg        order_swapped;
    reg  [3:0] good_count, bad_count;
    reg        frame_clean;
    reg        pending, pending_phase, sfd_last;

    // =========================================================================
    // Observation
    // =========================================================================

    // A start counts only if the probe tap stood still before RX_CTL rose.
    // In the search the data taps stand on the probe tap, and a measurement
    // is the start's phase with the nibble order of the SFD that follows.
    // Between the eyes of a long RXC high time the high nibbles are never
    // sampled, so a frame that ends without an SFD counts as the normal order.
    wire tracking     = state == S_CONFIRM || state == S_LOCKED;
    wire observe      = start_valid && probe_settled;
    wire search_start = start_valid && probe_settled && data_tap == probe_tap && !tracking;
    wire sfd_rise     = frame_sfd && !sfd_last;
    wire measured     = pending && (sfd_rise || frame_end);
    wire measured_sfd = sfd_rise && swapped;
    wire result      = fcs_done || (frame_end && !frame_sfd);
    wire result_good = fcs_done && fcs_good;

    always @(posedge clk) begin
        sfd_last <= frame_sfd;
        if (rst || state == S_LOAD || frame_end || measured)
            pending <= 1'b0;
        if (search_start) begin
            pending       <= 1'b1;
            pending_phase <= start_phase;
        end
    end

    // Bisection midpoint and end test, registered for timing
    always @(posedge clk) begin
        midpoint <= low_tap + ((high_tap - low_tap) >> 1);
        closed   <= high_tap == low_tap + 7'd1;
    end

    wire bisect_value     = bisect_sfd ? measured_sfd : pending_phase;
    wire bisect_reference = bisect_sfd ? 1'b1 : low_phase;

    // Placement sums, each clipped to the range
    wire [7:0] edge_up      = {1'b0, edge_tap} + {1'b0, PLACE_OFFSET};
    wire [7:0] edge_up_skip = edge_up + {1'b0, SKIP_TAPS};
    wire [7:0] boundary_up  = {1'b0, boundary_tap} + {1'b0, PLACE_OFFSET};
    wire [6:0] edge_above      = edge_up[7]      ? LAST_TAP : edge_up[6:0];
    wire [6:0] edge_above_skip = edge_up_skip[7] ? LAST_TAP : edge_up_skip[6:0];
    wire [6:0] boundary_above  = boundary_up[7]  ? LAST_TAP : boundary_up[6:0];
    wire [6:0] edge_below      = edge_tap >= PLACE_OFFSET ? edge_tap - PLACE_OFFSET : 7'd0;
    wire [6:0] boundary_below  = boundary_tap >= PLACE_OFFSET ? boundary_tap - PLACE_OFFSET : 7'd0;
    wire [6:0] edge_room       = LAST_TAP - edge_tap < PLACE_OFFSET ? LAST_TAP - edge_tap : PLACE_OFFSET;
    wire [6:0] place_offset    = place_below ? edge_tap - 7'd1 - data_target : data_target - edge_tap;

    // Tracking offsets count from the probe tap inside the eye, which is the
    // tap below the edge when the data is below it
    wire [7:0] follow_raw = probe_above ? {1'b0, probe_tap} - {1'b0, offset}
                                        : {1'b0, probe_tap} + {1'b0, offset};

    // An edge met by the sweep keeps the data tap where it is
    wire [7:0] sweep_raw = probe_above ? {1'b0, probe_tap} - {1'b0, data_tap} - 8'd1
                                       : {1'b0, data_tap} - {1'b0, probe_tap} - 8'd1;

    // The end test takes a second stage, off the probe's path. The probe
    // tap and the offset stand still for many cycles before a start uses it.
    always @(posedge clk) begin
        follow        <= follow_raw[7] ? (probe_above ? 7'd0 : LAST_TAP) : follow_raw[6:0];
        place         <= follow_raw;
        past_end      <= place[7] && (probe_above ? place[6:0] <= 7'd0 - END_TAPS : place[6:0] >= END_TAPS - 7'd1);
        probe_settled <= probe_quiet == 4'd15 && probe_tap == probe_target && !control_move;
        probe_top     <= probe_tap == LAST_TAP;
        probe_bottom  <= probe_tap == 7'd0;
    end

    wire in_eye    = start_phase == phase_eye;
    wire probe_end = probe_above ? probe_top : probe_bottom;

    // A change of eye waits for the gap after the frame that asked for it
    wire leaving = leave_pending && data_window != 3'd0 && !data_move;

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
            leave_pending <= 1'b0;
            changed       <= 1'b0;
        end else begin
            case (state)
                S_LOAD: begin
                    locked        <= 1'b0;
                    leave_pending <= 1'b0;
                    changed       <= 1'b0;
                    data_target   <= 7'd0;
                    probe_target  <= 7'd0;
                    placing       <= 1'b1;
                    edge_seen     <= 1'b0;
                    good_count    <= 4'd0;
                    bad_count     <= 4'd0;
                    frame_clean   <= 1'b0;
                    state         <= S_LOW;
                end

                // ---- Both ends, and the middle when they agree ----------------

                S_LOW:
                    if (measured) begin
                        low_phase    <= pending_phase;
                        low_sfd      <= measured_sfd;
                        probe_target <= LAST_TAP;
                        state        <= S_HIGH;
                    end

                S_HIGH:
                    if (measured) begin
                        top_sfd    <= measured_sfd;
                        low_tap    <= 7'd0;
                        high_tap   <= LAST_TAP;
                        edge_sfd   <= measured_sfd;
                        bisect_sfd <= 1'b0;
                        if (pending_phase == low_phase) begin
                            probe_target <= MIDDLE_TAP;
                            state        <= S_MIDDLE;
                        end else begin
                            state <= S_STEP;
                        end
                    end

                // Two RX_CTL edges, one below the middle, or none. With none,
                // a change of the SFD order between the ends is searched for.
                S_MIDDLE:
                    if (measured) begin
                        if (pending_phase != low_phase) begin
                            high_tap <= MIDDLE_TAP;
                            edge_sfd <= measured_sfd;
                            state    <= S_STEP;
                        end else if (low_phase && !top_sfd) begin
                            probe_target <= SFD_LOW_TAP;
                            state        <= S_SFD_LOW;
                        end else if (!low_phase && low_sfd && !top_sfd) begin
                            bisect_sfd <= 1'b1;
                            sfd_mode   <= SFD_ALONE_ABOVE;
                            state      <= S_STEP;
                        end else begin
                            anchored    <= 1'b0;
                            data_target <= MIDDLE_TAP;
                            state       <= S_PLACE;
                        end
                    end

                S_SFD_LOW:
                    if (measured) begin
                        if (!measured_sfd) begin
                            anchored    <= 1'b0;
                            data_target <= MIDDLE_TAP;
                            state       <= S_PLACE;
                        end else begin
                            low_tap    <= SFD_LOW_TAP;
                            bisect_sfd <= 1'b1;
                            sfd_mode   <= SFD_ALONE_BELOW;
                            state      <= S_STEP;
                        end
                    end

                // RXD[3] at the lower end of its search below a falling edge
                S_BOTTOM:
                    if (measured) begin
                        if (!measured_sfd) begin
                            anchored    <= 1'b1;
                            place_below <= edge_tap >= PLACE_OFFSET;
                            data_target <= edge_tap >= PLACE_OFFSET ? edge_below : edge_above;
                            state       <= S_PLACE;
                        end else begin
                            low_tap    <= probe_tap;
                            high_tap   <= edge_tap;
                            bisect_sfd <= 1'b1;
                            sfd_mode   <= SFD_BELOW_EDGE;
                            state      <= S_STEP;
                        end
                    end

                // ---- Bisection ------------------------------------------------

                // A measurement equal to the low end's moves the low end up,
                // any other the high end down
                S_BISECT:
                    if (measured) begin
                        if (bisect_value == bisect_reference) begin
                            low_tap <= probe_tap;
                        end else begin
                            high_tap <= probe_tap;
                            if (!bisect_sfd)
                                edge_sfd <= measured_sfd;
                        end
                        state <= S_STEP;
                    end

                S_STEP:
                    state <= S_SPLIT;

                S_SPLIT:
                    if (closed) begin
                        edge_tap     <= bisect_sfd ? edge_tap : high_tap;
                        boundary_tap <= high_tap;
                        state        <= bisect_sfd ? S_BOUNDARY : S_EDGE;
                    end else begin
                        probe_target <= midpoint;
                        state        <= S_BISECT;
                    end

                // ---- Placement -----------------------------------------------

                // From the RX_CTL edge. A rising edge takes the side with more
                // of the range. A falling edge with the normal order at its tap
                // has the span between the eyes below it, so the RXD[3]
                // boundary there is searched for first.
                S_EDGE: begin
                    anchored <= 1'b1;
                    state    <= S_PLACE;
                    if (!low_phase) begin
                        place_below <= edge_tap >= RISE_SPLIT;
                        data_target <= edge_tap >= RISE_SPLIT ? edge_below : edge_above;
                    end else if (edge_sfd) begin
                        place_below <= edge_tap >= NEAR_TAPS;
                        data_target <= edge_tap >= PLACE_OFFSET ? edge_below
                                     : edge_tap < NEAR_TAPS      ? edge_above_skip : 7'd0;
                    end else begin
                        probe_target <= edge_tap >= GAP_TAPS ? edge_tap - GAP_TAPS : 7'd0;
                        state        <= S_BOTTOM;
                    end
                end

                // From the RXD[3] boundary
                S_BOUNDARY: begin
                    state <= S_PLACE;
                    case (sfd_mode)
                        SFD_BELOW_EDGE: begin
                            anchored    <= 1'b1;
                            place_below <= boundary_tap >= PLACE_OFFSET || edge_room <= boundary_tap;
                            data_target <= boundary_tap >= PLACE_OFFSET ? boundary_below
                                         : edge_room > boundary_tap      ? edge_above : 7'd0;
                        end
                        SFD_ALONE_BELOW: begin
                            anchored    <= 1'b0;
                            data_target <= boundary_below;
                        end
                        default: begin
                            anchored    <= 1'b0;
                            data_target <= boundary_above;
                        end
                    endcase
                end

                // Tracking follows the RX_CTL edge when there is one, and
                // sweeps the probe otherwise
                S_PLACE: begin
                    frame_clean <= 1'b0;
                    state       <= S_CONFIRM;
                    edge_seen   <= anchored;
                    if (anchored) begin
                        probe_target <= edge_tap;
                        probe_above  <= place_below;
                        phase_eye    <= place_below ? low_phase : !low_phase;
                        offset       <= place_offset;
                        width        <= place_below ? {1'b0, edge_tap} : 8'd128 - {1'b0, edge_tap};
                        edge_falling <= low_phase;
                    end else begin
                        probe_target <= data_target;
                        probe_above  <= 1'b1;
                        phase_eye    <= low_phase;
                        width        <= 8'd128;
                        edge_falling <= 1'b0;
                    end
                end

                // ---- Lock and tracking ----------------------------------------

                default: begin
                    // The new side's offset comes from the placement sum
                    // on the cycle after a change of eye
                    if (changed) begin
                        changed <= 1'b0;
                        offset  <= place_offset;
                    end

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

                            // Held at an end of the range, the data leaves
                            // for the eye across the edge
                            if (in_eye && past_end && !leave_pending) begin
                                leave_pending <= 1'b1;
                                edge_tap      <= probe_above ? probe_tap + 7'd1 : probe_tap;
                            end
                        end else if (!in_eye) begin
                            edge_seen    <= 1'b1;
                            edge_falling <= phase_eye;
                            offset       <= sweep_raw[7] ? 7'd0 : sweep_raw[6:0];
                        end else if (!probe_top) begin
                            probe_target <= probe_tap + 7'd1;
                        end else begin
                            probe_target <= 7'd0;
                        end
                    end

                    // While sweeping, the side of the probe follows the taps
                    if (!edge_seen)
                        probe_above <= probe_tap >= data_tap;

                    // Change of eye, in the gap. From above the edge the data
                    // tap is loaded to tap 0 below it. From below, the way up
                    // crosses the data edge and takes more than a gap, so the
                    // capture drops its lock while the data tap moves at full
                    // rate to the placement offset above the edge.
                    if (leaving) begin
                        leave_pending <= 1'b0;
                        changed       <= 1'b1;
                        probe_above   <= !probe_above;
                        place_below   <= !probe_above;
                        phase_eye     <= !phase_eye;
                        if (probe_above) begin
                            locked      <= 1'b0;
                            placing     <= 1'b1;
                            data_target <= edge_above;
                        end else begin
                            data_target <= 7'd0;
                        end
                    end

                    // Clean frames start with both taps in place
                    if (start_valid)
                        frame_clean <= probe_settled && !placing && data_tap == data_target;

                    if (placing && data_tap == data_target && probe_tap == probe_target) begin
                        placing <= 1'b0;
                        if (state == S_LOCKED)
                            locked <= 1'b1;
                    end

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
    wire [6:0] data_goal = tracking ? data_target : probe_target;
    wire data_down  = data_goal < data_tap;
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

        // Registered off the stepper's path, a cycle after the change
        load_across <= leaving && !probe_above && !rst && state != S_LOAD;

        if (rst || state == S_LOAD) begin
            data_loadn    <= 1'b0;
            control_loadn <= 1'b0;
            data_tap      <= 7'd0;
            probe_tap     <= 7'd0;
            probe_quiet   <= 4'd0;
            data_window   <= 3'd0;
            probe_window  <= 3'd0;
        end else begin
            if (load_across) begin
                data_loadn <= 1'b0;
                data_tap   <= 7'd0;
            end else if (!data_move) begin
                data_direction <= data_down;
                if (data_tap != data_goal && data_direction == data_down && data_free) begin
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
