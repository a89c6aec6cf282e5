// -----------------------------------------------------------------------------
// hold_probe.v  Register pair with a fabric-delayed clock
// -----------------------------------------------------------------------------

// With LATE set, the capturing register's clock passes through a chain of LUTs
// and fabric routing, so data from the launching register arrives before the
// late edge and violates hold. With LATE clear, the launching clock is the
// late one, which is safe for hold.

module hold_probe #(
    parameter STAGES = 24,
    parameter LATE   = 1
) (
    input  wire       clk,
    input  wire [1:0] d,
    output wire       q
);

    // ==== Clock delay chain =================================================

    wire [STAGES:0] chain;
    assign chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
        end
    endgenerate

    wire launch_clock  = LATE ? clk : chain[STAGES];
    wire capture_clock = LATE ? chain[STAGES] : clk;

    // ==== Registers =========================================================

    reg first, second, third, fourth;

    always @(posedge launch_clock)
        first <= d[0];

    always @(posedge capture_clock)
        second <= first;

    // Plain pair on the undelayed clock
    always @(posedge clk) begin
        third  <= d[1];
        fourth <= third;
    end

    assign q = second ^ fourth;

endmodule
