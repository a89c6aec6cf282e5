// -----------------------------------------------------------------------------
// iddr_probe.v  Input DDR outputs into slice registers
// -----------------------------------------------------------------------------

// Each link's deskew registers the two words of its input DDRs on the same
// global clock. This probe has that arc, from the RXDATA outputs of an
// IDDRX1F into slice registers, so the hold repair must detour an arc that
// starts in I/O logic.

module iddr_probe (
    input  wire       clk,
    input  wire [1:0] d,
    input  wire       serial,
    output wire       q,
    output wire [1:0] sample
);

    wire global_clock;

    DCCA buffer (
        .CLKI (clk),
        .CE   (1'b1),
        .CLKO (global_clock)
    );

    wire [1:0] word;

    IDDRX1F capture (
        .D    (serial),
        .SCLK (global_clock),
        .RST  (1'b0),
        .Q0   (word[0]),
        .Q1   (word[1])
    );

    reg [1:0] captured;

    always @(posedge global_clock)
        captured <= word;

    // Through a LUT to the pins, so the capture registers stay in the fabric
    assign sample = captured ^ {2{d[0]}};

    reg [1:0] chain;

    always @(posedge global_clock)
        chain <= {chain[0], d[0] ^ d[1]};

    assign q = chain[1];

endmodule
