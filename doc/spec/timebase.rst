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
slot number then increments, ``slot_start`` is high for one cycle with the new
number, and ``slot_tick`` holds the tick of that cycle. A new SLOT_CONFIG value
takes effect at the next slot start.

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

A write of SLOT_LOAD with bit 16 set gives the number of the next slot that
starts. The host loads it before the first PPS edge, so the slot of that number
begins at the edge.

9.2 PPS Discipline
==================

The PPS input passes a two-flop synchronizer, and its rising edge is taken
three cycles later. The grid is aligned to the edge: the slot whose start falls
on the edge begins four to five ticks after the pin changes. The states are
listed below.

.. table:: Timebase states

   ========  =========================================================  =====
   State     Behaviour                                                  Code
   ========  =========================================================  =====
   Free      nominal rate, header steering on, no PPS edge seen         0
   Acquire   an edge has stepped the grid, a second edge is awaited     1
   Locked    rate from the measured second, phase error slewed          2
   Holdover  PPS lost, rate held, header steering on                    3
   ========  =========================================================  =====

In the locked state each edge measures the ticks since the previous edge used.
An edge more than 10,000 ticks away from one second is ignored and counted,
and it is not an edge used. The frequency error is averaged with weight 1/8
and sets the rate, and the grid's phase error at the edge, wrapped into half a
slot either way, is slewed out over the following second by adding it to the
same rate term. A phase error larger than SLEW_LIMIT is stepped instead. The
edge then starts a slot at once, and ``step`` is high with that
``slot_start``. The rate is updated through one registered multiply by
2^32 / 10^8.

The slot that a step starts is the one whose grid start lies nearest the
edge. An edge in the first half of a slot restarts that slot under the same
number, because the grid is ahead of the edge. An edge in the second half
starts the next number, also when the grid reaches that slot start between
the edge and the step, so a step never advances the number by more than one.
On a restart ``slot_start`` and ``step`` are high as for any step, and the
period counters keep their values. A SLOT_LOAD that is pending at a step
gives the number instead. Note that a unit which follows the grid by slot
number sees the restarted number a second time.

PPS is declared lost when more than PPS_TIMEOUT ticks have passed since the
last edge used. This applies in the acquire and locked states, so every state
after the first edge can enter holdover. The reset value of PPS_TIMEOUT is
100,010,000 ticks (one second and 100 us). A testbench shortens it by a
register write, and a write takes effect at once, also against an edge that
is already older than the new value. In holdover the rate keeps the last
frequency estimate without its phase term, which is the nominal rate if no
second was ever measured. ``holdover`` is high until an edge returns, and
every order item decided meanwhile carries it to the reports.

A returning edge after a holdover from the locked state slews a small phase
error and steps a large one, as in the locked state, and the state is locked
again. After a holdover entered from the acquire state there is no frequency
to keep, so the returning edge steps the grid and the timebase acquires
again. Every transition is listed below. A timeout is judged only in a cycle
without an edge.

.. table:: Timebase transitions

   ========  ===================================  ========  ======================================
   From      Event                                To        Action
   ========  ===================================  ========  ======================================
   any       reset                                Free      nominal rate, no frequency measured
   Free      edge                                 Acquire   step
   Acquire   edge, interval within 10,000 ticks   Locked    frequency error from the interval,
             of one second                                  rate set, phase error kept, step
   Acquire   edge, interval outside the window    Acquire   step
   Acquire   PPS_TIMEOUT after the last edge      Holdover  rate from the frequency error (nominal)
   Locked    edge within the window               Locked    frequency averaged, phase error
                                                            slewed, or stepped above SLEW_LIMIT
   Locked    edge outside the window              Locked    edge ignored and counted
   Locked    PPS_TIMEOUT after the last edge      Holdover  rate from the frequency error alone
             used
   Holdover  edge, frequency measured before      Locked    frequency kept, phase error slewed, or
                                                            stepped above SLEW_LIMIT
   Holdover  edge, no frequency measured          Acquire   step
   Holdover  each second without an edge,         Holdover  HOLDOVER_SECONDS incremented
             counted from the holdover start
   ========  ===================================  ========  ======================================

9.3 Header Steering in Holdover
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
then used, so such a symbol steers the grid once. A link whose event is
taken in another cycle sends an error of its own. Each error moves the grid
by 1/16 of itself, later for a late header. At one header per slot the loop
follows a drift of 0.1 ppm with a lag far below one tick. Steering is enabled
by PPS_CONTROL bit 1 and has no effect while the timebase is locked.

