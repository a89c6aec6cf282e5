// -----------------------------------------------------------------------------
// timebase.v  Tick, slot grid, PPS discipline and holdover
// -----------------------------------------------------------------------------

`default_nettype none

module timebase #(
    parameter TICKS_PER_SECOND = 100_000_000,
    parameter PPS_WINDOW       = 10_000,
    parameter PPS_EDGE_ERROR   = 100,
    parameter RATE_GAIN        = 10995,
    parameter RATE_SHIFT       = 8,
    parameter REPEAT_LIMIT     = 100
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               pps_in,
    input  wire [1:0]         slot_setting,
    input  wire [15:0]        epoch_slot,
    input  wire               engine_enable,

    input  wire               reg_we,
    input  wire [3:0]         reg_addr,
    input  wire [31:0]        reg_wdata,
    output reg  [31:0]        reg_rdata,

    input  wire               steer_valid,
    input  wire signed [15:0] steer_error,

    output reg  [31:0]        tick,
    output reg  [31:0]        tick_gray,
    output reg  [15:0]        slot,
    output reg                slot_start,
    output reg  [31:0]        slot_tick,
    output reg  [1:0]         slot_setting_q,
    output reg  [16:0]        slot_length,
    output reg  [63:0]        period_count,
    output reg                step,
    output reg                step_notice,
    output reg  [15:0]        notice_slot,
    output reg                holdover,
    output reg                pps_valid
);

    // =========================================================================
    // Constants
    // =========================================================================

    // RATE_GAIN / 2^RATE_SHIFT is 2^32 / TICKS_PER_SECOND, which turns a tick
    // error per second into a rate step. Tests shorten the second. The
    // window is the oscillator tolerance plus the PPS edge error.
    localparam [31:0] SECOND      = TICKS_PER_SECOND;
    localparam [31:0] WINDOW      = PPS_WINDOW + PPS_EDGE_ERROR;
    localparam [31:0] TIMEOUT     = TICKS_PER_SECOND + PPS_WINDOW + PPS_EDGE_ERROR;
    localparam [16:0] GAIN        = RATE_GAIN;
    localparam [31:0] REPEAT      = REPEAT_LIMIT;

    // Ticks from the slot origin to the cycle in which a step takes effect
    localparam [2:0] STEP_LAG = 3'd2;

    localparam [1:0] FREE     = 2'd0;
    localparam [1:0] ACQUIRE  = 2'd1;
    localparam [1:0] LOCKED   = 2'd2;
    localparam [1:0] HOLDOVER = 2'd3;

    // Phase is in ticks with 32 fraction bits and a sign bit.
    localparam PW = 50;

    // =========================================================================
    // Registers
    // =========================================================================

    reg         pps_enable;
    reg         steer_enable;
    reg  [15:0] slew_limit;
    reg  [31:0] pps_timeout;
    reg         load_pending;
    reg  [15:0] load_slot;
    reg         load_refused;

    reg  [1:0]  state;
    reg         frequency_known;
    reg  [7:0]  bad_edges;
    reg  signed [31:0] phase_error;
    reg  signed [23:0] freq_error;
    reg  [15:0] holdover_seconds;
    reg  signed [15:0] last_steer;

    always @(posedge clk) begin
        if (rst) begin
            pps_enable   <= 1'b1;
            steer_enable <= 1'b1;
            slew_limit   <= 16'd1000;
            pps_timeout  <= TIMEOUT;
        end else if (reg_we) begin
            case (reg_addr)
                4'd0: begin
                    pps_enable   <= reg_wdata[0];
                    steer_enable <= reg_wdata[1];
                end
                4'd5: slew_limit  <= reg_wdata[15:0];
                4'd8: pps_timeout <= reg_wdata;
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        case (reg_addr)
            4'd0:    reg_rdata <= {30'd0, steer_enable, pps_enable};
            4'd1:    reg_rdata <= {16'd0, bad_edges, 4'd0, holdover, pps_valid, state};
            4'd2:    reg_rdata <= phase_error;
            4'd3:    reg_rdata <= {{8{freq_error[23]}}, freq_error};
            4'd4:    reg_rdata <= {14'd0, load_refused, load_pending, load_slot};
            4'd5:    reg_rdata <= {16'd0, slew_limit};
            4'd6:    reg_rdata <= {16'd0, holdover_seconds};
            4'd7:    reg_rdata <= {{16{last_steer[15]}}, last_steer};
            4'd8:    reg_rdata <= pps_timeout;
            default: reg_rdata <= 32'd0;
        endcase
    end

    // =========================================================================
    // Tick counter
    // =========================================================================

    wire [31:0] tick_next = tick + 32'd1;

    always @(posedge clk) begin
        if (rst) begin
            tick      <= 32'd0;
            tick_gray <= 32'd0;
        end else begin
            tick      <= tick_next;
            tick_gray <= tick_next ^ (tick_next >> 1);
        end
    end

    // =========================================================================
    // PPS capture
    // =========================================================================

    (* async_reg = "true" *) reg [1:0] pps_sync;
    reg        pps_last;
    reg        pps_edge;
    reg [31:0] pps_tick;
    reg        pps_seen;

    always @(posedge clk) begin
        if (rst) begin
            pps_sync <= 2'b00;
            pps_last <= 1'b0;
            pps_edge <= 1'b0;
        end else begin
            pps_sync <= {pps_sync[0], pps_in};
            pps_last <= pps_sync[1];
            pps_edge <= pps_enable & pps_sync[1] & ~pps_last;
        end
    end

    // The interval and the grid error are registered in the cycle of the
    // edge and used one cycle later, together with the delayed edge.
    reg         pps_edge_d;
    reg         pps_edge_d2;
    reg         pps_tick_moved;
    reg  [31:0] since_pps;
    reg  signed [23:0] interval_error;
    reg         interval_ok;

    // Last edge seen that was not used, which can confirm the next one
    reg         candidate_valid;
    reg  [31:0] candidate_tick;
    reg  signed [18:0] candidate_low;
    reg  signed [18:0] candidate_high;
    reg         candidate_large;

    always @(posedge clk) begin
        if (rst) begin
            pps_edge_d     <= 1'b0;
            pps_edge_d2    <= 1'b0;
            since_pps      <= 32'd0;
            interval_error <= 24'sd0;
            interval_ok    <= 1'b0;
        end else begin
            pps_edge_d     <= pps_edge;
            pps_edge_d2    <= pps_edge_d;
            since_pps      <= tick - pps_tick;
            interval_error <= tick[23:0] - pps_tick[23:0] - SECOND[23:0];
            interval_ok    <= pps_seen && (tick - pps_tick < SECOND + WINDOW)
                                       && (tick - pps_tick > SECOND - WINDOW);
        end
    end

    // =========================================================================
    // Slot grid
    // =========================================================================

    reg  signed [PW-1:0] phase;
    reg  signed [PW-1:0] rate;

    wire [16:0] length_of_setting = 17'd100_000 >> slot_setting_q;
    wire signed [PW-1:0] slot_span = {{(PW-49){1'b0}}, length_of_setting, 32'd0};

    // Grid phase at the PPS edge, taken as if the slot began ORIGIN ticks
    // after the edge and wrapped into half a slot either side
    localparam [16:0] ORIGIN = 17'd2;

    wire [16:0] phase_whole = phase[48:32];
    wire [16:0] phase_ticks = phase_whole + ORIGIN;

    // Slot outputs wait one cycle behind the phase (below)
    reg         grid_event;
    reg         event_step;
    wire        slot_pending = grid_event && !event_step;
    reg  signed [31:0] grid_error;
    reg  [31:0] grid_error_abs;
    reg  [15:0] grid_slot;

    // The half-slot bound and the slot length less the origin are
    // registered with the setting (below), so that every candidate here is
    // one carry chain from the phase. A phase a fraction below zero wraps
    // phase_ticks to 0 or 1, which lies in the first half.
    reg  [16:0] half_less_origin;
    reg  [16:0] length_less_origin;

    wire        first_half = phase_whole < half_less_origin || &phase_whole[16:1];
    wire [17:0] phase_late = {1'b0, phase_whole} - {1'b0, length_less_origin};
    wire [16:0] phase_left = length_less_origin - phase_whole;
    wire [15:0] slot_next  = slot + 16'd1;

    // An edge in the first half of a slot belongs to the slot in progress,
    // which a step restarts under the same number. An edge in the second
    // half belongs to the next one.
    always @(posedge clk) begin
        if (first_half) begin
            grid_error     <= $signed({15'd0, phase_ticks});
            grid_error_abs <= {15'd0, phase_ticks};
            grid_slot      <= slot_pending ? slot_next : slot;
        end else begin
            grid_error     <= $signed({{14{phase_late[17]}}, phase_late});
            grid_error_abs <= {15'd0, phase_left};
            grid_slot      <= slot_next;
        end
    end

    // Only the first header error from a slot start on steers the grid,
    // because every error of a slot is measured against the same start and
    // each further one would add the full gain again.
    reg  steer_armed;
    wire steer_open = steer_armed || slot_start;
    wire steering   = steer_enable && steer_valid && steer_open && (state == HOLDOVER || state == FREE);

    always @(posedge clk) begin
        if (rst)
            steer_armed <= 1'b1;
        else
            steer_armed <= steer_open && !steering;
    end

    // A header late by e ticks delays the grid by e/16 ticks. The error is
    // registered with its steering decision, so it moves the phase one cycle
    // after it arrives. The step, the wrap and the end-of-slot threshold are
    // registered from the same delta so the phase adder and the compare run
    // side by side.
    reg                  steer_apply;
    reg  signed [15:0]   steer_taken;

    always @(posedge clk) begin
        if (rst) begin
            steer_apply <= 1'b0;
            steer_taken <= 16'sd0;
        end else begin
            steer_apply <= steering;
            steer_taken <= steer_error;
        end
    end

    wire signed [PW-1:0] steer_delta = steer_apply ? {{(PW-44){steer_taken[15]}}, steer_taken, 28'd0}
                                                   : {PW{1'b0}};
    reg  signed [PW-1:0] advance;
    reg  signed [PW-1:0] advance_wrap;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  signed [PW-1:0] threshold;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [PW-1:0] rate_less_span;
    reg  signed [PW-1:0] span_less_rate;

    always @(posedge clk) begin
        rate_less_span <= rate - slot_span;
        span_less_rate <= slot_span - rate;
        advance        <= rate - steer_delta;
        advance_wrap   <= rate_less_span - steer_delta;
        threshold      <= span_less_rate + steer_delta;
    end

    // The compare leaves out the low 16 fraction bits to shorten its carry
    // chain. A slot can then end up to 2^-16 tick early, which leaves the
    // phase that far below zero for a cycle and keeps the grid exact.
    wire slot_end = (phase[PW-1:16] >= threshold[PW-1:16]);

    reg         step_now;
    reg  [15:0] step_slot;
    reg         slot_restart;

    // The phase wraps in the cycle of the compare, and the slot outputs
    // follow one cycle later, which keeps the compare off the enables of
    // the slot registers. slot_tick takes the tick of the cycle after the
    // wrap, the value it had when the slot outputs changed with the phase.
    always @(posedge clk) begin
        if (rst) begin
            phase      <= {PW{1'b0}};
            grid_event <= 1'b0;
            event_step <= 1'b0;
        end else begin
            grid_event <= step_now || slot_end;
            event_step <= step_now;

            // A step starts the slot at the origin, which lies STEP_LAG
            // ticks back
            if (step_now)
                phase <= {{(PW-35){1'b0}}, STEP_LAG, 32'd0};
            else if (slot_end)
                phase <= phase + advance_wrap;
            else
                phase <= phase + advance;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot           <= 16'd0;
            slot_start     <= 1'b0;
            slot_restart   <= 1'b0;
            slot_tick      <= 32'd0;
            slot_setting_q <= 2'd0;
            slot_length    <= 17'd100_000;
            half_less_origin   <= 17'd50_000 - ORIGIN;
            length_less_origin <= 17'd100_000 - ORIGIN;
            step           <= 1'b0;
            load_pending   <= 1'b0;
            load_slot      <= 16'd0;
            load_refused   <= 1'b0;
        end else begin
            slot_start   <= 1'b0;
            slot_restart <= 1'b0;
            step         <= 1'b0;

            // The load is held for the grid start that a PPS edge sets
            if (grid_event && event_step)
                load_pending <= 1'b0;

            // A load would move the walker and the period counters by an
            // arbitrary jump under traffic, so it is refused while the
            // engine is enabled.
            if (reg_we && reg_addr == 4'd4 && reg_wdata[16]) begin
                if (engine_enable) begin
                    load_refused <= 1'b1;
                end else begin
                    load_pending <= 1'b1;
                    load_slot    <= reg_wdata[15:0];
                    load_refused <= 1'b0;
                end
            end

            if (grid_event) begin
                slot           <= !event_step ? slot + 16'd1 : load_pending ? load_slot : step_slot;
                slot_start     <= 1'b1;
                slot_restart   <= event_step && !load_pending && step_slot == slot;
                slot_tick      <= event_step ? tick - {29'd0, STEP_LAG} : tick;
                slot_setting_q <= slot_setting;
                slot_length    <= 17'd100_000 >> slot_setting;
                half_less_origin   <= (17'd50_000 >> slot_setting) - ORIGIN;
                length_less_origin <= (17'd100_000 >> slot_setting) - ORIGIN;
                step           <= event_step;
            end
        end
    end

    // =========================================================================
    // Period counters
    // =========================================================================

    integer p;

    always @(posedge clk) begin
        if (rst) begin
            period_count <= 64'd0;
        end else if (slot_start && !slot_restart) begin
            // slot already holds the new number here, so the counters lead
            // it by one cycle and are valid for the rest of the slot
            for (p = 1; p <= 16; p = p + 1) begin
                if (slot == epoch_slot || period_count[4*(p-1) +: 4] == p[3:0] - 4'd1)
                    period_count[4*(p-1) +: 4] <= 4'd0;
                else
                    period_count[4*(p-1) +: 4] <= period_count[4*(p-1) +: 4] + 4'd1;
            end
        end
    end

    // =========================================================================
    // Discipline
    // =========================================================================

    // Rate update from the frequency estimate and the phase error to slew,
    // multiplied between two registers. The multiplier is placed where the
    // placer finds one free, often 30 rows from the timebase, so its operand
    // passes a second register that can sit beside it, and its product is
    // registered twice: once beside the multiplier and once here. The rate
    // changes two cycles later than with single stages, once a second.
    reg                rate_update;
    reg  signed [17:0] rate_operand;
    reg                rate_held_valid;
    reg  signed [17:0] rate_held;
    reg  signed [35:0] rate_multiplied;
    reg                rate_multiplied_valid;
    reg  signed [35:0] rate_product;
    reg                rate_product_valid;

    // The shift sits in an expression of its own, because a signed operand
    // of >>> in an expression with any unsigned term is shifted logically
    localparam signed [PW-1:0] RATE_NOMINAL = {{(PW-33){1'b0}}, 1'b1, 32'd0};
    wire signed [PW-1:0] rate_extended   = {{(PW-36){rate_product[35]}}, rate_product};
    wire signed [PW-1:0] rate_correction = rate_extended >>> RATE_SHIFT;

    // Edge figures one cycle after they were registered, with the filtered
    // frequency, for the decision in the cycle of pps_edge_d2
    reg  signed [23:0] freq_measured;
    reg  signed [23:0] freq_filtered;
    reg  signed [31:0] edge_error;
    reg  [15:0]        edge_slot;
    reg                edge_interval_ok;
    reg                edge_confirmed;
    reg                edge_large;

    // An edge is confirmed by a candidate one second before it, or by one
    // at the same grid phase. grid_error still holds the phase of the edge
    // in the cycle after it.
    wire [31:0]        candidate_age  = tick - candidate_tick;
    wire signed [18:0] edge_phase     = grid_error[18:0];
    wire               candidate_near = candidate_valid && candidate_age < SECOND + WINDOW;
    wire               repeat_ok      = edge_phase >= candidate_low && edge_phase <= candidate_high;

    always @(posedge clk) begin
        freq_measured    <= interval_error;
        freq_filtered    <= freq_error + ((interval_error - freq_error) >>> 3);
        edge_error       <= grid_error;
        edge_slot        <= grid_slot;
        edge_interval_ok <= interval_ok;
        edge_confirmed   <= candidate_near && (candidate_age > SECOND - WINDOW || repeat_ok);
        edge_large       <= grid_error_abs > {16'd0, slew_limit};
    end

    // The rate operand is summed and clamped in the cycle after the decision
    reg                operand_load;
    reg  signed [31:0] operand_a;
    reg  signed [31:0] operand_b;

    function signed [17:0] clamp18;
        input signed [31:0] value;
        begin
            if (value > 32'sd131071)
                clamp18 = 18'sd131071;
            else if (value < -32'sd131071)
                clamp18 = -18'sd131071;
            else
                clamp18 = value[17:0];
        end
    endfunction

    // Loss of PPS is judged from the last edge used in every state after
    // the first edge. The compares are registered, so they are stale for two
    // cycles after pps_tick moves, and a holdover starts one tick later than
    // the compare alone would start it.
    reg  over_timeout;
    reg  over_second;
    reg  pps_tick_moved_d;

    always @(posedge clk) begin
        if (rst) begin
            over_timeout     <= 1'b0;
            over_second      <= 1'b0;
            pps_tick_moved_d <= 1'b0;
        end else begin
            over_timeout     <= since_pps > pps_timeout;
            over_second      <= since_pps >= SECOND;
            pps_tick_moved_d <= pps_tick_moved;
        end
    end

    wire since_valid     = !pps_tick_moved && !pps_tick_moved_d;
    wire timed_out       = (state == ACQUIRE || state == LOCKED) && pps_seen && since_valid && over_timeout;
    wire holdover_second = state == HOLDOVER && since_valid && over_second;

    // Edge qualification. The first edge is always used. In the acquire
    // state an edge is used if it is one second after the last edge used or
    // is confirmed by the candidate. In lock it must be one second after the
    // last edge used with no more than SLEW_LIMIT of phase error, and a
    // holdover ends only on a confirmed edge.
    reg edge_used;

    always @(*) begin
        case (state)
            FREE:    edge_used = 1'b1;
            ACQUIRE: edge_used = edge_interval_ok || edge_confirmed;
            LOCKED:  edge_used = edge_interval_ok && !edge_large;
            default: edge_used = edge_confirmed;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state              <= FREE;
            frequency_known    <= 1'b0;
            pps_seen           <= 1'b0;
            pps_tick           <= 32'd0;
            bad_edges          <= 8'd0;
            phase_error        <= 32'sd0;
            freq_error         <= 24'sd0;
            holdover_seconds   <= 16'd0;
            last_steer         <= 16'sd0;
            rate               <= RATE_NOMINAL;
            rate_update        <= 1'b0;
            rate_operand       <= 18'sd0;
            rate_held_valid    <= 1'b0;
            rate_held          <= 18'sd0;
            operand_load       <= 1'b0;
            operand_a          <= 32'sd0;
            operand_b          <= 32'sd0;
            rate_multiplied       <= 36'sd0;
            rate_multiplied_valid <= 1'b0;
            rate_product          <= 36'sd0;
            rate_product_valid    <= 1'b0;
            step_now           <= 1'b0;
            step_slot          <= 16'd0;
            pps_tick_moved     <= 1'b0;
            candidate_valid    <= 1'b0;
            candidate_tick     <= 32'd0;
            candidate_low      <= 19'sd0;
            candidate_high     <= 19'sd0;
            candidate_large    <= 1'b0;
            holdover           <= 1'b0;
            pps_valid          <= 1'b0;
        end else begin
            step_now           <= 1'b0;
            operand_load       <= 1'b0;
            rate_update        <= operand_load;
            if (operand_load)
                rate_operand <= clamp18(operand_a + operand_b);
            rate_held_valid       <= rate_update;
            rate_held             <= rate_operand;
            rate_multiplied_valid <= rate_held_valid;
            rate_multiplied       <= rate_held * $signed({1'b0, GAIN});
            rate_product_valid    <= rate_multiplied_valid;
            rate_product          <= rate_multiplied;

            if (rate_product_valid)
                rate <= RATE_NOMINAL - rate_correction;

            if (steering)
                last_steer <= steer_error;

            if (pps_edge_d2) begin
                step_slot <= edge_slot;
                if (edge_used) begin
                    pps_tick        <= tick - 32'd2;
                    pps_seen        <= 1'b1;
                    candidate_valid <= 1'b0;
                end else begin
                    candidate_valid <= 1'b1;
                    candidate_tick  <= tick - 32'd2;
                    candidate_low   <= edge_error[18:0] - REPEAT[18:0];
                    candidate_high  <= edge_error[18:0] + REPEAT[18:0];
                    candidate_large <= edge_large;
                end

                case (state)
                    FREE: begin
                        phase_error <= edge_error;
                        step_now    <= 1'b1;
                        state       <= ACQUIRE;
                    end

                    ACQUIRE: begin
                        if (edge_interval_ok) begin
                            freq_error      <= freq_measured;
                            phase_error     <= edge_error;
                            step_now        <= 1'b1;
                            operand_a       <= {{8{freq_measured[23]}}, freq_measured};
                            operand_b       <= 32'sd0;
                            operand_load    <= 1'b1;
                            frequency_known <= 1'b1;
                            state           <= LOCKED;
                        end else if (edge_confirmed) begin
                            phase_error <= edge_error;
                            step_now    <= 1'b1;
                        end
                    end

                    LOCKED: begin
                        if (edge_used) begin
                            freq_error   <= freq_filtered;
                            phase_error  <= edge_error;
                            operand_a    <= {{8{freq_filtered[23]}}, freq_filtered};
                            operand_b    <= load_pending ? 32'sd0 : edge_error;
                            step_now     <= load_pending;
                            operand_load <= 1'b1;
                        end else if (bad_edges != 8'hFF) begin
                            bad_edges <= bad_edges + 8'd1;
                        end
                    end

                    default: begin
                        // A holdover entered before lock has no frequency
                        // to keep, so its end steps the grid and acquires
                        // again.
                        if (edge_used && !frequency_known) begin
                            phase_error      <= edge_error;
                            step_now         <= 1'b1;
                            state            <= ACQUIRE;
                            holdover_seconds <= 16'd0;
                        end else if (edge_used) begin
                            phase_error      <= edge_error;
                            operand_a        <= {{8{freq_error[23]}}, freq_error};
                            operand_b        <= (edge_large || load_pending) ? 32'sd0 : edge_error;
                            step_now         <= edge_large || load_pending;
                            operand_load     <= 1'b1;
                            state            <= LOCKED;
                            holdover_seconds <= 16'd0;
                        end
                    end
                endcase
            end else if (timed_out) begin
                // Hold over on the frequency estimate alone, because the
                // slew of the last phase error would otherwise run on. The
                // holdover seconds count from here, since a timeout shorter
                // than a second would put pps_tick + SECOND in the future.
                state        <= HOLDOVER;
                pps_tick     <= tick;
                operand_a    <= {{8{freq_error[23]}}, freq_error};
                operand_b    <= 32'sd0;
                operand_load <= 1'b1;
            end else if (holdover_second) begin
                pps_tick <= pps_tick + SECOND;
                if (holdover_seconds != 16'hFFFF)
                    holdover_seconds <= holdover_seconds + 16'd1;
            end

            pps_tick_moved <= pps_edge_d2 || timed_out || holdover_second;

            holdover  <= (state == HOLDOVER);
            pps_valid <= (state == LOCKED);
        end
    end

    // =========================================================================
    // Step notice
    // =========================================================================

    // A held candidate announces the step that its confirmation would make,
    // one slot after it at its own grid phase and one second after it, so
    // that window_map can close the periods that the step would cut. The
    // slot named is the one the step keeps.
    function steps_on;
        input [1:0] at_state;
        input       beyond_slew;
        begin
            steps_on = at_state == ACQUIRE
                       || (at_state == HOLDOVER && (!frequency_known || beyond_slew || load_pending));
        end
    endfunction

    reg         repeat_notice;
    reg  [15:0] repeat_slot;
    reg         second_check;
    reg  [31:0] second_lead;
    reg  [16:0] lead_low;
    reg  [17:0] lead_high;
    reg  [15:0] second_slot;
    reg         second_notice;

    always @(posedge clk) begin
        repeat_slot <= edge_slot;
        second_lead <= candidate_tick + SECOND - slot_tick;
        lead_low    <= slot_length + {1'b0, slot_length[16:1]};
        lead_high   <= {slot_length, 1'b0} + {2'b00, slot_length[16:1]};
        second_slot <= slot + 16'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            repeat_notice <= 1'b0;
            second_check  <= 1'b0;
            second_notice <= 1'b0;
            step_notice   <= 1'b0;
            notice_slot   <= 16'd0;
        end else begin
            repeat_notice <= pps_edge_d2 && !edge_used && steps_on(state, edge_large);
            second_check  <= slot_start;
            second_notice <= second_check && candidate_valid && steps_on(state, candidate_large)
                             && second_lead >= {15'd0, lead_low} && second_lead < {14'd0, lead_high};
            step_notice   <= repeat_notice || second_notice;
            notice_slot   <= repeat_notice ? repeat_slot : second_slot;
        end
    end

endmodule

`default_nettype wire
