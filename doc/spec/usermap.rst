.. ----------------------------------------------------------------------------
.. usermap.rst  User map, per-user settings, periods and flags
.. ----------------------------------------------------------------------------

7.1 Window Map
==============

``window_map`` takes the order items of ``symbol_align`` one at a time and in
order, and every change to a user's period state is made in that order. A
symbol item becomes the burst of its B frame, a null item becomes a null pass,
and a slot-end item closes the periods of released users and the periods
whose final slot has passed, or every open period after a step of the slot
grid or a step notice of the timebase. Every close of a period therefore follows all earlier symbols of that
period, and its row reaches the accumulator before any later update of the
same user (section 7.5).

Each burst output t belongs to window w = bitrev4(t[3:0]) and bin j =
bitrev6(t[9:4]), so the windows of one bin arrive in the order 0, 8, 4, 12, 2,
10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15. This is the order in which the user map
calls a window first or last, and the order in which ``window_map`` reads the
map, applies the period sums and sends the row metadata. A user's first window
of a symbol is the first such window in this order, and its final window of a
slot is the last one in symbol order and then in this order. The host must set
the first and last flags to match. A report therefore always comes from the
row of the user's last window in bit-reversed order.

A symbol's map entries and per-user settings are read as soon as its item is
taken, into one of two window tables, so that the next symbol can be looked up
while the burst of the one before still reads the other table. This gives each
window its user, shift, target bin, restart flag and last flag. Once
``release_end`` has reported the links lost during the symbol, the period
state of each window's user is updated in window order, and the metadata of
every last-flagged row is stored. All of this is done before the burst. The
burst sums the present lanes, rounds by the user's shift and sends one update
per valid window and cycle. The record of a closing row leaves with the row's
update of bin 63, and ``upd_batch_end`` with the burst's last update, so the
burst ends its batch without a cycle of its own.

7.2 Tables
==========

The user map and the per-user settings are dual-clock RAMs in two banks,
written on the ctrl clock through the table port into the idle bank and read on
proc from the bank of the item. Both hold zeros after configuration, so an
entry that the host never writes is not valid. The word formats are below.

.. table:: User map entry (0x1000 + 16·index + window)

   =======  =============  ======================================================
   Bits     Field          Meaning
   =======  =============  ======================================================
   8:0      user           user number
   9        valid          entry in use
   10       first          user's first window of this symbol
   11       last_in_slot   user's last window of the slot
   31:16    active         window active in slot s when bit (s mod 16) is set
   =======  =============  ======================================================

.. table:: Per-user settings (0x2000 + user)

   =======  =============  ======================================================
   Bits     Field          Meaning
   =======  =============  ======================================================
   3:0      shift          right shift of the combined power, 0 to 15
   7:4      period-1       period P of 1 to 16 slots
   11:8     phase          0 to P-1
   15:12    final          position f of the user's last sounding slot, f < P
   16       enable         timing loop enable, sent with every record
   22:17    target         target bin of the timing loop, sent with every record
   =======  =============  ======================================================

7.3 Periods and Flags
=====================

The period position of a user in slot s is pos = (cnt_P - phase) mod P, where
cnt_P is the timebase's counter of slots modulo P since the epoch slot. There is
one such counter for every P from 1 to 16, so a period that does not divide 16
(3, 5, 6, 7 and so on) is counted exactly and never through the 16-slot active
mask, which only says in which slots an entry applies.

Items reach ``window_map`` well after their slot began when the lanes are
backed up, so the counters are kept for the last 16 slots and looked up by the
item's slot. An item whose slot is 16 or more slots behind the slot counter
gives no last flag, and its slot-end item closes nothing with reason 2. The
size is derived below for the shortest slot (0.125 ms).

.. table:: Age of an item when it is taken

   ======================================================  ==========
   Term                                                    Bound
   ======================================================  ==========
   Symbol completes, from the start of its slot            125.00 us
   Release holds of the latency budget (section 11)        38.48 us
   Lane queue, 31 symbols ahead at 20.48 us                634.88 us
   Total                                                   798.36 us
   ======================================================  ==========

