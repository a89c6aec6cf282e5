.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and host frames of the engine
.. ----------------------------------------------------------------------------

#####################
shamisen-ta Interface
#####################

.. contents::
   :depth: 2

**************
1 Description
**************

The L2 host programs the engine and receives its reports over one RGMII
gigabit Ethernet port. Every message is an Ethernet II frame with EtherType
0x88B5. A host request carries up to 64 register accesses, which the engine
executes in order and answers with one response frame. Reports leave in
batches of up to 45 without being asked for. A clause 22 MDIO master reaches
the PHY through registers.

The register bus runs on the ctrl clock (25 MHz). Registers of the processing
domain and of the two links are reached through request and acknowledge
bridges, the host tables are written directly from ctrl into dual-clock block
RAM, and every other register sits on ctrl. The host interface spans the
clock domains listed below.

.. table:: Host interface domains

   ========  =========  =====================================================
   Domain    Frequency  Contents
   ========  =========  =====================================================
   eth_rx    125 MHz    RGMII receive and its training, receive MAC, address and type filter
   ctrl      25 MHz     command parser, register bus, MAC and MDIO registers
   proc      100 MHz    processing-domain registers, report queue input
   eth_tx    125 MHz    report framer, frame arbiter, transmit MAC, RGMII
   link_l/r  100 MHz    link-side half of each link register bridge
   ========  =========  =====================================================

********
2 Ports
********

2.1 Top-level Ports
===================

Every top-level port is listed below with its pin, bank, I/O standard and the
clock that times it. The link inputs are single ports on the true pin of an
LVDS pair, and the complement pin named in the pair column is implied by the
pair. Banks 3 and 6 are supplied at 2.5 V and banks 1, 4 and 8 at 3.3 V.

.. table:: Top-level ports

   ================  ===  =====  ====  ====  ========  =========================
   Port              Dir  Pin    Pair  Bank  Standard  Clock
   ================  ===  =====  ====  ====  ========  =========================
   clk_osc_25        in   D13    -     1     LVCMOS33  is the ctrl clock
   pps_in            in   AA1    -     8     LVCMOS33  asynchronous, proc
   link_l_clk        in   H2     H1    6     LVDS      is the link_l clock
   link_l_frame      in   K2     J1    6     LVDS      link_l_clk, both edges
   link_l_data[0]    in   K3     L3    6     LVDS      link_l_clk, both edges
   link_l_data[1]    in   L2     M1    6     LVDS      link_l_clk, both edges
   link_l_data[2]    in   K1     L1    6     LVDS      link_l_clk, both edges
   link_l_data[3]    in   N3     M3    6     LVDS      link_l_clk, both edges
   link_l_data[4]    in   P4     P5    6     LVDS      link_l_clk, both edges
   link_l_data[5]    in   P6     N4    6     LVDS      link_l_clk, both edges
   link_l_data[6]    in   R4     T5    6     LVDS      link_l_clk, both edges
   link_l_data[7]    in   R6     T4    6     LVDS      link_l_clk, both edges
   link_l_data[8]    in   V4     U5    6     LVDS      link_l_clk, both edges
   link_l_data[9]    in   U6     U4    6     LVDS      link_l_clk, both edges
   link_l_data[10]   in   W4     V6    6     LVDS      link_l_clk, both edges
   link_l_data[11]   in   W5     W6    6     LVDS      link_l_clk, both edges
   link_r_clk        in   H25    H26   3     LVDS      is the link_r clock
   link_r_frame      in   K25    J26   3     LVDS      link_r_clk, both edges
   link_r_data[0]    in   K24    L24   3     LVDS      link_r_clk, both edges
   link_r_data[1]    in   L25    M26   3     LVDS      link_r_clk, both edges
   link_r_data[2]    in   K26    L26   3     LVDS      link_r_clk, both edges
   link_r_data[3]    in   N24    M24   3     LVDS      link_r_clk, both edges
   link_r_data[4]    in   P23    P22   3     LVDS      link_r_clk, both edges
   link_r_data[5]    in   P21    N23   3     LVDS      link_r_clk, both edges
   link_r_data[6]    in   R23    T22   3     LVDS      link_r_clk, both edges
   link_r_data[7]    in   R21    T23   3     LVDS      link_r_clk, both edges
   link_r_data[8]    in   V23    U22   3     LVDS      link_r_clk, both edges
   link_r_data[9]    in   U21    U23   3     LVDS      link_r_clk, both edges
   link_r_data[10]   in   W23    V21   3     LVDS      link_r_clk, both edges
   link_r_data[11]   in   W22    W21   3     LVDS      link_r_clk, both edges
   rgmii_rxc         in   AA22   -     4     LVCMOS33  is the eth_rx clock
   rgmii_rx_ctl      in   AA23   -     4     LVCMOS33  rgmii_rxc, both edges
   rgmii_rxd[0]      in   AB24   -     4     LVCMOS33  rgmii_rxc, both edges
   rgmii_rxd[1]      in   AA24   -     4     LVCMOS33  rgmii_rxc, both edges
   rgmii_rxd[2]      in   AB25   -     4     LVCMOS33  rgmii_rxc, both edges
   rgmii_rxd[3]      in   AA25   -     4     LVCMOS33  rgmii_rxc, both edges
   rgmii_txc         out  AE25   -     4     LVCMOS33  eth_tx, forwarded clock
   rgmii_tx_ctl      out  AD25   -     4     LVCMOS33  eth_tx, both edges
   rgmii_txd[0]      out  AF25   -     4     LVCMOS33  eth_tx, both edges
   rgmii_txd[1]      out  AE26   -     4     LVCMOS33  eth_tx, both edges
   rgmii_txd[2]      out  AD26   -     4     LVCMOS33  eth_tx, both edges
   rgmii_txd[3]      out  AC26   -     4     LVCMOS33  eth_tx, both edges
   mdc               out  AB26   -     4     LVCMOS33  ctrl, 2.5 MHz by default
   mdio              io   AA26   -     4     LVCMOS33  ctrl, pull-up enabled
   ================  ===  =====  ====  ====  ========  =========================

2.2 RGMII
=========

The port runs at 1000 Mb/s only. The PHY is strapped for RGMII with both of
its internal clock delays off. The engine sends TXC centred in the data and
receives RXC edge-aligned with the data.

On transmit, each data pin and TX_CTL leave through an ODDRX1F on eth_tx.
TXD[3:0] and TX_EN are sent in the high half of TXC and TXD[7:4] and
TX_EN xor TX_ER in the low half, with TX_ER always low. TXC itself is
forwarded through an ODDRX1F with 1 in the high half and 0 in the low half,
clocked by eth_txc, which lags eth_tx by 2 ns. Each TXC edge therefore falls
in the middle of its 4 ns data half.

On receive, rgmii_rxc passes a DELAYG at 127 taps in its pad and is then
the eth_rx clock. It reaches the primary clock network over a route that is
fixed before routing. The delay moves the sample point later against the data
by the whole tap range, so that the receive taps reach an eye at the top of
the pin plan's clock insertion. The insertion delay from
the RXC pad to the IDDRX1F cells has no published figure, so the sample point
is found at run time from what every frame carries and is kept in the eye as
the insertion drifts. Each of the five receive inputs passes a DELAYF of 128
taps into an IDDRX1F clocked on both edges of RXC. The four data pins share
one tap setting, the data tap, and RX_CTL has its own, the probe tap. Tap 0
is the least delay, and LOADN returns a DELAYF to tap 0. The DELAYF controls
are driven from eth_rx. No host command is needed, because commands arrive
over this path.

