.. ----------------------------------------------------------------------------
.. timebase.rst  Tick and slot counters, PPS discipline and holdover
.. ----------------------------------------------------------------------------

9.1 Slot Grid
=============

``timebase`` counts proc ticks of 10 ns in a free-running 32-bit counter and
exports it in binary and, registered, in Gray code for the capture stamps of
the link domains. A stamp lags the tick by ``STAMP_LATENCY``, 3 ticks, which
``symbol_align`` subtracts (section 8.1). The slot grid is a phase accumulator in ticks with 32
fraction bits. Every tick it advances by a rate of nominally one tick, and a
slot ends when the phase reaches the slot length of the setting in force. The
phase wraps in that cycle. One cycle later the slot number increments,
``slot_start`` is high for one cycle with the new number, and ``slot_tick``
holds the tick at which the slot began, the one before ``slot_start``. The
outputs follow the phase one cycle late to keep the slot-end compare off
their enables. A new SLOT_CONFIG value takes effect at the next slot start.

.. table:: Slot settings

   =======  ============  ============  =================
   Setting  Slot length   Ticks         Slots per second
   =======  ============  ============  =================
   0        1 ms          100,000       1,000
   1        0.5 ms        50,000        2,000
   2        0.25 ms       25,000        4,000
   3        0.125 ms      12,500        8,000
   =======  ============  ============  =================

Sixteen period counters, one for each period P from 1 to 16, count slots
modulo P. All of them restart at 0 in the slot whose number equals EPOCH_SLOT
and are valid from the cycle after ``slot_start``. They are packed into
``period_count`` with cnt_P in bits 4(P-1)+3 to 4(P-1).

A write of SLOT_LOAD with bit 16 set holds a slot number for the next step of
the grid (section 9.2). The free-running grid never takes it, so the host can
load it at any time before the first PPS edge, and the slot of that number
begins at the grid start that the edge sets. A pending load also makes the next
edge used step the grid in the locked state and at the end of a holdover,
where that edge would otherwise be slewed. The period counters take a loaded
step as any slot start: they restart at 0 when the loaded slot equals
EPOCH_SLOT and otherwise advance by one, and they follow the loaded number
again from the next slot numbered EPOCH_SLOT.

A write with bit 16 set is refused while the engine is enabled (CONTROL bit 0),
because neither the walk of ``symbol_align`` nor the period counters can
follow an arbitrary jump of the slot number under traffic. A refused write
leaves the held number and the pending bit unchanged and sets SLOT_LOAD bit 17,
which reads 1 until a write is accepted. The register bus answers the write
OK. A load pending when the engine is enabled is kept and taken at the next
step. If the loaded number then lies behind the slot that the aligner walks,
or 32,768 or more ahead of it, the walk starts again at the loaded slot without
slot-end items for the slots it leaves (section 8.1). A number less far ahead
is reached with one slot-end item per slot in between, each of which takes a
walk of ``window_map`` over all 512 users. When the loaded number lies more
than a few slots above the free-running one, the host should therefore enable
the engine only after the PPS edge.

9.2 PPS Discipline
==================

The PPS input passes a two-flop synchronizer, and its rising edge is taken
three cycles later. The grid is aligned to the edge, and the slot whose start
falls on the edge begins (``slot_tick``) four to five ticks after the pin
changes.

Every test of an edge against one second uses the PPS window of
W = 10,100 ticks either way. It is the oscillator tolerance of 100 ppm
(10,000 ticks over one second) plus a stated PPS edge error of 1 us
(100 ticks). The edge error allows 980 ns for the edge of the timing node's
PPS output and 20 ns for the input sampling, which places each of the two
edges of an interval anywhere within one tick. The window is compared
strictly, so an oscillator at its tolerance limit still takes an edge that is
late or early by up to 99 ticks. The states are listed below.

