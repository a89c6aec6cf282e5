Placement regions
=================

Six placement regions are used: one for the core of each link receiver and
one for each quad of 16 profile store blocks.
They are made by ``flow/floorplan.py``, which nextpnr runs before placement
(``--pre-place``). After placement ``flow/place_beside.py`` moves the
local reset copies beside the cells they drive and the report FIFO's landing
flops beside their block RAMs (section 13.5). Everything
else is placed freely by the static placer. The
regions are not exclusive, so their free sites stay open to the rest of the
design. The script reads the pin banks from the Trellis I/O database, found
through ``TRELLIS_DB`` or the usual install folders, and it stops the run if
a region's cells are not found or would fill more than a set share of any
site type of the region (half for the link regions, three quarters for the
store quads). The regions and the sites they hold are listed below.

.. table:: Placement regions

   ===========  =======  =======  =====  ======  ============  ==========  ============
   Region       Bank     Columns  Rows   DP16KD  TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW
   ===========  =======  =======  =====  ======  ============  ==========  ============
   Link left    6        1-40     44-83  51      11,232        11,232      1,404
   Link right   3        86-125   44-83  48      11,232        11,232      1,404
   Store quad0  --       1-62     41-51  27      4,880         4,880       610
   Store quad1  --       63-125   41-51  25      4,960         4,960       620
   Store quad2  --       1-62     65-75  27      4,880         4,880       610
   Store quad3  --       63-125   65-75  25      4,960         4,960       620
   ===========  =======  =======  =====  ======  ============  ==========  ============

13.1 Link Receivers
-------------------

Each link region is a rectangle beside the link's bank. Its columns are
fixed, and its rows are those of the link's pins widened by three rows on
each side, so that it takes in the block RAM rows next to the pins. The
script stops if a link pin is not in the link's bank. A region holds the
link core (deskew, deframer, CRC, stamp and FIFO write side), its 17 FIFO
block RAMs (12 data, 3 record, 2 header event) and the last stage of the
core reset.

The cells that run on clk_proc on the FIFO read side, and logic that feeds
only them, are left free, so that the placer can put them between the block
RAMs and the aligner in the middle of the die. The I/O cells (IDDRX2F, DELAYF)
are fixed at the pins and are not constrained.

The link regions have three reasons:

* Without them the placer split the right core between its pins and the
  middle of the die, and the worst link path became 9.08 ns of routing in
  10.55 ns (clk_link_r 94.78 MHz at a5e6b0b).
* The link cores run on clocks that enter at the side of the die on edge
  clocks, so a core next to its pins keeps its clock and data paths short.
* The core reset drives every register of the core. Placed across the die, its
  last stage missed clk_link_l (88.73 MHz at df67f63), so it is held in the
  region with the core.

13.2 Profile Store Quads
------------------------

The profile store has 64 blocks of 512 x 36 bits in four quads of 16. Only
the addressed block is read, so each quad's read tree is a 16-input OR of
36 bits, registered per quad, and each quad has its own registered copy of
the read address and of the write address, data and enables. Each quad
region is one half of the block RAM row at Y46 or Y70 with five logic rows
on either side. The row at Y22 is left to the lanes: with two quads there, a
lane's reference table block was placed 88 columns from its multiplier
(clk_proc 88.17 MHz on seed 3 at f45be81b62eb), and with the quads at Y46 and
Y70 the estimated wire length after placement fell from 480,000-500,000 to
420,000-435,000 on the four seeds of 5fe6a510fc82. It holds the quad's 16 blocks, their output registers, the
quad's OR tree and tree register, and the quad's copies and select
registers. The store's pipeline, forwarding and adder are left free.

The script finds a quad's cells by the nets that they drive (the block
output registers, the OR tree, the copies and the selects, each vector
split by its quad index) and adds logic whose loads all lie in one quad. It
stops unless each quad has exactly 16 block RAMs.

Left free, the placer scattered the blocks of a quad over three block RAM
rows, so each OR tree gathered 576 bits from across the die. The store's
nets took 25.5 % of the design's estimated wire length after placement and
the lanes, the window map and the store met in one hot spot. No seed of the
release netlist (a2e35977a44e) finished routing in 120 minutes. With the
quad regions the store's share fell to 11.5 % and every seed of that netlist
routed in 16 to 29 minutes.

13.3 Host Interface
-------------------

The host interface is placed freely. With the store quads in place, one
seed spread the report FIFO's eight blocks along the whole row at Y70 (X10
to X114), and the FIFO's read enable from the framer took 4.13 ns of
routing, so clk_eth_tx missed its target (111.51 MHz). Two regions beside
the RGMII pins of bank 4 were tried against it, one for the whole host
interface and one for its clk_eth_tx side with the report FIFO's blocks.
Both crowded the corner that the right link region and the estimator share.
The placer had not settled its block RAMs after 28 minutes on some seeds,
and others routed their first arcs at 16 to 158 s per 1,000, against about
1 s without a host region, so neither was kept. The report FIFO instead
reads its blocks from a registered enable and address, one report every two
cycles, and its output passes through a fabric register (section 4), so a
block can lie anywhere on the die.