2.2.1 Nibble Pairing and Frame Decode
-------------------------------------

A frame starts at the first RX_CTL sample that is high after an RXC cycle with
both samples low. Within the next 12 RXC cycles the data pins must show three
preamble nibbles of 0x5 followed by the D nibble of the SFD, otherwise the
frame is dropped as a frame without SFD. The D nibble is the high half of a
byte. When it is the falling-edge sample, a byte is the rising and the
falling sample of one RXC cycle (normal order). When it is the rising-edge
sample, a byte is the falling sample of one cycle and the rising sample of
the next (swapped order). The order is taken again at every SFD and holds to
the end of the frame, and RX_DV and RX_ER are decoded with the same pairing.

RX_CTL is sampled at the probe tap, which sits at an edge of the RX_CTL eye
(section 2.2.3), so a transition of RX_CTL can be seen one nibble late when
the probe tap is above the data tap and one nibble early when it is below.
The frame ends at the first two low RX_CTL nibbles in a row, rounded to the
byte boundary on the side of the data tap, so the last byte is always the
last byte sent. A single low RX_CTL nibble inside the frame is RX_ER, and the
frame is then dropped and counted in 0x0045. The decode relies on RX_CTL
being low between frames, which holds on a full-duplex link, and an RX_ER in
the last byte alone of a frame can go unseen, so such a frame is accepted
when its FCS is good.

2.2.2 Search and Lock
---------------------

After a reset of eth_rx, and after a loss of lock, both taps return to tap 0
and the capture is in SEARCH. Every frame received in SEARCH is a
measurement. It is dropped before the receive queue and is counted in none of
the counters 0x0044 to 0x0047, so a request sent then gets no response.

In SEARCH the data tap stands on the probe tap, and both move together. A
start is measured when the taps have stood still for at least 16 eth_rx
cycles before it. A measurement at a tap gives two bits: the edge (rising or
falling) of the first high RX_CTL sample, and the nibble order of the SFD
that follows. In the SFD the nibble changes from 0x5 to 0xD, so only RXD[3]
moves, and it rises on the falling RXC edge. The order is swapped when a
rising sample takes that rise first. A frame whose SFD is not found counts as
the normal order, because between the eyes of a long RXC high time the D
nibble is never sampled. The RX_CTL measurement changes at a data edge and
one RXC low time after it, and the SFD order at a data edge and one high time
after it, so together they mark both ends of each eye.

The search measures tap 0 and tap 127, and tap 64 when those two agree. A
boundary between two measured taps is found by halving the interval until it
is known to one tap, and e below is the lowest tap whose RX_CTL measurement
differs from that at tap 0. A boundary of the SFD order is found in the same
way, and s is the lowest tap whose order differs from that at the lower end
of its search. The data tap is then placed as in the table below, clipped to
0 and 127.

.. table:: Data tap placement

   ==========================================================  ====================
   Measured                                                    Data tap
   ==========================================================  ====================
   rising RX_CTL edge e below 64                               e + 72
   rising RX_CTL edge e at 64 or above                         e - 72
   falling edge e, swapped at e, e at 72 or above              e - 72
   falling edge e, swapped at e, e below 40                    e + 92
   falling edge e, swapped at e, e from 40 to 71               0
   falling edge e, normal at e, then tap b = max(e - 80, 0):
     normal at b, e at 72 or above                             e - 72
     normal at b, e below 72                                   e + 72
     swapped at b, s between b and e at 72 or above            s - 72
     swapped at b, s below 72, min(127 - e, 72) above s        e + 72
     swapped at b, otherwise                                   0
   no RX_CTL edge, falling first, normal at tap 127, then
   tap 32:
     swapped at 32, s between 32 and 127                       s - 72
     normal at 32                                              64
   no RX_CTL edge, rising first, swapped at tap 0 and normal   s + 72
   at tap 127, s between 0 and 127
   no RX_CTL edge, otherwise                                   64
   ==========================================================  ====================

The offset of 72 taps balances 72 taps of 0.020 ns against an eye of 3.6 ns
less 72 taps of 0.030 ns. The search takes at most 17 measurements, and
moving the taps can skip a frame between two of them. Every tap move in
SEARCH is one tap every two eth_rx cycles. The capture is LOCKED after four
frames in a row that start with both taps in place and pass the FCS check. A
frame of this kind that fails its FCS or has no SFD starts the search again
from tap 0.

The capture testbench of ``make test-host`` runs at taps of 0.020, 0.025 and
0.030 ns for every delay cell, RXC's among them. It checks that the search
locks within 40 frames at every insertion delay tried over a whole RXC
period, with 66-byte frames and 12-byte gaps, RXC high times of 45, 50 and
55 % and skews between pins of up to 0.4 ns, and that every data sample lies
at least 0.95 ns from a data edge at insertions of 3.4 to 5.9 ns with 45 and
55 % high time. Each placement it reaches is compared with the emulation of
the I/O budget. The placement assumes RXC high and low times of 45 to 55 % of
the period.

2.2.3 Tracking and Loss of Lock
-------------------------------

Once the taps are placed, and in LOCKED, the probe tap follows e and the
data tap follows the probe, so a drift of the insertion delay is tracked
without losing a frame, except at the lower end of the range (section 2.2.4).
At each start measured with the probe still, the probe moves one tap away
from the data tap when the measurement matches the phase of the data tap's
eye and one tap toward it otherwise, so it settles within one tap of e. The
probe moves only in the six cycles after the start is seen, while RX_CTL is
steadily high in the preamble. At each start measured in the eye, the data
tap is given the place that the offset from the probe tap gives it, and it
moves there by at most two taps in the four cycles after the end of a frame
has been decoded. The probe's step across the edge therefore never moves the
data tap, and the data sampling point never moves while a frame is on the
pins. The probe moves up to one tap a frame and the data tap up to two, far
more than the 1 ps a frame that tracking must follow. The data tap stands still
while the probe sweeps (below) and while it is held at an end of the range
(section 2.2.4), so tracking is specified to follow up to 4 ps a frame. The
capture testbench runs 1 ps a frame in both directions and 4 ps a frame past
each end of the range with no frame in error. At 8 ps a frame its sample
comes within a few ps of a data edge.

A placement from an RX_CTL edge leaves the probe on that edge, with the data
tap at the distance the placement gave. A placement from the SFD order alone,
or with no boundary, has no edge to follow, so the probe sweeps. When the
probe reaches the end of the range with the measurement still matching the
eye, the edge has left the range and the probe sweeps as well. It steps up
one tap per frame, returns from tap 127 to tap 0 through LOADN, and holds the
data tap where it is. When it meets an edge, tracking resumes at the distance
between the probe and the data tap at that frame, so the data tap does not
move.

Eight frames in a row in LOCKED that started with the taps in place and
failed their FCS check or had no SFD are a loss of lock. The capture returns
to SEARCH and RX_CAPTURE_RETRAINS counts one. Frames that fail the FCS check
are never accepted, in SEARCH or in LOCKED. The state of the capture is read
in RX_CAPTURE (section 4.2).

2.2.4 Ends of the Tap Range
---------------------------

When the edge drifts toward the end of the range on the data tap's side, the
place that the distance gives runs past that end, and the data tap is held
there. When the place lies 32 taps or more beyond the end, at a start
measured in the eye, the data leaves for the eye of the other nibble order on
the far side of the edge. The change is made in the data tap's window after
that frame, as listed below.

