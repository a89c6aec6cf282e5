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
The delays below were found before RXC had its delay cell. The locked route
now starts at the delay cell in the pad's input logic and ends at the same
buffer.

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
delays of a run, at each grade from a run at that grade or from ``make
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
DELAYF and DELAYG tap                      0.020  0.020  assumed    lower end of one tap
                                           0.030  0.030             upper end of one tap
RXC DELAYG tap 0 against a data DELAYF     0.000  0.000  assumed    same tap 0 delay and tap size
DCCA to IDDRX1F, receive network           2.000  2.300  assumed    sets the receive clock insertion
Receive network, either way                0.300  0.300  assumed    about the figure above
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
PHY data skew against RXC                  0.5 ns   receive clock delay off, either sign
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
receive figures are from the I/O budgets of seed 1 of the release run of
1896ccceee91 at grade 8 and at grade 7 (``runs/pnr-1896ccceee91/`` and
``runs/pnr-1896ccceee91-speed7/``). Seeds 2 to 4 give the same receive
figures, and seed 1 of 3f200b687dd6 gave the same budgets at both grades.
Their transmit and link figures are the same as those of 070e6c0d2d5e.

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
off. RXC passes a DELAYG at 127 taps, which nextpnr packs into the pad's input
logic, and then reaches its DCCA over the locked route above and the primary
network to the five IDDRX1F cells. Each of RXD[3:0] and RX_CTL passes a DELAYF
on its way in. The four data pins share one tap setting (the data tap), and
RX_CTL has its own (the probe tap). The training finds the sample point from
the frames it receives and tracks it (interface, section 2.2).

The sample offset is the time from a data edge launched on the rising RXC
edge to the rising sample of RX_CTL at probe tap 0, with the taps of the RXC
delay cell left out. Each tap of the RXC delay cell moves the sample one tap
later against the data, and each data tap moves it one tap earlier. The offset
is taken from the routed RXC route through the delay cell, the global network
figure with an assumed 0.3 ns either way, the routed data route, the PHY's
skew against RXC and the pad spread.

Without the delay cell the sample offset lies between 2.975 and 4.797 ns at
grade 8 and between 3.302 and 5.380 ns at grade 7, from the routed delays of
seed 1 of the release 2.0 runs at 3e9be28a108e. At the top of the grade 7
range with 0.020 ns taps the sample lies between the eyes of the two nibble
orders, and 127 data taps reach 2.54 ns, which is less than the distance from
the eye of one order to that of the other. The best data tap, chosen with the
offset, the RXC high time, the tap size and every skew known, then leaves
-0.158 ns at grade 7, so no placement rule can close the budget while the data
taps alone move the sample. A static delay of 127 taps on RXC moves the whole
offset range by 127 taps of the same size, because the delay cells of one die
are taken to share one tap size. The reach of each rule was emulated by
``tools/io_rx_reach.py`` on those routed delays, and its least eye left is
listed below (run record *RGMII receive reach, run at 397a8b84534f*,
section 2).

=============================================  =======  =======
Rule, eye left (ns)                            Grade 8  Grade 7
=============================================  =======  =======
Release 2.0 rule on the RX_CTL edge, no delay  0.041    -0.278
Best tap, everything known, no delay           0.441    -0.158
Best tap, everything known, RXC 127 taps       0.213    0.404
Best rule on the RX_CTL edge alone             0.053    -0.097
RX_CTL and SFD rule, no delay                  0.094    -0.258
RX_CTL and SFD rule, RXC 127 taps              0.213    0.223
=============================================  =======  =======

The rule on the RX_CTL edge alone was tried with six RXC delays from 0 to 127
taps, and its best grade 7 figure is at 112 taps. An edge found against a falling
sample lies one RXC high time from the data edges, so the eye lies on one side
of it when the high time is under half a period and on the other side when it
is over, and RX_CTL cannot show which. The SFD resolves this. Its nibble
changes from 0x5 to 0xD, so only RXD[3] moves, and it rises on the falling RXC
edge.

In the search the data tap stands on the probe tap, and each frame gives two
measurements at one tap: the RXC edge whose sample first sees RX_CTL high,
and the nibble order of the SFD. The RX_CTL measurement changes at a data
edge and one RXC low time after it, and the SFD order at a data edge and one
high time after it, so together they mark both ends of each eye. The search
measures taps 0 and 127, and tap 64 when those two agree. It then bisects the
RX_CTL edge and, where the placement needs it, the RXD[3] boundary, and puts
the data 72 taps into an eye from one of them. The full placement table is in
the interface specification, section 2.2.2. The search takes at most 17
measurements. The offset of 72 taps balances 72 taps of 0.020 ns against the
least RXC high or low time of 3.6 ns less 72 taps of 0.030 ns, which are both
1.44 ns. After a placement from the RX_CTL edge the probe stays on that edge
and the data tap keeps its distance from the probe. A placement from the
RXD[3] boundary alone, or at tap 64 with no boundary in reach, has no edge to
follow, so the probe sweeps until it meets one (interface, section 2.2.3).

