.. ----------------------------------------------------------------------------
.. link.rst  Link format and the link receiver
.. ----------------------------------------------------------------------------

Link format
===========

Each link has twelve data pairs D[11:0], a frame pair F and a forwarded clock.
The clock runs at 200 MHz with its edges centred in the data eye, and every
pair carries one bit on each clock edge (400 Mb/s). One clock period carries
one 24-bit element E = {I[11:0], Q[11:0]}, both halves two's complement.
Pair p carries I[p] on the rising-edge bit and Q[p] on the falling-edge bit.
The frame pair carries F_r on the rising edge and F_f on the falling edge, and
these two bits classify the element as listed below.

==========  ==========  ===========================================
(F_r, F_f)  Class       Use
==========  ==========  ===========================================
(1, 1)      header      the four header elements of a symbol
(0, 0)      data        payload and trailer elements
(1, 0)      idle        training pattern, first element of a pair
(0, 1)      idle        training pattern, second element of a pair
==========  ==========  ===========================================

Idle elements carry E = 24'hFFF000 and 24'h000FFF alternately, with F equal to
(1,0) and (0,1) alternately, so every one of the thirteen pairs sends the bit
sequence 1, 0, 0, 1 repeating. The four rotations of that sequence are
distinct, which lets training find each pair's bit offset modulo four.

A symbol is a header of two words (four elements), a payload of 2N words and a
trailer of one word. A word is two elements, W[47:0] = {element 0, element 1},
with element 0 the earlier. Word boundaries are counted from the first header
element, whatever its position on the wire. Idle elements may be inserted
between any two data elements of a symbol, including between the header and
the payload, and are removed by the receiver. An idle element inside the
header is an error.

Header word 0 holds the fields below. Header word 1 holds the FFT window offset
of the front end in bits 47:32 (signed, front-end samples) and zeros in bits
31:0, which are ignored.

=======  ============  ==========================================================
Bits     Field         Values
=======  ============  ==========================================================
47:40    type          8'hA5 pilot, 8'h5A random access, any other value an error
39:24    slot          slot number, wraps at 16 bits
23:18    index         symbol index within the slot, 0 to 63
17:16    comb          0 for K = 1, 1 for K = 2, 2 for K = 4, 3 an error
15:5     N             pilot count, 1 to 1,024, any other value an error
4:0      reserved      sent as 0, ignored
=======  ============  ==========================================================

Payload word k carries {antenna 0, antenna 2} of resource element k for k
below N, and word N + k carries {antenna 1, antenna 3} of element k. The left
link carries antennas 0 to 3 and the right link antennas 4 to 7 in the same
order. The trailer carries the CRC-32 in bits 47:16 and zeros in bits 15:0.
The CRC uses the polynomial 0x04C11DB7, starts from 0xFFFFFFFF, is not
reflected, takes each word with bit 47 first over header words 0 and 1 and
every payload word in order, and is inverted at the end. It equals
CRC-32/BZIP2 over the words sent as six bytes each, most significant byte
first. Random-access symbols have the same structure and length as pilot
symbols.

Receiver structure
==================

``link_rx`` is placed once per link. Its I/O part holds the clock primitives
and one DELAYF and one IDDRX2F per pair, and ``link_rx_core`` holds the fabric
logic. The forwarded clock drives an ECLKSYNCB, whose output is the 200 MHz
edge clock of the deserializers, and a CLKDIVF divides it by two into the
100 MHz link clock. Each pair passes through a DELAYF of 128 taps and an
IDDRX2F, which delivers four bits per link cycle with Q0 the oldest. ALIGNWD
of the IDDRX2F and of the CLKDIVF is tied low, and every word slip is made in
the fabric. The LVDS inputs are single ports on the true pin of each pair.

Behind the deserializers the core runs the deskew, which sets each pair's
delay and bit offset, and the deframer, which finds symbols, checks them and
writes two dual-clock FIFOs into proc. The link clock is an output of the
unit and comes back as ``rst_link`` through the top-level reset synchronizer.
The ports are listed below. All ports above ``clk_proc`` in the table belong to
the link domain and all below it to proc.

