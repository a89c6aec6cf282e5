// -----------------------------------------------------------------------------
// ta_loop.v  Per-user timing-advance loop and report packing
// -----------------------------------------------------------------------------

`default_nettype none

module ta_loop (
    input  wire         clk,
    input  wire         rst,

    input  wire         est_valid,
    output wire         est_ready,
    input  wire [255:0] est_data,
    input  wire [5:0]   est_target,
    input  wire         est_enable,

    input  wire [16:0]  step_threshold,

    input  wire         ta_confirm_valid,
    input  wire [8:0]   ta_confirm_user,
    input  wire [7:0]   ta_confirm_sequence,
    input  wire [15:0]  ta_confirm_slot,
    input  wire         ta_cancel_valid,
    input  wire [8:0]   ta_cancel_user,
    input  wire [7:0]   ta_cancel_sequence,
    input  wire         user_release_valid,
    input  wire [8:0]   user_release_user,
    input  wire [15:0]  slot,

    output reg          map_confirm_valid,
    output reg  [8:0]   map_confirm_user,
    output reg  [15:0]  map_confirm_slot,
    output reg          map_cancel_valid,
    output reg  [8:0]   map_cancel_user,

    output reg          report_valid,
    output reg  [255:0] report_data,
    output reg  [1:0]   count_inc
);

    // =========================================================================
    // Host command holding registers
    // =========================================================================

    reg        confirm_held, cancel_held, release_held;
    reg [8:0]  confirm_user, cancel_user, release_user;
    reg [7:0]  confirm_sequence, cancel_sequence;
    reg [15:0] confirm_slot;
    reg [15:0] release_slot;
    reg        confirm_first, cancel_first;
    wire       take_confirm, take_cancel, take_release;

    // A confirmation or cancel held from before a release goes ahead of it,
    // so that the commands of one request act in entry order
    wire       release_next = release_held && !confirm_first && !cancel_first;

    always @(posedge clk) begin
        if (rst) begin
            confirm_held  <= 1'b0;
            cancel_held   <= 1'b0;
            release_held  <= 1'b0;
            confirm_first <= 1'b0;
            cancel_first  <= 1'b0;
        end else begin
            if (ta_confirm_valid) begin
                confirm_held     <= 1'b1;
                confirm_user     <= ta_confirm_user;
                confirm_sequence <= ta_confirm_sequence;
                confirm_slot     <= ta_confirm_slot;
            end else if (take_confirm)
                confirm_held <= 1'b0;

            if (ta_cancel_valid) begin
                cancel_held     <= 1'b1;
                cancel_user     <= ta_cancel_user;
                cancel_sequence <= ta_cancel_sequence;
            end else if (take_cancel)
                cancel_held <= 1'b0;

            if (user_release_valid) begin
                release_held <= 1'b1;
                release_user <= user_release_user;
                release_slot <= slot;
            end else if (take_release)
                release_held <= 1'b0;

            // The clear is a data term, so the flop keeps the unit reset at
            // its LSR. A clear mapped to LSR let it share a slice only with
            // flops of the same clear, and it was placed 30 columns from its
            // logic at grade 7.
            confirm_first <= !(ta_confirm_valid || take_confirm) &&
                             (user_release_valid ? confirm_held : confirm_first);

            cancel_first  <= !(ta_cancel_valid || take_cancel) &&
                             (user_release_valid ? cancel_held : cancel_first);
        end
    end

    // =========================================================================
    // Loop state memory
    // =========================================================================

    // {released, filtered[17:0], pending, awaiting, step[15:0], serial[7:0], effective_slot[15:0]}
    // While released is set, effective_slot holds the slot of the release strobe.
    reg [60:0] state_mem [0:511];
    reg [8:0]  state_addr;
    reg [60:0] state_q, state_held;
    reg        state_we;
    reg [60:0] state_wdata;

    always @(posedge clk) begin
        if (state_we)
            state_mem[state_addr] <= state_wdata;
        state_q    <= state_mem[state_addr];
        state_held <= state_q;
    end

    // =========================================================================
    // Event sequencer
    // =========================================================================

    localparam [3:0] P_CLEAR  = 4'd0;
    localparam [3:0] P_IDLE   = 4'd1;
    localparam [3:0] P_READ   = 4'd2;
    localparam [3:0] P_HOLD   = 4'd3;
    localparam [3:0] P_LOAD   = 4'd4;
    localparam [3:0] P_APPLY  = 4'd5;
    localparam [3:0] P_ERROR  = 4'd6;
    localparam [3:0] P_ROUND  = 4'd7;
    localparam [3:0] P_FILTER = 4'd8;
    localparam [3:0] P_STEP   = 4'd9;
    localparam [3:0] P_WRITE  = 4'd10;
    localparam [3:0] P_SET    = 4'd11;

    localparam [1:0] E_REPORT  = 2'd0;
    localparam [1:0] E_CONFIRM = 2'd1;
    localparam [1:0] E_CANCEL  = 2'd2;
    localparam [1:0] E_RELEASE = 2'd3;

    localparam [2:0] REASON_RELEASE = 3'd3;

    reg [3:0]   phase;
    reg [1:0]   event_kind;
    reg [7:0]   event_sequence;
    reg [15:0]  event_slot;
    reg [255:0] report;
    reg [5:0]   target;
    reg         enabled;

    assign est_ready    = (phase == P_IDLE);
    assign take_confirm = (phase == P_IDLE) && !est_valid && !release_next && !cancel_held && confirm_held;
    assign take_cancel  = (phase == P_IDLE) && !est_valid && !release_next && cancel_held;
    assign take_release = (phase == P_IDLE) && !est_valid && release_next;

    // Report fields used by the loop
    wire [2:0]  reason     = report[246:244];
    wire [15:0] close_slot = report[239:224];
    wire        detected   = report[192];
    wire        restarted  = report[198];
    wire [15:0] delay      = report[191:176];
    wire [15:0] sinr       = report[175:160];

    // Working state
    reg signed [17:0] filtered;
    reg               pending, awaiting, fresh, in_effect;
    reg signed [15:0] step;
    reg [7:0]         serial;
    reg [15:0]        effective_slot;
    reg               released, frozen, before_release, propose;

    reg signed [16:0] error;
    reg signed [18:0] difference;
    reg [1:0]         gain;
    reg signed [18:0] rounded_q;

    // TA_STEP_THRESHOLD and the slot counter come from across the die
    reg signed [17:0] step_above, step_below;
    reg        [15:0] slot_q;

    always @(posedge clk) begin
        step_above <= $signed({1'b0, step_threshold});
        step_below <= -$signed({1'b0, step_threshold});
        slot_q     <= slot;
    end

    // Saturating and rounding helpers
    function signed [17:0] sat18;
        input signed [20:0] value;
        begin
            if (value[20:17] == 4'b0000 || value[20:17] == 4'b1111)
                sat18 = value[17:0];
            else
                sat18 = value[20] ? 18'sh20000 : 18'sh1FFFF;
        end
    endfunction

    wire signed [20:0] filtered_wide = {{3{filtered[17]}}, filtered};
    wire               slot_reached  = !((close_slot - effective_slot) >= 16'h8000);
    wire signed [20:0] stepped       = filtered_wide - $signed({step[15], step, 4'd0});
    wire signed [18:0] rounded       = (gain == 2'd1) ? ((difference + 19'sd1) >>> 1) :
                                       (gain == 2'd2) ? ((difference + 19'sd2) >>> 2) :
                                                        ((difference + 19'sd4) >>> 3);
    wire signed [20:0] updated       = filtered_wide + {{2{rounded_q[18]}}, rounded_q};
    wire signed [15:0] step_rounded  = filtered_wide[19:4] + {15'd0, filtered[3]};
    wire               over_step     = (filtered >= step_above) || (filtered <= step_below);

    // Reports closed in the slot of the release strobe or up to 255 slots
    // before it, the release close among them, belong to the released user
    // and leave the loop untouched. The strobe must also be recent, to avoid taking a report
    // that closes after a slot count wrap for an old one.
    wire [15:0]        release_age    = state_held[15:0] - close_slot;
    wire [15:0]        release_since  = slot_q - state_held[15:0];
    wire               frozen_report  = reason == REASON_RELEASE || before_release;

    // Sequencer strobes
    wire serial_match = pending && serial == event_sequence;

    always @(posedge clk) begin
        if (rst) begin
            report_valid      <= 1'b0;
            map_confirm_valid <= 1'b0;
            map_cancel_valid  <= 1'b0;
            count_inc         <= 2'b00;
        end else begin
            report_valid      <= phase == P_WRITE && event_kind == E_REPORT;
            map_confirm_valid <= phase == P_APPLY && event_kind == E_CONFIRM && serial_match;
            map_cancel_valid  <= phase == P_APPLY && event_kind == E_RELEASE;
            count_inc[0]      <= phase == P_APPLY && event_kind == E_CONFIRM && !serial_match;
            count_inc[1]      <= phase == P_APPLY && event_kind == E_CANCEL && !serial_match;
        end
    end

    always @(posedge clk) begin
        state_we <= 1'b0;

        if (rst) begin
            phase       <= P_CLEAR;
            state_addr  <= 9'd0;
            state_wdata <= 61'd0;
            state_we    <= 1'b1;
        end else begin
            case (phase)

                // Zero every user after reset
                P_CLEAR: begin
                    state_we   <= 1'b1;
                    state_addr <= state_addr + 9'd1;
                    if (state_addr == 9'd511) begin
                        state_we <= 1'b0;
                        phase    <= P_IDLE;
                    end
                end

                // Pick one event, reports first
                P_IDLE: begin
                    if (est_valid) begin
                        event_kind <= E_REPORT;
                        state_addr <= est_data[255:247];
                        report     <= est_data;
                        target     <= est_target;
                        enabled    <= est_enable;
                        phase      <= P_READ;
                    end else if (release_next) begin
                        event_kind <= E_RELEASE;
                        state_addr <= release_user;
                        event_slot <= release_slot;
                        phase      <= P_READ;
                    end else if (cancel_held) begin
                        event_kind     <= E_CANCEL;
                        state_addr     <= cancel_user;
                        event_sequence <= cancel_sequence;
                        phase          <= P_READ;
                    end else if (confirm_held) begin
                        event_kind     <= E_CONFIRM;
                        state_addr     <= confirm_user;
                        event_sequence <= confirm_sequence;
                        event_slot     <= confirm_slot;
                        phase          <= P_READ;
                    end
                end

                // The state RAM output is registered once more before use
                P_READ:
                    phase <= P_HOLD;

                P_HOLD:
                    phase <= P_LOAD;

                P_LOAD: begin
                    {released, filtered, pending, awaiting, step, serial, effective_slot} <= state_held;
                    before_release <= state_held[60] && release_age < 16'd256
                                      && release_since < 16'd256;
                    fresh     <= 1'b0;
                    in_effect <= 1'b0;
                    frozen    <= 1'b0;
                    phase     <= P_APPLY;
                end

                // Host commands, or step 1 of a report
                P_APPLY: begin
                    phase <= P_WRITE;
                    case (event_kind)
                        E_REPORT: begin
                            if (!before_release) begin
                                released <= 1'b0;
                                if (released)
                                    effective_slot <= 16'd0;
                            end
                            if (frozen_report)
                                frozen <= 1'b1;
                            else begin
                                if (awaiting && restarted && slot_reached) begin
                                    awaiting  <= 1'b0;
                                    filtered  <= sat18(stepped);
                                    in_effect <= 1'b1;
                                end
                                error <= {1'b0, delay} - {1'b0, target, 10'd0};
                                phase <= P_ERROR;
                            end
                        end
                        E_CONFIRM: begin
                            if (serial_match) begin
                                pending          <= 1'b0;
                                awaiting         <= 1'b1;
                                effective_slot   <= event_slot;
                                map_confirm_user <= state_addr;
                                map_confirm_slot <= event_slot;
                            end
                        end
                        E_CANCEL: begin
                            if (serial_match)
                                pending <= 1'b0;
                        end
                        default: begin
                            filtered         <= 18'sd0;
                            pending          <= 1'b0;
                            awaiting         <= 1'b0;
                            step             <= 16'sd0;
                            serial           <= 8'd0;
                            effective_slot   <= event_slot;
                            released         <= 1'b1;
                            map_cancel_user  <= state_addr;
                        end
                    endcase
                end

                // Step 2: error against the filter and gain from SINR
                P_ERROR: begin
                    difference <= {{2{error[16]}}, error} - filtered_wide[18:0];
                    if (!sinr[15] && sinr >= 16'd2560)
                        gain <= 2'd1;
                    else if (!sinr[15])
                        gain <= 2'd2;
                    else
                        gain <= 2'd3;
                    phase <= P_ROUND;
                end

                P_ROUND: begin
                    rounded_q <= rounded;
                    phase     <= P_FILTER;
                end

                P_FILTER: begin
                    if (detected && !(awaiting && !restarted))
                        filtered <= sat18(updated);
                    phase <= P_STEP;
                end

                // Step 3: proposal, withdrawn for a disabled user. The
                // threshold test is registered before it reaches the state
                // enables, because both comparisons are carry chains.
                P_STEP: begin
                    propose <= enabled && detected && !pending && !awaiting && over_step;
                    phase   <= P_SET;
                end

                P_SET: begin
                    if (!enabled)
                        pending <= 1'b0;
                    else if (propose) begin
                        step    <= step_rounded;
                        serial  <= serial + 8'd1;
                        pending <= 1'b1;
                        fresh   <= 1'b1;
                    end
                    phase <= P_WRITE;
                end

                P_WRITE: begin
                    state_we    <= 1'b1;
                    state_wdata <= {released, filtered, pending, awaiting, step, serial, effective_slot};
                    if (event_kind == E_REPORT) begin
                        report_data         <= report;
                        report_data[195]    <= pending && !frozen;
                        report_data[196]    <= pending && !fresh && !frozen;
                        report_data[199]    <= in_effect;
                        report_data[103:96] <= serial;
                        report_data[63:48]  <= step & {16{pending && !frozen}};
                        report_data[47:32]  <= effective_slot & {16{!released}};
                    end
                    phase <= P_IDLE;
                end

                default:
                    phase <= P_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