9.4 Registers
=============

The timebase registers sit at 0x0030 + offset and are listed below.

.. table:: Timebase registers

   ======  ================  ======  ==========================================
   Offset  Name              Access  Bits
   ======  ================  ======  ==========================================
   0       PPS_CONTROL       RW      [0] PPS enable (1), [1] steering enable (1)
   1       PPS_STATE         RO      [1:0] state, [2] PPS valid, [3] holdover,
                                     [15:8] ignored edges, saturating
   2       PPS_PHASE_ERROR   RO      grid phase at the last edge, signed ticks
   3       PPS_FREQ_ERROR    RO      averaged ticks per second minus 10^8,
                                     signed
   4       SLOT_LOAD         RW      write [16] go, [15:0] slot; read [16]
                                     pending, [15:0] slot
   5       SLEW_LIMIT        RW      [15:0] largest phase error slewed, ticks
                                     (1,000)
   6       HOLDOVER_SECONDS  RO      seconds in holdover, saturating
   7       STEER_ERROR       RO      last header error used, signed ticks
   8       PPS_TIMEOUT       RW      ticks after the last edge used at which
                                     PPS is lost (100,010,000)
   ======  ================  ======  ==========================================

9.5 Verification
================

The unit test runs the timebase with the second shortened to 10^6 ticks and
the error figures scaled to keep the real ticks per second. Slots are 12,500
ticks long (setting 3). The production PPS_TIMEOUT then reads 1,002,000, and
the holdover cases write 30,000. The test checks the slot length, the period
counters over 190 slots from the epoch, the Gray export, lock to a PPS whose
second is 500 ticks long, a phase error within 2 ticks at the fourth edge, the
holdover grid against the PPS grid after one second, the steering against
headers from a front end drifting 100 ticks per second, and a step exactly
when the error on the PPS return
exceeds the slew limit. It then runs the short timeout. Holdover must start
30,000 to 30,010 ticks after the pin edge of the last edge used, from the
locked state past an ignored edge and, after a reset, from the acquire state.
HOLDOVER_SECONDS must read 0 just after the holdover from locked and 1 one
second into the holdover from acquire, where a header error must also reach
STEER_ERROR. The free state must stay free without an edge. Each return is
placed 5,000 or 6,000 ticks into a slot and must step the grid once, with the
new slot starting 3 to 6 ticks after the pin. The return after a holdover from
acquire must leave the timebase acquiring, and the next edge one second later
must lock it.

Every step must give the slot number that the edge defines, and the period
counters must move by the same number of slots. The first edge and both
returns above fall in the first half of a slot and must keep the number. Two
further steps after a reset check the ends of a slot. A first edge 12,497
ticks into a slot (the grid starts its next slot between the edge and the
step) must advance the number by one. A return from a holdover entered from
acquire, 200 ticks into a slot, must keep it. The second is the case of a
grid steered ahead of a slow front end. The run of ``make
test-align-timebase`` at commit b9d8573 gave the results below, 38 checks
passed.

.. table:: Timebase test results

   ===========================================  ============  ==========
   Check                                        Result        Limit
   ===========================================  ============  ==========
   Holdover grid error after 1 s                0.5 ticks     3 ticks
   Steered error, last 60 slots                 21.1 ticks    30 ticks
   Same drift without steering, 1.5 s           150 ticks     --
   Return error and steps                       3,005, 1      step above
                                                              1,000
   Holdover from locked, ticks after the edge   30,007        30,000 to
                                                              30,010
   Holdover from acquire, ticks after the edge  30,007        30,000 to
                                                              30,010
   Slot start after a returning pin edge        5 ticks       3 to 6
   Slot number after a step, first half         unchanged     unchanged
   Slot number, edge 3 ticks before a start     +1, 2 starts  +1
   ===========================================  ============  ==========

The full-length second was run once (5 s simulated, about nine minutes) and
gave 0.9 ticks of holdover error and 4.9 ticks of steered error against a
front end 20 ppm off. The loop lag grows with the drift per header, so it
scales from these runs to the real 0.1 ppm without a further run.

Each holdover and step check was seen to fail on a copy of the RTL with one
planted change, listed below. The copy that takes the next slot number at
every step is the timebase before commit b9d8573. These copies were built and
run by hand and are not part of CI.

.. table:: Planted changes in the timebase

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
