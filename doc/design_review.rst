.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

##########################
shamisen-ta Design Review
##########################

****************
1 Method
****************

The plan was read against the requirements before any design work, by
working concrete cases through it step by step: rates, buffer depths, clock
crossings, resources and pins, and the mode changes of links, timebase and
timing commands. Each finding below is a fault that a concrete case shows.
The plan was fixed before the RTL was written, and each row names the test or
run that covers it. A test marked *open* is named in the test plan but does
not run yet, and the finding stays listed among the known issues until it
does.

Severity is *critical* where the engine cannot meet a requirement at all,
*major* where it gives wrong results in a reachable case, and *minor* where
the fault is confined to a corner that the engine's own inputs do not reach.

****************************
2 Findings on the First Plan
****************************

The findings on the first version of the plan are listed below.

.. list-table:: Findings on the first plan
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With pilots zero-filled to 1,024 on the link, a comb-2 symbol carries
       512 pilot elements in 1,024 slots, so the links deliver 180 M instead
       of 360 M pilot elements per second, and a sequence that is zero on odd
       subcarriers makes window w alias onto window w + 8.
     - critical
     - The link carries only occupied pilot subcarriers, with N up to 1,024
       and the comb in the header. Zero fill happens in the lane, and the
       lane limit of 48,828 symbols per second holds for every N.
     - timebase unit test with a shift of 4 and a lock with the oscillator 500
       ppm slow (fails on the old line by 12,484.8 ticks a slot),
       ``pps_glitch_lock`` and ``pps_lock_tolerance`` in ``make tb-full``
       (both fail on the old line, both passed in the release run at 3e9be28)
   * - R2
     - A user whose last sounding slot is not its period's last slot, or a
       released user number, never receives a last-flagged update, so no
       report leaves and the next period adds onto the old sums.
     - major
     - Periods also close by a slot-end flush, a null pass for a missing
       final symbol and a host release. The final position of each user is
       a per-user setting counted by per-user period counters.
     - top-level case ``sparse_release``; window-map unit test (all four
       close reasons)
   * - R3
     - A timing command assumed to take effect a fixed number of slots after
       it is queued takes effect 8 slots later when the first HARQ
       transmission is lost, so a restart at the assumed slot leaves two
       peaks 8 bins apart in one window.
     - major
     - The host confirms each command with the slot at which it takes effect.
       The first update at or after that slot restarts the period.
     - top-level case ``ta_confirm``
   * - R4
     - A capture stamp in 10 ns ticks with 20 ppm between link and processing
       clocks has a 2.89 ns RMS error, 0.36 bin at 0.125 ms slots, against a
       bar of 1/8 bin.
     - major
     - The sub-bin delay is referenced to the front end's FFT window offset
       in the header. The 5 ns stamp places the symbol, drives the
       missing-symbol check and gives the link latency, and its error in bins
       is stated for every slot setting.
     - accuracy study, stamp table; top-level case ``drift_skew``
   * - R5
     - SINR computed from the summed profile alone is wrong when the pilot
       width changes within a period. With 72 elements in three slots and 576
       in one, the right divisor is 438.5, and the largest or the mean width
       gives -1.2 dB or +3.5 dB of error.
     - major
     - Each update carries N and the antenna count, and the per-user sums of
       A x N and A x N^2 normalise the SINR.
     - accuracy study, mixed-width rows; top-level case ``comb_n_below``
   * - R6
     - A lagging link never rejoins, because the running link's symbol is
       released before the lagging header arrives. With both links out, the
       first to relock has nothing to match.
     - critical
     - A link in admission makes the running link's release wait up to the
       4 us skew limit. With no link running, admission is against the
       schedule.
     - Murphi model of link alignment; aligner cases
       ``admission_lagging`` and ``both_down_schedule``; top-level cases
       ``link_rejoin_0us``, ``link_rejoin_2us``, ``link_rejoin_4us``,
       ``link_drop_rejoin``, ``link_rejoin_past_limit`` and
       ``link_reset_race``
   * - R7
     - A map change at a slot boundary reaches the window lookup of the
       previous slot's last symbol 20 to 31 us later and files one user's
       final window under another.
     - major
     - Map, per-user settings and descriptors are double-banked and committed
       at a named slot. The bank bit travels with each symbol.
     - top-level case ``map_rewrite``
   * - R8
     - A missing symbol on a live link is only noticed at the next header,
       up to 1 ms later, and a header that skips k symbols asks for k null
       passes at once.
     - major
     - Every scheduled symbol times out at its expected arrival plus the skew
       limit and a margin. Null items are queued in symbol order and each
       reserves two lane frames.
     - aligner case ``missing_behind_earlier``; top-level cases
       ``crc_null`` and ``missing_symbols``
   * - R9
     - A register read of a link whose forwarded clock has stopped never
       completes, so the register bus and the command parser hang.
     - major
     - Accesses to a link that is not running are refused at once, every link
       access times out with an error status, and both halves of the
       handshake reset together.
     - host unit test of the refused and timed-out access; top-level cases
       ``link_clock_stop``, ``domain_resets_link``, ``domain_resets_proc``
       and ``domain_resets_host``
   * - R10
     - Resetting one side of a dual-clock FIFO alone replays stale words:
       748 stale report words, or old link headers marked as good.
     - major
     - Every dual-clock FIFO resets as one unit and shows neither valid nor
       ready until both sides are out of reset. ``symbol_align`` discards
       words up to the next record after a FIFO reset.
     - FIFO unit tests of one-sided resets; top-level cases
       ``quiet_resets``, ``domain_resets_link``, ``domain_resets_proc`` and
       ``domain_resets_host``
   * - R11
     - The 36-bit profile word overflows for a strong user over a 16-slot
       period at full load, which pulls the delay toward the half-bin point.
     - major
     - A per-user right shift in ``window_map``, chosen from the largest
       number of updates the period can hold, is carried in the report.
     - accuracy study, full-scale row; top-level cases ``full_scale_ci``
       and ``full_scale_16`` (outside CI)
   * - R12
     - RXC in bank 4 reaches the clock network through 40 to 54 columns of
       general routing, 2 to 4 ns that change with every seed, against about
       1.4 ns of receive margin at grade 7.
     - major
     - A pre-route script fixes the RXC route and clock buffer, the receive
       data are centred with DELAYG, the budget marks its assumed spread, and
       the PHY's receive skew can be trimmed over MDIO.
     - RGMII budget from the routed design of every seed
   * - R13
     - A planted fault in the constraints, such as 12.5 MHz for a 125 MHz
       clock, passes lint, simulation, synthesis and packing.
     - major
     - A check derives every clock frequency, pin, I/O standard and bank
       voltage from the specification's tables and the device database and
       compares them with the constraints and flow settings.
     - ``tools/check_constraints.py`` and its failing case; planted-bug
       table row in the constraints

***********************************************
3 Faults Found While Writing the Specification
***********************************************

The faults below were found while the formats were fixed and the units were
built against the model, and each changed the specification.

.. list-table:: Faults found while writing the specification
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The difference of two extreme 18-bit transform values, 2^17 - 1 and
       -2^17, halves to 2^17, which does not fit 18 bits.
     - minor
     - Every halving saturates to 18 bits. Lane data never reach this
       corner, because the correlation output stays below 92,700.
     - lane unit test, corner frame
   * - F2
     - Without a pilot taper, the sidelobes of the rectangular pilot window
       leak into the noise bins, so the SINR error is -7.4 dB at 20 dB for
       N = 1,024 and fractional delays.
     - major
     - A Hann taper in ``ref_corr`` (two multipliers per lane and one ROM)
       brings it to 0.3 dB.
     - accuracy study, with and without the taper
   * - F3
     - The noise-floor guard sized from the effective pilot width takes the
       wide main lobe of the narrow symbols of a mixed period into the floor,
       which reads SINR 11.5 dB low at 20 dB.
     - major
     - The guard is sized from the narrowest width of the period, which
       ``window_map`` carries with the row metadata.
     - accuracy study, mixed-width rows
   * - F4
     - With release only after a symbol's trailer, a room check of 2N words
       at each header drops every other full-load symbol of N = 1,024, because
       the FIFO still holds the previous complete symbol and part of the one
       before it.
     - major
     - The room check is removed. The FIFO write side commits a symbol at
       its checked trailer and rolls back on a CRC failure, truncation or
       overflow. The worst occupancy at full load is 3,472 of 4,096 words.
     - link unit test at full-load spacing; top-level case
       ``full_scale_ci``
   * - F5
     - A proc reset empties the link FIFOs while the link side is in
       mid-symbol, so the rest of that symbol and its record would be
       followed by words of the next one.
     - major
     - After a FIFO reset the write side writes nothing more of the symbol
       it was receiving, and uncommitted words are rolled back.
     - Murphi model of link alignment, planted fault 2; link unit test
       of a proc reset in mid-symbol

*******************************************
4 Findings on the Revised Plan
*******************************************

The plan was changed after the first review: symbols are released only when
complete, lanes run on a fixed frame grid, null items are queued in symbol
order, arrival is judged from header events, periods are counted per user,
the pilots are tapered and the report format and latency budget were fixed.
The revised plan was reviewed the same way, and its findings are listed
below.

