// -----------------------------------------------------------------------------
// tb_gray_sync.v  Staged Gray count decode testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_gray_sync;

    parameter WIDTH    = 16;
    parameter LEAD     = 0;
    parameter STAGES   = 2;
    parameter SRC_HALF = 4.0;
    parameter DST_HALF = 5.3;

    reg src_clk = 0, dst_clk = 0;
    reg src_rst = 1, dst_rst = 1;
    always #(SRC_HALF) src_clk = ~src_clk;
    always #(DST_HALF) dst_clk = ~dst_clk;

    // Source count, stepping on most cycles and through the wrap
    localparam [WIDTH-1:0] START = {WIDTH{1'b1}} - 8'd40;

    reg  [WIDTH-1:0] count = 0;
    wire [WIDTH-1:0] count_next = count + 1'b1;
    reg  [WIDTH-1:0] count_gray = 0;
    integer          seed = 5;

    always @(posedge src_clk) begin
        if (src_rst) begin
            count      <= START;
            count_gray <= START ^ (START >> 1);
        end else if (($random(seed) & 3) != 0) begin
            count      <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

    wire [WIDTH-1:0] dst_gray, dst_binary;

    gray_sync #(.WIDTH(WIDTH), .LEAD(LEAD)) dut (
        .dst_clk (dst_clk), .dst_rst (dst_rst), .src_gray (count_gray),
        .dst_gray (dst_gray), .dst_binary (dst_binary));

    function [WIDTH-1:0] to_binary;
        input [WIDTH-1:0] gray;
        integer position;
        begin
            to_binary[WIDTH-1] = gray[WIDTH-1];
            for (position = WIDTH - 2; position >= 0; position = position - 1)
                to_binary[position] = to_binary[position+1] ^ gray[position];
        end
    endfunction

    // The output must be the decode of the synchronized count STAGES cycles
    // earlier plus the lead, and never ahead of the source
    reg     [WIDTH-1:0] history [0:7];
    integer             cycles = 0, errors = 0, checked = 0, index;
    reg     [WIDTH-1:0] expected, behind;

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            cycles = 0;
        end else begin
            if (cycles > STAGES) begin
                expected = to_binary(history[STAGES-1]) + LEAD[WIDTH-1:0];
                if (dst_binary !== expected) begin
                    $display("ERROR: binary %h expected %h at %0t", dst_binary, expected, $time);
                    errors = errors + 1;
                end
                behind = count - to_binary(dst_gray);
                if (behind > 3) begin
                    $display("ERROR: synchronized count %h behind %h at %0t", to_binary(dst_gray), count, $time);
                    errors = errors + 1;
                end
                checked = checked + 1;
            end
            cycles = cycles + 1;
        end
        for (index = 7; index > 0; index = index - 1)
            history[index] = history[index-1];
        history[0] = dst_gray;
    end

    // Reset in mid-count on each side
    initial begin
        repeat (6) @(posedge dst_clk);
        src_rst <= 0;
        dst_rst <= 0;
        repeat (300) @(posedge dst_clk);
        @(posedge dst_clk) dst_rst <= 1;
        @(posedge dst_clk) dst_rst <= 0;
        repeat (200) @(posedge dst_clk);
        if (checked < 400) begin
            $display("ERROR: only %0d cycles checked", checked);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_gray_sync width=%0d stages=%0d lead=%0d checked=%0d", WIDTH, STAGES, LEAD, checked);
        else
            $display("FAIL tb_gray_sync width=%0d errors=%0d", WIDTH, errors);
        $finish;
    end

endmodule
