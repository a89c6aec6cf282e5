.. ----------------------------------------------------------------------------
.. integration.rst  Board integration and host software guide
.. ----------------------------------------------------------------------------

###############################
shamisen-ta Integration Guide
###############################

.. contents::
   :depth: 2

**************
1 Description
**************

The engine sits between the radio front end and the L2 host. The board
supplies the 25 MHz oscillator, the site PPS, the two LVDS links from the
front end and a gigabit PHY strapped for RGMII with internal delays in both
directions. The host reaches every register and receives every report over
that one Ethernet port. The pins, banks and I/O standards are given in the
*shamisen-ta Interface*, section 2.1 "Top-level Ports".

The engine has no reset input. It leaves reset by itself after configuration
and after every loss of its clocks, so the host learns its state from the
STATUS register and the report stream alone. The register map, the frame
formats and the access rules are those of the interface document. The
rules inside the engine are those of the *shamisen-ta Uplink Timing-Advance
and SINR Engine Specification*, cited below as the specification.

**************************
2 Power-up and Reset
**************************

2.1 Reset Order
===============

The reset sequencer runs on the oscillator and releases the domains in the
order below (specification, section 4, "Resets"). A ctrl cycle is 40 ns.

.. table:: Release of the domains after configuration

   ==============  ==================================================================
   Domains         Released when
   ==============  ==================================================================
   ctrl, eth_rx    the power-on count of 256 ctrl cycles has ended
   proc, eth_tx    the PLL lock has then been stable for 256 ctrl cycles
   link_l, link_r  the PLL is stable and the link clock has toggled for 256 ctrl
                   cycles
   ==============  ==================================================================

Loss of PLL lock puts proc, eth_tx and both links back into reset, and a link
clock that stops for 64 ctrl cycles (2.56 us) resets its own link. Each
domain then follows the same rule as at power-up.

2.2 First Contact
=================

The engine answers at 02:53:54:41:00:01 and sends to the broadcast address
until the host writes its addresses. A request that arrives while eth_tx is
still in reset waits and is answered once the response queue is out of reset.
Accesses to proc registers and tables are answered REFUSED until STATUS bit 9
(processing-domain bridge ready) is set, and accesses to a link window until
bits 10 or 11 are set and the link clock runs. The first request should
therefore hold ctrl registers only. A suitable first request is given below.

.. table:: First request

   =====  =========  ================  ===================================================
   Entry  Operation  Register          Purpose
   =====  =========  ================  ===================================================
   1      read       ID                0x5354_4101 confirms the engine
   2      read       RELEASE           release number, bit 16 set for a build with
                                       uncommitted changes
   3      read       SOURCE_COMMIT     first eight hex digits of the source commit
   4      read       STATUS            PLL lock and bridge readiness
   5-8    write      HOST_MAC_HI/LO,   the host's and the engine's own addresses
                     ENGINE_MAC_HI/LO
   =====  =========  ================  ===================================================

A frame that has already started keeps the addresses it started with
(interface, section 6). The PHY can be set up over MDIO at this point
(interface, section 2.3 "MDIO"). Its receive and transmit clock delays must
stay off.

2.3 Receive Capture Training
============================

The engine finds its RGMII receive sample point from the frames it receives
(interface, section 2.2 "RGMII"). After power-up, after an eth_rx reset and
after a loss of lock, the first frames are measurements. They are dropped
before the receive queue, counted nowhere and never answered. Any frame on
the wire serves, whatever its address, as long as it carries the full
preamble and SFD. RXC passes a delay cell at 127 taps before the capture, and
the search takes the edge of RX_CTL and the nibble order of the SFD at up to
17 taps, with the data taps on the probe tap. The capture is locked after at
most 40 frames, and then answers every request as before.

The host sees no answer to the requests it sends in that time, so it repeats
a request until the answer comes. The time to lock is set by the frame rate
alone, as shown below for the longest search of 40 frames.

.. table:: Time to lock at the longest search

   ===============================================  ==================
   Traffic from the host                            Time to lock
   ===============================================  ==================
   64-byte frames back to back (12-byte gap)        27 us
   one request every 100 us                         4 ms
   one request every 1 ms                           40 ms
   ===============================================  ==================

