.. ----------------------------------------------------------------------------
.. alignment.rst  Symbol alignment, link faults and null items
.. ----------------------------------------------------------------------------

8.1 Release of Both Links
=========================

``symbol_align`` walks the schedule of the descriptor bank of each slot in
symbol order and decides every scheduled symbol once, as a symbol released
into the lanes or as a null item. The symbol it waits for is called the
expected symbol. Each link is judged from the head of its header-event FIFO,
which the deframer writes at header word 1, ahead of the data FIFO. The symbol
record follows at the trailer with the CRC verdict and the overflow flag. A
record with crc_ok set and ``record_overflow`` clear is followed by exactly
the symbol's 2N words, committed to the data FIFO at the trailer, and any
other record by none. The aligner treats a record with either flag against it
as failed. A symbol is therefore released only when the records of all
running links for it are present.

Both links' words are read in the same cycles onto the 1,024-cycle lane frame
grid, which runs free from reset. A released symbol takes two consecutive
frames, A then B, and its order item is pushed to ``window_map`` in the last
cycle before its A frame. ``release_start`` is high in the first cycle of the
A frame. Both links of one release always carry the same slot and symbol
index.

The expected arrival of a symbol is its slot's start tick plus the offset in
its descriptor control word. A step of the grid that restarts the slot being
walked (``grid_step`` with an unchanged slot number) moves that start tick.
Every symbol of the slot not yet decided is then expected from the new start,
and a symbol that waits for its decision is armed again with the new expected
arrival and deadline, unless it is decided in that cycle. Before the next
symbol of the slot is decided, the slot-end item of the slot before it is
issued a second time, which closes the periods open at the step (section
7.4). A restart after the last symbol of the slot has been decided issues no
second item. A slot number that
falls behind the walk, which only a SLOT_LOAD taken at a step can cause, ends
the walk of its slot without a slot-end item and starts it again at the loaded
slot. The figures below govern the decisions.

.. table:: Alignment limits

   ==========================  ==============  ==================================
   Limit                       Value           Use
   ==========================  ==============  ==================================
   ``STAMP_LATENCY``           3 ticks         taken off every capture stamp
   Skew limit                  400 ticks       largest stamp difference at which
                                               a returning link joins
   ``HEADER_CROSSING``         23 ticks        added to the skew limit and the
                                               deadline where a decision waits
   Missing-symbol margin       400 ticks       added to the skew limit
   Deadline                    800 ticks       after the expected arrival
   Trailer limit               3,000 ticks     from a header to its record
   ``DROP_SETTLE``             32 cycles       drain of a link dropped without
                                               a FIFO reset
   Commit settling             16 cycles       from bank change to pending clear
   Order FIFO                  32 items        ``symbol_align`` to ``window_map``
   Header and record FIFOs     64 each         per link, in ``link_rx``
   Receive buffers             16 each         per link and queue, in
                                               ``symbol_align``
   ==========================  ==============  ==================================

Capture stamps are compared in proc ticks after ``STAMP_LATENCY`` is
subtracted. A header is on time when its stamp is not later than the deadline,
whatever the time at which it reaches the head of its FIFO. A header reaches
the aligner's head compare at most ``HEADER_CROSSING`` ticks after its stamp
(section 4, "Header event latency"). Every wait that ends at a stamp limit
therefore runs that much longer, so that each decision depends on the stamps
alone and never on the order in which two headers cross into proc.

8.2 Decision Rules
==================

Every link is in one of three states: down, admission or running. For the
expected symbol each running link is ready (its record is at the head), waiting
(its header is at the head and on time, the record is not), skipped (its head
holds a later symbol, or its header for this symbol was late) or pending
(nothing yet). The expected symbol is decided as follows.

1. While any running link is waiting, the symbol is not decided.
2. While any running link is pending and the deadline plus
   ``HEADER_CROSSING`` has not passed, the symbol is not decided.
3. While a link in admission shows no header for this symbol or a later one
   at the head of its FIFO and a running link is ready, the symbol is held
   until 423 ticks (skew limit plus ``HEADER_CROSSING``) after that running
   link's header stamp. A header for this symbol within the skew limit is
   admitted in the cycle its head compare is registered, and the symbol then
   waits for its record by rule 1.
