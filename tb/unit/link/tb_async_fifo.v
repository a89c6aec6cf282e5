// -----------------------------------------------------------------------------
// tb_async_fifo.v  Dual-clock FIFO order and reset testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_async_fifo;

    parameter ADDR_WIDTH = 4;
    parameter RAM_STYLE  = "distributed";
    parameter WR_HALF    = 5.0;
    parameter RD_HALF    = 3.7;
    parameter OUTPUT_REG = 0;
    parameter PACED_READ = 0;

    reg wr_clk = 0, rd_clk = 0;
    reg wr_rst = 1, rd_rst = 1;
    always #(WR_HALF) wr_clk = ~wr_clk;
    always #(RD_HALF) rd_clk = ~rd_clk;

    reg         wr_valid = 0;
    wire        wr_ready;
    reg  [15:0] wr_data = 0;
    wire [ADDR_WIDTH:0] wr_free;
    wire        wr_in_reset;
    wire        rd_valid;
    reg         rd_ready = 0;
    wire [15:0] rd_data;
    wire [ADDR_WIDTH:0] rd_level;
    wire        rd_in_reset;

    async_fifo #(.WIDTH(16), .ADDR_WIDTH(ADDR_WIDTH), .RAM_STYLE(RAM_STYLE), .OUTPUT_REG(OUTPUT_REG),
                 .PACED_READ(PACED_READ)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_free(wr_free), .wr_in_reset(wr_in_reset),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_level(rd_level), .rd_in_reset(rd_in_reset));

    integer errors = 0, reads = 0, writes = 0, full_cycles = 0, seed = 1;
    reg [15:0] expected = 0;
    integer    stall_count = 0;

    // Writer restarts its sequence after every FIFO reset
    always @(posedge wr_clk) begin
        if (wr_rst && wr_ready) begin
            $display("ERROR: wr_ready during wr_rst at %0t", $time);
            errors = errors + 1;
        end
        if (wr_free > (1 << ADDR_WIDTH)) begin
            $display("ERROR: free count %0d at %0t", wr_free, $time);
            errors = errors + 1;
        end
        if (wr_in_reset) begin
            wr_data  <= 0;
            wr_valid <= 0;
        end else begin
            if (!wr_ready)
                full_cycles = full_cycles + 1;
            if (wr_valid && wr_ready) begin
                wr_data <= wr_data + 1;
                writes = writes + 1;
            end
            wr_valid <= ($random(seed) & 3) != 0;
        end
    end

    // Reader expects the sequence from zero after every FIFO reset
    always @(posedge rd_clk) begin
        if (rd_rst && rd_valid) begin
            $display("ERROR: rd_valid during rd_rst at %0t", $time);
            errors = errors + 1;
        end
        // The output stages hold up to three words beyond the RAM, so a
        // larger level can only come from a wrapped subtraction
        if (!rd_in_reset && (rd_level > (1 << ADDR_WIDTH) + 3 || (rd_valid && rd_level == 0))) begin
            $display("ERROR: level %0d with valid %b at %0t", rd_level, rd_valid, $time);
            errors = errors + 1;
        end
        if (rd_in_reset) begin
            expected <= 0;
        end else if (rd_valid && rd_ready) begin
            if (rd_data !== expected) begin
                $display("ERROR: read %h expected %h at %0t", rd_data, expected, $time);
                errors = errors + 1;
            end
            expected <= expected + 1;
            reads = reads + 1;
        end
        // Random stalls, and a longer one every 50 cycles
        stall_count <= (stall_count == 49) ? 0 : stall_count + 1;
        rd_ready <= (($random(seed) % 5) != 0) && (stall_count >= 6);
    end

    // Reset script: each side alone, both, short pulses, in mid-traffic
    initial begin
        repeat (10) @(posedge wr_clk);
        wr_rst <= 0;
        rd_rst <= 0;
        repeat (400) @(posedge wr_clk);
        @(posedge wr_clk) wr_rst <= 1;
        @(posedge wr_clk) wr_rst <= 0;
        repeat (300) @(posedge wr_clk);
        @(posedge rd_clk) rd_rst <= 1;
        @(posedge rd_clk) rd_rst <= 0;
        repeat (300) @(posedge wr_clk);
        @(posedge rd_clk) rd_rst <= 1;
        repeat (7) @(posedge rd_clk);
        rd_rst <= 0;
        repeat (300) @(posedge wr_clk);
        wr_rst <= 1;
        rd_rst <= 1;
        repeat (3) @(posedge wr_clk);
        wr_rst <= 0;
        repeat (5) @(posedge rd_clk);
        rd_rst <= 0;
        repeat (400) @(posedge wr_clk);
        if (full_cycles == 0) begin
            $display("ERROR: the FIFO never filled");
            errors = errors + 1;
        end
        if (reads < 500) begin
            $display("ERROR: only %0d reads", reads);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_async_fifo writes=%0d reads=%0d full cycles=%0d", writes, reads, full_cycles);
        else
            $display("FAIL tb_async_fifo errors=%0d", errors);
        $finish;
    end

endmodule
