.. ----------------------------------------------------------------------------
.. crossings.rst  Clock-domain crossings, synchronizers and bounds
.. ----------------------------------------------------------------------------

Clock-domain crossings
======================

Every signal that passes between two of the clocks above goes through one of
the primitives listed below or a dual-clock block RAM with a bank protocol.
No other path crosses.

==================  ==========================================================
Primitive           Method
==================  ==========================================================
``sync_bits``       two flops per bit in the destination, for levels
``sync_pulse``      toggle in the source, ``sync_bits`` and an edge detector
``gray_sync``       Gray count from a source register, ``sync_bits``, then a
                    conversion to binary in registered stages
``async_fifo``      Gray pointers through ``gray_sync``, empty registered from
                    a Gray compare, and a reset handshake through
                    ``sync_bits``, reset as one unit
``link_fifo``       commit and record pointers as one word under a toggle
                    handshake through ``sync_bits``, read pointers through
                    ``gray_sync``, reset handshake as ``async_fifo``
``config_cross``    quasi-static word, sampled on a ``sync_pulse`` after it
                    has been stable for two destination cycles, with a
                    ``sync_pulse`` back that asks for a copy after a
                    destination reset
``reset_sync``      asynchronous assertion, release on the third clock edge,
                    or for a local copy a plain last flop
==================  ==========================================================

Every crossing starts at a register in its source domain, so no glitch can
reach a first synchronizer flop. The first flop of each synchronizer carries
``async_reg``. A level or pulse crossing takes two destination cycles, and a
Gray count two plus one for each decode stage. An ``async_fifo`` word takes one
source and four destination cycles, and a symbol in ``link_fifo`` becomes
visible about two source and six destination cycles after its commit.

Gray decode
-----------

``gray_sync`` converts the synchronized count to binary in registered stages.
Stage k forms bit i as the parity of bits i, i + s, i + 2s and i + 3s of the
stage before, where s is 4 to the power k and bits beyond the top count as 0,
so one stage covers 4 bits, two cover 16 and three cover 64. Every stage
output is a function of at most four register bits. Done in one stage, the
decode let synthesis build each bit from
the bit above wherever the path had slack: the 16-bit dropped-report count
reached eight LUT levels spread over 20 columns (clk_eth_tx 77.36 MHz on seed 3
of 28f253bfc2be at grade 7). With the stages, ``tools/decode_depth.py`` finds
at most three LUT levels in front of every stage register of the synthesized
design, and ``make pack-check`` fails above three. The Gray counts in the design
are listed below.

.. table:: Gray counts and their decode stages

   =====================================  =====  ======  ====================
   Count                                  Bits   Stages  Binary value after
                                                         (destination cycles)
   =====================================  =====  ======  ====================
   Register bridge FIFO pointers          2      1       3
   Header event FIFO pointers             7      2       4
   Record FIFO read pointer               7      2       4
   Host FIFO pointers (receive,           10     2       4
   response, report)
   Response frame count                   9      2       4
   Link data FIFO read pointer            13     2       4
   Dropped-report count                   16     2       4
   Tick count                             32     3       5, with a lead of 2
   =====================================  =====  ======  ====================

The stages add one destination cycle to each count of 5 to 16 bits against a
one-stage decode, and two to the tick count. The added cycles act as follows.

* ``async_fifo`` no longer takes its empty test from the decoded pointer. The
  read side compares the synchronized write pointer in Gray code with the Gray
  code of its read pointer after this cycle's fetch and registers the result,
  which is the cycle timing of the one-stage decode, so every word, header
  event and request becomes valid in the same cycle as before. The decoded
  pointer gives only the level, which now lags the words present by one more
  cycle. With two stages the read pointer never passes the decoded write
  pointer, so the level cannot wrap, and a shown word is always counted.
