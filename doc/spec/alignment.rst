.. ----------------------------------------------------------------------------
.. alignment.rst  Symbol alignment, link faults and null items
.. ----------------------------------------------------------------------------

Release of both links
=====================

``symbol_align`` walks the schedule of the descriptor bank of each slot in
symbol order and releases every scheduled symbol into the lanes once, as a
symbol or as a null item. The symbol it waits for is called the expected
symbol. Each link is judged from the head of its header-event FIFO, which the
deframer writes at header word 1, ahead of the data FIFO. The symbol record at
the trailer carries the CRC verdict and marks that all 2N data words are in
the data FIFO, so a symbol is released only when the records of all running
links for it are present.

Both links' words are read in the same cycles onto the 1,024-cycle lane frame
grid, which runs free from reset. A released symbol takes two consecutive
frames, A then B, and its order item is pushed to ``window_map`` in the cycle
before its A frame. Both links of one release always carry the same slot and
symbol index.

The expected arrival of a symbol is its slot's start tick plus the offset in
its descriptor control word. The figures below govern the decisions.

.. table:: Alignment limits

   ==========================  =========  =====================================
   Limit                       Value      Use
   ==========================  =========  =====================================
   Skew limit                  400 ticks  admission hold after a header stamp
   Missing-symbol margin       400 ticks  added to the skew limit
   Deadline                    800 ticks  after the expected arrival
   Trailer limit               3,000      ticks from a header to its record
   Order FIFO                  32 items   ``symbol_align`` to ``window_map``
   Header and record FIFOs     16 each    per link, in ``link_rx``
   ==========================  =========  =====================================

Capture stamps are compared in proc ticks after ``STAMP_LATENCY`` ticks are
subtracted. A header is on time when its stamp is not later than the deadline,
whatever the time at which it reaches the head of its FIFO.

Decision rules
--------------

Every link is in one of three states: down, admission or running. For the
expected symbol each running link is ready (its record is at the head), waiting
(its header is at the head and on time, the record is not), skipped (its head
holds a later symbol, or its header for this symbol was late) or pending
(nothing yet). The expected symbol is decided as follows.

1. While any running link is waiting, the symbol is not decided.
2. While any running link is pending and the deadline has not passed, the
   symbol is not decided.
3. While a link in admission has an empty header FIFO and a running link is
   ready, the symbol is held until 400 ticks after that running link's header
   stamp.
4. Otherwise the ready links are taken. If all of their CRCs passed, the symbol
   is released with those links present. If any failed, a null item is issued
   and the words of every taken link are read in its frames and dropped.
5. With no ready link, a null item is issued for a missing symbol. With no
   running link at all this happens at the deadline.

A header or record behind the expected symbol is stale. Its header event is
dropped and counted, and its record is dropped together with its 2N words. A
waiting link whose record does not come within the trailer limit is skipped for
that symbol.

Null items
----------

A null item reserves two lane frames exactly like a symbol, and it is issued in
symbol order behind every earlier symbol, so a missing-symbol close never
overtakes an earlier symbol that is still in a FIFO or in the lanes. At the end
of each slot, after the slot's last scheduled symbol has been decided, a
slot-end item is issued. It reserves two frames while ``window_map`` reports an
open period or a queued release (``flush_due``) and none otherwise.

Drop, admission and rejoin
--------------------------

A link that loses its clock, its ``link_up`` level or its enable goes down.
Its lanes are absent from the next release and its FIFOs are drained. It leaves
the down state only after a FIFO reset has been seen, which the link domain
reset on relock provides, and then enters admission when ``link_up`` returns.

A link in admission joins at the first expected symbol whose header is on time
and before the deadline. With a running link present, the running link's ready
symbol is held for it as in rule 3, so a returning link up to 4 us behind joins
at its first symbol. Because the hold is timed from the running link's capture
stamp, a returning link that sends no matching header delays no symbol by more
than the skew limit after its own arrival, and the running link's backlog
cannot grow from one symbol to the next. With no link running, a returning
link is admitted against the schedule.

A FIFO reset of a running link returns it to admission. A FIFO reset or an
underrun while a symbol's words are being read marks that link lost for the
symbol. ``release_lost`` reports it one cycle after the B frame's last cycle,
before the symbol's burst, and ``window_map`` then sums only the remaining
links.

Bank commit
-----------

A write to COMMIT with go set names the slot from which the idle bank is
active. The bank of every item is chosen from its own slot when it is decided,
and it travels with the item. The pending commit ends, and the active bank
changes, once the walk of the schedule has reached the named slot and every
item of the old bank has been finished by ``window_map``. Table writes are
refused while the commit is pending, so the host never writes a bank that an
item in flight still reads.

