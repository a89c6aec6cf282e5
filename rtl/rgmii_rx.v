// -----------------------------------------------------------------------------
// rgmii_rx.v  RGMII receive pins to byte stream
// -----------------------------------------------------------------------------

`default_nettype none

module rgmii_rx #(
    parameter RXD_DELAY = 40
) (
    input  wire       clk,
    input  wire       rx_ctl_pin,
    input  wire [3:0] rxd_pin,
    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data
);

    wire [4:0] pins = {rx_ctl_pin, rxd_pin};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    // Delay and capture each input
    genvar pin_index;
    generate
        for (pin_index = 0; pin_index < 5; pin_index = pin_index + 1) begin : capture
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RXD_DELAY)
            ) data_delay (
                .A (pins[pin_index]),
                .Z (delayed[pin_index])
            );

            IDDRX1F data_ddr (
                .D    (delayed[pin_index]),
                .SCLK (clk),
                .RST  (1'b0),
                .Q0   (rise[pin_index]),
                .Q1   (fall[pin_index])
            );
        end
    endgenerate

    // Low nibble and RX_DV on the rising edge, high nibble and DV^ER on the falling
    always @(posedge clk) begin
        rx_data <= {fall[3:0], rise[3:0]};
        rx_dv   <= rise[4];
        rx_er   <= rise[4] ^ fall[4];
    end

endmodule

`default_nettype wire