.. list-table:: Findings on the revised plan
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A null or flush item that reserves two lane frames delays every later
       symbol by 2,048 cycles. At full load one item takes the link FIFO to
       4,200 words, above its 4,096.
     - critical
     - Null passes and flushes reserve no lane frames. They run in the idle
       update window of 1,024 cycles that follows every burst, and a release
       waits one frame only for each further 16 users queued.
     - aligner cases ``full_load_missing`` and ``full_load_slot_end``
   * - V2
     - A period whose final position has no last-flagged map entry closes
       only at the end of its final slot, more than 1 ms after its last
       pilot at the 1 ms slot setting.
     - major
     - None in the engine. The bound holds for every period whose final
       symbol the schedule announces. A slot-end close is the safety net for
       a schedule fault and is reported with close reason 2.
     - window-map unit test, slot-end closes; listed as a known issue
   * - V3
     - The latency budget counted one queued symbol, but narrow symbols can
       queue dozens deep, and a flush timer of 880 us breaks the bound.
     - major
     - The budget includes a lane queue of 31 symbols ahead, the front end
       must keep to it, late releases are counted, and the flush timer is
       clamped to 250 us. The bound is 976 us.
     - host unit test of the clamp; latency budget in the specification
   * - V4
     - For pilots narrower than 128 elements, the Hann main lobe reaches
       into the noise bins, so SINR reads 15.5 dB low at N = 48 and 1.8 dB
       low at N = 72 at 20 dB.
     - major
     - The known kernel leakage is removed from the floor with a weight per
       width class and peak region. The bias at 20 dB falls to -1.1 dB at
       N = 48 and +0.1 dB at N = 72. The remaining narrow misses are listed
       with their causes.
     - accuracy study, narrow rows; estimator unit test
   * - V5
     - A queue reset by one side while the other writes a frame leaves a
       frame tail that is parsed as a request or sent as a response.
     - major
     - Each frame queue carries a start-of-frame tag. After a reset the
       writer drops the rest of its frame and the reader skips to the next
       start.
     - host unit test, ctrl and eth_tx resets in mid-frame
   * - V6
     - A confirmation retried after a timeout can confirm a newer proposal
       with an old slot, and a late confirmation has no defined outcome.
     - major
     - Confirmation is written as a slot and then a user with the proposal's
       sequence number, and acts only on a match. A late confirmation
       restarts the period at the next update.
     - estimator and loop unit test; host unit test; top-level case
       ``ta_confirm``
   * - V7
     - A period closed by a flush after the effective slot holds only data
       measured before the command, yet the loop subtracts the step, so it
       proposes a step back.
     - major
     - The loop takes a command as in effect only from a report of a
       restarted period, and skips its filter while it waits.
     - model test of a flush after the effective slot; loop unit test
   * - V8
     - The commit pending bit and the active bank cross to ctrl separately,
       so a table write can land in the bank that just became active.
     - major
     - ctrl keeps its own copy of the active bank, changed only on two equal
       samples with pending clear, and refuses table writes until then.
     - host unit test, three commit orders and a ctrl reset
   * - V9
     - Rounding with a shift of zero was undefined.
     - minor
     - R(v, 0) = v.
     - model tests
   * - V10
     - Report flag 7 had two meanings, and close reasons 5 to 7 were not
       stated.
     - minor
     - Flag 7 means a command took effect in the period. Codes 4 to 7 are
       reserved.
     - estimator and loop unit test
   * - V11
     - The interface lacked the fields of the timing and timebase registers
       and the data-path effects of each domain reset.
     - minor
     - Added to the interface document.
     - interface document

******************************************
5 Cases From the Second Review of the Plan
******************************************

A second reading of the first plan raised the cases below. Each held for that
plan and is settled in the design as shown.

.. list-table:: Cases from the second review of the plan
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - In PPS holdover the slot counter drifts against the front end (0.1 ppm
       gives 8 us in 80 s), after which every symbol is declared missing.
     - major
     - In holdover the timebase steers its grid by 1/16 of each header's
       arrival error from the capture stamps. Reports keep the holdover
       flag.
     - timebase testbench, steering check; top-level case ``pps_holdover``
   * - C2
     - A null pass for a lost symbol overtakes the updates of an earlier
       symbol still in the FIFO, and a good symbol behind a queue is dropped
       because its header reaches the FIFO head after its deadline.
     - major
     - Arrival is judged from header events ahead of the FIFO, and null and
       flush items are queued in symbol order behind every earlier symbol.
     - Murphi model, order invariant; aligner case
       ``missing_behind_earlier``
   * - C3
     - A 16-slot final mask cannot close periods of 3, 5, 6, 7 or 9 to 15
       slots at the right slot.
     - major
     - Each user's period position is counted from the epoch slot with its
       period and phase. The map marks only the user's last window in a
       slot.
     - window-map unit test, periods of 3 and 5 slots
   * - C4
     - A returning link that sends only idle words holds every header of the
       running link for 4 us after it reaches the FIFO head, so the running
       link's FIFO overflows after five symbols.
     - major
     - The hold ends 4 us after the running header's capture stamp.
     - Murphi model, planted fault 1; aligner case ``admission_mute``
   * - C5
     - A proposal that is never confirmed blocks the user's loop for good,
       also when the report carrying it is dropped.
     - major
     - The host can cancel a proposal, and the pending proposal is repeated
       in every report until it is confirmed or cancelled.
     - loop unit test, cancel and repeated proposals
   * - C6
     - The final flag on a user's highest window is wrong for a multi-port
       user, because the transform output visits windows in bit-reversed
       order (0, 8, 4, 12, ...).
     - major
     - The final flag belongs on the user's last window in bit-reversed
       order. The order is given in the specification and the interface, and
       the model applies updates in the same order.
     - window-map unit test against the model; top-level case
       ``multi_port``

*******************************************
6 Findings on the Later Changes
*******************************************

Two later changes were reviewed the same way: null passes and flushes in the
idle update window (V1) and the commit and rollback of the link FIFO (F4).
The findings are listed below. Those whose fix is open stand among the known
issues. A1 to A3 come from the change to stamp-based admission, and A4 and A5 from
reading the code after it. W6 records the
restart of open periods on a step of the slot grid, which the plan required and
the first RTL lacked. W7 and W8 come from the close-pending rows that fix W1.

.. list-table:: Findings on the later changes
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - At full load with the right link 4 us behind, a slot-end flush of 33
       to 48 users holds the next release by two frames, and the left link's
       FIFO reaches 4,826 to 4,936 words. The symbol is rolled back and its
       good half dropped. One frame of hold leaves about 66 words spare.
     - major
     - A flushed user is marked close-pending and its row is sent later in
       idle update time, and each symbol first sends the pending rows of its
       own users. No close asks for an update window, so no release is held.
     - aligner cases ``full_load_flush_48`` and ``full_load_flush_64``;
       window-map unit test, 48-user flush at the lane limit, which the
       previous RTL fails with two releases held
   * - W2
     - The latency budget has no term for releases held by flushes. A flush
       of 64 users adds 30.72 us and takes the bound to 1,007 us with the
       flush timer at 250 us, and 512 users add 317 us.
     - major
     - Fixed with W1 for final closes, whose bound is 992.71 us. Pending
       rows leave at the sweep's rate, so a flush of 512 users at full load
       ends 1,192 us after its slot-end item at the largest flush timer, and
       a null pass of more than 12 users takes 1,023.43 us. Both are stated
       as misses.
     - latency budget in the specification (arithmetic only)
   * - W3
     - A user released by the host after the slot-end item of its slot was
       sized is closed after the next burst, so the release report holds
       that burst's power and the next period's report lacks it.
     - major
     - A slot-end item flushes only the releases that were queued when it
       was sized. A later release waits for the next slot-end item, and its
       report includes that slot's symbols.
     - window-map unit test, release after the sizing of a two-window
       flush, which a copy that flushes every queued release fails;
       top-level case ``late_release``
   * - W4
     - A symbol rolled back for overflow reaches proc as a failed record and
       is counted as a CRC failure there, while the link counts an overflow.
     - low
     - Fixed. The data FIFO decides the rollback for a refused word and
       stores it as an overflow bit in the record. Proc counts such a symbol
       in 0x001F and counts only CRC failures in 0x0015 and 0x0016.
     - link FIFO unit test (overflow bit of every record) and link receiver
       unit test (overflowed full-load symbol), both seen to fail without
       the bit
   * - A1
     - With the right link 3.9 us behind, the admission hold ended 400 ticks
       after the running header's stamp, before the lagging header (stamped
       390 ticks later, 13 to 20 ticks to cross) reached the aligner, so the
       left symbol was released alone and flagged (top-level case
       ``link_rejoin_limit``).
     - major
     - The hold and every deadline run ``HEADER_CROSSING`` (20 ticks,
       derived from the synchronizer stages) past their stamp limit, and a
       returning link joins only with a header stamped within 400 ticks of
       the running link's header.
     - aligner case ``admission_skew_limit``; Murphi model, planted fault 5;
       top-level case ``link_rejoin_limit``
   * - A2
     - A reset of one link's domain whose FIFO reset reaches proc before the
       ``link_up`` fall left the link down until its FIFOs were reset again.
     - major
     - A FIFO reset takes the link down with its FIFOs clean, so the later
       fall of ``link_up`` changes nothing and the link enters admission when
       ``link_up`` returns.
     - aligner case ``reset_before_drop``; Murphi model, planted fault 6
   * - A3
     - The latency budget had no term for the registered window test (one
       frame when an item is pushed in the last cycle before a frame
       boundary) or for the wait on the slot-end sizing, and its alignment
       terms lacked the crossing bound.
     - minor
     - Terms added (10.24 us, 5.60 us and 0.40 us). The budget without flush
       windows is 992.71 us.
     - latency budget in the specification (arithmetic only)
   * - A4
     - A link that lost frame lock or failed four CRCs retrained without a
       domain reset, and a link that the host disabled and enabled again
       kept its FIFOs, so neither saw a FIFO reset and both stayed down
       until their FIFOs were next reset.
     - major
     - A link that goes down without a FIFO reset is drained for 32 proc
       cycles, which outlasts the 18-tick crossing of its last entries, and
       until its event FIFO is empty. It is then clean and rejoins through
       admission. A retrain lasts more than 51 us.
     - aligner cases ``retrain_no_reset`` and ``host_disable_enable``;
       Murphi model, planted fault 7
   * - A5
     - Symbol (1,0) is in the lanes, (1,1) fails its CRC on one link and
       (1,2) is ready when (1,0) ends. The readiness test saw the job of
       (1,0), still at the head in that cycle, so (1,2) started while the
       other link's drop job for (1,1) stood before its words, and that
       link's samples of (1,2) were read as zero.
     - major
     - In the last cycle of a release the test judges the job behind the
       one being read, so the drop job runs first and the release waits a
       frame.
     - aligner case ``release_after_discard``
   * - W5
     - The peak FIFO occupancy was derived twice with different figures, one
       of them at 0.9 word per cycle, which is not a bound.
     - low
     - One derivation at one word per cycle remains, in the rates section.
     - link unit test at full-load spacing
   * - W6
     - After a PPS phase error above SLEW_LIMIT steps the slot grid, a
       period that is open keeps summing symbols from both sides of the
       step, so its report mixes two timings.
     - major
     - The slot-end item of the slot before the step closes every open
       period, with close reason 4 unless its final slot passed.
     - window-map unit test, one grid step among the random slots, which a
       copy that ignores the step fails
   * - W7
     - Found by reasoning when the link FIFO write status was registered.
       Room for a symbol was judged on the event FIFO's ready flag, which
       misses the event pushed two cycles before. With one event entry free,
       a symbol cut short right after its header and the next symbol are
       both accepted, and the second event is refused while its record is
       written.
     - low
     - Fixed. Room now needs two free entries in the event FIFO as well as
       in the record FIFO.
     - none, the event FIFO does not fill in any test
   * - W8
     - Pending rows sent as batches of one row each, close behind one
       another while a burst batch is still being estimated, find both
       estimator halves held and are dropped (top-level cases ``crc_null``
       and ``sparse_release``, one report missing each).
     - major
     - Rows that follow each other form one batch of up to 16, and a new
       batch starts 640 cycles after the last one ended.
     - window-map unit test, estimator half check, which a copy without the
       rest fails; top-level cases ``crc_null`` and ``sparse_release``
   * - W9
     - With null rows pushed at once, a null item that takes the window
       before a symbol's burst leaves no room for that symbol's pending
       rows, so a burst could reach a pending user before its close.
     - major
     - Null passes and releases mark their users close-pending as slot ends
       do, and their users are sent first by the sweep. The symbol's drain
       then has the window to itself.
     - window-map unit test, null passes of 16 users between symbols that
       hold the same users

