// -----------------------------------------------------------------------------
// tb_link_fifo.v  Symbol FIFO commit, rollback and reset testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_link_fifo;

    parameter ADDR_WIDTH        = 7;
    parameter RECORD_ADDR_WIDTH = 2;
    parameter WR_HALF           = 5.0;
    parameter RD_HALF           = 4.9;
    parameter SEED              = 3;

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg wr_clk = 0, rd_clk = 0;
    reg wr_rst = 1, rd_rst = 1;
    always #(WR_HALF) wr_clk = ~wr_clk;
    always #(RD_HALF) rd_clk = ~rd_clk;

    reg         wr_data_valid = 0;
    reg  [31:0] wr_data = 0;
    wire        wr_overflow;
    reg         wr_record_valid = 0;
    reg         wr_commit = 0;
    reg  [32:0] wr_record = 0;
    wire [RECORD_ADDR_WIDTH:0] wr_record_free;
    wire        wr_in_reset;
    wire        wr_symbol_kept, wr_symbol_lost;

    wire        rd_data_valid;
    wire        rd_data_ready;
    wire [31:0] rd_data;
    wire [ADDR_WIDTH:0] rd_level;
    wire        rd_record_valid;
    wire        rd_record_ready;
    wire [32:0] rd_record;
    wire        rd_record_overflow;
    wire        rd_in_reset;

    link_fifo #(
        .DATA_WIDTH        (32),
        .ADDR_WIDTH        (ADDR_WIDTH),
        .RECORD_WIDTH      (33),
        .RECORD_ADDR_WIDTH (RECORD_ADDR_WIDTH)
    ) dut (
        .wr_clk             (wr_clk),
        .wr_rst             (wr_rst),
        .wr_data_valid      (wr_data_valid),
        .wr_data            (wr_data),
        .wr_overflow        (wr_overflow),
        .wr_record_valid    (wr_record_valid),
        .wr_commit          (wr_commit),
        .wr_record          (wr_record),
        .wr_record_free     (wr_record_free),
        .wr_in_reset        (wr_in_reset),
        .wr_symbol_kept     (wr_symbol_kept),
        .wr_symbol_lost     (wr_symbol_lost),
        .rd_clk             (rd_clk),
        .rd_rst             (rd_rst),
        .rd_data_valid      (rd_data_valid),
        .rd_data_ready      (rd_data_ready),
        .rd_data            (rd_data),
        .rd_level           (rd_level),
        .rd_record_valid    (rd_record_valid),
        .rd_record_ready    (rd_record_ready),
        .rd_record          (rd_record),
        .rd_record_overflow (rd_record_overflow),
        .rd_in_reset        (rd_in_reset)
    );

    integer errors = 0;
    integer seed = SEED;

    task fail(input [8*64-1:0] message);
        begin
            if (errors < 20)
                $display("ERROR at %0t ns: %0s", $time, message);
            errors = errors + 1;
        end
    endtask

    // =========================================================================
    // Writer: symbols of random length, kept or discarded at their end
    // =========================================================================

    // Record = {commit asked, symbol_number[15:0], length[15:0]}, word = {symbol_number, index}
    reg  [15:0] symbol_number = 0;
    reg         refused [0:255];
    integer     kept_pulses = 0, lost_pulses = 0;
    integer     length = 0, index = 0, gap = 0;
    reg         in_symbol = 0, keep_wanted = 0;
    integer     committed_words = 0;
    integer     commits = 0, rollbacks = 0, overflows = 0, aborts = 0;

    function integer pick_length(input integer dummy);
        integer r;
        begin
            r = $random(seed) & 15;
            if (r == 0)
                pick_length = DEPTH / 2 + ($random(seed) & (DEPTH / 2 - 1));
            else if (r < 4)
                pick_length = 16 + ($random(seed) & 31);
            else
                pick_length = 1 + ($random(seed) & 7);
        end
    endfunction

    integer wr_quiet = 0, rd_quiet = 0;

    always @(posedge wr_clk)
        wr_quiet = wr_in_reset ? 0 : wr_quiet + 1;

    always @(posedge rd_clk)
        rd_quiet <= rd_in_reset ? 0 : rd_quiet + 1;

    always @(posedge wr_clk) begin
        wr_data_valid   <= 0;
        wr_record_valid <= 0;
        wr_commit       <= 0;

        if (wr_in_reset) begin
            committed_words = 0;
            if (in_symbol)
                aborts = aborts + 1;
            in_symbol = 0;
        end else if (!in_symbol) begin
            if (gap > 0)
                gap = gap - 1;
            else if (wr_record_free > {{RECORD_ADDR_WIDTH{1'b0}}, wr_record_valid}) begin
                in_symbol     = 1;
                symbol_number = symbol_number + 1;
                length        = pick_length(0);
                index         = 0;
                keep_wanted   = ($random(seed) & 3) != 0;
            end
        end

        if (in_symbol && !wr_in_reset && index < length) begin
            if (($random(seed) & 7) != 0) begin
                wr_data_valid <= 1;
                wr_data       <= {symbol_number, index[15:0]};
                index = index + 1;
            end
        end else if (in_symbol && !wr_in_reset) begin
            // The commit is asked for whatever the overflow, which the FIFO
            // must turn into a rollback with the overflow status set
            wr_record_valid <= 1;
            wr_commit       <= keep_wanted;
            wr_record       <= {keep_wanted, symbol_number, length[15:0]};
            refused[symbol_number[7:0]] = wr_overflow;
            if (keep_wanted && !wr_overflow) begin
                commits = commits + 1;
                committed_words = committed_words + length;
            end else
                rollbacks = rollbacks + 1;
            if (wr_overflow)
                overflows = overflows + 1;
            in_symbol = 0;
            gap = $random(seed) & 3;
        end
    end

    // =========================================================================
    // Reader: eager, random or stalled
    // =========================================================================

    // Eager mode takes a record and its first word in the same cycle and
    // then reads one word per cycle, which fails if a record can be seen
    // before its words.
    localparam EAGER = 0, RANDOM = 1, STALLED = 2;

    integer     mode = EAGER;
    integer     words_left = 0, word_index = 0, popped_words = 0;
    integer     words_left_q = 0;
    reg  [15:0] word_symbol = 0, last_symbol = 0;
    reg         symbol_known = 0;
    reg         random_go = 0;
    integer     records_read = 0, words_read = 0, eager_words = 0;

    wire reading  = (mode == EAGER) || (mode == RANDOM && random_go);
    wire starting = (mode == EAGER) && rd_record_valid && rd_record[32] && !rd_record_overflow
                    && rd_record[15:0] != 0;

    assign rd_record_ready = reading && (words_left_q == 0);
    assign rd_data_ready   = reading && (words_left_q != 0 || starting);

    always @(posedge rd_clk) begin
        random_go <= ($random(seed) % 3) != 0;

        if (rd_rst && (rd_data_valid || rd_record_valid))
            fail("output valid during read reset");

        if (rd_in_reset) begin
            if (rd_level != 0)
                fail("level not zero in reset");
            words_left   = 0;
            popped_words = 0;
            symbol_known = 0;
        end else begin
            // The writer's count restarts at its own reset, so the bound is
            // checked only once both sides have been running for a while
            if (wr_quiet >= 8 && rd_quiet >= 8 && rd_level > committed_words - popped_words)
                fail("level above the committed words");

            if (words_left == 0 && rd_data_valid && !rd_record_valid)
                fail("word visible ahead of its record");

            if (rd_record_ready && rd_record_valid) begin
                if (symbol_known && (rd_record[31:16] == last_symbol
                                     || rd_record[31:16] - last_symbol > 16'h7FFF))
                    fail("record sequence not increasing");
                symbol_known = 1;
                last_symbol  = rd_record[31:16];
                word_symbol  = rd_record[31:16];
                word_index   = 0;
                words_left   = (rd_record[32] && !rd_record_overflow) ? rd_record[15:0] : 0;
                records_read = records_read + 1;
                if (rd_record_overflow !== refused[rd_record[23:16]])
                    fail("record overflow status");
            end

            if (rd_data_ready && rd_data_valid) begin
                if (words_left == 0 || rd_data !== {word_symbol, word_index[15:0]})
                    fail("word out of place");
                words_left   = words_left - 1;
                word_index   = word_index + 1;
                popped_words = popped_words + 1;
                words_read   = words_read + 1;
                if (mode == EAGER)
                    eager_words = eager_words + 1;
            end else if (rd_data_ready && mode == EAGER) begin
                fail("eager read found no word");
            end
        end

        words_left_q <= words_left;
    end

    // =========================================================================
    // Script
    // =========================================================================

    // The deframer sees the write-side hold one cycle late, which is safe
    // only while every hold lasts two cycles or more
    integer hold_cycles = 0, holds = 0;

    always @(posedge wr_clk) begin
        if (wr_in_reset === 1'b1)
            hold_cycles = hold_cycles + 1;
        else begin
            if (hold_cycles == 1)
                fail("write-side hold of one cycle");
            if (hold_cycles != 0)
                holds = holds + 1;
            hold_cycles = 0;
        end
    end

    // Symbol-end pulses for the link counters
    always @(posedge wr_clk) begin
        if (wr_symbol_kept === 1'b1)
            kept_pulses = kept_pulses + 1;
        if (wr_symbol_lost === 1'b1)
            lost_pulses = lost_pulses + 1;
    end

    integer phase;

    initial begin
        repeat (10) @(posedge wr_clk);
        wr_rst <= 0;
        rd_rst <= 0;

        for (phase = 0; phase < 24; phase = phase + 1) begin
            @(posedge rd_clk) mode <= (phase % 3 == 0) ? EAGER : (phase % 3 == 1) ? RANDOM : STALLED;
            repeat (mode == STALLED ? 600 : 3000) @(posedge rd_clk);

            // Resets in mid-traffic: write side, read side, then both
            case (phase)
                4:  begin @(posedge wr_clk) wr_rst <= 1; @(posedge wr_clk) wr_rst <= 0; end
                10: begin @(posedge rd_clk) rd_rst <= 1; @(posedge rd_clk) rd_rst <= 0; end
                14: begin @(posedge rd_clk) rd_rst <= 1; repeat (6) @(posedge rd_clk); rd_rst <= 0; end
                19: begin
                        wr_rst <= 1;
                        rd_rst <= 1;
                        repeat (3) @(posedge wr_clk);
                        wr_rst <= 0;
                        repeat (5) @(posedge rd_clk);
                        rd_rst <= 0;
                    end
                default: ;
            endcase
        end

        @(posedge rd_clk) mode <= EAGER;
        repeat (3000) @(posedge rd_clk);

        if (commits < 200 || rollbacks < 50 || overflows < 5 || eager_words < 1000 || aborts < 1)
            fail("too little traffic of some kind");
        if (lost_pulses != overflows || kept_pulses > commits || kept_pulses < commits - 4)
            fail("symbol-end pulses do not match the writer's count");
        if (holds < 4)
            fail("too few write-side holds");
        $display("kept pulses %0d, lost pulses %0d, write-side holds %0d", kept_pulses, lost_pulses, holds);
        $display("commits %0d, rollbacks %0d, overflows %0d, aborts %0d, records %0d, words %0d, eager words %0d",
                 commits, rollbacks, overflows, aborts, records_read, words_read, eager_words);
        if (errors == 0)
            $display("PASS tb_link_fifo");
        else
            $display("FAIL tb_link_fifo errors=%0d", errors);
        $finish;
    end

endmodule