13.4 Cells Held
---------------

The cells that the script held in each region are listed below. They are
the same on every seed.

.. table:: Cells held in the regions at 28f253bfc2be

   ===========  ========  ===============  ===============  ============  ==========
   Region       DP16KD    TRELLIS_COMB     TRELLIS_FF       TRELLIS_RAMW  Left free
   ===========  ========  ===============  ===============  ============  ==========
   Link left    17 of 51  3,237 of 11,232  1,776 of 11,232  11 of 1,404   772
   Link right   17 of 48  3,223 of 11,232  1,776 of 11,232  11 of 1,404   770
   Store quad0  16 of 27  241 of 4,880     730 of 4,880     --            --
   Store quad1  16 of 25  241 of 4,960     730 of 4,960     --            --
   Store quad2  16 of 27  241 of 4,880     730 of 4,880     --            --
   Store quad3  16 of 25  241 of 4,960     730 of 4,960     --            --
   ===========  ========  ===============  ===============  ============  ==========

The cell counts of each run are printed by the script in the
place-and-route log (``floorplan:`` lines).

13.5 Local Reset Copies
-----------------------

Seven FIFO sides, the report framer and the receive MAC take their domain
reset through a local two-flop copy (clock and reset plan, Resets). The read
side of the report FIFO has two copies, one for its own read logic and one
for the busy, valid and level outputs that the framer reads. Each copy drives
the busy term and handshake of its FIFO side, or the whole framer or MAC,
within the same cycle, so its last stage must lie beside those cells. A flop that sets without a clock
shares a slice only with flops of the same set net and mode, and in dense
logic the legalizer moved such a copy away: on seed 3 of 28f253bfc2be at
grade 7 the receive FIFO's copy lay 34 rows from the FIFO, and clk_eth_rx
reached 114.86 MHz on the path from it. On the routed seeds 1 and 2 of that
commit at grade 7 the check below finds six and four of the eight copies more
than six tiles from the cells they drive, up to 22 tiles. Moving those copies
after placement did not help, because the nearest legal site was where they
already were (four of the eight copies 7 to 21 tiles from their loads on
seed 3 at grade 7 with the RTL of b4667c0). The last stage of each copy is
therefore a plain flop (``reset_sync`` with ``LOCAL``), legal in most slices.
The copy's output is the OR of its two stages, so it asserts with the domain
reset and needs no clock to do so.

``flow/place_beside.py`` runs after placement (``--pre-route``, before the
RXC route is fixed). The loads of a copy are driven by the LUT of its OR
(the kept net ``local_stage.either``), which is the copy's last stage, and
the plain flop drives that LUT. For each copy the script takes the median
column and row of the cells on the OR's net and binds the LUT to the nearest
free LUT site where nextpnr finds it legal, and then the plain flop to the
nearest legal flop site to the LUT. Free LUT sites are far more common than
plain flop sites near the loads, so the copy no longer waits on a flop site
that a dense tile can refuse. A copy without the OR's net is handled as
before, with the last flop bound to the nearest free flop site. It searches up to 30 tiles,
leaves the last stage where the placer put it when no nearer site is legal,
and stops the run only when a copy is not two flops or its loads are not
placed. The first stage stays where the placer put it, because its data
input is the constant 0, and moved beside the receive MAC's last stage it
left one arc of the constant net unroutable in ``make ooc-host`` on three
seeds. When the nearest legal site lies more than six tiles from the median,
the script clears the nearest free site within six tiles of at most two
flops that cannot share its tile with the copy, and moves each to the
nearest legal site within two tiles of its own. Only flops whose data input
comes from outside their tile are moved aside.

On seed 2 of 3e9be28a108e at grade 8 no legal site lay within six tiles of
the right event FIFO's loads, and its copy was left at seven. The same
netlist and seed placed with the script of bd6256b, which moved any flop
aside, and stopped before routing, put that copy one tile from the median
with two flops moved aside. That script also moved one flop aside for the
framer copy on seed 1 of 0ef4e4248cfd at grade 7, and the run then failed to
route one arc into a flop of the receive capture. The narrower rule of
62e16ab10308 leaves the event FIFO copy of seed 2 at seven tiles, because no
site within six could be cleared under it, so that copy still fails the
check on that seed.
``tools/reset_copies.py --routed`` then reads the routed design of every
``make pnr`` run and fails when a last stage lies more than six tiles
(columns plus rows) from the median of its loads. For a copy with the OR the
last stage is the OR's LUT and the loads are those of its net, which is the
net that reaches the FIFO or unit logic. It writes
``seedN-reset-copies.txt`` into the run folder, with the distances of the
first stage and of the plain flop from the last for information. A copy out
of place is a miss of the seed (exit status 2), and a design it cannot read
stops the check (exit status 1). ``make ooc-host`` uses the same
placement step. The copies are listed below.