*******************************************
7 Findings on the Timebase and Loop Fields
*******************************************

The holdover entry of the timebase and the per-user loop settings were worked
through with a PPS that stops at each state and a user whose enable bit is
clear. The findings are listed below.

.. list-table:: Findings on the timebase and loop fields
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - PPS stops after its first edge and before a second edge locks the
       timebase. The state stays acquire, so reports never carry the
       holdover flag and the grid is not steered by the headers. At 0.1 ppm
       every symbol is declared missing after about 80 s.
     - major
     - Loss of PPS is judged in the acquire state as well. A return without
       a measured frequency steps the grid and acquires again.
     - timebase testbench, holdover from acquire and its return
   * - T2
     - The loss timeout of one second and 100 us lies beyond every top-level
       run, so the holdover flag and the return step cannot be checked at the
       top level.
     - minor
     - PPS_TIMEOUT register with the production value at reset. A test
       shortens it by a write and runs the same RTL.
     - timebase testbench, short-timeout cases; top-level case
       ``pps_holdover``
   * - E1
     - A user whose settings enable bit is clear still receives timing
       proposals, because no unit reads the bit.
     - minor
     - The bit travels with the row record to ta_loop, which makes no
       proposal for a disabled user and withdraws a pending one. The report
       is still sent.
     - estimator and loop unit test, enable rounds

*******************************************
8 Findings From the Top-Level Fault Cases
*******************************************

The top-level fault cases and a reading of the timebase raised the findings
below. X7 is not fixed in this version and stands among the known issues.

.. list-table:: Findings from the top-level fault cases
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - A clause 22 PHY presents each read bit after the rising MDC edge that
       ends the bit before, and ``mdio_master`` samples on rising edges 49
       to 64, one period later. PHY register 4 written as 0xA5C3 reads back
       as 0x4B87.
     - major
     - The master samples on rising edges 48 to 63. The host unit test's PHY
       model presented each bit one period late as well, which is why it
       passed. It now drives the second turnaround bit after rising edge 46,
       and the test fails on the old master (0x1234 read as 0x2469).
     - host unit test, top-level case ``mdio``
   * - X2
     - Fourteen symbols of N = 300 sent 6.8 us apart overflow both link
       FIFOs. The aligner then holds the issued item of slot 9 index 20,
       with both links included, waiting for a readiness that never comes
       although a record and a header event stand at both heads, and
       releases nothing more.
     - major
     - Fixed. A null take pushed a fifth job into a link's four-entry reader
       job queue behind a running release and overwrote the release's job,
       whose retire then removed the next item's job. No decision is now
       made while a job queue is full. A second fault was found on the way.
       A symbol taken as the previous release ends was judged ready on that
       release's job, ahead of the discard of a dropped half, and readiness
       is now judged on the job behind the running one.
     - aligner cases ``overflow_jobs`` and ``overflow_free_job``, top-level
       case ``overflow_count`` (known miss, see its reason)
   * - X3
     - Both links admitted in the same cycle at the first scheduled symbol
       raise 0x0017 by one, because its increment is the OR of the two
       links. Counters 0x0018 and 0x0019 are counted the same way.
     - minor
     - Fixed. The second count of a cycle is owed and sent in the next
       cycle in which neither link counts.
     - aligner case ``count_both_links``, top-level case
       ``domain_resets_link``
   * - X4
     - A step always starts the next slot number. A grid steered in holdover
       by a front end slower than the oscillator runs ahead of it (about
       2 us at 2,000 ppm and two symbols a slot), so the returning PPS edge
       falls just after a slot start and the step starts the slot after it.
       The engine's slot numbers then run one ahead of the front end's. An
       edge a few ticks before a slot start gains two slots, because the grid
       starts that slot before the step.
     - major
     - A step takes the slot whose grid start lies nearest the edge. An edge
       in the first half of a slot restarts it under its number and holds
       the period counters. The old timebase fails five of the new checks.
     - timebase testbench, edges 200 and 12,497 ticks into a slot and the
       slot number at every step
   * - X5
     - The aligner sends one steering error per cycle of taken header
       events. Both links' events of a symbol are taken together, so a
       symbol steers the grid once, where the timebase section says every
       header event does.
     - minor
     - The timebase section states one error per cycle of taken events, from
       the left link when both are taken together, as the RTL does.
     - ``pps_holdover`` (STEER_ERROR, modelled with one error per symbol)
   * - X6
     - A header that arrives before its expected arrival gives a latency of
       0 in its order item, which the order item table does not state.
     - minor
     - The order item table states that the latency is held to 0 to 65,535.
     - ``pps_holdover`` (early headers in holdover)
   * - X7
     - A step that restarts slot S (X4) gives ``grid_step`` with slot S, and
       ``window_map`` keeps S - 1 as the slot before the step. If the
       slot-end item of S - 1 was taken before the step, the close falls on
       the slot-end item of S, so a period open at the step also takes the
       symbols of the restarted slot. ``symbol_align`` keeps the walk tick of
       S, so the rest of S is expected at the old grid start. Found by
       reading both units, not run.
     - minor
     - On a restart the walk takes the new start tick and re-arms a symbol
       waiting for its decision, and it issues the slot-end item of S - 1
       again before the next symbol of S, which closes the periods open at
       the step. If ``window_map`` has not taken the first S - 1 item at the
       step, symbols of S decided before it join the periods after it. That
       remainder is stated in the alignment section and has no case.
     - ``pps_step_restart``, aligner case ``restart_slot``

*******************************************
9 Findings on the Pilot Taper
*******************************************

The findings below led to the change from the Hann taper to the Kaiser taper
and to the stated isolation between windows.

.. list-table:: Findings on the pilot taper
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - Comb 4 (N = 256) at 0 dB. A peak search on the Hann-tapered profile
       has 1.53 times the untapered delay bound, 0.149 bin, so the delay bar
       of 1/8 bin cannot be met (0.169 bin measured).
     - major
     - Kaiser taper (beta = 5) with 1.30 times the bound and a neighbour
       floor rise of at most 0.19 dB against the 0.75 dB allowed. The row
       reaches 0.144 bin and still misses. Every taper light enough for the
       bar breaks the isolation.
     - accuracy study, comb 4 and untapered rows; model test of the
       isolation
   * - K2
     - The estimator's scalloping ROM held 9 bits. A taper with a narrower
       main lobe than the Hann taper needs up to 585, which would read the
       peak 512 (Q.10) low and the SINR 1.5 dB low.
     - minor
     - The ROM holds 10 bits. The Hann values fitted 9 bits.
     - estimator unit test with the Kaiser tables
   * - K3
     - The spacing of the users of narrow pilots in the user map was given
       only by the accuracy study. A user map that places users of 200 REs
       in neighbouring windows puts a main lobe into the next window.
     - minor
     - The window spacing and the isolation requirement are stated with the
       lane, and a model test checks the requirement for every N.
     - model test of the isolation