* The write sides (free counts, full flags) and the ``link_fifo`` write side
  see the reads one cycle later, which errs towards full. The link data FIFO
  can then hold one word fewer than before when full, against the margin of
  622 words at the clock limit (clock and reset plan). The room test of the
  deframer keeps two records and one event in hand against the pushes it
  cannot see, and a pop seen late only lowers the free count it reads.
* The response frame count reaches eth_tx one cycle later, and the response
  words keep their timing, so the arbiter still sees a frame only after its
  words. The dropped-report count reaches the batch headers one cycle later,
  a figure that no bound depends on.
* The tick count advances once per proc cycle, and the link clocks run at the
  same rate within 200 ppm, so its decode adds a lead of two counts in the
  last stage. The count then reaches the stamp register six link cycles after
  proc registers it, counting the late resolution, and advanced by two. Six
  link cycles span at most seven proc edges where four spanned five, so
  ``STAMP_LATENCY`` and the header crossing bound below hold as before.

Crossings
---------

The crossings in the design are listed below, grouped by source domain. The
bound column gives the routed-delay limit that each crossing relies on.

==========  ===========  ====================================  ==================  =========
From        To           Signal                                Primitive           Bound
==========  ===========  ====================================  ==================  =========
link_l/r    proc         payload words and symbol records,     ``link_fifo``       C, D
                         4,096 x 48 and 64 x 86
link_l/r    proc         header events, 64 x 55                ``async_fifo``      A
link_l/r    proc         trained, frame_locked, link_up        ``sync_bits``       C
link_l/r    proc         link clock divider bit                ``sync_bits``       C
link_l/r    ctrl         link clock monitor toggle             ``sync_bits``       C
link_l/r    ctrl         register answers                      ``async_fifo``      A, B
proc        link_l/r     tick count, 32 bits                   ``gray_sync``       A
proc        link_l/r     FIFO read pointers, commit            ``async_fifo``,     A, C
                         acknowledge and reset request         ``link_fifo``
proc        ctrl         register answers                      ``async_fifo``      A, B
proc        ctrl         commit pending, active bank,          ``sync_bits``       C
                         holdover, PPS valid, link up and
                         clock running per link
proc        eth_tx       report queue, 512 x 256               ``async_fifo``      A
proc        eth_tx       dropped-report count                  ``gray_sync``       A
proc        eth_tx       REPORT_FLUSH_US                       ``config_cross``    D
ctrl        proc         register requests                     ``async_fifo``      A, B
ctrl        link_l/r     register requests                     ``async_fifo``      A, B
ctrl        proc         host tables, idle bank                dual-clock DP16KD   E
ctrl        eth_rx       engine MAC address                    ``config_cross``    D
ctrl        eth_rx       receive capture acknowledge           ``sync_bits``       C
ctrl        eth_tx       engine and host MAC addresses         ``config_cross``    D
ctrl        eth_tx       response queue, 512 x 36              ``async_fifo``      A
ctrl        eth_tx       completed response frames             ``gray_sync``       A
ctrl        all          reset requests                        ``reset_sync``      F
eth_rx      ctrl         request queue, 512 x 36               ``async_fifo``      A
eth_rx      ctrl         frame accepted, error, dropped,       ``sync_pulse``      C
                         receive capture retrain
eth_rx      ctrl         receive capture state, 32 bits        hold register,      C, D
                                                               ``sync_bits``
eth_rx      ctrl         engine MAC refresh request            ``config_cross``    C
eth_tx      ctrl         response read pointers                ``async_fifo``      A
eth_tx      ctrl         MAC address refresh request           ``config_cross``    C
eth_tx      proc         report read pointers                  ``async_fifo``      A
eth_tx      proc         REPORT_FLUSH_US refresh request       ``config_cross``    C
PLL         ctrl         lock                                  ``sync_bits``       C
pps_in pin  proc         PPS edge                              two flops in        C
                                                               ``timebase``
mdio pin    ctrl         MDIO read data                        ``sync_bits``       C
==========  ===========  ====================================  ==================  =========