4. Otherwise the ready links are taken. If all of their CRCs passed, the symbol
   is released with those links present. If any failed, a null item is issued
   and the words of every link whose CRC passed are dropped by that link's
   reader at one word per cycle, outside the lane frames. A later release
   waits at its frame boundary until every drop ahead of its own words has
   finished.
5. With no ready link, a null item is issued for a missing symbol. With no
   running link at all this happens ``HEADER_CROSSING`` ticks after the
   deadline.

A header or record behind the expected symbol is stale, and so are a late
header of the expected symbol and its record. A stale header event is
dropped and, on a link that is not down, counted once, in 0x0013 when its
symbol is one of the last four scheduled symbols walked and in 0x0014
otherwise, each by its own key. A second count in the same cycle is added in
the next cycle in which neither link counts.
A stale record is dropped together with its words, if any, and not counted.
A waiting link whose record does not come within the trailer limit is skipped
for that symbol, and that drop is not counted. Every comparison with the head
of a FIFO is taken from the head itself, because an empty FIFO shows the stale
stamp of an old entry.

Each link's word reader keeps a queue of four jobs, one per record taken or
dropped, in record order. A job for a release is read in its lane frames and
retires at the end of its B frame. Any other job discards its words at one
word per cycle, and those words are already in the data FIFO because a record
is published only after them. A symbol taken at the last cycle of a release
is judged ready on the job behind that release's own.

No input sequence can stop the walk, by the following rule. A record is
taken or dropped only in a cycle in which no job queue is full and no pop is
in flight, so every job has room when it is pushed. Every job at the head of
a queue retires without waiting for a decision, a release's job at the end of
its B frame and any other once its words, already in the data FIFO, have been
discarded. A full queue therefore drains without help, and every wait of a
decision ends at a stamp limit, the trailer limit or a retiring job.

8.3 Null Items and Update Windows
=================================

A null item and a slot-end item take no lane frames. They are pushed to the
order FIFO as soon as they are decided, in symbol order behind every earlier
symbol, so a missing-symbol close never overtakes an earlier symbol that is
still in a FIFO or in the lanes. At the end of each slot, after the slot's
last scheduled symbol has been decided, a slot-end item is issued.

``window_map`` runs the rows of a null pass or flush in the update stream
between bursts. The burst of a symbol released into frame F occupies the
update stream from lane position 56 of frame F + 2 to position 55 of frame
F + 3, because the lane latency is 1,080 cycles (one frame and 56 cycles).
Releases are at least two frames apart, so after every burst the update stream
is idle for at least one window of 1,024 cycles, even at the lane limit. One
window holds a null pass or flush of 16 users, 16 rows of 64 updates.

``symbol_align`` keeps the update stream as a sequence of such windows,
window f starting at lane position 56 of frame f. A symbol released into
frame F takes window F + 2. Every null item, and every slot-end item issued
while ``flush_due`` shows an open period or a queued release, sets aside one
window of its own. It is the first free window after the previous one set
aside, and no earlier than window P + 2 for an item pushed in frame P, which
leaves ``window_map`` a frame for its state reads. A symbol is held at a frame
boundary while any of the following holds:

* its window would be at or before a window already set aside,
* a slot-end item pushed before it has not yet been sized by ``window_map``
  (``flush_sized``),
* no ``acc_ready`` has been seen since the last proc reset.

The window test is registered, so a window set aside in the last cycle
before a frame boundary holds a symbol ready at that boundary by one frame.

``window_map`` sends the rows of every close from its close-pending state in
idle update time (section 7), so no item needs more than its own window.
``window_map`` sizes a slot-end item while the release of the
symbol before it is still running, so a release is held for the sizing only
behind a slot-end item that was not sized ahead.

At full load (N = 1,024 every 22.76 us) a release comes 2,048 or 3,072 cycles
after the previous one. A single null or slot-end item between two symbols
takes the idle window after the first burst, which is there in either case,
so it holds no release. A missing symbol leaves its own 2,276 cycles free, so
its null item and a slot-end item behind it hold no release either, whatever
the number of users they close. A hold makes a link keep more than the 3,472
words derived for full load in section 3. Narrower symbols can wait in a link
in larger numbers, up to the backlog limit of section 2 (the smaller of 32
and 2,048 / N symbols), and every one of them keeps its header event, its
record and its words in the link FIFOs until it is released.