*******************************************
10 Findings on the Release Work
*******************************************

The findings below came from the closure runs, the I/O budgets and the
directed cases written for release 1.0. Each fault case was run on the RTL
before its fix and fails there, unless the row says otherwise.

.. list-table:: Findings on the release work
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - clk_eth_tx reached 115.70 MHz on seed 3 at df67f6332a09. The path ran
       from the eth_tx reset through the framer's fetch logic to a LUT
       placed beside the arbiter's ``batch_start`` flop and back to the
       framer's fetch enable (8.64 ns, 7.53 ns of it routing).
     - major
     - The framer registers the arbiter's choice itself, in the same cycle
       as before, so no framer enable depends on a flop in the arbiter.
     - ``make ooc-host`` on three seeds (runs/ooc/host_if.md), the host unit
       test, and the whole-design run of the release
   * - H2
     - Out of context, clk_eth_tx reached 165.21 MHz on seed 2 at efa43d8,
       from the arbiter's header count to the response RAM's read enable.
     - minor
     - The response load is a register decided one byte ahead, which is
       safe because the MAC takes a byte in every cycle of a frame.
     - runs/ooc/host_if.md
   * - H3
     - The host could not tell which release and which source a bitstream
       was built from.
     - minor
     - RELEASE (0x000E) and SOURCE_COMMIT (0x000F), set at synthesis from
       the source tree.
     - host unit test, ``multi_port``
   * - H4
     - ``make ooc UNIT=host_if`` stops at packing, because the DELAYG of the
       receive path must connect to a top-level port.
     - minor
     - The receive path now uses DELAYF cells, and ``make ooc-host`` times the
       unit with its I/O cells and a stand-in for the DELAYF.
     - runs/ooc/host_if-crossings-8b65b816f967.md, runs/ooc/host_if-rx-
       capture-13f8d37e8449.md
   * - G1
     - Hold took zero skew inside the global and edge clock networks. On
       seed 3 at 070e6c0d2d5e the window map's command memory address
       input ADB12 had 0.33 ns without skew and -0.02 ns with the assumed
       0.35 ns.
     - major
     - Every hold check charges the network skew of its clock, and every
       input takes its own pin's hold figure.
     - ``tests/flow/test_hold.py``, runs/io-070e6c0d2d5e/
   * - G2
     - Hold at grade 7 was never computed. Re-timed at grade 7 it fails by
       -0.16 ns on block RAM data and address inputs fed straight from an
       adjacent register, on every seed.
     - major
     - Hold repair after routing, see D rows.
     - runs/io-070e6c0d2d5e/
   * - G3
     - The clock skew, DDR X1 input, delay tap and PLL phase figures of the
       family data sheet were not found in the copies that could be read,
       so the I/O and hold figures rest on stated bounds.
     - major
     - Open. Each bound is marked assumed in ``flow/device_figures.tsv``
       and the budgets state the figure at which each one closes.
     - run summary and ``tools/io_budget.py``, which fail on a missing
       figure
   * - G4
     - The RGMII transmit skew bound at grade 7 missed the assumed PHY window
       by 34 ps with an edge-aligned TXC.
     - major
     - TXC comes from a PLL output one VCO period after eth_tx, centred in
       the data, with the PHY's transmit delay off.
     - host unit test, ``multi_port``, ``crc_null``,
       ``domain_resets_host``, ``tests/flow/test_io_budget.py``
   * - G5
     - RGMII receive cannot be closed on published figures. The generic
       DDR X1 input figures need the clock on a dedicated clock input, and
       bank 4, the only bottom bank the board allows for the PHY, has none.
     - critical
     - The receive capture is trained at run time on what every frame carries,
       so the clock insertion no longer has to be known (E1). The budget is
       emulated over the insertion range of the pin plan. It passes at grade 8
       and misses at grade 7 (E1).
     - ``tools/io_budget.py`` in every place-and-route run,
       ``tests/flow/test_io_budget.py``
   * - G6
     - The link delay lines reach only 40 ps beyond one bit time with the
       assumed 20 ps shortest tap.
     - minor
     - None. The reach rests on the tap figure, which is assumed.
     - link budget in the pin and bank plan
   * - G7
     - The testbench PHY sends receive data centred on RXC, as a PHY with
       its receive delay on, while the pin plan assumes the delay off.
     - minor
     - The testbench PHY sends data edge-aligned with RXC, with a clock-to-
       data offset, drift and pin skew, as the pin plan assumes (E1).
     - ``rgmii_offset_sweep``, ``rgmii_drift`` and the power-up training of
       every top-level case
   * - B1
     - ``late_release_confirm``: a TA_CONFIRM after USER_RELEASE and before
       the slot-end item was cleared by the release handling of the
       slot-end item, so the period never restarted and flags 6 and 7 never
       appeared. The model had the same fault.
     - major
     - See Q rows.
     - ``late_release_confirm``
   * - B2
     - ``release_loop_state``: the release report and reports in flight
       re-seeded the loop state after the release cleared it. The release
       report carried flag 3 and step 97, and the next occupant inherited
       them. The model had the same fault.
     - major
     - See Q rows.
     - ``release_loop_state``
   * - B3
     - ``slot_load_before_pps``: SLOT_LOAD written before the first PPS edge
       was taken at the next free-running slot start, so every symbol was
       declared missing. ``slot_load_jump``: CONTROL written before a
       SLOT_LOAD of a large jump after a proc reset stalled the walker.
     - major
     - See P rows.
     - ``slot_load_before_pps``, ``slot_load_jump``
   * - B5
     - ``pps_glitch_acquire`` and ``pps_glitch_holdover``: a single short
       PPS pulse stepped the grid in the acquire state and ended holdover.
       By reading, a glitch up to 100 us before the real edge in the locked
       state falls inside the window and is stepped.
     - major
     - See P rows.
     - ``pps_glitch_acquire``, ``pps_glitch_holdover``, timebase unit test for
       the locked state, ``pps_glitch_lock`` at full length in ``make tb-
       full`` (passed in the release run at 3e9be28)
   * - B6
     - ``ta_mark_row``: a command confirmed or cancelled between a close
       mark and its late row. The engine takes the command first, and the
       model computes the report at the mark.
     - minor
     - The checker accepts either order and checks that the command fell
       between the slot-end item and the report. The interface states the
       order as free in that window.
     - ``ta_mark_row``
   * - Q1
     - A TA_CONFIRM after USER_RELEASE and before the release's slot-end
       item was cleared by that item (B1).
     - major
     - ``ta_loop`` sends each release to ``window_map`` as a clear of the
       user's restart, in the loop's own event order, and the slot-end item
       no longer clears restarts.
     - ``late_release_confirm``, estimator unit test (release round)
   * - Q2
     - The release report and reports in flight re-seeded the loop state
       that the release had cleared (B2).
     - major
     - The loop keeps a released bit and the strobe's slot. The release
       report and reports of earlier slots that reach the loop after the
       strobe leave it untouched, with flags 3, 4 and 7 clear and a zero
       step. The model does the same.
     - ``release_loop_state``, estimator unit test, model tests
   * - Q3
     - A TA_CONFIRM and a USER_RELEASE of one request, both held behind
       reports, were taken release first, so the confirmation was counted
       as ignored in 0x001D.
     - minor
     - Held commands act in the order of their entries.
     - estimator unit test, which fails with the release taken first
   * - Q4
     - ``overflow_count``: the case's model summed two symbols of slot 10
       that the full link FIFOs rolled back, as the overflow rule requires.
     - minor
     - The case lists every rolled-back symbol, the model nulls it, and
       0x001F is checked for exactly 8.
     - ``overflow_count``
   * - Q5
     - The release logic cut ``ta_loop`` alone to 137.3 MHz, from
       ``filtered`` through both threshold compares into the proposal
       enables.
     - minor
     - The threshold test is registered, so a report takes 11 cycles.
     - runs/ooc/ta_loop.md (182.9 to 186.0 MHz on three seeds)
   * - Q6
     - A report closed in the slot of a USER_RELEASE strobe, before the
       strobe, and still in the estimator when the strobe reaches the loop,
       runs from the cleared state and can propose. Found by reading.
     - minor
     - Such a report may not propose. A report closed in the slot of the
       strobe or earlier belongs to the released user and leaves the cleared
       loop state alone, and the host gives the number to a new user only in a
       map committed after the strobe's slot (f57c6b6).
     - ``release_report_in_flight`` (failed on 2426e6f), estimator unit test
       release round, ``late_release_confirm`` with its new expectations
   * - P1
     - SLOT_LOAD written before a PPS edge that comes after the first
       free-running slot end was taken at that slot end, so every symbol was
       declared missing (B3). A load under traffic with a backward jump
       stalled the walker.
     - major
     - A load is held until a grid step and starts the loaded slot at the
       grid start that the edge sets. A load while the engine is enabled is
       refused and shown in SLOT_LOAD bit 17. The walk restarts at a loaded
       slot behind it or 32,768 or more slots ahead.
     - timebase unit test, ``slot_load_before_pps``, ``slot_load_jump``
   * - P2
     - A single PPS glitch ended a holdover or stepped the grid in the
       acquire state (B5).
     - major
     - An edge outside the window is held as a candidate and used only when
       a later edge confirms it, one second after it or at the same grid
       phase within 100 ticks. In lock, an edge beyond SLEW_LIMIT is ignored
       and counted.
     - timebase unit test, ``pps_glitch_acquire``, ``pps_glitch_holdover``,
       ``pps_holdover``
   * - D1
     - With the network skew charged, hold fails on block RAM address and
       data inputs fed straight from an adjacent register: -0.02 ns at
       grade 8 on seeds 3 and 4 of 070e6c0d2d5e, -0.16 ns at grade 7 on
       every seed (G2).
     - major
     - A post-route repair (``flow/hold_repair.py``) detours every
       register-driven arc with less than 0.05 ns of hold slack through
       free wires, keeping at least 0.10 ns of setup slack, and fails the
       run if an arc cannot be repaired.
     - ``tests/flow/test_hold_repair.py``, runs/hold-repair/, every
       whole-design run
   * - D2
     - The hold arrival of nextpnr, the run summary and the repair is built
       from the largest pip delays. The least delays are lower (0.466 ns
       against 0.565 ns on a five-pip route of the probe), so hold slack is
       optimistic by up to about 0.1 ns.
     - major
     - Hold is taken from the least pip and cell delays of the timing
       database, with the network skew charged, in the run summary, the hold
       repair and the hold probe at both grades (E2).
     - ``test_least_delays_fail_where_largest_pass``,
       ``test_table_figure_repaired_at_least_delays``,
       ``test_table_figure_passes_at_largest_delays``, every whole-design run
       since 1523571
   * - D3
     - A grade-8 re-timing of a routed design gives a lower clk_proc Fmax
       than the run that routed it (94.73 against 101.57 MHz on seed 1 of
       070e6c0d2d5e), which puts the re-timed grade 7 Fmax in doubt.
     - major
     - Cause found. nextpnr times each half of a split carry cell by its
       position in the slice, which the routed JSON does not keep, so a routed
       design loaded without packing charged each 2-bit carry step twice.
       ``make pnr-retime`` now packs the netlist again and binds the routed
       placement and routes to it (059b691, f2ae768), and a grade 8 re-timing
       gives the routed run's figures at every endpoint.
     - ``tests/flow/test_retime.py`` (fails on the unpacked load),
       runs/retime-28f253bfc2be/ (92,329 of 92,329 arrivals equal)
   * - D4
     - Only arcs from a register output straight into a register, block RAM
       or multiplier input are repaired. The link deskew's MOVE register,
       placed beside its I/O logic, missed hold by 0.15 ns on seed 3 of
       5fe6a510fc82, and the repair did not look at it.
     - minor
     - I/O logic inputs are repaired as well (579dbbc); the MOVE and LOADN
       arcs were detoured on two seeds of 579dbbc2efa1. Paths through
       logic carry at least one LUT delay more, and the run summary still
       checks them.
     - ``tests/flow/test_hold_repair.py`` (the MOVE probe fails the summary
       without the repair and passes with it), runs/pnr-579dbbc2efa1/
   * - M1
     - Once the link queues hold a 32-symbol backlog, an item is taken up to
       6.4 slots after its slot at the 0.125 ms setting. ``window_map`` kept
       the period counters of four slots, so such items found no counters
       and lost their final and slot-end closes.
     - major
     - The counters of 16 slots are kept, derived in the user map section.
     - window map unit test with items taken 10 slots late,
       ``load_512_short``
   * - M2
     - A null pass of 13 to 16 users behind the deepest lane queue at a
       250 us flush timer took 1,023.43 us.
     - major
     - Null-pass users go first on a 64-entry list, and REPORT_FLUSH_US is
       clamped to 150 us. The bound is 914.36 us.
     - window map unit test (null pass inside a flush), ``latency_null_16``
   * - M3
     - A slot-end flush or grid step of 512 open periods at full load ended
       1,192 us after its slot-end item at a 250 us timer (``latency_step_512``
       left 1,062.5 us after its last pilot).
     - major
     - A batch of pending rows starts as soon as an estimator half is free,
       the sweep runs through a symbol's release, and the flush timer is
       clamped to 150 us. The bound is 950.78 us after the slot-end item.
     - ``latency_step_512`` (858.1 us), window map unit test flush rates
   * - M4
     - With a backlog of items the sweep never ran, so pending rows waited
       for the backlog to clear.
     - major
     - The sweep runs during a symbol's release.
     - ``sweep_in_release`` (CI), which failed on a window map copy that
       sweeps only when idle
   * - M5
     - A null pass marked after a large flush waits behind the drains of
       that flush, a fifth null pass marked while four are listed waits
       for a list slot, and a grid step counted from its last pilot includes
       the slot-end item's wait in the order FIFO.
     - major
     - Bounds in the reports section, all over 1 ms: a null pass behind the
       drains of a flush 1,399.24 us + T, a fifth listed null pass 1,468.60 us
       + T, a grid step counted from its last pilot with the lanes backed up L
       + 1,435.66 us + T. A bound within 1 ms needs update windows that hold
       the next release, which were not built.
     - ``latency_null_drain`` (464.2 us), ``latency_null_fifth`` (891.5 us),
       ``latency_step_backlog`` (listed miss, 1,453.6 us) in ``make tb-full``
   * - N1
     - The PPS window (10,000 ticks) and the reset PPS_TIMEOUT are exactly
       100 ppm of a second, and the timebase compares strictly, so an
       oscillator at the tolerance limit leaves no room for PPS edge error.
     - minor
     - The window and the reset PPS_TIMEOUT are widened by a stated PPS edge
       error of 1 us to 10,100 ticks and 100,010,100 ticks (f57c6b6).
     - timebase unit test (tolerance plus 95 ticks locks, plus 105 does not),
       ``pps_lock_tolerance`` in ``make tb-full``
   * - N2
     - ``load_512_short`` and ``latency_null_16``: the 16-entry link record
       and event FIFOs dropped a 32-symbol backlog.
     - major
     - See L rows.
     - ``load_512_short``, ``latency_null_16``
   * - N3
     - The deadline of a report of close reason 1, 3 or 4 was measured from
       its closing event, which is looser than the specification's 1 ms
       from the last pilot.
     - minor
     - Every report is checked against 1 ms from the last pilot of its
       period, a null pass from the time its missing pilot was due and a
       release from the later of its last pilot and the host's write.
       Close reason 2 has no deadline.
     - ``latency_step_512`` before its fix, random seeds 7, 39 and 66
   * - N4
     - Random seeds 7, 39 and 66: a grid step closes an open period with
       close reason 4 at the end of the slot before the step, up to 1,440.7 us
       after its last pilot at the 1 ms and 0.5 ms settings.
     - major
     - See N6.
     - random seeds 7, 39 and 66 (listed misses)
   * - L1
     - clk_proc reached 93.22 MHz on seed 3 and kept 1.6 % on seed 1 at
       070e6c0d2d5e, on paths between the aligner in the middle of the die
       and the read side of the link FIFOs in their regions (7 to 9 ns of
       routing).
     - major
     - A credit sender at each FIFO read port and an input register and
       receive buffer per queue in the aligner, so proc signals cross the
       die only from register to register. The header crossing bound
       becomes 23 ticks and the admission hold 423 ticks.
     - out-of-context runs of ``symbol_align`` and ``link_rx_core``
       (runs/ooc/link-inputs.md), aligner unit cases, the link cases, the
       whole-design run of the release
   * - L2
     - With credits, an empty receive head is not an empty FIFO. An entry
       waiting for the credit of the last pop reaches the compare seven
       cycles later, so the three-cycle steady rule could take a drained
       link as clean.
     - major
     - The head must be steady for seven cycles after the last pop, and the
       drop settling is derived again (11 ticks of margin in 32 cycles).
     - aligner cases ``retrain_no_reset`` and ``host_disable_enable``,
       ``link_drop_rejoin``. No case targets the window itself, because the
       case builder cannot place a drain to the cycle.
   * - L3
     - A credit still on its way when a FIFO reset starts had no margin
       against the shortest reset hold of four cycles.
     - minor
     - Each sender ignores credits for three cycles more after a FIFO
       reset.
     - ``domain_resets_link``, ``link_reset_race``
   * - L4
     - The link record and event FIFOs held 16 entries with two in hand, so
       about 14 symbols could wait, not the 32 that 512 users in one slot at
       the 0.125 ms setting need (N2).
     - major
     - Both FIFOs are 64 deep in block RAM. The front end's backlog limit is
       the smaller of 32 and 2,048 / N symbols per link.
     - link unit tests, ``load_512_short``, ``latency_null_16``
   * - L5
     - The aligner kept extra-window logic for ``null_extra``, which
       ``window_map`` no longer asserted, and a late-release pulse that
       reached no counter.
     - minor
     - Both removed, with the ``null_extra`` port of ``window_map``.
     - aligner and window map unit tests, lint
   * - C7
     - The congestion map of seed 2 at 070e6c0d2d5e, which stalled in
       routing, put the profile store's write address and data, the window
       map's shift selects, lane 0's first transform stages and the
       accumulator reset among the most overused nets, in a hot spot where
       the store, the window map and lane 0 meet. Each broadcast net of the
       store loaded all 64 block RAMs.
     - major
     - The last register of the store's read address and of its write
       address and data has one copy per quad of 16 blocks. Every seed is
       stopped at 120 minutes and reports its router's last figures. The
       copies did not prevent the stall: at release 1.0 no seed of four
       finished routing, with 26,146 to 65,091 arcs left. The cause and fix
       are row C8.
     - runs/ooc/profile_acc.md, runs/pnr-a2e35977a44e/
   * - N5
     - ``holdover_steer_load``: in holdover each header of a slot moves the
       grid by 1/16 of its error against the slot start, so k headers move
       it by k/16 of the error in one slot. The loop overshoots above 16
       headers a slot and diverges above 32. At full load on the 1 ms
       setting (44 headers) STEER_ERROR read -69, 121 and -212 ticks in
       slots 5 to 7, and a returning PPS edge is no longer taken once the
       grid has moved by more than the repeat limit.
     - critical
     - Found after the release 1.0 RTL was fixed. Only the first header
       error after each slot start steers the grid (7b30e4e), so the loop
       gain is 1/16 per slot at any load, derived in the timebase section.
       STEER_ERROR now reads 36, 34 and 32 ticks in slots 5 to 7.
     - ``holdover_steer_load``, ``steer_one_per_slot``,
       ``make test-align-timebase``
   * - N6
     - Random seeds 7, 39 and 66: a grid step closes a period with close
       reason 4 at the slot-end item of the slot before the step, and a
       period cut short by the step can have its last pilot a slot or more
       earlier (1,021.8 to 1,939.1 us with the one-header steering of
       7b30e4e).
     - major
     - The timebase announces the slot that a held PPS candidate's step will
       keep, at the candidate and again before one second after it, and the
       window map closes the periods that the step would cut at each user's
       last window of that slot and at its slot-end item (f57c6b6, E5). Random
       seed 39 stays over 1 ms, because its user's last pilot is three 0.5 ms
       slots before the kept slot, and the reports section gives the
       arithmetic.
     - random seeds 7 and 66 (failed before, pass), seed 39 (listed miss,
       1,944.0 us), timebase and window map unit notice checks
   * - N7
     - The timebase section did not say which start a header error is
       measured against, and the case builder took the grid already moved by
       earlier headers of the slot, so the latency field of random seeds 18,
       32, 37, 58 and 100 differed from the engine by 7 to 12 units.
     - minor
     - The rule (every header of a slot against the expected arrival armed
       at the slot start) is stated, and the case builder follows it.
     - ``pps_holdover``, ``make tb-random``

