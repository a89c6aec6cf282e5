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
     - model test ``test_comb_windows_no_alias``; top-level case
       ``comb2_n512``
   * - R2
     - A user whose last sounding slot is not its period's last slot, or a
       released user number, never receives a last-flagged update, so no
       report leaves and the next period adds onto the old sums.
     - major
     - Periods also close by a slot-end flush, a null pass for a missing
       final symbol and a host release. The final position of each user is
       a per-user setting counted by per-user period counters.
     - top-level cases ``sparse_sounding`` and ``user_release`` (open)
   * - R3
     - A timing command assumed to take effect a fixed number of slots after
       it is queued takes effect 8 slots later when the first HARQ
       transmission is lost, so a restart at the assumed slot leaves two
       peaks 8 bins apart in one window.
     - major
     - The host confirms each command with the slot at which it takes effect.
       The first update at or after that slot restarts the period.
     - top-level case ``ta_confirm_late`` (open)
   * - R4
     - A capture stamp in 10 ns ticks with 20 ppm between link and processing
       clocks has a 2.89 ns RMS error, 0.36 bin at 0.125 ms slots, against a
       bar of 1/8 bin.
     - major
     - The sub-bin delay is referenced to the front end's FFT window offset
       in the header. The 5 ns stamp places the symbol, drives the
       missing-symbol check and gives the link latency, and its error in bins
       is stated for every slot setting.
     - accuracy study, stamp table; top-level case ``drift_100ppm``
   * - R5
     - SINR computed from the summed profile alone is wrong when the pilot
       width changes within a period. With 72 elements in three slots and 576
       in one, the right divisor is 438.5, and the largest or the mean width
       gives -1.2 dB or +3.5 dB of error.
     - major
     - Each update carries N and the antenna count, and the per-user sums of
       A x N and A x N^2 normalise the SINR.
     - accuracy study, mixed-width rows; model test
       ``test_sinr_mixed_widths``
   * - R6
     - A lagging link never rejoins, because the running link's symbol is
       released before the lagging header arrives. With both links out, the
       first to relock has nothing to match.
     - critical
     - A link in admission makes the running link's release wait up to the
       4 us skew limit. With no link running, admission is against the
       schedule.
     - Murphi model of link alignment; top-level case ``rejoin`` (open)
   * - R7
     - A map change at a slot boundary reaches the window lookup of the
       previous slot's last symbol 20 to 31 us later and files one user's
       final window under another.
     - major
     - Map, per-user settings and descriptors are double-banked and committed
       at a named slot. The bank bit travels with each symbol.
     - top-level case ``bank_commit_in_flight`` (open)
   * - R8
     - A missing symbol on a live link is only noticed at the next header,
       up to 1 ms later, and a header that skips k symbols asks for k null
       passes at once.
     - major
     - Every scheduled symbol times out at its expected arrival plus the skew
       limit and a margin. Null items are queued in symbol order and each
       reserves two lane frames.
     - top-level case ``missing_symbol`` (open); latency checked on every
       report
   * - R9
     - A register read of a link whose forwarded clock has stopped never
       completes, so the register bus and the command parser hang.
     - major
     - Accesses to a link that is not running are refused at once, every link
       access times out with an error status, and both halves of the
       handshake reset together.
     - host unit test of the refused and timed-out access; top-level case
       ``link_register_clock_stopped`` (open)
   * - R10
     - Resetting one side of a dual-clock FIFO alone replays stale words:
       748 stale report words, or old link headers marked as good.
     - major
     - Every dual-clock FIFO resets as one unit and shows neither valid nor
       ready until both sides are out of reset. ``symbol_align`` discards
       words up to the next record after a FIFO reset.
     - FIFO unit test of one-sided resets; top-level case
       ``domain_resets`` (open)
   * - R11
     - The 36-bit profile word overflows for a strong user over a 16-slot
       period at full load, which pulls the delay toward the half-bin point.
     - major
     - A per-user right shift in ``window_map``, chosen from the largest
       number of updates the period can hold, is carried in the report.
     - accuracy study, full-scale row; top-level case ``full_scale_16slot``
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
