// -----------------------------------------------------------------------------
// estimator.v  Noise floor, peak interpolation, SINR and detection
// -----------------------------------------------------------------------------

`default_nettype none

module estimator #(
    parameter LOG_FILE     = "rtl/tables/est_log2.hex",
    parameter INTERP_FILE  = "rtl/tables/est_interp.hex",
    parameter SCALLOP_FILE = "rtl/tables/est_scallop.hex",
    parameter WIDTH_FILE   = "rtl/tables/est_width.hex",
    parameter LEAK_FILE    = "rtl/tables/est_leak.hex"
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         emit_valid,
    input  wire [3:0]   emit_row,
    input  wire [5:0]   emit_block,
    input  wire [35:0]  emit_value,
    input  wire         emit_batch_end,

    input  wire         meta_valid,
    input  wire [3:0]   meta_row,
    input  wire [152:0] meta_data,
    // Only the width class of n_min (n_min >> 6) sets the guard
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]  meta_n_min,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]   meta_target,
    input  wire         meta_enable,

    input  wire [15:0]  detect_threshold,

    output reg          est_valid,
    input  wire         est_ready,
    output reg  [255:0] est_data,
    output reg  [5:0]   est_target,
    output reg          est_enable,
    output reg          est_overrun
);

    localparam [35:0] FULL = 36'hFFFFFFFFF;

    function [3:0] bitrev4;
        input [3:0] value;
        bitrev4 = {value[0], value[1], value[2], value[3]};
    endfunction

    // =========================================================================
    // Input registers
    // =========================================================================

    reg         in_valid, in_end;
    reg [3:0]   in_row;
    reg [5:0]   in_block;
    reg [35:0]  in_value;
    reg         record_valid;
    reg [3:0]   record_row;
    reg [164:0] record_meta;

    always @(posedge clk) begin
        if (rst) begin
            in_valid     <= 1'b0;
            in_end       <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            in_valid     <= emit_valid;
            in_end       <= emit_batch_end;
            record_valid <= meta_valid;
        end
        in_row      <= emit_row;
        in_block    <= emit_block;
        in_value    <= emit_value;
        record_row  <= meta_row;
        record_meta <= {meta_data, meta_n_min[10:6], meta_enable, meta_target};
    end

    // =========================================================================
    // Stage hand-over
    // =========================================================================

    reg [1:0]  busy, ready, dispatched;
    wire [1:0] release_half;
    reg        prep_busy, prep_done;
    reg        scan_busy, scan_done;
    reg        floor_busy, floor_done;
    reg        report_busy;
    wire       scan_take   = prep_busy && prep_done && !scan_busy;
    wire       floor_take  = scan_busy && scan_done && !floor_busy;
    wire       report_take = floor_busy && floor_done && !report_busy;

    // =========================================================================
    // Staging halves
    // =========================================================================

    // Even and odd bins sit in separate memories, so the floor scan reads
    // two neighbouring bins per cycle. Address {half, row, bin[5:1]}.
    reg [35:0] stage_even [0:1023];
    reg [35:0] stage_odd  [0:1023];

    // After a batch is kept, the fill side waits for a free half. A batch
    // whose first emit or record finds none is dropped whole and counted.
    reg        fill_half;
    reg        need_half;
    reg        dropping;
    wire       switch_half = need_half && !busy[!fill_half];
    wire       write_half  = fill_half ^ switch_half;
    wire       blocked     = dropping || (need_half && !switch_half);
    wire       take_emit   = in_valid && !blocked;
    wire       take_record = record_valid && !blocked;

    always @(posedge clk) begin
        if (take_emit && !in_block[0])
            stage_even[{write_half, in_row, in_block[5:1]}] <= in_value;
        if (take_emit && in_block[0])
            stage_odd[{write_half, in_row, in_block[5:1]}] <= in_value;
    end

    reg [9:0]  scan_address;
    reg [35:0] scan_even_q, scan_odd_q;

    always @(posedge clk) begin
        scan_even_q <= stage_even[scan_address];
        scan_odd_q  <= stage_odd[scan_address];
    end

    // =========================================================================
    // First pass while the row streams in
    // =========================================================================

    // Record {key[41:0], sum[41:0], saturated} per {half, row}. The key is
    // {value, ~bin}, so its maximum is the largest value at the lowest bin.
    reg [84:0] first_mem [0:31];
    reg [31:0] touched;

    reg        first_valid, first_half, first_forward, first_fresh;
    reg [3:0]  first_row;
    reg [41:0] first_key;
    reg [35:0] first_value;
    reg [84:0] first_old;

    reg [84:0] first_done_record;
    reg        done_valid, done_half;
    reg [3:0]  done_row;

    // The record is written one cycle after its update, from first_done_record,
    // to keep the LUT RAM's write data out of the update loop. A read of the
    // row in that cycle takes the record from the register instead.
    wire [84:0] first_read  = first_mem[{write_half, in_row}];
    wire        pending_hit = done_valid && done_half == write_half && done_row == in_row;

    // The forward reads its own copy of the record. Synthesis takes a forward
    // of the write port's own data for a transparent read and then moves the
    // RAM read into the update loop.
    reg [84:0] pending_record;

    always @(posedge clk) begin
        first_half  <= write_half;
        first_row   <= in_row;
        first_key   <= {in_value, ~in_block};
        first_value <= in_value;
        first_old   <= pending_hit ? pending_record : first_read;
        first_fresh <= !touched[{write_half, in_row}];
        first_forward <= first_valid && first_row == in_row && first_half == write_half;
    end

    // Back-to-back updates of one row take the record still in flight. An
    // untouched row starts from zero here rather than at first_old, because a
    // synchronous clear of that register put the touched lookup on its reset.
    wire [84:0] first_prior   = first_forward ? first_done_record :
                                first_fresh   ? 85'd0 : first_old;
    wire [41:0] first_max     = (first_key > first_prior[84:43]) ? first_key : first_prior[84:43];
    wire [84:0] first_update  = {first_max, first_prior[42:1] + {6'd0, first_value},
                                 first_prior[0] | (first_value == FULL)};

    always @(posedge clk) begin
        if (done_valid)
            first_mem[{done_half, done_row}] <= first_done_record;
        first_done_record <= first_update;
        if (first_valid)
            pending_record <= first_update;
        done_half         <= first_half;
        done_row          <= first_row;
    end

    // =========================================================================
    // Row metadata
    // =========================================================================

    // {meta_data[152:0], n_min[10:6], enable, target[5:0]} per {half, row}
    reg [164:0] meta_mem [0:31];

    // Written one cycle after the record is taken, so the take decision
    // drives one enable register instead of the write enable of every slice
    // of the 165-bit LUT RAM. Dispatch reads a row several cycles later.
    reg         meta_write;
    reg [4:0]   meta_address;
    reg [164:0] meta_word;

    always @(posedge clk) begin
        meta_write   <= take_record;
        meta_address <= {write_half, record_row};
        meta_word    <= record_meta;
        if (meta_write)
            meta_mem[meta_address] <= meta_word;
    end

    // =========================================================================
    // Half hand-over
    // =========================================================================

    reg [31:0] closed;
    reg [1:0]  filled_1, filled_2;

    // One flag per half, set and cleared with its closed bits, so the batch
    // end does not wait on a 16-bit OR of the mask
    reg [1:0]  closed_any;

    integer index;

    always @(posedge clk) begin
        est_overrun <= 1'b0;
        filled_2    <= filled_1;
        filled_1    <= 2'b00;

        if (rst) begin
            first_valid      <= 1'b0;
            done_valid       <= 1'b0;
            fill_half        <= 1'b0;
            need_half        <= 1'b0;
            dropping         <= 1'b0;
            closed           <= 32'd0;
            closed_any       <= 2'b00;
            touched          <= 32'd0;
            busy             <= 2'b00;
            ready            <= 2'b00;
            filled_1         <= 2'b00;
            filled_2         <= 2'b00;
        end else begin
            first_valid      <= take_emit;
            done_valid       <= first_valid;

            if (first_valid)
                touched[{first_half, first_row}] <= 1'b1;
            if (take_record) begin
                closed[{write_half, record_row}] <= 1'b1;
                closed_any[write_half]           <= 1'b1;
            end
            if (switch_half) begin
                fill_half <= !fill_half;
                need_half <= 1'b0;
            end
            if (blocked && (in_valid || record_valid))
                dropping <= 1'b1;

            // Batch end: keep a half with closed rows, count a dropped batch
            if (in_end) begin
                if (dropping || (blocked && (in_valid || record_valid))) begin
                    est_overrun <= 1'b1;
                    dropping    <= 1'b0;
                end else if (!need_half && closed_any[fill_half]) begin
                    busy[fill_half]     <= 1'b1;
                    filled_1[fill_half] <= 1'b1;
                    need_half           <= 1'b1;
                end else if (!need_half) begin
                    for (index = 0; index < 16; index = index + 1)
                        touched[{fill_half, index[3:0]}] <= 1'b0;
                end
            end

            for (index = 0; index < 2; index = index + 1) begin
                if (filled_2[index])
                    ready[index] <= 1'b1;
                if (release_half[index]) begin
                    busy[index]  <= 1'b0;
                    ready[index] <= 1'b0;
                    closed[index * 16 +: 16]  <= 16'd0;
                    closed_any[index]         <= 1'b0;
                    touched[index * 16 +: 16] <= 16'd0;
                end
            end
        end
    end

    // =========================================================================
    // Row dispatch
    // =========================================================================

    reg        next_half;
    reg        dispatch_active;
    reg [4:0]  dispatch_count;
    reg        dispatch_take;
    reg        dispatch_half;
    reg [3:0]  dispatch_row;
    wire [3:0] count_row       = bitrev4(dispatch_count[3:0]);
    wire [15:0] next_closed    = next_half ? closed[31:16] : closed[15:0];
    wire [84:0]  dispatch_first = first_mem[{dispatch_half, dispatch_row}];
    wire [164:0] dispatch_meta  = meta_mem[{dispatch_half, dispatch_row}];

    always @(posedge clk) begin
        dispatch_take <= 1'b0;
        if (rst) begin
            next_half       <= 1'b0;
            dispatch_active <= 1'b0;
            dispatch_count  <= 5'd0;
            dispatched      <= 2'b00;
        end else begin
            if (!dispatch_active) begin
                if (ready[next_half] && !dispatched[next_half]) begin
                    dispatch_active <= 1'b1;
                    dispatch_count  <= 5'd0;
                end
            end else if (dispatch_count[4]) begin
                dispatched[next_half] <= 1'b1;
                next_half             <= !next_half;
                dispatch_active       <= 1'b0;
            end else if (!next_closed[count_row])
                dispatch_count <= dispatch_count + 5'd1;
            else if (!prep_busy && !dispatch_take) begin
                dispatch_take  <= 1'b1;
                dispatch_half  <= next_half;
                dispatch_row   <= count_row;
                dispatch_count <= dispatch_count + 5'd1;
            end

            if (release_half[0])
                dispatched[0] <= 1'b0;
            if (release_half[1])
                dispatched[1] <= 1'b0;
        end
    end

    // =========================================================================
    // Preparation: N_eff, mean latency, width class, scan range, leakage
    // =========================================================================

    reg [9:0] width_table [0:15];

    initial
        $readmemh(WIDTH_FILE, width_table);

    reg         prep_half;
    reg [3:0]   prep_row;
    reg [164:0] prep_meta;
    reg [84:0]  prep_first;
    reg [3:0]   prep_phase;
    reg         prep_start;

    wire [152:0] prep_data       = prep_meta[164:12];
    wire [8:0]  meta_user        = prep_data[152:144];
    wire [2:0]  meta_reason      = prep_data[143:141];
    wire [3:0]  meta_shift       = prep_data[140:137];
    wire [15:0] meta_slot        = prep_data[136:121];
    wire [23:0] meta_sum_an      = prep_data[120:97];
    wire [33:0] meta_sum_an2     = prep_data[96:63];
    wire [10:0] meta_symbols     = prep_data[62:52];
    wire [4:0]  meta_slots       = prep_data[51:47];
    wire [3:0]  meta_flags       = prep_data[46:43];
    wire [26:0] meta_latency_sum = prep_data[42:16];
    wire [15:0] meta_win_offset  = prep_data[15:0];
    wire [4:0]  meta_n_min_class = prep_meta[11:7];
    wire        meta_loop_enable = prep_meta[6];
    wire [5:0]  meta_target_bin  = prep_meta[5:0];

    wire [35:0] prep_peak_value = prep_first[84:49];
    wire [5:0]  prep_peak_bin   = ~prep_first[48:43];
    wire [41:0] prep_sum        = prep_first[42:1];
    wire        prep_saturated  = prep_first[0];

    wire        neff_done, latency_done;
    wire [10:0] neff_quotient;
    wire [15:0] latency_quotient;

    estimator_divider #(.DIVIDEND(34), .DIVISOR(24), .QUOTIENT(11), .STEPS(1)) u_neff_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (prep_start),
        .dividend (meta_sum_an2),
        .divisor  (meta_sum_an),
        .done     (neff_done),
        .quotient (neff_quotient)
    );

    estimator_divider #(.DIVIDEND(27), .DIVISOR(11), .QUOTIENT(16), .STEPS(1)) u_latency_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (prep_start),
        .dividend (meta_latency_sum),
        .divisor  (meta_symbols),
        .done     (latency_done),
        .quotient (latency_quotient)
    );

    reg        neff_ready, latency_ready;
    reg [10:0] prep_n_eff;
    reg [15:0] prep_latency;
    reg [3:0]  prep_class;
    reg [3:0]  prep_span;
    reg        prep_method;
    reg [4:0]  prep_guard;
    reg [5:0]  prep_low, prep_high, prep_outer;
    reg [4:0]  prep_scan_low, prep_scan_high;
    reg        prep_interp;
    reg [2:0]  prep_region;
    reg [12:0] prep_weight;

    wire [3:0] guard_class = meta_n_min_class[4] ? 4'd15 : meta_n_min_class[3:0];
    // The guard is taken from one class word, span and method from the other
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] class_word  = width_table[prep_class];
    wire [9:0] guard_word  = width_table[guard_class];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0] reach       = (prep_guard > {1'b0, prep_span}) ? prep_guard : {1'b0, prep_span};
    wire [6:0] peak_wide   = {1'b0, prep_peak_bin};
    reg  [4:0] prep_reach;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] reach_low   = prep_peak_bin - {1'b0, prep_reach};
    wire [5:0] reach_high  = prep_peak_bin + {1'b0, prep_reach};
    /* verilator lint_on UNUSEDSIGNAL */

    // Leakage weight at {N_eff[6:0], region}
    reg [12:0] leak_table [0:1023];

    initial
        $readmemh(LEAK_FILE, leak_table);

    reg [12:0] leak_q, leak_q_reg;
    wire [5:0] peak_edge = prep_peak_bin[5] ? ~prep_peak_bin : prep_peak_bin;

    always @(posedge clk) begin
        prep_region <= (peak_edge > 6'd24) ? peak_edge[2:0] : 3'd0;
        leak_q      <= leak_table[{prep_n_eff[6:0], prep_region}];
        leak_q_reg  <= leak_q;
    end

    always @(posedge clk) begin
        prep_start <= 1'b0;
        if (rst) begin
            prep_busy  <= 1'b0;
            prep_done  <= 1'b0;
            prep_phase <= 4'd0;
        end else if (dispatch_take) begin
            prep_busy     <= 1'b1;
            prep_done     <= 1'b0;
            prep_half     <= dispatch_half;
            prep_row      <= dispatch_row;
            prep_meta     <= dispatch_meta;
            prep_first    <= dispatch_first;
            prep_start    <= 1'b1;
            prep_phase    <= 4'd0;
            neff_ready    <= 1'b0;
            latency_ready <= 1'b0;
        end else if (prep_busy && !prep_done) begin
            if (neff_done) begin
                neff_ready <= 1'b1;
                prep_n_eff <= (meta_sum_an == 24'd0) ? 11'd0 : neff_quotient;
            end
            if (latency_done) begin
                latency_ready <= 1'b1;
                prep_latency  <= (meta_symbols == 11'd0) ? 16'd0 : latency_quotient;
            end
            case (prep_phase)
                4'd0:
                    if (neff_ready && latency_ready) begin
                        prep_class <= prep_n_eff[10] ? 4'd15 : prep_n_eff[9:6];
                        prep_phase <= 4'd1;
                    end
                4'd1: begin
                    prep_method <= class_word[9];
                    prep_span   <= class_word[8:5];
                    prep_guard  <= guard_word[4:0];
                    prep_phase  <= 4'd2;
                end
                4'd2: begin
                    prep_weight    <= (prep_n_eff[10:7] != 4'd0) ? 13'd0 : leak_q_reg;
                    prep_low       <= (peak_wide < {2'd0, prep_guard}) ? 6'd0 : prep_peak_bin - {1'b0, prep_guard};
                    prep_high      <= (peak_wide + {2'd0, prep_guard} > 7'd63) ? 6'd63 : prep_peak_bin + {1'b0, prep_guard};
                    prep_reach     <= reach;
                    prep_interp    <= (peak_wide >= {3'd0, prep_span}) && (peak_wide + {3'd0, prep_span} <= 7'd63);
                    prep_phase     <= 4'd3;
                end
                default: begin
                    prep_outer     <= 6'd63 - prep_high + prep_low;
                    prep_scan_low  <= (peak_wide < {2'd0, prep_reach}) ? 5'd0 : reach_low[5:1];
                    prep_scan_high <= (peak_wide + {2'd0, prep_reach} > 7'd63) ? 5'd31 : reach_high[5:1];
                    prep_done      <= 1'b1;
                end
            endcase
        end else if (prep_done && scan_take)
            prep_busy <= 1'b0;
    end

    // Fields carried with the row to the report
    localparam CARRY      = 213;
    localparam C_METHOD   = 1;
    localparam C_SPAN     = 2;
    localparam C_PEAK     = 10;
    localparam C_PEAK_BIN = 46;

    wire [CARRY-1:0] prep_carry = {meta_user, meta_reason, meta_shift, meta_slot, meta_slots,
                                   meta_symbols, meta_flags, meta_sum_an, meta_win_offset,
                                   prep_latency, prep_n_eff, meta_loop_enable, meta_target_bin,
                                   meta_sum_an2,
                                   prep_saturated, prep_peak_bin, prep_peak_value, prep_class,
                                   prep_span, prep_method, prep_interp};

    // =========================================================================
    // Scan: inner sum, the two side bins and the leakage product
    // =========================================================================

    reg              scan_running;
    reg [CARRY-1:0]  scan_carry;
    reg              scan_half;
    reg [3:0]        scan_row;
    reg [41:0]       scan_sum;
    reg [5:0]        scan_low, scan_high, scan_outer;
    reg [5:0]        scan_early_bin, scan_late_bin;
    reg [4:0]        scan_pair, scan_last;
    reg              issue_1, issue_2, issue_3, issue_4;
    reg [4:0]        pair_1, pair_2, pair_3;
    reg [35:0]       even_3, odd_3;
    reg [36:0]       part_4;
    reg [41:0]       scan_inner;
    reg [35:0]       scan_early, scan_late;

    wire [5:0] bin_even = {pair_3, 1'b0};
    wire [5:0] bin_odd  = {pair_3, 1'b1};
    wire [5:0] next_even = {pair_2, 1'b0};
    wire [5:0] next_odd  = {pair_2, 1'b1};
    reg        use_even, use_odd;

    wire [5:0] carry_peak_bin = prep_carry[C_PEAK_BIN +: 6];
    wire [3:0] carry_span     = prep_carry[C_SPAN +: 4];

    reg [50:0]        leak_rest;
    reg [1:0]         leak_feed;
    reg               leak_1, leak_2, leak_3;
    reg signed [17:0] leak_piece, leak_factor;
    reg [12:0]        leak_weight;
    reg signed [35:0] leak_product, leak_part;
    reg [48:0]        scan_product;
    reg [12:0]        scan_weight;
    wire              leak_busy = (leak_feed != 2'd0) || leak_1 || leak_2 || leak_3;
    wire [50:0]       leak_source = scan_take ? {15'd0, prep_peak_value} : leak_rest;

    always @(posedge clk) begin
        if (rst) begin
            scan_busy    <= 1'b0;
            scan_done    <= 1'b0;
            scan_running <= 1'b0;
            issue_1      <= 1'b0;
            issue_2      <= 1'b0;
            issue_3      <= 1'b0;
            issue_4      <= 1'b0;
        end else begin
            issue_2 <= issue_1;
            issue_3 <= issue_2;
            issue_4 <= issue_3;
            issue_1 <= 1'b0;

            if (scan_take) begin
                scan_busy      <= 1'b1;
                scan_done      <= 1'b0;
                scan_running   <= 1'b1;
                scan_carry     <= prep_carry;
                scan_half      <= prep_half;
                scan_row       <= prep_row;
                scan_sum       <= prep_sum;
                scan_low       <= prep_low;
                scan_high      <= prep_high;
                scan_outer     <= prep_outer;
                scan_early_bin <= carry_peak_bin - {2'd0, carry_span};
                scan_late_bin  <= carry_peak_bin + {2'd0, carry_span};
                scan_pair      <= prep_scan_low;
                scan_last      <= prep_scan_high;
                scan_inner     <= 42'd0;
            end else if (scan_running) begin
                issue_1      <= 1'b1;
                scan_address <= {scan_half, scan_row, scan_pair};
                scan_pair    <= scan_pair + 5'd1;
                if (scan_pair == scan_last)
                    scan_running <= 1'b0;
            end else if (scan_busy && !scan_done && !issue_1 && !issue_2 && !issue_3 && !issue_4 && !leak_busy)
                scan_done <= 1'b1;
            else if (scan_done && floor_take) begin
                scan_busy <= 1'b0;
                scan_done <= 1'b0;
            end

            if (issue_4)
                scan_inner <= scan_inner + {5'd0, part_4};
        end

        pair_1 <= scan_pair;
        pair_2 <= pair_1;
        pair_3 <= pair_2;
        even_3 <= scan_even_q;
        odd_3  <= scan_odd_q;

        // Range test one stage ahead of the pair sum
        use_even <= next_even >= scan_low && next_even <= scan_high;
        use_odd  <= next_odd >= scan_low && next_odd <= scan_high;
        part_4 <= (use_even ? {1'b0, even_3} : 37'd0) + (use_odd ? {1'b0, odd_3} : 37'd0);

        if (issue_3 && bin_even == scan_early_bin)
            scan_early <= even_3;
        if (issue_3 && bin_odd == scan_early_bin)
            scan_early <= odd_3;
        if (issue_3 && bin_even == scan_late_bin)
            scan_late <= even_3;
        if (issue_3 && bin_odd == scan_late_bin)
            scan_late <= odd_3;
    end

    // W V[p] on one multiplier, a 17-bit piece of V[p] per cycle, top first.
    // The top piece is taken in the scan_take cycle, so the product register
    // behind the multiplier leaves the sum on the same cycles as before. W
    // reaches the multiplier through two free-running registers, because
    // prep_weight is set in the second preparation phase and holds until the
    // next row's, at least two cycles before scan_take and long after the
    // last piece.
    always @(posedge clk) begin
        if (rst) begin
            leak_feed <= 2'd0;
            leak_1    <= 1'b0;
            leak_2    <= 1'b0;
            leak_3    <= 1'b0;
        end else begin
            leak_1 <= scan_take || leak_feed != 2'd0;
            leak_2 <= leak_1;
            leak_3 <= leak_2;
            if (scan_take)
                leak_feed <= 2'd2;
            else if (leak_feed != 2'd0)
                leak_feed <= leak_feed - 2'd1;
        end

        if (scan_take) begin
            scan_weight  <= prep_weight;
            scan_product <= 49'd0;
        end else if (leak_3)
            scan_product <= {scan_product[31:0], 17'd0} + {13'd0, leak_part};

        leak_rest    <= {leak_source[33:0], 17'd0};
        leak_piece   <= {1'b0, leak_source[50:34]};
        leak_weight  <= prep_weight;
        leak_factor  <= {5'd0, leak_weight};
        leak_product <= leak_piece * leak_factor;
        leak_part    <= leak_product;
    end

    // =========================================================================
    // Floor and interpolation operands
    // =========================================================================

    reg              floor_start;
    reg [1:0]        floor_lead;
    reg [CARRY-1:0]  floor_carry;
    reg [41:0]       floor_outer_sum;
    reg [48:0]       floor_product;
    reg [54:0]       floor_difference;
    reg [53:0]       floor_numerator;
    reg [17:0]       floor_divisor;
    reg [35:0]       floor_early, floor_late;
    reg [4:0]        floor_step;

    wire        floor_divided;
    wire [35:0] floor_quotient;

    estimator_divider #(.DIVIDEND(54), .DIVISOR(18), .QUOTIENT(36), .STEPS(2)) u_floor_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (floor_start),
        .dividend (floor_numerator),
        .divisor  (floor_divisor),
        .done     (floor_divided),
        .quotient (floor_quotient)
    );

    wire [35:0] floor_peak   = floor_carry[C_PEAK +: 36];
    wire [3:0]  floor_span   = floor_carry[C_SPAN +: 4];
    wire        floor_method = floor_carry[C_METHOD];

    reg [35:0] floor_value, floor_centre, floor_late_up, floor_early_up, floor_side;
    reg [36:0] late_delta, early_delta, side_delta;
    reg [36:0] twice_less;
    reg [35:0] absolute;
    reg        floor_sign;
    reg [36:0] vertex_half;
    reg [39:0] product_low, product_high;
    reg [36:0] ratio_den;
    reg [39:0] measure_num;
    reg [37:0] measure_den;
    reg [3:0]  normal_shift;
    reg [39:0] num_coarse, num_fine;
    reg [37:0] den_coarse, den_fine;
    reg        measure_zero, measure_half;

    integer position;

    always @(posedge clk) begin
        floor_lead  <= {floor_lead[0], floor_take};
        floor_start <= floor_lead[1];
        if (rst) begin
            floor_busy  <= 1'b0;
            floor_done  <= 1'b0;
            floor_step  <= 5'd0;
            floor_lead  <= 2'b00;
            floor_start <= 1'b0;
        end else if (floor_take) begin
            floor_busy      <= 1'b1;
            floor_done      <= 1'b0;
            floor_carry     <= scan_carry;
            floor_outer_sum <= scan_sum - scan_inner;
            floor_product   <= scan_product;
            floor_divisor   <= {scan_outer, 12'd0} - {5'd0, scan_weight};
            floor_early     <= scan_early;
            floor_late      <= scan_late;
            floor_step      <= 5'd0;
        end else if (floor_busy && !floor_done) begin
            if (floor_step == 5'd0) begin
                if (floor_divided) begin
                    floor_value <= floor_quotient;
                    floor_step  <= 5'd1;
                end
            end else
                floor_step <= floor_step + 5'd1;

            if (floor_step == 5'd10)
                floor_done <= 1'b1;
        end else if (floor_done && report_take)
            floor_busy <= 1'b0;
    end

    // Numerator max(4096 O - W V[p], 256 O), two cycles ahead of the divider
    always @(posedge clk) begin
        floor_difference <= {1'b0, floor_outer_sum, 12'd0} - {6'd0, floor_product};
        floor_numerator  <= (floor_difference[54] || floor_difference[53:0] < {4'd0, floor_outer_sum, 8'd0}) ?
                            {4'd0, floor_outer_sum, 8'd0} : floor_difference[53:0];
    end

    // The operands run free behind the floor value and settle ten cycles
    // after it. Enables would fan the step decode out to every register.
    always @(posedge clk) begin
        floor_centre <= floor_peak - floor_value;
        late_delta   <= {1'b0, floor_late} - {1'b0, floor_value};
        early_delta  <= {1'b0, floor_early} - {1'b0, floor_value};

        floor_late_up  <= late_delta[36] ? 36'd0 : late_delta[35:0];
        floor_early_up <= early_delta[36] ? 36'd0 : early_delta[35:0];

        side_delta <= {1'b0, floor_late_up} - {1'b0, floor_early_up};
        twice_less <= {floor_centre, 1'b0} - {1'b0, floor_late_up};

        floor_sign  <= !side_delta[36];
        absolute    <= side_delta[36] ? floor_early_up - floor_late_up : side_delta[35:0];
        floor_side  <= side_delta[36] ? floor_early_up : floor_late_up;
        vertex_half <= twice_less - {1'b0, floor_early_up};

        // Measure numerator and denominator
        product_low  <= (floor_span[0] ? {4'd0, absolute} : 40'd0) +
                        (floor_span[1] ? {3'd0, absolute, 1'b0} : 40'd0);
        product_high <= (floor_span[2] ? {2'd0, absolute, 2'd0} : 40'd0) +
                        (floor_span[3] ? {1'b0, absolute, 3'd0} : 40'd0);
        ratio_den    <= {1'b0, floor_centre} + {1'b0, floor_side};

        measure_num <= floor_method ? {4'd0, floor_side} : product_low + product_high;
        measure_den <= floor_method ? {1'b0, ratio_den} : {vertex_half[36:0], 1'b0};

        // Normalise the denominator to 24 bits
        normal_shift <= 4'd0;
        for (position = 24; position < 38; position = position + 1)
            if (measure_den[position])
                normal_shift <= position[3:0] + 4'd9;

        num_coarse <= measure_num >> {normal_shift[3:2], 2'b00};
        den_coarse <= measure_den >> {normal_shift[3:2], 2'b00};

        num_fine <= num_coarse >> normal_shift[1:0];
        den_fine <= den_coarse >> normal_shift[1:0];

        measure_zero <= (den_fine == 38'd0);
        measure_half <= ({num_fine, 1'b0} >= {3'd0, den_fine});
    end

    // =========================================================================
    // Fraction, logarithms, SINR and the report
    // =========================================================================

    reg [8:0] interp_table [0:2047];
    reg [9:0] scallop_table [0:1023];

    initial begin
        $readmemh(INTERP_FILE, interp_table);
        $readmemh(SCALLOP_FILE, scallop_table);
    end

    reg              report_divide;
    reg [CARRY-1:0]  report_carry;
    reg [35:0]       report_floor, report_centre;
    reg              report_sign;
    reg [22:0]       report_num;
    reg [23:0]       report_den;
    reg              report_zero, report_half;
    reg [5:0]        report_step;
    reg [2:0]        log_issue;

    wire        measure_divided;
    wire [14:0] measure_quotient;

    estimator_divider #(.DIVIDEND(39), .DIVISOR(24), .QUOTIENT(15), .STEPS(1)) u_measure_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (report_divide),
        .dividend ({report_num, 16'd0}),
        .divisor  (report_den),
        .done     (measure_divided),
        .quotient (measure_quotient)
    );

    // Unpacked carry
    wire [8:0]  row_user;
    wire [2:0]  row_reason;
    wire [3:0]  row_shift;
    wire [15:0] row_slot;
    wire [4:0]  row_slots;
    wire [10:0] row_symbols;
    wire [3:0]  row_flags;
    wire [23:0] row_sum_an;
    wire [15:0] row_win_offset, row_latency;
    wire [10:0] row_n_eff;
    wire        row_enable;
    wire [5:0]  row_target;
    wire [33:0] row_sum_an2;
    wire        row_saturated;
    wire [5:0]  row_peak_bin;
    wire [35:0] row_peak_value;
    wire [3:0]  row_class;
    wire        row_interp;
    // Span and method were used by the floor stage
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  row_span;
    wire        row_method;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {row_user, row_reason, row_shift, row_slot, row_slots, row_symbols, row_flags,
            row_sum_an, row_win_offset, row_latency, row_n_eff, row_enable, row_target, row_sum_an2,
            row_saturated, row_peak_bin, row_peak_value, row_class, row_span, row_method,
            row_interp} = report_carry;

    // Logarithm unit
    reg         log_valid;
    reg [2:0]   log_tag;
    reg [35:0]  log_value;
    wire        log_out_valid;
    wire [2:0]  log_out_tag;
    wire [15:0] log_out;

    estimator_log2 #(.LOG_FILE(LOG_FILE)) u_log2 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (log_valid),
        .in_tag    (log_tag),
        .in_value  (log_value),
        .out_valid (log_out_valid),
        .out_tag   (log_out_tag),
        .out_log   (log_out)
    );

    reg [15:0] log_centre, log_floor, log_peak, log_an, log_an2;

    // DETECT_THRESHOLD comes from the register block across the die
    reg [15:0] threshold;

    always @(posedge clk)
        threshold <= detect_threshold;

    always @(posedge clk) begin
        if (log_out_valid)
            case (log_out_tag)
                3'd0:    log_centre <= log_out;
                3'd1:    log_floor  <= log_out;
                3'd2:    log_peak   <= log_out;
                3'd3:    log_an     <= log_out;
                default: log_an2    <= log_out;
            endcase
    end

    reg [14:0]        x16;
    reg [10:0]        interp_address;
    reg [8:0]         interp_q, interp_q_reg;
    reg [9:0]         interp_low, interp_high;
    reg signed [17:0] multiplier_a, multiplier_b;
    // Products keep their full width, the rounding drops the ends
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [35:0] interp_product;
    reg signed [35:0] sinr_product;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0]         fraction_magnitude;
    reg signed [10:0] fraction;
    reg [15:0]        delay;
    reg [9:0]         scallop_address;
    reg [9:0]         scallop_q, scallop_q_reg;
    reg [16:0]        peak_log;
    reg signed [17:0] ratio_part, width_part;
    reg signed [17:0] sinr_log;
    reg signed [17:0] sinr_constant;
    reg signed [23:0] sinr_wide;
    reg [15:0]        sinr;
    reg [15:0]        peak_word, floor_word;
    reg               detected, measurable;
    reg [16:0]        floor_limit;

    wire signed [10:0] interp_delta   = {1'b0, interp_high} - {1'b0, interp_low};
    wire [9:0]         fraction_step  = interp_product[17:8];
    wire [9:0]         fraction_sum   = interp_low + fraction_step;
    // Only the scalloping index bits of the magnitude are needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]         fraction_negative = 10'd0 - fraction[9:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [17:0] delay_wide     = $signed({2'b00, row_peak_bin, 10'd0}) + {{7{fraction[10]}}, fraction};
    wire [6:0]         scallop_index  = fraction[10] ? fraction_negative[9:3] : fraction[9:3];
    wire [16:0]        shift_log      = {1'b0, row_shift, 12'd0} >> 2;
    wire [17:0]        peak_shifted   = {1'b0, peak_log} + {1'b0, shift_log};
    wire [16:0]        floor_shifted  = {1'b0, log_floor} + shift_log;
    wire signed [23:0] sinr_rounded   = (sinr_product[35:12] + {23'd0, sinr_product[11]});

    always @(posedge clk) begin
        report_divide <= 1'b0;
        log_valid     <= 1'b0;

        if (rst) begin
            report_busy <= 1'b0;
            report_step <= 6'd0;
            log_issue   <= 3'd0;
            est_valid   <= 1'b0;
        end else if (report_take) begin
            report_busy   <= 1'b1;
            report_carry  <= floor_carry;
            report_floor  <= floor_value;
            report_centre <= floor_centre;
            report_sign   <= floor_sign;
            report_num    <= num_fine[22:0];
            report_den    <= den_fine[23:0];
            report_zero   <= measure_zero;
            report_half   <= measure_half;
            report_divide <= 1'b1;
            report_step   <= 6'd0;
            log_issue     <= 3'd0;
        end else if (report_busy) begin

            // Five logarithms while the measure is divided
            if (log_issue != 3'd5) begin
                log_valid <= 1'b1;
                log_tag   <= log_issue;
                log_issue <= log_issue + 3'd1;
                case (log_issue)
                    3'd0:    log_value <= report_centre;
                    3'd1:    log_value <= report_floor;
                    3'd2:    log_value <= row_peak_value;
                    3'd3:    log_value <= {12'd0, row_sum_an};
                    default: log_value <= {2'd0, row_sum_an2};
                endcase
            end

            if (report_step == 6'd0) begin
                if (measure_divided) begin
                    x16         <= report_zero ? 15'd0 : report_half ? 15'h7FFF : measure_quotient;
                    report_step <= 6'd1;
                end
            end else if (report_step != 6'd63)
                report_step <= report_step + 6'd1;

            case (report_step)
                // Interpolation table, two reads
                6'd1: interp_address <= {row_class, x16[14:8]};
                6'd2: interp_address <= {row_class, x16[14:8]} + 11'd1;
                6'd4: interp_low     <= {1'b0, interp_q_reg};
                6'd5: interp_high    <= (x16[14:8] == 7'd127) ? 10'd512 : {1'b0, interp_q_reg};
                6'd19: begin
                    est_valid  <= 1'b1;
                    est_target <= row_target;
                    est_enable <= row_enable;
                    est_data   <= {row_user, row_reason, row_shift, row_slot,
                                   row_slots, row_symbols,
                                   8'd0, 1'b0, row_flags[2], row_flags[3] | row_saturated, 2'b00,
                                   row_flags[1], row_flags[0], detected,
                                   delay, sinr,
                                   peak_word, floor_word,
                                   row_sum_an, 8'd0,
                                   row_win_offset, row_latency,
                                   32'd0,
                                   row_n_eff, 21'd0};
                    report_step <= 6'd63;
                end
                6'd63:
                    if (est_ready) begin
                        est_valid   <= 1'b0;
                        report_busy <= 1'b0;
                    end
                default: ;
            endcase
        end

    end

    // Behind the two table reads the datapath runs free and settles by step 19
    always @(posedge clk) begin
        multiplier_a <= {{7{interp_delta[10]}}, interp_delta};
        multiplier_b <= {10'd0, x16[7:0]};

        interp_product     <= multiplier_a * multiplier_b;
        fraction_magnitude <= fraction_sum;
        fraction           <= !row_interp ? 11'sd0 :
                              report_sign ? $signed({1'b0, fraction_magnitude}) :
                                            -$signed({1'b0, fraction_magnitude});

        // Delay and scalloping
        delay           <= delay_wide[17] ? 16'd0 : delay_wide[16] ? 16'hFFFF : delay_wide[15:0];
        scallop_address <= {row_class, (scallop_index > 7'd63) ? 6'd63 : scallop_index[5:0]};
        peak_log        <= {1'b0, log_centre} + {7'd0, scallop_q_reg};

        // SINR in the log domain
        ratio_part <= $signed({1'b0, peak_log}) - $signed({2'b00, log_floor});
        width_part <= $signed({2'b00, log_an}) - $signed({2'b00, log_an2}) + 18'sd453;
        peak_word  <= (report_centre == 36'd0) ? 16'd0 :
                      peak_shifted[17:16] != 2'b00 ? 16'hFFFF : peak_shifted[15:0];
        floor_word <= (report_floor == 36'd0) ? 16'd0 : floor_shifted[16] ? 16'hFFFF : floor_shifted[15:0];
        measurable <= (row_sum_an != 24'd0) && (report_centre != 36'd0);
        floor_limit <= {1'b0, log_floor} + {1'b0, threshold};
        detected    <= (row_sum_an != 24'd0) && (report_centre != 36'd0) && ({1'b0, log_peak} >= floor_limit);

        sinr_log      <= ratio_part + width_part;
        sinr_constant <= 18'sd3083;
        sinr_product  <= sinr_log * sinr_constant;
        sinr_wide     <= sinr_rounded + (row_flags[0] ? 24'sd1541 : 24'sd2312);
        if (!measurable)
            sinr <= 16'h8000;
        else if (sinr_wide > 24'sd32767)
            sinr <= 16'h7FFF;
        else if (sinr_wide < -24'sd32768)
            sinr <= 16'h8000;
        else
            sinr <= sinr_wide[15:0];
    end

    always @(posedge clk) begin
        interp_q        <= interp_table[interp_address];
        interp_q_reg    <= interp_q;
        scallop_q       <= scallop_table[scallop_address];
        scallop_q_reg   <= scallop_q;
    end

    // =========================================================================
    // Half release
    // =========================================================================

    assign release_half[0] = busy[0] && dispatched[0] && !(prep_busy && !prep_half) &&
                             !(scan_busy && !scan_half);
    assign release_half[1] = busy[1] && dispatched[1] && !(prep_busy && prep_half) &&
                             !(scan_busy && scan_half);

endmodule

`default_nettype wire