**********************************
11 Findings on the Closure Work
**********************************

The findings below came from the place-and-route runs after release 1.0 and
from the cases written for the one-header steering.

.. list-table:: Findings on the closure work
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C8
     - Every seed of release 1.0 stalled in routing. After placement the
       profile store's nets took 25.5 % of the design's estimated wire
       length, because the placer scattered the 16 blocks of each quad over
       three block RAM rows and each quad's OR tree gathered 576 bits from
       across the die. Router2 on the same placement stayed at about 4,000
       overused wires after 19 iterations and then rose.
     - critical
     - Each store quad, with its output registers, OR tree and copies, is
       held in one half of the block RAM row at Y22 or Y46 (floorplan
       section). The store's share fell to 11.5 %, and on the release
       netlist all four seeds routed in 16 to 29 minutes.
     - runs/pnr-f45be81b62eb/ and runs/pnr-5fe6a510fc82/ (section 2 of its record gives the runs on
       the release netlist)
   * - C9
     - With the store quads held and the host interface free, seed 3 of the
       release netlist spread the report FIFO's eight blocks along the row
       at Y70 from X10 to X114, and the framer's read enable took 4.13 ns
       of routing (clk_eth_tx 111.51 MHz).
     - major
     - The report FIFO reads its blocks from a registered enable and
       address, one report every two cycles, through a fabric output
       register, so no eth_tx path runs from logic into a block RAM pin.
       Two host regions beside the RGMII pins were tried first and crowded
       that corner, so neither was kept (floorplan section).
     - runs/pnr-f45be81b62eb/, runs/pnr-5fe6a510fc82/ and
       runs/pnr-c0cfa9005bd8/
   * - C10
     - ``make pnr-seeds`` with no netlist let each of the four seeds run its
       own synthesis into the same file, and two seeds then failed to read
       a netlist cut short.
     - minor
     - The netlist is a prerequisite of ``pnr-seeds``, so it is made once
       before the seeds start.
     - the release run from a clean clone
   * - C11
     - At grade 7 a domain reset register, placed 20 to 40 columns from a
       dual-clock FIFO, ran through the FIFO's busy state into its push, full
       or read logic, or into a link sender's credit logic, in the same
       cycle: the worst path of clk_eth_rx on every seed of 579dbbc2efa1 and
       of three of its clk_proc and clk_eth_tx misses.
     - major
     - The FIFO sides on these paths and the report framer take their reset
       through a local two-stage copy, and each link sender registers the
       FIFO's reset state (crossings, link and clock sections). A copy on
       the read side of the receive FIFO lost the frame that starts in the
       first cycle after a ctrl reset, so that side stays direct.
     - host unit test, ``make test`` at c0cfa90, runs/pnr-c0cfa9005bd8/ and
       runs/pnr-c0cfa9005bd8-speed7/
   * - S1
     - With the one-header steering the returning PPS edge of
       ``latency_step_512`` and its 400 ns form lay 6 and 25 ns from the
       grid's start of slot 5, inside the case builder's 200 ns guard, so
       the builder refused both cases.
     - minor
     - The front end runs 200 ppm fast in one case and 200 ppm slow in the
       other, so the edge lies 581 ns before and 550 ns after the grid's
       slot start and the two cases cover both step outcomes.
     - ``latency_step_512`` (871.1 us), ``latency_step_512_late_400``
       (857.7 us)
   * - S2
     - No top-level case checked the one-error rule with both links sending
       errors in different cycles, or STEER_ERROR holding the first error
       of a slot.
     - major
     - ``steer_one_per_slot`` runs 40 errors a slot from two links and
       checks the reads and slot starts. It fails on a model copy and on
       an RTL copy with the rule of every header.
     - ``steer_one_per_slot`` (CI)
   * - S3
     - A merge cut the close-pending bounds and the table of worst-case
       latency at each flush timer setting from the reports section.
     - major
     - Restored, with the null pass at 764.36 us + T after the registered
       link inputs.
     - reports section
   * - S4
     - The case builder's steering model takes the left link's error as
       the first of a slot. With the left link stopped and the right link
       late it would predict the wrong error, and it does not refuse such a
       case.
     - minor
     - The builder steers from the right link's header when the left half is
       not delivered.
     - ``steer_left_stopped`` (CI), which failed on the old builder
   * - N8
     - Random seed 56 at 7b30e4e: a TA_CONFIRM sent 24 us after the
       returning PPS edge acted before the report of the period that the
       grid step closed, which the interface allows. The case builder
       expects the other order.
     - minor
     - The builder writes both orders of a command sent within 1 ms of a
       marked close, and the checker takes the order that the loop log shows.
     - random seed 56 passes in both orders, checker test on a damaged log