8.4 Drop, Admission and Rejoin
==============================

A link that loses its clock, its ``link_up`` level or its enable goes down,
and its lanes are absent from the next release. A FIFO reset takes a link down
in any state and marks its FIFOs clean. A clean link is not drained, because
everything in its FIFOs belongs to its next session. It loses stale headers
and records by the rules of section 8.2, as a link in admission does, which
also keeps its FIFOs from filling while the engine is disabled, and it enters
admission as soon as ``link_up`` is high and the link and the engine are
enabled.

While CONTROL bit 0 (engine enable) is clear, the walk of the schedule stops:
no symbol is taken or declared missing and no slot-end item is issued, so the
periods open at that moment stay open. Setting the bit again starts the walk
at the slot then current.

A link that goes down without a FIFO reset is drained. Its header events are
dropped, and its records with their words, until 32 proc cycles
(``DROP_SETTLE``) have passed since it went down and its event FIFO is empty.
Its FIFOs are then taken as clean. This is the case after lost frame lock or
four CRC failures, which retrain the link without a domain reset, and after
the host clears the link's enable or the engine enable. The deframer writes
nothing from the edge at which ``link_up`` falls until a new header after
relock, so the FIFOs hold only entries from before the drop. These have all
reached the aligner 21 ticks after the fall, and a retrain takes more than
50 us, so the first header after relock always finds the link clean (section
8.11). A disabled link stays up and keeps writing whole symbols,
so whichever of its entries the drain leaves behind are complete. A record
left behind whose header was drained has no header to join with, so it
becomes stale and is dropped with its words. The link domain reset that
follows a clock loss provides a FIFO reset, which ends the drain at once.

A reset of the link domain alone both resets the FIFOs and drops ``link_up``,
and proc sees the two through separate synchronizers in either order. If
``link_up`` falls first, the link goes down and then becomes clean. If the FIFO
reset is seen first, the link is already down and clean when ``link_up``
falls, and the fall changes nothing. ``link_up`` falls in the link domain on
the first link edge of the reset and reaches the aligner within five proc
cycles, while the FIFO reset handshake lasts the whole reset plus a round trip
of its synchronizers and reaches the aligner two cycles after it starts and
ends, so ``link_up`` is always seen low before the FIFO reset ends.
The link then enters admission once it has trained again and ``link_up``
returns, without a second FIFO reset. A drop is counted once (0x0018) in
either order.

A link in admission joins at the first expected symbol for which its header is
on time and, where a running link holds a header for the same symbol at its
head, stamped no more than the skew limit (400 ticks) after that header. With
a running link present, the running link's ready symbol is held for it as in
rule 3, so a returning link up to 4 us behind joins at its first symbol even
when its header takes the longest crossing. Because the hold is timed from the
running link's capture stamp, a returning link that sends no matching header
delays no symbol by more than 4.23 us after that stamp, and the running link's
backlog cannot grow from one symbol to the next. A returning header that
reaches the head before the running link's header for the same symbol is
admitted, which agrees with the stamp rule because two headers cannot cross
in an order more than the crossing bound away from their stamp order.

A returning link whose header is stamped just past the skew limit does not
join. The running link's symbol is released alone as soon as that header has
been judged, and every report of a period that holds the symbol has flag 1
(reduced antennas). The returning link's header and its record become stale
once the aligner moves on, and they are dropped with their words, so nothing
of that symbol reaches a lane or an accumulator. The link stays in admission
and joins at the first later symbol whose header is within the limit. A link
that stays more than 4 us behind stays out.

With no link running, the first link back is admitted against the schedule,
at the first symbol whose header is stamped by its deadline. This also holds
after both links have dropped. Every scheduled symbol before it becomes a null
item ``HEADER_CROSSING`` ticks after its deadline and is counted in 0x0012.
The second link back then joins by the rules above, at a symbol boundary.

