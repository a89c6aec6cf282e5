.. ----------------------------------------------------------------------------
.. usermap.rst  User map, per-user settings, periods and flags
.. ----------------------------------------------------------------------------

Window map
==========

``window_map`` takes one order item at a time from ``symbol_align`` and turns
it into a batch of accumulator updates followed by ``upd_batch_end``. A symbol
item becomes the burst of its B frame, a null item becomes a null pass, and a
slot-end item becomes the flushes of released users and of periods whose final
slot has passed. Items are taken strictly in order, so every close of a period
follows all earlier symbols of that period.

Each burst output t belongs to window w = bitrev4(t[3:0]) and bin j =
bitrev6(t[9:4]), so the windows of one bin arrive in the order 0, 8, 4, 12, 2,
10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15. This is the order in which the user map
calls a window first or last, and the order in which ``window_map`` reads the
map, applies the period sums and sends the row metadata. A user's first window
of a symbol is the first such window in this order, and its final window of a
slot is the last one in symbol order and then in this order. The host must set
the first and last flags to match. A report therefore always comes from the
row of the user's last window in bit-reversed order.

For each symbol item the map entries and per-user settings of its 16 windows
are read before the burst, which gives each window its user, shift, restart
flag and last flag. The burst sums the present lanes, rounds by the user's
shift and sends one update per valid window and cycle. After the burst the
period state of each window's user is updated in window order, the metadata of
every last-flagged row is sent, and ``upd_batch_end`` follows.

Tables
------

The user map and the per-user settings are dual-clock RAMs in two banks,
written on the ctrl clock through the table port into the idle bank and read on
proc from the bank of the item. The word formats are below.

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
   16       enable         read by the timing loop
   22:17    target         target bin of the timing loop
   =======  =============  ======================================================

Periods and flags
-----------------

The period position of a user in slot s is pos = (cnt_P - phase) mod P, where
cnt_P is the timebase's counter of slots modulo P since the epoch slot. There is
one such counter for every P from 1 to 16, so a period that does not divide 16
(3, 5, 6, 7 and so on) is counted exactly and never through the 16-slot active
mask, which only says in which slots an entry applies. Items reach
``window_map`` up to a few slots after their slot began, so the counters of the
last four slots are kept and looked up by the item's slot. An item older than
that gives no last flag.

The update flags are set per window as below.

.. table:: Update flags

   ========  ====================================================================
   Flag      Set when
   ========  ====================================================================
   last      last_in_slot is set and pos equals the user's final position f
   restart   first is set, a confirmed command is pending and the item's slot
             has reached its effective slot (16-bit serial comparison)
   ========  ====================================================================

A TA_CONFIRM strobe stores the effective slot and sets the user's pending
restart, TA_CANCEL clears it, and the first restart-flagged window clears it.
The period sums are kept per user and updated once per user and symbol, on the
entry with first set: sum_an += A·N, sum_an2 += A·N², symbols += 1,
latency_sum += latency, slots += 1 when the slot differs from the last one
counted, and the reduced and holdover flags are ORed in. A is 8 with both
links present and 4 with one, after links lost during the symbol are removed.
A restart clears the sums first and sets the restarted flag. A power that
saturates at 36 bits sets the saturated flag and is counted.

Closes
------

A period closes on its last-flagged row. The other closes are listed below,
each with its close reason. Every close is a batch of 64 updates of zero power
with the last flag set, one row, and its metadata.

.. table:: Closes

   ==========  ========================================================  ======
   Close       Condition                                                 Reason
   ==========  ========================================================  ======
   Final       last-flagged row of a released symbol                     0
   Null pass   null item, the window is last-flagged and the period      1
               is open
   Slot end    slot-end item, the period is open and pos equals f in     2
               the slot that ended
   Release     USER_RELEASE, the period is open                          3
   ==========  ========================================================  ======

A null pass writes the rows of its final windows in window order. Releases
wait in a queue of four and are flushed first at the next slot-end item, with
the slot of the strobe in their metadata. The slot-end scan reads all 512 users
and closes at most 16 per slot-end item. It runs only when the item reserved
two lane frames, which ``symbol_align`` does while ``flush_due`` shows an open
period or a queued release. After a proc reset the period state and the
pending commands are cleared in 512 cycles before the first item is taken.

Row metadata
------------

One record is sent per closed row, before the batch's ``upd_batch_end``. The
153-bit record holds the fields below from the most significant bit down.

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

Verification
------------

The unit test drives ``window_map`` with 24 slots of two symbols, null items,
lost links, confirmed commands, releases and slot ends, generated from the
reference model with random maps and periods of 1, 2, 3, 4, 5 and 16 slots. The
update stream, the metadata and the batch ends must match the model token by
token. The last run compared 23,400 tokens with 116 closes of all four reasons
and no difference.