.. table:: Change of eye at an end of the range

   ===========================  ===============================================================
   Data tap held at             Change in the window after the frame
   ===========================  ===============================================================
   tap 127, above the edge      LOADN returns the data tap to tap 0, below the edge. Tracking
                                goes on from the distance between tap 0 and the probe's tap
                                inside the new eye, so the data tap stays at 0 until the edge
                                has moved that far. No frame is lost.
   tap 0, below the edge        LOCKED is cleared, and the data tap moves at one tap every two
                                eth_rx cycles to 72 taps above the edge, or to tap 127.
                                LOCKED is set again when it gets there, and tracking goes on
                                above the edge.
   ===========================  ===============================================================

The way up from tap 0 crosses the data edge, and DELAYF moves one tap for each
MOVE pulse, so it cannot be made in one gap. The data tap therefore moves
while frames are on the pins, at most 2.03 us for the whole range, and the
frames that start in that time are dropped (four at most with 64-byte
frames back to back). No bad frame is taken, because a frame whose header
arrives while LOCKED is clear is dropped by the receive MAC, and a frame
that starts while a tap moves is not counted toward a loss of lock. A change
of eye is not a loss of lock and is not counted in RX_CAPTURE_RETRAINS.
RX_CAPTURE keeps its fields through a change, except that bit 4 and the taps
follow the new side and the state reads SEARCH while LOCKED is clear.

The threshold of 32 taps keeps the change clear of the probe's own noise. A
probe inside the IDDRX1F setup and hold window of RX_CTL (0.568 ns at grade
7, 28.4 taps of 0.020 ns) reads either phase, so the probe's tap in the eye
and the edge that the search found can each lie anywhere in that window. A
data tap that the placement clipped to an end has its place at that end, so
at a still offset the place never lies 32 taps beyond it. With the data 72
taps from its edge, the change comes when the edge is 40 taps from the end
that the data tap is held at, and with a clipped placement it comes 32 taps
of drift after the place reached the end. Near a falling RX_CTL edge the
data edge can lie up to the difference of the RXC high and low times from the
RX_CTL edge (0.8 ns at 45 % high time), so the new place can be that much
nearer a data edge than the offset of 72 taps gives.

2.3 MDIO
========

MDC is a ctrl register output with a half period of (MDIO_DIVIDER + 1) ctrl
cycles, 200 ns by default. MDIO is driven on the falling edge of MDC and read
on the rising edge through a two-stage synchronizer, so the PHY must present
read data within 300 ns of the rising MDC edge at the default setting. Each
transaction is a 32-bit preamble, start, opcode, PHY and register address,
turnaround and 16 data bits, followed by one idle MDC period with MDIO
released.

**************
3 Host Frames
**************

3.1 Ethernet Framing
====================

Frames are Ethernet II with the fields below. Every multi-byte field except
the FCS is sent most significant byte first.

.. table:: Frame layout

   ==========  =====  ========================================================
   Offset      Bytes  Field
   ==========  =====  ========================================================
   0           6      destination address
   6           6      source address
   12          2      EtherType, 0x88B5
   14          n      message (section 3.2)
   14 + n      4      FCS, after padding to 60 bytes
   ==========  =====  ========================================================

The engine sends every frame to HOST_MAC from ENGINE_MAC. A received frame is
accepted when its destination is ENGINE_MAC or the broadcast address, its
EtherType is 0x88B5, its FCS is good, it carries no receive error, it is at
least 64 bytes long and its message is at most 520 bytes. The source address
is not checked. After a reset of ctrl, ENGINE_MAC is 02:53:54:41:00:01 and
HOST_MAC is the broadcast address.

The engine waits at least 13 byte times between the frames it sends.

3.2 Message Header
==================

Every message starts with the 8-byte header below.

.. table:: Message header

   =====  ======================================================================
   Bytes  Field
   =====  ======================================================================
   0      message type (0x01 request, 0x81 response, 0x82 report batch)
   1      0
   2-3    sequence, chosen by the host in a request and echoed in its
          response, or the batch counter in a report batch
   4-5    entry count (requests and responses) or report count (batches)
   6-7    dropped-report counter in a report batch, otherwise 0
   =====  ======================================================================

3.3 Register Request
====================

A request holds 0 to 64 entries of 8 bytes, given below.

.. table:: Request entry

   =====  ==============================================
   Bytes  Field
   =====  ==============================================
   0      operation (0x01 write, 0x02 read)
   1      0
   2-3    register address
   4-7    write data, ignored for a read
   =====  ==============================================

A request is accepted only when byte 0 of the header is 0x01, byte 1 is 0,
the entry count is at most 64 and the message holds at least 8 + 8 x count
bytes. Bytes after the last entry, such as Ethernet padding, are ignored. A
request that fails these checks is dropped without a response and counted in
BAD_REQUESTS. The whole request is received and checked before its first
entry runs, and it runs only when the transmit queue has room for its whole
response, so a request is executed either completely or not at all unless
ctrl is reset while it runs.

The entries run one at a time in message order, and each completes before the
next begins. An entry with any other operation code is not executed and is
answered with status BAD_ADDRESS.

3.4 Register Response
=====================

The response carries the request's sequence and one 8-byte entry per request
entry, in the same order.

.. table:: Response entry

   =====  =================================================================
   Bytes  Field
   =====  =================================================================
   0      operation, copied from the request
   1      status (table below)
   2-3    register address, copied from the request
   4-7    the write data for every write, whatever its status; for a read,
          the read data, or 0 when it failed; 0 for an unknown operation
   =====  =================================================================

The status codes are listed below.

.. table:: Status codes

   =====  ===========  =========================================================
   Code   Name         Meaning
   =====  ===========  =========================================================
   0      OK           executed
   1      REFUSED      target in reset, its bridge not yet out of reset, or a
                       link whose clock monitor reports no clock
   2      TIMEOUT      no answer within 1,024 ctrl cycles (40.96 us)
   3      BAD_ADDRESS  no register, wrong direction, or unknown operation
   4      BUSY         commit pending, or an MDIO transaction running
   =====  ===========  =========================================================

3.5 Report Batch
================

A batch is the message header followed by 1 to 45 reports of 32 bytes each,
in queue order. The report format is given in the *shamisen-ta Uplink
Timing-Advance and SINR Engine Specification*, section "Report Format". The
batch counter starts at 0 after a reset of eth_tx and counts every batch
started, including one that is cut short.

A batch starts when 45 reports are queued, or when REPORT_FLUSH_US
microseconds have passed since the first report that is not in a batch was
seen in the queue. A batch takes every queued report up to 45. The flush
timer stands at zero while a batch is sent, so a report queued meanwhile is
seen when the batch's frame ends and can wait up to REPORT_FLUSH_US plus one
frame of 45 reports. With REPORT_FLUSH_US = 0 every report leaves as soon as
the transmitter is free. The register holds at most 150, because a longer
wait would break the 1 ms report budget of the specification for a flush of
512 users at the lane limit (section "Report Latency").

The dropped-report counter in bytes 6-7 is the number of reports lost to a
full report queue since the queue was last reset (section 5.3), saturating at
65,535. It is sampled when the batch starts. Reports lost to a queue reset are
not counted there.

3.6 Timing Confirmations
========================

The host answers a timing proposal in a report with two register writes, which
it places in one request because entries run in order. TA_CONFIRM_SLOT is
written first with the effective slot. The write to TA_CONFIRM then carries the
user and the proposal sequence from word 4 of the report, and it is the write
that acts. It reaches the timing loop as a single-cycle strobe with the user,
the sequence and the slot held in TA_CONFIRM_SLOT. TA_CONFIRM_SLOT keeps its
value until it is written again or proc is reset, so several confirmations for
one slot need only one slot write. A write to TA_CANCEL carries the user and the
sequence of the proposal it withdraws. A write to USER_RELEASE ends the user's
period with a release report and clears its loop state. The strobes reach the
processing units in the order of the request entries.