=====================  =====  =========  ===================================================
Port                   Width  Direction  Function
=====================  =====  =========  ===================================================
``lvds_clk``           1      in         forwarded clock, true pin of its pair
``lvds_frame``         1      in         frame pair, true pin
``lvds_data``          12     in         data pairs, true pins
``link_clk``           1      out        100 MHz link clock from the CLKDIVF
``rst_link``           1      in         link reset
``reg_req``            1      in         register request, one cycle
``reg_we``             1      in         write when high
``reg_addr``           8      in         register address, bits 7:0 of the bus address
``reg_wdata``          32     in         write data
``reg_ack``            1      out        high for one cycle, one cycle after ``reg_req``
``reg_rdata``          32     out        read data with ``reg_ack``, or the write data
``reg_error``          1      out        with ``reg_ack``, a write to an offset other than CONTROL
``clk_proc``           1      in         proc clock
``rst_proc``           1      in         proc reset
``tick_gray``          32     in         proc tick count, Gray coded, from a register
``data_push``          1      out        a payload word is sent on ``data_word``
``data_credit``        1      in         the receiver has freed one word entry
``data_word``          48     out        payload word
``data_level``         13     out        committed words not yet read, registered
``record_push``        1      out        a record is sent on ``record_*``
``record_credit``      1      in         the receiver has freed one record entry
``record_*``           85     out        record fields, see the FIFO section
``record_overflow``    1      out        the record's symbol was rolled back for data FIFO overflow
``event_push``         1      out        a header event is sent on ``event_*``
``event_credit``       1      in         the receiver has freed one event entry
``event_*``            55     out        header event fields
``fifo_in_reset``      1      out        either FIFO into proc held in reset, registered
``clock_running``      1      out        the link clock was seen toggling in the last 32 cycles
``trained``            1      out        deskew complete, synchronized
``frame_locked``       1      out        frame lock, synchronized
``link_up``            1      out        link usable, synchronized
=====================  =====  =========  ===================================================

Deskew training
===============

Training starts after a link reset, after a write to the CONTROL register and
after a loss of frame lock. It sweeps all thirteen delays together from tap 0
to tap 127 and judges every pair at every tap. A pair is good at a tap when
its four-bit word is one rotation of 1, 0, 0, 1 and stays the same for 16
consecutive link cycles. The judgement of a tap ends when every pair is good or
after ``TAP_BUDGET`` cycles. The budget is long enough to span one full-load
symbol, so training also completes under traffic, using the idle gaps between
symbols, as long as a gap of at least 16 words appears within every budget.

For each pair the longest run of good taps with one rotation is kept, and the
pair's delay is set to the middle of that run. The bit offset follows from the
rotation. Rotations are unwrapped across the sweep, because each eye crossed
moves a pair's rotation on by one, and they are referred to the frame pair,
because a pair whose best run lies one eye later than the frame pair's must be
read one bit later. The unwrapped offset selects four bits from the last four
words of the pair, so a pair can be delayed by up to twelve bits against
another. The delays are then reloaded to tap 0 and each pair is stepped up to
its own centre. Training passes when every pair is judged good again at its
centre tap with the expected rotation, and otherwise starts again.

The window search visits the pairs one at a time after each tap, with each
pair's state in LUT RAM, so a tap takes 26 cycles more than its observation.
The centre of each pair is chosen in the same way, two cycles per pair.
The settings are given below.

===================  =======  ==================================================
Setting              Value    Meaning
===================  =======  ==================================================
Taps                 128      DELAYF range, swept upwards only
``SETTLE_CYCLES``    8        wait after each delay move before judging
``STABLE_CYCLES``    16       identical rotations needed for a good tap
``TAP_BUDGET``       4,096    longest judgement of one tap, in link cycles
``MIN_WINDOW``       16       shortest accepted run of good taps
Offset range         0 to 12  bits, four-word history per pair
===================  =======  ==================================================

On idle, a good tap costs about 55 cycles: 8 to settle, 18 to see the
rotation repeat (the repeat compare is registered), 26 for the window search
and a few for the sequencer. A tap
at which any pair sits on a transition costs the full budget. In the unit test,
with thirteen pairs of different skew, about 27 of the 128 taps were of that
kind. Positioning takes 128 x 4 cycles. Training on idle therefore takes about
128 x 55 + 27 x 4,096 + 512 cycles, or 1.2 ms at the default budget. The unit
test runs with a budget of 64 cycles and trains in 86 us.

When a pair's good run is cut off by either end of the delay range, its centre
is biased towards the inside of the range, which still leaves at least half
the run as margin on the shorter side.

Deframer
========