.. table:: Local reset copies

   ===================================================================  ======  =================

   Copy (flops ``stage`` and ``local_stage.held``)                      Clock   Resets
   ===================================================================  ======  ========================
   ``u_host_if.rx_fifo.reset_handshake.local_wr_reset.copy``            eth_rx  receive FIFO write side
   ``u_host_if.report_fifo.reset_handshake.local_wr_reset.copy``        proc    report FIFO write side
   ``u_host_if.report_fifo.reset_handshake.local_rd_reset.copy``        eth_tx  report FIFO read side
   ``u_host_if.report_fifo.reset_handshake.local_rd_status.copy``       eth_tx  report FIFO read status
   ``u_host_if.framer.reset_copy``                                      eth_tx  report framer
   ``u_host_if.receive_mac.reset_copy``                                 eth_rx  receive MAC
   ``u_link_l.core.symbol_fifo.reset_handshake.local_rd_reset.copy``    proc    left data FIFO read side
   ``u_link_l.core.event_fifo.reset_handshake.local_rd_reset.copy``     proc    left event FIFO read side
   ``u_link_r.core.symbol_fifo.reset_handshake.local_rd_reset.copy``    proc    right data FIFO read side
   ``u_link_r.core.event_fifo.reset_handshake.local_rd_reset.copy``     proc    right event FIFO read side
   ===================================================================  ======  ========================

Regions were not used for the copies, because the FIFO logic of the host
interface and the read sides of the link FIFOs are placed freely, and a
region fixed before placement cannot follow them.

The same script moves the 256 landing flops of the report FIFO
(``u_host_if.report_fifo.landing_stage.rd_landed``) to the nearest legal flop
sites to the block RAM that drives each. A DP16KD output takes 4.10 ns after
the clock at grade 8 without its own register, and the placer put the landing
flops beside the output register, 19 rows from the blocks, which left the
route 1.8 to 1.9 ns of an eth_tx cycle at the out-of-context aim. The flops
have no enable and no reset, so a free site is legal almost anywhere. The
script stops the run if a landing flop is not driven by a block RAM.

13.6 Hold at the Least Delays
-----------------------------

Hold is checked and repaired at the least pip and cell delays of the speed
grade, with the assumed clock network skew charged, as the clock-domain
crossings section describes. The shortest register arcs of the design run
between neighbouring slices over four pips, 0.283 ns at grade 7, and fall
0.008 ns short of hold there. About 2,800 to 2,900 arcs of a grade 7 seed are
below the repair's margin and are detoured after routing.

The store quads are where the repair runs out of free wires. Each quad holds
730 registers and 241 LUTs in five logic rows on either side of its block
RAM row, and the store's update chain runs through them from one register to
the next. After the detours of the arcs around them, some chain arcs find no
free wire for their own detour and are left as misses, at -0.008 to 0.000
ns. The worst slack of each clock at grade 7 on the runs made so far is
listed below in ns (failing inputs in brackets).

.. table:: Worst hold slack at the least delays, grade 7

   ==========  ===========  ===========  ===========  ===========
   Clock       28f253b, s1  15513df, s3  15513df, s4  eae8c88, s1
   ==========  ===========  ===========  ===========  ===========
   clk_eth_rx  0.06         0.06         0.06         0.06
   clk_eth_tx  -0.00 (1)    -0.01 (1)    0.06         -0.01 (1)
   clk_link_l  0.03         0.05         0.03         -0.01 (1)
   clk_link_r  -0.00 (1)    -0.00 (1)    0.06         0.00
   clk_osc_25  0.06         0.03         0.04         0.05
   clk_proc    -0.01 (6)    -0.01 (17)   -0.01 (10)   -0.01 (8)
   ==========  ===========  ===========  ===========  ===========

The first column is the routed design of 28f253bfc2be re-timed at grade 7
with the repair of c99012d; the others are full runs. Every seed ended with
its timing report. Hold at grade 7 is therefore not met at the least delays
on these seeds, by at most 0.01 ns, and the misses are listed in each run's
summary.

At grade 8 about 1,800 to 1,950 arcs a seed are detoured. Seed 1 of eae8c88
meets hold on every clock (worst 0.00 ns, clk_proc). Seed 2 failed on one
arc out of a link input DDR, which the repair did not yet check; with the
repair of d427975 that routed design passes hold on every clock (worst 0.01
ns).