The release clears the loop state when its strobe reaches the timing loop, and
a confirmed command that has not yet restarted the period is dropped with it.
The user's reports that the loop takes after the strobe fall into the two
groups below.

.. table:: Reports of a released user

   ==========================  ====================================================
   Report                      Outcome
   ==========================  ====================================================
   The release report (close   Flags 3, 4 and 7 clear, a zero step, sequence and
   reason 3), and a report     effective slot as held after the strobe. The filter
   closed in the strobe's      and every other field of the state are left as
   slot or up to 255 slots     they are.
   before it
   Any other report            Runs the loop from the cleared state, so the filter
                               starts from zero and a proposal can carry sequence
                               1. A proposal confirmed after the strobe restarts
                               the period at its effective slot as usual, even
                               when the release report comes between them.
   ==========================  ====================================================

The loop tells the two groups apart by the closing slot in word 0. A report
closed in the strobe's slot or up to 255 slots before it, taken while the
slot counter is less than 256 slots past that strobe, belongs to the first
group. Until the first report after the strobe, the loop keeps the strobe's
slot in place of the effective slot, and reports show an effective slot of 0.

The outcome of a confirmation or cancellation depends on the loop state of the
user when the strobe arrives, as listed below. The loop arithmetic is given in
the specification, section "Timing Loop Arithmetic".

.. table:: Outcome of TA_CONFIRM and TA_CANCEL

   ==========================  ====================================================
   Case                        Outcome
   ==========================  ====================================================
   TA_CONFIRM, the sequence    Pending is cleared and the command awaits its slot.
   equals the user's pending   The user's period restarts at its first update in a
   proposal                    slot at or after the effective slot, the report of
                               that period has flag 6, and the loop subtracts the
                               step with that report and sets flag 7.
   TA_CONFIRM whose effective  Accepted as above. The slot has already begun, so
   slot has already begun      the period restarts at the user's next update.
                               Reports that close before that update carry no
                               flag 6, and the loop leaves its filter and
                               proposal unchanged for them.
   TA_CANCEL, the sequence     Pending is cleared and no command is made.
   matches
   No pending proposal, or     Ignored. A TA_CONFIRM is counted in 0x001D and a
   another sequence            TA_CANCEL in 0x001E. This includes a proposal
                               withdrawn because a report found the user
                               disabled.
   ==========================  ====================================================

3.7 Transmit Order
==================

Response frames and report batches share the transmitter. When both are
waiting, the arbiter alternates between them, so a report batch waits for at
most one response frame (520 bytes of message, 4.5 us) and a response for at
most one batch (1,448 bytes, 11.9 us). A response frame is queued whole
before it starts, and a batch is started only with its reports in the queue,
so a frame is never stretched by an empty queue.

***************
4 Register Map
***************

4.1 Map
=======

Registers are 32 bits wide on a 16-bit word address. Fields not listed read as
zero and are ignored on write. The map is given below, with the reset value
applied by a reset of the register's domain.

.. table:: Register map

   ==============  ===================  ======  ======  ============  ==============
   Address         Name                 Domain  Access  Reset         Section
   ==============  ===================  ======  ======  ============  ==============
   0x0000          ID                   ctrl    RO      0x5354_4101
   0x0001          CONTROL              proc    RW      0             4.2
   0x0002          STATUS               ctrl    RO      -             4.2
   0x0003          SLOT_CONFIG          proc    RW      0             4.2
   0x0004          COMMIT               proc    RW      0             4.2
   0x0005          EPOCH_SLOT           proc    RW      0
   0x0006          REPORT_FLUSH_US      proc    RW      100           3.5
   0x0007          ENGINE_MAC_HI        ctrl    RW      0x0000_0253
   0x0008          ENGINE_MAC_LO        ctrl    RW      0x5441_0001
   0x0009          HOST_MAC_HI          ctrl    RW      0x0000_FFFF
   0x000A          HOST_MAC_LO          ctrl    RW      0xFFFF_FFFF
   0x000B          SLOT_NUMBER          proc    RO      -
   0x000E          RELEASE              ctrl    RO      0x0000_0202   4.2
   0x000F          SOURCE_COMMIT        ctrl    RO      see 4.2       4.2
   0x0010-0x001F   counters             proc    RC      0             4.3
   0x0020          TA_CONFIRM           proc    WO      -             4.2
   0x0021          TA_CANCEL            proc    WO      -             4.2
   0x0022          USER_RELEASE         proc    WO      -             4.2
   0x0023          TA_CONFIRM_SLOT      proc    RW      0             4.2
   0x0024          DETECT_THRESHOLD     proc    RW      2,048         4.2
   0x0025          TA_STEP_THRESHOLD    proc    RW      1,024         4.2
   0x0030-0x003F   timebase             proc    RW/RO   see 4.5       4.5
   0x0040          MDIO_COMMAND         ctrl    RW      0             4.2
   0x0041          MDIO_STATUS          ctrl    RO      0             4.2
   0x0042          MDIO_READ_DATA       ctrl    RO      -             4.2
   0x0043          MDIO_DIVIDER         ctrl    RW      4             2.3
   0x0044-0x0047   Ethernet counters    ctrl    RC      0             4.3
   0x0048          RX_CAPTURE           ctrl    RO      0             4.2
   0x0049          RX_CAPTURE_RETRAINS  ctrl    RO      0             4.2
   0x0100-0x01FF   left link            link_l  RW/RO   see 4.4       4.4
   0x0200-0x02FF   right link           link_r  RW/RO   see 4.4       4.4
   0x1000-0x13FF   user map             tables  WO      -             4.6
   0x2000-0x21FF   per-user settings    tables  WO      -             4.6
   0x3000-0x30FF   descriptors          tables  WO      -             4.6
   ==============  ===================  ======  ======  ============  ==============

An access to an address outside this map, a write to a read-only register and
a read of a write-only register or table are answered with BAD_ADDRESS and
have no effect. A read of a clear-on-read (RC) register returns its count and
clears it.

4.2 Register Fields
===================

The fields of the control registers are given below.

.. table:: Control register fields

   =================  ======  ==========================================================
   Register           Bits    Field
   =================  ======  ==========================================================
   CONTROL            0       engine enable
   CONTROL            1       left link enable
   CONTROL            2       right link enable
   SLOT_CONFIG        1:0     slot period (0 = 1 ms, 1 = 0.5 ms, 2 = 0.25 ms, 3 = 0.125 ms)
   COMMIT             15:0    on write, slot at which the idle table bank becomes active,
                              on read, slot of the last COMMIT write accepted
   COMMIT             16      on write, go (1 starts the commit, 0 only stores the slot)
   COMMIT             16      on read, active bank
   COMMIT             17      on read, commit pending
   EPOCH_SLOT         15:0    slot at which the period counters restart
   REPORT_FLUSH_US    15:0    flush time in us, 0 to 150, a write whose bits 15:0 exceed
                              150 stores 150
   SLOT_NUMBER        15:0    current slot
   TA_CONFIRM         8:0     user
   TA_CONFIRM         23:16   sequence of the proposal confirmed
   TA_CANCEL          8:0     user
   TA_CANCEL          23:16   sequence of the proposal withdrawn
   USER_RELEASE       8:0     user
   TA_CONFIRM_SLOT    15:0    effective slot of the next TA_CONFIRM
   DETECT_THRESHOLD   15:0    smallest LOG2Q(V[p]) - lf of a detected row, Q.10 log2
                              units (2,048 is a peak four times the floor)
   TA_STEP_THRESHOLD  16:0    smallest abs(filtered) that the timing loop proposes,
                              Q6.10 bins (1,024 is one bin)
   =================  ======  ==========================================================