.. table:: Timebase states

   ========  =========================================================  =====
   State     Behaviour                                                  Code
   ========  =========================================================  =====
   Free      nominal rate, header steering on, no PPS edge seen         0
   Acquire   an edge has stepped the grid, a second edge is awaited     1
   Locked    rate from the measured second, phase error slewed          2
   Holdover  PPS lost, rate held, header steering on                    3
   ========  =========================================================  =====

In the locked state each edge used measures the ticks since the previous edge
used. The frequency error is averaged with weight 1/8
and sets the rate, and the grid's phase error at the edge, wrapped into half a
slot either way, is slewed out over the following second by adding it to the
same rate term. A phase error larger than SLEW_LIMIT is not slewed. In the
locked state such an edge is ignored (section 9.3), and an edge that ends a
holdover steps the grid instead. A pending SLOT_LOAD makes every edge used step
the grid. A step restarts the phase at once, and ``step`` is high with the
``slot_start`` that follows one cycle later. The rate is updated through a
multiply by 2^32 / 10^8 whose operand passes a second register that can be
placed beside the multiplier, and whose product is registered twice, once
beside the multiplier and once in the timebase, so a new rate takes effect
five proc cycles after the edge's decision.

The slot that a step starts is the one whose grid start lies nearest the
edge. An edge in the first half of a slot restarts that slot under the same
number, because the grid is ahead of the edge. An edge in the second half
starts the next number, also when the grid reaches that slot start between
the edge and the step, so a step never advances the number by more than one.
On a restart ``slot_start`` and ``step`` are high as for any step, and the
period counters keep their values. A SLOT_LOAD that is pending at a step
gives the number instead. Note that a unit which follows the grid by slot
number sees the restarted number a second time. ``symbol_align`` expects every
symbol of the restarted slot that it has not yet decided from the new slot
start, and it issues the slot-end item of the slot before a second time, which
closes the periods open at the step in ``window_map`` (sections 7.4 and 8.1).
Periods that start in the restarted slot close at the new end of their final
slot.

9.3 Edge Qualification
======================

Only an edge that is used can step or slew the grid, measure the frequency or
end a holdover. Every edge used, in every state, loads its grid phase into
PPS_PHASE_ERROR. The rules below make sure that a single spurious edge (a
glitch) cannot step the grid or end a holdover. An edge that is not used
becomes the candidate and replaces any earlier one, and an edge that is used
clears the candidate. An edge is confirmed by the candidate when one of the
following holds:

* it lies one second, within W, after the candidate, or
* it lies less than one second and W after the candidate, and its
  grid phase, wrapped into half a slot either way, is within REPEAT_LIMIT
  (100 ticks) of the candidate's.

The first rule is the one a returning PPS meets. The second accepts an edge
that repeats at the same place in the slot grid, which a PPS does while the
grid holds its frequency to within 1 ppm. It also lets a testbench return PPS
without simulating a whole second. Whether an edge is used depends on the
state, as listed below. "In the window" means one second, within W, after
the last edge used.

.. table:: Edges used in each state

   ========  ==============================================================
   State     Edge used
   ========  ==============================================================
   Free      every edge
   Acquire   an edge in the window, or a confirmed edge
   Locked    an edge in the window whose phase error is within SLEW_LIMIT
   Holdover  a confirmed edge
   ========  ==============================================================

An edge that is not used in the locked state is counted in PPS_STATE bits 15:8.
A PPS that returns after a holdover ends it at its second edge, one second
after the first. A PPS source that moves its phase by more than SLEW_LIMIT
while the timebase is locked is followed through a holdover. Its first moved
edge is ignored, the holdover starts PPS_TIMEOUT after the last edge used, and
the second moved edge, confirmed by the first, ends the holdover with a step
about one second after the move.

The effect of a single glitch between true edges is listed below. The first
edge after a reset is always used, so a glitch before it steps the grid, and
the true edges then correct the grid through the acquire state.

