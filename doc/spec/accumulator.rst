.. ----------------------------------------------------------------------------
.. accumulator.rst  Profile accumulator pipeline and its model check
.. ----------------------------------------------------------------------------

Profile store
=============

The profile store holds the accumulated power of every user's 64-bin window.
It is 64 blocks of 512 words by 36 bits, one inferred DP16KD each. Block j
holds bin j of every user and is addressed by the user number, so an update
touches exactly one word. ``profile_acc`` takes at most one update per cycle
from ``window_map`` and never stalls. Each update is read, added and written
back through one pipeline shared by all 64 blocks, and every update still in
flight is forwarded, so back-to-back updates to one word are exact.

The arithmetic is that of the data path rules. An update with the restart
flag writes its power, any other adds its power to the word and saturates at
2^36 - 1. An update with the last flag emits the new value to the estimator
and writes zero, so a period always starts from an empty word and the store
needs no readout port. A saturated word is emitted as 36'hF_FFFF_FFFF.

The ports are listed below. All are synchronous to proc.

=====================  =====  =========  ===============================================
Port                   Width  Direction  Function
=====================  =====  =========  ===============================================
``clk``                1      in         proc clock
``rst``                1      in         proc reset, synchronous
``acc_ready``          1      out        store cleared, updates are taken
``upd_valid``          1      in         update present
``upd_user``           9      in         user, the word address
``upd_block``          6      in         block, the bin in the window
``upd_power``          36     in         power to add
``upd_restart``        1      in         overwrite the word with the power
``upd_last``           1      in         emit the new value and write zero
``upd_row``            4      in         row of the batch, passed to the emit
``upd_batch_end``      1      in         end of a burst, null pass or flush batch
``emit_valid``         1      out        final sum of a last-flagged update
``emit_row``           4      out        ``upd_row`` of that update
``emit_block``         6      out        ``upd_block`` of that update
``emit_value``         36     out        final sum
``emit_batch_end``     1      out        ``upd_batch_end`` delayed by the latency
=====================  =====  =========  ===============================================

Timing
======

The latency from ``upd_valid`` to ``emit_valid`` is exactly 8 cycles for
every update, whatever the stream holds. ``upd_batch_end`` takes the same 8
cycles, whether or not it comes with an update, so ``emit_batch_end`` comes
in the cycle of the last emit of its batch or later. An emit in the same
cycle as ``emit_batch_end`` belongs to the batch that ends there.

The pipeline stages are given below. Stage s holds an update s cycles after
it entered the input register.

=====  ==========================================================================
Stage  Function
=====  ==========================================================================
0      input register, word compared with the seven updates ahead of it
1      read address, block selects by quadrant
2      read address and the 64 block selects. The blocks sample the address
       at the end of the stage.
3      block output, forced to zero unless the block is selected, and a
       register next to each block
4      OR of sixteen blocks into four quadrant registers
5      OR of the quadrants merged with the forwarded value into the operand
6      add and saturate into the sum register, written value and emit registers
7      emit outputs, write address and data, block enables by quadrant
8      write address, data and the 64 enables, shared with the clear walk
9      the blocks take the write at the end of the stage
10-12  written values kept for forwarding only
=====  ==========================================================================

Forwarding
==========

An update is read at the end of stage 2 and written at the end of stage 9, so
the seven updates that entered in the seven cycles before it are not yet in
the store. In stage 0 its word is compared with those seven, and the nearest
one with the same word supplies the old value.

* At distance 1 the old value is taken from the sum register straight into
  the adder. If that update was last-flagged its word now holds zero, and the
  new update is treated as a restart.
* At distances 2 to 7 the old value is the value that update writes (zero
  after a last flag), taken from stages 7 to 12.
* Otherwise the store is read.

A block gives no defined data when one address is read and written on the
same edge. That is distance 7, which is always forwarded, so the block read is
deselected and the blocks carry no bypass logic.

Reset and clear
===============

A proc reset clears the valid bits of the pipeline, so updates in flight are
dropped with no emit and no write. ``acc_ready`` falls in the cycle after the
first reset cycle. When the reset ends, a walk writes zero at one address in
all 64 blocks per cycle for 512 cycles. ``acc_ready`` rises 513 cycles after
the last reset cycle, and the update in that cycle is the first one taken.
An update or batch end presented while ``acc_ready`` is low is ignored, so the
source must hold its first symbol until ``acc_ready`` is high.

Model check
===========

The pipeline was checked with a Murphi model (``formal/profile_acc.m``,
``make model-acc``) before the RTL was written. The model is cycle by cycle.
It reads and writes the store at the ends of the same stages as the RTL and
has its forwarding compare and priority, the block selects, the block
registers and OR, the sum register and the chain of written values. It runs
at the smallest size at which updates collide: 2 users, 2 blocks and 2-bit
words that saturate at 3. The store is undefined after reset until the clear
walk has written it, and a read of a word on the edge it is written gives an
undefined value, so any use of either is an error.

The source follows the rules of the real stream. A symbol is a burst of two
runs, one per block in order, and each run has two window slots whose users,
restart and last flags are chosen once per symbol. The other windows of a run
are stood for by a gap of 0 to 6 idle cycles between the two slots, so the
two slots meet at every distance from 1 to 7. A user with both slots is a
multi-port user. A flush is one last-flagged zero-power update per block. The
batch end comes with the last update or in a later idle cycle. A proc reset
can come in any cycle.