RELEASE and SOURCE_COMMIT identify the bitstream and hold constants, so a
reset does not change them. Their fields are given below.

.. table:: Identification register fields

   =============  ======  ==============================================================
   Register       Bits    Field
   =============  ======  ==============================================================
   RELEASE        7:0     minor release number, 2
   RELEASE        15:8    major release number, 2
   RELEASE        16      the sources in rtl, flow or constraints had uncommitted
                          changes when the design was placed and routed
   SOURCE_COMMIT  31:0    first eight hex digits of the git commit that was placed
                          and routed
   =============  ======  ==============================================================

The commit and the dirty bit are held in 33 LUT4s (``g_identity`` in
``reg_bus``), one per bit, each with a constant function and no connected
input. The netlist always carries the unwritten values, so the commit changes
no cell, placement or route. After routing, the post-route step of
``make pnr`` and ``make pnr-retime`` writes the INIT of each LUT from the git
checkout, all ones for a 1 and all zeros for a 0, before the configuration is
packed. ``tools/source_id.py`` then reads the 33 LUTs back from the
configuration text at the placed locations and fails the run if they do not
give the commit and dirty bit of the checkout. A run outside a git checkout
writes SOURCE_COMMIT as 0xFFFF_FFFF with the dirty bit set.

Simulation of the RTL and of the synthesized netlist reads RELEASE as
0x0001_0202 and SOURCE_COMMIT as 0xFFFF_FFFF. A bitstream built from a clean
checkout reads RELEASE as 0x0000_0202.

DETECT_THRESHOLD and TA_STEP_THRESHOLD act as given in the specification,
sections "SINR and Detection" and "Timing Loop Arithmetic". Their reset values
are the thresholds of earlier versions of the engine.

STATUS collects levels from every domain. Each bit passes a two-stage
synchronizer into ctrl, so it lags its source by up to three ctrl cycles.

.. table:: STATUS

   ====  =========================================================
   Bit   Meaning
   ====  =========================================================
   0     PLL locked
   1     left link clock running
   2     left link up
   3     right link clock running
   4     right link up
   5     PPS valid
   6     holdover
   7     active table bank
   8     commit pending
   9     processing-domain bridge ready
   10    left link bridge ready
   11    right link bridge ready
   ====  =========================================================

Bits 2 and 4 are valid only while bit 1 or 3 is set. While a link clock is
stopped, bits 2, 4, 10 and 11 keep their last value and the clock monitor
refuses the link's accesses. Only a reset of the bridge from the ctrl side (a
ctrl reset or a TIMEOUT) then clears bit 10 or 11.

The MDIO registers are given below. A write to MDIO_COMMAND starts a
transaction and is answered BUSY while the previous one runs. One transaction
takes 65 MDC periods, 26 us at the default divider.

.. table:: MDIO registers

   ===============  ======  ==================================================
   Register         Bits    Field
   ===============  ======  ==================================================
   MDIO_COMMAND     29:28   opcode (01 write, 10 read)
   MDIO_COMMAND     25:21   PHY address
   MDIO_COMMAND     20:16   register address
   MDIO_COMMAND     15:0    write data
   MDIO_STATUS      0       transaction running
   MDIO_READ_DATA   15:0    data of the last read
   MDIO_DIVIDER     7:0     MDC half period in ctrl cycles, minus one
   ===============  ======  ==================================================

The receive capture registers are given below (section 2.2). RX_CAPTURE is
copied from eth_rx into ctrl by a handshake that repeats about every six ctrl
cycles, so a read shows the capture as it was up to 0.5 us earlier. Because
a read arrives over the receive path, RX_CAPTURE can only be read in LOCKED.
RX_CAPTURE_RETRAINS is held in ctrl and restarts only with a ctrl reset.

.. table:: Receive capture registers

   ====================  ======  ==========================================================
   Register              Bits    Field
   ====================  ======  ==========================================================
   RX_CAPTURE            1:0     state, 0 = SEARCH, 1 = LOCKED
   RX_CAPTURE            2       nibble order swapped, for the last frame that passed its FCS
   RX_CAPTURE            3       the probe tracks an RX_CTL edge (0 while it sweeps)
   RX_CAPTURE            4       the probe tap is below the data tap
   RX_CAPTURE            5       the probe follows an RX_CTL rise against a falling sample
   RX_CAPTURE            14:8    data tap in use, 0 to 127
   RX_CAPTURE            23:16   width in taps of the good run found by the last search, from
                                 the end of the range to the RX_CTL edge on the data side,
                                 128 when no edge was found
   RX_CAPTURE            30:24   probe tap in use, 0 to 127
   RX_CAPTURE_RETRAINS   31:0    searches started after a loss of lock since the last ctrl
                                 reset, saturating, not cleared by a read
   ====================  ======  ==========================================================

4.3 Counters
============

Every counter is 32 bits, counts one per event, saturates at 0xFFFF_FFFF and
is cleared by a read. Counters 0x0013, 0x0014 and 0x0017 to 0x0019 count
each link's event. When both links count in the same cycle, the second count
is added in the next cycle in which neither link counts, and at most 4,095
such underrun counts are held. The counters are listed below. The Ethernet
counters take their events from eth_rx, and an event that falls in a reset of
the receive queue is not counted.

.. table:: Counters

   =======  ======  ===============  ==============================================
   Address  Domain  Source           Event
   =======  ======  ===============  ==============================================
   0x0010   proc    host_if          report queued
   0x0011   proc    host_if          report dropped, queue full or in reset
   0x0012   proc    symbol_align     symbol declared missing
   0x0013   proc    symbol_align     late header dropped
   0x0014   proc    symbol_align     header of an unscheduled symbol
   0x0015   proc    symbol_align     CRC-failed symbol given a null pass
   0x0016   proc    symbol_align     good half of a symbol dropped because the
                                     other half failed its CRC
   0x0017   proc    symbol_align     link admitted
   0x0018   proc    symbol_align     link dropped
   0x0019   proc    symbol_align     link FIFO underrun
   0x001A   proc    window_map       saturated power update
   0x001B   proc    window_map       USER_RELEASE dropped, release queue of four
                                     full (flush backlog overflow)
   0x001C   proc    estimator        batch dropped, both staging halves busy
   0x001D   proc    ta_loop          TA_CONFIRM ignored, sequence not pending
   0x001E   proc    ta_loop          TA_CANCEL ignored, sequence not pending
   0x001F   proc    symbol_align     symbol given a null pass because a half was
                                     rolled back for link FIFO overflow
   0x0044   ctrl    host_if          frame accepted by the receive MAC and
                                     written to the receive queue
   0x0045   ctrl    host_if          frame for the engine with a bad FCS, a
                                     receive error, under 64 bytes or with a
                                     message over 520 bytes
   0x0046   ctrl    host_if          frame for the engine dropped because the
                                     receive queue was full
   0x0047   ctrl    host_if          accepted frame with a malformed request
   =======  ======  ===============  ==============================================

0x0013 counts one per header event that the aligner drops as late or behind
the expected symbol. The record of such a header and a drop at the trailer
limit are not counted, and a header whose symbol is not one of the last four
scheduled symbols is counted in 0x0014 instead (specification, section 8.2). A USER_RELEASE
counted in 0x001B makes no release report and leaves the period open, but it
still clears the user's loop state. The receive MAC judges the room in the
receive queue at the end of a frame's header, and a frame for the engine
without room is dropped and counted in 0x0046 only, whatever its FCS or
length.