A FIFO reset or an underrun while a symbol's words are being read marks that
link lost for the symbol. ``release_lost`` reports it with ``release_end`` one
cycle after the B frame's last cycle, before the symbol's burst, and
``window_map`` then sums only the remaining links.

8.5 Bank Commit and Reset
=========================

A write to COMMIT with go set names the slot from which the idle bank is
active. The bank of every item is chosen from its own slot when it is decided,
and it travels with the item. Once the walk of the schedule has reached the
named slot and every item of the old bank has been finished by
``window_map``, the active bank changes, and the pending bit clears 16 proc
cycles later. The ctrl side samples the two bits through separate
synchronizers, so it sees the new idle bank before it sees the commit done.
Table writes are refused while the commit is pending, so the host never
writes a bank that an item in flight still reads.

After a proc reset the profile store clears itself and ignores updates until
``acc_ready`` rises. The first release after the reset waits until
``acc_ready`` has been seen high.

8.6 Descriptor Words
====================

The descriptor RAM holds four words per symbol index in each bank, written at
0x3000 + 4·index + word. Words 0 to 2 are P0, D1 and D2, driven on
``desc_p0``, ``desc_d1`` and ``desc_d2`` for both frames of a release. Word 3
is the control word: bit 24 set schedules the index, and bits 23:0 give the
expected arrival offset in ticks from the slot start.

8.7 Order Item and Handshakes
=============================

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
                              an update window was set aside
   win_offset          16     FFT window offset of the first present link
   latency             16     stamp minus expected arrival, 5 ns units,
                              held to 0 for an early header and to 65,535
   holdover            1      timebase in holdover when the item was decided
   ==================  =====  =================================================

The strobes between ``symbol_align`` and ``window_map`` beside the order FIFO
are listed below. All are one proc cycle long.

.. table:: Aligner and window map strobes

   ==================  ==========  =============================================
   Signal              Direction   Meaning
   ==================  ==========  =============================================
   ``release_start``   to map      first cycle of a symbol's A frame
   ``release_end``     to map      cycle after the symbol's B frame, with
                                   ``release_lost``
   ``item_done``       to aligner  an item's table reads are finished, with
                                   ``item_bank``
   ``flush_sized``     to aligner  the rows of a slot-end item are counted
   ==================  ==========  =============================================

8.8 Model of the Protocol
=========================

The protocol above was checked with a Murphi model of two links before the
RTL was written (``make model-align``). The model has four scheduled symbols
in one slot, with time in units of 2 us so that a symbol costs the lanes
20 us, symbols are expected 22 us apart and a full symbol's trailer follows
its header by 20 us. A run sends either full symbols or short ones, whose
trailer follows the header within one unit, as narrow pilots do. A header
event becomes visible to the aligner one unit after its stamp, which stands
for ``HEADER_CROSSING`` rounded up, and the admission hold and the deadlines
wait one unit longer to match. The receiver commits a symbol's words only with
a record whose CRC passed. A link may send a header late, lose a header, fail
a CRC, drop in mid-symbol (closing the symbol with a failed record or with
none), lose lock and retrain with its FIFOs as they were, reset its FIFOs,
have its domain reset alone (FIFO reset and link_up fall, seen in either
order, and link_up back without a further FIFO reset) and relock, at most
twice per run. A retrain after lost lock ends only once the aligner has
drained the link and taken it as clean, which section 4 derives for the RTL. A message that the aligner does not expect
in its state is an error.

The model checks that no partial or mixed symbol is released, that no words
stand behind a failed record, that both links of a release carry the same
symbol, that items leave in symbol order with every scheduled symbol decided
once, that the admission hold ends within the skew limit plus the crossing
unit of the running header's stamp, that no release leaves out an admitting
link whose header for the symbol is stamped within the skew limit, that a link
that is up is never left down unless it is clean or a FIFO reset is pending
or seen, that a
link keeping the schedule never overflows its data FIFO, and that no state is
stuck.