The bounds are the following.

A. Every bit of a Gray count or FIFO pointer must arrive within one period of
   the faster of its two clocks, so that the destination never samples bits
   of two different increments. The periods are 8 ns for eth_rx and eth_tx,
   10 ns for proc and the links and 40 ns for ctrl.
B. A LUT-RAM FIFO word is read through the write-side RAM without a
   destination register in between. The word was written at least three
   destination cycles before its pointer arrives, so its read path must be
   shorter than two destination periods.
C. A level or pulse needs no bound for correctness. Its latency is two
   destination cycles plus the routed delay, which must stay below one
   destination period for the latencies stated in this specification.
D. The source word must reach the destination register within two
   destination periods, the time between the source update and the arrival
   of the pulse or toggle that samples it. The ``link_fifo`` commit word is
   held until its acknowledge returns, so only its first sample counts.
E. Tables are written on ctrl into the idle bank only, and proc reads only the
   active bank. A bank becomes active at the slot named by a commit, at least
   tens of microseconds after the last write, so no read can meet a write to
   the same word. Both ports are inside the DP16KD, so there is no fabric
   path to bound.
F. A reset asserts asynchronously and is released by a two-flop
   synchronizer in the destination, whose input is a ctrl register. The
   release path must be below one destination period.

The receive capture state crosses as a 32-bit word held in eth_rx
(``host_if``). eth_rx loads the word from the training and toggles its
request only when the acknowledge of the last request has come back, and ctrl
samples the word when it sees the synchronized request change and returns
the request as its acknowledge. The word has then been still for at least
two ctrl cycles when ctrl samples it, which is bound D, and it stays still
until the acknowledge is back in eth_rx. Because eth_rx reloads the word on
every round trip, a reset of either domain alone ends in a fresh copy within
one round trip, about six ctrl cycles. The retrain event shares the delay
and the reset mask of the other receive events.

The report queue is the one ``async_fifo`` with a paced read. Its eight
block RAMs are read from a registered enable and address one cycle after
the pointers give up a word, and the word passes a landing register without
an enable and then the output register before the framer, so no path of
eth_tx runs from logic into a block RAM pin or from a block RAM output into
logic. The landing register was added after the output register of
host_if out of context was placed 17 rows from a block (clk_eth_tx
159.24 MHz against the 166 MHz aim, seed 1 at grade 8), because a DP16KD
output takes 4.10 ns at grade 8 without its own register, and its flops are
moved beside their blocks after placement (floorplan section, Local Reset
Copies). The queue gives at
most one report every four cycles, and the framer takes one every 32 or
more. A report reaches the framer one eth_tx cycle later than without the
landing register.

Bounds A, C, D and F are checked on the routed design by the crossing
report of the place-and-route run (``tools/cdc_delays.py``). For each pair of
source and destination clocks it takes the longest path that nextpnr times
from the one clock to the other and fails the pair unless that path is
shorter than the period of the faster of the two clocks, which is at least as
tight as each of those bounds (8 ns for eth_rx and eth_tx into ctrl). A
crossing net whose driver is logic rather than a register fails the check.

Header event latency
--------------------

``symbol_align`` judges a header by its capture stamp, but it can act on the
header only once the event has crossed into proc and its head compare has been
registered. The longest such delay, counted in ticks from the stamp less
``STAMP_LATENCY``, is the header crossing bound. The admission hold and every
deadline of the aligner run this long past their stamp limits (section
"Decision Rules"). The stages are listed below, each with the ticks it adds at
most. A link cycle is at most 10.001 ns at -100 ppm, so four link cycles span
at most five proc edges. Each two-flop synchronizer is counted with one extra
cycle for a first flop that resolves late.