4.4 Link Registers
==================

Each link has its own 256-word window, 0x0100 for the left link and 0x0200
for the right. The offset within the window is the link's local address. The
link counters wrap and are not cleared by a read.

.. table:: Link registers

   =========  ======  ========================================================
   Offset     Access  Field
   =========  ======  ========================================================
   0x00       RO      status (training, link up, frame locked, trained)
   0x01       RW      control, a write of bit 0 = 1 starts training again
   0x02       RO      CRC errors
   0x03       RO      header errors
   0x04       RO      random-access symbols
   0x05       RO      overflow drops (words refused, or no record or event room)
   0x06       RO      training passes
   0x07       RO      good pilot symbols, committed by the data FIFO
   0x08       RO      aborted symbols
   0x10-0x1C  RO      pair 0-11 and frame pair, window width [23:16],
                      bit offset [11:8], delay tap [6:0]
   =========  ======  ========================================================

Unmapped link offsets read as zero with status OK. A write to any offset
other than 0x01 is answered with BAD_ADDRESS and has no effect.

4.5 Timebase Registers
======================

The host interface forwards every address from 0x0030 to 0x003F to the
timebase unit, which holds the registers below. A read of 0x0039 to 0x003F
returns 0 with status OK. Only 0x0030, 0x0034, 0x0035 and 0x0038 take
writes, and a write to any other address of the unit is answered with
BAD_ADDRESS and has no effect. Tick counts are proc ticks of 10 ns, and
signed fields are in two's complement.

.. table:: Timebase registers

   =======  ================  ======  ===========  =====  ==================================================
   Address  Name              Access  Reset        Bits   Field
   =======  ================  ======  ===========  =====  ==================================================
   0x0030   PPS_CONTROL       RW      0x0000_0003  0      PPS input enable
                                                   1      header steering enable, used in the free and
                                                          holdover states only, by the first header error
                                                          of each slot
   0x0031   PPS_STATE         RO      0            1:0    state (0 free, 1 acquire, 2 locked, 3 holdover)
                                                   2      PPS valid, the state is locked
                                                   3      holdover
                                                   15:8   edges ignored while locked, saturating at 255
   0x0032   PPS_PHASE_ERROR   RO      0            31:0   grid phase at the last edge used, signed ticks
   0x0033   PPS_FREQ_ERROR    RO      0            31:0   averaged ticks per second minus 10^8, signed,
                                                          24 bits sign-extended
   0x0034   SLOT_LOAD         RW      0            15:0   write, slot number for the next grid step, read,
                                                          the number held
                                                   16     write, go (0 leaves the register unchanged), read,
                                                          a load waits for the next grid step
                                                   17     read, the last write with go was refused because
                                                          the engine was enabled
   0x0035   SLEW_LIMIT        RW      1,000        15:0   largest phase error slewed rather than stepped, ticks
   0x0036   HOLDOVER_SECONDS  RO      0            15:0   whole seconds in holdover, saturating
   0x0037   STEER_ERROR       RO      0            31:0   last header error used for steering, signed ticks,
                                                          16 bits sign-extended
   0x0038   PPS_TIMEOUT       RW      0x05F6_0874  31:0   ticks after the last edge used beyond which PPS is
                                                          lost and holdover starts, in every state after the
                                                          first edge (100,010,100 ticks, 1 s + 101 us)
   =======  ================  ======  ===========  =====  ==================================================

A load is taken only at a step of the grid, never at a free-running slot end.
The host writes SLOT_LOAD before the first PPS edge, which steps the grid, so
the loaded slot starts at that edge. A pending load also makes the next PPS
edge used step the grid in the locked state. A write with go while CONTROL
bit 0 (engine enable) is set is refused. It is answered OK, the held number
and bit 16 keep their values, and bit 17 reads 1 until a write with go is
accepted. A read of SLOT_LOAD returns the held number in bits 15:0. The states,
the discipline and the rules by which a PPS edge is used are described in the
specification, sections "PPS discipline" and "Edge qualification".
A phase error that is stepped rather than slewed restarts every open period.
The slot-end item of the slot before the step closes each of them with a
report, whose close reason is 4 unless the period's final slot had passed.
A PPS edge held as a candidate whose confirmation would step the grid
announces the step. The periods that the step would cut then close early
with close reason 4, at their last window in the slot before the expected
step or at that slot's end, and they stay closed if the step does not come
(specification, section "Edge qualification").

4.6 Host Tables
===============

The tables are written into the idle bank. A write is answered REFUSED while
the processing domain or its bridge is in reset, and BUSY from an accepted
COMMIT write until ctrl has seen the commit end. The table addresses are given
below.

.. table:: Host tables

   ===============  ===========================================  ==============
   Address          Contents                                      Words
   ===============  ===========================================  ==============
   0x1000-0x13FF    user map, 0x1000 + 16 x index + window          1,024
   0x2000-0x21FF    per-user settings, 0x2000 + user                512
   0x3000-0x30FF    descriptors, 0x3000 + 4 x index + word          256
                    (0 P0, 1 D1, 2 D2, 3 control)
   ===============  ===========================================  ==============

The index is the symbol index within the slot, 0 to 63, and the window is one
of the 16 windows of the symbol's delay profile. The user map entry has the
fields below. Window w of the burst holds bins 64w to 64w + 63, and the first
and last flags follow the bit-reversed window order given in the
specification, section "Window map".

.. table:: User map entry

   =====  ============  ============================================================
   Bits   Field         Meaning
   =====  ============  ============================================================
   8:0    user          user number
   9      valid         entry in use
   10     first         user's first window of this symbol
   11     last_in_slot  user's last window of the slot
   15:12  reserved      write 0
   31:16  active        window active in slot s when bit (s mod 16) is set
   =====  ============  ============================================================

The per-user settings word has the fields below. The period position of a user
in slot s is (cnt_P - phase) mod P, where cnt_P counts slots modulo P from
EPOCH_SLOT.

.. table:: Per-user settings word

   =====  ============  ============================================================
   Bits   Field         Meaning
   =====  ============  ============================================================
   3:0    shift         right shift of the combined power, 0 to 15
   7:4    period        period P minus 1, for P of 1 to 16 slots
   11:8   phase         0 to P - 1
   15:12  final         period position of the user's last sounding slot, below P
   16     enable        timing loop enable. A disabled user is still reported, but
                        gets no timing proposal, and a pending one is withdrawn.
   22:17  target        target bin of the timing loop, 0 to 63
   31:23  reserved      write 0
   =====  ============  ============================================================

The four descriptor words of a symbol index are given below. The reference of
element n is exp(j 2 pi theta(n) / 2^32) with theta(n) = P0 + n D1 + n (n - 1)
D2 / 2, taken modulo 2^32. Its phase is rounded down to 10 bits for the sine
and cosine table, and the received element is multiplied by the conjugate of
the reference.

.. table:: Descriptor words

   =====  =======  =====  ================================================================
   Word   Name     Bits   Field
   =====  =======  =====  ================================================================
   0      P0       31:0   start phase, 2^-32 turn
   1      D1       31:0   first phase step, 2^-32 turn
   2      D2       31:0   phase step increment, 2^-32 turn
   3      control  23:0   expected arrival of the symbol's header, ticks after the
                          slot start
   3      control  24     scheduled, the symbol index is expected in every slot that
                          uses this bank
   3      control  31:25  reserved, write 0
   =====  =======  =====  ================================================================