The model fixed the following choices before the RTL was written.

* The store is read at the end of stage 2 and written at the end of stage 9,
  so seven updates are forwarded, and the nearest one with the same word
  wins.
* The forwarded value is the value written, zero after a last flag. At
  distance 1 a last-flagged update turns the next one into a restart, so
  the adder loop holds no zero multiplexer.
* The blocks have no bypass. A read that meets a write of its address is
  deselected, because it is always forwarded.
* The batch end travels on its own bit, apart from the update's valid bit.
* Updates and batch ends while the store is cleared are ignored, and the
  source waits for ``acc_ready``.

Each update's expected emit and each batch end are queued when the update
enters, from a reference that holds the sum each word must have. The checks
are listed below.

====================================  ===============================================
Property                              Check
====================================  ===============================================
Data                                  every emit has the word and value of the
                                      reference, and the store equals the reference
                                      whenever the pipeline is empty
Order                                 emits and batch ends leave in the order their
                                      updates entered, each batch end after every
                                      emit of its batch
Latency, no loss                      each leaves exactly 7 stages after entry
Defined data                          no selected read of an uncleared word or of a
                                      word written on the same edge
Deadlock                              a state with no successor is an error
====================================  ===============================================

The result is given below for 4 threads. The run time depends on the load of
the machine.

===============================================  ==========================
Run                                              Result
===============================================  ==========================
Model                                            9,279,899 states, no error,
                                                 65 to 223 s
Copy with the distance-4 compare dropped         "emitted value differs from
                                                 the reference", 7 s
===============================================  ==========================

The model leaves out the following, to stay under five minutes.

* Power is 1 in a symbol and 0 in a flush. With powers 1 and 2 and no
  spacing between batches, a run had passed 17.7 M states after 267 s
  without finishing.
* A batch starts only when stages 0 to 3 hold no update, so two batches meet
  at distance 5 or more. With no spacing and power 1 a run had passed
  10.9 M states after 117 s without finishing.
* Under the stream rules a word never meets a last-flagged update of the same
  word one cycle earlier, because the last flag is on a user's final window.
  That path (the restart at distance 1) is therefore not reached. A copy with
  it broken passes the model and fails the unit test.
* The row field and the 36-bit width are not modelled, and the tree is two
  block registers and one OR level.

Counterexamples
===============

Each counterexample found while the model was written is kept as an update
case in ``tests/cases/profile_acc/``, converted from the trace by
``tb/unit/acc/trace_to_case.py``, and the unit testbench replays it. The
cases are given below.

========================  ===========================================================
Case                      Fault that the trace showed
========================  ===========================================================
``batch_end_idle``        a batch end on an idle cycle was dropped with the idle
                          stage fields, so it never left
``fwd_distance4``         the compare at distance 4 dropped, the emit misses the
                          earlier update's power
``fwd_distance7``         the compare at distance 7 dropped, the block is read on
                          the edge it is written
========================  ===========================================================

The first was a fault of the model's own stage trimming and led to the rule
that ``upd_batch_end`` travels independently of ``upd_valid``. The other two
were planted to show the model's reach.

Verification
============

The unit testbench (``make test-acc``) replays cycle-exact update streams
into ``profile_acc`` and compares every emit, batch end and ``acc_ready``
change, with its cycle, against the reference model of the store. A selected
read of a block address written on the same edge fails the test. Every case
ends with a flush of every word it touched, so the final store is compared
too. Four random streams hold symbols with multi-port users, flushes, short
gaps, 4,520 cycles of scrambled updates on two or three users and two or
three blocks, a reset in
mid-traffic, an update in the first cycle after the reset ends and in the
last cycle before ``acc_ready`` rises. The cases run in Verilator, and the
counterexample cases and the first random stream run again in Icarus, where
an unknown value on ``emit_valid``, ``emit_batch_end`` or ``acc_ready`` in
any cycle after the first reset fails the test. The results are given
below.

===========================================  ===================================
Run                                          Result
===========================================  ===================================
Three counterexample cases and four random   all pass, 53,688 cycles,
streams                                      8,175 emits of which 3,038
                                             saturated, 1,155 batch ends
Same-word updates at distances 1 to 7        4,634  4,958  3,437  2,736  2,386
                                             1,448  1,026
Copy with the distance-4 choice dropped      5 of 7 cases fail
Copy with the distance-1 last rule dropped   4 of 7 cases fail
Copy with the distance-7 compare dropped     5 of 7 cases fail
Copy with batch end gated by valid           7 of 7 cases fail
Four-state run, all four cases               all pass
Copy with no reset of ``acc_ready``, Icarus  fails, unknown output in cycle 0
===========================================  ===================================

Out-of-context timing
=====================

``make ooc-acc`` synthesizes ``profile_acc`` alone and places it on three
seeds side by side at speed grade 8 against 133 MHz. The results are given
below. The worst path is the block output (4.26 ns clock to output) and its
route to the register of that block, except on seed 1, where it is the
forwarding compare.

=====  ===========  ============  =====  =========
Seed   Fmax (MHz)   LUT4          FF     DP16KD
=====  ===========  ============  =====  =========
1      168.72       1,422         3,529  64
2      149.95       1,422         3,529  64
3      166.44       1,422         3,529  64
=====  ===========  ============  =====  =========
