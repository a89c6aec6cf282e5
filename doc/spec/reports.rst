.. ----------------------------------------------------------------------------
.. reports.rst  Report format and report latency
.. ----------------------------------------------------------------------------

Report Format
=============

A report is 32 bytes, sent as eight 32-bit words in network byte order. Word 0
leaves first and bit 31 of each word is the first bit of its first byte. The
format is fixed for every speed grade and every later version of the engine.
Reserved bits are sent as zero.

.. table:: Report words

   ====  =====  ==============================================================
   Word  Bits   Field
   ====  =====  ==============================================================
   0     31:23  User number
   0     22:20  Close reason (see below)
   0     19:16  Per-user shift applied to every update of the period
   0     15:0   Slot number of the closing event
   1     31:27  Slots accumulated (1 to 16)
   1     26:16  Symbols accumulated
   1     15:0   Flags (see below)
   2     31:16  Delay, unsigned Q6.10 bins from bin 0 of the user's window
   2     15:0   SINR, signed Q8.8 dB
   3     31:16  Peak power above the noise floor, log2, unsigned Q6.10
   3     15:0   Noise floor per bin, log2, unsigned Q6.10
   4     31:8   Sum of A x N over the period
   4     7:0    Sequence number of the latest proposal
   5     31:16  Front-end FFT window offset of the last symbol, signed samples
   5     15:0   Mean link latency, 5 ns units
   6     31:16  Proposed timing step, signed Q10.6 bins, zero if none pending
   6     15:0   Effective slot of the latest confirmed command
   7     31:21  Effective pilot width, sum of A x N^2 divided by sum of A x N
   7     20:0   Reserved
   ====  =====  ==============================================================

The close reason tells how the period ended.

.. table:: Close reasons

   =====  ==================================================================
   Code   Meaning
   =====  ==================================================================
   0      Final-flagged update of the user's last window
   1      Null pass, because the final symbol was declared missing or failed
          its CRC
   2      Slot-end flush, because the final slot passed with the period open
   3      Host release of the user number
   4      Period cut short at a step of the slot grid, or at a step that the
          timebase announced from a PPS candidate (section 9.3)
   5 - 7  Reserved
   =====  ==================================================================

The flags in word 1 are listed below.

.. table:: Report flags

   ====  ===================================================================
   Bit   Meaning when set
   ====  ===================================================================
   0     Peak detected above the detection threshold
   1     At least one symbol of the period had one link absent
   2     At least one symbol of the period arrived while the timebase held over
   3     A timing proposal is pending (word 6 holds its step)
   4     The pending proposal was already reported and is repeated
   5     A profile word or an intermediate sum saturated
   6     The period was restarted by a timing command
   7     A confirmed timing command took effect in this period
   ====  ===================================================================

The mean link latency in word 5 is the mean over the period's symbols of each
symbol's latency: the header's capture stamp less ``STAMP_LATENCY`` after the
symbol's expected arrival, from the left link or from the right one when the
left is absent, held to 0 to 65,535 units of 5 ns. The mean is rounded down,
and it is 0 for a period without symbols.

The delay is measured from the front end's FFT window, whose offset in
front-end samples is carried in word 5. The host combines the two, because
the capture stamp is too coarse to reference a sub-bin delay at the shorter
slot settings (section 8).

Report Latency
==============

Every report must leave within 1 ms of the last pilot symbol of its period.
The bound is derived below for the worst alignment wait, a missing final
symbol, every hold that the aligner can put on a release at the largest
register settings, the deepest lane queue that the front end may cause and
the longest flush timer. The register that moves it is the flush timer
(``REPORT_FLUSH_US``, T below), which is clamped to 150 us for this reason.
The flush timer stands at zero while a batch is sent, so for a report queued
meanwhile it starts only when that batch's frame ends, and the transmit stage
counts that frame of 45 reports as well as the report's own frame and one
response. The slot setting changes no term.

