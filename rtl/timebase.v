// -----------------------------------------------------------------------------
// timebase.v  Tick, slot grid, PPS discipline and holdover
// -----------------------------------------------------------------------------

`default_nettype none

module timebase #(
    parameter TICKS_PER_SECOND = 100_000_000,
    parameter PPS_WINDOW       = 10_000,
    parameter RATE_GAIN        = 10995,
    parameter RATE_SHIFT       = 8
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               pps_in,
    input  wire [1:0]         slot_setting,
    input  wire [15:0]        epoch_slot,

    input  wire               reg_we,
    input  wire [3:0]         reg_addr,
    // Registers define only the low bits of the write word.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]        reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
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
    output reg                holdover,
    output reg                pps_valid
);

    // =========================================================================
    // Constants
    // =========================================================================

    // RATE_GAIN / 2^RATE_SHIFT is 2^32 / TICKS_PER_SECOND, which turns a tick
    // error per second into a rate step. Tests shorten the second.
    localparam [31:0] SECOND      = TICKS_PER_SECOND;
    localparam [31:0] WINDOW      = PPS_WINDOW;
    localparam [31:0] PPS_TIMEOUT = TICKS_PER_SECOND + PPS_WINDOW;
    localparam [16:0] GAIN        = RATE_GAIN;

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
    reg         load_pending;
    reg  [15:0] load_slot;

    reg  [1:0]  state;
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
        end else if (reg_we) begin
            case (reg_addr)
                4'd0: begin
                    pps_enable   <= reg_wdata[0];
                    steer_enable <= reg_wdata[1];
                end
                4'd5: slew_limit <= reg_wdata[15:0];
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
            4'd4:    reg_rdata <= {15'd0, load_pending, load_slot};
            4'd5:    reg_rdata <= {16'd0, slew_limit};
            4'd6:    reg_rdata <= {16'd0, holdover_seconds};
            4'd7:    reg_rdata <= {{16{last_steer[15]}}, last_steer};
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

    wire [31:0] since_pps    = tick - pps_tick;
    wire signed [32:0] interval_error = {1'b0, since_pps} - {1'b0, SECOND};
    wire        interval_ok  = pps_seen && (interval_error < $signed({1'b0, WINDOW}))
                                         && (interval_error > -$signed({1'b0, WINDOW}));

    // =========================================================================
    // Slot grid
    // =========================================================================

    reg  signed [PW-1:0] phase;
    reg  signed [PW-1:0] rate;

    wire [16:0] length_of_setting = 17'd100_000 >> slot_setting_q;
    wire signed [PW-1:0] slot_span = {{(PW-49){1'b0}}, length_of_setting, 32'd0};

    // Grid phase at the PPS edge, wrapped into half a slot either side.
    wire [16:0] phase_ticks = phase[48:32];
    wire signed [31:0] grid_error = (phase_ticks < {1'b0, length_of_setting[16:1]})
                                  ? $signed({15'd0, phase_ticks})
                                  : $signed({15'd0, phase_ticks}) - $signed({15'd0, length_of_setting});
    wire [31:0] grid_error_abs = grid_error[31] ? -grid_error : grid_error;

    wire steering = steer_enable && steer_valid && (state == HOLDOVER || state == FREE);

    // A header late by e ticks delays the grid by e/16 ticks.
    wire signed [PW-1:0] steer_delta = {{(PW-44){steer_error[15]}}, steer_error, 28'd0};

    wire signed [PW-1:0] phase_next = phase + rate - (steering ? steer_delta : {PW{1'b0}});
    wire slot_end = (phase_next >= slot_span);

    reg  step_now;

    always @(posedge clk) begin
        if (rst) begin
            phase          <= {PW{1'b0}};
            slot           <= 16'd0;
            slot_start     <= 1'b0;
            slot_tick      <= 32'd0;
            slot_setting_q <= 2'd0;
            slot_length    <= 17'd100_000;
            step           <= 1'b0;
            load_pending   <= 1'b0;
            load_slot      <= 16'd0;
        end else begin
            slot_start <= 1'b0;
            step       <= 1'b0;

            if (reg_we && reg_addr == 4'd4 && reg_wdata[16]) begin
                load_pending <= 1'b1;
                load_slot    <= reg_wdata[15:0];
            end

            if (step_now || slot_end) begin
                phase          <= step_now ? {PW{1'b0}} : phase_next - slot_span;
                slot           <= load_pending ? load_slot : slot + 16'd1;
                load_pending   <= 1'b0;
                slot_start     <= 1'b1;
                slot_tick      <= tick_next;
                slot_setting_q <= slot_setting;
                slot_length    <= 17'd100_000 >> slot_setting;
                step           <= step_now;
            end else begin
                phase <= phase_next;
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
        end else if (slot_start) begin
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
    // multiplied in a registered stage.
    reg                rate_update;
    reg  signed [17:0] rate_operand;
    reg  signed [35:0] rate_product;
    reg                rate_product_valid;

    wire signed [23:0] freq_measured = interval_error[23:0];
    wire signed [23:0] freq_filtered = freq_error + ((freq_measured - freq_error) >>> 3);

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

    always @(posedge clk) begin
        if (rst) begin
            state              <= FREE;
            pps_seen           <= 1'b0;
            pps_tick           <= 32'd0;
            bad_edges          <= 8'd0;
            phase_error        <= 32'sd0;
            freq_error         <= 24'sd0;
            holdover_seconds   <= 16'd0;
            last_steer         <= 16'sd0;
            rate               <= {{(PW-33){1'b0}}, 1'b1, 32'd0};
            rate_update        <= 1'b0;
            rate_operand       <= 18'sd0;
            rate_product       <= 36'sd0;
            rate_product_valid <= 1'b0;
            step_now           <= 1'b0;
            holdover           <= 1'b0;
            pps_valid          <= 1'b0;
        end else begin
            step_now           <= 1'b0;
            rate_update        <= 1'b0;
            rate_product_valid <= rate_update;
            rate_product       <= rate_operand * $signed({1'b0, GAIN});

            if (rate_product_valid)
                rate <= {{(PW-33){1'b0}}, 1'b1, 32'd0}
                        - ({{(PW-36){rate_product[35]}}, rate_product} >>> RATE_SHIFT);

            if (steering)
                last_steer <= steer_error;

            if (pps_edge) begin
                pps_tick <= tick;
                pps_seen <= 1'b1;
                case (state)
                    FREE: begin
                        step_now <= 1'b1;
                        state    <= ACQUIRE;
                    end

                    ACQUIRE: begin
                        if (interval_ok) begin
                            freq_error   <= freq_measured;
                            phase_error  <= grid_error;
                            step_now     <= 1'b1;
                            rate_operand <= clamp18({{8{freq_measured[23]}}, freq_measured});
                            rate_update  <= 1'b1;
                            state        <= LOCKED;
                        end else begin
                            step_now <= 1'b1;
                        end
                    end

                    default: begin
                        // An edge far from one second after the last is a
                        // glitch while locked, but ends a holdover.
                        if (state == LOCKED && !interval_ok) begin
                            pps_tick <= pps_tick;
                            if (bad_edges != 8'hFF)
                                bad_edges <= bad_edges + 8'd1;
                        end else begin
                            if (state == LOCKED)
                                freq_error <= freq_filtered;
                            phase_error <= grid_error;
                            if (grid_error_abs > {16'd0, slew_limit}) begin
                                step_now     <= 1'b1;
                                rate_operand <= clamp18({{8{freq_error[23]}}, freq_error});
                            end else if (state == LOCKED) begin
                                rate_operand <= clamp18({{8{freq_filtered[23]}}, freq_filtered} + grid_error);
                            end else begin
                                rate_operand <= clamp18({{8{freq_error[23]}}, freq_error} + grid_error);
                            end
                            rate_update      <= 1'b1;
                            state            <= LOCKED;
                            holdover_seconds <= 16'd0;
                        end
                    end
                endcase
            end else if (state == LOCKED && pps_seen && since_pps > PPS_TIMEOUT) begin
                // Hold over on the frequency estimate alone, because the
                // slew of the last phase error would otherwise run on.
                state        <= HOLDOVER;
                pps_tick     <= pps_tick + SECOND;
                rate_operand <= clamp18({{8{freq_error[23]}}, freq_error});
                rate_update  <= 1'b1;
            end else if (state == HOLDOVER && since_pps >= SECOND) begin
                pps_tick <= pps_tick + SECOND;
                if (holdover_seconds != 16'hFFFF)
                    holdover_seconds <= holdover_seconds + 16'd1;
            end

            holdover  <= (state == HOLDOVER);
            pps_valid <= (state == LOCKED);
        end
    end

endmodule

`default_nettype wire