**********************************
12 Findings on Release 1.1
**********************************

The run records, the I/O budgets and the known issues of release 1.1 and of
the grade 8 bar run at 28f253b were read again, and the findings E1 to E6
below were raised. Two more were found while their cases were run (R1 and
R2).

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The RGMII receive budget is open on every run. RXC reaches its DCCA
       over general routing from bank 4, no figure covers the global network
       from the DCCA to the IDDRX1F, and the static DELAYG works only if
       that delay lies inside a window of 1.5 ns.
     - critical
     - The receive capture is trained at run time (13f8d37, db7b041,
       97ada0d). Each receive pin passes a DELAYF. RX_CTL has its own tap,
       bisected at frame starts to the tap where the first RXC edge to
       catch RX_CTL changes. The data tap is placed by the kind of edge
       found, 65 taps below an edge met by a rising sample and 87 taps above
       one met by a falling sample, and moves only between frames. The nibble
       order is taken from each SFD. Four clean frames lock, eight frames
       with a bad FCS start a new search, and RX_CAPTURE and
       RX_CAPTURE_RETRAINS show the state. The budget emulates the training
       over the insertion range of the pin plan. It passes at grade 8 and
       misses at grade 7 by 0.278 ns, with the setup and hold of the
       probe's own decision window charged on each side (known issue 4).
     - capture bench in ``make test-host`` (fails on the placement rule of
       13f8d37), ``rgmii_offset_sweep``, ``rgmii_lock_bound``,
       ``rgmii_drift``, ``rgmii_bad_fcs``, ``rgmii_lock_loss`` (each fails
       on the static capture), ``tests/flow/test_io_budget.py``, the
       release run
   * - E2
     - Hold was computed from the largest pip delays. The least delays are
       up to about 0.1 ns lower on a five-pip route, and the worst hold
       slack read 0.06 ns on every clock and seed.
     - major
     - The run summary, the hold repair and the hold probe take the hold
       arrival from the least pip and cell delays with the network skew
       (93c13ab, 1523571, aa33900). The repair also covers arcs into
       distributed RAM write ports and out of input DDR cells. Some short
       arcs in the store quads find no free wire for a detour and miss by
       up to 0.01 ns at grade 7 (known issue 2).
     - ``test_least_delays_fail_where_largest_pass``,
       ``test_table_figure_repaired_at_least_delays``,
       ``test_ram_write_arcs_repaired``, ``test_iddr_arcs_repaired``, the
       release run
   * - E3
     - At grade 7, seeds 3 and 4 of 28f253b stopped in the hold repair on a
       store write data arc into a block RAM data input and wrote no timing
       report.
     - major
     - The repair first tries one added wire, then detours from every
       earlier branch point of the route. An arc that it still cannot
       detour is listed as a miss with its slack, and nextpnr writes its
       timing report and routed design (93c13ab, c99012d).
     - ``test_no_detour_listed_as_miss``, ``test_miss_count_mismatch_fails``,
       runs/pnr-15513df498d8-speed7/ (seeds 3 and 4 end with timing
       reports), the release run
   * - E4
     - Grade 7 seed 3 of 28f253b missed clk_eth_tx at 77.36 MHz on an
       8-level Gray decode after a synchronizer and clk_eth_rx at
       114.86 MHz on a local reset copy 34 rows from its FIFO.
     - major
     - Gray decodes in registered stages of at most three LUT levels, the
       FIFO fill state formed for both outcomes of a push, a landing
       register behind the report FIFO's block RAM, and local reset copies
       that end in a plain flop moved beside their loads after placement
       (25e0516 to 8b65b81). The window map's emit decision and the timebase
       compares and rate operand are registered (27bbf9c, fc49fc2), and four
       estimator paths re-timed (547c317 to a19f87b), each with the same
       cycle behaviour or a stated one.
     - ``test_one_stage_decode_fails``, ``tools/decode_depth.py``,
       ``test_copy_far_from_its_fifo_fails``, the routed reset copy check
       of every run, runs/ooc/grade7-a19f87b.md,
       runs/ooc/window_map-timebase-fc49fc2da32e.md,
       runs/ooc/host_if-crossings-8b65b816f967.md, the release run
   * - E5
     - A period cut short by a grid step was reported 1,021.8 to
       1,939.1 us after its last pilot (random seeds 7, 39 and 66).
     - major
     - See N6. Seeds 7 and 66 meet 1 ms. Seed 39 cannot, because its
       user's last pilot lies three 0.5 ms slots before the slot the step
       keeps (reports section).
     - random seeds 7, 39 and 66
   * - E6
     - The identification registers put the commit into the netlist, so a
       commit that changes only documents placed differently.
     - minor
     - The commit and the dirty bit are held in 33 kept constant LUT4s whose
       contents are written after routing and read back from the
       configuration before ecppack (b3034cc). Two commits with the same
       RTL give the same placement and routing. RELEASE reads 2.0.
     - ``tests/flow/test_source_id.py``, runs/pnr-059b69120232/ (a second
       commit with the same placement of all 95,670 cells and the same
       routes of all 125,057 nets, 19 LUT words different)
   * - R1
     - ``pps_glitch_lock`` and ``pps_lock_tolerance`` at full length: after
       a lock with a negative frequency error the timebase started a slot
       every 1 to 59 ticks. The rate correction was shifted with ``>>>``
       inside a subtraction from an unsigned constant, so the shift was
       logical. The unit test locked only with a positive error and a rate
       shift of 0.
     - critical
     - The correction is shifted in a signed wire of its own (a1b8283).
     - timebase unit test with a shift of 4 and a lock with the oscillator
       500 ppm slow (fails on the old line by 12,484.8 ticks a slot),
       ``pps_glitch_lock`` and ``pps_lock_tolerance`` in ``make tb-full``
   * - R2
     - ``rgmii_skew_margin``: with RX_CTL 0.3 ns early and RXD[0] 0.5 ns
       late the data tap keeps 12 to 14 taps to the end of the data eye,
       because it is placed from the RX_CTL edge alone.
     - minor
     - Open at 2.0. The budget assumes 0.25 ns between the PHY's pins, and
       a PHY that uses the whole RGMII skew of 0.5 ns on each pin in
       opposite directions leaves less. With the delayed RXC and the search
       of U6 the case passes at 2.1.
     - ``rgmii_skew_margin`` (listed miss at 2.0, passes at f521127)