.. table:: Header crossing bound

   ================================================  =====  =====
   Stage                                             Clock  Ticks
   ================================================  =====  =====
   Tick count into the link domain (``gray_sync``)   link   6
   ``STAMP_LATENCY`` taken off the stamp             --     3
   Capture edge to the event write pointer           link   5
   Write pointer into proc (``gray_sync``)           proc   4
   FIFO output register (first-word fall-through)    proc   1
   Sender register in ``link_rx``                    proc   1
   Input register in the aligner                     proc   1
   Receive buffer in the aligner                     proc   1
   Head compare register in the aligner              proc   1
   Total, ``HEADER_CROSSING``                        --     23
   ================================================  =====  =====

The tick count reaches the stamp register through the two flops, one cycle of
late resolution, the three decode stages less the lead of two counts, and the
phase between the clocks. From
the capture edge, header word 1 follows one or two link cycles later, then
the push and the pointer register, four link cycles in all.

The bound holds for a header that reaches an empty event FIFO. An earlier
header of the same link is decided, popped or dropped within a few cycles of
the decision on its own symbol, and a link's headers are at least 2N + 4 ticks
apart, so a header finds the FIFO empty unless it arrives within those few
cycles. In the top-level testbench, with a
temporary monitor on the aligner's header inputs in ``link_rejoin_limit``,
``link_rejoin_2us`` and ``drift_skew`` at 5261461, the event reached the head
13 or 14 ticks after its net stamp on all 64 headers, so the head compare
followed 14 or 15 ticks after it. That measurement predates the sender and
input registers, which add three ticks.

Drop settling
-------------

A link that goes down without a FIFO reset is drained by ``symbol_align``
and taken as clean once ``DROP_SETTLE`` (32) proc cycles have passed and its
event FIFO is empty (section "Drop, admission and rejoin"). The wait must
outlast the crossing of every entry that the deframer wrote before the drop.
The deframer pushes its last record or header event at the link edge at which
``frame_locked`` falls, and ``link_up`` falls one link edge later. It writes
nothing more while the link retrains. Because ``link_up`` reaches proc through
``sync_bits``, the aligner sees the drop no earlier than that fall, so the
bound is counted from the last push.

The record is the slower of the two entries, because its publication may
have to wait for the acknowledge of the one before it. Its stages are listed
below for a previous publication that left in the same cycle.

.. table:: Drop settling bound

   ================================================  =====  ======
   Stage                                             Clock  Cycles
   ================================================  =====  ======
   Record push to the publish request                link   1
   Previous toggle into proc (``sync_bits``)         proc   3
   Its acknowledge register                          proc   1
   Acknowledge into the link domain (``sync_bits``)  link   3
   New toggle register                               link   1
   Toggle into proc (``sync_bits``)                  proc   3
   Record limit, three registers                     proc   3
   Record output register                            proc   1
   Sender register, input register, receive buffer   proc   3
   Record compare register in the aligner            proc   1
   Total                                             --     20
   ================================================  =====  ======

Five link cycles and fifteen proc cycles last at most 200.01 ns, which is 21
ticks. A header event takes one link cycle to its write pointer and nine proc
cycles to the aligner's compare (section "Header event latency"), 11 ticks in
all. ``DROP_SETTLE`` leaves 11 ticks of margin. An entry held in the FIFO for
the credit of the aligner's last pop is covered by the seven-cycle steady rule
of section 8.11. Data words need no bound, because each is discarded by the
job of its record.

The drain must also end before the first header after relock. A retrain
starts the deskew from its first tap, and the scan of 128 taps with 8 settle
cycles, one observe cycle and 26 update cycles each takes 4,607 link cycles.
With the reload, positioning and confirmation the retrain lasts at least
5,163 link cycles, more than 51 us. The drain ends within 285 cycles, below
3 us (section 8.11). A link that
the host disables keeps its lock and writes whole symbols throughout, so its
drain needs no bound.

Dual-clock FIFO reset
---------------------