An item is therefore taken at most 6.4 slots after its slot began, in the
seventh slot after its own at the latest, and the slot-end item of a slot in
the same slot or the one after. The 16 entries leave more than twice that.

The update flags are set per window as below.

.. table:: Update flags

   ========  ====================================================================
   Flag      Set when
   ========  ====================================================================
   last      last_in_slot is set, and pos equals the user's final position f
             or the item's slot is the slot K of a step notice
   restart   first is set, a confirmed command is pending and the item's slot
             has reached its effective slot (16-bit serial comparison)
   ========  ====================================================================

A TA_CONFIRM strobe stores the effective slot and sets the user's pending
restart, TA_CANCEL clears it, and the first restart-flagged window clears it.
The period sums are kept per user and updated once per user and symbol, on the
entry with first set: sum_an += A·N, sum_an2 += A·N², symbols += 1,
latency_sum += latency, slots += 1 when the slot differs from the last one
counted, n_min becomes the smaller of itself and N, and the reduced and
holdover flags are ORed in. A is 8 with both links present and 4 with one,
after links lost during the symbol are removed. A restart clears the sums
first and sets the restarted flag.

A power that saturates at 36 bits is sent as 2^36 - 1 and counted. The
period's saturated flag is kept per user beside the update stream rather than
in the period state, because a symbol's sums are written before its burst. A
saturated update sets it, the first update of a restarted period clears it,
and the last update of a closing row reads it into the record and clears it.

7.4 Closes
==========

A period closes on its last-flagged row. The other closes are listed below,
each with its close reason. Every such close is a row of 64 updates of zero
power with the last flag set, and its record.

.. table:: Closes

   ==========  ========================================================  ======
   Close       Condition                                                 Reason
   ==========  ========================================================  ======
   Final       last-flagged row of a released symbol                     0
   Cut         last-flagged row of a released symbol of slot K, pos not  4
               equal to f
   Null pass   null item, the window is last-flagged and the period      1
               is open
   Slot end    slot-end item, the period is open and pos equals f in     2
               the slot that ended
   Release     USER_RELEASE, the period is open                          3
   Grid step   first slot-end item after a step of the slot grid or a    4
               step notice, the period is open and not closed with
               reason 2
   ==========  ========================================================  ======

A close by a null pass, a release or a slot-end item marks the user
close-pending when the item is taken. The mark holds the close reason, the
slot, and the shift, target and enable of the item's bank, and it counts the
period as closed for every later decision. The period state stays in place
until the row is sent, and the row's record is then built from it and the
state is cleared. A pending period takes no updates in between, so the record
is the one the close would have had at once. The slot-end walk reads all 512
users at one per cycle and marks without waiting for the update stream.

Releases wait in a queue of four. A strobe that finds it full is dropped and
counted: it makes no release report and leaves the period open, but it still
clears the user's loop state (section 10). The release queue and the
null-pass list of section 7.5 are two instances of one queue module
(``small_queue``). A slot-end item flushes, ahead
of its walk, the releases that were queued when it was sized, or when it was
taken if it was not sized ahead. A release that arrives after the sizing waits for the next slot-end
item, because the symbol behind the sized item may already be released and
its burst would otherwise land in the release report while its sums went to
the next period. Such a report therefore includes the symbols of one more
slot. The record carries the slot of the strobe in either case.