.. table:: Model runs

   ==============================================  ==========  ======  ========
   Configuration                                   States      Time    Result
   ==============================================  ==========  ======  ========
   4 symbols, data FIFO of 3 symbols               29,518,364  258 s   no error
   Planted: hold timed from the FIFO head          1,065,878   7 s     refuted
   Planted: receiver writes past a reset           174,015     1 s     refuted
   Planted: stale record without its words         707,296     6 s     refuted
   Planted: failed record taken to own 2N words    449,877     4 s     refuted
   Planted: hold without the crossing unit         105,741     1 s     refuted
   Planted: FIFO reset returns a running link      4,813       < 1 s   refuted
   to admission
   Planted: link dropped without a FIFO reset      1,028       < 1 s   refuted
   waits for one
   ==============================================  ==========  ======  ========

The runs above are ``make model-align`` and ``make model-align-planted``
(rumur with ``--threads 4``, C compiled with ``-O2 -mcx16``) on a machine
shared with other runs, at commit 8b84d1e. The full check has 42 s of margin
to its five-minute limit. Before two cuts the model with the lock loss passed
28,450,000 states and was stopped by the limit. The cuts are that a link down
at the start has clean FIFOs, as after configuration, and that a lock loss
closes an open symbol with a failed record, as the deframer does. The version
before the lock loss reached 16,784,808 states in 210 s. An earlier version,
without the crossing, short symbols or the domain reset alone, reached
6,552,494 states, and with a data FIFO of two symbols it found an overflow
after 3,459 states.

The model's traces changed the design in five places. A header stamped after
the deadline was at first waited for because it reached the FIFO head while the
other link's record was still on its way, which delayed every later symbol, so
lateness is now judged from the stamp. The aligner at first drained a down
link's FIFOs up to the moment it saw ``link_up``, which could discard the first
header after relock, so a down link now waits for a FIFO reset instead. The
third trace is an overflow with a data FIFO of two symbols when one link runs
at the skew limit under full load. The model frees a released symbol's words
only when its frames end, so it needs three symbols where the link receiver's
4,096 words are enough by the word-level derivation of section 3. The fourth
trace is a short symbol whose admitting header, stamped at the skew limit,
crosses after a hold that ended at the limit, which is the miss that the
top-level case ``link_rejoin_limit`` showed. The hold and the deadlines now
wait for the crossing, and the join is decided on the stamps. The fifth trace
is a domain reset alone whose FIFO reset is seen before the ``link_up`` fall,
which left the link down for good, so a FIFO reset now takes a link down with
its FIFOs clean. The first two traces, the planted stale-record fault and the
last two traces are cases of the aligner testbench in ``tests/cases/align``
(late header on one link, relock with a header at once, stale record, skew
limit, FIFO reset before the drop).

A link that lost lock, or that the host disabled, got no FIFO reset and stayed
down under the rule of the second trace. The model had no such drop, so this
was found by reading the RTL. The model now has it, and planted fault 7
keeps the old rule, which leaves the link stranded.

The model leaves out the lane frame grid (a release starts at once instead of
at the next frame boundary), slot boundaries and banks, the window map and
its update windows, data words other than a whole-or-partial mark per symbol,
the spread of the crossing delay below one unit and the crossing of records,
the settling wait after a drop (entries written before a drop are visible at
once, and a retrain ends only after the aligner has settled), a host disable,
a proc reset, headers between the skew limit and the deadline, and more than
two faults per run. The FIFO depths are counted in whole symbols.

8.9 Verification
================

The aligner testbench runs ``symbol_align`` with the timebase against
unbounded models of the link FIFOs, which commit a symbol's words only with a
good record and are read through the senders of ``link_rx`` (section 8.11). It also tracks the occupancy that the link receiver would see,
with the words of the symbol on its way counted from its header at one word
per tick. Each case in ``tests/cases/align`` lists the items it expects, with
their kind, slot, index, present links and, where given, latency, bank and a
time window, and can set an occupancy limit. A case with a ``known_miss`` line
is listed with its reason when it fails. The full-load cases send N = 1,024
every 22.76 us with a missing symbol and with a slot-end item between symbols
22.76 us apart, and check that every release comes at the first frame
boundary after its record and the previous release.

All 28 cases pass with the registered link inputs, run with the commands of
``make test-align-aligner`` three cases at a time. The cases added with
earlier changes are listed below. The longest wait after the decision time
was 993 cycles in the missing-symbol case and 861 cycles in the slot-end
case, both below the 1,024 cycles of one frame, in the run before the link
inputs were registered.

