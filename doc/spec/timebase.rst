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
on the edge begins four to five ticks after the pin changes. The states are as
follows.

.. table:: Timebase states

   ========  ===========================================================  =====
   State     Behaviour                                                    Code
   ========  ===========================================================  =====
   Free      nominal rate, header steering on, no PPS seen                0
   Acquire   first edge stepped the grid, waits for a second edge         1
   Locked    rate from the measured second, phase error slewed            2
   Holdover  no edge for 1 s + 100 us, rate held, header steering on      3
   ========  ===========================================================  =====

In the locked state each edge measures the ticks since the previous edge. An
edge more than 10,000 ticks away from one second is ignored and counted. The
frequency error is averaged with weight 1/8 and sets the rate, and the grid's
phase error at the edge, wrapped into half a slot either way, is slewed out
over the following second by adding it to the same rate term. A phase error
larger than SLEW_LIMIT is stepped instead: the edge starts a new slot at once
and ``step`` is high with that ``slot_start``. The rate is updated through one
registered multiply by 2^32 / 10^8.

When no edge arrives within one second and 100 us, the timebase enters
holdover and keeps the last frequency estimate without its phase term.
``holdover`` is high until an edge returns, and every order item decided
meanwhile carries it to the reports. On return a small phase error is slewed
out and a large one stepped, as in the locked state.

9.3 Header Steering in Holdover
===============================

In holdover the local oscillator and the front end drift apart. At 0.1 ppm this
is 8 us in 80 s, which is the whole missing-symbol budget, so without a
correction every symbol would be declared missing. The grid is therefore
steered by the received headers while the timebase is in holdover or has
never seen a PPS edge. For every header event that ``symbol_align`` takes or
drops, whether on time or late, and whose symbol is one of the last four
scheduled ones, it sends the stamp minus the expected arrival (``steer_error``,
saturated to 16 bits). Each such error moves the grid by 1/16 of itself, later
for a late header. At one header per slot the loop follows a drift of 0.1 ppm
with a lag far below one tick. Steering is enabled by PPS_CONTROL bit 1 and
has no effect while the timebase is locked.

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
   ======  ================  ======  ==========================================

9.5 Verification
================

The unit test runs the timebase with the second shortened to 10^6 ticks and
the error figures scaled to keep the real ticks per second. It checks the slot
length, the period counters over 190 slots from the epoch, the Gray export,
lock to a PPS whose second is 500 ticks long, a phase error within 2 ticks at
the fourth edge, the holdover grid against the PPS grid after one second, the
steering against headers from a front end drifting 100 ticks per second, and a
step exactly when the error on the PPS return exceeds the slew limit. The last
run gave the results below.

.. table:: Timebase test results

   ===========================================  ============  ==========
   Check                                        Result        Limit
   ===========================================  ============  ==========
   Holdover grid error after 1 s                0.5 ticks     3 ticks
   Steered error, last 60 slots                 21.1 ticks    30 ticks
   Same drift without steering, 1.5 s           150 ticks     --
   Return error and steps                       3,003, 1      step above
                                                              1,000
   ===========================================  ============  ==========

The full-length second was run once (5 s simulated, about nine minutes) and
gave 0.9 ticks of holdover error and 4.9 ticks of steered error against a
front end 20 ppm off. The loop lag grows with the drift per header, so it
scales from these runs to the real 0.1 ppm without a further run.