A host that needs the link quickly after power-up can send a burst of 40
short frames to any address first. Back to back, a frame can pass while the
taps move between two measurements, and the capture bench locks within 32
frames at taps of 0.020 to 0.030 ns, so the figures above are bounds. A read
of RX_CAPTURE then shows LOCKED, the data and probe taps, whether the probe
follows an RX_CTL edge and the nibble order, and RX_CAPTURE_RETRAINS counts
every loss of lock since the ctrl domain was last reset.

****************************************
3 Link Training and PPS Acquisition
****************************************

3.1 Links
=========

Each link trains by itself after its reset, after loss of frame lock and after
a write of 1 to bit 0 of its CONTROL register (offset 0x01 of the link
window). Training sweeps 128 delay taps and takes about 1.2 ms on an idle
link at the default budget. It also completes under traffic as long as a gap
of at least 16 words appears within every tap budget (specification, section
2, "Deskew training").

The host waits for the levels below in STATUS for each link it uses.

.. table:: Link readiness in STATUS

   ========  =========  ================================
   Left bit  Right bit  Meaning
   ========  =========  ================================
   1         3          link clock running
   2         4          link up
   10        11         link register bridge ready
   ========  =========  ================================

Bits 2 and 4 are valid only while bit 1 or 3 is set. While a link clock is
stopped, bits 2, 4, 10 and 11 keep their last value and the clock monitor
refuses the link's accesses. Only a reset of the bridge from the ctrl side (a
ctrl reset or a TIMEOUT) then clears bit 10 or 11.

The link STATUS register (offset 0x00) shows trained, frame locked, link up
and training, and PAIR_STATUS (offsets 0x10 to 0x1C) gives the delay tap, the
bit offset and the width of the good run of each pair (specification, section
2, "Registers"). The delay of a pair is set to the middle of its good run, and
a run of at least 16 taps is accepted.

A link takes part in measurement once it is up and both its own enable and
the engine enable in CONTROL are set. It then passes admission and joins at a
symbol boundary (specification, section 8.4). Either link can come up
first.

3.2 PPS
=======

PPS_CONTROL comes out of reset as 0x3, with the PPS input and header steering
enabled. The timebase states are read in PPS_STATE and summarized in STATUS,
as listed below (specification, section 9.2).

.. table:: Timebase states seen by the host

   ========  ==========  ============  ============  ===========================================
   State     PPS_STATE   STATUS bit 5  STATUS bit 6  Entered
             bits 1:0    (PPS valid)   (holdover)
   ========  ==========  ============  ============  ===========================================
   Free      0           0             0             after a proc reset
   Acquire   1           0             0             at the first edge, which steps the grid
   Locked    2           1             0             at an edge within 10,100 ticks of one
                                                     second after the previous one
   Holdover  3           0             1             PPS_TIMEOUT ticks after the last edge used
   ========  ==========  ============  ============  ===========================================

The host therefore sees PPS valid about one second after the first edge.
Before that first edge, and with the engine disabled (CONTROL bit 0 clear),
the host writes SLOT_LOAD with bit 16 set and the number of the slot that
should begin at the edge (specification, section 9.1). The load is held over
free-running slot ends and taken at the grid start that the edge sets. A load
still waiting reads back with bit 16 set. A load written while the engine is
enabled is refused, answered OK, and shown in SLOT_LOAD bit 17, so the host
reads bit 17 after a load and, if it is set, disables the engine and writes
the load again. The same load must be written again after every proc reset,
because the grid then runs free from slot 0 until the next edge steps it.

An edge is used only where the specification's rules allow (section 9.3).
A single short pulse between true edges does not step the grid or end a
holdover. It is held as a candidate and used only if a later edge confirms
it, one second after it or at the same grid phase. Holdover therefore ends at
the second edge of a returning PPS, one second after the first. Once locked,
an edge outside the window is ignored and counted in PPS_STATE bits 15:8. A
phase error above SLEW_LIMIT (1,000 ticks by default) is stepped instead of
slewed, and every step restarts the open periods (section 6.1).

*************
4 Programming
*************

4.1 Order of Programming
========================

The tables are written into the idle bank and made active by a commit, so the
engine can be programmed completely before any symbol is measured. The
sequence below does so.

