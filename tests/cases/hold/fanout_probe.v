// -----------------------------------------------------------------------------
// fanout_probe.v  One register into eight on a global clock
// -----------------------------------------------------------------------------

// The launching register drives eight capture registers straight, so the
// routes to its sinks share wires and a sink can branch off a shared route.
// Each capture register has its own enable, to keep synthesis from merging
// them.

module fanout_probe (
    input  wire       clk,
    input  wire [1:0] d,
    output wire       q
);

    wire global_clock;

    DCCA buffer (
        .CLKI (clk),
        .CE   (1'b1),
        .CLKO (global_clock)
    );

    reg       launch;
    reg [7:0] enable;
    reg [7:0] capture;

    always @(posedge global_clock) begin
        launch <= d[0];
        enable <= {enable[6:0], d[1]};
    end

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : sink
            always @(posedge global_clock)
                if (enable[i])
                    capture[i] <= launch;
        end
    endgenerate

    assign q = ^capture;

endmodule