The lane queue is the term that matters. A symbol waits in the link FIFO
while the symbols ahead of it pass the lanes at 20.48 us each. The FIFO of
4,096 words holds at most 4,096 / 2N symbols, so at N = 1,024 no more than
one symbol waits ahead of another. Narrow symbols can queue deeper, up to the
front end's backlog limit of section 2, which is 32 symbols for N up to 64
(at most 31 ahead of any symbol), the depth that 512 users closing in one
slot need at 16 users per symbol.

A release is held by the admission hold, by a running link that is still
pending, by the frame grid, and by the update windows set aside for null and
slot-end items (section 8). Each such item sets aside one window at most, which
is an idle window at full load. The window test is registered, so an item
pushed in the last cycle before a frame boundary can cost one more frame. A
release behind a slot-end item that was not sized ahead waits for its walk
over 512 users, about 550 cycles. No close holds a release.

The bound of a period that closes on its final-flagged row is given below.

.. table:: Latency budget of a final close

   ===============================================  ==============
   Stage                                            Bound
   ===============================================  ==============
   Missing-symbol timeout after expected arrival    8.23 us
   Admission hold for the other link                4.23 us
   Frame-grid wait                                  10.24 us
   Registered window test                           10.24 us
   Slot-end walk when not sized ahead               5.60 us
   Lane queue, 31 symbols ahead                     634.88 us
   Lane, two frames and the transform latency       31.27 us
   Accumulator pipeline and staging                 0.20 us
   Estimator, one batch of 16 users                 20.48 us
   Timing loop and report FIFO                      1.00 us
   Batch flush timer                                T
   Transmit, two report frames and one response     28.30 us
   Total                                            754.67 us + T
   ===============================================  ==============

The missing-symbol timeout and the admission hold do not add in practice,
because a symbol declared missing is not waited for, but both are counted.
The bound holds whatever the flushes around the period, because no close
holds a release and the estimator always has a half free for a burst
(section 7.5). The reports of 512 users that close in one slot come from at
least 32 symbols, and each batch of 16 reports occupies the Ethernet link for
less than 5 us, so the report queue does not grow beyond one frame. At the
three shorter slot settings those 32 symbols exceed what the lanes take in
one slot, so they are queued as above, and the FIFO holds them only for N up
to 64.

The other closes leave from the close-pending state (section 7.5). A null
pass is bounded from the expected arrival of the missing final symbol, like
the table above, with the lane term replaced by the wait for its rows. The
null item waits in the order FIFO behind at most 31 symbols, and its rows
leave at most 40.96 us after it is taken, because its users are listed ahead
of every other pending row. A slot-end flush, a grid step and a release are
bounded from the slot-end item that closes them, and their rows wait for the
walk and the sweep. The last five stages of the table (49.98 us + T) follow
the row in every case.

.. table:: Bounds of closes sent from the close-pending state

   =============================================  =========  =================
   Close                                          Row wait   Total
   =============================================  =========  =================
   Null pass of up to 16 users, from the          40.96 us   764.36 us + T
   expected arrival of its final symbol
   Flush of 512 users, update stream idle, from   346.70 us  396.68 us + T
   the slot-end item
   Flush of 512 users at the lane limit, from     750.80 us  800.78 us + T
   the slot-end item
   =============================================  =========  =================

The row waits of the flushes are the sweep rates of section 7.5 scaled to 512
rows (34,110 cycles with the stream idle and 74,520 cycles at the lane limit)
plus the whole 5.60 us walk. The lane limit (a release every 20.48 us) is the
densest traffic the front end may send, so full load is never slower. The
worst case of each close at the flush timer settings is given below.

.. table:: Worst-case report latency at each flush timer setting

   ==============================================  ==========  ==========  ==========
   Close                                           T = 0       T = 100 us  T = 150 us
                                                               (default)   (largest)
   ==============================================  ==========  ==========  ==========
   Final close (reason 0)                          754.67 us   854.67 us   904.67 us
   Null pass (reason 1)                            764.36 us   864.36 us   914.36 us
   Flush, grid step or release of 512 periods at   800.78 us   900.78 us   950.78 us
   the lane limit (reasons 2, 3, 4)
   ==============================================  ==========  ==========  ==========