The deframer splits every aligned word into its two elements and classifies
each by its frame bits. A header element that follows a non-header element
starts a symbol. Its position in the word (0 or 1) and the tick count of that
cycle form the capture stamp. Elements are then paired into words from the
start of the symbol, with idle elements dropped. A header of fewer or more
than four elements, or one interrupted by an idle element, is a header error.
An interrupted header counts once for each of its fragments.

Header word 0 is judged when word 1 has arrived. A fifth header element is
seen before that judgement or after it, depending on where it falls in the
deserialized word, so its symbol is either refused whole or accepted at word 1
and then cut short. A header with a bad type, a comb code of 3 or N outside 1
to 1,024 counts as a header error and the words up to the next header are
ignored. A good header sets frame lock. A pilot symbol is accepted if the
record and header event FIFOs have room and no FIFO is in reset. The FIFO
write status (free counts and reset) reaches the deframer through a register
stage, and room is judged in the cycle before header word 1. The free counts can then miss the pushes of the last three
cycles, which hold at most two records (the symbol before, and the one before
that when it was cut short at once) and one event. Two entries of each FIFO
are therefore kept in hand. An accepted symbol pushes its header event at word
1 and writes its payload words into the data FIFO while there is room. At the
trailer it asks for a commit if its CRC matches. The data FIFO commits it if
none of its words was refused, and the record is then read with ``crc_ok`` at
1. Otherwise its words are rolled back and the record is read with ``crc_ok``
at 0, and with ``record_overflow`` at 1 if a word was refused. A pilot symbol
that finds the record or event FIFO full is dropped whole, with no event and
no record. A random-access symbol is counted at word 1, its CRC is checked,
and nothing of it is written.

An accepted symbol that is cut short by the next header, by a header error or
by the start of training is rolled back at once and recorded with ``crc_ok``
at 0. A header that cuts a symbol short starts the next symbol, which is
received normally. A FIFO reset during an accepted symbol ends it with no
record, because its header event is cleared by the same reset. The deframer
sees the reset one cycle late. This is safe because the FIFO refuses every
write while it is held, and a hold lasts at least two link cycles, so the
deframer has dropped the symbol before the first write can be accepted
again. The FIFO unit test fails on a hold of one cycle. Every header
event is therefore followed by exactly one record, and only a record with
``crc_ok`` at 1 has data words, exactly 2N of them.

The counters and the loss-of-lock rules are given below. After four
consecutive header errors, or four consecutive CRC failures of accepted or
random-access symbols, frame lock is dropped and training starts again.

==================  ===================================================================
Event               Counted when
==================  ===================================================================
CRC error           the trailer of an accepted pilot or a random-access symbol mismatches
Header error        a header is malformed or has a bad field
Random access       a random-access symbol has a good header
Overflow drop       an accepted pilot symbol had a word refused by the data FIFO, or a
                    pilot symbol finds the record or event FIFO full at its header
                    (both can occur in one cycle and then count two)
Training pass       training completes
Good pilot          an accepted pilot symbol is committed by the data FIFO
Aborted symbol      an accepted symbol is cut short or ended by a FIFO reset
==================  ===================================================================

Capture stamp
=============

The stamp is 33 bits in 5 ns units. It is 2 x ``tick`` + position, where
``tick`` is the proc tick count as seen in the link domain when the first
header element leaves the element stage and position is that element's place
in its word. ``tick_gray`` crosses through a two-flop synchronizer and a
Gray-to-binary conversion in three registered stages, whose last stage adds a
lead of two counts, so the link domain sees each count five link cycles after
proc registers it, advanced by two to the value that a single stage gave
three cycles after (crossings section, Gray decode). The stamp therefore lags
the arrival of
the frame marker at the pins by a fixed pipeline delay, and proc subtracts
``STAMP_LATENCY`` ticks from it.

``STAMP_LATENCY`` is 3 ticks. In the unit test, over 24 records, four
trainings and link and proc clocks 40 ppm apart, the stamp minus twice the
proc tick at the pins (in 5 ns units) lay between 4.37 and 6.19 with a mean
of 5.48. After subtracting 6 units the error is between -1.63 and +0.19
units, or -8.2 to +1.0 ns. The spread is the phase between the two clocks
plus the frame pair's bit offset, which can change by one word between
trainings.

FIFOs into proc
===============

The payload words and the records cross into proc through ``link_fifo``, a
dual-clock FIFO with commit and rollback, and the header events through an
``async_fifo``. Both are written on the link clock and read on proc with
first-word fall-through. Their formats are given below, most significant
field first.

