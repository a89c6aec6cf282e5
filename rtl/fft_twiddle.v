// -----------------------------------------------------------------------------
// fft_twiddle.v  Two-port twiddle ROM for the transform
// -----------------------------------------------------------------------------

`default_nettype none

module fft_twiddle #(
    parameter COS_FILE = "rtl/tables/fft_cos.hex",
    parameter SIN_FILE = "rtl/tables/fft_sin.hex"
) (
    input  wire               clk,
    input  wire [9:0]         addr_a,
    input  wire [9:0]         addr_b,
    output reg  signed [17:0] cos_a,
    output reg  signed [17:0] sin_a,
    output reg  signed [17:0] cos_b,
    output reg  signed [17:0] sin_b
);

    reg [17:0] cos_table [0:1023];
    reg [17:0] sin_table [0:1023];

    initial begin
        $readmemh(COS_FILE, cos_table);
        $readmemh(SIN_FILE, sin_table);
    end

    always @(posedge clk) begin
        cos_a <= cos_table[addr_a];
        sin_a <= sin_table[addr_a];
        cos_b <= cos_table[addr_b];
        sin_b <= sin_table[addr_b];
    end

endmodule

`default_nettype wire
