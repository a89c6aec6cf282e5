// -----------------------------------------------------------------------------
// sync_bits.v  Two-flop level synchronizer
// -----------------------------------------------------------------------------

`default_nettype none

module sync_bits #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Each bit is synchronized on its own, so a bus must be Gray coded or
    // held stable for three destination cycles before it is used.
    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] sync;

    always @(posedge clk) begin
        if (rst) begin
            meta <= {WIDTH{1'b0}};
            sync <= {WIDTH{1'b0}};
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule

`default_nettype wire
