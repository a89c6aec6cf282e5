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

RGMII timing budget
-------------------

Both directions use DDR registers in the I/O cells on eth_rx and eth_tx. On
receive, the PHY is assumed to send RXC edge-aligned with the data, with its
receive clock delay off. RXC reaches its DCCA over the locked route above and
then the global network (delay G) to the IDDRX1F cells, while each data pin
passes through a DELAYG of 40 taps (delay D) into its IDDRX1F. On transmit,
TXC leaves an ODDRX1F edge-aligned with the data, and the PHY is assumed to
add the transmit clock delay.

The figures that the tools do not give are assumed as listed below. They must
be confirmed against the PHY and the board before release.

================================  ========  ===============================
Assumed figure                    Value     Applies to
================================  ========  ===============================
Clock period                      8.0 ns    both directions
Least RXC high or low time        3.6 ns    receive (45 % duty cycle)
PHY data skew against RXC         0.5 ns    receive, either sign
PHY window for data against TXC   0.5 ns    transmit, either sign
Board trace mismatch in a group   0 ns      both directions
================================  ========  ===============================

Receive closes when the setup and hold conditions below both hold, with the
least and greatest values of each term. P is the pad input delay, R the routed
delay from the RXC pad to the DCCA, R\ :sub:`d` that from a data pad to its
IDDR, S the PHY skew and H\ :sub:`min` the least half period.

* Setup: G - D >= S + t\ :sub:`su` + (P\ :sub:`max` - P\ :sub:`min`) + R\ :sub:`d,max` - R\ :sub:`min`
* Hold: G - D <= H\ :sub:`min` - S - t\ :sub:`h` - (P\ :sub:`max` - P\ :sub:`min`) + R\ :sub:`d,min` - R\ :sub:`max`

Neither G nor D is in the tools' timing data, so the budget gives the window
that G - D must fall in rather than a margin. The terms and the window at
both speed grades are listed below, from seed 1 at a5e6b0ba9361.

=========================================  ================  ================
Receive term (ns)                          Grade 8           Grade 7
=========================================  ================  ================
Pad to PADDI, LVCMOS33                     0.921 to 0.970    0.956 to 1.055
RXC pad to DCCA, routed (R)                1.874 to 1.998    1.951 to 2.231
Data pad to IDDR, routed (R\ :sub:`d`)     0.050             0.050
IDDRX1F setup, hold                        0.305, 0.197      0.353, 0.215
Window for G - D                           -0.970 to 0.906   -0.949 to 0.605
=========================================  ================  ================

The transmit skew between TXC and any data pin is bounded by the spread of the
ODDRX1F clock-to-output delay, of the route  d delay from th   e ODDRX1F to its pad
and of the pad output delay. The bound assumes that two cells can sit at
opposite ends of the tools' least and greatest delay. The skew of the global
network between the six I/O cells is not in the tools' data and is not
included. The transmit figures are listed below.

=========================================  ================  ================
Transmit term (ns)                         Grade 8           Grade 7
=========================================  ================  ================
ODDRX1F clock to output                    0.739 to 0.743    0.861 to 0.865
ODDRX1F to pad, routed                     0.100             0.100
Pad output, LVCMOS33                       1.819 to 2.193    1.903 to 2.433
Skew bound                                 0.378             0.534
Margin against the PHY window              0.122             -0.034 (miss)
=========================================  ================  ================

At grade 7 the bound exceeds the assumed PHY window by 34 ps, and the whole
excess comes from the spread of the pad output delay. With every cell at one
end of that spread the skew is 0.004 ns at either grade. Each place-and-route
run writes these figures to ``seedN-io.txt`` in its run record, and ``make
pnr-retime RETIME_SPEED=7`` writes them for grade 7 from the same routed
design without placing or routing again. The figures above were made that way
with the flow at 6f7a365 (``seed1-io-speed8.txt`` and ``seed1-io-speed7.txt``
in the record of a5e6b0ba9361).