Every close in the table meets 1 ms at every setting, with 49.22 us to spare
in the worst case. The flush rows rest on the rate measured in the unit test
over 448 users at the lane limit, scaled to 512. At the top level a grid step
that closes 512 periods at full load, with the flush timer written as 250 and
held at 150, sent its last report 871.1 us after that user's last pilot
(``latency_step_512`` at 3d7056e).

A period cut short on its row of the announced slot K (section 7.4) leaves
like a final close, within 754.67 us + T of that row's pilot. A period cut
short at the slot-end item of K or of a step has its last pilot in an
earlier slot or early in the kept slot, and its report leaves 49.98 us + T
after its row at the earliest. Measured from that pilot it meets 1 ms only
where the pilot lies less than 950.02 us - T before the slot-end item. This
holds for a user that sounds in K, when the notice came before K's items. It
fails for a user whose last pilot before the step lies in a slot before K, for
a pilot that was decided before the notice, and for every period cut by a
step that had no notice. The candidate of a returning PPS comes one second
ahead of its step, but the notice closes only at K, and the engine cannot tell
from the user map which users will not sound again before K. At the 0.5 ms
setting a user that sounds in slot K - 3 and not in K - 2 to K has its last
pilot at least 1,500 us before the end of K, so its report leaves at least
1,549.98 us + T after it (1,944.0 us in random seed 39 at f57c6b6, whose
candidate comes one slot before the step and 410 us after the deadline).

Three closes have bounds above 1 ms. Each row wait rests on the rates of
section 7.5 at the lane limit, where a drain sends 16 rows in the gap before
its symbol's burst and the sweep 14, so every pending row leaves within the
74,520 cycles (745.20 us) that 512 pending rows need. The bounds are listed
below.

.. table:: Bounds of the deferred closes

   =============================================  ===========  =================
   Close                                          Row wait     Total
   =============================================  ===========  =================
   Null pass of 16 users whose rows wait behind   675.84 us    1,399.24 us + T
   the drains of a flush of 496 users, from the
   expected arrival of its final symbol
   Fifth null pass marked while four are          745.20 us    1,468.60 us + T
   listed, from the same point
   Grid step or notice closing a period at the    750.80 us    L + 1,435.66 us
   slot-end item of the kept slot, from a last                 + T
   pilot in that slot, lanes backed up
   =============================================  ===========  =================

A null pass is listed ahead of every pending row except the drains. When
each of the 31 symbols after the null item holds 16 users of the flush, each
drain takes the whole gap before its burst, and the null pass leaves only in
the two gaps after them (31 x 20.48 us + 40.96 us). Its null item may also
wait behind 31 symbols, so the total is the null-pass bound of the table
above with this row wait. The users of a fifth null pass go to the
user-order sweep, and leave at the latest with the last of 512 pending
rows. A grid step counts from the last pilot of a period that its slot-end
item closes. That pilot can lie a whole slot (L) before the item, which then
waits behind 31 symbols (634.88 us), walks all users (5.60 us) and sends up
to 512 rows (745.20 us) before the last five stages. This is 2,435.66 us + T
at the 1 ms setting and 1,560.66 us + T at 0.125 ms. A user that sounds in
the kept slot after a step notice closes on its own row instead, within
754.67 us + T of its pilot.

None of the three meets 1 ms at any flush timer setting, and the RTL was
not changed for them. The null rows could only go ahead of a drain in an
update window of their own, and such a window would hold the release of the
next symbol. A step without a notice, or a notice that came after the kept
slot's symbols, is known only when the slot-end item is taken.

A period that the host's schedule leaves open at its final position is closed
by the slot-end flush when its final slot ends. Its report can leave more
than 1 ms after its last pilot at the 1 ms slot setting, because the bound
above starts from a final symbol that the schedule announces. Such a report
carries close reason 2 so the host can correct its schedule.
