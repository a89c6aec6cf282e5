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

I/O timing budgets
------------------

Every budget below is computed by ``tools/io_budget.py`` from the routed
delays of a run, at grade 8 from the run itself and at grade 7 from ``make
pnr-retime``, and the tool fails on a figure that is missing for the grade. The
figures it reads are kept in ``flow/device_figures.tsv`` with their basis and
source. The device figures are listed below. The data sheet's rows for clock
skew, DDR X1 timing, the delay tap and the PLL phase were not available when
this plan was written, so those terms are assumed bounds that must be replaced
by the data sheet's figures before release.

=========================================  =====  =====  =========  ==========================================
Device figure (ns)                         8      7      Basis      Source
=========================================  =====  =====  =========  ==========================================
Primary clock network skew                 0.350  0.400  assumed    *ECP5 and ECP5-5G Family Data Sheet*,
                                                                    External Switching Characteristics
Edge clock network skew                    0.200  0.220  assumed    same table
IDDRX2F setup at the pins, centred         0.320         published  *ECP5 and ECP5-5G High-Speed I/O
                                                                    Interface*, DDR input setup and hold
                                                                    constraints, GDDRX2_RX.ECLK.Centered
                                                                    example at 400 MHz
IDDRX2F hold at the pins, centred          0.320         published  same example
IDDRX2F setup and hold at grade 7                 0.370  assumed    grade 8 figure plus 15 %
DELAYF tap                                 0.020  0.020  assumed    lower end of one tap
                                           0.030  0.030             upper end of one tap
DCCA to IDDRX1F, receive network           2.000  2.300  assumed    trained out, used for the drift only
Receive network spread over five cells     0.100  0.120  assumed
PLL static phase error between outputs     0.050  0.050  assumed
=========================================  =====  =====  =========  ==========================================

The PHY, front-end and board figures are assumptions at both grades and are
listed below.

=========================================  =======  ==============================================
Assumed figure                             Value    Applies to
=========================================  =======  ==============================================
RGMII clock period                         8.0 ns   both directions
Least RXC high or low time                 45 %     receive
PHY data skew against RXC                  0.5 ns   receive clock delay off, either sign, trained out
PHY skew between RX_CTL and RXD[3:0]       0.25 ns  receive clock delay off, either sign
PHY setup and hold at its pins             1.0 ns   transmit clock delay off, each
RGMII board mismatch in a group            0 ns     both directions
Front-end jitter per pair                  0.2 ns   link, peak to peak
Front-end skew between pairs               0.5 ns   link, either sign, trained out
Board mismatch between link pairs          0.1 ns   link, either sign, trained out
Board jitter per pair                      0.1 ns   link, peak to peak
Delay drift after training                 5 %      of the largest inserted delay, either sign
=========================================  =======  ==============================================

The transmit and link figures in the tables of this section are from seed 1
of the routed run at 070e6c0d2d5e, read with the tools at 81c5d57. Seeds 3
and 4 give the same figures, because the RGMII cells sit at fixed sites and
the RXC route is locked. The run record is in ``runs/io-070e6c0d2d5e/``. The
receive figures are from seed 1 of the routed run at 13f8d37e8449, at grade 7
through ``make pnr-retime`` (``runs/pnr-13f8d37e8449/``), whose transmit and
link figures are the same as those of 070e6c0d2d5e.

RGMII transmit
~~~~~~~~~~~~~~

The PHY is strapped with its transmit clock delay off. The data and TX_CTL
leave ODDRX1F cells on eth_tx, and TXC leaves an ODDRX1F on eth_txc (PLL
CLKOS2), which lags eth_tx by 2 ns, so TXC is centred in each 4 ns data half.
Setup and hold at the PHY are each a quarter period less every skew term, and
the terms and margins are listed below.

