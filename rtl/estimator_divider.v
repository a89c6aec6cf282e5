// -----------------------------------------------------------------------------
// estimator_divider.v  Iterative restoring divider, unsigned
// -----------------------------------------------------------------------------

`default_nettype none

// The caller guarantees dividend >> QUOTIENT < divisor, so the remainder
// never needs more than DIVISOR bits and only QUOTIENT steps are run.
module estimator_divider #(
    parameter DIVIDEND = 42,
    parameter DIVISOR  = 6,
    parameter QUOTIENT = 36,
    parameter STEPS    = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                start,
    input  wire [DIVIDEND-1:0] dividend,
    input  wire [DIVISOR-1:0]  divisor,
    output reg                 done,
    output wire [QUOTIENT-1:0] quotient
);

    localparam CYCLES = QUOTIENT / STEPS;
    localparam HIGH   = DIVIDEND - QUOTIENT;

    reg [DIVISOR-1:0]  remainder;
    reg [QUOTIENT-1:0] low;
    reg [DIVISOR-1:0]  denominator;
    reg [7:0]          count;
    reg                running;

    assign quotient = low;

    reg [DIVISOR-1:0]  next_remainder;
    reg [QUOTIENT-1:0] next_low;

    generate
        if (STEPS == 2) begin : g_radix4

            // Two bits per cycle take three trial differences side by side
            // from a stored 3 x divisor, so one carry chain sets the cycle
            // instead of two in series.
            reg  [DIVISOR+1:0] triple;
            wire [DIVISOR+2:0] partial = {1'b0, remainder, low[QUOTIENT-1 -: 2]};
            // Only the sign and the low DIVISOR bits of a trial are needed
            /* verilator lint_off UNUSEDSIGNAL */
            wire [DIVISOR+2:0] less_1  = partial - {3'd0, denominator};
            wire [DIVISOR+2:0] less_2  = partial - {2'd0, denominator, 1'b0};
            wire [DIVISOR+2:0] less_3  = partial - {1'b0, triple};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                if (start)
                    triple <= {1'b0, divisor, 1'b0} + {2'd0, divisor};

            always @* begin
                if (!less_3[DIVISOR+2]) begin
                    next_remainder = less_3[DIVISOR-1:0];
                    next_low       = {low[QUOTIENT-3:0], 2'd3};
                end else if (!less_2[DIVISOR+2]) begin
                    next_remainder = less_2[DIVISOR-1:0];
                    next_low       = {low[QUOTIENT-3:0], 2'd2};
                end else if (!less_1[DIVISOR+2]) begin
                    next_remainder = less_1[DIVISOR-1:0];
                    next_low       = {low[QUOTIENT-3:0], 2'd1};
                end else begin
                    next_remainder = partial[DIVISOR-1:0];
                    next_low       = {low[QUOTIENT-3:0], 2'd0};
                end
            end

        end else begin : g_serial

            reg [DIVISOR:0] trial;
            integer         step;

            always @* begin
                next_remainder = remainder;
                next_low       = low;
                for (step = 0; step < STEPS; step = step + 1) begin
                    trial = {next_remainder, next_low[QUOTIENT-1]} - {1'b0, denominator};
                    if (trial[DIVISOR])
                        next_remainder = {next_remainder[DIVISOR-2:0], next_low[QUOTIENT-1]};
                    else
                        next_remainder = trial[DIVISOR-1:0];
                    next_low = {next_low[QUOTIENT-2:0], !trial[DIVISOR]};
                end
            end

        end
    endgenerate

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            running <= 1'b0;
            count   <= 8'd0;
        end else if (start) begin
            running     <= 1'b1;
            count       <= CYCLES[7:0];
            remainder   <= {{(DIVISOR - HIGH){1'b0}}, dividend[DIVIDEND-1:QUOTIENT]};
            low         <= dividend[QUOTIENT-1:0];
            denominator <= divisor;
        end else if (running) begin
            remainder <= next_remainder;
            low       <= next_low;
            count     <= count - 8'd1;
            if (count == 8'd1) begin
                running <= 1'b0;
                done    <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