.. table:: Aligner cases added with the stamp-based admission and the drop settling

   ==========================  ==================================================  ==========
   Case                        Checks                                              Result
   ==========================  ==================================================  ==========
   ``admission_skew_limit``    joins at 400 ticks with a 19-tick crossing to the   pass
                               FIFO head, alone at 401, joins again at 390
   ``reset_before_drop``       FIFO reset seen before the ``link_up`` fall, then   pass
                               rejoin without a second FIFO reset
   ``both_down_rejoin``        both links down, null item, first back against the  pass
                               schedule, second joins at the next symbol
   ``engine_late``             links clean and down while the engine is disabled,  pass
                               stale full symbols dropped, occupancy at most
                               4,096 words
   ``full_load_flush_48``      full load, right link 4 us behind, flush of 48      pass
                               users, occupancy at most 4,096 words
   ``full_load_flush_64``      as above, flush of 64 users                         pass
   ``retrain_no_reset``        link loses lock in mid-symbol and retrains with no  pass
                               FIFO reset, rejoins at its first symbol after
                               relock
   ``host_disable_enable``     link disabled in mid-symbol and enabled before the  pass
                               next one, rejoins at that symbol
   ``release_after_discard``   drop job of a nulled symbol between two releases,   pass
                               second release whole
   ==========================  ==================================================  ==========

The first three fail on the RTL before the stamp-based admission.
``retrain_no_reset`` and ``host_disable_enable`` fail on the RTL before the
drop settling, on one and two items. ``release_after_discard`` fails on
27c2a28, which started the second release on the first one's job and read 256
of its left samples from nothing.

The cases below were added with the reader job fixes (findings X2 and X3) and
pass at the commit that adds this text. Each fails on the RTL before its fix.

.. table:: Aligner cases added with the reader job fixes

   ==========================  ==================================================  ==================
   Case                        Checks                                              Before the fix
   ==========================  ==================================================  ==================
   ``overflow_jobs``           four rolled-back symbols behind a release, then     walker stops after
                               three whole ones                                    (1,6)
   ``overflow_free_job``       dropped half of a one-sided overflow discarded      6,000 lane samples
                               before the next release is read                     wrong
   ``count_both_links``        both links admitted and dropped in one cycle,       one count each
                               two counts each
   ==========================  ==================================================  ==================

``engine_late`` fails on 2ff7557, whose clean down links were not drained at
all (6,144 words). The two full-load flush cases peak at 3,339 words on the
left link, because ``window_map`` asks for no window beyond the slot-end
item's own. With one more window per 16 users, as before, they peaked at
4,371 and 6,144 words.

The case ``restart_slot`` was added with the restarted slot (finding X7). Two
PPS edges 1,000 ticks into slots 2 and 3 repeat their grid phase, so the second
restarts slot 3 about 1,005 ticks after its old start. The symbols of slots 3
and 4 come on the new grid, 2,000 and 9,000 ticks after it, and all eight
symbols must be released whole. At commit 6d71ca4 the 29 cases pass, run three
at a time with the commands of ``make test-align-aligner``. On the aligner of
9b3aec5 ``restart_slot`` fails on both symbols of slot 3, which are nulled as
late against the old start.

.. table:: Aligner checks and the faults they were seen to catch

   =======================================  =========================================
   Check                                    Fault it was seen to catch
   =======================================  =========================================
   items and whole lane samples             job of a failed record reads 2N words
   whole lane samples after a drop job      release started on the previous job
   latency field                            ``STAMP_LATENCY`` of 8
   release times at full load               two windows set aside per item
   bank change before pending clear         pending cleared after 8 cycles
   first release after ``acc_ready``        gate removed
   admission at the skew limit              hold and deadline without the crossing,
                                            ``HEADER_CROSSING`` left at 20 with the
                                            registered link inputs
   rejoin after a FIFO reset                FIFO reset returns a link to admission
   link FIFO occupancy while disabled       clean down link never drained
   rejoin after a retrain or a disable      link dropped without a FIFO reset waits
                                            for one
   link FIFO occupancy                      flush of 48 users at full load (open)
   =======================================  =========================================