=========================================  =========  =========
Transmit term (ns)                         Grade 8    Grade 7
=========================================  =========  =========
Quarter period                             2.000      2.000
ODDRX1F clock to output, spread            0.004      0.004
ODDRX1F to pad, routed, spread             0.000      0.000
Pad output, LVCMOS33, spread               0.374      0.530
Primary clock skew, eth_txc to eth_tx      0.350      0.400
PLL phase error                            0.050      0.050
PHY setup or hold                          1.000      1.000
Margin, setup and hold alike               0.222      0.016
Largest primary clock skew that closes     0.572      0.416
=========================================  =========  =========

The grade 7 margin cannot be widened with the delay cells of these pins. The
setup and hold margins are equal, so an output delay (DELAYG with its output
delay enabled) on TXC or on the data would move margin from one side to the
other. Sending TXC from eth_tx through an output delay of 2 ns in place of
eth_txc would remove the PLL phase error and the skew between the two
clock nets (0.45 ns at grade 7), but 2 ns is 67 to 100 taps, and a fixed tap
count of 80 lies between 1.6 and 2.4 ns, which loses 0.8 ns of the quarter
period in place of the 0.45 ns saved.

Each spread assumes that TXC and a data pin sit at opposite ends of the tools'
least and greatest delay. Before this change TXC left edge-aligned from eth_tx
and the PHY added its own delay. Against the assumed PHY window of 0.5 ns the
bound was 0.378 ns at grade 8 and 0.534 ns at grade 7, a miss of 34 ps, with
the network skew left out. Charging that skew as well, the edge-aligned
margin would be -0.228 ns and -0.434 ns.

RGMII receive
~~~~~~~~~~~~~

The PHY sends RXC edge-aligned with the data, with its receive clock delay
off. RXC reaches its DCCA over the locked route above and then the primary
network to the five IDDRX1F cells, and each of RXD[3:0] and RX_CTL passes a
DELAYF on its way in. The training (interface, section 2.2) finds the probe
tap at which the RX_CTL rise at a frame start crosses an RXC sample edge,
places the data tap 64 to 72 taps from it and keeps it there, within one tap
of slack, as the insertion drifts. The insertion of RXC and the PHY's skew
against RXC are therefore trained out. The budget rests on what differs
between the five pins, the IDDRX1F window, the tap size over the offset and
what tracking lags by, and the terms are listed below.

=========================================  ================  ================
Receive term (ns)                          Grade 8           Grade 7
=========================================  ================  ================
RXC pad to DCCA, routed, trained out       1.874 to 1.998    1.951 to 2.231
DCCA to IDDRX1F, assumed, trained out      2.000             2.300
Least half period, 45 %                    3.600             3.600
Data tap to edge, 64 taps of 0.020         1.280             1.280
Data tap to edge, 73 taps of 0.030         2.190             2.190
PHY skew between pins                      0.250             0.250
IDDRX1F setup and hold                     0.502             0.568
Pad to PADDI, LVCMOS33, spread             0.049             0.099
Data pad to IDDRX1F, routed, spread        0.000             0.000
Receive network spread                     0.100             0.120
Edge found to within one tap               0.030             0.030
Tracking step, one tap                     0.030             0.030
Drift between two frames                   0.001             0.001
Eye left, edge on a rising sample          0.318             0.182
RXC high less low time, most               0.800             0.800
Eye left, edge on a falling sample         -0.482            -0.618
Best point of any placement, worst case    -0.032            -0.168
=========================================  ================  ================

The eye left on the edge side is 64 taps at the shortest tap less every term
from the pin skew to the drift, and on the far side the least half period
less 73 taps at the longest tap and the same terms. The offset of 72 taps
balances the two sides (72 x 0.050 ns = 3.6 ns, the least half period).