.. table:: Effect of a single glitch

   ========  ===============================  ===================================
   State     Glitch                           Effect
   ========  ===============================  ===================================
   Acquire   outside the window               becomes the candidate, grid
                                              unchanged, the next true edge
                                              still locks
   Acquire   in the window                    taken as the locking edge and
                                              stepped (a chance of 2 x 10^-4 for
                                              a glitch at a random time)
   Locked    outside the window, or in it     ignored and counted, grid
             with more than SLEW_LIMIT of     unchanged
             phase error
   Locked    within SLEW_LIMIT of the         taken as the edge and slewed, so
             expected edge                    the grid moves by at most 1,000
                                              ticks over one second and is
                                              slewed back at the next true edge
   Holdover  any                              becomes the candidate, holdover
                                              and grid unchanged
   ========  ===============================  ===================================

A glitch in holdover can confirm the true edge that follows it, when the true
edge repeats its grid phase. The holdover then ends on that true edge, which
is where it would have ended one second later.

A step cuts short every period open at the slot boundary where it lands, and
such a period can have its last pilot most of a slot before the step. The
timebase therefore announces a step that a held candidate would cause, so
that ``window_map`` closes those periods at their last pilot before the
boundary (section 7.4). A candidate would cause a step when it is confirmed in
the acquire state, or in holdover when no frequency was measured, its phase
error exceeds SLEW_LIMIT or a SLOT_LOAD is pending. Its confirming edge is
expected at its own grid phase, one slot later by the second rule or one
second later by the first, and a step at that edge keeps the slot K given
below.

.. table:: Step notices

   ====================================  =========================================
   Notice given                          Slot K named
   ====================================  =========================================
   two cycles after the edge is taken    the candidate's slot C if its wrapped
   as the candidate                      phase is 0 or more, otherwise C + 1
   three cycles after the slot start of  X + 1
   slot X when the candidate's tick
   plus one second lies 1.5 to 2.5
   slots after that slot start
   ====================================  =========================================

A notice is ``step_notice`` high for one cycle with the slot in
``notice_slot``. Whether the candidate would step is judged when the notice
is given, so a candidate taken in the locked state announces its one-second
edge when the timebase has entered holdover by then. A notice is given
whether or not the edge comes. A candidate that is never confirmed, or is
confirmed in another slot, leaves the periods closed at K, and the periods
open at the real step are closed as usual. A PPS that returns after a
holdover therefore cuts the open periods twice, at the slot named by the
notice of its first edge and at the step of its second edge.
The locking edge of the acquire state, which steps the grid one second after
the edge before it, and the first edge after a reset are not announced.

9.4 Holdover
============

PPS is declared lost when more than PPS_TIMEOUT ticks have passed since the
last edge used, one tick after the count passes it because the compare is
registered. This applies in the acquire and locked states, so every state
after the first edge can enter holdover. The reset value of PPS_TIMEOUT is
100,010,100 ticks, one second and the PPS window W. A testbench shortens it
by a register write, and a write takes effect at once, also against an edge that
is already older than the new value. In holdover the rate keeps the last
frequency estimate without its phase term, which is the nominal rate if no
second was ever measured. ``holdover`` is high until an edge returns, and
every order item decided meanwhile carries it to the reports.

A confirmed edge after a holdover from the locked state slews a phase error up
to SLEW_LIMIT and steps a larger one, and the state is locked again. After a
holdover entered from the acquire state there is no frequency to keep, so the
confirmed edge steps the grid and the timebase acquires again. Every
transition is listed below. A timeout is judged only in a cycle without an
edge, and a candidate never delays it.

