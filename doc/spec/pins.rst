Pin and bank plan
=================

The engine is placed in the LFE5U-85F in the CABGA554 package and is closed
first on speed grade 8. The board fixes the sides and supply voltages of the
interfaces, and every pin below is taken from the Trellis I/O database for this
package. The device settings used by place and route are listed below.

===========  =========
Setting      Value
===========  =========
Device       LFE5U-85F
Package      CABGA554
Speed grade  8
===========  =========

Banks
-----

Five banks are used. Banks 3 and 6 carry the two links on the right and left
sides at 2.5 V, and the RGMII PHY, the PPS input and the oscillator sit on
3.3 V banks. The bank supplies are given below.

====  =====  ==============================  ====
Bank  VCCIO  Interface                       Pins
====  =====  ==============================  ====
1     3.3    25 MHz oscillator               1
3     2.5    Right link                      28
4     3.3    RGMII, MDC and MDIO             14
6     2.5    Left link                       28
8     3.3    PPS input                       1
====  =====  ==============================  ====

Every other bank is unused and may take any supply the board gives it.

Pin table
---------

The table below gives each top-level port with its pin, bank and I/O standard.
The function column is the dual-purpose name of the pin in the I/O database
(a dash means none). Each link input is one port on the true pin of an LVDS pair,
and the pair column gives the complement pin that the pair implies. The link
inputs use the on-chip 100 ohm differential termination.

================  =====  ======  ======  ==========  ==============
Port              Pin    Pair    Bank    Standard    Function
================  =====  ======  ======  ==========  ==============
clk_osc_25        D13    -       1       LVCMOS33    PCLKT1_0
pps_in            AA1    -       8       LVCMOS33    D7/IO7
link_l_clk        H2     H1      6       LVDS        PCLKT6_0
link_l_frame      K2     J1      6       LVDS        GR_PCLK6_0
link_l_data[0]    K3     L3      6       LVDS        GR_PCLK6_1
link_l_data[1]    L2     M1      6       LVDS        -
link_l_data[2]    K1     L1      6       LVDS        -
link_l_data[3]    N3     M3      6       LVDS        -
link_l_data[4]    P4     P5      6       LVDS        -
link_l_data[5]    P6     N4      6       LVDS        -
link_l_data[6]    R4     T5      6       LVDS        -
link_l_data[7]    R6     T4      6       LVDS        -
link_l_data[8]    V4     U5      6       LVDS        -
link_l_data[9]    U6     U4      6       LVDS        -
link_l_data[10]   W4     V6      6       LVDS        -
link_l_data[11]   W5     W6      6       LVDS        -
link_r_clk        H25    H26     3       LVDS        PCLKT3_0
link_r_frame      K25    J26     3       LVDS        GR_PCLK3_0
link_r_data[0]    K24    L24     3       LVDS        GR_PCLK3_1
link_r_data[1]    L25    M26     3       LVDS        -
link_r_data[2]    K26    L26     3       LVDS        -
link_r_data[3]    N24    M24     3       LVDS        -
link_r_data[4]    P23    P22     3       LVDS        -
link_r_data[5]    P21    N23     3       LVDS        -
link_r_data[6]    R23    T22     3       LVDS        -
link_r_data[7]    R21    T23     3       LVDS        -
link_r_data[8]    V23    U22     3       LVDS        -
link_r_data[9]    U21    U23     3       LVDS        -
link_r_data[10]   W23    V21     3       LVDS        -
link_r_data[11]   W22    W21     3       LVDS        -
rgmii_rxc         AA22   -       4       LVCMOS33    -
rgmii_rx_ctl      AA23   -       4       LVCMOS33    -
rgmii_rxd[0]      AB24   -       4       LVCMOS33    -
rgmii_rxd[1]      AA24   -       4       LVCMOS33    -
rgmii_rxd[2]      AB25   -       4       LVCMOS33    -
rgmii_rxd[3]      AA25   -       4       LVCMOS33    -
rgmii_txc         AE25   -       4       LVCMOS33    -
rgmii_tx_ctl      AD25   -       4       LVCMOS33    -
rgmii_txd[0]      AF25   -       4       LVCMOS33    -
rgmii_txd[1]      AE26   -       4       LVCMOS33    -
rgmii_txd[2]      AD26   -       4       LVCMOS33    -
rgmii_txd[3]      AC26   -       4       LVCMOS33    -
mdc               AB26   -       4       LVCMOS33    -
mdio              AA26   -       4       LVCMOS33    -
================  =====  ======  ======  ==========  ==============

The LVDS receivers are set with the I/O type name LVDS. The tools have no
separate 2.5 V input type, and a design that names LVDS25 on an input does not
pack into a bitstream. The 2.5 V level comes from the bank supply.

Pin selection
-------------

Each link uses the PCLKT and PCLKC pins of pair 0 for its forwarded clock, so
the clock enters the edge clock and primary clock networks without fabric
routing. The frame and data pairs are taken from the DQS groups next to the
clock pair. The second PCLK pair and the pair that holds the bank's VREF pin
are left free.

The oscillator must reach both the PLL reference input and the primary clock
network, because the ctrl clock runs from the pin directly. Each bank 1
candidate was placed and routed alone with a PLL and a counter on the
oscillator clock. The routes found are listed below. In every trial the PLL
took its reference from the primary clock network, so only a pin with a
dedicated path into that network qualifies.

=====  ==============  ===========================================
Pin    Function        Route to the primary clock network
=====  ==============  ===========================================
D13    PCLKT1_0        dedicated clock input path
E13    PCLKT1_1        general routing to a top clock buffer
C13    GR_PCLK1_0      general routing to a top clock buffer
C14    GR_PCLK1_1      general routing to a top clock buffer
A24    URC_GPLL1T_IN   general routing to a right clock buffer
B13    -               general routing to a top clock buffer
=====  ==============  ===========================================

The PPS input is placed on a bank 8 pin that SPI flash configuration does not
use. A pin is excluded if its function names an SPI role (CSSPIN, MOSI, MISO,
SN) or one of the quad SPI data lines IO0 to IO3. D7/IO7 and D6/IO6 remain,
and D7/IO7 (AA1) is used.

Bank 4 has exactly fourteen pins and none of them is clock capable, so RXC
reaches the primary clock network through general routing. Each bank 4 pin was
tried as RXC at speed grade 8, and the routed delay from the pad to the clock
buffer is listed below. RXC is placed on AA22, which gives the shortest path,
and the receive data and control take the five pins next to it. The route
found for AA22 is fixed by the pre-route script so that every seed uses it.

=====  ===========  ==========
Pin    Buffer       Delay (ns)
=====  ===========  ==========
AA22   bottom DCC0  2.00
AA23   bottom DCC0  2.05
AB24   bottom DCC0  2.11
AA24   bottom DCC0  2.16
AB25   bottom DCC0  2.22
AA25   bottom DCC0  2.27
AF25   bottom DCC0  2.33
AE25   bottom DCC0  2.33
AE26   bottom DCC0  2.38
AD25   bottom DCC0  2.38
AD26   bottom DCC0  2.49
AC26   bottom DCC0  2.55
AA26   right DCC0   2.87
AB26   right DCC0   2.95
=====  ===========  ==========
