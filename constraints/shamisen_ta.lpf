# -----------------------------------------------------------------------------
# shamisen_ta.lpf  Pins, I/O standards and clock frequencies
# -----------------------------------------------------------------------------

# ---- Bank supplies -----------------------------------------------------------

# nextpnr skips BANK lines without a message, so these voltages are enforced
# by tools/check_constraints.py and not by place and route.
BANK 1 VCCIO 3.3 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# ---- Oscillator and ctrl clock -----------------------------------------------

LOCATE COMP "clk_osc_25"          SITE "D13";
IOBUF PORT "clk_osc_25"           IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc_25"       25 MHz;

# ---- PLL outputs -------------------------------------------------------------

FREQUENCY NET "clk_proc"          100 MHz;
FREQUENCY NET "clk_eth_tx"        125 MHz;
FREQUENCY NET "clk_eth_txc"       125 MHz;

# ---- Left link ---------------------------------------------------------------

FREQUENCY PORT "link_l_clk"       200 MHz;
FREQUENCY NET "clk_link_l"        100 MHz;
LOCATE COMP "link_l_clk"          SITE "H2";
IOBUF PORT "link_l_clk"           IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_frame"        SITE "K2";
IOBUF PORT "link_l_frame"         IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[0]"      SITE "K3";
IOBUF PORT "link_l_data[0]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[1]"      SITE "L2";
IOBUF PORT "link_l_data[1]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[2]"      SITE "K1";
IOBUF PORT "link_l_data[2]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[3]"      SITE "N3";
IOBUF PORT "link_l_data[3]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[4]"      SITE "P4";
IOBUF PORT "link_l_data[4]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[5]"      SITE "P6";
IOBUF PORT "link_l_data[5]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[6]"      SITE "R4";
IOBUF PORT "link_l_data[6]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[7]"      SITE "R6";
IOBUF PORT "link_l_data[7]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[8]"      SITE "V4";
IOBUF PORT "link_l_data[8]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[9]"      SITE "U6";
IOBUF PORT "link_l_data[9]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[10]"     SITE "W4";
IOBUF PORT "link_l_data[10]"      IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_l_data[11]"     SITE "W5";
IOBUF PORT "link_l_data[11]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# ---- Right link --------------------------------------------------------------

FREQUENCY PORT "link_r_clk"       200 MHz;
FREQUENCY NET "clk_link_r"        100 MHz;
LOCATE COMP "link_r_clk"          SITE "H25";
IOBUF PORT "link_r_clk"           IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_frame"        SITE "K25";
IOBUF PORT "link_r_frame"         IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[0]"      SITE "K24";
IOBUF PORT "link_r_data[0]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[1]"      SITE "L25";
IOBUF PORT "link_r_data[1]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[2]"      SITE "K26";
IOBUF PORT "link_r_data[2]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[3]"      SITE "N24";
IOBUF PORT "link_r_data[3]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[4]"      SITE "P23";
IOBUF PORT "link_r_data[4]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[5]"      SITE "P21";
IOBUF PORT "link_r_data[5]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[6]"      SITE "R23";
IOBUF PORT "link_r_data[6]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[7]"      SITE "R21";
IOBUF PORT "link_r_data[7]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[8]"      SITE "V23";
IOBUF PORT "link_r_data[8]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[9]"      SITE "U21";
IOBUF PORT "link_r_data[9]"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[10]"     SITE "W23";
IOBUF PORT "link_r_data[10]"      IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_r_data[11]"     SITE "W22";
IOBUF PORT "link_r_data[11]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# ---- RGMII receive -----------------------------------------------------------

FREQUENCY PORT "rgmii_rxc"        125 MHz;
FREQUENCY NET "rxc_delayed"       125 MHz;
LOCATE COMP "rgmii_rxc"           SITE "AA22";
IOBUF PORT "rgmii_rxc"            IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_ctl"        SITE "AA23";
IOBUF PORT "rgmii_rx_ctl"         IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]"        SITE "AB24";
IOBUF PORT "rgmii_rxd[0]"         IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]"        SITE "AA24";
IOBUF PORT "rgmii_rxd[1]"         IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]"        SITE "AB25";
IOBUF PORT "rgmii_rxd[2]"         IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]"        SITE "AA25";
IOBUF PORT "rgmii_rxd[3]"         IO_TYPE=LVCMOS33;

# ---- RGMII transmit and management -------------------------------------------

LOCATE COMP "rgmii_txc"           SITE "AE25";
IOBUF PORT "rgmii_txc"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl"        SITE "AD25";
IOBUF PORT "rgmii_tx_ctl"         IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]"        SITE "AF25";
IOBUF PORT "rgmii_txd[0]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]"        SITE "AE26";
IOBUF PORT "rgmii_txd[1]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]"        SITE "AD26";
IOBUF PORT "rgmii_txd[2]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]"        SITE "AC26";
IOBUF PORT "rgmii_txd[3]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "mdc"                 SITE "AB26";
IOBUF PORT "mdc"                  IO_TYPE=LVCMOS33;
LOCATE COMP "mdio"                SITE "AA26";
IOBUF PORT "mdio"                 IO_TYPE=LVCMOS33 PULLMODE=UP;

# ---- PPS ---------------------------------------------------------------------

LOCATE COMP "pps_in"              SITE "AA1";
IOBUF PORT "pps_in"               IO_TYPE=LVCMOS33;
