// -----------------------------------------------------------------------------
// rxc_delay_probe.v  RXC through a static delay cell to its buffer
// -----------------------------------------------------------------------------

module rxc_delay_probe (
    input  wire rgmii_rxc,
    input  wire rgmii_rx_ctl,
    output reg  mdc
);

    wire rxc_delayed;
    wire clk_eth_rx;
    wire rise, fall;

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (127)
    ) u_rxc_delay (
        .A (rgmii_rxc),
        .Z (rxc_delayed)
    );

    // Same buffer name as the top level
    DCCA u_rxc_buffer (
        .CLKI (rxc_delayed),
        .CE   (1'b1),
        .CLKO (clk_eth_rx)
    );

    IDDRX1F control_ddr (
        .D    (rgmii_rx_ctl),
        .SCLK (clk_eth_rx),
        .RST  (1'b0),
        .Q0   (rise),
        .Q1   (fall)
    );

    always @(posedge clk_eth_rx)
        mdc <= rise ^ fall;

endmodule