A step of the slot grid (``grid_step``, driven by the timebase's ``step``)
restarts every open period. The number of the slot before the step is kept,
and the first slot-end item whose slot is that one or a later one (16-bit
serial comparison) closes in its walk every period still open. A period whose
final slot has passed keeps reason 2, and any other gets reason 4. All items
of the slots before the step are taken ahead of that item and all items of
later slots after it, so no period holds symbols from both sides of a step
to the next number. The period that follows ends at the user's final position
and can be shorter than P.

At a step that takes a SLOT_LOAD the kept slot is the loaded slot less one.
Where no slot-end item of an earlier slot follows the step (the engine enabled
after it, or the walk started again at the loaded slot, section 8.1), the
first slot-end item at or after the kept slot is that of the first slot
walked, the loaded slot unless the engine is enabled later, so the periods
opened in that slot close at its end, with reason 4 unless it is their final
slot.

A step that restarts slot S keeps the number S (section 9.2), so the kept
slot is S - 1, whose slot-end item has usually been taken already.
``symbol_align`` therefore issues the slot-end item of S - 1 a second time
before it decides the next symbol of S (section 8.1), and that item closes the
periods open at the step. Symbols of S decided before the step stay in those
periods, and symbols decided after it start new ones. If the first slot-end
item of S - 1 is taken only after the step, it closes the periods, and the
second one finds them closed. In that case symbols of S decided before the
step join the periods that follow the step.

A step notice of the timebase (``step_notice``, section 9.3) names the slot
K that a step expected later will keep. ``window_map`` holds K and closes
the periods that the step would cut ahead of it, each at its last pilot
before the boundary where possible. Every symbol or null item of slot K
that is taken after the notice sets the last flag on the windows that have
last_in_slot set, so a user that sounds in K closes on its row of K with
reason 4 when K is not its final position, or with reason 1 on a null pass.
The first slot-end item whose slot is K or a later one then closes every
period still open, as after a step, and clears the notice. The notice is
held apart from the slot kept by a step, and a later notice replaces one not
yet acted on. A notice taken when items of slot K have already passed still
closes at the slot-end item. The periods stay closed if no step follows, and
the next period of each user ends at its final position as after a step. When the step does come at the boundary after K, the
slot-end item of K has either closed every open period already or closes
them now, and a restart of slot K + 1 closes the periods opened before the
step by the repeated item, as above.

The sizing of an item that closes after a step counts every user that will be
open. Flag 6 is not set by these closes, because the timing loop takes it as
the effect of a confirmed command. Pending commands are kept. A second step
before the first has been acted on replaces it.

7.5 Close-Pending Rows
======================

The rows of pending closes are sent in the idle time of the update stream,
so no close asks ``symbol_align`` for an update window and no release is held
for one. Three rules keep each row ahead of any later update of its user and
keep every row out of the bursts.

1. Before a symbol's sums are written, the symbol's own windows are read in
   burst order and the row of every pending user among them is queued
   (the drain). A burst therefore never reaches a pending user before its
   close, and the burst then starts the user's next period as usual.
2. The sweep queues the other pending rows one at a time. Users marked by a
   null pass are listed in the order they were marked, in a list of 64 (four
   null passes), and are taken first. Slot-end, grid-step and release marks,
   and a null-pass user that finds the list full, are taken in user order at
   one user per six cycles (30.72 us for a pass over 512 users). The sweep
   runs while the sequencer is idle and no item waits, and during the
   release of a symbol whether or not items wait behind it, because the
   next item cannot be taken before that release ends. It leaves the
   release only for the release end and for a slot-end item still to be
   sized. It queues a row only where the row starts at once, or joins the
   batch of the row now leaving (which is then not the 16th of its batch),
   and no later than 140 cycles before the last row start of every released
   symbol. A row that could not start at once would wait for a free
   estimator half and could be kept behind a burst into the window of a
   later symbol's drain.
3. A row starts only where it ends before the next burst.

A symbol released into frame F has its burst in window F + 2 (section 8), and
its drain is queued before window F + 1 begins. Rule 2 leaves that window to
the drain, because every row of the sweep queued before the release ends
before the window opens, and the sweep queues nothing between the release and
the drain. Window F + 1 holds 16 rows, which is the most a symbol can drain.

Sum t = 0 of a symbol comes 2,105 cycles after its ``release_start`` (one
cycle of lane delay, the A frame and ``LAT_LANE`` of 1,080), and its first
update four cycles later. The limits that follow are given below.

.. table:: Row start limits, cycles after ``release_start``

   ==================  =========  =================================================
   Limit               Value      Reason
   ==================  =========  =================================================
   Last start          2,043      the row's last update is the cycle before the
                                  burst's first
   First start again   3,131      the row's first update follows the burst's last
   Last sweep push     1,902      140 cycles ahead of the last start
   ==================  =========  =================================================

Two timers run from the last two ``release_start`` strobes, because a second
symbol can be released before the first one's burst. Rows queued behind a
released symbol therefore wait for its burst, and no row is sent while the
lane sums of a burst are in the pipeline.

Rows that follow each other without a gap form one batch of up to 16, on rows
0 to 15 in the order they leave. The batch ends with its last row. The
estimator keeps every batch in one of its two halves for up to 627 cycles
after its end and drops a batch that finds both held (section 10).
``window_map`` counts a half as held for 640 cycles after the end of every
batch, bursts included. A new batch of pending rows starts only while a half
is free, and only where the other half is released by the last row start of
every released symbol whose burst is still to come, so that the burst finds a
half too. The test does not wait for a burst to end. A burst ends at most
1,085 cycles after the ``release_start`` of the next symbol, its own hold then
ends by cycle 1,725 of that symbol, and the half of the batch before it was
released during the burst, so the drain behind a burst starts in the burst's
last cycle and keeps its whole window. Batches of 16 rows can follow each
other without a gap, because each one outlasts the hold of the one before.

A slot-end item is still sized before the release behind it, so that a
release strobe that arrives later waits for the next slot-end item. It is
sized as soon as it reaches the head of the order FIFO during the release of
the symbol before it, and an item that was not sized ahead reports
``flush_sized`` when its walk ends.

The rate of the sweep is derived below for the update stream when idle and at
the lane limit. With the stream idle, batches of 16 rows follow each other a
few cycles apart. The unit test flushes 432 users with nothing behind them,
and the last row leaves 28,776 cycles after the first mark, so 512 pending
rows take 34,110 cycles (341 us). At the lane limit a release comes every
2,048 cycles, which is the densest traffic the front end may send, so full
load (N = 1,024 every 22.76 us, 22.3 % of the gaps three frames long) is
never slower. The gap between two bursts then has
16 row starts, from cycle 1,083 to 2,043 of the later symbol. A drain can use
all of them, and the sweep reaches 14, up to the join of its last push at
cycle 1,902. Over a flush of 448 users in the unit test the last row leaves
65,202 cycles after the first mark, 31 bursts later (14.1 rows per burst),
so 512 pending rows take 74,520 cycles (745 us) when no later symbol holds a
pending user. Symbols that do hold pending users drain them at 16 per
window, which is faster.

A null pass needs no gap of its own. Its users are listed ahead of every
other pending row, so at most one row of the user-order pass goes before
them, and ``symbol_align`` sets aside a window for each null item (section
8). Its 16 rows leave in the gap after the burst before it and the gap after
the next burst, at most 40.96 us after the null item is taken. In the unit
test a null pass of 16 users in the middle of the 448-user flush left its
last row 1,941 cycles after its first mark. A drain goes ahead of listed
rows, so a null pass followed by symbols that each drain 16 pending users of
a flush waits until the drains leave room. A fifth null pass marked while
four are listed waits for the user-order pass. Neither case has a bound.

7.6 Row Metadata
================

One record is sent per closed row, with or before the batch's
``upd_batch_end``. The 153-bit ``meta_data`` holds the fields below from the
most significant bit down. ``meta_n_min`` (11 bits, the smallest N of the
period, 0 without symbols), ``meta_target`` (6 bits, settings 22:17 of the
user) and ``meta_enable`` (settings bit 16) are sent beside it with
``meta_valid``. Target and enable are read from the bank of the item that
closes the row.

.. table:: Row metadata

   ==============  =====  ======================================================
   Field           Width  Meaning
   ==============  =====  ======================================================
   user            9      user number
   reason          3      close reason
   shift           4      user's shift
   slot            16     slot of the closing item, or of the release strobe
   sum_an          24     sum of A·N over the period
   sum_an2         34     sum of A·N² over the period
   symbols         11     symbols accumulated
   slots           5      slots accumulated
   flags           4      saturated, restarted, holdover, reduced
   latency_sum     27     sum of the items' latency, 5 ns units
   win_offset      16     FFT window offset of the period's last symbol
   ==============  =====  ======================================================

After a proc reset the period state, the saturated flags and the pending
commands are cleared in 512 cycles before the first item is taken.

7.7 Verification
================

The unit test drives ``window_map`` with 24 slots of two symbols, null items,
lost links, confirmed commands, releases and slot ends, generated from the
reference model with random maps and periods of 1, 2, 3, 4, 5 and 16 slots.
The testbench stands in for ``symbol_align``. It releases every symbol at the
first frame boundary that the lanes and the update windows allow, drives
``release_start``, ``release_end`` and the lane sums with the lane timing
above, and holds symbols for ``flush_sized`` as the aligner does. The grid steps once, at the start of the 15th slot and before
the slot-end item of the 14th. Further slots follow with the symbols at the
lane limit, in which no release may be held. The first puts null passes of
16 users between symbols whose next symbol holds the same users. Two slots
then send a host release once the slot-end item of the first is sized and
before it is taken. The next two flush 48 users at a slot end and then
release symbols that hold all 48 while their rows are still pending.

Two step notices without a step are given in the first 24 slots, one at the
start of slot 101 naming slot 102 and one at the start of slot 105 naming
slot 105.

Three more cases follow. The items of one slot are taken after the slot
counter has moved on by ten slots, so their last flags and the slot-end
closes need the counters kept for 16 slots. Then 432 users opened in one
slot are flushed at its end, and 36 symbols of other users follow at the
lane limit with a null pass of 16 users after the fourth. Last, the same
432 users are flushed with nothing behind them. The testbench prints, for
every close-pending episode of 32 rows or more, the rows sent and the cycles
from the first mark to the last row, which give the sweep rates of
section 7.5.

The model closes a period at once, so the order of the rows between users is
free. The check compares, for every user apart, its updates in order and its
records in order with the model, and takes the rows of pending closes without
their row number. The testbench also fails any batch that starts while both
estimator halves are held, counting each half held until 627 cycles after its
batch ended. The copies in the table below were run on the stimulus of the
same commit.

.. table:: Unit test results at the commit of this text

   ==============================================  ==============================
   Run                                             Result
   ==============================================  ==============================
   ``make test-align-window`` at f57c6b6           205,031 tokens of 496 users
                                                   in 247 batches compared, no
                                                   difference, 183 pending rows
                                                   drained, no release held at
                                                   the lane limit
   Flush of 448 users at the lane limit            last row 65,202 cycles after
                                                   the first mark, 31 bursts
   Flush of 432 users, stream idle                 last row 28,776 cycles after
                                                   the first mark
   Null pass of 16 users inside the 448-user       list and row queue empty
   flush                                           1,941 cycles after the first
                                                   mark
   Copy that ignores a step notice for the last    fails, user 32 receives a
   flag                                            cut row without the last
                                                   flag
   Copy with counters of four slots                fails, user 7's slot-end
                                                   close of slot 125 leaves at
                                                   slot 134
   RTL of 9b3aec5                                  fails as the copy above, and
                                                   the two flushes take 67,378
                                                   and 45,982 cycles
   Copy without the drain                          fails, user 7 receives a
                                                   burst ahead of its close
   Copy that starts a batch without the half test  fails, a batch finds both
                                                   estimator halves held
   ==============================================  ==============================
