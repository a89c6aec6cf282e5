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

    // Several steps per cycle
    reg [DIVISOR-1:0]  next_remainder;
    reg [QUOTIENT-1:0] next_low;
    reg [DIVISOR:0]    trial;
    integer            step;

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