.. table:: Programming sequence

   ====  ============================================  =======================================
   Step  Writes                                        Reference
   ====  ============================================  =======================================
   1     HOST_MAC, ENGINE_MAC                          section 2.2
   2     SLOT_CONFIG, EPOCH_SLOT, REPORT_FLUSH_US,     section 3.2 and 4.4, interface 4.2
         SLOT_LOAD with go, before CONTROL             and 4.5
   3     DETECT_THRESHOLD, TA_STEP_THRESHOLD, where    section 4.4
         the reset values do not suit
   4     descriptors of every symbol index used        section 4.2
   5     user map and per-user settings                section 4.3
   6     COMMIT with go and the first slot to use      section 4.5
   7     CONTROL = 0x7 (engine and both links)         section 3.1
   ====  ============================================  =======================================

Up to 64 register accesses fit in one request, and they run in order. The
response gives the status of every entry.

4.2 Reference Sequences
=======================

Each of the 64 symbol indices of a slot has four descriptor words at 0x3000 +
4 x index + word. P0, D1 and D2 define the reference phase theta(n) = P0 + n
D1 + n (n - 1) D2 / 2 in units of 2^-32 turn, and the received element is
multiplied by the conjugate of the reference. The control word gives, in bits
23:0, the expected arrival of the symbol's header in ticks of 10 ns after the
slot start, and bit 24 marks the index as scheduled in every slot that uses
the bank (interface, section 4.6). A scheduled symbol that does not arrive is
declared missing, and a header for an index without bit 24 is counted in
0x0014.

4.3 User Map and Periods
========================

The user map has one word per symbol index and window at 0x1000 + 16 x index
+ window, and each user has one settings word at 0x2000 + user. Both are zero
after configuration, so an entry the host never writes is not valid
(specification, section 7.2). The fields are given in the interface, section
4.6. A user is placed as follows.

* Each window of the user in a symbol gets a valid entry with the user
  number. The user's first window of the symbol has ``first`` set, and its
  last window of the slot has ``last_in_slot`` set.
* The ``active`` mask selects the slots, modulo 16, in which an entry applies.
* The settings word gives the period P (1 to 16 slots), the phase, the final
  position f of the user's last sounding slot, the shift, the loop enable and
  the target bin.

The period position in slot s is (cnt_P - phase) mod P, and cnt_P counts
slots modulo P from the slot whose number equals EPOCH_SLOT (specification,
sections 7.3 and 9.1). A period closes on the last window of the slot in which
the position equals f.

The shift must keep the accumulated power inside 36 bits. With U the largest
number of updates that one profile word of the user can receive in a period
(its windows in a symbol times its symbols in the period), the specification
sets sh = max(0, ceil(log2 U) - 1) (section 5, "Power and Shift"). A user
with one window in every symbol of a 16-slot period at full load (U = 704)
gets 9.

4.4 Slot Grid, Thresholds and Flush Timer
=========================================

The registers below set the slot grid and the decisions of the engine.

.. table:: Grid and decision settings

   ==================  ===========  ======================================================
   Register            Reset        Meaning to the host
   ==================  ===========  ======================================================
   SLOT_CONFIG         0 (1 ms)     slot length, takes effect at the next slot start
   EPOCH_SLOT          0            slot at which every period counter restarts
   DETECT_THRESHOLD    2,048        smallest peak above the floor that is detected, Q.10
                                    log2 units (2,048 is four times the floor)
   TA_STEP_THRESHOLD   1,024        smallest filtered error that gives a proposal, Q6.10
                                    bins (1,024 is one bin)
   REPORT_FLUSH_US     100          wait of the oldest unbatched report before its batch
                                    starts, us, clamped to 150 (section 5.1)
   ==================  ===========  ======================================================