========================  =====  ====================================================
FIFO                      Depth  Entry
========================  =====  ====================================================
Data (12 DP16KD)          4,096  payload word, 48 bits
Record (3 DP16KD)         64     overflow, crc, slot[15:0], index[5:0], n[10:0],
                                 comb[1:0], win_offset[15:0], stamp[32:0] (86 bits)
Header event (2 DP16KD)   64     slot[15:0], index[5:0], stamp[32:0] (55 bits)
========================  =====  ====================================================

The write side of ``link_fifo`` keeps a write pointer and a commit pointer.
Payload words are written at the write pointer while the FIFO has room, and
once a word is refused the rest of the symbol is refused too. At the end of a
symbol its record is written, and the write pointer is either committed or
returned to the commit pointer. The FIFO commits only when the deframer asks
for it and no word of the symbol was refused, and it stores the refusal as the
record's overflow bit. ``crc`` is the deframer's verdict, and ``crc_ok`` at the
port is ``crc`` and not ``overflow``. Proc uses the overflow bit to tell a
symbol lost to overflow from a CRC failure. The FIFO also gives the link
counters one pulse per kept symbol and one per symbol with a refused word. The read side sees committed words only, so
a record with ``crc_ok`` at 1 is followed by exactly its 2N words and a
record with ``crc_ok`` at 0 by none. No word of a symbol is visible before
its trailer has been checked.

A commit moves the data pointer by up to 2,048 words at once, which is not
one Gray step. The commit pointer and the record write pointer therefore
cross together as one word under a toggle handshake. The write side holds
the word from its toggle until the acknowledge returns, and the read side
loads both pointers in the cycle it sees the toggle. A record becomes valid
in the same proc cycle as its first word reaches ``data_word``, or later if
earlier words are still unread, and its other words follow at one per
cycle. A reader can pop a record and its first word together. A symbol
becomes visible about two link cycles and seven proc cycles after its trailer,
and up to one handshake round trip later (about three cycles of each clock)
while the previous commit is still crossing. The read pointers return to the
write side as Gray counts.

The data read path has two registers, the read register of the block RAM and
a fabric register next to it, because yosys does not infer the DP16KD output
register. A two-word buffer at the port follows them, which takes words from
the fabric register on a registered ready (high while it holds fewer than two
words). The record limit is delayed by two cycles to match the two stages.
``data_level`` is registered from the committed pointer and the words read,
so it can lag a commit by one cycle and never exceeds the true count.
``DATA_ADDR_WIDTH`` sets the data FIFO depth as a power of two, from 12
upwards.

The block RAMs sit beside the link's bank and the aligner near the middle of
the die, so no proc path may run between them within one cycle. Each of the
three FIFOs is therefore read by a sender (``link_send``), which pops its
head while it holds a credit and registers the entry with a push bit. The
aligner registers the push and the entry again on arrival and keeps them in a
receive buffer of ``CREDITS`` (16) entries (``link_receive``), and each entry
it pops there returns one credit through a register at each end.
``fifo_in_reset`` passes through the same registers as the entries, so every
entry sent before a FIFO reset arrives with or before the reset and is
cleared by it. A sender registers the FIFO's held state before its credit logic, so its own
hold starts one cycle after the FIFO's and ends one cycle after it; it takes
no entry in the first cycle because the FIFO output is gated by the held
state where the sender is connected. It ignores credits that arrive during
its hold and for three cycles after, and then starts again with all its
credits. An entry reaches the
aligner's buffer three proc cycles after it could be popped, and with 16
credits against a round trip of six cycles the words of a release still
leave at one per cycle.

The link FIFOs bound the backlog that the front end may build up on one
link, counted in symbols whose header has been sent and that the aligner has
not yet released or dropped. Each waiting symbol holds one header event, one
record and its 2N words. The record and event FIFOs hold 62 symbols with two
entries in hand, and the data FIFO holds 4,096 / 2N. The report latency
(section 11) allows 32. The front end must therefore keep the backlog of each
link at or below the smaller of 32 and 2,048 / N symbols, rounded down, as
listed below. The receive buffers are not counted.

.. table:: Backlog limit per link

   ============  =========  ========  ======
   N             Data FIFO  Latency   Limit
   ============  =========  ========  ======
   1 to 64       32 or more 32        32
   128           16         32        16
   256           8          32        8
   512           4          32        4
   1,024         2          32        2
   ============  =========  ========  ======

