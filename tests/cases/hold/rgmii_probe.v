// -----------------------------------------------------------------------------
// rgmii_probe.v  RGMII pins alone, for the I/O budget test
// -----------------------------------------------------------------------------

module rgmii_probe (
    input  wire       clk_osc_25,
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    output reg        mdc
);

    // ==== Receive ===========================================================

    wire clk_eth_rx;
    wire rxc_delayed;

    // Same delay cell and buffer as the top level, so flow/fix_rxc_route.py applies
    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (127)
    ) u_rxc_delay (
        .A (rgmii_rxc),
        .Z (rxc_delayed)
    );

    DCCA u_rxc_buffer (
        .CLKI (rxc_delayed),
        .CE   (1'b1),
        .CLKO (clk_eth_rx)
    );

    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;
    wire       start_valid, start_phase, frame_end, frame_sfd, swapped;
    reg  [5:0] delay_control;

    // Delay controls from a counter, so every DELAYF input is driven
    always @(posedge clk_eth_rx)
        delay_control <= delay_control + 6'd1;

    rgmii_rx rx_pins (
        .clk               (clk_eth_rx),
        .rst               (1'b0),
        .rx_ctl_pin        (rgmii_rx_ctl),
        .rxd_pin           (rgmii_rxd),
        .data_loadn        (delay_control[0]),
        .data_move         (delay_control[1]),
        .data_direction    (delay_control[2]),
        .control_loadn     (delay_control[3]),
        .control_move      (delay_control[4]),
        .control_direction (delay_control[5]),
        .probe_above       (1'b1),
        .rx_dv             (rx_dv),
        .rx_er             (rx_er),
        .rx_data           (rx_data),
        .start_valid       (start_valid),
        .start_phase       (start_phase),
        .frame_end         (frame_end),
        .frame_sfd         (frame_sfd),
        .swapped           (swapped)
    );

    // ==== Transmit ==========================================================

    reg       tx_en;
    reg [7:0] tx_data;

    always @(posedge clk_osc_25) begin
        tx_en   <= ~tx_en;
        tx_data <= tx_data + 8'd1;
    end

    rgmii_tx tx_pins (
        .clk        (clk_osc_25),
        .txc_clk    (clk_osc_25),
        .tx_en      (tx_en),
        .tx_data    (tx_data),
        .txc_pin    (rgmii_txc),
        .tx_ctl_pin (rgmii_tx_ctl),
        .txd_pin    (rgmii_txd)
    );

    // Keep the receive registers
    always @(posedge clk_eth_rx)
        mdc <= ^{rx_dv, rx_er, rx_data, start_valid, start_phase, frame_end, frame_sfd, swapped};

endmodule