The latency bound of the specification counts the flush timer in full. At
every allowed setting, every report of a close that the engine decides
leaves within 1 ms: at 150 us a final close within 904.67 us of its last
pilot symbol, a null pass within 914.36 us of the time its missing pilot
was due, and a slot-end flush or grid step of 512 users at full load within
950.78 us of its slot-end item (specification, section 11, "Report
Latency"). A period that the host's schedule leaves open is closed by the
slot-end flush of its final slot with close reason 2, which can be more than
1 ms after its last pilot.

4.5 Table Changes in Service
============================

A change of tables is made in the idle bank while the engine measures from
the active one. The host writes every word it needs, writes COMMIT with bit 16
(go) and the slot from which the new bank is active, and waits for the
pending bit (COMMIT bit 17 on read, or STATUS bit 8) to clear. Table writes
and a second COMMIT with go are answered BUSY while the commit is pending.
After the commit the other bank holds the older contents, so the host must
write again every word that should differ before the next commit (interface,
section 4.6). Each item of the data path keeps the bank of its own slot, so no
symbol is measured with a mixture of the two banks.

**************************
5 Reports and Counters
**************************

5.1 Report Batches
==================

Reports leave in batches of 1 to 45 without being requested, in message type
0x82 (interface, section 3.5). A batch starts when 45 reports are queued or
when the oldest unbatched report has waited REPORT_FLUSH_US. A report queued
while a batch is sent starts to wait when that batch's frame ends. Its header
carries the values below.

.. table:: Batch header fields

   =====  ================================================================
   Bytes  Field
   =====  ================================================================
   2-3    batch counter, 0 after an eth_tx reset, one more for every batch
          started, including one that is cut short
   4-5    number of reports in the batch
   6-7    reports lost to a full report queue since the queue was last
          reset, saturating at 65,535
   =====  ================================================================

A gap in the batch counter shows a batch that the host did not receive, for
example one cut short with a bad FCS, and a rise of bytes 6-7 shows reports
dropped before they were queued. A
batch and a response frame alternate when both wait, so a response is
delayed by at most one batch of 11.9 us (interface, section 3.7).

The report words, flags and close reasons are given in the specification,
section 11, "Report Format". The delay in word 2 is measured from the front
end's FFT window, whose offset is carried in word 5, and the host combines
the two.

5.2 Timing Commands
===================

A report with flag 3 carries a timing proposal, with its step in word 6 bits
31:16 and its sequence in word 4 bits 7:0. A positive step means that the
user arrives later than its target bin and must advance its timing by that
many bins. The host answers with one request that writes TA_CONFIRM_SLOT with
the effective slot and then TA_CONFIRM with the user in bits 8:0 and the
sequence in bits 23:16, or writes TA_CANCEL in the same format (interface,
section 3.6). The period restarts at the user's first update in a slot at or
after the effective slot, and the report of that period has flags 6 and 7
(specification, section 10, "Timing Loop Arithmetic").

A confirmation answered TIMEOUT can be sent again, because exactly one of the
two takes effect and the other is counted in 0x001D. A write of the user
number to USER_RELEASE ends the user's period with a report of close reason
3 and clears its loop state. The release report carries no proposal (flags
3, 4 and 7 clear, zero step), and the next occupant of the number starts from
a clean filter. A release clears a confirmation made before it. A
confirmation made after it stands and restarts the period at its slot. A
confirmation or cancellation that reaches the engine between a period's close
and its report may be applied before or after that report (interface, section
6).

5.3 Counters
============

The counters at 0x0010 to 0x001F and 0x0044 to 0x0047 are 32 bits wide,
saturate and are cleared by a read (interface, section 4.3). A read and an
event in the same cycle lose nothing. The host reads them at a fixed interval
so that they never reach saturation, and it can read a whole group in one
request. The link counters of the link windows wrap instead and are cleared
only by a link reset.

**********
6 Faults
**********

6.1 Status and Report Flags
===========================

Faults are shown as levels in STATUS, as flags in each report and as close
reasons. Each indication is listed below with its meaning and the host's
action.

.. table:: Fault indications

   ========================  ==================================================  ==============================================
   Indication                Meaning                                             Host action
   ========================  ==================================================  ==============================================
   STATUS bit 0 low          PLL out of lock, proc, eth_tx and the links are     after relock, treat as a proc reset
                             held in reset, and responses wait for eth_tx        (section 6.3)
   STATUS bit 1 or 3 low     that link's clock has stopped, the link is in       check the front end, the link trains and
                             reset and its register accesses are refused         rejoins by itself
   STATUS bit 2 or 4 low     that link has lost frame lock or seen four CRC      read the link counters, the link retrains
                             failures in a row and is retraining                 and rejoins by itself
   STATUS bit 6 high         holdover, the grid runs on the last frequency and,  check the site PPS, HOLDOVER_SECONDS gives
                             with PPS_CONTROL bit 1, is steered by the headers   the time in holdover
   report flag 1             a symbol of the period had one link absent          the result rests on four antennas
   report flag 2             a symbol of the period arrived in holdover          read STATUS bit 6 and HOLDOVER_SECONDS
   report flag 5             a profile word or a sum saturated                   raise the user's shift (section 4.3)
   close reason 1            the final symbol was missing or failed its CRC      the period was closed by a null pass
   close reason 2            the final slot passed with the period open          correct the user's schedule, because the
                                                                                 report may be more than 1 ms old
   close reason 4            the grid was stepped, every open period restarted   expect short periods after the step
   ========================  ==================================================  ==============================================

6.2 Counters
============

The counters that show a fault are listed below with the action that their
growth calls for. The events are those of the interface, section 4.3.

.. table:: Fault counters

   =======  =========================================  =====================================================
   Address  Event                                      Host action
   =======  =========================================  =====================================================
   0x0011   report dropped, queue full or in reset     the reports are lost, compare with 0x0010 and the
                                                       batch headers
   0x0012   scheduled symbol declared missing          compare the front end's schedule with the scheduled
                                                       bits and expected arrivals of the descriptors
   0x0013   late header dropped                        check the expected arrival in the control word
   0x0014   header of an unscheduled symbol            set bit 24 of that index's control word, or stop
                                                       the front end sending it
   0x0015   CRC-failed symbol given a null pass        read CRC_ERRORS and PAIR_STATUS of the links, and
                                                       retrain a link whose good runs are short
   0x0016   good half of a symbol dropped because the  as 0x0015
            other half failed its CRC
   0x0017   link admitted                              none, pairs with 0x0018
   0x0018   link dropped                               read STATUS and the link counters
   0x0019   link FIFO underrun                         the symbol was summed from the other link alone
   0x001A   saturated power update                     raise the shift of the users with flag 5
   0x001B   USER_RELEASE dropped, release queue full   space the USER_RELEASE writes, because releases
                                                       wait in a queue of four (specification, section
                                                       7.4), and release the user again
   0x001C   batch dropped, both staging halves busy    the reports of that batch are lost
   0x001D   TA_CONFIRM ignored, sequence not pending   none after a retry, otherwise check the sequence
   0x001E   TA_CANCEL ignored, sequence not pending    as 0x001D
   0x001F   null pass for a link FIFO overflow         keep the front end's bursts within what the link
                                                       FIFO holds (specification, section 3)
   0x0045   bad frame for the engine                   check the cable, and RX_CAPTURE_RETRAINS for losses
                                                       of lock of the receive capture
   0x0046   request dropped, receive queue full        wait for responses before sending more requests
   0x0047   malformed request                          check the request format (interface, section 3.3)
   =======  =========================================  =====================================================

6.3 Domain Resets
=================

A domain can be reset alone by the sequencer, for example after a loss of
lock or of a link clock, and the host sees the effect at the registers and in
the report stream (interface, section 5.2). The actions that follow each one
are listed below.

.. table:: Host action after a reset of one domain

   ========  ==================================  ================================================
   Domain    Seen by the host                    Host action
   ========  ==================================  ================================================
   proc      CONTROL reads 0, bank 0 is active,  write SLOT_CONFIG, EPOCH_SLOT, REPORT_FLUSH_US,
             queued reports are lost, the loop   the thresholds and SLOT_LOAD again before the
             state of every user is cleared      next PPS edge, commit the bank it wants, and
                                                 write CONTROL
   ctrl      MAC addresses, MDIO and Ethernet    send the first request of section 2.2 again
             counters at reset values, the
             request in flight is not answered
   eth_tx    the frame being sent is cut, the    expect a batch counter from 0
             batch counter restarts at 0, a
             response being written is lost
   eth_rx    the frame being received is lost,   repeat unanswered requests until the capture has
             the receive capture searches        locked (section 2.3)
             again and up to 40 frames go
             unanswered
   link_l/r  the link retrains and rejoins,      none
             reports carry flag 1 meanwhile
   ========  ==================================  ================================================

A request without a response may or may not have run, so the host reads
back the registers of such a request before it repeats a write. The tables
are block RAM without a reset and keep their contents in both banks through
every reset.