**********************************
13 Findings on Release 2.0
**********************************

The grade 7 and grade 8 run records of release 2.0 at 3e9be28, the
out-of-context record of host_if and the receive budget were read again, and
the findings U1 to U6 below were raised. Each names the run of 2.0 that shows
it. Release 2.1 at 1896ccc holds every fix below, and its release run
covers each of them.

.. list-table:: Findings on release 2.0
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - Grade 7 seed 1 missed clk_eth_rx at 121.26 MHz. The eth_rx domain
       reset ran 3.82 ns from its register and through five LUT levels into
       the LSR of the receive MAC's FIFO word, because the MAC had no local
       reset copy.
     - major
     - The receive MAC takes a local copy of the eth_rx reset, placed beside
       its loads, and its strobes and FIFO word are written as data terms, so
       no reset reaches an LSR of the MAC through logic (abc647c, 04ffdbf).
       The MAC with the copy passed through and the word load held in reset
       is proved register-equal to its 2.0 code at cfff98e.
     - ``make pack-check`` with ``--direct-reset rtl/mac_rx.v`` (fails on the
       2.0 netlist with 15 flops), ``test_reset_through_logic_fails``, grade 7
       seed 1 at 62e16ab (146.05 MHz), the release run at 1896ccc
       (136.44 MHz on seed 1, every grade 7 seed above 132 MHz),
       ``make equiv-mac-rx`` and its planted ``frame_dropped`` without the
       header test, refuted in ``make equiv``
   * - U2
     - Grade 7 seed 4 missed clk_proc at 96.00 MHz. The timing loop's
       ``confirm_first`` took a logic clear at its LSR, so it could share a
       slice only with flops of that clear and was placed 30 columns from
       its logic.
     - major
     - Every clear, strobe and report mask of the timing loop is a data
       term, and each flop of ta_loop takes only the unit reset at its LSR
       (cfff98e). The loop is proved register-equal to its 2.0 code at
       152d79f.
     - ``make pack-check`` with ``--plain-lsr`` (fails on the 2.0 netlist
       with 23 flops), ``test_logic_clear_in_plain_unit_fails``,
       runs/ooc/ta_loop-cfff98e80f64.md, grade 7 seed 4 at 0ef4e42
       (112.21 MHz), the release run at 1896ccc (103.01 to 113.08 MHz),
       ``make equiv-ta-loop`` and its planted ``confirm_first`` that misses
       ``take_confirm``, refuted in ``make equiv``
   * - U3
     - host_if alone missed 166 MHz on eth_tx at grade 8 on two of three
       seeds. The report FIFO's read-side reset copy was placed between the
       FIFO's read logic and the framer, up to 26 rows from the framer, and
       the framer's ``byte_index`` took the batch start at its LSR through
       three LUT levels, 36 to 39 columns from the arbiter.
     - minor
     - The read-side copy is split in two, one for the read logic and one
       for the status that the framer reads, each placed beside its loads
       (f5445c9). The framer's clears are data terms (91d61b7). With its
       reset copy passed through, the framer is proved register-equal to
       its 2.0 code at 177eddc. A rewrite of the transmit arbiter in the
       same way spread its shared clock enable and was withdrawn (748138d).
     - runs/ooc/host_if-0ef4e4248cfd.md, runs/ooc/host_if-91d61b79213d.md
       (eth_tx 172.95 to 180.41 MHz on seeds 1 to 5), ``--plain-lsr
       rtl/report_framer.v`` (fails on 177eddc with 88 flops),
       ``make equiv-report-framer`` and its planted ``byte_index`` that
       runs on across a report load, refuted in ``make equiv``
   * - U4
     - Grade 8 seed 2 failed the routed reset copy check: the right event
       FIFO's read copy was 7 tiles from its loads against a limit of 6,
       because no free plain flop site lay within the limit.
     - minor
     - A copy whose nearest legal site lies beyond the limit clears a site
       within it by moving up to two flops aside (bd6256b). On the first run
       with it a moved flop was followed by an unroutable data input, so
       only flops fed from outside their tile are moved (62e16ab), and under
       that rule seed 2 of 2.0 places the copy 7 tiles away again. The first
       stage of each copy now stays where the placer put it (0ef4e42), which
       cured an unroutable constant input of the MAC copy.
     - ``test_crowded_copy_makes_room``, ``test_flops_fed_in_their_tile_stay``,
       ``test_first_stage_stays`` (each fails on the old rule), the routed
       reset copy check of every seed of the release run at 1896ccc, which
       fails on grade 8 seed 3 and grade 7 seed 4 with copies 7 tiles away
       (open, known issue 2)
   * - U5
     - The hold repair left 20 to 42 arcs a seed below its margin at grade 7
       and listed distributed RAM write arcs that the summary's table did not
       show.
     - major
     - The cause is the input multiplexer of the sink: for 16 of the 19
       arcs left on seed 1, every wire uphill of the sink's input but the
       one in use was held by another net. The repair now lends a wire
       within two pips of the sink or branch from a neighbouring register
       net and routes that net again at no less hold and within its setup,
       or undoes the move (e3a4cba). An arc into RAMW is judged at each RAM
       write input with its own hold figure and the route inside the slice,
       as the summary does (6970d4c). Replayed on the four grade 7 routes of
       2.0, the repair mends 47 of the 130 arcs left, and 3 to 12 a seed
       stay below zero. Moving a neighbour that drives logic, or the capture
       register, is not built (known issue 2).
     - ``test_ram_write_arcs_judged_as_in_summary`` (fails on the old code),
       runs/hold-replay-3e9be28a108e-speed7/, the release run at 1896ccc
       (grade 8 passes on every seed; grade 7 leaves 2 to 10 arcs a seed
       below zero, worst -0.008 ns, open)
   * - U6
     - The receive budget missed at grade 7 by 0.278 ns after two placement
       rules (E1). At the top of the grade 7 offset range with 20 ps taps no
       data tap reaches the eye, -0.158 ns even with the offset, the RXC high
       time and the tap size known, so no placement rule can close it.
     - critical
     - RXC passes a DELAYG of 127 taps before its DCCA, which moves the whole
       offset range by 127 taps of the die's own tap size, and the search adds
       the SFD's RXD[3] rise, launched on the falling RXC edge, seen through
       the nibble order with the data taps on the probe tap. Its boundary and
       the RX_CTL edge place both ends of the eye, and the data go 72 taps
       into it (2aacac0, restored in f521127). The budget reads the delay cell
       from the routed design and emulates the new rule. It passed on the
       seed 1 runs of 3f200b6 with 0.263 ns at grade 8 and 0.222 ns at
       grade 7. ``rgmii_skew_margin`` now passes. ``rgmii_drift`` and one
       search of ``rgmii_offset_sweep`` fail the order check with every
       request answered, because the delayed clock moves their offsets
       across a change of the better nibble order (known issue 4).
     - ``make io-reach`` (runs/io-rx-reach-397a8b84534f.md),
       ``test_grade_7_budget`` (fails on the 2.0 rule), the capture bench at
       20, 25 and 30 ps with every placement compared with the emulation,
       the ``rgmii_`` cases, the release run at 1896ccc (0.263 and
       0.222 ns on every seed)