Descriptor words
----------------

The descriptor RAM holds four words per symbol index in each bank, written at
0x3000 + 4·index + word. Words 0 to 2 are P0, D1 and D2, driven on
``desc_p0``, ``desc_d1`` and ``desc_d2`` for both frames of a release. Word 3
is the control word: bit 24 set schedules the index, and bits 23:0 give the
expected arrival offset in ticks from the slot start.

Order item
----------

The order item is 73 bits wide, with the fields below from the most
significant bit down.

.. table:: Order item

   ==================  =====  =================================================
   Field               Width  Meaning
   ==================  =====  =================================================
   kind                2      0 symbol, 1 null item, 2 slot end
   slot                16     slot of the symbol, or the slot that ended
   index               6      symbol index, 63 for a slot end
   bank                1      table bank of the item
   n                   11     pilot count N, 0 for a null item
   comb                2      comb code of the header
   links_present       2      links released; for a slot end, bit 0 set when
                              two frames were reserved
   win_offset          16     FFT window offset of the first present link
   latency             16     stamp minus expected arrival, 5 ns units
   holdover            1      timebase in holdover when the item was decided
   ==================  =====  =================================================

Model of the protocol
---------------------

The protocol above was checked with a Murphi model of two links before the
RTL was written (``make model-align``). The model has three or four scheduled
symbols in one slot, with time in units of 2 us so that a symbol costs the
lanes 20 us, symbols are expected 22 us apart and a full symbol's trailer
follows its header by 20 us. The front end of each link may send a header
late, lose a header, fail a CRC, drop the link in mid-symbol, reset the FIFOs
and relock, at most twice per run. A message that the aligner does not expect
in its state is an error. The model checks that no partial or mixed symbol is
released, that both links of a release carry the same symbol, that items leave
in symbol order with every scheduled symbol decided once, that the admission
hold ends within the skew limit of the running header's stamp, that a link
keeping the schedule never overflows its data FIFO, and that no state is stuck.

.. table:: Model runs

   ========================================  ==========  =========  =========
   Configuration                             States      Time       Result
   ========================================  ==========  =========  =========
   4 symbols, data FIFO of 3 symbols         5,494,224   50 s       no error
   4 symbols, data FIFO of 2 symbols         9,637       below 1 s  overflow
   Planted: hold timed from the FIFO head    --          below 1 s  refuted
   Planted: receiver writes past a reset     --          below 1 s  refuted
   Planted: stale record without its words   --          below 1 s  refuted
   ========================================  ==========  =========  =========

The model's traces changed the design in three places. A header stamped after
the deadline was at first waited for because it reached the FIFO head while the
other link's record was still on its way, which delayed every later symbol, so
lateness is now judged from the stamp. The aligner at first drained a down
link's FIFOs up to the moment it saw ``link_up``, which could discard the first
header after relock, so a down link now waits for a FIFO reset instead. The
third trace showed that a data FIFO of two full symbols overflows when one link
runs at the skew limit under full load, because a store-and-forward release
keeps one symbol in the lanes, one complete and one arriving. The data FIFO of
each link must therefore hold three symbols of N = 1,024 (6,144 words), which
the link receiver's 4,096 words do not. The first two traces and the planted
stale-record fault are cases of the aligner testbench in ``tests/cases/align``
(late header on one link, relock with a header at once, stale record). Its
FIFO model has no size limit, so the third trace has no case there.

The model leaves out the lane frame grid (a release starts at once instead of
at the next frame boundary), slot boundaries and banks, the window map, data
words other than a whole-or-partial mark per symbol, clock-domain crossing
delays, a proc reset and more than two faults per run. The FIFO depths are
counted in whole symbols.

Implementation
--------------

The three units of this part were each placed and routed out of context for
grade 8 at 133 MHz on seed 1 (``make ooc-align``). The routed figures are
below.

.. table:: Out-of-context results, grade 8, seed 1

   ================  ===========  ==========  =========  ======  ===========
   Unit              Fmax         LUT4 cells  Registers  DP16KD  MULT18X18D
   ================  ===========  ==========  =========  ======  ===========
   ``timebase``      148.5 MHz    1,653       951        0       1
   ``symbol_align``  140.3 MHz    2,522       1,431      1       0
   ``window_map``    146.7 MHz    2,617       1,895      10      1
   ================  ===========  ==========  =========  ======  ===========

To reach these figures every block RAM output passes a second register, the
links' head compares are registered, and the aligner takes its release
decision one cycle after computing it. A decision therefore follows a new
head by three cycles and a new deadline by two, which is far below the frame
grid's granularity. Seeds 2 to 4 and grade 7 were not run.