The depth follows from full load and is derived once, in section 3: the
worst occupancy is 3,472 of 4,096 words when words arrive at one word per
cycle. The unit test sends ten symbols of N = 1,024 at the full-load spacing,
with every release 1,424 cycles after its record, and reads them through the
senders and receive buffers. It sees a peak of 3,322 words (3,333 before the
senders), no overflow and no read that finds its word missing.

The FIFOs are reset as one unit. A reset of either side is carried to the
other side by a request and acknowledge pair of two-flop synchronizers. Each
side clears its own pointers only once the other side is held, so the other
side never samples a pointer that jumps by more than one Gray step, and the
commit handshake restarts from its idle state on both sides. Neither side
shows valid or ready until both sides are out of reset and the handshake has
returned to idle, which takes about three cycles of each clock after the
later reset ends. ``fifo_in_reset`` is high one cycle after either FIFO is
held and falls one cycle after both are free, and no entry is sent
meanwhile.

Status and clock monitor
========================

``trained``, ``frame_locked`` and ``link_up`` are registers in the link domain
and reach proc through a two-flop synchronizer. ``link_up`` is high while
frame lock holds and fewer than four consecutive CRC failures have been seen.
A three-bit counter on the link clock, held in link reset, toggles its top bit
every four link cycles. Proc samples that bit through two flops, and
``clock_running`` is high while it changed within the last 32 proc cycles.
A link in reset therefore reads as not running.

Registers
=========

The registers below sit at 0x0100 plus the offset for the left link and at
0x0200 plus the offset for the right link. They are read and written on the
link clock, and an access is acknowledged one link cycle after its request.
Unmapped offsets read as zero. A write to any offset other than CONTROL is
answered with BAD_ADDRESS (``reg_error``) and has no effect. The counters
are 32 bits wide, wrap, and are cleared only by a link reset.

===========  ================  ======  ===================================================
Offset       Name              Access  Contents
===========  ================  ======  ===================================================
0x00         STATUS            RO      [0] trained, [1] frame_locked, [2] link_up, [3] training
0x01         CONTROL           RW      [0] write 1 to start training, reads 0
0x02         CRC_ERRORS        RO      CRC errors
0x03         HEADER_ERRORS     RO      header errors
0x04         ACCESS_SYMBOLS    RO      random-access symbols
0x05         OVERFLOW_DROPS    RO      pilot symbols dropped for lack of FIFO room
0x06         TRAINING_PASSES   RO      completed trainings
0x07         PILOT_SYMBOLS     RO      committed pilot symbols
0x08         ABORTED_SYMBOLS   RO      accepted symbols cut short
0x10-0x1C    PAIR_STATUS       RO      pair 0 to 11 data, 12 frame: [6:0] tap,
                                       [11:8] bit offset, [23:16] width of the good run
===========  ================  ======  ===================================================

Resets
======

The effect of a reset of each domain on ``link_rx`` is given below. In both
cases no port accepts a transfer while the logic behind it is in reset.

==========  ======================================================================
Reset       Effect
==========  ======================================================================
Link        training restarts from tap 0, the deframer drops any symbol in
            progress, counters and status clear, and the FIFOs are reset
            as one unit with their contents lost. ``reg_ack`` stays low during
            the reset, and a request in the first cycle after it is answered.
            ``clock_running`` reads low while the link is held.
Proc        the FIFOs are reset as one unit and their contents lost. The
            deframer sees the FIFOs held, ends an accepted symbol without a
            record and accepts no new symbol until the FIFOs are free. Training,
            frame lock, counters and registers are kept. The synchronized
            status reads low for two proc cycles after the reset.
==========  ======================================================================

Placement
=========

Each link core and its 17 FIFO block RAMs (12 data, 3 record, 2 header
event) are held in a region
beside the link's bank by ``flow/floorplan.py``, which nextpnr runs before
placement. Without it the placer split the right core between its pins and
the middle of the die, and the worst link path of the whole design was
9.08 ns of routing in 10.55 ns. The I/O part is fixed at the pins and is not
constrained.

The regions are listed below. Their rows are those of the link's pins (47 to
80 in both banks) widened by three rows on each side, which takes in the block
RAM rows at 46, 70 and 82. The script checks each pin's bank in the Trellis
pin database and stops if the core would fill more than half of any site type
of its region. The counts of sites and constrained cells are those the script
printed in ``make pnr`` at commit 482610f.