A commit makes the idle bank active at the start of the named slot. The host
sets every word it needs in the idle bank, writes COMMIT with go set, and
waits for the pending bit to clear before it writes the tables again. After
the commit the other bank is idle and holds the older contents, so the host
must write again every word that should differ.

The pending bit and the active bank reach ctrl through separate synchronizers,
so a single ctrl sample can show pending clear beside the old bank. ctrl
therefore keeps its own copy of the active bank, from which it writes the
other bank. The copy takes a new value only when the synchronized pair shows
pending clear and is the same in two successive samples. Table writes are
answered BUSY while any of the following holds, so none can reach a bank that
is active:

* a COMMIT write was accepted and the copy has not yet changed to the other
  bank,
* the synchronized pending bit is set,
* the last two samples of the pair differ,
* the copy differs from the synchronized bank.

These rules do not depend on the order in which the processing side changes
the two bits. The unit test ends commits with both bits in one cycle, with the
bank first and pending 16 proc cycles later, and with pending clearing 300 ns
before the bank changes.

******************
5 Access Rules
******************

5.1 Register Bridges
====================

Each access to a proc or link register crosses into the target domain and
back through a bridge made of two one-word dual-clock FIFOs, one for the
request and one for the answer. Only one access is in flight on the whole bus
at a time. Both FIFOs are reset as one unit, so a reset of either side clears
both halves of the handshake, and the bridge reports ready only when both
sides are out of reset and the reset handshake has completed. The handshake
of a link bridge waits for the link clock, so while that clock is stopped the
bridge keeps its ready level unless the ctrl side resets it (STATUS, section
4.2).

An access is answered REFUSED at once when its bridge is not ready, and an
access to a link is also refused when the clock monitor in proc reports that
the link clock has stopped. An access already in flight when the target
domain is reset is answered REFUSED. An access that gets no answer within
1,024 ctrl cycles is answered TIMEOUT, and the bridge is then reset from the
ctrl side. Until the target side has taken part in that reset, the bridge is
not ready and its accesses are refused at once. A write that is answered
REFUSED after it was sent, or TIMEOUT, may or may not have taken effect.

In the unit testbench, consecutive request entries start 0.6 us apart when
they access proc or link registers and 0.28 us apart when they access ctrl
registers or tables.

5.2 Domain Resets
=================

A reset of one domain alone has the effects listed below. The order of the
rows is the order of the data path.

.. table:: Effect of a reset of one domain

   ========  ==================================================================
   Domain    Effect seen at the ports and registers
   ========  ==================================================================
   eth_rx    The frame being received is lost. The receive queue is reset as
             a unit, and a request that was partly queued is discarded. A
             frame whose preamble starts in the first cycle after the reset is
             received normally.
   ctrl      The request being executed stops with no response, and the
             receive queue and the response queue are reset. A request that
             is arriving is lost with the rest of its frame, none of its
             entries run, and it is not counted. ENGINE_MAC, HOST_MAC, MDIO
             and the Ethernet counters return to their reset values, and
             every bridge is reset. A response frame being sent is cut short
             with a bad FCS. A request whose preamble starts in the first
             cycle after the reset is received and answered.
   proc      Every proc register and counter returns to its reset value, and
             the bridge and the report queue are reset. Queued reports are
             lost. A batch being sent is cut short with a bad FCS. An access
             to a proc register or table is refused until the bridge is out
             of reset.
   eth_tx    The frame being sent stops at once and is left without a valid
             FCS. The response queue and the report queue are reset, so their
             contents are lost, and the batch counter restarts at 0. A
             response that ctrl is writing is not sent, and the rest of its
             request still runs. A request that finds the response queue in
             reset waits and is answered once the queue is out of reset, also
             when the reset ends in the cycle in which the request starts to
             wait.
   link_l/r  The access in flight is answered REFUSED, and accesses are
             refused until the bridge is out of reset.
   ========  ==================================================================

No queue or bridge takes a transfer while the logic on either side of it is
in reset. An access that reaches the register bus in the first ctrl cycle
after its target domain leaves reset is answered REFUSED, because the bridge
handshake has not yet completed.

A reset also acts on the measurement data path behind the registers, as listed
below. The host tables are block RAM without a reset, so no reset changes
their contents. The eth_rx domain has no effect on the data path.

.. table:: Effect of a reset on the data path

   ========  ==================================================================
   Domain    Effect on tables, banks, measurement state and reports
   ========  ==================================================================
   proc      The tables keep their contents in both banks. Bank 0 becomes
             active and a pending commit is dropped, so if bank 1 was active,
             the older contents of bank 0 are live again until the host
             commits. CONTROL returns to 0, so no symbol is released until the
             engine and link enables are written again, and the links then
             rejoin through admission. The profile store, the period state
             and pending restarts of every user, and the loop state of every
             user (filter, pending proposal, awaiting command, sequence) are
             cleared in 512 proc cycles after the reset, so the next proposal
             of a user has sequence 1. Symbols and reports in flight are
             lost. The slot counter restarts at 0 with a free-running grid
             and the 1 ms setting until the next PPS edge steps the grid, so
             SLOT_LOAD must be written again before that edge to keep the
             slot numbering.
   ctrl      The data path runs on. Report batches leave with the reset
             addresses, from 02:53:54:41:00:01 to the broadcast address,
             until the host writes ENGINE_MAC and HOST_MAC again. ctrl learns
             the active bank again from the synchronized bank (section 4.6),
             and a commit that is pending stays pending.
   eth_tx    Queued reports are lost. Reports that arrive while the report
             queue is in reset are dropped and counted in 0x0011, but not in
             the dropped-report field of the batch header.
   link_l/r  The link's queued symbol words are lost and its training starts
             again. Its lanes are absent from every release until it rejoins,
             a symbol whose words were being read is summed from the other
             link alone, and each report of a period that holds such a symbol
             has flag 1 (reduced antennas). The link is counted once in
             0x0018 (link dropped), and 0x0017 (link admitted) counts its
             return. It rejoins through admission after it has trained again
             and link_up is high. With no other link running, the scheduled
             symbols become null items at their deadline and are counted in
             0x0012.
   ========  ==================================================================