Each ``async_fifo`` resets as one unit. A reset on either side raises that
side's request, which the other side sees through ``sync_bits`` and treats as
a reset of its own. The requesting side clears its pointers only after the
acknowledge returns, and the other side clears its pointers while it sees the
request. A pointer therefore never jumps while the side that samples it is
running. The request falls once the local reset has ended and the acknowledge
has been seen, and each side stays held until its acknowledge has fallen
again, plus one cycle. A reset pulse of any length, even one cycle, completes
the handshake. Both resets must be asserted at power-up, because the
handshake flops of the acknowledge path carry no reset.

A FIFO side can be built with a local reset (``LOCAL_WR_RESET``,
``LOCAL_RD_RESET``), and that side then takes its domain reset through a
two-stage copy of its own, whose first flop asserts without a clock and whose
second is a plain flop, so that it can be placed beside the FIFO logic. The
copy's output is the OR of the two stages. The
domain reset register serves many units and may be placed far from the FIFO,
while the side's busy term runs through the push, pop and full logic in the
same cycle. At grade 7 that path was the worst of clk_eth_rx on every seed of
the run at 579dbbc. Each copy is moved beside the cells it drives after
placement, and every routed run checks its place (floorplan section, Local
Reset Copies). The sides built so are the write side of the host receive
FIFO, both sides of the report FIFO and the read side of both FIFOs of each
link receiver. The read side of the report FIFO also has a second copy of
the same timing (``SPLIT_RD_RESET``) for the busy, valid and level outputs,
so that the copy that the framer reads is placed beside the framer. Such a
side becomes busy as soon as the domain reset asserts, with or without its
clock, as a direct side does, so it takes no transfer on the first edge of a
clock that returns during a reset. It releases busy two cycles after the
units around it, which only lengthens the handshake. The
read side of the receive FIFO stays direct, because a frame whose preamble
starts in the first cycle after a ctrl reset must be received, and with a
local copy there the handshake still held the write side when that frame
arrived (host unit test). The register bridges stay direct, because their
FIFO resets include the bridge's synchronous abort, which must not drive an
asynchronous input.

Every write side forms its free count and full flag for both outcomes of the
push from registers, so the busy and push terms only select between them.

``link_fifo`` uses the same handshake. Its commit toggle, the published
pointers and the read side's copy of them are cleared with the pointers, and
the toggle synchronizers are held while their side is held, so no commit
from before the reset can arrive after it.

Hold within a clock
-------------------

Hold is checked on every routed run by the run summary, for each clock and for
each pair of clocks that share a root through fabric logic. nextpnr-ecp5 has a
hold check of its own, but it leaves clock routing out of the slack and adds
the delay of a clock made in logic with the wrong sign. A probe whose capture
register is clocked through 24 LUTs is passed by it, and the same probe with
the launching clock delayed is flagged. Its messages are still parsed and
counted as failures, but they do not decide hold.

The summary takes each register input's data arrival at the least delays of
the speed grade and the routed delay of every clock pin from the routed
design. nextpnr's report gives a least arrival, but it sums the largest delay
of every pip on the way, which is up to about 0.1 ns late on a five-pip
route. The arrival is therefore found again per launching clock. The route
of every data sink is summed at the least pip delays by
``tools/routed_delays.py``, and each cell adds the least delay of its pin
families in the Trellis database (clock to output of a register or block
RAM, LUT, carry and multiplier arcs). A path through logic is taken at the
least of its branches. For a clock made in fabric, the LUT delays along its
path are added. The hold slack of an input is its least data arrival plus
the earliest clock arrival in the launching domain, less the latest clock
arrival at the capturing cell, the hold figure of the input's own pin in the
Trellis database and the skew of the clock network. The tools give no delay
inside the primary and edge clock networks, so the skew figure of the root's
network, from the figure table of the pin and bank plan, is charged to every
check on that network. Both skew figures are assumed bounds until the data
sheet's rows are read (0.350 ns and 0.200 ns at grade 8, 0.400 ns and 0.220
ns at grade 7). The summary fails when a figure is missing for the grade, a
line of the table cannot be read, the routed delays have no data sinks, or
an endpoint is not reached from its launching clock.