**********************************
14 Findings on Release 2.1
**********************************

Release 2.1 at 1896ccc was read again for the behaviour of its local reset
copies when a clock stops, for the grade 7 hold misses that route repairs
left, and for the receive capture at the ends of its tap range, and the
findings Y1 to Y4 below were raised. Release 2.2 holds every fix below.

.. list-table:: Findings on release 2.1
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Y1
     - A local reset copy ended in a plain flop with no value from
       configuration, so it read deasserted after configuration and kept its
       last value while its clock was stopped. With RXC absent until the
       power-on count has ended, the first RXC edge found ``rst_eth_rx``
       asserted while the receive MAC's copy and the receive FIFO's write
       copy still read 0, and the FIFO's write side showed ready. The same
       copies asserted one edge after their domain reset while the clock
       ran, and every domain read out of reset from configuration until the
       first ctrl edge. Note that an RXC stop asserts no reset in the
       specification, so the stop inside a frame reaches a copy only through
       a reset that is already asserted.
     - major
     - A local copy's output is the OR of its set flop and its plain flop,
       through a kept net, so it asserts with the reset it copies, with or
       without its clock. Every reset request, synchronizer stage and copy
       flop comes out of configuration set. The plain flop and the OR's LUT
       are both moved beside the cells that the copy drives, and the routed
       check judges the OR's net (a1ddf71, c1e503d, 722c470).
     - Port checks at every edge of every FIFO side, register bridge and the
       MAC's write, in every top-level case (all 50 CI cases failed them on
       3743419, every one passes in the release run at 8b0e228);
       ``rxc_late_start`` (fails on
       3743419 at the first RXC edge), ``rxc_stop_frame`` and
       ``link_clock_restart``; ``test_local_copy_or_at_lsr_passes`` and
       ``test_copy_stage_with_state_in_plain_unit_fails``
   * - Y2
     - At grade 7 the hold check missed on every seed of 1896ccc by up to
       0.01 ns (seed 1: ``u_profile_acc.chain[167]`` into
       ``chain_TRELLIS_FF_Q_60``, -0.002 ns), where every wire into the
       sink's input multiplexer but the one in use belongs to another net.
       The three repairs tried changed routes only.
     - minor
     - After the detours, the capture or launch register of each arc still
       short is moved to a free flop site within three tiles with the same
       clock, LSR and clock enable, and its nets are routed over free wires
       by the step itself; a move is kept only when the arc reaches the
       margin and no hold, setup or Fmax through the register gets worse
       (``flow/hold_move.py``, 349b75b, 11fd877, 750968a). On the kept
       routes of 1896ccc seed 1 it passed hold on every clock. In the
       release run at 8b0e228 it moved 12 registers on seed 3, which still
       misses by 0.01 ns on clk_proc (6 endpoints), and on seed 2 the
       routing pass after the moves left 290 endpoints below zero (worst
       -0.17 ns). Seed 4 stopped in the move step on a distributed RAM's
       write address, and seed 1 in the neighbour-wire repair; both stops
       are handled since 2c0e290 and 42f73a5. Open (known issue 2). The
       reset copy check passes on every seed that reached it, and
       ``make pnr-seeds`` fails only when seed 1 misses, no other seed
       passes, or a seed cannot be judged (``tools/seed_verdict.py``).
     - ``test_hold_move`` (5 tests, each seen to fail with its check taken
       out), ``test_seed_verdict``, runs/hold-move-replay-1896ccceee91-speed7/,
       the release run at 8b0e228 and the seed 1 runs at 2c0e290
   * - Y3
     - In ``rgmii_drift`` tracking held the data tap at tap 0 in the order it
       was placed in while the eye drifted on. Further drift in the same
       direction cost eight bad frames and a retrain, and the commands sent
       meanwhile were lost (27 requests and two retrains on 3743419 in the
       extended case).
     - major
     - Once the data tap is held at an end and the place that the probe
       gives lies 32 taps beyond it, tracking changes to the eye of the other
       nibble order between frames. From tap 127 one LOADN puts the data tap
       at 0 and no frame is lost. From tap 0 the data tap crosses the data
       edge at one tap a pulse with LOCKED cleared, so the frames that start
       meanwhile are dropped (7b7db3e, 4f106a1). The 32-tap threshold keeps
       the probe's wander inside the setup and hold window from changing the
       eye back and forth. Open: the change waits past the end, and the
       change from below drops a frame (known issue 4).
     - ``rgmii_drift`` extended past both ends (listed miss: 1 request lost,
       the data tap rests at an end for 307 and 237 reads), the capture
       bench's drift section at 20, 25 and 30 ps, ``test_io_budget``
   * - Y4
     - The register-equal proofs of the timing loop, the receive MAC and the
       report framer for release 2.1 were run by hand and had no make
       target, so a later change could not be held to them.
     - minor
     - ``make equiv`` runs the three proofs against the code before their
       change (152d79f, cfff98e and 177eddc), with a planted difference for
       each that it must refute, and a limit of 1,800 s on every yosys run
       (0ee7dc5). The local reset copy is held out of the comparison.
     - ``make equiv`` at 0ee7dc5 (13 min 17 s, every check equal, seven
       planted differences refuted), ``runs/equiv-0ee7dc5cbc8b.md``

15 Findings on Release 2.2
**************************

Release 2.2 at 2c0e290 was read again against the counter, timebase and
register rules of the interface and for the crossing check of the flow, and
the findings Z1 to Z5 below were raised. Each fix is in the RTL and flow of
the release run named in the verification document, section 8.19.

.. list-table:: Findings on release 2.2
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Z1
     - A late header on one link and both late halves of a later symbol
       read 6 in 0x0013 against 3. The first symbol after enable, late on
       both links in admission, read 3 in 0x0013 and 1 in 0x0014 against 2
       and 0, and a record past the trailer limit added 1 to 0x0013. The
       link raised its late strobe at the drop of the stale record as well
       as of the header event, and a record drop sets no key. With that
       mended, both links drop the warm-up header in the same cycle and
       0x0014 counted it once.
     - minor
     - Only a header event drop raises the strobe (a6a7430). Each link's
       strobe is sorted into 0x0013 or 0x0014 by its own key, and a second
       count in the same cycle is owed to the next free cycle, as for
       admissions and drops (e7b9a02).
     - ``late_header_count``, ``late_at_admission``,
       ``trailer_limit_drop`` (each fails on eacbbc3),
       ``unscheduled_both_links`` and ``strand_full_batch`` (each fails on
       c9c0fe1), ``make equiv`` with the two counts tied to zero
   * - Z2
     - PPS_PHASE_ERROR read 0 after the first edge and after an edge
       confirmed while acquiring, where it must hold the grid phase at the
       last edge used.
     - minor
     - The free state, the confirmed edge in acquire and the end of a
       holdover entered before lock load the edge's phase (5563a9d).
     - ``pps_phase_error`` (fails on eacbbc3)
   * - Z3
     - Writes to PPS_STATE, the error registers, HOLDOVER_SECONDS,
       STEER_ERROR and the link STATUS, counter and pair registers were
       answered OK.
     - minor
     - The timebase takes writes at offsets 0, 4, 5 and 8 only, and
       ``link_regs`` flags a write to any offset but CONTROL, which the
       bridge answers with BAD_ADDRESS (56a295d, c84ce93).
     - ``read_only_writes`` (fails on eacbbc3), the host_if unit case
   * - Z4
     - A write of 0x0001_0000 to REPORT_FLUSH_US read back 150 against 0,
       because the clamp compared the whole word with 150.
     - minor
     - The clamp acts on bits 15:0 (c84ce93).
     - ``flush_field_bits`` (fails on eacbbc3), the host_if unit case
   * - Z5
     - The crossing check printed a crossing net driven by logic and still
       passed, so a glitch-prone crossing added later would pass
       ``make pnr``.
     - minor
     - Such a net fails its pair and the check returns 2 (c9c0fe1).
     - ``test_crossings_fail_on_logic_driver`` on a two-clock netlist whose
       gate drives the crossing, the crossing report of every release seed
