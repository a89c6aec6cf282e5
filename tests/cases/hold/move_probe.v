// -----------------------------------------------------------------------------
// move_probe.v  Register into the MOVE input of an input delay
// -----------------------------------------------------------------------------

// The deskew of each link steps its input delays from a register on the link
// clock. This probe has the same arc, a slice register into the MOVE input of
// a DELAYF whose I/O logic captures on the same global clock, so the hold
// repair must detour an arc that ends in I/O logic.

module move_probe (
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

    reg [3:0] chain;
    reg       move;

    always @(posedge global_clock) begin
        chain <= {chain[2:0], d[0] ^ d[1]};
        move  <= chain[3];
    end

    assign q = chain[3];

    wire delayed;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) delay (
        .A         (serial),
        .LOADN     (1'b1),
        .MOVE      (move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     ()
    );

    IDDRX1F capture (
        .D    (delayed),
        .SCLK (global_clock),
        .RST  (1'b0),
        .Q0   (sample[0]),
        .Q1   (sample[1])
    );

endmodule