The largest-delay figure, which the summaries before 93c13ab gave, can still
be printed with ``--largest-delays`` for comparison. On the 28f253bfc2be
routed design of seed 1 at grade 8 it gives 0.057 ns as the worst slack of
every clock, and the least delays give 0.007 ns on the same inputs before
the repair below. The worst clk_proc input at the least delays is then a
distributed RAM write address inside its slice (0.002 ns), which no detour
can reach.

nextpnr times the input delay of an I/O cell as if its own clock launched it,
so each IDDR input appears here with a path of about 0.6 ns. Launch and
capture share one clock pin there, so no network skew is charged to it. The
real path from the pad is covered by the budgets of the pin and bank plan.

Grade 7 is checked on the same routed design. ``make pnr-retime`` packs the
routed run's netlist again at grade 7, binds the run's placement and routes to
it, routes the global clocks again (no other arc is routed) and gives the
timing report and routed delays that the summary reads. The worst slack of each clock on the routed run at
070e6c0d2d5e is listed below in ns, with the network skew charged.

==========  =========  ======  ======  ======  ======  ======  ======
Clock       Endpoints  8, s1   8, s3   8, s4   7, s1   7, s3   7, s4
==========  =========  ======  ======  ======  ======  ======  ======
clk_proc    70,375     0.06    -0.02   0.06    -0.16   -0.16   -0.16
clk_link_l  4,859      0.06    0.06    0.06    0.07    0.06    0.07
clk_link_r  4,859      0.06    0.06    0.06    0.07    0.07    0.07
clk_osc_25  3,925      0.06    0.06    -0.02   0.07    0.07    -0.03
clk_eth_tx  2,646      0.06    0.06    0.06    0.07    0.07    0.07
clk_eth_rx  765        0.06    0.06    0.06    0.07    0.07    0.07
==========  =========  ======  ======  ======  ======  ======  ======

Every failing input is a block RAM address or data input driven straight from
a register placed next to the RAM, which are listed below. Without the
network skew every one of them passes, so the result turns on the data
sheet's skew figure. A check holds at grade 7 for a primary network skew of
up to 0.24 ns and at grade 8 up to 0.33 ns.

=====  ====  ======  ============================================================
Grade  Seed  Slack   Input
=====  ====  ======  ============================================================
8      3     -0.02   ``u_window_map.command_mem`` ADB12 from ``command_addr``
8      4     -0.02   ``u_host_if.parser.entry_ram`` ADB6 from ``entry_read_address``
7      1     -0.16   ``g_lane[2]`` transform stage 0 delay RAM DIB0 and DIB7 from ``feed``
7      3     -0.16   ``u_window_map.state_mem`` DIB17, ``report_fifo`` DIB9,
                     ``command_mem`` ADB12 (-0.03)
7      4     -0.16   ``g_lane[2]`` transform stage 1 delay RAM DIB3 from ``feed``,
                     ``entry_ram`` ADB6 (-0.03)
=====  ====  ======  ============================================================

The DP16KD hold figure is 0.228 ns on DIB and 0.093 ns on ADB at grade 7, and
the data of these inputs arrive 0.47 ns after the clock. These slacks were
taken before the hold repair below.

Hold repair
-----------