======  ====  =======  =======  ==================  ==================  ===============
Link    Bank  Columns  Rows     DP16KD (core/site)  COMB (core/site)    FF (core/site)
======  ====  =======  =======  ==================  ==================  ===============
Left    6     1-40     44-83    12 / 51             3,592 / 11,232      2,150 / 11,232
Right   3     86-125   44-83    12 / 48             3,625 / 11,232      2,150 / 11,232
======  ====  =======  =======  ==================  ==================  ===============

The regions are not exclusive. Their 99 block RAM sites take the links' 34
block RAMs, and the other 65 stay open to the rest of the design. The FIFO
read side, the senders and ``fifo_in_reset`` run on proc and are left out of
the region, and every signal between them and the aligner leaves a register
at one end and enters a register at the other.

The whole design was placed and routed with the regions and the registered
write status, but before the port buffer, by ``make pnr`` at commit 9812225.
The table below gives the three clocks that the change concerns, for seed 1
(seed 2 was stopped while still routing after 43 minutes, with 139,000 of
217,000 arcs left). The worst proc path ran from the aligner to the clock
enable of the right FIFO's block RAM (9.86 ns, 7.51 ns of it routing). The
port buffer was added for that path and run at commit 482610f, where seed 1
was stopped while still routing and seed 2 is given in the last column.

==============  ===========  ===============  ===============  ===============
Clock           Target       a5e6b0b, seed 1  9812225, seed 1  482610f, seed 2
==============  ===========  ===============  ===============  ===============
clk_link_l      100 MHz      129.48 MHz       112.93 MHz       124.08 MHz
clk_link_r      100 MHz      94.78 MHz        128.85 MHz       136.09 MHz
clk_proc        100 MHz      107.07 MHz       101.45 MHz       97.15 MHz
==============  ===========  ===============  ===============  ===============

At 482610f the worst proc path ends at the port buffer, which the region held
beside the block RAMs, 50 columns from the aligner (10.29 ns, 8.02 ns of it
routing). From 070e6c0 the proc-side cells are left out of the region. In the
run at 070e6c0d2d5e clk_proc then reached 101.57 and 102.56 MHz on seeds 1 and
4 and missed at 93.22 MHz on seed 3, its worst paths running between the
aligner and the FIFO read side (header event stamp, FIFO status and
``link_up``) with 7 to 9 ns of routing. The senders and the aligner's input
registers described above cut those paths. The whole design has not been
placed with them.

Timing and resources
====================

The core was placed and routed out of context with a 133 MHz target on both
clocks at speed grade 8, with ``make ooc UNIT=link_rx_core OOC_FREQ=133`` for
seed 1 and the same nextpnr command with ``--seed 2`` and ``--seed 3`` on its
netlist, at commit 482610f. The results are listed below. The I/O part is not
included, because DELAYF and IDDRX2F must sit at pins.

=====  ===============  ===============  ============  ==========  =========
Seed   link_clk (MHz)   clk_proc (MHz)   LUTs (COMB)   Registers   DP16KD
=====  ===============  ===============  ============  ==========  =========
1      152.5            178.0            3,870         2,183       12
2      150.2            186.8            3,870         2,183       12
3      135.7            168.9            3,870         2,183       12
=====  ===============  ===============  ============  ==========  =========

With the senders and the 64-entry record and event FIFOs in block RAM, the
core was run again with ``make ooc UNIT=link_rx_core SEED=n`` for seeds 1 to
3 at commit 2f55bd1. The results are listed below.

=====  ===============  ===============  ============  ==========  =========
Seed   link_clk (MHz)   clk_proc (MHz)   LUTs (COMB)   Registers   DP16KD
=====  ===============  ===============  ============  ==========  =========
1      145.90           180.28           3,741         2,306       17
2      142.15           151.47           3,741         2,306       17
3      158.63           163.03           3,741         2,306       17
=====  ===============  ===============  ============  ==========  =========

The worst link paths of seeds 1 and 3 lie inside the deframer, from the header
word through the acceptance decision to the reset of its event flags (7.37 ns
on seed 3, of which 5.43 ns routing). No link path runs from the FIFO write
side into the deframer within one cycle. At 2f55bd1 the worst link paths of
seeds 1 and 2 again lie inside the deframer, and that of seed 3 runs from the
FIFO reset hold through the record push into the record FIFO's fill state,
whose pointers are two bits wider than before. The core uses 3,741 LUTs against the
plan's estimate of 3,000 per link. The deskew (per-pair observation and
history) and the CRC parity trees are the largest parts.
