.. ----------------------------------------------------------------------------
.. verification.rst  Top-level test plan and testbench formats
.. ----------------------------------------------------------------------------

#######################################
shamisen-ta Top-Level Verification Plan
#######################################

.. contents::
   :depth: 2

****************
1 Testbench
****************

The top-level testbench drives ``rtl/top.v`` at its pins and compares every
report that leaves the engine with the bit-exact model, byte for byte. The RTL
is simulated with Verilator (``--timing``) together with behavioral models of
the ECP5 primitives that it instantiates. Each test case is a small TOML file
in ``tests/cases/top/``. The case builder ``model/scenario.py`` turns a case
into the host's programming sequence, both link element streams, the PPS
edges and the expected frames, using the model's own datapath functions
(``ref_corr``, ``fft1024``, ``power``, ``window_map``, ``profile_acc``,
``estimator``, ``ta_loop`` and ``report``). The testbench plays the streams at
bit level and logs every frame that the engine sends, and ``tb/top/check.py``
decides the verdict.

The parts of the testbench are listed below.

.. table:: Testbench parts

   ==============================  ===========================================================
   File                            Function
   ==============================  ===========================================================
   ``tb/top/tb_top.sv``            pins, oscillator, host program and PPS players, frame log
   ``tb/top/link_driver.sv``       one LVDS link at bit level with drift and per-pair skew
   ``tb/top/rgmii_phy.sv``         gigabit PHY, RXC edge-aligned with a clock-to-data offset,
                                   FCS check, MDIO slave
   ``tb/top/run_cases.py``         builds, runs and checks cases in parallel
   ``tb/top/check.py``             frame, response and report comparison
   ``tb/top/check_capture.py``     receive capture checks against the PHY's eye
   ``tb/top/coverage_report.py``   line coverage of ``rtl/`` from Verilator runs
   ``tb/icarus/tb_icarus.v``       four-state run of the control outputs after reset
   ``tb/ecp5/*.v``                 behavioral primitive models
   ``model/linkgen.py``            link element streams, headers, CRC-32, stalls
   ``model/hostproto.py``          host protocol frames and FCS
   ``model/scenario.py``           case builder and expected reports
   ``model/capture.py``            PHY receive timing, eye of the data pins, receive capture cases
   ==============================  ===========================================================

********************************
2 Stimulus and Primitive Models
********************************

2.1 Links
=========

Each link is driven at 400 Mb/s per pair, one 24-bit element per period of
the forwarded clock. The clock edge lies in the middle of each bit. Element k
has its rising clock edge at

   t(k) = t0 + 5 ns x (k - 1e-6 x (p x k + r x 5e-6 x k^2 / 2))

where p is the link's frequency offset in ppm against the oscillator and r
its drift in ppm per millisecond. Each pair is delayed by a static skew. Pairs
share a few skew values per case, because every distinct edge time costs the
simulator a full evaluation of the design. A skew above half a bit (1.25 ns)
moves a pair's bit offset, which the receiver must find in training. Idle
elements alternate between the two training words by absolute element
number, so the idle pattern is continuous through stalls and gaps.

A stopped clock is a run of element periods without a rising edge, with the
data pairs held. Where a case gives ``restart_high_ps``, the first pulse after
a stop is high for that long only (1 ns in the restart cases), as a source
may give a runt pulse when its clock returns. A stop in ``cuts`` may start
inside a symbol. That half then ends at the stop, the link sends idle once
its clock returns, and the case builder leaves the half and every later half
of that link out of the releases until the rejoin slot of the stop.

2.2 Ethernet PHY and host
=========================

The PHY model runs its own 125 MHz RXC with a frequency offset. Its receive
clock delay is off, as the pin plan assumes, so data and RX_CTL change at the
RXC edges. The clock insertion from the RXC pad through the DCCA and the
primary network to the IDDRX1F cells has no published figure, and it is
modelled at the pins as the clock-to-data offset: each data edge leaves the
PHY that long ahead of the RXC edge that launches it, so the IDDRX1F sees its
clock that much later than its data. The offset leaves out the 127 taps of
the RXC delay cell, which the DELAYG model of the top level adds (3.175 ns at
the default tap). Each of the five pins adds a static
skew within the PHY skew of the pin plan (0.5 ns either way). A pin that
toggles reads a random bit from the IDDRX1F hold time before its edge to the
setup time after it (197 ps and 305 ps, the grade 8 figures of the receive
budget), so a sample inside that window is as uncertain as in the device. A
pin that does not toggle stays steady. The offset can drift by a step at the
end of every frame or at a rate in time, and the host program can change
every setting while no frame is queued.

The receive settings are listed below. A case gives them in a ``[phy]``
table. Where a case gives none, the case builder draws the offset over one
RXC period and each pin skew within 0.25 ns from the case's seed, so the
CI cases train at offsets spread over the whole period.

.. table:: PHY receive settings

   ========================  ========================  ============================================
   Plusarg                   ``[phy]`` key             Meaning
   ========================  ========================  ============================================
   ``+phy_offset_ps``        ``offset_ps``             clock-to-data offset, any value, in ps
   ``+phy_skewK_ps``         ``skews_ps``              static skew of RXD[K] (K = 0 to 3) and
                                                       RX_CTL (K = 4), within 500 ps
   ``+phy_drift_frame_ps``   ``drift_frame_ps``        offset step at the end of every frame
   ``+phy_drift_us_ps``      ``drift_us_ps``           offset drift per microsecond
   ``+phy_setup_ps``         ``setup_ps``              window after a pin edge, 305 ps
   ``+phy_hold_ps``          ``hold_ps``               window before a pin edge, 197 ps
   ``+phy_ppm``              ``phy_ppm`` in ``links``  RXC frequency offset in ppm
   ========================  ========================  ============================================

RXC can also be held off from configuration or stopped once inside a frame,
with the plusargs below, which the case builder sets from ``rxc_absent_us``
and ``rxc_stops``. While RXC is stopped the data pins run on. For a stop the
builder queues two 512-byte filler frames at the arming time, so that RXC
stops 1 us into the first of them, and 40 training fillers 2 us after RXC is
back. The first pulse after a stop or after the absence is high for
``restart_high_ps`` when the case gives it.

.. table:: RXC stop settings

   ============================  ================================================================
   Plusarg                       Meaning
   ============================  ================================================================
   ``+phy_rxc_absent_ns``        no RXC edge from configuration until this time
   ``+phy_rxc_stop_ns``          time from which the stop waits for RX_CTL to rise
   ``+phy_rxc_stop_delay_ns``    time from that rise to the stop
   ``+phy_rxc_stop_length_ns``   length of the stop
   ``+phy_rxc_first_high_ps``    high time of the first pulse after the stop or absence
   ============================  ================================================================

The receive capture drops every frame of its search, which takes up to 40
frames after a reset of eth_rx or a loss of lock. The host program therefore
starts with 40 filler frames at 12 us, once eth_rx has left its power-up
reset, and sends 40 more after every eth_rx reset of a case before its next
request. A filler is a 64-byte frame with a random payload, sent to a
unicast address (02:00:5e:10:00:fe) and EtherType (0x88B6) that the engine
ignores. It changes no counter and draws no answer whether the capture
searches or is locked, so the model's responses and counters stay exact and
no case needs to know when the capture locks. The first request of every
case is the 41st frame after the power-up reset, which checks the bound of
the search at the case's own offset.

Transmit data are sampled at each TXC edge, as by a PHY with its transmit
delay off. Every transmitted frame is checked for preamble, SFD, FCS and
TX_ER, and TXC must keep its 8 ns period. The transmit pins are watched only after ``rst_eth_tx`` has
been released once, because the device clears its flops at configuration
while the simulation starts them at random values.

The host program sends each request frame and waits for its response before
the next. It first writes the MAC addresses to the engine's reset address,
then the slot configuration and SLOT_LOAD, all 64 descriptors, the user map
of every used symbol index, the per-user settings, COMMIT naming the first
traffic slot, and CONTROL. A PPS edge then steps the slot grid to the loaded
slot, so the case builder knows the time of every slot start.

The PHY model also answers clause 22 management frames at PHY address 1.
It holds 32 registers, of which registers 0 to 3 start at 0x1140, 0x796D,
0x5354 and 0x4101 and the others at 0. It takes each bit from the engine on
the rising MDC edge. In a read it drives the second turnaround bit and each
data bit 100 ns after the rising edge that ends the bit before, so that the
engine samples it on the following rising edge, and it releases MDIO after
the last data bit. A frame with a start field of 00, an unknown opcode or a
first turnaround bit driven low is counted as an MDIO error, and the
testbench fails the run if the engine and the PHY drive MDIO at once. The
MDIO pin has a pull-up, so a read of an absent PHY returns all ones.

A case may give DETECT_THRESHOLD and TA_STEP_THRESHOLD, which the host then
writes after the slot configuration. A threshold action writes both again
during the traffic, in a slot's idle time after its reports have been
decided, and the model applies the new values from that point on.

2.3 Primitive models
====================

The primitive models follow the documented behaviour of each primitive. The
behaviour that the RTL relies on is given below.

.. table:: Primitive models

   ============  ===============================================================================
   Model         Behaviour
   ============  ===============================================================================
   IDDRX2F       samples D on both ECLK edges, Q0 is the oldest bit of each SCLK word,
                 each ALIGNWD rising edge moves the word boundary one bit earlier, a D change
                 less than 60 ps before an edge gives a random bit
   IDDRX1F       Q0 is the rising-edge bit and Q1 the following falling-edge bit
   ODDRX1F       D0 leaves in the high half of SCLK and D1 in the low half
   CLKDIVF       DIV 2.0 or 4.0, CDIVX rises with an ECLK rising edge, ALIGNWD slips one cycle
   ECLKSYNCB     ECLKO follows ECLKI, STOP taken while the clock is low
   DCCA          CLKO follows CLKI, CE taken while the clock is low
   DELAYF        25 ps per tap, or ``+delay_tap_ps`` for every delay cell of a run, taps 0 to
                 127 from DEL_VALUE, MOVE rising edge steps one tap (DIRECTION 0 adds delay),
                 LOADN reloads DEL_VALUE, CFLAG at either end
   DELAYG        DEL_VALUE taps of the DELAYF tap in USER_DEFINED mode, no delay in the other
                 modes
   EHXPLLL       outputs at the VCO frequency over their dividers, LOCK after 64 steady
                 input cycles
   OSCG          310 MHz over DIV
   ============  ===============================================================================

********************
3 File Formats
********************

The case builder writes the files below into the case's work folder, and the
testbench reads them.

.. table:: Files between the case builder and the testbench

   ==================  ===========================================================================
   File                Contents
   ==================  ===========================================================================
   ``link_l.hex``      left link element stream, one 32-bit record per line after a comment line
   ``link_r.hex``      right link element stream, same format
   ``host.txt``        host program, one command per line
   ``pps.txt``         PPS pulses, rise and fall time in ns per line
   ``plusargs.txt``    simulator arguments: stream files, clock offsets, skews, end time
   ``expected.json``   expected responses and reports, report deadlines, MAC addresses
   ``tb_frames.txt``   written by the testbench: every frame sent and received, errors, port
                       checks in reset (section 4.1), end
   ==================  ===========================================================================

A link stream record is one of the four kinds below.

.. table:: Link stream records

   ==============  ==============================================================
   Bits 31:28      Meaning
   ==============  ==============================================================
   0               one element, bits 25:24 frame bits (rising, falling), 23:0 data
   1               bits 27:0 idle elements
   2               bits 27:0 element periods with the forwarded clock stopped
   15              end of stream, the link then sends idle
   ==============  ==============================================================

The host program has the commands below.

.. table:: Host program commands

   =====================  ==========================================================
   Command                Action
   =====================  ==========================================================
   ``at NS``              wait until the absolute time NS
   ``pause NS``           wait NS
   ``send HEX``           send one frame, preamble and FCS included
   ``train COUNT SIZE``   once eth_rx is out of reset, send COUNT filler frames of SIZE
                          bytes without preamble
   ``phy NAME VALUE``     once no frame is queued, change one PHY receive setting
   ``reset DOMAIN NS``    force a reset of the domain for NS and wait until it ends
   ``wait SEQ NS``        wait for the response with sequence number SEQ, fail after NS
   ``during DOMAIN NS``   wait until the domain is in reset, fail after NS
   ``release DOMAIN NS``  wait until the domain's reset ends, so the next frame starts at
                          the first receive clock edge after it, fail after NS
   ``sized NS``           wait until ``window_map`` reports a slot-end item sized, fail
                          after NS
   ``end``                end of the program
   =====================  ==========================================================

A case file gives the slot setting, the links, the symbols of the schedule,
the users and the host actions by slot. The fields that place faults are
listed below.

.. table:: Fault fields of a case file

   ==========================  ======================================================================
   Field                       Meaning
   ==========================  ======================================================================
   ``stops``                   a link clock stopped in a slot for a time
   ``cuts``                    a link clock stopped in a slot for a time, which may start inside a
                               symbol, with the slot from which the link is expected back
   ``restart_high_ps``         high time of the first clock pulse after a stop of a link clock or
                               RXC, a whole pulse when 0
   ``rxc_stops``               RXC stopped inside a frame, by slot, arming time and length (one a
                               run)
   ``rxc_absent_us``           RXC absent from configuration until this time
   ``absent``                  slots in which a link that runs again is still training and is left
                               out of every release
   ``crc_errors``              a symbol half with a bad CRC
   ``missing``                 a symbol skipped, sent with a bad header type or sent 12 us late, or
                               sent whole and rolled back by both link FIFOs for overflow, which the
                               model nulls
   ``late_halves``             one link's half of a symbol sent a given time late, at least 1 us past
                               its deadline, and left out of the release
   ``stretched``               one link's half of a symbol with a given time of idle elements in the
                               middle of its payload, so its record comes at least 1 us after the
                               trailer limit, and left out of the release
   ``[[reset]]``               a domain reset: domain, slot, time, trigger, delay, release mode,
                               length, ``hold_up_ns``, the rejoin slot of a link, the symbol whose
                               burst a proc reset hits and the slots at which traffic resumes
   ``holdover``                PPS_TIMEOUT, the rate of the front end's slot grid against the
                               oscillator, and the slot at which PPS returns
   ``right_delay_step_ns``     change of the right link's lag in every slot
   ``latency_tolerance``       tolerance of the latency field, if not the default
   ``glitches``                200 ns PPS pulses by slot and time, which the model ignores
   ``pps_delay_us``            first PPS edge this much later than the host program needs
   ``pps_lock``                a second PPS edge ``after_s`` seconds and ``error_ns`` after the
                               first, which locks the timebase and steps the grid to the slot
                               start nearest it
   ``links_stopped``           both link clocks stopped over the whole run, for cases without
                               symbols
   ``pps_pairs``               PPS edges by slot and ticks after its planned start, each followed
                               one slot later by an edge that confirms it while the timebase
                               acquires and steps the grid to the slot after the first edge's
   ``control_first``           in a proc ``[[reset]]``, CONTROL written before the slot setting and
                               SLOT_LOAD when the engine is programmed again
   ==========================  ======================================================================

The host actions that meet a fault are listed below, besides register reads
and writes, confirmations, cancellations and releases.

.. table:: Host actions for faults

   ===============  ===========================================================================
   Action           Host program
   ===============  ===========================================================================
   ``in_reset``     waits until a domain is in reset
   ``after_reset``  waits until a domain's reset ends, so the next request starts in its
                    first cycle
   ``marker``       an ID read that releases a reset, then a read that must be refused in the
                    first ctrl cycle after it
   ``reads``        a request of many reads, which a reset may cut so that it is not answered
   ``macs``         the MAC addresses set again after a ctrl reset, sent to the reset address
   ``steer_error``  a read of STEER_ERROR against the modelled steering loop
   ===============  ===========================================================================

A case can state report fields itself in ``[[expect]]`` tables, each naming
a user, a closing slot and a reason. Such a table can give the close reason,
report flags that must be set or clear, the step, or ``fresh_loop``, which
asks for the proposal that a cleared loop state makes from that report (flags
3 and 4, step and sequence). The checker applies every table to the model's
report and to the engine's, so a fault that the model shares is still found.
``check_grid`` compares every slot start from the warm-up slot to the end of
the run with the planned grid, number and holdover flag included, within
``grid_tolerance_ns`` (40 ns unless given). A slot start is logged up to 25 ns
after the planned one, because of the PPS synchronizer and the step lag.

A confirmation or cancellation sent with ``meets_mark`` meets a close that
``window_map`` has marked and whose row has not yet reached the loop. The
model passes a report through the loop when its close is marked, while the
engine does so when the row has been estimated, so the case builder also
writes the user's reports with the command taken first. The checker accepts
either order for all of the user's reports from that close on, and it fails
the case unless the log shows the command reaching the loop after the
slot-end item of that slot and before the report. A confirmation or
cancellation with ``after_sizing`` waits as a release does.

Any other confirmation or cancellation sent within 1 ms of a close that
``window_map`` marked (close reasons 1 to 4) may reach the loop on either
side of that report, which the interface allows. The case builder writes
the user's reports in both orders, and the checker takes the order that the
loop log shows: the user's first command logged at or after the send time
against the report of the marked slot. Where the command would find no
pending proposal if taken first, the builder can predict only the model's
order, and the checker fails the case if the log shows the other.

A release with ``meets_report`` reaches the loop ahead of the user's report
that closed earlier in the strobe's slot and is still in the estimator. The
case builder passes that report through the loop again behind the release.

``check_grid`` stops at ``grid_last_slot`` when the case gives it.
``flush_within_us`` asks every report with close reason 2 to leave within
that time of the first logged slot-end item of its closing slot. A read
action can give ``mask``, and a ``[load]`` group can give ``also_after``,
which puts each of its users in the same window of the symbol that many
places later as well.

A read action can also give ``data_range``, the signed range of the value,
or ``edge_phase``, the number of a PPS edge in time order (0 for the first).
The value must then equal the grid phase at that edge, taken from the
logged slot starts and wrapped into half a slot either way. The grid before
the edge is the last slot start ahead of the edge's step, and the slot
before it must have the case's length. The grid that the step sets lies one
slot before the first slot start after the step, because the testbench logs
a step later in its slot than an ordinary slot start. A ``writes`` action
sends one request of writes, given as address and data pairs in ``entries``,
with ``status`` for every entry or ``statuses`` for each.

A release sent with ``after_sizing`` waits until ``window_map`` has sized a
slot-end item ahead of it. The case builder flushes a release at the first
slot-end item sized after the strobe and refuses a strobe within 5 us of a
slot end or within 60 us after a slot whose last symbol ends less than 30 us
before the slot end, where the sizing could fall on either side of it.

A symbol whose link clock is stopped over its whole length is not sent on
that link, and the model releases it with the other link alone (reduced
antennas). A symbol that overlaps the edge of a stop is refused by the case
builder, because the engine may or may not see the link as running then.

The testbench also logs every slot start of the timebase (``slot`` lines
with the time, number, step and holdover) and, for the order check, every
slot-end item taken by ``window_map``, every report taken by ``ta_loop`` and
every confirmation and cancellation that reaches it (``loop`` lines).

At the end of a run the testbench adds three monitor lines to
``tb_frames.txt``. Two give the peak fill of each link's data FIFO, counted
on its write side where words are refused and not while that side is held in
a FIFO reset, and the number of link cycles in which a word was refused. The third gives the symbols released into the
lanes, their elements (N times four per present link) and the times of the
first and last release. The netlist run writes no monitor lines.

A domain reset is given to the simulator as ``+resetK_domain``,
``+resetK_start_ns`` and ``+resetK_length_ns`` (K from 0 to 7). The testbench
forces that domain's reset request in ``rtl/top.v`` high for the given time,
so the domain's own synchronizer starts and ends the reset. The link
counters restart with their link domain, so a case with a link reset does
not compare them. The further settings below place a reset in mid-traffic
and end it so that an access meets the first cycle after it.

.. table:: Settings of a forced reset

   ========================  ===================================================================
   Plusarg                   Meaning
   ========================  ===================================================================
   ``+resetK_trigger``       after the start time, wait for ``burst`` (an accumulator update),
                             ``batch`` (an accumulator emit to the estimator), ``request`` (the
                             command parser executing an entry), ``rx_frame`` or ``tx_frame``
                             (RX_CTL or TX_CTL high at the pins), then force
   ``+resetK_delay_ns``      wait this long after the trigger
   ``+resetK_release``       ``time`` ends the reset after its length, ``marker`` ends it
                             ``+resetK_release_ns`` after the register bus takes a read of
                             address 0, ``wait`` ends it when a request waits for a response
                             queue that is in reset
   ``+resetK_hold_up_ns``    for a link reset, hold that link's ``link_up`` in proc high this
                             long, so the aligner sees the FIFO reset first
   ========================  ===================================================================

A marker request holds a read of ID followed by a read of a proc or link
register. The read of ID comes six ctrl cycles before the next entry reaches
the register bus, and the proc and link units leave reset five of their
cycles after the request ends, so a release 175 ns after the marker puts the
second read into the first ctrl cycle after the units leave reset. The
testbench logs the cycle count of every such access, and the checker needs
it to be 1.

********************
4 Checks
********************

A case passes only if every check below holds.

.. table:: Checks of one case

   ==============================================  ===============================================
   Check                                           Failure message names
   ==============================================  ===============================================
   simulation reaches its end time, exit code 0    crash, fatal error or wall-clock limit
   every frame has preamble, SFD, FCS, no TX_ER    frame number and time
   every frame is sent to the host from the        frame number and both addresses
   engine address (the first response may use
   the reset address)
   one response per request, entries echoed,       request, entry, address, status or data
   status OK unless the case expects otherwise
   host program done before the PPS edge           end time of the program
   report batch numbers increase by one            both batch numbers
   no dropped reports                              frame number and counter
   every expected report arrives once, no other    user, closing slot, every differing field
   report, all 32 bytes equal                      with the unit likely at fault
   every report leaves within 1 ms of the last     user, slot, time and deadline
   pilot of its period, close reason 2 excepted
   a broken frame only where a reset may cut one,  frame number, or the reset that cut nothing
   and one where a reset hits a frame being sent
   no response to a request cut by a reset         sequence number
   reset addresses only between a ctrl reset and   frame number and both addresses
   the host setting the addresses again
   no access answered OK after its target was      target domain
   reset during it
   an access in the first ctrl cycle after a       domain, address and the cycle counts seen
   reset where the case asks for one
   a frame whose RX_CTL leaves the PHY within      domain, release time and the delay seen
   9.6 ns of an eth_rx reset's end (one RXC
   period ahead, 1 ns lead, 0.5 ns skew, 0.1 ns
   poll) or 38 ns of a ctrl reset's end, where
   the case asks
   no MDIO frame error and no MDIO contention      count of errors
   no link data FIFO refuses a word, unless the    link and number of cycles
   case fills one on purpose
   symbols released equal the symbols sent (cases  both counts
   with ``check_load``)
   report fields stated in ``[[expect]]`` hold on   model or engine, user, slot, field and the
   the model's report and on the engine's          stated reason
   slot starts on the planned grid (cases with     slot, planned and logged time, number or
   ``check_grid``)                                 holdover flag
   a command with ``meets_mark`` reaches the loop  user, command, the times of the mark, the
   between the mark and the report, and the        command and the report
   user's reports follow one of the two orders
   no port side in reset shows ready or valid or   port, time, clock, edge within the reset and
   takes a transfer (section 4.1)                  since the clock started, reset terms, values
   ==============================================  ===============================================

The last pilot of a period is the end of the user's last symbol for close
reasons 0 and 4, the expected arrival of the missing or failed final symbol
for reason 1, and for reason 3 the later of the user's last symbol and the
host's USER_RELEASE write. A report closed by the slot-end flush (reason 2)
has no deadline, because the specification lets a period that the host's
schedule leaves open end more than 1 ms after its last pilot. The checker
prints the worst time from the last pilot to the report for each close
reason, the FIFO peaks and the release count of every run.

Reports are matched by user number and closing slot, so the order of reports
between batches is free. A report that may be lost to a reset (reports queued
within 100 us before an eth_tx reset that cuts a frame) is optional, and if
it arrives it must still match. A report whose loss the specification states,
such as those of a symbol whose burst a proc reset hits, is not expected, and
its arrival fails the case. The mean link latency field is the only field
compared with a tolerance, of 6 units of 5 ns. The capture stamp is taken
from a tick count passed through a two-flop synchronizer (one tick, 2 units),
the slot grid starts after the PPS synchronizer (one tick, 2 units), and the
clock phases of the link, oscillator and PPS give up to one more tick.

4.1 Ports in Reset
==================

Every dual-clock FIFO side, both halves of each register bridge and the
receive MAC's write into the host receive FIFO are watched at every rising
edge of their own clock. A side is in reset at an edge where its domain reset
(the synchronizer output in ``rtl/top.v``), the reset copy of the unit on
either end of the port or the side's own local copy is asserted. It is also
in reset from configuration until its domain reset first asserts, because
the specification holds every domain in reset from configuration
(*shamisen-ta Specification*, clocks section, Resets). At such an edge the
side must show neither ready nor valid, and the FIFO must neither push nor
pop. An edge in the same time step as the assertion of a reset races that
assertion, as an asynchronous assertion does in the device, and is not
counted as in reset. The checks run in every case on the RTL. The netlist has no FIFO
hierarchy, so the netlist run logs that they were not run and the checker
says so in its output.

Each violation is logged with its time and clock, the number of the edge
within the reset (1 for the first edge at which a term is asserted), the
number of the edge since the clock last started (after a gap of more than
three periods), the reset terms and the values seen. The first 20
violations of a port are logged and all are counted. The checker fails the
case on any violation, on a port that was never in reset, on a missing port
summary and on a port line that it cannot read.

The ports are listed below. X stands for ``l`` and ``r``, and B for the
bridges ``proc``, ``link_l`` and ``link_r``, whose targets run on proc with
``rst_proc_host`` and on each link with ``rst_link_X_host``. Copy means the
side's own local copy in ``fifo_reset.v``.

.. table:: Ports checked in reset

   ============================  ==========  ======================================  ===========================  ==============================
   Port                          Clock       Reset terms                             Ready or valid               Transfer
   ============================  ==========  ======================================  ===========================  ==============================
   ``rx_fifo_write``             eth_rx      ``rst_eth_rx``, MAC copy, copy          ``wr_ready``                 push
   ``mac_rx_write``              eth_rx      ``rst_eth_rx``, MAC copy, copy          MAC ``fifo_valid``           push
   ``rx_fifo_read``              ctrl        ``rst_ctrl``                            ``rd_valid``                 pop
   ``response_fifo_write``       ctrl        ``rst_ctrl``                            ``wr_ready``                 push
   ``response_fifo_read``        eth_tx      ``rst_eth_tx``                          ``rd_valid``                 pop
   ``report_fifo_write``         proc        ``rst_proc``, ``rst_proc_host``, copy   ``wr_ready``                 push
   ``report_fifo_read``          eth_tx      ``rst_eth_tx``, framer copy, read and   ``rd_valid``                 pop
                                             status copies
   ``link_X_symbol_write``       link_X      ``rst_link_X``, ``rst_link_X_core``     ``wr_record_free`` above 0   word or record taken
   ``link_X_symbol_read``        proc        ``rst_proc``, ``rst_proc_link_X``,      data or record valid         data pop or record taken
                                             copy
   ``link_X_event_write``        link_X      ``rst_link_X``, ``rst_link_X_core``     ``wr_ready``                 push
   ``link_X_event_read``         proc        ``rst_proc``, ``rst_proc_link_X``,      ``rd_valid``                 pop
                                             copy
   ``B_bridge_start``            ctrl        ``rst_ctrl``                            ``ready``                    request pushed
   ``B_bridge_request_write``    ctrl        ``rst_ctrl``                            request FIFO ``wr_ready``    push
   ``B_bridge_request_read``     target      target domain reset and unit copy       request FIFO ``rd_valid``    pop
   ``B_bridge_target``           target      target domain reset and unit copy       ``target_req``               response pushed
   ``B_bridge_response_write``   target      target domain reset and unit copy       response FIFO ``wr_ready``   push
   ``B_bridge_response_read``    ctrl        ``rst_ctrl``                            response FIFO ``rd_valid``   pop
   ============================  ==========  ======================================  ===========================  ==============================

The bridge's synchronous abort is not a reset term, because it is no reset of
the logic behind either side.

Each check was seen to fail on a planted input. With ``--plant-ports N`` the
runner plays a case to 5 us and forces the ready or valid of every port for
one edge, the N-th of its power-up reset, and it passes only if each of the
33 checks reports that edge, for example::

   $(PYTHON) tb/top/run_cases.py --plant-ports 16 --sim build/tb/top/obj/Vtb_top \
       --work build/tb/plant tests/cases/top/short_stalls.toml

The planted run is not part of ``make test``. The checker's reading of the
port lines is tested in ``model/tests/test_check.py``, which is.

********************
5 Tests
********************

5.1 Top-level cases
===================

The top-level cases are listed below. Cases marked CI run in ``make test``.
A case marked open describes a test that the case builder or the RTL does not
support yet, and is listed by the runner without being run. A case marked
miss is a known miss, which runs and is reported with its messages and its
cause, and does not fail the run.

.. table:: Top-level cases

   ============================  ======  ======  =========================================================
   Case                          Run     Status  What it checks
   ============================  ======  ======  =========================================================
   ``short_stalls``              CI      ready   short pilots (N = 48, 96) with idle stalls inside the
                                                 payload, four users, one-slot periods
   ``drift_skew``                CI      ready   links at +100 and -100 ppm with drift, oscillator and PHY
                                                 offsets, pair skews up to 1.6 ns, right link 2 us late
   ``multi_port``                CI      ready   users with two to four ports in one symbol (back-to-back
                                                 updates of one word), periods of 2 and 4 slots, phases
   ``comb_n_below``              CI      ready   N of 72, 300 and 576 on combs 2 and 4, users in windows
                                                 w and w + 8, pilot width changing within a period
   ``full_scale_ci``             CI      ready   full-amplitude user at N = 1,024, 16 updates per word,
                                                 shift 3
   ``full_scale_16``             full    ready   full-amplitude user in every symbol of 16 slots at full
                                                 load (80 updates per word, shift 6), 16 users per symbol
   ``crc_null``                  CI      ready   CRC errors on both halves of a symbol (null pass closes a
                                                 period, reason 1), random-access symbols in between
   ``sparse_release``            CI      ready   period closed by the slot counter (reason 2) and by
                                                 USER_RELEASE (reason 3)
   ``ta_confirm``                CI      ready   command confirmed nine slots after the proposal, taking
                                                 effect in the middle of a period, user moves by the step
   ``link_clock_stop``           CI      ready   left link clock stopped for 100 us: its register read and
                                                 write refused, the right link answered, left link back
   ``link_clock_restart``        CI      ready   each link clock stopped 4 us into a symbol's payload for
                                                 20 us and back with a 1 ns first pulse: reduced symbol,
                                                 link reset by the clock monitor, retrained and rejoined,
                                                 its registers refused and then answered
   ``rxc_stop_frame``            CI      ready   RXC stopped 1 us into a frame for 20 us and back with a
                                                 1 ns first pulse, capture trained again, requests and
                                                 reports as before
   ``rxc_late_start``            CI      ready   RXC absent until 11 us, after the power-on count, then a
                                                 1 ns first pulse, every eth_rx port watched from its
                                                 first edge
   ``quiet_resets``              CI      ready   link_l, link_r, eth_rx and eth_tx each reset alone in a
                                                 gap of the traffic, a register access 2 to 3 us after each
   ``link_rejoin_2us``           CI      ready   right link 2 us behind dropped for 300 us: reports of the
                                                 left half alone flagged reduced, then rejoined
   ``link_rejoin_0us``           full    ready   the same with the right link level with the left
   ``link_rejoin_limit``         full    ready   the same 3.9 us behind, just inside the 4 us skew limit
   ``link_drop_rejoin``          CI      ready   both links dropped, the first back admitted against the
                                                 schedule, the second rejoined, null passes with no link,
                                                 an eight-slot period over the drop, drop and admission
                                                 counts
   ``link_rejoin_past_limit``    CI      ready   right link 4.15 us behind and closing by 25 ns a slot,
                                                 released without it until it is inside the skew limit
   ``link_reset_race``           CI      ready   right link reset alone with ``link_up`` held 300 ns, so
                                                 the aligner sees the FIFO reset first
   ``domain_resets_link``        CI      miss    each link reset in a symbol's payload, a link register
                                                 read in the first ctrl cycle after, drop and admission
                                                 counts
   ``domain_resets_proc``        CI      ready   proc reset in an accumulator burst and in an estimator
                                                 batch, a proc read in the first ctrl cycle after, reset
                                                 values read back, engine programmed again behind a
                                                 second PPS edge
   ``domain_resets_host``        CI      ready   ctrl reset in a request and in a report frame, eth_rx in
                                                 a request frame, eth_tx in a report frame, in a request
                                                 and as a request waits, frames in the first cycle after
   ``map_rewrite``               CI      ready   tables rewritten into the idle bank during traffic and
                                                 committed while a symbol is still in the pipeline
   ``missing_symbols``           CI      ready   final symbol skipped, sent with a bad header type, or sent
                                                 12 us late: null pass (reason 1) within the deadline
   ``late_header_count``         CI      ready   right half 11.9 us late, released from the left alone,
                                                 then both halves 11.0 and 12.8 us late and nulled, 0x0012
                                                 reads 1, 0x0013 reads 3 and 0x0014 reads 0
   ``late_at_admission``         CI      ready   first scheduled symbol 10.3 and 12.7 us late with both
                                                 links in admission, nulled, 0x0012 reads 1, 0x0013 reads
                                                 2, 0x0014 reads 0, both links admitted at the next symbol
   ``trailer_limit_drop``        CI      ready   on-time headers whose records come 33 to 35 us later, past
                                                 the trailer limit, on one link and then on both, 0x0012
                                                 reads 1, 0x0013 and 0x0014 read 0
   ``unscheduled_both_links``    CI      ready   warm-up header dropped by both links in one cycle, 0x0014
                                                 reads 2
   ``pps_holdover``              CI      ready   PPS lost before lock with PPS_TIMEOUT shortened, holdover
                                                 flag, steering against a front end 2,000 ppm fast, grid
                                                 step and periods restarted when PPS returns
   ``late_release``              CI      ready   USER_RELEASE before and after a slot-end item is sized
                                                 ahead, and one that finds its period closed
   ``overflow_count``            CI      ready   both link FIFOs overflowed by fourteen N = 300 symbols,
                                                 counted in 0x001F and in no CRC counter, and two
                                                 symbols of the next slot rolled back by the backlog
   ``mdio``                      CI      ready   PHY registers written and read over MDIO, BUSY while a
                                                 transaction runs, a slower MDC, an absent PHY
   ``full_rate_16``              full    ready   sustained full load for 16 slots of 1 ms, 512 users,
                                                 section 5.2
   ``load_512_users``            full    ready   all 512 users closing in one 1 ms slot at full load
   ``flush_48_full_load``        full    ready   slot-end flush of 48 users at full load, links 4 us
                                                 apart (W1)
   ``flush_64_full_load``        full    ready   the same with 64 users (W1)
   ``flush_after_close``         CI      ready   slot-end flush of two users right behind a burst that
                                                 closes a third user's period (W8)
   ``detect_threshold``          CI      ready   DETECT_THRESHOLD written between slots, so a user's peak
                                                 is detected, then not, then again
   ``step_threshold``            CI      ready   TA_STEP_THRESHOLD lowered in two steps, so users 3.25
                                                 and 2 bins off their targets start proposing in turn
   ``loop_enable_target``        CI      ready   a user with its loop disabled reported without a
                                                 proposal, users with target bins 5, 50 and 63
   ``late_release_confirm``      CI      miss    TA_CONFIRM after a USER_RELEASE and before the slot-end
                                                 item that takes it, the period restarts at the confirmed
                                                 slot with flags 6 and 7 (B1)
   ``release_loop_state``        CI      miss    release of a user 3 bins off target: no proposal and a
                                                 zero step on the release report, and the next occupant
                                                 of the number proposes as a cleared loop does (B2)
   ``pps_step_restart``          CI      miss    PPS returning 1.1 us into slot 14 after holdover restarts
                                                 the slot, its symbols expected at the new start and the
                                                 open periods closed without them (X7)
   ``pps_glitch_acquire``        CI      miss    one PPS glitch while acquiring, grid, slot numbers and
                                                 reports as if it had not come (B5)
   ``pps_glitch_holdover``       CI      miss    one PPS glitch in holdover, the holdover, its flag and
                                                 the steered grid kept (B5)
   ``pps_glitch_lock``           full    ready   two PPS edges a second apart lock the timebase, and a
                                                 glitch while locked is ignored and counted, grid kept
                                                 (B5), section 5.7
   ``pps_lock_tolerance``        full    ready   oscillator at -100 ppm and the second PPS edge 980 ns
                                                 early lock the timebase (N1), section 5.7
   ``slot_load_before_pps``      CI      miss    SLOT_LOAD 1.5 ms before the first PPS edge, the loaded
                                                 slot starting at the edge, no symbol declared missing
                                                 (B3)
   ``slot_load_jump``            CI      miss    CONTROL before SLOT_LOAD after a proc reset with a load
                                                 39,998 slots ahead, no stall and every later symbol
                                                 measured (B3)
   ``ta_mark_row``               CI      ready   a confirmation and a cancellation between the close
                                                 mark of their users' periods and the late rows, reports
                                                 in one of the two orders the interface allows (B6)
   ``underrun_both_links``       CI      ready   underrun strobes of both links forced in the same 5,000
                                                 cycles, 0x0019 reads 9,095 (held counts at 4,095)
   ``pps_phase_error``           CI      ready   PPS_PHASE_ERROR after the first edge against the logged
                                                 free grid, kept over each candidate, and loaded by four
                                                 edges confirmed while acquiring (d of +150, -900, +900
                                                 and -150 ticks), PPS_STATE and SLOT_NUMBER read
   ``read_only_writes``          CI      ready   writes to 15 read-only timebase and link registers
                                                 answered BAD_ADDRESS, the writable ones written with
                                                 their values answered OK, values read back
   ``flush_field_bits``          CI      ready   REPORT_FLUSH_US written with bits above 15 set stores
                                                 bits 15:0, clamped to 150
   ``load_512_short``            full    miss    all 512 users closing in one 0.125 ms slot at N = 64,
                                                 31 symbols queued for the lanes, section 5.5
   ``latency_null_16``           full    miss    null pass of 16 users behind 31 queued symbols of
                                                 N = 12, flush timer 250 us, section 5.5
   ``latency_step_512``          full    ready   grid step closing 512 open periods at full load, flush
                                                 timer 250 us, and the same step restarting slot 5
                                                 (``latency_step_512_late_400``), section 5.5
   ``holdover_steer_load``       full    ready   header steering in holdover at 44 symbols a 1 ms slot,
                                                 STEER_ERROR kept within the 40 ticks it started from,
                                                 section 5.5
   ``steer_one_per_slot``        CI      ready   holdover steering at 40 header errors a 0.5 ms slot from
                                                 two links taken in different cycles, STEER_ERROR equal to
                                                 the first error of each slot and every slot start on the
                                                 grid that one error a slot gives, section 5.5
   ``event_fifo_room``           full    ready   40 narrow symbols in a burst, three in four cut short by
                                                 the next header, past the FIFO room (W7)
   ``strand_full_batch``         full    ready   slot-end flush of 17 users at three-frame gaps, one row
                                                 outside a full batch
   ``strand_lead_three_frame``   full    ready   slot-end flush of 48 users at three-frame gaps, drained
                                                 by the next symbols, links 4 us apart
   ``steer_left_stopped``        CI      ready   holdover steering from the right link's header while the
                                                 left link is stopped and the right link lags 2 us (S4),
                                                 section 5.5
   ``sweep_in_release``          CI      ready   slot-end flush of 48 users marked with 24 symbols queued
                                                 behind it, sent during their releases (M4), section 5.5
   ``release_report_in_flight``  CI      ready   USER_RELEASE that reaches the loop ahead of the user's
                                                 report of the same slot: no proposal, and a fresh loop
                                                 for the next occupant (Q6)
   ``latency_null_drain``        full    ready   null pass of 16 users behind the drains of a 352-user
                                                 flush, lanes backed up (M5), section 5.5
   ``latency_null_fifth``        full    ready   fifth null pass marked while four are listed, behind a
                                                 224-user flush, lanes backed up (M5), section 5.5
   ``latency_step_backlog``      full    ready   periods cut at the slot-end item of an announced step
                                                 with the lanes backed up, from their last pilot two slots
                                                 earlier (M5), section 5.5
   ``random_NNNN``               CI      ready   randomized cases of the seeds that the seed list runs
                                                 in CI, section 5.3
   ============================  ======  ======  =========================================================

5.2 Load cases
==============

The load cases run at the 1 ms slot setting with N = 1,024 on both links in
every symbol. A 1 ms slot holds no whole number of the 22.76 us symbol
periods of full load, and the descriptors repeat in every slot, so the cases
place 44 symbols 1000/44 us apart. That is 45.06 M elements per second per
antenna, 0.13 % above the full load of the rates section. The last symbol of
a slot runs into the next slot (case option ``straddle``), which keeps the
spacing even across the slot boundary. The left link runs at +100 ppm and
the right link at -100 ppm and 4 us behind. The specification gives no
tolerance for the forwarded clocks, and 100 ppm is the figure of its
capture-stamp table.

A ``[load]`` table in the case places the symbols and fills their windows
with groups of users, 16 per symbol, whose delay, SINR and target bin are
drawn from the case seed. A group can have its own period and active mask,
which is how the flush cases leave periods open at their final slot. After
the traffic the host reads the overflow and aborted-symbol counters of both
links and the proc counters 0x0011 to 0x001F (``check_load``). The symbols
that the schedule expects after the traffic are declared missing, and the
case builder counts those decided before the read.

5.3 Randomized cases
====================

``model/randcase.py`` draws a top-level case from a seed, and the same seed
always gives the same case. The items drawn are listed below.

.. table:: Items of a randomized case

   ================  ==========================================================================
   Item              Range
   ================  ==========================================================================
   slots             setting 0.125, 0.25 or 0.5 ms (1, 2 and 1 in 4), 4 to 8 traffic slots, or
                     1 ms with 4 or 5 traffic slots in 15 % of cases
   links             -100 to +100 ppm each, drift up to 40 ppm/ms in 3 cases of 10, right link
                     0 to 4 us behind, one to three pair skews from -0.7 to 1.6 ns, PHY within
                     50 ppm
   oscillator        uniform within the 100 ppm tolerance of the clocks section
   symbols           1 to 5 per slot (8 at the longer settings), N from 12 to 1,024 (one in five
                     uniform from 8), comb 1, 2 or 4, stalls in 3 of 10, window offset 0 to 399
                     in 3 of 10, at least one lane time and the previous symbol's length
                     plus 13.5 us apart
   users             1 to 24 in free windows, one in four with a further port in the same or
                     another symbol, period 1, 2, 3, 4, 5, 8 or 16, phase, final position,
                     random active mask in 3 of 10, shift from the update count, delay 0.5 to
                     63 bins, SINR -3 to 30 dB, target within 6 bins of the delay in 8 of 10
   CRC errors        one or two halves in 35 % of cases
   missing symbols   one or two, skipped, with a bad header type or 12 us late, in 35 %
   link drop         one link's clock stopped for one or two slots from the idle end of a
                     slot, in 40 % of the cases that leave room for it
   domain resets     link_l or link_r reset alone at the idle end of a slot in 30 % of the
                     cases without PPS loss, table commit or link drop, and eth_rx or eth_tx
                     reset alone 150 us after the slot's last symbol in 30 % of the cases
                     whose slots leave room for it, and from a fourth stream a ctrl reset
                     (15 %) or a proc reset (45 % of the cases without PPS loss, link drop,
                     other reset or table commit) at the same place in a slot
   PPS loss          PPS_TIMEOUT shortened so the timebase holds over before the traffic,
                     PPS back at the front end's start of a later traffic slot (grid step,
                     reason 4), front end within 100 ppm, in 20 % of the cases without
                     missing symbols or link drop, with the right link not delayed. Drift
                     and return slot drawn again from a third stream while the case builder
                     refuses the return, and no return after 16 refused draws
   random access     one or two symbols of N = 12 to 48 on both links at the idle end of
                     a slot, in 40 % of cases
   host actions      at most one per slot: TA_CONFIRM (effect 1 to 8 slots on), TA_CANCEL or
                     USER_RELEASE
   table commit      new tables for other users written and committed, in 25 % of the
                     cases with five traffic slots or more
   loop settings     enable bit clear for one user in ten, DETECT_THRESHOLD from 1,024 to
                     12,288 and TA_STEP_THRESHOLD from 256 to 6,144 before the traffic in 3
                     cases of 10
   ================  ==========================================================================

The generator keeps the rules below, because the case builder could not
predict the outcome otherwise.

* A confirmation or cancel is sent only while no report of its user is on
  its way to the timing loop. The builder passes a report through the loop
  at its symbol's arrival, and the engine does so about 60 us after the
  symbol ends. The quiet time starts 130 us after the end of each of the
  user's symbols and after the slot's last symbol. A report closed at a
  mark (close reasons 1 to 4) can still be on its way at a slot start or
  after a grid step, where the interface leaves the order free. The case
  builder then writes the user's reports in both orders, and the checker
  takes the order that the loop log shows (section 3).
* A release is sent at least 40 us after the user's last symbol of the slot
  and before the slot's last symbol, during which the slot-end item is
  sized.
* The users are inactive in the slot of a link drop and until 400 us after
  the clock returns, because the slot in which the link trains and locks
  again is not known in advance. No symbol overlaps the edge of a stop.
* No host action falls in the slots in which tables are written.
* After a ctrl reset the host waits for its end and sets the MAC addresses
  again at once, so its next request meets the first ctrl cycle after the
  reset. After a proc reset the engine is programmed again, thresholds
  included, and the traffic slots that follow run 40 to 63 slot numbers
  later behind a new PPS edge, with every fault and host action of those
  slots moved with them.
* The users are inactive in the slot of a link reset and until 400 us after
  it, as after a link drop. No host action falls in the slot of a domain
  reset, and an eth_rx or eth_tx reset falls where no frame is on its way.
* With PPS loss, the holdover starts and ends at the same place in a slot,
  10 us or more after the slot's last symbol, so no symbol is decided while
  the flag changes. No symbol is late or skipped, because the case builder
  steers its grid model by the on-time headers only, and the right link is
  not delayed, because a header taken in another cycle steers once more.
* The returning PPS edge must lie 200 ns or more from a slot start of the
  steered grid, where the case builder knows which slot the step starts.
  The steered grid follows the headers, which come 400 ns late, so the edge
  often lands closer. The generator then runs the case builder's grid plan
  and draws the front end's drift and the return slot again.
* The items added with the domain resets, PPS loss, random-access symbols,
  1 ms slots and the oscillator offset come from a second random stream of
  the seed, so the items drawn before them are those of the earlier
  generator. The redrawn PPS return comes from a third stream, so only the
  seeds whose first return was refused change.

Every randomized case reads the counters of reports dropped, flush backlog
overflow and estimator batches dropped (0x0011, 0x001B and 0x001C) after the
traffic and expects zero (``check_drops``), because the model never drops
a report.

The seed list ``tests/cases/random/seeds.toml`` names the seeds that run in
CI and every seed that fails, with status known-miss and its cause.
``make tb-top-ci`` writes the CI seeds to ``build/tb/random-ci`` and runs
them with the other CI cases. ``make tb-random`` writes the seeds of
``RANDOM_SEEDS`` (default 1-100) and runs them all.

5.4 Other tests
===============

The tests below run in ``make test-tb`` besides the top-level cases.

.. table:: Other testbench tests

   ===============================  ================================================================
   Test                             What it checks
   ===============================  ================================================================
   ``model/tests/test_linkgen``     CRC-32 against a bit-serial form and the standard check value,
                                    header fields, payload order, idle pattern per pair, stalls,
                                    CRC errors and the stream file format
   ``model/tests/test_hostproto``   FCS residue, request layout, responses, report batches, bad
                                    frames rejected
   ``model/tests/test_scenario``    every case builds, streams carry every symbol at its expected
                                    arrival, host program frames and table words, expected delays
   ``model/tests/test_check``       checker verdicts on damaged frame logs: changed report field,
                                    missing and extra reports, late report, bad status, latency
                                    bound, unfinished run, wrong address, and every receive
                                    capture check on logs written from the capture cases
   ``tb/ecp5/tb_primitives.sv``     word order and slip of IDDRX2F, skew past half a bit, DELAYF taps
                                    and limits, PLL frequencies and lock, CLKOP within 0.1 ppm of a
                                    37.3 ppm oscillator, ODDRX1F to IDDRX1F loop, in Verilator and
                                    in Icarus
   ``tb/icarus/tb_icarus.v``        every domain out of reset by 100 us, RGMII and MDIO outputs
                                    never unknown after reset, no answer to 40 filler frames
                                    sent 2.6 ns ahead of RXC, then one response frame sent
   ===============================  ================================================================

5.5 Queue and Latency Corner Cases
==================================

These cases drive the worst cases that the specification derives by
reasoning, and each expects the outcome that the specification gives. A
case that fails on the current RTL is a known miss with its cause.

``load_512_short`` sends 32 symbols of N = 64 in one 0.125 ms slot, 3.3 us
apart, with 16 users each and one-slot periods. The lanes take 655 us for
them, so up to 31 symbols wait in each link's FIFOs, which is the backlog
that the front end may cause. Every one of the 512 reports must carry close
reason 0, match the model and leave within 1 ms of its last pilot, and the
overflow and missing-symbol counters must read zero for the traffic. The
counters are read 800 us after the traffic (``load_read_us``), because the
schedule's later symbols are decided only once the queue has passed.

``latency_null_16`` sends 32 symbols of N = 12 0.3 us apart and skips the
last, which holds the final window of 16 users whose period opened in the
first symbol. Their null pass (reason 1) waits behind the queued symbols,
takes one more gap for its 13th to 16th rows, and leaves through the 250 us
flush timer. This is the close that the specification bounds at
1,023.43 us.

``latency_step_512`` runs full load (44 symbols of N = 1,024 a slot at the
1 ms setting) with 512 users in two-slot periods who sound in even slots
only. The timebase holds over 1 us into slot 4, and PPS returns at the
start of slot 5 and steps the grid, which closes all 512 periods with
reason 4. No symbol of slot 5 holds these users, so no drain speeds their
rows, and they leave at the sweep's rate through the 250 us flush timer,
the close that the specification bounds at 1,192 us after the closing item.
The headers come 100 ns late. The front end runs 200 ppm fast against the
engine's oscillator, so its slot 5 starts 581 ns before the steered grid's.
The returning edge then falls at the end of slot 4, and the step starts
slot 5 early. ``latency_step_512_late_400`` keeps the default 400 ns and
runs the front end 200 ppm slow, so the grid starts slot 5 550 ns before the
edge and the step restarts it. With the front end on the grid the edge lay
6 ns and 25 ns from the grid's slot start, inside the case builder's 200 ns
guard, where the builder cannot tell the two outcomes apart (section 8.10).

``steer_one_per_slot`` holds over 1 us into the first of four 0.5 ms slots
and sends 20 symbols of N = 64 a slot with the headers 2 us late against the
grid. The right link lags the left by 4.15 us, past the skew limit, so it
never joins. Every symbol is released from the left link alone, and the
right link's header is dropped afterwards as stale, which sends an error of
its own about 415 ticks larger. Each slot thus carries 40 header errors in
different cycles. STEER_ERROR is read late in each slot and 2 us into the
last, and must lie within 4 ticks of the model's first left error of the
slot (200, 187.5, 175.8 and 164.8 ticks). The slot starts from 3 to 8 must
lie within 40 ns of the model's grid, which moves by 1/16 of that one error
per slot (125 ns after slot 4), and PPS_STATE must still read holdover.

``holdover_steer_load`` sends 44 symbols of N = 64 in each of four 1 ms
slots, with the timebase holding over 1 us into the first of them and the
headers 400 ns late against the grid. Only the first header of each slot
steers, so the error falls by 1/16 from slot to slot whatever the number of
headers. The STEER_ERROR reads of slots 5 to 7 are compared with the model
of that rule, and a last read in slot 7 must lie within the 40 ticks that
the loop started from.

``event_fifo_room`` opens two 1 ms slots with 40 symbols of N = 12, 0.3 us
apart, of which all but the first four are cut short by the next header in
three of every four (case fault ``cut``, which keeps the header and eight
payload elements). Each cut symbol takes an event and a record entry and no
data words, so the record and event FIFOs fill within the burst, and one
symbol meets them with one entry free. A symbol without room for two
entries must be dropped whole, so no record is left without its event. Only
the first four symbols and one symbol at 600 us carry users. Whether a cut
symbol met the FIFOs with exactly one entry free was not traced.

``strand_full_batch`` and ``strand_lead_three_frame`` place symbols of
N = 1,024 30.72 us apart, so every gap between releases is three frames, and
flush 17 and 48 users at the end of slot 5 whose next symbols come early in
slot 6. With 17 users the 17th row cannot join the full first batch. With 48
users, the drains of symbols 0 to 2 of slot 6 meet sweep rows pushed up to
140 cycles before the last row start. Every report must match the model,
with no release held and no batch dropped. Whether these exact sequences
occurred was not traced in the waveforms.

``steer_left_stopped`` holds over 1 us into the first of four 0.5 ms slots
with the right link 2 us behind the left, inside the skew limit. The left
link clock stops at 420 us into slot 4 and stays stopped, so from slot 5
every symbol is released from the right link alone and the first header
error of each slot is the right link's, 200 ticks larger than the left
link's would be. STEER_ERROR must lie within 4 ticks of the model's first
error of each slot, and every slot start from 3 to 8 within 40 ns of the
model's grid, which the case builder steers from the header that the
aligner uses (the right one where the left half is not delivered).

``sweep_in_release`` queues 24 symbols of N = 64 in each 0.25 ms slot, so
the slot-end item of slot 5 is taken about 250 us after the slot ends and
finds the 24 symbols of slot 6 queued behind it. It flushes 48 users that
sound in none of them, so no drain sends their rows, and the sweep must send
them during the releases of the queued symbols, 14 rows in each gap. The
case gives ``flush_within_us`` of 177.98 us from the slot-end item, which is
five gaps of 20.48 us (four for 48 rows and one for the registered window
test), the 5.60 us walk, the 49.98 us of the last five latency stages and
the 20 us flush timer.

``latency_null_drain`` and ``latency_null_fifth`` measure two closes that
the reports section leaves without a bound. Both queue 24 symbols of N = 64
7 us apart in each 0.25 ms slot, with the flush timer written as 250 and held
at 150, and both check every report against the 1 ms deadline. In
``latency_null_drain`` the slot-end item of slot 5 flushes 352 users who
sound again in symbols 2 to 23 of slot 6, and symbol 1 of slot 6, which
holds the final window of 16 other users, is skipped. Each later symbol
that still holds pending users drains 16 of them ahead of the listed null
rows. How many still do depends on where the user-order sweep stands when
the flush is marked. In ``latency_null_fifth`` the last five symbols of slot
5 are skipped, each holding the final window of 16 users. At 7 us apart
their null items reach the order FIFO one after the other, behind the
queued symbols and ahead of the slot-end item, which flushes 224 users of
lower numbers. The first four null passes fill the list of 64, and the
fifth (users 496 to 511) waits for the user-order pass behind the flush.
``latency_step_backlog`` measures the third, a period cut short at a
slot-end item with the lanes backed up. The timebase holds over 1 us into
slot 4 at the 0.25 ms setting, and PPS returns at the front end's start of
slot 7, so its first edge announces the step with K = 6. Forty-eight users
sound only in slot 4, in four-slot periods, and the slot-end item of slot 6
cuts their periods with close reason 4. The 24 symbols of slot 6 queue, so
that item is taken well after the slot ends, and the reports are measured
from the users' last pilot in slot 4. The symbols of slots 5 and 7 are
skipped to keep the link FIFOs from overflowing.

``underrun_both_links`` forces the underrun strobes of both links high in
the same 5,000 proc cycles of an idle stretch. The counter block adds one
count per cycle and holds the second, at most 4,095, so 0x0019 must read
9,095 and every report must still match the model. Before the strobe was
forced low for one cycle on its release, the case read 9,096, because a
released register kept the forced value for one more cycle.

5.6 Place-and-Route Checks
==========================

The flow tests in ``tests/flow`` run in ``make test`` on small probes of
``tests/cases/hold`` placed and routed by nextpnr. The hold checks among them
are listed below. Each was seen to fail on the flow before the change that it
covers.

.. table:: Hold and release checks of the flow

   ==============================================  ================================================================
   Test                                            What it checks
   ==============================================  ================================================================
   ``test_least_delays_fail_where_largest_pass``   a skew figure set half way between the chain's worst slack at the
                                                   least and the largest pip delays fails the summary, and the
                                                   largest-delay figure passes it
   ``test_table_figure_repaired_at_least_delays``  at the table's own skew figure the repair detours the arcs that
                                                   fall below the margin at the least delays, and the summary passes
   ``test_table_figure_passes_at_largest_delays``  the same route keeps the margin at the largest delays, so only the
                                                   least delays call for those detours
   ``test_no_detour_listed_as_miss``               an arc that cannot be detoured leaves a timing report, a routed
                                                   design and a summary that lists it as a miss and fails
   ``test_miss_count_mismatch_fails``              a log whose miss lines do not match the repair's count fails
   ``test_ram_write_arcs_repaired``                register arcs into a distributed RAM's write port are detoured
                                                   into its RAMW cell and no longer fail the summary
   ``test_run_tables_least_delays``                the run tables give the hold basis and the repair's misses per seed
   ``test_release_places_both_grades``             ``make release`` places and routes seeds 1 to 4 at grades 8 and 7
                                                   after one synthesis
   ``test_missing_grade_7_bitstream_fails``        the release record fails without the grade 7 bitstream digest
   ==============================================  ================================================================

5.7 PPS Lock Cases
==================

The timebase locks only on a second PPS edge one second after the first,
so these cases simulate a whole second. They send no symbols and stop both
link clocks over the run, which halves the simulation time (about 190 us of
simulated time per second of wall time). The second edge lies in the second
half of slot 1005 of the free grid, so the locking step starts slot 1006
once, at the edge.

``pps_glitch_lock`` runs the oscillator at its nominal rate and sends the
second edge 2 us before the free grid's start of slot 1006. A 200 ns glitch
40.3 us into slot 1007 comes while the timebase is locked, outside the
window of the next edge. PPS_STATE must read locked with no edge ignored
after the lock, and locked with one ignored edge after the glitch, and
every slot start from slot 7 to the end must lie within 40 ns of the plan.
A glitch within SLEW_LIMIT of an expected edge while locked needs a third
edge two seconds after the first, and has no case.

``pps_lock_tolerance`` runs the oscillator at the testbench's -100 ppm
(half period 20,002 ps, -99.99 ppm, 99,990,001 ticks a second) and sends the
second edge 980 ns early, the source part of the stated 1 us edge error. The
timebase then counts about 10,097 ticks less than a second, inside the PPS
window of 10,100 ticks and outside the window of 10,000 ticks before it was
widened. PPS_STATE must read locked with no holdover and no ignored edge,
PPS_FREQ_ERROR must lie from -10,100 to -1,000, and the slot starts up to
slot 1006 must lie within 40 ns of the plan. The grid after the lock is not
compared, because the rate that the first measured second gives is not
stated to the nanosecond. The +100 ppm side is not run, because the
testbench's +100 ppm is +100.01 ppm, which leaves a 980 ns late edge one
tick from the window.

.. ---- receive capture cases ----------------------------------------------------

5.8 Receive Capture Cases
=========================

The receive capture cases drive only the RGMII port. After the power-up
training the host sets the addresses, and each case then runs its phases. A
search is started by an eth_rx reset (the ``reset`` command) or by eight
frames with a bad FCS in a row. Requests sent without waiting measure it:
those that meet the search go unanswered, and every request after the first
answered one must be answered. Each such request reads RX_CAPTURE and
RX_CAPTURE_RETRAINS, and each phase ends with a read of the four Ethernet
counters, RX_CAPTURE and RX_CAPTURE_RETRAINS. A case selects its builder in
``model/capture.py`` with the ``kind`` of its ``[capture]`` table. The cases
are listed below, and all of them run in CI. ``rgmii_offset_sweep`` is a
listed miss of the order check on the capture with the delayed RXC.
``rgmii_drift`` fails on that capture, which holds the data tap at an end of
its range and loses lock (8.15).

.. table:: Receive capture cases

   ========================  ====================================================================
   Case                      What it checks
   ========================  ====================================================================
   ``rgmii_offset_sweep``    18 searches, each after an eth_rx reset, at offsets from -0.25 to
                             8.25 ns in steps of 0.5 ns, with three sets of pin skews in turn
                             (none, and two sets with a spread of 1.0 and 0.9 ns). Both nibble
                             orders must be seen, and each where the eye needs it. The data tap
                             must not rest at an end of the range past which its eye's centre
                             lies. Listed miss: the searches at 6.25 and 6.75 ns take the order
                             that the eye does not need (8.14, 8.15)
   ``rgmii_lock_bound``      four searches from an eth_rx reset, at 0.3, 3.95, 5.6 and 7.7 ns,
                             with 30 to 38 fillers of 64 or 1,518 bytes back to back and
                             requests 1 us apart, and one search measured by requests 6 us
                             apart alone. The first answer must come by the 41st frame
   ``rgmii_skew_margin``     the search at 2.1 ns with 300-byte fillers, RX_CTL 0.3 ns early and
                             RXD[0] 0.5 ns late, which was the second search of
                             ``rgmii_lock_bound``. Known miss on the RTL of 97ada0d (8.12.4),
                             passes with the delayed RXC (8.14)
   ``rgmii_drift``           requests, each followed by one filler back to back, in three
                             stages of drift from 3.5 ns: down by 1 ps a frame to 1.3 ns (1,100
                             requests), up by 6 ps per us (4 ps a frame) to 1.9 ns (75), and up
                             by 1 ps a frame to 3.7 ns (900). The first stage carries the
                             swapped eye out of the range below tap 0 and the third carries the
                             normal eye out above tap 127, so tracking must move to the other
                             order near each end. Every request is answered, no frame is
                             counted bad and no loss of lock is counted. The width is not
                             judged, because it is that of the search before the drift
   ``rgmii_bad_fcs``         twelve writes of EPOCH_SLOT in a search, every other one with
                             a bad FCS, then runs of 1, 3 and 7 writes with a bad FCS after lock,
                             each between good writes. No broken or searched write is answered
                             or takes effect, and 0x0045 counts the 11 broken writes after lock.
                             A broken frame in the search looks like a bad tap, so RX_CAPTURE is
                             only held to a good tap of its order here, and not to its margin,
                             order or width
   ``rgmii_lock_loss``       eight writes with a bad FCS in a row after lock, twice. Each starts
                             a search that must end by the 41st frame after the eighth, and
                             RX_CAPTURE_RETRAINS then reads 1 and 2
   ========================  ====================================================================

The checker replays the PHY's receive timing from the case's settings, the
host's ``phy`` lines and the end of every frame, so it knows the offset and
the pin skews at the time of every read. A tap is good for a nibble order
when, with 127 taps added to RXC for its delay cell and the tap's delay added
to every data pin, each RXD pin is sampled
at the rising edge outside its setup and hold window and all four show the
same launch edge. A rising launch is the normal order and a falling launch
the swapped one. The eye of an order is a run of good taps, taken beyond the
delay line's 128 taps where it reaches past them. The margin of a tap is its
distance to the nearer end of its eye, and the best tap of an order is the
tap within the range that has the largest margin. Where the eye runs past
the range, the best tap therefore lies towards that end and not at the
middle of the taps that the range holds. RX_CTL is left out of the eye, and the case builder keeps
its skew within the spread of the data pins in every capture case, so the
eye of the data pins is that of all five. The checks of a capture case are
listed below, besides those of section 4.

.. table:: Checks of a receive capture case

   ==============================================  ===============================================
   Check                                           Failure message names
   ==============================================  ===============================================
   every request of a search after the first       phase and the sequence numbers lost
   answered one is answered
   the first answer comes within 41 frames of the  phase and the frame count
   eth_rx reset's end or of the frame that lost
   lock
   RX_CAPTURE reads LOCKED, its data tap is good   value, offset and the eye
   for its nibble order and keeps at least half
   the margin of that order's best tap, less half
   the setup and hold window (10 taps)
   the nibble order is the one whose best tap      value, offset and the order the eye needs
   keeps a margin more than 12 taps larger, where
   there is one (outside a drift)
   in a drift, the tap keeps at least half the     value, offset and the eye
   margin of the best tap of either order, less
   the setup and hold window (20 taps)
   outside a drift, the data tap does not rest at  value, offset and the eye
   tap 0 or 127 with its eye's centre more than
   10 taps beyond it
   the width is within 22 taps of the run of       value, offset and the run of RX_CTL
   RX_CTL alone at the data tap, which is the run
   that the search measures from the RX_CTL edge
   to the end of the range (its setup and hold
   window is 20 taps)
   the sweep sees both nibble orders               the order seen
   over each run of at least 40 reads in one       order, responses, both means and the moves
   nibble order in a drift stage, the data tap,
   as a mean of 20 reads at each end, moves with
   the best tap of that order, within 10 taps and
   a quarter of that move
   in a drift stage, the data tap does not stay    responses, offsets and the read count
   at the end of the range that the drift carries
   the eye towards once the offset has drifted
   10 taps (250 ps) past the read that first
   found it there
   every frame of a drift, fillers included, is    frames sent, judged and failed
   judged by the capture and passes its FCS check
   RX_CAPTURE_RETRAINS counts the losses of lock   phase, value and count
   0x0044 equals the requests answered since its   sequence, value and count
   last read, the reading request included, and
   0x0045 the broken frames sent while locked
   no request with a bad FCS, and none written in  sequence and reason
   a search, is answered, and a read-back shows
   none of their writes
   no data delay line changes its tap from the     delay line, time and the frame's start
   start of a frame that begins while the capture
   is LOCKED to 3.2 ns after its end (every case)
   ==============================================  ===============================================

The eye of either order is 4 ns (160 taps) from the next, and the delay
line holds 128 taps, so the data tap cannot follow one eye across the whole
period. Tracking must move to the other order before the data tap reaches
an end, and at that point the other eye's best tap within the range keeps
less margin than the eye being left. In a drift the order check is
therefore replaced by the margin bound against either order and by the
check of the data tap at the end. The change of order itself is seen only
through the other checks: no data tap move inside a frame, no lost request,
no frame of the drift failed and no loss of lock.

The testbench logs the end of every eth_rx reset (``rxready``), every
setting change (``phy``), the start of every frame at the pins (``rx``, the
time at which RX_CTL leaves the PHY) and every frame it queues (``sent``),
fillers included, in the same order as the ``rx`` lines. A monitor bound to
every DELAYF outside the links logs each tap change (``tap``), the
capture's lock state is logged as it changes (``locked``), and every frame
that the capture judges is logged with its result (``rxresult``, 1 for a
good FCS, 0 for a bad FCS or a frame without SFD). The tap check
takes only the four data delay lines, whose shared tap is the data sampling
point, and only frames that start while the capture is LOCKED. In SEARCH the
capture moves its taps under frames and drops those frames without counting
them, and RX_CTL's own delay line is the probe that tracks the RX_CTL edge.

The capture testbench of ``make test-host`` (``tb/unit/host/tb_rgmii_rx_train.v``)
drives ``rgmii_rx``, ``rgmii_rx_train`` and ``mac_rx`` from an edge-aligned
PHY model with 66-byte frames and 12-byte gaps. RXC passes the DELAYG model at
127 taps, and the clock insertion before it is swept. The testbench runs at
taps of 20, 25 and 30 ps side by side, for every delay cell at once. After
each run ``tb/unit/host/check_placement.py`` emulates the search, the
placement and the tracking of each of the 80 margin cases with the functions
of the I/O budget, and fails unless the testbench's data tap is one that the
emulation uses, or if the log holds no placement. Its checks are listed
below.

.. table:: Checks of the capture testbench

   ==============================================  ===============================================
   Check                                           Cases
   ==============================================  ===============================================
   the search locks within 40 frames               every case below
   every frame after the lock is accepted intact,  every case below, 2 to 20 frames a case and
   none fails and the lock holds                   1,500 in each drift case
   every data sample keeps 0.95 ns to a data edge  40 insertions 200 ps apart at 45 and 55 % high
   at insertions of 3.4 to 5.9 ns                  time (the 80 margin cases)
   the data tap is one that the budget's           the 80 margin cases
   emulation uses
   (``check_placement.py``)
   locks and stays locked at other duties and      32 insertions at 50 %, 16 at 45 %, 8 with pin
   skews                                           skews of up to 0.2 ns, 4 at a 3.05 ns high time
   tracks a drift                                  1 ps a frame up and down
   a frame with RX_ER is counted as bad and the    8 insertions
   frames around it are kept
   a step onto a data edge retrains once, and the  one step
   search locks again within 40 frames
   no data tap move while a frame is on the pins,  all of the above
   no probe move outside a frame after placement
   ==============================================  ===============================================

***************************
6 Review Findings Covered
***************************

The findings of the design review that a top-level test covers are listed
below. R12 and R13 are covered by the timing budget and the constraints check
of the flow, and have no top-level case. X4 has no case yet.

.. table:: Review findings and their tests

   =======  ==============================================  ========
   Finding  Test                                            Status
   =======  ==============================================  ========
   R1       ``comb_n_below``                                ready
   R2       ``sparse_release``                              ready
   R3       ``ta_confirm``                                  ready
   R4       ``drift_skew``                                  ready
   R5       ``comb_n_below`` (pilot width changes)          ready
   R6       ``link_rejoin_2us``, ``link_rejoin_0us``,       ready
            ``link_rejoin_limit``, ``link_drop_rejoin``,
            ``link_rejoin_past_limit``,
            ``link_reset_race``
   R7       ``map_rewrite``                                 ready
   R8       ``crc_null``, ``missing_symbols``               ready
   R9       ``link_clock_stop``, ``domain_resets_link``,    ready, miss
            ``domain_resets_proc``,
            ``domain_resets_host``,
            ``link_clock_restart``, ``rxc_stop_frame``,
            ``rxc_late_start`` and the port checks
   R10      ``quiet_resets``, ``domain_resets_link``,       ready, miss
            ``domain_resets_proc``,
            ``domain_resets_host``,
            ``link_clock_restart``, ``rxc_stop_frame``,
            ``rxc_late_start`` and the port checks
   R11      ``full_scale_ci``, ``full_scale_16``            ready
   C1       ``pps_holdover``                                ready
   W3       ``late_release``                                ready
   W4       ``overflow_count``                              ready
   X1       ``mdio``                                        ready
   X2       ``overflow_count``                              ready
   X3       ``domain_resets_link``                          miss
   X5, X6   ``pps_holdover``                                ready
   W1       ``flush_48_full_load``, ``flush_64_full_load``  ready
   W2       ``load_512_users``, ``flush_64_full_load``,     ready, miss
            ``latency_null_16``, ``latency_step_512``
   W8       ``flush_after_close``                           ready
   X7       ``pps_step_restart``                            miss
   B1       ``late_release_confirm``                        miss
   B2       ``release_loop_state``                          miss
   B3       ``slot_load_before_pps``, ``slot_load_jump``    miss
   B5       ``pps_glitch_acquire``,                         miss, open
            ``pps_glitch_holdover``,
            ``pps_glitch_lock``
   B6       ``ta_mark_row``                                 ready
   W7       ``event_fifo_room``                             ready
   S4       ``steer_left_stopped``                          ready
   N1       ``pps_lock_tolerance``                          ready
   N8       random seed 56 (free command order)             ready
   M4       ``sweep_in_release``                            ready
   M5       ``latency_null_drain``,                         ready
            ``latency_null_fifth``,
            ``latency_step_backlog``
   Q6       ``release_report_in_flight``                    ready

   E1       ``rgmii_offset_sweep``, ``rgmii_lock_bound``,   ready, miss
            ``rgmii_skew_margin``, ``rgmii_drift``,
            ``rgmii_bad_fcs``, ``rgmii_lock_loss``, the
            power-up training of every case, and the
            capture testbench
   =======  ==============================================  ========

****************
7 Running
****************

The make targets below run the tests. ``test-tb`` is part of ``make test``.

.. table:: Make targets

   ====================  ===========================================================================
   Target                Runs
   ====================  ===========================================================================
   ``test-tb``           generator tests, primitive models, CI cases in parallel, Icarus run
   ``tb-full``           cases marked full (outside CI), 90 minutes or more for the PPS lock cases
   ``tb-random``         randomized cases of ``RANDOM_SEEDS``, default 1-100 (outside CI)
   ``tb-netlist``        ``link_clock_stop`` and ``short_stalls`` on the synthesized netlist (outside CI)
   ``tb-netlist-cells``  block RAM model against the synthesized RAM shapes (in ``make test``)
   ``coverage``          CI cases with line coverage, report of ``rtl/`` line coverage (target 90 %)
   ``release``           ``make test``, the runs above once, and seeds 1 to 4 at grades 8 and 7
                         side by side, recorded in ``runs/release-<commit>/`` (outside CI)
   ``equiv``             proofs of restructured units against fixed base commits, and the planted
                         differences that they must refute (outside CI, section 8.16)
   ====================  ===========================================================================

The netlist run reads the flow's synthesis result, writes it as Verilog and
simulates it with the yosys ECP5 cell models (LUT4, TRELLIS_FF, CCU2C and the
distributed RAM), the primitive models of section 2.3, including MULT18X18D
in its unregistered form, and the block RAM model in
``tb/top/netlist_cells.v``. The yosys library declares DP16KD only as an
empty black box, so ``cells_sim.v`` is not read. The testbench then starts
watching the transmit pins at once and refuses forced resets, because the
netlist has no reset nets by name.

The block RAM model holds 1,024 rows of 18 bits in INITVAL order. Ports of 9,
18 and 36 bits use every bit in address order, and ports of 1, 2 and 4 bits
skip the ninth bit of each byte. Byte enables sit on the low address bits of
the 18-bit and 36-bit ports. In the 36-bit mode port A writes and port B
reads. A read at the same edge as a write through the other port returns the
old word. ``make tb-netlist-cells``, part of ``make test``, synthesizes every
RAM shape that the design gets from ``synth_ecp5`` (36 bits with byte enables
or a synchronous output reset, 18, 9, 4, 2 and 1 bits, write-first, and
tables with initial contents read at a wider width) and compares each with
its RTL on 20,000 random cycles, in Icarus and in Verilator.

The runner prints one line per case and closes with the counts of passed,
failed and skipped cases. Open cases and known misses count as skipped and
are listed with their reason. The work folder of each case keeps its files
and ``sim.log`` for debugging.

****************
8 Results
****************

Release 1.0 (commit a2e35977a44e) was run from a clean clone with the steps
of ``make release``. Its results come first. The later subsections keep the
runs that decided each step before it.

8.0 Release 1.0
===============

The results of the release run are listed below. Each step's log is in the
release record, ``runs/release-a2e35977a44e/``.

.. table:: Release run at a2e35977a44e

   =========================  ===================================================================
   Step                       Result
   =========================  ===================================================================
   CI (``make test``)         pass: 39 CI cases passed, 1 open, 210 model tests and 1 listed
                              miss, 68 flow tests, 572 constraint checks, 5 of 5 planted faults
   ``make tb-full``           12 of 13 passed. ``latency_step_512`` failed, because its grid
                              was not stepped (review N5), see 8.6
   ``make tb-random``         93 of 100 seeds passed, 7 listed misses (32, 39, 58, 66, 88, 98,
                              100), none failed outside the list
   ``make coverage``          95.3 % of the ``rtl/`` lines (3,939 of 4,133), 36 cases passed,
                              1 open
   ``make tb-netlist``        4 of 4 cases equal to the model on the netlist (``short_stalls``,
                              ``link_clock_stop``, ``link_drop_rejoin``, ``pps_holdover``)
   ``make model``             accumulator model 9,279,899 states, no error, planted fault found
                              by the store invariant, so the step failed on its expected message
   ``make model-align``       stopped at its 300 s limit after 23.7 million of 29.5 million states
                              under the load of the release run
   ``make accuracy``          45 points missed, as at f88247e
   =========================  ===================================================================

8.0.1 Functions Hit by the Checked Cases
----------------------------------------

Every register, counter, close reason, report flag and fault mode of the
specification is listed below with the passing CI cases of ``make coverage``
that write, count or reach it and those that read it back. A register counts
as written or read where a case's expected responses hold that access, a
counter as counted where a case reads it with a non-zero expected value, and
a close reason or flag where an expected report carries it. The table is
generated by ``tools/function_coverage.py``, and the items that no case hits
are listed after it. Full-length and random cases are not in the table.

The table below is from ``make coverage`` in the release run of
1896ccceee91, which gave 44 passed cases and 2 listed misses. The misses,
``rgmii_drift`` and ``rgmii_offset_sweep``, fail only the order check of the
capture with the delayed RXC, so they are left out, although both answer
every request and read ID, RX_CAPTURE, RX_CAPTURE_RETRAINS and the four
Ethernet counters. Every item that they hit is hit by a passing case as
well, and the 19 items that no case hits are the same as at 3e9be28.

.. include:: function_coverage.rst

8.1 Fault cases
===============

The fault cases were run on the RTL of commit 7b09be3, which decides
admission on the capture stamps. ``make tb-pytest tb-top-ci TB_JOBS=4`` at
commit e9f595e passed 45 generator, protocol, case builder and checker tests
and 20 of the 23 CI cases, with 3 known misses, in 6 min 1 s on four cores.
The full cases (``run_cases.py --select full`` at commit 46135c1) all passed:
``full_scale_16``, ``link_rejoin_0us`` and ``link_rejoin_limit``. The results
of the fault cases are listed below, with the known misses and their causes.
``mdio`` was a known miss until the sampling fix of X1, and ``make tb-top-ci
TB_JOBS=4`` at commit b9d8573 passed 21 of the 23 CI cases with 2 known
misses, ``domain_resets_link`` and ``overflow_count``.

.. table:: Results of the fault cases

   ============================  ==========  =====================================================
   Case                          Result      Cause of a miss
   ============================  ==========  =====================================================
   ``domain_resets_proc``        pass
   ``domain_resets_host``        pass
   ``domain_resets_link``        known miss  0x0017 reads 1 after both links are admitted at the
                                             first symbol (X3), all else matches
   ``link_drop_rejoin``          pass
   ``link_rejoin_past_limit``    pass
   ``link_reset_race``           pass
   ``late_release``              pass
   ``overflow_count``            known miss  overflow counted in 0x0015 and not in 0x001F (W4),
                                             and the aligner hangs after the burst (X2)
   ``pps_holdover``              pass
   ``mdio``                      pass
   ============================  ==========  =====================================================

Before the stamp-based admission was merged (RTL of 4ca11dc),
``link_rejoin_past_limit`` released the right link's symbol of slot 17 (3.925
us behind) without it, and ``link_reset_race`` had the right link back one
slot late. With the pending link FIFO overflow bit merged on a copy,
``overflow_count`` counts 4 symbols in 0x001F and none in 0x0015 but still
hangs after the burst.

Every passing case matched the model on every byte of every report, on every
register response and on the counters it reads. Each domain reset hit its
intended point: the proc resets started at an accumulator update and at an
accumulator emit, the ctrl, eth_rx and eth_tx resets in a request or frame,
and the link resets inside a symbol's payload. Every register access that a
case places in the first ctrl cycle after a reset reached the register bus in
that cycle and was refused, and every frame placed in the first cycle after a
ctrl or eth_rx reset started at the first receive clock edge after it. In
``pps_holdover`` STEER_ERROR read -90 ticks in slot 12 and -178 in slot 24,
within 15 ticks of the model (-85 and -170), and the step closed the open
four-slot period with reason 4.

``link_drop_rejoin`` first had a user on symbol 1 in slots 16 and 17. It
passed in the CI build and failed in the coverage build of the same commit
(ac99a27), where the right link's retraining after its clock stop ended at
slot 17 instead of slot 15. The two builds order simultaneous events
differently, and the deserializer model gives a random bit for a data edge
next to a clock edge, so training can take another pass. The training time
is not fixed by the specification, so the user is now inactive in those
slots, and the case passes in both builds (commit 46135c1).

The testbench check of an access answered OK after its target was reset was
seen to fail on a copy of ``reg_bus`` that answers every bridge access OK
(twice in ``domain_resets_proc``). The checker's new verdicts (cut frames,
lost responses, optional reports, first access and first frame) are covered by
``model/tests/test_check.py`` on damaged logs. The MDIO contention check was
seen to fail on a copy of ``mdio_master`` that keeps driving MDIO through a
read (twice in ``mdio``). The MDIO frame-error check has not been seen to
fail.

8.2 Coverage
============

``make coverage`` at commit ac99a27 reported 94.1 % of the ``rtl/`` lines
covered by the CI cases (3,636 of 3,865 lines), against a target of 90 %,
with ``link_drop_rejoin`` failing in that run as described above.
``mdio_master.v`` is now covered in full (32 of 32 lines). The lowest files
were ``link_crc32.v`` (0 %, whose lines are functions evaluated when the
design is elaborated), ``reg_bridge.v`` (77.8 %) and ``timebase.v``
(81.0 %).

8.3 Earlier runs
================

The primitive models, the four-state Icarus run and the netlist smoke test
were not run for the fault cases. Their last results are listed below.

.. table:: Earlier results of the testbench runs

   ==================================  ==================================================
   Test                                Result
   ==================================  ==================================================
   primitive models, Verilator         15 passed, 0 failed
   primitive models, Icarus            15 passed, 0 failed
   four-state run (Icarus)             7,791 checks passed, 0 failed
   ==================================  ==================================================

``make tb-netlist`` at 36d6ba53132c passed both of its cases on the netlist
(25,334 LUT4, 42,123 TRELLIS_FF, 171 DP16KD, 101 MULT18X18D), with every
response and report byte as the model. Each case ran in 2 to 3 minutes. The
build took 78 minutes with three jobs, and 46 minutes once Verilator's output
grouping was turned off at bbfc4c4. Before the block RAM model was added, the
netlist answered no request, because every block RAM read zero. ``make
tb-netlist-cells`` passed 20,000 cycles in each simulator. The run record is
in ``runs/netlist-36d6ba53132c/``.

8.4 Load, Loop-Register and Randomized Cases
============================================

The load, loop-register and randomized cases were last run on main as
merged at d0f32de, with the close-pending window map, and the cases of
8b60e45. The results are listed below.

.. table:: Results of the load and randomized runs

   ==========================================  ================================================
   Run                                         Result
   ==========================================  ================================================
   ``make tb-random`` (seeds 1 to 50)          50 passed, 1,752 of 1,752 reports equal to the
                                               model, 18 minutes on four jobs
   ``make tb-top-ci TB_JOBS=4``                29 passed (with three randomized seeds and the
                                               loop-register cases), 1 known miss
                                               (``overflow_count``), 390 s, at a81a1e4 on
                                               main merged at df67f63
   ``full_rate_16``, ``load_512_users``        passed, see ``runs/full-rate/``
   ``flush_48_full_load``,                     passed, worst report 130.6 and 135.4 us after
   ``flush_64_full_load``                      the slot end, FIFO peaks below 3,261 words
   ==========================================  ================================================

The 50 seeds sent 1,197 symbols. Among them, 21 cases carried CRC errors, 18
missing symbols, 9 a link drop, 9 a table commit, 32 a confirmation, 15 a
cancel, 5 a release, 13 threshold settings, 35 a disabled user and 13 a
right link more than 3 us behind.

The cases found three faults on the way. Before the close-pending window
map (main at c01a528 and earlier), both flush cases at full load failed on
W1: both link FIFOs filled to 4,096 words, one symbol was rolled back on
each link and 16 reports of the next slot were missing. Randomized seed 35
and ``flush_after_close`` lost the second of two slot-end flush batches to
the estimator (0x001C read 1), the fault that W8 records. The loop-register
cases found that ``reg_bus`` answered 0x0024 and 0x0025 with BAD_ADDRESS,
fixed in 7c98ab0.

The first draws of the generator failed on 15 of 50 seeds, mostly through
the generator and the case builder, which were fixed: a confirmation or
release while a report of its user was in flight, a run that ended before a
flush at the end of the last traffic slot could leave, and oscillator
offsets that the PLL model follows only to within 25 ppm. A flush at the end
of the run leaves as pending rows in idle update time, which can take more
than the 100 us that the case builder allows after the last close, so the
flush cases run 1.6 ms past their traffic.

8.5 Timebase, Release and Timing-Command Cases
==============================================

The cases below were written from the specification and the interface,
ahead of the fixes of B1 to B3, B5 and X7, and were run with ``run_cases.py
--select ci --jobs 3`` on the RTL of 9b3aec5 and the testbench of b0fd531.
One passed, seven failed as known misses and ``pps_glitch_lock`` is open.
Each case took 62 to 101 s of wall-clock time with three at once, and its
simulation took 40 to 67 s of processor time. The results are listed below.

.. table:: Results of the timebase, release and timing-command cases

   ==========================  ==========  ======================================================
   Case                        Result      What failed
   ==========================  ==========  ======================================================
   ``late_release_confirm``    known miss  user 150, slot 12: flags 6 and 7 clear, on the engine
                                           and in the model
   ``release_loop_state``      known miss  release report with flag 3 set and step 97, next
                                           occupant with flag 4 set and step 97 where a cleared
                                           loop gives -160, on the engine and in the model
   ``pps_step_restart``        known miss  latency 307 against 81 in slot 14, user 172 closed at
                                           slot 14 with that slot's symbols (reason 4)
   ``pps_glitch_acquire``      known miss  slot 10 restarted at the glitch, slot 11 at 1,055.4 us
                                           against 1,015.0 us, latency 0 from then on
   ``pps_glitch_holdover``     known miss  PPS_STATE reads 0x01, holdover flag lost, slot 12
                                           restarted 40.4 us late
   ``slot_load_before_pps``    known miss  slot 12 starts where slot 7 should, 0x0012 reads 16,
                                           no report
   ``slot_load_jump``          known miss  walker stalled on slot 0, none of the 8 reports of
                                           slots 40,000 to 40,003
   ``ta_mark_row``             pass        both commands taken ahead of their reports
   ``pps_glitch_lock``         open        not run
   ==========================  ==========  ======================================================

In ``ta_mark_row`` the slot-end item of slot 11 was taken at 1,157.56 us, the
confirmation and the cancellation reached the loop at 1,160.01 and 1,162.45
us, and the reports of slot 11 at 1,170.75 and 1,171.13 us. The engine took
both commands first, where the model passes the report at the mark, so the
case passes only because the checker takes either order. With the commands
sent on the sizing ahead of the slot-end item, they reached the loop before
that item was taken, and the window check failed as it should.

The stated report fields failed on the model and the engine alike in
``late_release_confirm`` and ``release_loop_state``, and the grid check
failed in ``pps_glitch_acquire``, ``pps_glitch_holdover`` and
``slot_load_before_pps``. Both checks also have checker tests on damaged
logs. The link FIFO peak monitor counted up to 8,191 words while a FIFO was
held in reset (6,112 words in ``domain_resets_proc``), and it now skips that
time (512 words in the same case).
=======
8.6 Queue, Latency and Underrun Cases
=====================================

The cases of section 5.5 were run on the RTL of 8e19df8, the queue and
latency cases at 3259fe1 and the others at d7c2df9, each alone with
``run_cases.py``. The results are listed below with the line that decides
each miss.

.. table:: Results of the queue and latency cases

   ============================  =======  ======  ==================================================
   Case                          Result   Time    Figures and failure
   ============================  =======  ======  ==================================================
   ``load_512_short``            miss     140 s   0x0105 and 0x0205 read 11 (symbols dropped whole),
                                                  good pilots 22 of 33, 368 of 512 reports, worst
                                                  452.7 us after the last pilot
   ``latency_null_16``           miss     134 s   good pilots 18 of 32, so 14 symbols were dropped
                                                  and the queue was 16 deep, null pass reports
                                                  734.1 us after the missing pilot was due
   ``latency_step_512``          miss     274 s   512 reason-4 reports match the model, the last
                                                  batch leaves 1,041 us after the step, and 17 of
                                                  its reports are up to 1,062.5 us after their
                                                  last pilot
   ``event_fifo_room``           pass     200 s   17 of 28 uncut symbols released, 16 reports
   ``strand_full_batch``         pass     336 s   1,234 reports, reason 2 at most 2,023.9 us after
                                                  the last pilot (no deadline)
   ``strand_lead_three_frame``   pass     337 s   1,296 reports, FIFO peak 2,238 words
   ``underrun_both_links``       pass     37 s    0x0019 reads 9,095
   ============================  =======  ======  ==================================================

``load_512_short`` and ``latency_null_16`` miss because the record and event
FIFOs of each link receiver hold 16 symbols, against the backlog of 32 that
the specification lets the front end cause, so the latency of a null pass
behind a full queue could not yet be measured. ``latency_step_512`` misses
the 1 ms deadline, as the specification's arithmetic predicts for a grid step
at full load. With ``check_load`` the case builder first expected the
missing-symbol count of the slots after a queued burst at their deadlines,
while the aligner decides them only once the queue has passed, so the read
is now placed 800 us after the traffic in ``load_512_short``.

8.7 Randomized Cases With the Wider Generator
=============================================

``make tb-random TB_JOBS=3`` was run at 50e85bb on the RTL of 8e19df8 with
seeds 1 to 100, in 59 minutes. Among the 100 cases, 19 ran at the 1 ms
setting, 16 lost PPS and had it return with a grid step, 28 reset one
domain alone (7 link_l, 7 link_r, 13 eth_rx, 4 eth_tx), 39 sent
random-access symbols, 15 stopped a link clock and 17 committed new
tables, and the oscillator was drawn within 100 ppm in every case. The
results are listed below.

.. table:: Results of the randomized run

   ===============================  ================================================
   Run                              Result
   ===============================  ================================================
   ``make tb-random`` at 50e85bb    86 passed, 14 failed, 3,177 reports received
                                    against 3,177 expected
   Failing seeds of testbench       seeds 52, 67, 72 and 92 pass, seed 98 fails
   faults, again after the fixes    as given below, run alone at the commit of
                                    this text
   CI cases at 9caa102, three       30 passed with ``underrun_both_links`` and
   jobs                             seeds 34, 38 and 42, 1 known miss
                                    (``overflow_count``), and ``make tb-icarus``
                                    passed
   ===============================  ================================================

Five seeds failed on faults of the testbench and the generator, which were
then fixed. Seeds 52, 72 and 92 (oscillator at -75.33, +75.49 and
+75.96 ppm) failed on ``RGMII TXC period 8002 ps, should be 8000``. The PLL
model kept its output grid in place while the averaged input period
settled, so an edge moved by up to 2 ps. It now moves the grid with the
period at the current edge. Seeds 67 and 98 failed to build
(``link stream already at element 598173, asked for 597453``), because a
random-access symbol was drawn into a slot in which the link's clock was
stopped. The generator now leaves those slots out. Seed 98 then builds and
fails (``report of user 27 closing in slot 58: field reason is 0, model says
1``, with three extra reports), because the generator draws a CRC error on
the left half of a symbol while the left clock is stopped, and the case
builder nulls a symbol that the engine releases from the right link alone.
This is not fixed, and the seed is a known miss.

Nine seeds fail on the engine or on the case builder's model of it, and
are listed as known misses in the seed list with their failure lines, as
is seed 98.

* Seeds 7, 39 and 66 miss the 1 ms deadline on a reason-4 report (for
  example ``report of user 97 closing in slot 41 left at 5447844 ns, after
  its deadline 5426365 ns``). A grid step closes an open period at the
  slot-end item of the slot before the step, so at the 1 ms setting, or
  with a period over several slots, the report leaves 1,014.8 to
  1,440.7 us after its last pilot.
* Seeds 18, 32, 37, 58 and 100 report a mean link latency 7 to 12 units
  below the model, in the slots before PPS returns while the grid is
  steered by headers (for example ``report of user 20 closing in slot 28:
  field latency is 68, model says 75``). This was not traced. The case
  builder's model of the steering leaves out the ticks between a header
  and its stamp.
* Seed 88 sums one symbol and one slot more than the model for two users in
  the slot after a right link rejoins from a clock stop at the 0.25 ms
  setting (``report of user 28 closing in slot 21: field symbols is 8, model
  says 7``). This was not traced.

8.8 Randomized Failures Traced
==============================

The ten seeds that failed at 50e85bb were built again and run alone on the
RTL of 0ab47c7, three at a time. Seeds 7, 18 and 37 then failed to build,
and the other seven failed as before. Their causes lay in the case builder,
the generator and the specification. No RTL was changed.

Seeds 88 and 98 drew a CRC error on a link half whose clock was stopped.
That half is never sent, so no record fails its CRC, and ``symbol_align``
releases the symbol from the other link (section 8.2 of the specification,
rule 4). The case builder nulled the symbol, which gave seed 88 one symbol
and one slot less than the engine for two users (``field symbols is 8,
model says 7``) and seed 98 a reason-1 close where the engine closed with
reason 0, and four reports fewer than the engine sent. The
case builder now counts a CRC error only on a half that was delivered.

Seeds 18, 32, 37, 58 and 100 reported a mean link latency 7 to 12 units
below the model in the slots before PPS returned. ``symbol_align`` measures
every header against the expected arrival that it armed from the start of
the symbol's slot (``walk_tick + offset_q``), so all headers of a slot see
the same start and their moves add up at the next slot start. The case
builder's steering model took each header against the grid already moved by
the earlier headers of the slot, which gave a smaller move and a later grid.
The engine follows the header steering section of the specification, which
now states the rule, and the model was changed to match. The values below
are from the runs on 0ab47c7's RTL.

.. table:: Mean link latency field against the model before and after

   ===================================  ======  ==============  =============
   Report                               Field   Model before    Model after
   ===================================  ======  ==============  =============
   Seed 32, users 148 and 126, slot 15  14      22              16
   Seed 58, four users, slots 24, 25    32      39              35
   Seed 100, user 104, slot 52          52      62              53
   Seed 100, user 104, slot 53          31      43              33
   pps_holdover STEER_ERROR, slot 12    -90     -84.0           -89.0
   pps_holdover STEER_ERROR, slot 24    -178    -170.3          -177.7
   ===================================  ======  ==============  =============

Seeds 7, 18 and 37, and five seeds that passed at 50e85bb (23, 31, 52, 60
and 97), did not build on the case builder of 0ab47c7 (``the returning PPS
edge lies -98 ns from a slot start of the grid``). The builder refuses a
return edge within 200 ns of a slot start of the steered grid, and the
steered grid lies within a few hundred nanoseconds of the front end's slot
starts. The generator now draws the drift and the return slot again for
those seeds, and seeds 60 and 97 keep their holdover without a return.

Seeds 7, 39 and 66 miss the 1 ms deadline on reason-4 reports, 1,021.8,
1,442.8 and 1,010.7 us after the last pilot. The engine does what the
specification asks. A grid step restarts every open period, and the first
slot-end item of the slot before the step closes them with reason 4
(section 7.4). The report latency section bounds these closes from that
slot-end item, and a period that the step cuts short can have its last
pilot a whole slot, or several slots of a longer period, before it. No
design can send such a report earlier, because the engine learns that the
period ends only at the step. The fix is to bound a reason-4 report from
the step, as a release is bounded from the host's write, and to state that
the 1 ms requirement is not met for a period cut short by a step. The seeds
stay known misses until the specification and the checker are changed.

The traced holdover loop has a further fault, shown by
``holdover_steer_load`` (section 5.5). With k headers in a slot the grid
moves by k/16 of the error, so the loop overshoots above 16 headers a slot
and diverges above 32. At 44 headers in a 1 ms slot STEER_ERROR read -69,
121 and -212 in slots 5 to 7, within one or two ticks of the model, and the
stability read failed (``-212, should be from -40 to 40``). The same rule
explains the known miss of ``latency_step_512``. Its 44 headers in slot 4
move the grid by 110 ticks, so the returning edge of slot 5 no longer
repeats the grid phase of the edge before it within REPEAT_LIMIT, and the
engine does not step. The case builder modelled a move of 38 ticks and
expected the step, and with its steering corrected it refused the case
(``the returning PPS edges lie 1100 ns apart in grid phase``). The case
now sends its headers 100 ns late, which moves the grid by 27.5 ticks. On
the merged branch it passes with 512 reports equal to the model, the last
858.4 us after its user's last pilot.

``make tb-random TB_JOBS=4`` was then run at 773e50e with seeds 1 to 100,
in 40 minutes. The seeds drew the same cases as at 50e85bb except the eight
holdover seeds whose return was drawn again.

.. table:: Results of the randomized run after the fixes

   ===================================  ==============================================
   Run                                  Result
   ===================================  ==============================================
   ``make tb-random`` at 50e85bb        86 passed, 14 failed
   Ten failing seeds at 0ab47c7         3 failed to build, 7 known misses as before
   ``make tb-random`` at 773e50e        97 passed, 0 failed, 3 known misses (7, 39
                                        and 66), 3,220 reports received against
                                        3,220 expected
   Worst time after the last pilot      67.9 us (reason 0), 47.1 us (1),
   at 773e50e                           2,058.3 us (2, no deadline), 876.4 us (3),
                                        1,442.8 us (4)
   ===================================  ==============================================

The run was made before main was merged into the branch, so it does not
include the link input and aligner changes that the merge brought. The
seeds generated after the merge are the same files.

8.9 Holdover Steering From One Header a Slot
============================================

Commit 7b30e4e lets only the first header error after each slot start steer
the holdover grid, and the case builder's steering model takes the same
single error. Before it, the 44 headers of a 1 ms slot moved the grid by
44/16 of the error, and ``holdover_steer_load`` diverged. The STEER_ERROR
reads of that case are compared below, the first row from section 8.8 and
the second from the run at 7b30e4e.

.. table:: STEER_ERROR of ``holdover_steer_load`` in ticks

   ===========================  ======  ======  ======  ==============
   Steering                     Slot 5  Slot 6  Slot 7  Stability read
   ===========================  ======  ======  ======  ==============
   every header (section 8.8)   -69     121     -212    -212, failed
   first header of a slot       36      34      32      32, passed
   ===========================  ======  ======  ======  ==============

The runs at 7b30e4e are listed below.

.. table:: Runs at 7b30e4e

   ===========================================  ===============================================
   Run                                          Result
   ===========================================  ===============================================
   ``make test-align-timebase``                 52 passed, 0 failed, figures as in the
                                                timebase section of the specification
   ``pytest model/tests``                       211 passed, 1 expected failure (the listed
                                                floor miss)
   ``make tb-top-ci TB_JOBS=2``                 39 passed, 0 failed, 1 open
                                                (``pps_glitch_lock``)
   ``holdover_steer_load``                      passed, model 37.5, 35.2 and 33.0 ticks
   ``pps_holdover``                             passed, STEER_ERROR -100 and -262 ticks
                                                (-90 and -178 before), model within 2 ticks
   ``pps_glitch_holdover``                      passed
   ``pps_step_restart``                         passed
   ``latency_step_512`` and its 400 ns form     open, refused by the case builder
   ``make tb-random`` on the 16 holdover seeds  12 passed, 1 failed (56), 3 known misses
                                                (7, 39, 66)
   ``make tb-random``, seed 56 after listing    known miss
   ===========================================  ===============================================

``pps_holdover`` runs its front end 2,000 ppm off, and its steered error is
now larger, because the lag of the loop is 16 slots of drift at any load.
Before, every header of a slot added to the gain.

With the stable loop the grid of ``latency_step_512`` lies 6 ns from the
front end's start of slot 5 when PPS returns (25 ns with the headers 400 ns
late). The case builder cannot tell on which side of the grid's slot start
the edge falls within its 200 ns guard, so it refuses both forms, and they
are open. On a scratch copy with the guard set to zero, the builder took
the edge as before the grid's start, and the engine matched its 512 reports
(the last 858.4 us after its pilot). That copy is not committed.

The model change gave ten of the 16 holdover seeds another drift or return
slot, because the case builder draws a return again when it refuses it.
Seed 56 now meets a TA_CONFIRM 24 us after the returning edge, which reaches
the loop between the reason-4 close at the step and the report of that
period. The interface leaves that order free, and the engine's report
carries the confirmation where the model's carries the pending proposal.
Seed 56 is listed as a known miss until the case builder keeps a
confirmation out of that window or the checker accepts both orders. Seeds 39 and 66 keep their known miss with new figures (1,939.1
and 1,036.1 us after the last pilot). The other 84 seeds draw no holdover
and are unchanged, and they were not run again.

8.10 Grid-Step Cases and the One-Error Steering Case
====================================================

Commit 3d7056e gives the two grid-step cases a front end 200 ppm off the
engine's oscillator, so the returning edge lies more than 500 ns from the
steered grid's start of slot 5. Commit dbc75f0 adds ``steer_one_per_slot``.
Each case was run alone with ``tb/top/run_cases.py --select all`` on the RTL
of 0596e6f, with the results below. The latency is that of the worst report
after its user's last pilot.

.. table:: Grid-step and steering cases on the RTL of 0596e6f

   =============================  ======  ======  ==============================================
   Case                           Result  Time    Figures
   =============================  ======  ======  ==============================================
   ``latency_step_512``           pass    183 s   slot 5 started 580 ns early with the step,
                                                  512 reason-4 reports equal to the model,
                                                  latency 871.1 us
   ``latency_step_512_late_400``  pass    194 s   slot 5 restarted 570 ns after its first start,
                                                  512 reason-4 reports equal to the model,
                                                  latency 857.7 us
   ``steer_one_per_slot``         pass    122 s   STEER_ERROR 199, 186, 174, 174 and 164 ticks
                                                  (model 200, 187.5, 175.8, 175.8 and 164.8),
                                                  slot starts 13 to 23 ns from the plan,
                                                  128 reports
   =============================  ======  ======  ==============================================

Both grid-step reports leave within 1 ms of their last pilot at the largest
flush timer, with 129 us to spare in the slower case. In the model of
``steer_one_per_slot`` the slot starts move by 125, 117, 110 and 103 ns
after slots 4 to 7, which is 1/16 of the first left error of each slot, and
the engine's slot starts lie 13 to 23 ns after the model's.

The check of ``steer_one_per_slot`` was seen to fail on two copies, neither
of them committed. The first is a case builder whose grid model takes every
left header of a slot, as before 7b30e4e, run against the RTL of 0596e6f.
The second is the committed case builder against the RTL of 7b30e4e's
parent, in which every header error steers.

.. table:: Failures of ``steer_one_per_slot`` on copies with the old rule

   ==========================  ========  ==============================================
   Copy                        Messages  Failing checks
   ==========================  ========  ==============================================
   every left header in the    108       STEER_ERROR reads of slots 5 to 7 (slot 4 is
   case builder                          the same under both rules), the four steered
                                         slot starts 1.5 to 2.4 us off, latency field
                                         of 96 reports
   every error in the          109       all five STEER_ERROR reads (614, -403, 1,124,
   timebase                              1,124 and -1,168 ticks), the four steered slot
                                         starts 5.3 to 17.5 us off, latency field of
                                         96 reports
   ==========================  ========  ==============================================

The checks below were run on the same RTL, the CI cases at dbc75f0 and the
model tests at 722939f. The case inputs did not change between the two.

.. table:: CI and model runs after the new cases

   ==============================================  ========================================
   Run                                             Result
   ==============================================  ========================================
   ``make tb-top-ci TB_JOBS=3``                    40 passed, 0 failed, 1 open
                                                   (``pps_glitch_lock``), 10 minutes,
                                                   ``steer_one_per_slot`` in 107 s
   ``pytest model/tests``                          211 passed, 1 expected failure (the
                                                   listed floor miss)
   ==============================================  ========================================

8.11 Faults and Checks of Release 1.1
=====================================

The cases of sections 5.5 and 5.7 and the generator changes of section 5.3
were first run on the RTL of 2426e6f, one at a time or three at a time with
``tb/top/run_cases.py --select all``. The window map and timebase changes of
f57c6b6 (step notice of a PPS candidate, the PPS window and PPS_TIMEOUT
widened by the 1 us edge error, the report of the strobe's own slot frozen)
were then merged at 2719c04 and the cases run again on that RTL. The results
are listed below. A case was seen to fail on the RTL before its fix, on a
copy with one planted change (not committed), or on the case builder before
its fix.

.. table:: New cases on the RTL of 2426e6f and of 2719c04

   ============================  ==========  ==========  =================================================
   Case                          2426e6f     2719c04     Figures, and the run that fails
   ============================  ==========  ==========  =================================================
   ``steer_left_stopped``        pass        pass        STEER_ERROR 39, 236, 221 and 208 ticks (model 40,
                                                         237.5, 222.7, 208.7). With the builder's old
                                                         steering model: the reads of slots 5 to 7, the
                                                         slot starts from slot 6 (147 ns off) and the
                                                         latency field of five reports fail
   ``sweep_in_release``          pass        pass        worst flush report 94.3 us after its slot-end
                                                         item (limit 166.08 us). On a ``window_map`` copy
                                                         that sweeps only while no item waits, none of the
                                                         48 reports leaves before the end of the run
   ``release_report_in_flight``  fail        pass        before the fix the report of slot 10 proposes a
                                                         step of 93 in the model and the engine, and the
                                                         next occupant repeats it instead of proposing
                                                         -160 from a cleared loop
   ``latency_null_drain``        pass                    null pass 464.2 us after its pilot. On the sweep
                                                         copy above 818.9 us, still within 1 ms, so the
                                                         case has not been seen to fail
   ``latency_null_fifth``        pass                    fifth null pass 891.5 us after its pilot. On the
                                                         sweep copy 1,197.2 us, which fails the deadline
   ``latency_step_backlog``                  miss        slot-end item of slot 6 taken 494.8 us after the
                                                         slot end, reason-4 reports 1,316.6 to 1,453.6 us
                                                         after the last pilot
   ``pps_glitch_lock``           fail                    see below
   ``pps_lock_tolerance``        fail        fail        see below
   ============================  ==========  ==========  =================================================

The six cases that need no whole second were run again on the RTL of
2ba45e6, after the re-timed window map and timebase were merged, and gave
the same verdicts and figures.

The three deferred closes are compared below with the bounds that the
reports section gives for them at the largest flush timer (T = 150 us).

.. table:: Deferred closes, measured against the stated bounds

   =====================================  ========================  =====================  ===========
   Close                                  Case                      Bound                  Measured
   =====================================  ========================  =====================  ===========
   Null pass behind the drains of a       ``latency_null_drain``    1,537.34 us            464.2 us
   flush
   Fifth null pass                        ``latency_null_fifth``    1,606.70 us            891.5 us
   Grid step or notice at the slot-end    ``latency_step_backlog``  L + 1,573.76 us        1,453.6 us
   item of the kept slot, lanes backed
   up
   =====================================  ========================  =====================  ===========

The bound of the last row counts a last pilot up to one slot (L) before the
slot-end item. In ``latency_step_backlog`` the users' last pilot lies in
slot 4, two slots before the kept slot, the case that the reports section
gives for random seed 39. Its item waited 494.8 us behind 24 queued symbols,
against the 634.88 us of 31. Neither null-pass case reaches its bound,
because no case holds a flush of 496 users that sound in all 31 symbols
behind the null item.

The randomized seeds 1 to 100 were written by ``model.randcase`` at 2719c04
and run on its RTL in three runs of ``tb/top/run_cases.py`` with one job each
(the steps of ``make tb-random``), beside the PPS runs. The results are
listed below.

.. table:: Randomized run on the RTL of 2719c04

   ===================================  ==============================================
   Run                                  Result
   ===================================  ==============================================
   Seeds 1 to 100                       99 passed, 0 failed, 1 known miss (39),
                                        3,207 reports received and matched
   Seeds with a ctrl reset              3, 16, 26, 72, 92, 96, 98 and 99, all passed
   Seeds with a proc reset              10, 17, 29, 43, 53, 70, 71 and 87, all passed
   Seeds with a command in the free     4, 22, 31, 36, 54, 56, 72, 83 and 89, all
   order                                passed with the report first
   Worst time after the last pilot      68.6 us (reason 0), 47.1 us (1), 2,028.1 us
                                        (2, no deadline), 851.2 us (3), 1,944.0 us
                                        (4, seed 39)
   ===================================  ==============================================

The same 100 seeds were run again on the RTL of 2ba45e6, with the re-timed
window map and timebase, in four runs with one job each, and gave the same
result: 99 passed, seed 39 a known miss at 1,944.0 us, 3,207 reports, and
the same worst times. Eight CI cases that the case builder's changes touch
(``ta_mark_row``, ``ta_confirm``, ``late_release_confirm``, ``pps_holdover``,
``pps_glitch_acquire``, ``pps_glitch_holdover``, ``steer_one_per_slot`` and
``domain_resets_proc``) passed on that RTL. The whole of ``make test`` was
not run on this branch.

Seeds 7 and 66 pass, because the step notice closes their periods on their
rows of the kept slot. Seed 39 stays a known miss at 1,944.0 us, the case
that the reports section gives. Seed 56 passes with its report ahead of the
command. On the RTL of 2426e6f, with the case builder of 6fd20fb, its
command reached the loop 6.7 us ahead of the report, and it passed in that
order too.

The 0.5 ms form of ``latency_null_drain`` (30 drains of 16 users behind a
480-user flush) gave a null pass only 121.8 us after its pilot, because the
user-order sweep reached the users of the early symbols before their
drains. The committed 0.25 ms form keeps the larger figure. Where the sweep
stands when a flush is marked is not controlled by the case, so neither
figure is a bound.

Both PPS cases fail on the grid after the lock. On the RTL of 2426e6f,
``pps_glitch_lock`` locks on its second edge, and PPS_STATE reads locked
with no ignored edge after the lock and locked with one ignored edge after
the glitch, as the case states. From the locking step on, however, the
timebase starts a slot every 1 to 59 ticks (slot 1007 60 ns after slot
1006, slot 1008 10 ns later, slot 17,468 at the end of the run).
``pps_lock_tolerance`` on the same RTL does not lock, as expected before the
widening: the edge 10,097 ticks short of a second falls outside the window,
PPS_TIMEOUT expires first, PPS_STATE reads 0x0B (holdover) and slot 1006
starts 101 us after the plan. On the merged RTL it locks, PPS_STATE reads
locked and PPS_FREQ_ERROR reads -10,097 ticks, and the grid then runs away
as in ``pps_glitch_lock``.

Both locks measured a second shorter than 10^8 ticks, so the frequency error
and the rate product are negative. The rate update shifted the sign-extended
product with ``>>>`` inside a subtraction from an unsigned constant, and in
Verilog an expression with one unsigned operand evaluates every operand as
unsigned, so the shift was logical and the rate became a large positive
correction. A ``$signed()`` around the concatenation alone does not change
that. The timebase unit test locked with a frequency error of about +500
ticks a second and a rate shift of 0, for which the logical and the
arithmetic shift agree. The correction is now shifted in a signed wire of its
own (a1b8283), and the unit test uses a shift of 4 and also locks with the
oscillator 500 ppm slow. On the old line that lock gives slots 12,484.8 ticks
off their length, and with the change 0.8 ticks. The two full-length cases
were not run again before the release run, which runs them in ``make
tb-full``.

.. ---- receive capture results ----------------------------------------------------

8.12 Receive Capture Cases
==========================

This section is the record of the capture up to release 2.0, which had no
delay cell on RXC and placed the data from the RX_CTL edge alone. Release 2.1
delays RXC by 127 taps and adds the SFD's nibble order to the search, and
its results are in 8.14.

8.12.1 PHY model against the static capture
-------------------------------------------

Before the trained capture existed, the PHY model and the eye of
``model/capture.py`` were run against the static capture of 2426e6f, whose
DELAYG holds every receive pin at 40 taps (1.0 ns). With no pin skew the eye
model puts tap 40 in the normal order from 1.305 to 4.803 ns of offset.
``short_stalls`` was run at five offsets with the testbench of a03a4e3, with
the results below.

.. table:: ``short_stalls`` on the static capture of 2426e6f

   ==========  ============================  ======================================
   Offset      Eye model at tap 40           Result
   ==========  ============================  ======================================
   1.2 ns      inside the setup window       fail, no request answered
   1.4 ns      good, 95 ps from the window   pass
   3.0 ns      good                          pass
   4.7 ns      good, 103 ps from the window  pass
   4.9 ns      inside the hold window        fail, no request answered
   ==========  ============================  ======================================

The same static capture with every case's offset set to 3.0 ns (a local
change of ``phy_settings``, not committed) ran the harness changes on the
other cases. The CI cases at a03a4e3, with the eth_rx reset of
``quiet_resets`` moved to 30 us as in 623cdfa, gave 40 passed and 1 open
(``pps_glitch_lock``), the three randomized CI cases included. The full
cases at 6f0528d gave 15 passed of 15. The five capture cases failed on that
capture, as they must on one without a search: RX_CAPTURE reads BAD_ADDRESS,
the writes sent in a search are answered and stored, and 0x0044 and 0x0045
count them (17 broken frames against the 11 sent after lock in
``rgmii_bad_fcs``). The search counts read 31, 31, 1, 36 and 39 frames in
``rgmii_lock_bound``, one more than the fillers, as they must when every
request is answered.

8.12.2 Trained capture
----------------------

The trained capture of 13f8d37 was merged at 19f369d and run with the
testbench and checks of 7e80e82 in ``make test``. The five capture cases
passed, with the figures below.

.. table:: Capture cases in ``make test`` at 7e80e82

   ========================  ======  ======  ====================================================
   Case                      Result  Time    Figures
   ========================  ======  ======  ====================================================
   ``rgmii_offset_sweep``    pass    23 s    first answer at frame 10 to 17 of every search,
                                             swapped order from -0.25 to 1.75 ns and from 6.25 to
                                             8.25 ns, normal from 2.25 to 5.75 ns
   ``rgmii_lock_bound``      pass    17 s    first answer at frames 31, 31, 15, 36 and 39, the
                                             first request after the fillers wherever fillers
                                             were sent
   ``rgmii_drift``           pass    22 s    data tap 50.9 to 11.1 while the offset fell by 36.8
                                             taps, 5.1 to 24.3 while it rose by 17.2 taps, 430
                                             requests answered
   ``rgmii_bad_fcs``         pass    2 s     no broken or searched write answered or stored,
                                             0x0045 read 11
   ``rgmii_lock_loss``       pass    3 s     first answer at frame 20 after each loss of lock,
                                             RX_CAPTURE_RETRAINS 1 and 2
   ========================  ======  ======  ====================================================

The data tap of every search of the sweep is listed below with its eye. The
margin is the tap's distance to the nearer end of its eye in the last read
of the search, and the best margin is that of the best tap of the order.
Where no RX_CTL edge lies within the taps (width 128), the capture holds the
data at tap 64. With the delayed RXC the sweep takes the other nibble order at
16 of these 18 offsets, and the search at 6.25 ns is a listed miss (8.14).

.. table:: Searches of ``rgmii_offset_sweep`` at 7e80e82

   ========  ======  ===========  ======  ============  =======  ===========
   Offset    Order   Data tap     Width   Eye (taps)    Margin   Best margin
   ========  ======  ===========  ======  ============  =======  ===========
   -0.25     S       64           128     -2 to 137     66       69
   0.25      S       83 to 88     110     38 to 137     47       49
   0.75      S       93 to 95     104     56 to 161     37       52
   1.25      S       111 to 118   84      58 to 197     59       69
   1.75      S       126          69      98 to 197     28       29
   2.25      N       2 to 7       73      -44 to 61     51       52
   2.75      N       40 to 46     118     -42 to 97     56       69
   3.25      N       53 to 54     125     -2 to 97      43       49
   3.75      N       54           124     16 to 121     38       52
   4.25      N       64           128     18 to 157     46       69
   4.75      N       96 to 107    93      58 to 157     38       49
   5.25      N       104 to 111   87      76 to 181     28       51
   5.75      N       127          70      78 to 217     49       49
   6.25      S       24 to 26     98      -42 to 57     32       49
   6.75      S       23 to 31     103     -24 to 81     47       52
   7.25      S       49 to 51     118     -22 to 117    67       69
   7.75      S       64           128     18 to 117     46       49
   8.25      S       64           128     36 to 141     28       52
   ========  ======  ===========  ======  ============  =======  ===========

The tap check first failed ``domain_resets_host`` in that run. Its eth_rx
reset comes 1 us into a request frame, and the reset reloads every tap at
once, which the check took for a move in LOCKED. At 9173f38 the check
leaves out tap changes while the capture is not LOCKED or eth_rx is in
reset, and the case passed alone on the same build. In an earlier run the
2.10 ns phase of ``rgmii_lock_bound`` kept 20 to 23 taps of margin against a
best of 49, and 28 to 29 in a run of the same phase alone. The data tap
follows the RX_CTL edge, which the probe finds anywhere in its setup and
hold window, so the margin rule now allows half that window (10 taps).

8.12.3 Checks seen to fail
--------------------------

Each capture check was seen to fail on a bad input, as listed below. The
written logs are the tests of ``model/tests/test_check.py``, which run in
``make test``. The DELAYF stuck at one tap is a copy of ``tb/ecp5/DELAYF.v``
in the build folder whose MOVE does nothing, built into its own simulator
with the RTL and testbench of 9173f38. The moved offset is a copy of a
finished run's ``expected.json`` and ``phy`` lines with the offset shifted,
checked again with ``tb/top/check.py``, on the logs of the ``make test`` run
at 7e80e82. Of these bad inputs only the written logs run again in every
``make test``, and the others were not repeated with the delayed RXC.

.. table:: Capture checks on bad inputs

   ===============================  =====================================================
   Bad input                        Result
   ===============================  =====================================================
   written log, first answer at     "more than 41" for both searches of ``rgmii_lock_loss``
   frame 42
   written log, RX_CAPTURE at tap   every read outside every good run or in the wrong
   127                              order
   written log, 0x0044 one high     all three counter reads of ``rgmii_lock_loss``
   written log, retrain count one   every search answer of ``rgmii_lock_loss``
   high
   written log, a broken write      "was answered" for that request
   answered
   written log, fixed data tap      "moved 0.0 taps" for both drift stages, and the sweep
                                    "saw only the normal nibble order"
   written log, a data tap change   "changed its tap" for the frame under it
   under a frame in LOCKED
   DELAYF stuck at one tap          all five capture cases and ``short_stalls`` failed:
                                    501 messages in the sweep (taps outside the eye, wrong
                                    order, width), 53 in the bound case (3 searches never
                                    answered), 334 in the drift case (both stages), 150
                                    in the loss of lock case, 21 in ``short_stalls``
   offset moved by 2 ns             976 messages in the sweep, 431 in the drift case, 1 in
                                    ``rgmii_bad_fcs``
   offset moved by -1 ns, 1 ns,     687 in the sweep, 103 in the bound case, 122 in the
   4 ns                             loss of lock case
   link delay lines logged as data  286 of 1,482 tap changes inside frames (before the
                                    check took only the data lines and LOCKED)
   static capture of 2426e6f        the five capture cases (section 8.12.1)
   ===============================  =====================================================

8.12.4 Other runs
-----------------

The runs below were made with the trained capture merged. The make targets
ran with ``TB_JOBS=3``.

.. table:: Runs with the trained capture

   ==============================  ========  ===================================================
   Run                             Commit    Result
   ==============================  ========  ===================================================
   ``make test``                   7e80e82   every target before ``tb-top-ci`` passed;
                                             ``tb-top-ci`` 44 passed, 1 failed
                                             (``domain_resets_host``, the tap check, see
                                             8.12.2), 1 open; the Icarus run and the block RAM
                                             cells not reached
   ``domain_resets_host`` alone    9173f38   pass
   ``make tb-icarus``              9173f38   14,618 checks passed, 0 failed
   ``make tb-netlist-cells``       9173f38   20,000 cycles passed in each simulator
   ``make tb-full``                9173f38   15 of 15 passed in 8 min 5 s
   ``make test``                   236ea97   pass in 25 min 36 s: ``tb-top-ci`` 45 passed,
                                             1 open (``pps_glitch_lock``), 5 of 5 planted
                                             faults caught, model tests 219 passed and 1
                                             listed miss, 56 testbench generator and checker
                                             tests, Icarus 14,618 checks
   ``make tb-top-ci``              cd16aa3   44 passed, 1 failed (``rgmii_lock_bound``, RTL
                                             of 97ada0d, see below), 1 open
   ``make tb-netlist``             none      not run with the trained capture, for lack of
                                             time (the netlist build takes about 46 minutes)
   ==============================  ========  ===================================================

Every CI and full case trains at its own offset, drawn from its seed, so the
45 CI cases and the 15 full cases above each checked the 40-frame bound once
more at one offset.

The capture of 97ada0d, which registers the data placement a cycle before
it is used, was merged at cd16aa3 and ``make tb-top-ci`` was run once more.
It gave 44 passed, 1 failed and 1 open. The failure was the 2.10 ns search of
``rgmii_lock_bound``, in which the data tap now sits at taps 37 to 39 and
keeps 12 to 14 taps to the end of the data eye (-48 to 51). Tap 1 keeps 49,
and the check asks 14.5. On 13f8d37 the same search kept 20 to 29 taps. The
capture places the data tap from the RX_CTL edge alone, and RX_CTL is 0.3 ns
early against the data pins here, so the cause lies in the RTL's placement
and not in the check. The search was moved unchanged into
``rgmii_skew_margin``, a known miss, where it fails alone with the same
messages, and the four other searches of ``rgmii_lock_bound`` pass on
97ada0d. With the delayed RXC of release 2.1 ``rgmii_skew_margin`` passes
(8.14). ``make test`` was not run again on 97ada0d. The Icarus run, which
that run did not reach, passed alone at 91284f8 with 14,618 checks.

8.13 Release 2.0
================

The release run of 3e9be28 (``make release`` from a clean clone, record in
``runs/release-3e9be28a108e/``) gave the results below. The RTL is that of
a1b8283, and 3e9be28 adds only the scenario and flow test fixes that the
first release run's CI step showed. ``.ci/run`` was also run on a clean
clone of 8c1d217 with an empty HOME and passed in 15 minutes. Since then
``rgmii_skew_margin`` passes, and ``rgmii_drift`` and ``rgmii_offset_sweep``
are listed misses of the capture with the delayed RXC (8.14).

.. table:: Results of the release run of 3e9be28

   =========================  ==================================================================
   Step                       Result
   =========================  ==================================================================
   ``make test``              pass: ``tb-top-ci`` 48 passed, 1 listed miss (``rgmii_skew_margin``),
                              capture bench 801 checks, host bench 808, Icarus run 14,618 checks,
                              133 flow tests, 572 constraint checks, 5 of 5 planted faults caught
   ``make tb-full``           19 passed, 1 listed miss (``latency_step_backlog``); ``pps_glitch_lock``
                              and ``pps_lock_tolerance`` passed in 5,865 s and 5,904 s
   ``make tb-random``         99 passed, 1 listed miss (seed 39, 1,944.0 us)
   ``make coverage``          95.9 % of 4,538 RTL lines, 19 functions hit by no passing CI case
   ``make tb-netlist``        4 of 4 passed
   ``make model``             both models passed (9,279,899 and 29,518,364 states)
   ``make accuracy``          45 points missed, as at f45be81
   =========================  ==================================================================

8.14 Receive Capture with the Delayed RXC
=========================================

The capture of release 2.1 delays RXC by 127 taps of DELAYG and searches on
the RX_CTL edge and the SFD's nibble order with the data taps on the probe
tap (pin plan, RGMII receive). It was built at e93d786 and 3f200b6, compared
with the budget's emulation at 2af0b81 and merged with the receive MAC's
local reset copy at f521127. The capture RTL of f521127 is that of release
2.1 (1896ccc). The runs made on this capture are listed below.

.. table:: Runs on the capture with the delayed RXC

   ==============================  ========  ===================================================
   Run                             Commit    Result
   ==============================  ========  ===================================================
   capture testbench               f521127   801 checks, 0 failed, at each of 20, 25 and 30 ps;
   (``make test-host``)                      worst lock 32, 31 and 32 frames; after the step
                                             the search locked again in 20, 20 and 22 frames
   ``check_placement.py``          f521127   80 of 80 placements equal to the emulation at
                                             each tap
   host testbench                  f521127   808 passed, 0 failed
   ``tb-top-ci``                   f521127   47 passed, 0 failed, 2 listed misses
                                             (``rgmii_drift``, ``rgmii_offset_sweep``)
   rest of ``make test``           f521127   passed: Icarus run 14,618 checks, 576 constraint
                                             checks, 171 flow tests, 223 model tests and 2
                                             listed misses, 5 of 5 planted faults caught
   place and route, seed 1,        3f200b6   receive budget 0.263 ns, clk_eth_rx 155.42 MHz
   grade 8
   place and route, seed 1,        3f200b6   receive budget 0.222 ns, clk_eth_rx 132.14 MHz
   grade 7
   place and route, seeds 1 to 4,  1896ccc   receive budget 0.263 ns at grade 8 and 0.222 ns at
   both grades (release run)                 grade 7 on every seed, each budget of seed 1 equal
                                             to that of 3f200b6
   ==============================  ========  ===================================================

The place-and-route runs of 3f200b6 have the capture, the delay cell and the
locked RXC route of release 2.1, but not the host changes merged after it,
so only their I/O budgets are taken here, with clk_eth_rx to show that the
delayed RXC net is timed against its 125 MHz target. The full-length, randomized,
coverage and netlist runs were not made on this capture for this section.
They are steps of the release run of 1896ccc.

The capture cases of that ``tb-top-ci`` run gave the figures below.

.. table:: Capture cases in ``make test`` at f521127

   ========================  ===========  ======  ================================================
   Case                      Result       Time    Figures
   ========================  ===========  ======  ================================================
   ``rgmii_offset_sweep``    listed miss  30 s    first answer at frame 10 to 24 of every search,
                                                  normal order from -0.25 to 2.25 ns, at 6.25 ns
                                                  and from 7.25 to 8.25 ns, swapped from 2.75 to
                                                  5.75 ns and at 6.75 ns; the 12 reads at 6.25 ns
                                                  fail the order check
   ``rgmii_lock_bound``      pass         22 s    first answer at frames 31, 9, 36 and 39
   ``rgmii_skew_margin``     pass         3 s     first answer at frame 31, normal order
   ``rgmii_drift``           listed miss  26 s    432 responses, none lost; the last 12 reads of
                                                  the first stage fail the order check
   ``rgmii_bad_fcs``         pass         5 s     no broken or searched write answered or stored
   ``rgmii_lock_loss``       pass         4 s     first answer at frame 20 after each loss of
                                                  lock
   ========================  ===========  ======  ================================================

In every case of the run the data delay lines changed no tap inside a frame
while the capture was LOCKED. The two misses fail only the order check.

In ``rgmii_drift`` the RX_CTL edge falls from tap 89 to 49 during the first
stage, and the eye that the model requires changes order on the way: swapped
at 3.05 ns (best margin 60 taps against 22) and normal from 2.28 ns (52
against 36). Tracking keeps the data in the eye of the order it was placed
in, and the drift check forbids an order change, so no placement can pass
both checks at taps of 20 to 30 ps. The last reads of the stage hold the data
tap at 0 in the swapped order, with the probe on the edge at taps 48 to 56,
as the first and last failing lines show::

   capture: RX_CAPTURE 0x3853002d in response 182 at offset 2327 ps: nibble order swapped, the eye needs normal
   capture: RX_CAPTURE 0x3653002d in response 193 at offset 2283 ps: nibble order swapped, the eye needs normal

In ``rgmii_offset_sweep`` the search at 6.25 ns has data pins 0.5 ns either
side of RX_CTL, beyond the PHY skew between pins that the receive budget
assumes (0.25 ns). The rising RX_CTL edge is found at tap 64, and the
placement puts the data 72 taps below it, clipped to tap 0, in the normal
order. Tracking then holds the data tap at 0 or 1 (RX_CAPTURE 0x3f400009 has
the probe at tap 63, width 64 and the data at tap 0). The swapped eye above
keeps 42 taps against 24, so the order check fails on all 12 reads of that
search. The other 17 searches pass. Both reasons are kept in the case files.

The placement comparison was seen to fail on bad inputs. With the tools of
1896ccc on the testbench logs of the f521127 run, the results below were
found.

.. table:: ``check_placement.py`` on bad inputs

   ==========================================  ===========================================
   Input                                       Result
   ==========================================  ===========================================
   the three logs as written                   pass, 80 of 80 at each tap
   the 25 ps log with tap 52 in place of tap   fail, 2 of 80 placements differ (both high
   51 at 400 ps of insertion                   times at that insertion)
   the 25 ps log checked as a 30 ps run        fail, 74 of 80 placements differ
   the 25 ps log without its placement lines   fail, no placement lines
   ==========================================  ===========================================

8.15 Drift Past the Ends of the Range
=====================================

Tracking must move the data to the other nibble order, or retrain, before
the data tap reaches either end of its range. The move is made between
frames, no frame is lost, no bad frame is taken, the data sampling point
never moves while a frame is on the pins, and a drift of 1 ps a frame is
followed. ``rgmii_drift`` was extended so that its drift carries each eye
out of the range, once below tap 0 and once above tap 127, and its checks
were changed as section 5.8 gives them. The stages and the best taps that
the model gives at their ends are listed below, with the pin skews of the
case (-200, 150, 250 and -100 ps on RXD, 50 ps on RX_CTL).

.. table:: Stages of ``rgmii_drift``

   =====  =====================  ========  ===============  ===================================
   Stage  Drift                  Requests  Offset (ns)      Best taps of the model
   =====  =====================  ========  ===============  ===================================
   0      -1 ps a frame          1,100     3.50 to 1.30     swapped from 23 to 0, its centre
                                                            below tap 0 from 2.93 ns and its
                                                            eye out of the range below 1.40 ns.
                                                            Normal at 127 until its centre
                                                            enters at 2.10 ns, then down to 95
   1      +6 ps per us           75        1.30 to 1.91     normal from 95 to 120
          (4 ps a frame)
   2      +1 ps a frame          900       1.91 to 3.72     normal from 120 to 127, its centre
                                                            above tap 127 from 2.10 ns and its
                                                            eye out of the range above 3.60 ns.
                                                            Swapped at 0 until its centre
                                                            enters at 2.93 ns, then up to 32
   =====  =====================  ========  ===============  ===================================

Each request is followed by one filler, so the stages send 4,150 frames.
When the swapped eye's centre passes tap 0 at 2.93 ns, the normal eye keeps
27 taps at tap 127 against 60 in the eye being left. The margin bound
against either order (5.8) accepts a move once the centre of the eye being
left is within about 17 taps of the end, and the check of the data tap at
the end fails once the tap has stayed there over 10 taps of drift.

The case was run on the capture of 3743419, whose tracking keeps the data
in the eye it was placed in (interface, section 2.2.3). It must fail there,
and it is not a listed miss. The results are compared below with those of
the case before the change on the same capture.

.. table:: ``rgmii_drift`` on the capture of 3743419

   ============================  ==============================  ==================================
   Figure                        Before (1 ns down, 0.5 ns up)   After (both ends)
   ============================  ==============================  ==================================
   verdict                       listed miss                     fail
   requests answered             432 of 432                      2,050 of 2,077
   frames judged bad             not checked                     37 of 4,150
   RX_CAPTURE_RETRAINS           0                               2
   data tap held at an end       tap 0, not checked              tap 0 over 658 reads, tap 127 over
                                                                 718 reads
   data tap moves in a frame     0                               0
   run time                      25 s                            48 to 60 s
   ============================  ==============================  ==================================

In the first stage the data tap reaches tap 0 at 2.97 ns and stays there in
the swapped order while the eye drifts below it. At 1.38 ns the swapped eye
has left the range, eight frames in a row fail, the capture retrains, and
requests 1063 to 1076 are lost. It locks again in the normal order at 1.35
ns. The third stage repeats this at tap 127, losing requests 2029 to 2041
and locking again in the swapped order at 3.63 ns. The drift lines of the
report are these::

   capture: drift stage 0: the data tap stayed at tap 0 in 658 reads from response 393 at 2715 ps to response 1062 at 1377 ps, while the eye drifted on from 2971 ps where it reached that end
   capture: drift stage 2: the data tap stayed at tap 127 in 718 reads from response 1306 at 2171 ps to response 2023 at 3605 ps, while the eye drifted on from 1919 ps where it reached that end
   capture: the drift sent 4150 frames, fillers included, and the capture judged 4150, 37 of them with a bad FCS or without SFD

Besides these, 250 reads fail the margin bound against either order, 3
reads have a data tap outside every good run, and 0x0044 reads 2050 where
2077 requests were sent.

``rgmii_offset_sweep`` has no drift, so its order check is kept. The new
requirement adds the check that a data tap does not rest at an end with
its eye's centre more than 10 taps beyond it. On 3743419 the searches at
6.25 and 6.75 ns fail the order check on 34 reads each, and 11 reads at
6.25 ns and one at 6.75 ns rest at an end. The 6.75 ns search failed the
order check before this change as well. The runner prints only the first
12 failures of a case, which hid it in 8.14.

``make tb-pytest tb-top-ci TB_JOBS=4`` at b576c8b passed 65 generator,
protocol, case builder and checker tests and 47 of 49 CI cases, with
``rgmii_drift`` failing as above and ``rgmii_offset_sweep`` a listed miss, in
7 min 25 s on a loaded machine. ``rgmii_drift`` took 48 s there and the
longest case 78 s, so the case stays in CI without a longer form.

The checks were seen to fail on built logs in ``model/tests/test_check.py``.
A log that keeps one order through the drift fails the end check in both
stages, one that moves 25 taps before the end fails the margin bound, and
one that drops a single filler's result, or fails its FCS, fails the frame
check. Moves at 12 and at -9 taps from the end pass.

With the tracking of release 2.2 (interface, section 2.2.4) the case was run
in the CI step of the release at 8b0e228 and is a listed miss. The capture
changes eye once from below the edge and once from above it, and the
figures are these.

.. table:: ``rgmii_drift`` on the capture of 8b0e228

   ============================  ==================================================
   Figure                        Result
   ============================  ==================================================
   requests answered             2,076 of 2,077 (request 713 lost in the change
                                 from below the edge)
   frames judged bad             2 of 4,150
   data tap held at an end       tap 0 over 307 reads, tap 127 over 237 reads
   data tap moves in a frame     0
   ============================  ==================================================

The change waits until the place that the probe gives lies 32 taps beyond
the end, which the check of the data tap at the end does not allow, and the
change from below crosses the data edge one tap a pulse, so the frame that
meets it is dropped. ``rgmii_offset_sweep`` fails at 6.25 and 6.75 ns as on
3743419, because the change of eye is not made at a still offset.

8.16 Equivalence of the Units Changed in Release 2.1
====================================================

The timing loop, the receive MAC and the report framer were rewritten for
timing in release 2.1, with their clears, strobes, masks and the MAC's FIFO
word written as data terms. ``make equiv`` holds each unit to the commit
before its change, whose file is that of release 2.0 (3e9be28). Every flop is
cut into a pair of ports named after its register, and a SAT proof shows
every next state and output equal for every state and input. No register
was renamed, so these proofs need no name script.

The MAC and the framer read ``formal/equiv/reset_bypass.v`` in place of
``rtl/reset_sync.v``, which connects the domain reset straight to the unit's
local reset. The copy is held out of the proof for three reasons. The MAC's
base has no copy to match. The copy's flops are set without a clock, which
the SAT step cannot model (with ``rtl/reset_sync.v`` on both sides the
framer's proof stops with "No SAT model available for async FF cell").
Without the copy the proofs do not depend on ``rtl/reset_sync.v``, so a
change to the copy leaves them valid. The copy itself is exercised by the
reset cases of the top-level testbench.

The MAC's FIFO word now loads in reset as well, where the base held it. The
proof's copy of the MAC takes that load back under ``rst_local``, and the
target fails if the edit no longer applies. This is safe because the word is
read only with ``fifo_valid``, which is set only at an edge that loads the
word out of reset. Without the edit the proof fails on ``fifo_data`` with
``rst`` asserted.

The proofs and their times at 0ee7dc5 are listed below.

.. table:: Proofs of the units changed in release 2.1

   =========================  =================  ================  =======  ======  ======
   Target                     Unit               Change            Base     Time    Result
   =========================  =================  ================  =======  ======  ======
   ``equiv-ta-loop``          ``ta_loop``        cfff98e           152d79f  22 s    equal
   ``equiv-mac-rx``           ``mac_rx``         abc647c, 04ffdbf  cfff98e  0.4 s   equal
   ``equiv-report-framer``    ``report_framer``  91d61b7           177eddc  2 s     equal
   =========================  =================  ================  =======  ======  ======

The ta_loop proof is the slowest because its 512-word state memory is mapped
to registers on both sides. Each proof must also refute a copy of the current
RTL with one planted difference, as the table below shows. Each of these runs
is part of ``equiv-planted``.

.. table:: Planted differences of the unit proofs

   =========================  ===============================================  ============================
   Proof                      Planted difference                               Result
   =========================  ===============================================  ============================
   ``equiv-ta-loop``          ``confirm_first`` cleared by                     refuted on ``confirm_first``
                              ``ta_confirm_valid`` alone, so taking a held     in 22 s
                              confirmation does not clear it
   ``equiv-mac-rx``           ``frame_dropped`` set without                    refuted on ``frame_dropped``
                              ``header_pass``, so a frame for another          in 0.4 s
                              address or type counts as dropped
   ``equiv-report-framer``    ``byte_index`` masked by ``active`` alone, so    refuted on ``byte_index``
                              it runs on across a report load                  in 2 s
   =========================  ===============================================  ============================

``make equiv`` at 0ee7dc5 passed in 13 min 17 s. Every check was equal and
all seven planted differences were refuted. The queue proof under the credit
rule took 6 min 3 s of that time, and the three unit proofs with their
planted differences about 45 s. The same make and formal files were also
run before they were committed, with a ``rtl/reset_sync.v`` in which a LOCAL
copy's output is the OR of its last asynchronous stage and its plain flop,
both with an initial value of one. That run passed in 17 min 51 s with the
same results, and none of its yosys logs reads ``rtl/reset_sync.v``. The runs
are recorded in ``runs/equiv-0ee7dc5cbc8b.md``.

The proofs compare each unit with its base alone. They say nothing about the
local reset copies, whose placement is checked after routing, and they assume
that the MAC's FIFO word is never read without ``fifo_valid``.

8.17 Ports in Reset
===================

The port checks of section 4.1 and the three restart cases were run at
60b98a7 on the RTL of 3743419, which they do not change. ``make tb-top-ci``
with eight jobs took 7 minutes and gave 0 passed, 50 failed and the 2 listed
misses (``rgmii_drift``, ``rgmii_offset_sweep``). Every failure is a port
check, and no other check failed in any case. The planted run on
``short_stalls`` caught 33 of 33 ports at edge 16.

Every case fails at power-up on the 19 ports below. The domain resets read
deasserted until the first ctrl edge at 20 ns, because the reset sequencer's
requests and the synchronizer stages start at 0 from configuration, so the
write sides show ready from their cleared full flags and the bridges show
ready at that edge. The request FIFO of each link bridge reads as not empty
from configuration and passes a word to the target at the second link edge,
which then shows ``target_req`` at the third, where the link reset is
asserted. The receive FIFO's write side and the report FIFO's write side
take their domain reset through a local copy that asserts one edge late, so
they show ready at the first edge of the domain reset.

.. table:: Power-up violations in every case at 60b98a7

   ====================================  ==========  ===================================
   Ports                                 Edges       In reset by
   ====================================  ==========  ===================================
   ``link_X_event_write``                1 and 2     configuration
   ``link_X_bridge_response_write``      1 and 2     configuration
   ``link_X_symbol_write``               2           configuration
   ``link_X_bridge_request_read``        2           configuration, with a transfer
   ``link_X_bridge_target``              3           ``rst_link_X`` and its unit copy
   ``B_bridge_start``                    1           configuration (first ctrl edge)
   ``B_bridge_request_write``            1           configuration (first ctrl edge)
   ``response_fifo_write``               1           configuration (first ctrl edge)
   ``rx_fifo_write``                     1 and 2     configuration
   ``rx_fifo_write``                     3           ``rst_eth_rx`` alone
   ``report_fifo_write``                 1           ``rst_proc`` and ``rst_proc_host``
   ====================================  ==========  ===================================

Later in the run the same lag of the local copies shows at every domain
reset with its clock running: ``rx_fifo_write`` at the first eth_rx edge of
each eth_rx reset (``domain_resets_host``, ``quiet_resets`` and the capture
cases), ``report_fifo_read`` at the first eth_tx edge of an eth_tx reset
(``domain_resets_host``) and ``report_fifo_write`` at the first proc edge of
a proc reset (``domain_resets_proc``, ``slot_load_jump``). Where the host
program forces an eth_rx reset in the time step of an RXC edge
(``rgmii_lock_bound``, ``rgmii_offset_sweep``) the check counts that edge
as the first, and the copies follow one edge later, so two edges are
reported.

The three restart cases gave the results below.

.. table:: Restart cases at 60b98a7

   ========================  ======  ================================================================
   Case                      Time    Result
   ========================  ======  ================================================================
   ``rxc_late_start``        26 s    fails at power-up as above, and at 11,014.3 ns on
                                     ``rx_fifo_write``: the first RXC edge, edge 1 of the reset and
                                     of the clock, ``rst_eth_rx`` asserted, both local copies still
                                     deasserted from configuration, ``wr_ready`` 1, no push. Reports
                                     6 of 6, requests answered.
   ``rxc_stop_frame``        39 s    fails at power-up only. An RXC stop asserts no reset, so no
                                     eth_rx port is in reset around it. Reports 6 of 6, requests
                                     answered after the restart.
   ``link_clock_restart``    45 s    fails at power-up only. The link resets of both stops held about
                                     1,050 link edges each without a violation, the local
                                     copies being on the proc side. Reports 9 of 9, reduced symbols,
                                     both links rejoined, registers refused and answered.
   ========================  ======  ================================================================

With the local copies asserting through their OR and every reset flop set
from configuration (a1ddf71), and an edge in the time step of a reset's
assertion counted as racing it (section 4.1), every CI case passes the port
checks: 50 passed with the 2 listed misses in the CI step of the release at
8b0e228, ``rxc_late_start``, ``rxc_stop_frame`` and ``link_clock_restart``
among them. The netlist run has no FIFO hierarchy and does not make the
port checks. The coverage run and the full cases of the release make them.

8.18 Timebase and Link Register Faults
======================================

The RTL of eacbbc3 loaded PPS_PHASE_ERROR only at an edge that locked the
timebase or was used while locked, and at the end of a holdover with a
frequency, so the first edge after a reset and an edge confirmed while
acquiring left it at 0. It
answered OK to a write to a read-only timebase register and to any link
register, and it clamped REPORT_FLUSH_US by comparing the whole written
word with 150. These faults are fixed at c9c0fe1. The three cases below were
run on both simulators with ``tb/top/run_cases.py --select all``, three at a
time, and the results are listed below with the wall-clock time of the run
on c9c0fe1.

.. table:: Register fault cases on the RTL of eacbbc3 and c9c0fe1

   ====================  =======  =======  =====  ===============================================
   Case                  eacbbc3  c9c0fe1  Time   Result
   ====================  =======  =======  =====  ===============================================
   ``pps_phase_error``   fail     pass     89 s   eacbbc3 reads 0 after the first edge, where the
                                                  logged grid phase is 3,441, and 0 after every
                                                  confirmed edge ("should be from 154 to 155").
                                                  c9c0fe1 reads 3,441 twice, then 155, -896, 905
                                                  and -146, each equal to the logged grid phase
   ``read_only_writes``  fail     pass     32 s   eacbbc3 answers OK to all 15 writes ("status
                                                  OK, should be BAD_ADDRESS"). c9c0fe1 answers
                                                  BAD_ADDRESS, the six writes of held values OK,
                                                  and every value read back is unchanged
   ``flush_field_bits``  fail     pass     23 s   eacbbc3 reads 150 after 0x0001_0000,
                                                  0x0001_0005 and 0x8000_0000. c9c0fe1 reads 0, 5
                                                  and 0, and 150 after 151 and 0x0000_FFFF
   ====================  =======  =======  =====  ===============================================

Every CI case writes REPORT_FLUSH_US and SLOT_LOAD in its host program, so
the whole CI set and the three randomized CI cases were run again on
c9c0fe1 with five jobs. They gave 53 passed, 0 failed and the 2 listed
misses (``rgmii_drift``, ``rgmii_offset_sweep``) in 9 min 48 s, with the
machine shared. ``pps_phase_error`` took 80 s in that run. The full cases,
among them ``pps_glitch_lock`` and ``pps_lock_tolerance``, were not run.

A first form of ``pps_phase_error`` stopped both link clocks, as the PPS
lock cases do. It failed the port checks of section 4.1 on the ten link
ports, which are never in reset without a link clock, so the case runs its
links idle. The full PPS lock cases stop their link clocks in the same way.

8.19 Counter, Register and Crossing-Check Faults of Release 2.2
===============================================================

The faults Z1 to Z5 of the design review were fixed at a6a7430 to c9c0fe1
and e7b9a02, and ``make release`` was run from a clean clone of 40207a1,
which holds every fix and the cases of section 8.18 and of the late-header
record (``runs/late-count-e7b9a02.md``). The late-header cases were run on
the simulators of eacbbc3, c9c0fe1 and b0968f7, whose RTL is that of
40207a1. Their results are listed below.

.. table:: Late-header cases on the RTL before and after each fix

   ==========================  =======  =======  =======  =============================================
   Case                        eacbbc3  c9c0fe1  b0968f7  Reads at b0968f7
   ==========================  =======  =======  =======  =============================================
   ``late_header_count``       fail     pass     pass     0x0013 reads 3, 6 on eacbbc3
   ``late_at_admission``       fail     pass     pass     0x0013 and 0x0014 read 2 and 0, 3 and 1 on
                                                          eacbbc3
   ``trailer_limit_drop``      fail     pass     pass     0x0013 reads 0, 3 on eacbbc3
   ``unscheduled_both_links``  pass     fail     pass     0x0014 reads 2, 1 on c9c0fe1
   ``strand_full_batch``       pass     fail     pass     0x0014 reads 2 after the traffic, 1 on c9c0fe1
   ==========================  =======  =======  =======  =============================================

In the release run the CI step gave 57 passed, 0 failed and the 2 listed
misses, with the seven fault cases among the passes. The crossing check
failed the two-clock netlist whose gate drives the crossing
(``test_crossings_fail_on_logic_driver``) and passed every grade 8 seed
and grade 7 seed 2 with 16 crossings and no net driven by logic. Grade 7
seeds 1, 3 and 4 stopped at the time limit before their crossing reports. The host interface's
unit case, whose round trip through the timebase window and flush-time
writes were built on the old answers, was changed at f837a9f to write
PPS_TIMEOUT, to expect BAD_ADDRESS on a write to PPS_STATE and bits 15:0 of
REPORT_FLUSH_US, and passes its 808 checks.
