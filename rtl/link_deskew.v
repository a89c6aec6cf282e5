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

    localparam [3:0] S_START    = 4'd0,
                     S_SETTLE   = 4'd1,
                     S_OBSERVE  = 4'd2,
                     S_UPDATE   = 4'd3,
                     S_STEP     = 4'd4,
                     S_CHOOSE   = 4'd5,
                     S_RELOAD   = 4'd6,
                     S_POSITION = 4'd7,
                     S_SETTLE2  = 4'd8,
                     S_CONFIRM  = 4'd9,
                     S_CHECK    = 4'd10,
                     S_TRAINED  = 4'd11;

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
    reg [3:0]  pair_index;
    reg        second_half;
    reg        choose_failed;

    wire [PAIRS-1:0] pair_good;
    wire [PAIRS-1:0] position_moves;
    wire [PAIRS-1:0] rotation_match;
    wire             all_good      = &pair_good;
    wire             confirm_match = &rotation_match;
    wire             last_pair     = (pair_index == PAIRS - 1);

    assign training = (state != S_TRAINED);

    always @(posedge clk) begin
        if (rst) begin
            state         <= S_START;
            counter       <= 13'd0;
            tap           <= 7'd0;
            pair_index    <= 4'd0;
            second_half   <= 1'b0;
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
                    pair_index  <= 4'd0;
                    second_half <= 1'b0;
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

                // Two cycles per pair, run update then best window
                S_UPDATE: begin
                    second_half <= ~second_half;
                    if (second_half) begin
                        pair_index <= last_pair ? 4'd0 : pair_index + 1'b1;
                        if (last_pair)
                            state <= (tap == LAST_TAP) ? S_CHOOSE : S_STEP;
                    end
                end

                S_STEP: begin
                    delay_move <= {PAIRS{1'b1}};
                    tap        <= tap + 1'b1;
                    counter    <= 13'd0;
                    state      <= S_SETTLE;
                end

                // Two cycles per pair, read then choose
                S_CHOOSE: begin
                    second_half <= ~second_half;
                    counter     <= 13'd0;
                    if (second_half) begin
                        pair_index <= last_pair ? 4'd0 : pair_index + 1'b1;
                        if (last_pair)
                            state <= S_RELOAD;
                    end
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
    // Per-pair observation
    // =========================================================================

    wire observing = (state == S_OBSERVE) || (state == S_CONFIRM);
    wire clearing  = (state == S_SETTLE)  || (state == S_SETTLE2);

    reg [PAIRS-1:0]   good;
    reg [2*PAIRS-1:0] good_rotation;

    genvar g;
    generate
        for (g = 0; g < PAIRS; g = g + 1) begin : pair
            wire [3:0] nibble = history0[4*g +: 4];
            reg  [4:0] stable_count;
            reg  [3:0] last_nibble;
            reg  [3:0] steady_nibble;
            reg        steady;

            // The repeat compare is registered, so the run is judged one
            // cycle after the words it counts
            always @(posedge clk) begin
                last_nibble   <= nibble;
                steady_nibble <= nibble;
                steady        <= is_rotation(nibble) && nibble == last_nibble;
            end

            // Stable run of one rotation
            always @(posedge clk) begin
                if (clearing) begin
                    good[g]      <= 1'b0;
                    stable_count <= 5'd0;
                end else if (observing && !good[g]) begin
                    if (steady) begin
                        stable_count <= stable_count + 1'b1;
                        if (stable_count == STABLE_CYCLES - 2) begin
                            good[g]                 <= 1'b1;
                            good_rotation[2*g +: 2] <= rotation_of(steady_nibble);
                        end
                    end else
                        stable_count <= 5'd0;
                end
            end

            assign pair_good[g]      = good[g];
            assign position_moves[g] = (pair_tap[7*g +: 7] > tap);
            assign rotation_match[g] = (good_rotation[2*g +: 2] == pair_offset[4*g +: 2]);

            // Bit alignment as a staged shift by eight, four, two and one bit
            wire [3:0]  offset = pair_offset[4*g +: 4];
            wire [15:0] window = {history3[4*g +: 4], history2[4*g +: 4],
                                  history1[4*g +: 4], history0[4*g +: 4]};
            wire [10:0] by_eight = offset[3] ? {window[7:0], 3'd0} : window[15:5];
            wire [6:0]  by_four  = offset[2] ? by_eight[6:0] : by_eight[10:4];
            wire [4:0]  by_two   = offset[1] ? by_four[4:0]  : by_four[6:2];
            wire [3:0]  by_one   = offset[0] ? by_two[3:0]   : by_two[4:1];

            always @(posedge clk)
                aligned[4*g +: 4] <= by_one;
        end
    endgenerate

    // =========================================================================
    // Window search, one pair at a time
    // =========================================================================

    // Each pair keeps its first rotation, the open run and the best run so
    // far. The entries live in LUT RAM and one shared datapath visits the
    // pairs in turn after each tap.
    reg  [PAIRS-1:0] seen;
    reg  [PAIRS-1:0] run_open;
    reg  [41:0]      window_state [0:15];
    reg  [41:0]      work;
    reg              work_good;
    reg  [1:0]       frame_first;

    wire [41:0] entry = window_state[pair_index];
    wire [1:0]  entry_first         = entry[41:40];
    wire [1:0]  entry_last_rotation = entry[39:38];
    wire [3:0]  entry_phase         = entry[37:34];
    wire [6:0]  entry_run_start     = entry[33:27];
    wire [7:0]  entry_run_length    = entry[26:19];
    wire [6:0]  entry_best_start    = entry[18:12];
    wire [7:0]  entry_best_length   = entry[11:4];
    wire [3:0]  entry_best_phase    = entry[3:0];

    wire        visit_good     = good[pair_index];
    wire [1:0]  visit_rotation = good_rotation[2*pair_index +: 2];
    wire        visit_seen     = seen[pair_index];
    wire [1:0]  step           = visit_rotation - entry_last_rotation;

    reg  [1:0]  next_first;
    reg  [3:0]  next_phase;
    reg  [6:0]  next_start;
    reg  [7:0]  next_length;
    reg  [7:0]  next_best_length;

    always @(*) begin
        next_first       = entry_first;
        next_phase       = entry_phase;
        next_start       = entry_run_start;
        next_length      = entry_run_length;
        next_best_length = entry_best_length;
        if (!visit_seen) begin
            next_first       = visit_rotation;
            next_phase       = 4'd0;
            next_start       = tap;
            next_length      = 8'd1;
            next_best_length = 8'd0;
        end else if (visit_rotation == entry_last_rotation && run_open[pair_index]) begin
            next_length = entry_run_length + 1'b1;
        end else begin
            // Each eye crossed moves the rotation on by one, and a step of
            // three is read as one back
            if (step == 2'd3)
                next_phase = entry_phase - 1'b1;
            else
                next_phase = entry_phase + {2'd0, step};
            next_start  = tap;
            next_length = 8'd1;
        end
    end

    wire update_first  = (state == S_UPDATE) && !second_half;
    wire update_second = (state == S_UPDATE) &&  second_half;

    always @(posedge clk) begin
        if (state == S_START) begin
            seen     <= {PAIRS{1'b0}};
            run_open <= {PAIRS{1'b0}};
        end

        // Run update, or the entry to choose from
        if (state == S_CHOOSE && !second_half)
            work <= entry;
        if (update_first) begin
            work_good <= visit_good;
            if (visit_good)
                work <= {next_first, visit_rotation, next_phase, next_start, next_length,
                         entry_best_start, next_best_length, entry_best_phase};
            else
                work <= entry;
            if (visit_good && !visit_seen && pair_index == FRAME)
                frame_first <= visit_rotation;
        end

        // Best run and write back
        if (update_second) begin
            if (work_good && work[26:19] > work[11:4])
                window_state[pair_index] <= {work[41:19], work[33:27], work[26:19], work[37:34]};
            else
                window_state[pair_index] <= work;
            seen[pair_index]     <= seen[pair_index] | work_good;
            run_open[pair_index] <= work_good;
        end
    end

    // Centre tap and bit offset against the frame pair
    wire [1:0]        work_first       = work[41:40];
    wire [6:0]        work_best_start  = work[18:12];
    wire [7:0]        work_best_length = work[11:4];
    wire [3:0]        work_best_phase  = work[3:0];
    wire [1:0]        skew             = work_first - frame_first;
    wire signed [5:0] unwrapped        = $signed({4'd0, frame_first})
                                       + $signed({{4{skew[1] & skew[0]}}, skew})
                                       + $signed({{2{work_best_phase[3]}}, work_best_phase})
                                       + 6'sd4;

    always @(posedge clk) begin
        if (state == S_START)
            choose_failed <= 1'b0;
        if (state == S_CHOOSE && second_half) begin
            pair_tap[7*pair_index +: 7]    <= work_best_start + work_best_length[7:1];
            pair_offset[4*pair_index +: 4] <= unwrapped[3:0];
            pair_width[8*pair_index +: 8]  <= work_best_length;
            if (!seen[pair_index] || unwrapped < 0 || unwrapped > 6'sd12
                || work_best_length < MIN_WINDOW)
                choose_failed <= 1'b1;
        end
    end

endmodule

`default_nettype wire