.. table:: Timebase transitions

   ========  ===================================  ========  ======================================
   From      Event                                To        Action
   ========  ===================================  ========  ======================================
   any       reset                                Free      nominal rate, no frequency measured
   Free      edge                                 Acquire   step
   Acquire   edge in the window                   Locked    frequency error from the interval,
                                                            rate set, phase error kept, step
   Acquire   confirmed edge outside the window    Acquire   step
   Acquire   other edge                           Acquire   edge becomes the candidate
   Acquire   PPS_TIMEOUT after the last edge      Holdover  rate from the frequency error (nominal)
   Locked    edge in the window, phase error      Locked    frequency averaged, phase error
             within SLEW_LIMIT                              slewed, or stepped if a load is
                                                            pending
   Locked    other edge                           Locked    edge ignored, counted and made the
                                                            candidate
   Locked    PPS_TIMEOUT after the last edge      Holdover  rate from the frequency error alone
             used
   Holdover  confirmed edge, frequency            Locked    frequency kept, phase error slewed, or
             measured before                                stepped above SLEW_LIMIT or if a load
                                                            is pending
   Holdover  confirmed edge, no frequency         Acquire   step
             measured
   Holdover  other edge                           Holdover  edge becomes the candidate
   Holdover  each second without an edge,         Holdover  HOLDOVER_SECONDS incremented
             counted from the holdover start
   ========  ===================================  ========  ======================================

9.5 Header Steering in Holdover
===============================

In holdover the local oscillator and the front end drift apart. At 0.1 ppm this
is 8 us in 80 s, which is the whole missing-symbol budget, so without a
correction every symbol would be declared missing. The grid is therefore
steered by the received headers while the timebase is in holdover or has
never seen a PPS edge. ``symbol_align`` sends one error per cycle in which it
takes or drops header events, on time or late, for a symbol that is one of
the last four scheduled ones. The error is the stamp minus the expected
arrival (``steer_error``, saturated to 16 bits). Both links' events of a
symbol are normally taken in the same cycle, and the left link's stamp is
then used. A link whose event is taken in another cycle sends an error of
its own.

At most one error per slot steers the grid. The error used is the first one
that arrives while steering is on, counted from the cycle in which
``slot_start`` is high. From the cycle after it arrives it moves the grid by
1/16 of itself, later for a late header, and every further error is ignored until the next
``slot_start``. After a reset the first error is used without waiting for a
slot start. An error that arrives while steering is off is not used and
leaves the slot's turn open, so the first error after the timebase enters
holdover is used in the slot where that happens. STEER_ERROR holds the last
error used. Steering is enabled by PPS_CONTROL bit 1 and has no effect in
the acquire and locked states.

The expected arrival is counted from the start of the symbol's slot, which a
move cannot change, so every error of a slot carries the same grid error.
If each of k errors were used, the slot would move the grid by k/16 of that
error, which overshoots above 16 headers a slot and diverges above 32. With
one error per slot the grid error e after slot n follows
e(n+1) = (15/16) e(n) + d, where d is the drift of the front end against the
grid in one slot. The loop gain is 1/16 per slot at any load, and the error
settles at 16 d without overshoot. At 0.1 ppm on the 1 ms setting d is
0.01 tick and the lag is 0.16 tick. The first error after a slot start can
come from a late header of the slot before, and it then carries the grid
error of one slot earlier. With that delay the poles of the loop lie at
0.93 and 0.07, so it stays stable and free of overshoot.

9.6 Registers
=============

The timebase registers sit at 0x0030 + offset and are listed below. A write
to a read-only offset or to offsets 9 to 15 is answered with BAD_ADDRESS and
has no effect, and a read of offsets 9 to 15 returns 0.

.. table:: Timebase registers

   ======  ================  ======  ==========================================
   Offset  Name              Access  Bits
   ======  ================  ======  ==========================================
   0       PPS_CONTROL       RW      [0] PPS enable (1), [1] steering enable (1)
   1       PPS_STATE         RO      [1:0] state, [2] PPS valid, [3] holdover,
                                     [15:8] ignored edges, saturating
   2       PPS_PHASE_ERROR   RO      grid phase at the last edge used, signed
                                     ticks
   3       PPS_FREQ_ERROR    RO      averaged ticks per second minus 10^8,
                                     signed
   4       SLOT_LOAD         RW      write [16] go, [15:0] slot; read [17]
                                     refused, [16] pending, [15:0] slot
   5       SLEW_LIMIT        RW      [15:0] largest phase error slewed, ticks
                                     (1,000)
   6       HOLDOVER_SECONDS  RO      seconds in holdover, saturating
   7       STEER_ERROR       RO      last header error used, signed ticks
   8       PPS_TIMEOUT       RW      ticks after the last edge used at which
                                     PPS is lost (100,010,100)
   ======  ================  ======  ==========================================