When the RX_CTL edge is found against a rising sample, the RXD edges
launched on either RXC edge cross their samples at the same tap, and the
budget closes with the margin in the table. When it is found against a falling
sample, the RXD edges launched on the falling RXC edge cross the rising
samples off that tap by the difference of the RXC high and low times, up to
0.8 ns at a 45 % duty, on a side the training cannot tell. The edge side
then loses that difference, and the receive budget fails at both grades. No
sample point inside the tap range closes this case at the worst insertion
either: the two crossings then sit 0.8 ns apart in the middle of the
2.54 ns that 127 taps of 0.020 ns reach, so the best point is
(2.54 - 0.80) / 2 = 0.87 ns from the nearer of them. That falls short of the
pin skew, the window and the spreads by 0.032 ns at grade 8 and 0.168 ns at
grade 7 before any tap quantization (last row of the table), so a training
that also located the data edges would not close the budget either. The receive budget
closes at both grades when the RXC high and low times differ by at most
0.18 ns, a duty of 48.9 to 51.1 %, and it closes when the RX_CTL edge meets a
rising sample at every duty allowed. With no edge in reach the data tap at
64 is at least 64 taps from the RX_CTL crossings, and the falling case above
bounds it as well.

The clock insertion from the RXC pad to the IDDRX1F is 4.968 ns at grade 8 and 5.586 ns at grade 7,
with the network figure assumed. Its drift after training, at the assumed
5 % of the inserted delay, is 0.248 and 0.279 ns, which tracking follows at one tap
a frame as long as the eye in use stays in reach (interface, section 2.2.3).

Link pairs after deskew
~~~~~~~~~~~~~~~~~~~~~~~

Each link pair enters an IDDRX2F on its bank's edge clock, and training sets
its DELAYF to the centre of the good taps (see the link section). Static skew
between pairs, from the front end, the board and the edge clock network, is
trained out, so only the terms that differ from cycle to cycle or move after
training are charged to the eye. The centre found by training is off by at
most one tap, because each edge of the good run is known to one tap and the
centre is rounded to a tap. The terms of one pair and the checks of the
training are listed below.

=========================================  =========  =========
Link term (ns)                             Grade 8    Grade 7
=========================================  =========  =========
Unit interval at 400 Mb/s                  2.500      2.500
IDDRX2F setup and hold at the pins         0.640      0.740
Front-end and board jitter                 0.300      0.300
Eye seen by the training                   1.560      1.460
Tap quantization, one tap each side        0.060      0.060
Delay drift, 5 % of 127 taps each side     0.381      0.381
Margin, whole eye                          1.119      1.019
Margin, each side                          0.559      0.509
Delay reach at the shortest tap            2.540      2.540
Reach beyond one unit interval             0.040      0.040
Shortest accepted run, 16 taps             0.480      0.480
Eye beyond the shortest run                1.080      0.980
=========================================  =========  =========

The delay reach must exceed one unit interval, so that a centre can be reached
whatever the static skew, and it does so by only 40 ps at the assumed shortest
tap. The IDDRX2F figure is the technical note's example at 400 MHz, which is
above the 200 MHz edge clock used here.

Frozen for grade 7
------------------

The pins and I/O structure are frozen for grade 7. The following must not
change without a new review of these budgets:

* every pin location, I/O standard, termination and bank supply in the tables
  above
* the link structure of a PCLK clock pair, ECLKSYNCB, CLKDIVF, and one DELAYF
  and IDDRX2F per pair with the deskew of the link section
* the RGMII receive structure of RXC through the locked route to the DCCA at
  the bottom DCC0, and on each of RXD[3:0] and RX_CTL a DELAYF (loaded tap 0)
  into an IDDRX1F on eth_rx, with one tap setting shared by RXD[3:0], a tap
  of its own on RX_CTL, and every DELAYF control driven from eth_rx by the
  receive capture training
* the RGMII transmit structure of ODDRX1F cells on eth_tx for data and TX_CTL
  and on eth_txc for TXC, with eth_txc one VCO period after eth_tx
* the PHY straps, with both clock delays off