8.10 Implementation
===================

The three units of this part were each placed and routed out of context for
grade 8 at 133 MHz with seeds 1 to 3 (``make ooc-align``). Every block RAM
output passes a second register, the links' head compares are registered,
and the aligner takes its release decision one cycle after computing it. A
decision therefore follows a new head by three cycles and a new deadline by
two, far below the frame grid's granularity. ``resolving`` is a register
loaded with the next cycle's value, and the item fields are loaded in every
cycle of the resolve state, so ``issuing`` drives only the walker's state.
With the join test, ``symbol_align`` reached 134.73, 138.48 and 133.85 MHz on
seeds 1 to 3 with the commands of ``make ooc-align`` at 2ff7557. Through
``make ooc UNIT=symbol_align`` it reached 136.91 MHz on the default seed and
145.24, 128.42 and 138.62 MHz on seeds 1 to 3, the miss on seed 2 being a
path from a word reader's job queue into the bank's in-flight counter.

That path is now cut in two places. Each word reader registers its readiness
test, which judges the job behind the one being read in the last cycle of a
release. An order push reaches the in-flight counters one cycle later, and
the pushed item counts as busy in that cycle. The results are listed below in
MHz.

.. table:: Out-of-context Fmax of symbol_align at 133 MHz

   ============================================  ========  ======  ======  ======
   Commit and change                             Commands  Seed 1  Seed 2  Seed 3
   ============================================  ========  ======  ======  ======
   2ff7557, before the drop settling             unit      134.73  138.48  133.85
   2ff7557, before the drop settling             ``ooc``   145.24  128.42  138.62
   4b58fd5, drop settling                        unit      138.95  130.94  141.48
   27c2a28, in-flight count one cycle late       unit      132.43  137.85  131.84
   27c2a28, in-flight count one cycle late       ``ooc``   --      134.34  --
   decdb76, readiness test registered            unit      138.33  143.82  143.20
   decdb76, readiness test registered            ``ooc``   --      136.50  --
   814d5e9, registered link inputs               ``ooc``   140.57  141.24  142.43
   ============================================  ========  ======  ======  ======

"unit" stands for the commands of ``make ooc-align`` for this unit alone, and
``ooc`` for ``make ooc UNIT=symbol_align`` with ``--seed`` added to the
nextpnr command. At 27c2a28 the worst path ran from the job queue through the
release test into the order FIFO's write enable. At decdb76 the worst paths
are an order FIFO level bit, the walker state into the commit settling count
and the walker index into a head compare, none longer than 7.23 ns. The routed
figures are recorded in the run records of the align units and of
``symbol_align``.

With the reader job fixes and a registered order FIFO full flag,
``symbol_align`` reached 131.73, 138.87 and 140.06 MHz on seeds 1 to 3 with
the synthesis and nextpnr commands of ``make ooc-align`` at b97476b. Seed 1 misses
by 1.27 MHz on a path that is mostly routing, from the walker state through a
link's stale-header test into the enable of its popped key.

With the registered link inputs of section 8.11 the receive buffers are part
of the unit, and the paths from the FIFO heads through the head compares,
which were ports before, are timed out of context. The record and event
buffers keep their head in a register. The word buffer reads its head from
LUT RAM and forms its count for both outcomes of the pop, so the word
reader's pop drives no wide enable. Each stamp limit is folded into a
register on the far side of its compare, so every head compare is a single
carry chain: each link registers its header's stamp plus the skew limit for
the other link's join test, and the deadline plus ``STAMP_LATENCY`` plus one
for its late test. That register follows a new deadline by a cycle, and the
late test is still ready when ``resolving`` rises two cycles after the
deadline. The bank of the walk's slot is a register. ``symbol_align`` then
reached 140.57, 141.24 and 142.43 MHz on seeds 1 to 3 through ``make ooc
UNIT=symbol_align SEED=n`` at 814d5e9. The steps are recorded in the
out-of-context run record of the link inputs.

8.11 Link Inputs
================