9.7 Verification
================

The unit test runs the timebase with the second shortened to 10^6 ticks and
the error figures scaled to keep the real ticks per second. Slots are 12,500
ticks long (setting 3). The PPS window keeps the unscaled edge error, so it
is 2,100 ticks, the production PPS_TIMEOUT reads 1,002,100, and the holdover
cases write 30,000. The test checks the slot length, the period
counters over 190 slots from the epoch, the Gray export, lock to a PPS whose
second is 500 ticks long, a phase error within 2 ticks at the fourth edge, the
holdover grid against the PPS grid after one second, the steering against
headers from a front end drifting 100 ticks per second, and a step exactly
when the error on the PPS return exceeds the slew limit. It then runs the
short timeout. Holdover must start 30,000 to 30,010 ticks after the pin edge
of the last edge used, from the locked state past an ignored edge and, after a
reset, from the acquire state. HOLDOVER_SECONDS must read 0 just after the
holdover from locked and 1 one second into the holdover from acquire, where a
header error must also reach STEER_ERROR. The free state must stay free
without an edge. The return after a holdover from acquire must leave the
timebase acquiring, and the next edge one second later must lock it.

Every return is a pair of edges, and the first edge of each pair must leave
the grid and the holdover unchanged. The return after the steering check is
confirmed by an edge one second and 500 ticks after its first edge, which is
too far from the first edge's grid phase for the second rule. The other
returns are confirmed
by an edge at the same offset into the next slot (5,000, 5,300 and 200
ticks). The 5,300-tick pair follows a first edge at 6,000 ticks, which the
edge at 5,300 ticks must not confirm. Each confirmed return must step the grid once, with the new slot starting 3
to 6 ticks after the pin. Three single edges must leave the grid alone: one
1,500 ticks before the expected edge while locked (in the window, above the
slew limit), one far from one second while locked, and one 9,000 ticks into a
slot in the acquire state. The holdover from acquire is still timed from the
first edge.

Every step must give the slot number that the edge defines, and the period
counters must move by the same number of slots. The first edge and the
returns at 5,000 and 5,300 ticks fall in the first half of a slot and must
keep the number. Two further steps after a reset check the ends of a slot. A
first edge 12,497 ticks into a slot (the grid starts its next slot between
the edge and the step) must advance the number by one. A return from a
holdover entered from acquire, 200 ticks into a slot, must keep it. The
second is the case of a grid steered ahead of a slow front end.

Two runs from a reset check the window. An edge one second plus 2,095 ticks
after the first (the tolerance and 95 ticks of edge error) must lock the
timebase, and one at 2,105 ticks must find it already in holdover.

Every step notice is checked against the step that follows it. The
candidate of the return at 3,000 ticks (holdover from locked, above the slew
limit) must give one notice at once and one 1.4 to 2.6 slots before its
second, and the second must name the slot that the step keeps. The first
edges at 5,000 ticks (holdover from locked) and 6,000 and 5,300 ticks
(holdover from acquire) must name their own slot, which the step one slot
later keeps, and the glitch 9,000 ticks into a slot in the acquire state the
next one. The glitch in the window while locked and the edge far from one
second while locked must give no notice.

The last part checks SLOT_LOAD. A load written in slot 3 must still be
pending after three free-running slot ends, and a second write with the
engine enabled must set bit 17 and change nothing else. The first edge must
then start slot 40, the load written before it, 3 to 6 ticks after the pin.
A load written in the acquire state must be taken by the locking edge one
second later, and a load written in the locked state must make the next edge
(1 tick of phase error) step the grid to the loaded slot.