The budget tool emulates the search, the placement and the tracking tap for
tap as the RTL runs them, with RXC delayed by 127 taps of the data taps' size.
The grid is the sample offset in 0.02 ns steps, nine RXC high times from 3.6
to 4.4 ns, eleven tap sizes from 0.020 to 0.030 ns and five RXD[3] skews over
the group skew. At each point tracking runs for 300 frames at a still offset,
and every data tap that it uses is judged. Every data pin lies within the
group skew of RX_CTL and of RXD[3], and each pin is judged at both ends of
that span. Each side of a sample is charged the IDDRX1F setup and hold
together and the drift between two frames. A boundary that the probe finds
anywhere inside its own setup and hold window is therefore covered. The eye
left is the least distance from a sample to a data edge less that charge,
and it is given for each case of the placement. The capture testbench of
``make test-host`` compares the data tap that it locks to in each of its 80
placement cases (40 insertions at 45 and 55 % high time) with this
emulation, at taps of 0.020, 0.025 and 0.030 ns. The emulation holds the
offset still, where the change of eye at an end of the tap range never
comes. The capture testbench follows a drift of 1 ps a frame in both
directions and drives the eye past each end of the range at 4 ps a frame.

The receive terms and the emulated margins are listed below.

=========================================  ================  ================
Receive term (ns)                          Grade 8           Grade 7
=========================================  ================  ================
RXC delay cell, taps                       127               127
RXC pad to DCCA through the delay cell     1.924 to 2.048    2.001 to 2.281
DCCA to IDDRX1F, assumed                   1.700 to 2.300    2.000 to 2.600
Data pad to IDDRX1F, routed                0.050             0.050
PHY skew against RXC                       0.500             0.500
Pad to PADDI, LVCMOS33, spread             0.049             0.099
Sample offset at probe tap 0               3.025 to 4.847    3.352 to 5.430
RXC high time                              3.600 to 4.400    3.600 to 4.400
Tap of every delay cell                    0.020 to 0.030    0.020 to 0.030
IDDRX1F setup, after a data edge           0.305             0.353
IDDRX1F hold, before a data edge           0.197             0.215
Drift between two frames                   0.001             0.001
Charged to each side of a sample           0.503             0.569
PHY skew between pins                      0.250             0.250
Data pad to IDDRX1F, routed, spread        0.000             0.000
Receive network spread                     0.100             0.120
Group skew, either sign                    0.399             0.469
Search measurements, at most               17                17
Eye left, falling edge, eye below          0.263             0.393
Eye left, falling edge, SFD edge below     0.263             0.383
Eye left, no edge                          0.363             0.222
Eye left, rising edge, eye above           0.514             0.372
Eye left, SFD edge alone                   0.523             0.382
=========================================  ================  ================

The group skew is the sum of the PHY skew between pins, the board mismatch,
the pad spread, the routed data spread and the network spread. The receive
budget closes with 0.263 ns at grade 8 and 0.222 ns at grade 7. The grade 8
case is a falling RX_CTL edge with its eye below, at the bottom of the offset
range (3.03 ns, 3.6 ns high time, 0.020 ns taps), where the data tap is
placed at tap 0 and RXD[3] is 0.399 ns early. The grade 7 case has no
boundary in reach and places the data at tap 64 (3.93 ns, 4.4 ns high time,
0.020 ns taps, RXD[3] 0.469 ns late).

The insertion from the RXC pad to the IDDRX1F is 8.828 ns at grade 8 and
9.446 ns at grade 7, at the longest pad, route and tap delays and the network
figure. Its drift after training, at the assumed 5 % of the inserted delay,
is 0.441 and 0.472 ns. Tracking follows up to 4 ps a frame. When the place
that the distance to the probe gives lies 32 taps beyond an end of the tap
range, the data changes to the eye of the other nibble order across the
RX_CTL edge. From above the edge it is loaded to tap 0 in one gap. From below
it moves up across the data edge in at most 2.03 us with the lock dropped,
and the frames that start meanwhile are lost (interface, section 2.2.4). The
threshold clears the probe's setup and hold window of 28.4 taps at grade 7,
so no change comes at a still offset. Before a change the held data tap comes
within 40 taps of the RX_CTL edge, which at 0.020 ns taps (0.80 ns) is less
than the group skew and the charge of each side together (0.902 ns at grade
8), so the eye left under drift near an end of the range is not covered by
this budget.

The delay cell's tap 0 delay is taken to equal that of a data DELAYF at tap 0,
and its tap to equal theirs. The PHY pin skew is taken to bound any two pins
of the receive group, because the placement may start from RXD[3]. No figure
in this section was measured on a board.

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
* the RGMII receive structure of RXC through a DELAYG at 127 taps and the
  locked route from it to the DCCA at the bottom DCC0, and on each of
  RXD[3:0] and RX_CTL a DELAYF (loaded tap 0) into an IDDRX1F on eth_rx, with
  one tap setting shared by RXD[3:0], a tap of its own on RX_CTL, and every
  DELAYF control driven from eth_rx by the receive capture training
* the RGMII transmit structure of ODDRX1F cells on eth_tx for data and TX_CTL
  and on eth_txc for TXC, with eth_txc one VCO period after eth_tx
* the PHY straps, with both clock delays off