nextpnr has no hold repair of its own, so one runs inside nextpnr after
routing and before the routed delays and the timing report are written. It is
applied by ``make pnr`` at the build grade and by ``make pnr-retime`` at the
re-timing grade. Every arc driven straight from a slice register into a
register, block RAM, multiplier, distributed RAM write port or I/O logic
input on the same clock root is checked with the figures of the run summary.
A distributed RAM takes its write address and data through the RAMW cell of
its slice, so such an arc is checked against every RAM cell that the RAMW
cell feeds, at the largest write hold figure of the cell and with no route
inside the slice. The I/O logic inputs include
the MOVE and LOADN inputs of the link input delays, which the deskew drives
from registers on the link clock; a MOVE register placed beside its I/O logic
has as little as 0.46 ns of data arrival, short of the cell's hold figure and
the network skew. The probe ``tests/cases/hold/move_probe.v`` has this arc,
and the flow tests check that it fails the summary without the repair and
passes with it. The data arrival is the least
clock-to-output delay of the slice register in the Trellis database plus the
route delay at the least delay of each pip, so the repair's slack equals the
summary's. Paths through logic carry at least one LUT delay more and are
left to the summary.

An arc whose hold slack is below the margin has the part of its route that
serves it alone released, and a detour of free wires is found from the
branch point to the sink. The search joins shortest paths from both ends at
a free wire and takes the join of least delay that lifts the slack to the
margin, at the least pip delays, while the setup slack of the arc, at the
largest, keeps the guard. One free wire put between two wires of the route
is tried before any search. The setup slack is taken
from the latest arrival against the clock period, which is the routed run's
target in a re-timing because the re-timed design has lost its constraints.

A branch point beside a block RAM input can have no free way out, because
the wires around it serve the RAM's other inputs. The wires of the shared
route further back are therefore branch points too, up to eight pips, each
with the need and allowance less the part of the route that it keeps, and
the shared wires stay bound for the other sinks. Every branch point is tried
with the small searches before any wide one, because most deficits at the
least delays are a few tens of ps and the wide searches take seconds each.
nextpnr then routes again, which routes no arc, so the timing report covers
the detours.

At grade 7 the detours leave a few arcs a seed short, nearly all of them a
register feeding a register of its own tile, where every other wire into the
sink's input multiplexer belongs to another net. A second step
(``flow/hold_move.py``) moves a register of each such arc instead. It runs
in every routed run unless ``HOLD_REPAIR_STEPS`` leaves it out (``detour``).
A move step that stops on an error leaves its arcs as misses, and nextpnr
then routes any net that it left open before the delays are read again.
For each of these arcs the
capture register, or the launch register when the capture cannot move, is
moved after the detours to a free flop site in
another tile, within three tiles of its own and at least one tile from the
other register of the arc, and its nets are routed again. Only a slice flop
on a global clock is moved, never one placed by the floorplan or the reset
copy step, nor one fed by a LUT of its own slice. A site is taken only where
every flop of the tile half has the same clock, LSR and clock enable nets and
nextpnr finds the placement legal. Sites that add the fewest tiles to the
register's other connections are tried first, and each later round asks for
one more tile between the two registers.

Every arc of a moved register but its clock is routed by the step itself,
over free wires only, from the sink back to the nearest wire of its own net
at the least total of the largest pip delays. A register whose arcs find no
free path goes back to its site before nextpnr routes. The clock pin is left
to the global router, so nextpnr's own routing pass has nothing else to
route and no reason to rip up another net.

A move is kept when, after routing, the arc reaches the margin, the hold of
every other input of the register and of every endpoint that it reaches
through logic stays at the margin or at least where it was, and the least
setup slack of every path into or out of the register stays above the guard
or at least where it was. Hold is taken as in the run summary, from the
least arrivals of the routed delays. Setup is taken from the largest route
and cell delays, with the network skew charged as for the detours. Every
clock must also keep nextpnr's Fmax at its target. A move that fails any of
these is undone, its old routes are bound again where their wires are still
free, and the rest is routed again. Up to three rounds are run, with all
pending arcs moved together in each, so a round costs one routing pass and
one write of the routed delays, and one more of each when a move is undone.

A move is made after routing, not by keeping room at placement for the arcs
that the repair leaves, because those arcs are known only once the design is
routed and differ from seed to seed, and about 45 % of the flop sites are
free. Room kept at placement would have to be kept for every short register
arc of the design, and a new placement changes the routes and so the arcs.