The link FIFOs are placed beside their banks and ``symbol_align`` in the
middle of the die, so every proc signal between them crosses from a register
to a register. In ``link_rx`` a sender (``link_send``) pops each FIFO while
it holds a credit and registers the entry with a push bit. ``symbol_align``
registers the push and the entry on arrival and keeps them in a receive
buffer (``link_receive``) of 16 entries for each of the three queues of each
link. The record and event buffers keep their head in a register. The data
buffer reads its head from the RAM of a queue (``small_queue``, the module of
the window map's queues), which drops a push into a full queue. That never
happens while the sender keeps to its credits. The rules of this section act
on the head of the receive buffer exactly as they acted on the FIFO head
before, and each pop returns one credit through a register at each end. Both
links' buffers and per-link logic (``symbol_align_link``) are one generate
loop over the links, with the left link as link 0. ``fifo_in_reset`` follows
the entries through the same two registers, so every entry sent before a FIFO
reset is cleared with the buffer. ``link_up`` and ``clock_running`` leave
registers in ``link_rx`` and pass one input register. The added cycles change
the figures below, which are derived in the rest of this section.

.. table:: Figures changed by the registered link inputs

   ==============================================  ==========  ==========
   Figure                                          Before      With them
   ==============================================  ==========  ==========
   ``HEADER_CROSSING``                             20 ticks    23 ticks
   Admission hold after the running link's stamp   420 ticks   423 ticks
   Null item after the deadline, no link running   20 ticks    23 ticks
   Drop settling bound, record                     18 ticks    21 ticks
   Drop settling bound, header event               8 ticks     11 ticks
   Margin left by ``DROP_SETTLE`` (32 cycles)      14 ticks    11 ticks
   Head steady after the last pop                  3 cycles    7 cycles
   ``link_up`` fall to the aligner                 4 cycles    5 cycles
   ==============================================  ==========  ==========

Header crossing. The stages of the header crossing bound (section 4) reach
the FIFO output register 19 ticks after the stamp, less ``STAMP_LATENCY``,
and the head compare one tick later. The sender register, the input register
and the receive buffer add one proc cycle each, so the bound is
19 + 3 + 1 = 23 ticks. The sender has a credit whenever a header reaches an
empty event FIFO, because at most two entries and three credits are then on
their way and the buffer holds no older header. ``HEADER_CROSSING`` is 23.
The aligner testbench places each header at the head of its FIFO model up to
19 ticks after its stamp and reads the model through the same senders, and
``admission_skew_limit`` fails with ``HEADER_CROSSING`` left at 20.

Admission hold. Rule 3 holds a ready symbol until the skew limit plus
``HEADER_CROSSING``, 423 ticks after the running link's stamp, so a returning
link that sends no matching header delays a symbol by at most 4.23 us. With
no link running, a missing symbol becomes a null item 823 ticks after its
expected arrival. The report latency budget (section 11) counts both.

Drop settling. The record of the drop settling bound (section 4) passes the
same three registers, so its 5 link cycles and 12 proc cycles become 5 and
15, at most 200.01 ns or 21 ticks. A header event takes one link cycle and
nine proc cycles, 11 ticks. ``DROP_SETTLE`` stays at 32 cycles with 11 ticks
of margin. An entry that waits in a link FIFO for the credit of the aligner's
last pop reaches the head compare seven cycles after that pop (credit
register, sender credit register, credit count, sender register, input
register, buffer, compare), so a head counts as steady only after seven
cycles without a pop. The settling test, and the join test through
``other_steady``, use that rule. A drained link pops one header event every
three cycles, so with 64 events in its FIFO, 16 in the buffer and two on
their way the drain ends within 32 + 3 x 82 + 7 = 285 cycles, under 3 us and
far below the 51 us of a retrain.

Resets. ``link_up`` reaches the aligner one cycle later than before, within
five proc cycles of its fall. ``fifo_in_reset`` reaches it two cycles after
the FIFO is held and leaves two cycles after the FIFO is free, so the order
argument of section 8.4 is unchanged. The credits of pops made before the
buffer sees the reset reach the sender up to three cycles after the hold
starts. A sender drops every credit that comes back from one cycle after
its FIFO is held until four cycles after the FIFO is free, whatever the
length of the hold, and then starts again with 16; a credit in the first
cycle of the hold is overwritten by that full count.
