// -----------------------------------------------------------------------------
// IDDRX2F.v  Behavioral 4:1 DDR input gearbox with word slip
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q3 = 1'b0,
    output reg  Q2 = 1'b0,
    output reg  Q1 = 1'b0,
    output reg  Q0 = 1'b0
);

    // A change of D less than APERTURE before a sampling edge gives a random bit
    localparam real APERTURE = 60.0;

    reg  [7:0] history    = 8'd0;
    reg  [1:0] offset     = 2'd0;
    reg        align_last = 1'b0;
    real       last_change = -1.0e9;

    always @(D)
        last_change = $realtime;

    function sample_bit(input value);
        if ($realtime - last_change < APERTURE)
            sample_bit = $random;
        else
            sample_bit = value;
    endfunction

    // Both ECLK edges shift in, newest bit at history[0]
    always @(posedge ECLK)
        history <= {history[6:0], sample_bit(D)};

    always @(negedge ECLK)
        history <= {history[6:0], sample_bit(D)};

    // Word transfer, Q0 is the oldest bit of the word
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            {Q0, Q1, Q2, Q3} <= 4'd0;
            offset           <= 2'd0;
            align_last       <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (ALIGNWD && !align_last)
                offset <= offset + 2'd1;
            Q0 <= history[offset + 3];
            Q1 <= history[offset + 2];
            Q2 <= history[offset + 1];
            Q3 <= history[offset];
        end

endmodule