On the kept grade 7 routes of 1896ccceee91 the moves repaired 8 to 18 arcs
a seed, every one to the margin, but nextpnr's router ripped up other nets to
route the moved registers, and the run summary then found 226 to 319
endpoints a seed below zero, against 2 to 10 before (run record
``runs/hold-move-replay-1896ccceee91-speed7``). The check of a move covers
only the register's own cone, so it did not see those nets. A replay of seed
1 with the detours alone left the release figures unchanged, so the rip-up
came from the routing pass of the moves. The moved registers are now routed
over free wires by the step itself, as described above. Replayed on seed 1,
that version moved six registers and left no endpoint below zero (worst
+0.03 ns, four arcs between zero and the margin), with every clock's Fmax as
released. The step stays out of ``make pnr`` until it has been replayed on
every kept seed and run in full.

An arc that still cannot be detoured or moved, or whose setup slack is
already negative, is a miss of the run and not a stop. The repair prints it with its
clock and hold slack, nextpnr writes its timing report, routed design and
configuration, and the run summary lists every miss under its hold repair
counts. The verdict is the summary's hold table, which checks every input
at the least delays. The repair's slack of an arc into a distributed RAM is
only a bound (largest write hold figure, no route inside the slice), so such
a miss can still pass there. Only a register arc without a traceable route, or a
figure that is missing or unreadable, stops the run, because then nothing
can be checked. The settings are listed below.

===================  ==========================  ==============================================
Setting              Value                       Use
===================  ==========================  ==============================================
Hold margin          0.050 ns                    least hold slack left on a checked arc
Setup guard          0.100 ns                    least setup slack left on a repaired arc
Search spans         0.15, 0.3, 1.0 and 2.0 ns   route delay allowed beyond the need
Search sizes         400, 4,000, 25,000, 50,000  wires explored from each end, per span
Branch depth         8 pips                      shared route tried back from the branch point
Move reach           3 tiles                     farthest site from the register's own tile
Move rounds          3                           routing passes for the moves, one tile more each
Move cone            20,000 nets                 largest cone traced through the moved register
===================  ==========================  ==============================================

The repair was applied at 34ad34f to the routed designs of 070e6c0d2d5e,
re-timed at grades 8 and 7. The number of repaired arcs and the least hold
slack over all clocks before and after are listed below. Every clock passes
hold afterwards. The detours add 0.54 to 2.45 ns to routes of about 0.09 ns,
and the Fmax of every clock is the same before and after.

=====  ====  ========  ========  ========
Grade  Seed  Repaired  Before    After
=====  ====  ========  ========  ========
8      1     0         0.06 ns   0.06 ns
8      3     1         -0.02 ns  0.06 ns
8      4     1         -0.02 ns  0.06 ns
7      1     5         -0.16 ns  0.06 ns
7      3     4         -0.16 ns  0.06 ns
7      4     2         -0.16 ns  0.06 ns
=====  ====  ========  ========  ========

Those figures were taken at the largest pip delays. The runs at the least
delays are given in section 13.5.

``make release`` places and routes seeds 1 to 4 at grade 8 and at grade 7
from the one netlist, eight nextpnr runs side by side beside the long
simulations, and writes one record with both grades' seed results and the
SHA-256 of the seed 1 bitstream at each grade. A seed fails the record when
a clock misses its target, hold fails at the least delays or its summary is
not at the least delays. The arcs that the repair missed are counted beside
each seed.

Every seed of ``make pnr`` writes a status to its work folder. It is 0 when
every check passed, 2 when every step ran and a check reported a miss (a
clock, hold, an I/O budget, a crossing bound or a reset copy's placement),
and 1 when a step could not run or a check could not judge. ``make
pnr-seeds`` runs all four seeds to the end and then fails only when seed 1,
the committed seed, did not pass, when none of the other three passed, or
when any seed has no status or a status of 1 (``tools/seed_verdict.py``).