After a link reset alone, the link rejoins whichever of its FIFO reset and
the fall of link_up reaches proc first. A returning link joins at the first
symbol whose header is stamped by the deadline and no more than 4 us after
the running link's header for the same symbol. A header stamped later does
not join, the symbol is released from the running link alone with flag 1, and
the link tries again at the next symbol (specification, section "Drop,
admission and rejoin").

A link that retrains after lost frame lock or four CRC failures, and a link
whose enable bit in CONTROL is cleared and set again, get no FIFO reset. The
entries in their FIFOs are discarded for at least 32 proc cycles after the
drop and until the header event FIFO is empty, and the link then rejoins
through admission as after a link reset. The drop is counted once in 0x0018.

5.3 Queues
==========

The queues of the host interface are listed below. Each is a dual-clock FIFO
that is reset as one unit by a reset of either of its domains.

.. table:: Queues

   =============  ==============  ===========  ==================================
   Queue          Domains         Size         When full
   =============  ==============  ===========  ==================================
   receive        eth_rx to ctrl  512 words    a new frame is dropped and counted
                                               unless 132 words are free
   response       ctrl to eth_tx  512 words    the next request waits
   report         proc to eth_tx  512 reports  the new report is dropped and
                                               counted
   =============  ==============  ===========  ==================================

A request frame takes at most 131 words of the receive queue and a response
at most 130 words of the response queue.

The first word of every frame in the receive and response queues carries a
start tag. When a queue is reset, its writer drops the rest of the frame it
was writing and starts again with its next frame, and its reader discards every
word up to the next start tag. The tail of a frame cut by a reset on the other
side is therefore never executed or sent. Each rule keeps such a tail out on
its own, and both are kept because the two sides see the reset at different
times. Each report is a single word of the report queue, so that queue has no
frames to cut and needs no tag.

*********************
6 Colliding Requests
*********************

Where two requests can meet on one address or resource, the outcome is given
below, or the statement that the order is free. The last column names the
unit that enforces the rule.

.. table:: Outcome of colliding requests

   ==========================================  ==========================================================  =============
   Requests                                    Outcome                                                     Unit
   ==========================================  ==========================================================  =============
   Back-to-back updates to one profile word    The second update adds onto the forwarded sum of the        profile_acc
                                               first, in stream order. The pipeline never stalls.
   A final-flagged update and a flush for      The period closes once. Whichever reaches the period state  window_map
   the same user                               first closes it and makes the report. The other finds the
                                               period closed and makes neither an update nor a report.
   A bank commit against a symbol in flight    The bank follows the symbol's slot. A symbol of a slot      symbol_align
                                               before the commit slot uses the old bank, and one of the
                                               commit slot or later the new bank, for both frames and its
                                               burst. Pending clears, and the banks swap, once no item of
                                               the old bank is left in flight.
   A host write to the idle bank against a     A write answered OK before the COMMIT write lands in the    host_if
   commit                                      bank that becomes active. From the COMMIT write until ctrl
                                               has seen the commit end (section 4.6), table writes are
                                               answered BUSY, and afterwards they land in the new idle
                                               bank.
   COMMIT with go while a commit is pending    BUSY, the pending commit is kept.                           host_if
   SLOT_LOAD with go in the cycle of a grid    The step takes the load pending before the write, if any.   timebase
   step                                        The written number waits for the next step.
   SLOT_LOAD with go and a write of CONTROL    The write that reaches proc first decides. A load written   timebase
   bit 0                                       while the engine is enabled is refused.
   A grid step against a symbol of the         A symbol decided in the cycle of the step keeps its         symbol_align
   restarted slot being decided                decision. One still waiting is armed again from the new
                                               slot start.
   A timing confirmation against a report of   The report is processed first, then the confirmation, when  ta_loop
   the same user in the same cycle             both reach the loop state in one cycle. Otherwise they act
                                               in arrival order.
   A TA_CONFIRM or TA_CANCEL between the       The order is free. The command may act on the loop before   ta_loop,
   close of a user's period and the report     or after the report of that period, and the report's flags  window_map
   of that period                              3, 4 and 7, step and sequence follow the order taken.
   A register access against a link reset      REFUSED when the reset comes before or during the access,   host_if
                                               its usual answer when the access completes first. A write
                                               refused in flight may or may not have taken effect.
   A data word refused by the full link FIFO   The symbol is rolled back whatever its CRC. Its record      link_rx,
   and a CRC match at the symbol's trailer     carries the overflow bit, and proc gives the symbol a null  symbol_align
                                               pass counted in 0x001F, not in 0x0015 or 0x0016.
   A full report queue against a new report    The new report is dropped and counted in 0x0011 and in the  host_if
                                               batch header. Queued reports are never overwritten.
   A clear-on-read counter against a           The read returns the count before the increment, and the    host_if
   hardware increment in the same cycle        counter restarts at 1. No event is lost.
   Two accesses of one request                 Executed in entry order, each finished before the next.     host_if
   Two requests                                Executed in arrival order, one at a time.                   host_if
   A response and a report batch for the       The arbiter alternates, the order is otherwise free.        host_if
   transmitter
   A MAC register write against a frame in     Free. A frame started before the new address reaches the    host_if
   flight                                      MAC keeps the address it started with.
   An MDIO command against a running           BUSY, the running transaction is kept.                      host_if
   transaction
   TA_CONFIRM and USER_RELEASE for one user    Executed in entry order, also when both wait behind a       window_map,
                                               report in the loop. A release clears a confirmation made    ta_loop
                                               before it. A confirmation made after it stands, and the
                                               slot-end item that takes the release leaves its restart
                                               pending.
   USER_RELEASE against a report of the user   The report is processed after the release. If it closed     ta_loop
   in the estimator                            in the slot of the strobe or an earlier one, it leaves the
                                               cleared state as it is and carries no proposal (section
                                               3.6).
   USER_RELEASE against the slot-end item of   A release that reaches window_map before the item is sized  window_map
   its slot                                    is flushed at that item. A later one is flushed at the
                                               next slot-end item, and its report then includes the
                                               symbols of the next slot. The report carries the slot of
                                               the strobe in either case.
   A TA_CONFIRM retried after a TIMEOUT        Exactly one takes effect. If the first write reached the    ta_loop
   answer, same sequence                       loop, the retry finds the proposal no longer pending and
                                               is ignored and counted in 0x001D. Otherwise the retry
                                               acts.
   A TA_CONFIRM for a proposal older than the  Ignored and counted in 0x001D. The newer proposal stays     ta_loop
   one pending                                 pending and can be confirmed with its own sequence.
   A TA_CONFIRM whose effective slot has       Accepted. The period restarts at the user's next update     window_map,
   begun, against updates of that slot         instead of at the slot boundary.                            ta_loop
   TA_CONFIRM_SLOT against a TA_CONFIRM        Executed in entry order. A TA_CONFIRM takes the slot held   host_if
                                               when its own entry runs.
   A DETECT_THRESHOLD or TA_STEP_THRESHOLD     Free. A row or report decided two or more proc cycles       estimator,
   write against rows being estimated          after the write uses the new value, and one decided         ta_loop
                                               earlier the old value. A write made while no period
                                               closes has a known outcome.
   A settings write of the enable bit against  The report uses the enable bit of the bank that closed its  window_map,
   a pending proposal                          period. A disabled report withdraws the proposal, and a     ta_loop
                                               TA_CONFIRM that arrives before that report still acts.
   ==========================================  ==========================================================  =============

*******************
7 Clock Crossings
*******************

The crossings of the host interface are listed below. Each is synchronized by
the shared FIFO or synchronizer modules, and each data path that is sampled
without a synchronizer is held stable for at least two destination cycles
before it is used, so its routed delay must stay below one destination period.

.. table:: Host interface crossings

   ===========================  ===============  ==============================================
   Signal                       Domains          Mechanism
   ===========================  ===============  ==============================================
   receive queue                eth_rx to ctrl   dual-clock FIFO, 512 x 36
   response queue               ctrl to eth_tx   dual-clock FIFO, 512 x 36
   response frame count         ctrl to eth_tx   9-bit Gray counter, counted one ctrl cycle
                                                 after the frame's last word is written
   report queue                 proc to eth_tx   dual-clock FIFO, 512 x 256
   dropped-report count         proc to eth_tx   16-bit Gray counter
   register bridges             ctrl to proc,    two one-word dual-clock FIFOs each
                                link_l, link_r
   ENGINE_MAC                   ctrl to eth_rx   update pulse, held bus sampled
   ENGINE_MAC, HOST_MAC         ctrl to eth_tx   update pulse, held bus sampled
   REPORT_FLUSH_US              proc to eth_tx   update pulse, held bus sampled
   frame events                 eth_rx to ctrl   toggle pulse, at most one per frame
   STATUS levels                any to ctrl      two-stage synchronizers
   commit pending, active bank  proc to ctrl     two-stage synchronizers, ctrl bank copy
                                                 changed only from two equal samples with
                                                 pending clear (section 4.6)
   table write port             ctrl             written on ctrl, read on proc in the units
   ===========================  ===============  ==============================================
