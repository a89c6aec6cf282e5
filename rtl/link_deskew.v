// -----------------------------------------------------------------------------
// link_deskew.v  Per-pair delay and bit alignment trained on idle
// -----------------------------------------------------------------------------

`default_nettype none

module link_deskew #(
    parameter PAIRS         = 13,
    parameter SETTLE_CYCLES = 8,
    parameter STABLE_CYCLES = 16,
    parameter TAP_BUDGET    = 4096,
    parameter MIN_WINDOW    = 16
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 retrain,
    input  wire [4*PAIRS-1:0]   raw,

    output reg                  delay_loadn,
    output reg  [PAIRS-1:0]     delay_move,
    output wire                 delay_direction,

    output reg  [4*PAIRS-1:0]   aligned,
    output reg                  trained,
    output wire                 training,
    output reg                  training_pass,
    output reg  [7*PAIRS-1:0]   pair_tap,
    output reg  [4*PAIRS-1:0]   pair_offset,
    output reg  [8*PAIRS-1:0]   pair_width
);

    localparam [6:0] LAST_TAP = 7'd127;
    localparam       FRAME    = PAIRS - 1;

    localparam [3:0] S_START     = 4'd0,
                     S_SETTLE    = 4'd1,
                     S_OBSERVE   = 4'd2,
                     S_UPDATE    = 4'd3,
                     S_STEP      = 4'd4,
                     S_CHOOSE    = 4'd5,
                     S_RELOAD    = 4'd6,
                     S_POSITION  = 4'd7,
                     S_SETTLE2   = 4'd8,
                     S_CONFIRM   = 4'd9,
                     S_CHECK     = 4'd10,
                     S_TRAINED   = 4'd11,
                     S_BEST      = 4'd12;

    // Delay only ever grows during a sweep
    assign delay_direction = 1'b0;

    // =========================================================================
    // Raw word history
    // =========================================================================

    // Bit 3 of each nibble is the oldest. Four words are kept so that every
    // pair can be delayed by up to twelve bits against the frame pair.
    reg [4*PAIRS-1:0] history0, history1, history2, history3;

    always @(posedge clk) begin
        history0 <= raw;
        history1 <= history0;
        history2 <= history1;
        history3 <= history2;
    end

    function is_rotation(input [3:0] nibble);
        is_rotation = (nibble == 4'b1001) || (nibble == 4'b1100) ||
                      (nibble == 4'b0110) || (nibble == 4'b0011);
    endfunction

    function [1:0] rotation_of(input [3:0] nibble);
        case (nibble)
            4'b1100: rotation_of = 2'd1;
            4'b0110: rotation_of = 2'd2;
            4'b0011: rotation_of = 2'd3;
            default: rotation_of = 2'd0;
        endcase
    endfunction

    // =========================================================================
    // Sequencer
    // =========================================================================

    reg [3:0]  state;
    reg [12:0] counter;
    reg [6:0]  tap;
    reg        choose_failed;

    wire [PAIRS-1:0] pair_good;
    wire [PAIRS-1:0] offset_bad;
    wire [PAIRS-1:0] position_moves;
    wire [PAIRS-1:0] rotation_match;
    wire             all_good      = &pair_good;
    wire             confirm_match = &rotation_match;

    assign training = (state != S_TRAINED);

    always @(posedge clk) begin
        if (rst) begin
            state         <= S_START;
            counter       <= 13'd0;
            tap           <= 7'd0;
            delay_loadn   <= 1'b0;
            delay_move    <= {PAIRS{1'b0}};
            trained       <= 1'b0;
            training_pass <= 1'b0;
        end else begin
            delay_move    <= {PAIRS{1'b0}};
            training_pass <= 1'b0;
            counter       <= counter + 1'b1;

            case (state)
                S_START: begin
                    trained     <= 1'b0;
                    delay_loadn <= 1'b0;
                    tap         <= 7'd0;
                    if (counter == 13'd3) begin
                        delay_loadn <= 1'b1;
                        counter     <= 13'd0;
                        state       <= S_SETTLE;
                    end
                end

                S_SETTLE:
                    if (counter == SETTLE_CYCLES - 1) begin
                        counter <= 13'd0;
                        state   <= S_OBSERVE;
                    end

                S_OBSERVE:
                    if (all_good || counter == TAP_BUDGET - 1)
                        state <= S_UPDATE;

                S_UPDATE:
                    state <= S_BEST;

                S_BEST:
                    state <= (tap == LAST_TAP) ? S_CHOOSE : S_STEP;

                S_STEP: begin
                    delay_move <= {PAIRS{1'b1}};
                    tap        <= tap + 1'b1;
                    counter    <= 13'd0;
                    state      <= S_SETTLE;
                end

                S_CHOOSE: begin
                    counter <= 13'd0;
                    state   <= S_RELOAD;
                end

                S_RELOAD: begin
                    delay_loadn <= 1'b0;
                    tap         <= 7'd0;
                    if (choose_failed) begin
                        counter <= 13'd0;
                        state   <= S_START;
                    end else if (counter == 13'd3) begin
                        delay_loadn <= 1'b1;
                        counter     <= 13'd0;
                        state       <= S_POSITION;
                    end
                end

                // One move every fourth cycle for each pair still short of its target
                S_POSITION:
                    if (counter[1:0] == 2'd3) begin
                        if (tap == LAST_TAP) begin
                            counter <= 13'd0;
                            state   <= S_SETTLE2;
                        end else
                            tap <= tap + 1'b1;
                    end else if (counter[1:0] == 2'd0) begin
                        delay_move <= position_moves;
                    end

                S_SETTLE2:
                    if (counter == SETTLE_CYCLES - 1) begin
                        counter <= 13'd0;
                        state   <= S_CONFIRM;
                    end

                S_CONFIRM:
                    if (all_good || counter == TAP_BUDGET - 1)
                        state <= S_CHECK;

                S_CHECK: begin
                    counter <= 13'd0;
                    if (all_good && confirm_match) begin
                        trained       <= 1'b1;
                        training_pass <= 1'b1;
                        state         <= S_TRAINED;
                    end else
                        state <= S_START;
                end

                S_TRAINED: begin
                    counter <= 13'd0;
                    if (retrain) begin
                        trained <= 1'b0;
                        state   <= S_START;
                    end
                end

                default:
                    state <= S_START;
            endcase
        end
    end

    // =========================================================================
    // Per-pair observation and window search
    // =========================================================================

    wire observing = (state == S_OBSERVE) || (state == S_CONFIRM);
    wire clearing  = (state == S_SETTLE)  || (state == S_SETTLE2);

    // Only the frame pair's entry is read, as the reference for the others
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*PAIRS-1:0] first_rotation;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar g;
    generate
        for (g = 0; g < PAIRS; g = g + 1) begin : pair
            wire [3:0] nibble = history0[4*g +: 4];

            reg       good;
            reg [1:0] good_rotation;
            reg [4:0] stable_count;
            reg [3:0] last_nibble;

            reg       seen;
            reg       run_open;
            reg [1:0] first;
            reg [1:0] last_rotation;
            reg [3:0] phase;
            reg [6:0] run_start;
            reg [7:0] run_length;
            reg [6:0] best_start;
            reg [7:0] best_length;
            reg [3:0] best_phase;
            reg [6:0] target;
            reg       bad;

            // Stable run of one rotation
            always @(posedge clk) begin
                if (clearing) begin
                    good         <= 1'b0;
                    stable_count <= 5'd0;
                end else if (observing && !good) begin
                    if (is_rotation(nibble) && nibble == last_nibble) begin
                        stable_count <= stable_count + 1'b1;
                        if (stable_count == STABLE_CYCLES - 2) begin
                            good          <= 1'b1;
                            good_rotation <= rotation_of(nibble);
                        end
                    end else
                        stable_count <= 5'd0;
                end
                last_nibble <= nibble;
            end

            // Next run after this tap
            reg [1:0] step;
            reg [3:0] next_phase;
            reg [6:0] next_start;
            reg [7:0] next_length;

            always @(*) begin
                step        = good_rotation - last_rotation;
                next_phase  = phase;
                next_start  = run_start;
                next_length = run_length;
                if (!seen) begin
                    next_phase  = 4'd0;
                    next_start  = tap;
                    next_length = 8'd1;
                end else if (good_rotation == last_rotation && run_open) begin
                    next_length = run_length + 1'b1;
                end else begin
                    // Each eye crossed moves the rotation on by one, and a
                    // step of three is read as one back
                    if (step == 2'd3)
                        next_phase = phase - 1'b1;
                    else
                        next_phase = phase + {2'd0, step};
                    next_start  = tap;
                    next_length = 8'd1;
                end
            end

            always @(posedge clk) begin
                if (state == S_START) begin
                    seen        <= 1'b0;
                    run_open    <= 1'b0;
                    best_length <= 8'd0;
                    best_start  <= 7'd0;
                    best_phase  <= 4'd0;
                end else if (state == S_UPDATE) begin
                    if (good) begin
                        if (!seen)
                            first <= good_rotation;
                        seen          <= 1'b1;
                        run_open      <= 1'b1;
                        last_rotation <= good_rotation;
                        phase         <= next_phase;
                        run_start     <= next_start;
                        run_length    <= next_length;
                    end else
                        run_open <= 1'b0;
                end else if (state == S_BEST && run_open && run_length > best_length) begin
                    best_length <= run_length;
                    best_start  <= run_start;
                    best_phase  <= phase;
                end
            end

            assign first_rotation[2*g +: 2] = first;

            // Centre tap and bit offset against the frame pair
            wire [1:0]        skew      = first - first_rotation[2*FRAME +: 2];
            wire signed [5:0] unwrapped = $signed({4'd0, first_rotation[2*FRAME +: 2]})
                                        + $signed({{4{skew[1] & skew[0]}}, skew})
                                        + $signed({{2{best_phase[3]}}, best_phase})
                                        + 6'sd4;

            always @(posedge clk) begin
                if (state == S_CHOOSE) begin
                    target                <= best_start + best_length[7:1];
                    pair_tap[7*g +: 7]    <= best_start + best_length[7:1];
                    pair_offset[4*g +: 4] <= unwrapped[3:0];
                    pair_width[8*g +: 8]  <= best_length;
                    bad                   <= (unwrapped < 0) || (unwrapped > 6'sd12)
                                          || (best_length < MIN_WINDOW);
                end
            end

            assign offset_bad[g]     = bad;
            assign pair_good[g]      = good;
            assign position_moves[g] = (target > tap);
            assign rotation_match[g] = (good_rotation == pair_offset[4*g +: 2]);

            // Bit alignment
            wire [15:0] window = {history3[4*g +: 4], history2[4*g +: 4],
                                  history1[4*g +: 4], history0[4*g +: 4]};

            always @(posedge clk) begin
                case (pair_offset[4*g +: 4])
                    4'd0:    aligned[4*g +: 4] <= window[15:12];
                    4'd1:    aligned[4*g +: 4] <= window[14:11];
                    4'd2:    aligned[4*g +: 4] <= window[13:10];
                    4'd3:    aligned[4*g +: 4] <= window[12:9];
                    4'd4:    aligned[4*g +: 4] <= window[11:8];
                    4'd5:    aligned[4*g +: 4] <= window[10:7];
                    4'd6:    aligned[4*g +: 4] <= window[9:6];
                    4'd7:    aligned[4*g +: 4] <= window[8:5];
                    4'd8:    aligned[4*g +: 4] <= window[7:4];
                    4'd9:    aligned[4*g +: 4] <= window[6:3];
                    4'd10:   aligned[4*g +: 4] <= window[5:2];
                    4'd11:   aligned[4*g +: 4] <= window[4:1];
                    default: aligned[4*g +: 4] <= window[3:0];
                endcase
            end
        end
    endgenerate

    always @(*)
        choose_failed = |offset_bad;

endmodule

`default_nettype wire