The run of ``make test-align-timebase`` at commit f57c6b6 passed 63 checks,
the 52 below with the same figures, the two window checks and nine checks of
the step notices. A copy with no edge error in the window failed the
PPS_TIMEOUT read-back and the edge at 2,095 ticks, and a copy that never
gives a notice failed the seven checks that expect one. The run of
``make test-align-timebase`` at commit 36af409 gave the results below, 52
checks passed. The run at commit 7b30e4e, which steers
from one header error per slot, passed the same 52 checks with the same
figures, because the test sends one error per slot.

.. table:: Timebase test results

   ===========================================  ============  ==========
   Check                                        Result        Limit
   ===========================================  ============  ==========
   Holdover grid error after 1 s                0.5 ticks     3 ticks
   Steered error, last 60 slots                 21.1 ticks    30 ticks
   Same drift without steering, 1.5 s           150 ticks     --
   Return error and steps                       3,506, 1      step above
                                                              1,000
   Holdover from locked, ticks after the edge   30,007        30,000 to
                                                              30,010
   Holdover from acquire, ticks after the edge  30,007        30,000 to
                                                              30,010
   Slot start after a returning pin edge        5 ticks       3 to 6
   Steps on a single edge (eight cases)         0             0
   Slot number after a step, first half         unchanged     unchanged
   Slot number, edge 3 ticks before a start     +1, 2 starts  +1
   Loaded slot at the first edge, slot start    40, 5 ticks   40, 3 to 6
   Loaded slot at a locked edge                 60            60
   ===========================================  ============  ==========

The full-length second was run once at commit b9d8573 (5 s simulated, about
nine minutes) and gave 0.9 ticks of holdover error and 4.9 ticks of steered
error against a front end 20 ppm off. The loop lag grows with the drift per
header, so it scales from these runs to the real 0.1 ppm without a further
run. It was not run again after the edge qualification.

Each check was seen to fail on a copy of the RTL with one planted change. The
changes below were run against the test of commit b9d8573. The copy that
takes the next slot number at every step is the timebase before that commit.

.. table:: Planted changes in the timebase, test of commit b9d8573

   ==============================================  ========================================
   Change                                          Failing checks
   ==============================================  ========================================
   timeout judged in the locked state only         holdover from acquire and the checks
                                                   made in that holdover
   fixed timeout in place of PPS_TIMEOUT           both short-timeout holdovers and the
                                                   checks that follow each
   PPS_TIMEOUT decoded at offset 9                 read-back, both short-timeout holdovers
                                                   and the checks that follow each
   return from holdover locks without a frequency  holdover to acquire
   no step on a return above SLEW_LIMIT            both return-step checks
   ignored edge taken as the last edge used        holdover from locked past that edge
   holdover seconds counted from one second after  both HOLDOVER_SECONDS checks
   the last edge
   steering in the free state only                 steering check, steering in a holdover
                                                   from acquire
   every step takes the next slot number           the five slot-number checks
   period counters advanced on a restart           the four checks of number and counters
                                                   after a step
   ==============================================  ========================================

The changes below were run against the test of commit 36af409. These
copies were built and run by hand and are not part of CI.

.. table:: Planted changes in the timebase, test of commit 36af409

   ==============================================  ========================================
   Change                                          Failing checks (of 52)
   ==============================================  ========================================
   load taken at every slot end                    5, the load held over slot ends and every
                                                   loaded slot
   load accepted with the engine enabled           3, the refusal and the first loaded slot
   no step for a load pending in lock              1, the loaded slot at a locked edge
   any edge ends a holdover                        8, every first edge of a return and the
                                                   steps and return error that follow
   every edge steps the grid in acquire            2, the glitch in acquire and the holdover
                                                   timed from the first edge
   lock takes in-window edges above SLEW_LIMIT     4, the in-window glitch and the holdover
                                                   and steering checks behind it
   no one-second confirmation                      4, the return 500 ticks off the grid
                                                   phase and the holdover checks behind it
   no confirmation by grid phase                   6, the returns confirmed one slot later
                                                   and the lock that follows one of them
   ==============================================  ========================================
