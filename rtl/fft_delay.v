// -----------------------------------------------------------------------------
// fft_delay.v  Fixed delay line for the transform feedback loops
// -----------------------------------------------------------------------------

`default_nettype none

module fft_delay #(
    parameter integer DELAY = 16,
    parameter integer WIDTH = 36
) (
    input  wire             clk,
    input  wire [9:0]       pos,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    // Short delays sit in flip-flops, longer ones in a circular buffer that
    // is addressed from the running frame position, so no counter needs a
    // reset.
    localparam integer RAM_MIN   = 8;
    localparam integer BLOCK_MIN = 64;

    generate
        if (DELAY == 0) begin : g_wire

            assign out = in;

            // verilator lint_off UNUSEDSIGNAL
            wire unused = &{1'b0, clk, pos};
            // verilator lint_on UNUSEDSIGNAL

        end else if (DELAY < RAM_MIN) begin : g_shift

            reg [WIDTH*DELAY-1:0] chain;

            if (DELAY == 1) begin : g_one
                always @(posedge clk)
                    chain <= in;
            end else begin : g_many
                always @(posedge clk)
                    chain <= {chain[WIDTH*(DELAY-1)-1:0], in};
            end

            assign out = chain[WIDTH*DELAY-1:WIDTH*(DELAY-1)];

            // verilator lint_off UNUSEDSIGNAL
            wire unused = &{1'b0, pos};
            // verilator lint_on UNUSEDSIGNAL

        end else begin : g_ram

            // Two registers follow the array (read data and output), so the
            // array itself holds DELAY-2 words. Its depth is rounded up to a
            // power of two at least DELAY-1, which keeps the read address
            // apart from the write address in every cycle.
            localparam integer ABITS = $clog2(DELAY - 1);
            localparam integer DEPTH = 1 << ABITS;
            localparam integer LAG_INT = DELAY - 2;
            localparam [ABITS-1:0] LAG = LAG_INT[ABITS-1:0];

            wire [ABITS-1:0] write_addr = pos[ABITS-1:0];
            wire [ABITS-1:0] read_addr  = write_addr - LAG;

            reg [WIDTH-1:0] read_data;
            reg [WIDTH-1:0] out_reg;

            if (DELAY >= BLOCK_MIN) begin : g_block
                (* ram_style = "block" *)
                reg [WIDTH-1:0] buffer [0:DEPTH-1];

                always @(posedge clk) begin
                    buffer[write_addr] <= in;
                    read_data <= buffer[read_addr];
                end
            end else begin : g_lut
                (* ram_style = "distributed" *)
                reg [WIDTH-1:0] buffer [0:DEPTH-1];

                always @(posedge clk) begin
                    buffer[write_addr] <= in;
                    read_data <= buffer[read_addr];
                end
            end

            always @(posedge clk)
                out_reg <= read_data;

            assign out = out_reg;

            // verilator lint_off UNUSEDSIGNAL
            wire unused = &{1'b0, pos};
            // verilator lint_on UNUSEDSIGNAL

        end
    endgenerate

endmodule

`default_nettype wire
