// -----------------------------------------------------------------------------
// estimator.v  Noise floor, peak interpolation, SINR and detection
// -----------------------------------------------------------------------------

`default_nettype none

module estimator (
    input  wire         clk,
    input  wire         rst,

    input  wire         emit_valid,
    input  wire [3:0]   emit_row,
    input  wire [5:0]   emit_block,
    input  wire [35:0]  emit_value,
    input  wire         emit_batch_end,

    input  wire         meta_valid,
    input  wire [3:0]   meta_row,
    input  wire [152:0] meta_data,
    input  wire [10:0]  meta_n_min,
    input  wire [5:0]   meta_target,

    output reg          est_valid,
    input  wire         est_ready,
    output reg  [255:0] est_data,
    output reg  [5:0]   est_target,
    output reg          est_overrun
);

    always @(posedge clk) begin
        if (rst) begin
            est_valid   <= 1'b0;
            est_data    <= 256'd0;
            est_target  <= 6'd0;
            est_overrun <= 1'b0;
        end else begin
            est_overrun <= emit_valid && emit_batch_end && meta_valid && est_ready;
        end
    end

endmodule

`default_nettype wire
