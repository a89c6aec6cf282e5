# host_if out of context, speed grade 8

`make ooc-host` synthesizes `host_if` with `synth_ecp5 -nowidelut` and places
and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context`. Each clock is aimed a third above its frequency: 166 MHz
for eth_rx and eth_tx, 133 MHz for proc and the link clocks, 33.3 MHz for
ctrl (tb/unit/host/ooc_clocks.py). Out of context the RGMII pins have no I/O
cells, so the IDDRX1F, ODDRX1F and DELAYG cells are replaced by fabric
flops and a wire (tb/unit/host/ooc_primitives.v). The pin timing of RGMII is
therefore not covered here and belongs to the routed top level.

## Cause and fix

The first run closed proc, ctrl and the link clocks but missed eth_rx at 146
MHz and eth_tx at 108 MHz. Every failing path started in a shared dual-clock
FIFO. Its level, free count and ready flag are combinational from a pointer
subtraction, and its read data leaves the DP16KD without the output
register, 4.26 ns after the clock:

    Info:   clk-to-q  4.26  4.26 Source response_fifo.block_storage.memory.0.0.DOB17
    ...
    Info:      setup  0.00  7.94 Source arbiter.state_TRELLIS_FF_Q_1.CE

The FIFO is not changed. Instead every decision that host_if takes from a
FIFO output is registered: the receive room check (two stages), the report
level, batch start and batch count, the response word in the arbiter, the
response-pending compare and the proc counter increments. Reports are now
fetched one ahead into a register, so the FIFO read enable no longer depends
on the byte being taken. The last remaining eth_tx paths ran from the MAC
take strobe through the arbiter into the 256-bit report shifter. The take
strobe became a register, the report body is taken on a registered flag
(the MAC takes one byte per cycle from the first header byte to the last),
and the last byte and an abort of a batch are decided one byte ahead.

Run 4 lost eth_tx margin against run 3 with a change that only removed logic.
Its worst path had moved to the MAC take strobe, which run 3 had not reported.

## Results

Maximum frequency in MHz after routing, seed 1:

| Run | Change                                               | eth_tx | eth_rx | proc  | ctrl  | link_l | link_r |
|-----|------------------------------------------------------|--------|--------|-------|-------|--------|--------|
| 1   | first version                                        | 108.1  | 146.2  | 131.3 | 109.0 | 197.3  | 180.8  |
| 2   | receive room, batch start and increments registered  | 126.0  | 159.4  | 149.2 | 114.6 | 197.6  | 171.8  |
| 3   | response word, report prefetch, two-stage room       | 145.4  | 206.6  | 159.2 | 103.7 | 256.2  | 257.9  |
| 4   | report level registered                              | 131.7  | 189.6  | 152.8 | 110.8 | 263.6  | 256.0  |
| 5   | MAC take strobe registered                           | 142.4  | 197.3  | 157.9 | 111.8 | 193.2  | 252.9  |
| 6   | flush timer from the registered level                | 152.3  | 190.3  | 159.6 | 109.0 | 266.4  | 235.8  |
| 7   | report body taken on a registered flag               | 161.0  | 182.3  | 162.4 | 103.5 | 258.9  | 207.7  |
| 8   | last byte and abort decided a byte ahead             | 152.3  | 179.2  | 166.9 | 106.4 | 213.6  | 236.0  |
| 9   | response-pending compare registered                  | 169.7  | 190.5  | 145.8 | 110.3 | 195.6  | 211.8  |
| Target |                                                   | 166.0  | 166.0  | 133.0 | 33.3  | 133.0  | 133.0  |

Run 9 on seed 1:

    Info: Max frequency for clock 'clk_eth_tx': 169.69 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock   'clk_proc': 145.79 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock 'clk_eth_rx': 190.51 MHz (PASS at 166.00 MHz)

The longest crossing paths of run 9 are 1.40 ns (ENGINE_MAC and HOST_MAC
copies, sampled without a synchronizer) and 1.24 ns (a toggle into ctrl),
well inside one destination period.

Resources of run 9 are listed below. The requirements estimate 3,500 LUTs
and 6 block RAMs for this unit.

| Resource     | Used  |
|--------------|-------|
| TRELLIS_COMB | 4,877 |
| TRELLIS_FF   | 4,038 |
| TRELLIS_RAMW | 62    |
| DP16KD       | 11    |

The same netlist on seed 2 (`make ooc-host HOST_OOC_SEED=2`) also passes
every clock: eth_tx 171.7, eth_rx 186.7, proc 144.9, ctrl 118.6, link_l
226.9 and link_r 231.5 MHz.

## Frame tags, confirmation registers and commit guard

The start tags on the receive and response queues, the two-register timing
confirmation, the flush clamp and the ctrl bank copy (runs 10 to 13) cost
little logic, but run 10 failed eth_tx on seeds 2 to 4. Its worst path ran from
the response FIFO's block RAM output, through the last-word decode, to the
clock enable of the frame counter:

    Info:   clk-to-q  4.26  4.26 Source response_fifo.block_storage.memory.0.0.DOB17
    Info:    routing  1.17  5.43 Net resp_data[35] (53,22) -> (46,19)
    Info:      setup  0.00  6.17 Source arbiter.frames_read_TRELLIS_FF_Q_8.CE

In run 11 the arbiter registers the tag and last-word bits of the head word
straight from the RAM output, and the frame counter and the discard of orphan
words use those registers. Every pop leaves them a cycle to settle. Seed 2
still failed, now on the report fetch (fetch count to the clock enables of the
eight report RAMs, 2.06 ns of routing on the last net). Run 12 keeps "reports
left to fetch" as one register, which exposed the report-end compare into the
framer's byte counter and the arbiter's idle choice, and was slower on every
seed. Run 13 decides the header end and the report end one byte ahead and
registers the arbiter's choice one cycle before the frame starts. Every clock
then passes on all four seeds.

Maximum frequency of eth_tx in MHz after routing, by seed:

| Run | Change                                         | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|------------------------------------------------|--------|--------|--------|--------|
| 9   | previous landing                               | 169.7  | 171.7  | -      | -      |
| 10  | tags, confirmation registers, commit guard     | 173.9  | 162.1  | 164.5  | 163.0  |
| 11  | head word flags registered                     | 173.3  | 163.3  | 169.1  | 170.5  |
| 12  | fetch flag as one register                     | 163.1  | 156.5  | 154.5  | 162.6  |
| 13  | report and header end ahead, choice registered | 171.1  | 170.3  | 182.3  | 185.1  |

Every other clock passed in runs 10 to 13. All clocks of run 13 are listed
below in MHz.

| Seed   | eth_tx | eth_rx | proc  | ctrl  | link_l | link_r |
|--------|--------|--------|-------|-------|--------|--------|
| 1      | 171.1  | 198.8  | 163.5 | 108.2 | 226.1  | 239.1  |
| 2      | 170.3  | 195.2  | 150.5 | 105.9 | 223.1  | 224.3  |
| 3      | 182.3  | 192.2  | 153.5 | 98.3  | 215.5  | 217.6  |
| 4      | 185.1  | 195.1  | 157.8 | 101.1 | 196.3  | 270.9  |
| Target | 166.0  | 166.0  | 133.0 | 33.3  | 133.0  | 133.0  |

The worst eth_tx path of run 13 on seed 2 runs from the arbiter state through
the response load to the clock enable of the response RAM (5.87 ns, 4.14 ns of
it routing).

Resources of run 13 are listed below.

| Resource     | Run 9 | Run 13 |
|--------------|-------|--------|
| TRELLIS_COMB | 4,877 | 5,013  |
| TRELLIS_FF   | 4,038 | 4,073  |
| TRELLIS_RAMW | 62    | 62     |
| DP16KD       | 11    | 11     |

A reset was then added to ctrl's bank copy (one flop). `make ooc-host` on
seed 1 with that netlist gave eth_tx 181.4, eth_rx 192.5, proc 163.1, ctrl
103.0, link_l 220.3 and link_r 221.5 MHz. Seeds 2 to 4 were not run again.

The longest crossing paths of run 13 on seed 1 are 2.50 ns (ctrl to eth_tx)
and 2.26 ns (ctrl to eth_rx), both for the MAC address copies that are sampled
without a synchronizer, well inside one destination period.

## Batch start and response load

In the four-seed place and route of the whole design at df67f6332a09, seed 3
missed eth_tx at 115.70 MHz against 125 MHz. The path ran from the eth_tx
reset into the framer's fetch logic, out to a LUT that nextpnr placed beside
the arbiter's `batch_start` flop about 30 rows away, and back to the clock
enable of the framer's fetch counter:

    Info:   clk-to-q  0.40  0.40 Source rst_eth_tx_TRELLIS_FF_Q.Q
    Info:    routing  2.25  5.36 Net u_host_if.framer.fetch_more_LUT4_B_Z[1] (92,77) -> (79,48)
    Info:    routing  2.64  8.17 Net u_host_if.arbiter.batch_start_LUT4_D_Z[1] (79,48) -> (94,78)
    Info:      setup  0.00  8.64 Source u_host_if.framer.to_fetch_TRELLIS_FF_Q_5.CE
    Info: 1.12 ns logic, 7.53 ns routing

`batch_start` was a flop of the arbiter, and every load register of the
framer took it into its enable logic, so the placer could pull that logic
towards the arbiter. The arbiter now passes out its registered choice
(`pick_report`) and the framer registers it into its own `batch_start`. The
arbiter's old flop took the same choice one cycle later, so the framer starts
in the same cycle as before and the frames are unchanged. Only a flop-to-flop
net now crosses from the arbiter to the framer.

Out of context the worst eth_tx path of the same netlist was different. It
ran from the arbiter's header count through the response load decode to the
enable of the response RAM (6.05 ns on seed 2). The response load is now a
register set one byte ahead, from header byte 12 or response byte 2. This
holds because the MAC takes a byte in every cycle of a frame, and no last
byte falls on those bytes.

Both changes are in 3ae6d2c. `make ooc UNIT=host_if` stops at packing,
because the DELAYG of the RGMII receive pins must connect to a top-level
port, so the seeds were run with `make ooc-host HOST_OOC_SEED=<n>` (per-clock
targets from `ooc_clocks.py`), which now keeps a work folder per seed. The
three seeds ran side by side. The baseline is efa43d8, which has the host RTL
of df67f6332a09.

Maximum frequency in MHz after routing is listed below.

| Commit  | Seed | eth_tx | eth_rx | proc  | ctrl  | link_l | link_r |
|---------|------|--------|--------|-------|-------|--------|--------|
| efa43d8 | 1    | 166.0  | 148.1  | 159.0 | 98.0  | 235.6  | 267.5  |
| efa43d8 | 2    | 165.2  | 162.5  | 151.7 | 95.1  | 235.5  | 221.4  |
| efa43d8 | 3    | 175.0  | 181.6  | 152.1 | 100.8 | 208.2  | 259.7  |
| 3ae6d2c | 1    | 174.8  | 182.3  | 150.3 | 104.0 | 212.5  | 216.5  |
| 3ae6d2c | 2    | 183.8  | 173.5  | 148.4 | 106.3 | 189.1  | 215.3  |
| 3ae6d2c | 3    | 185.9  | 178.3  | 156.8 | 110.8 | 212.6  | 207.6  |
| 2f8fdb6 | 1    | 181.6  | 185.4  | 151.5 | 104.9 | 250.3  | 225.8  |
| 2f8fdb6 | 2    | 188.5  | 193.6  | 141.9 | 105.1 | 214.8  | 222.2  |
| 2f8fdb6 | 3    | 187.4  | 186.0  | 149.2 | 107.7 | 228.2  | 198.5  |
| 718bfa5 | 1    | 173.6  | 203.4  | 148.7 | 99.9  | 216.5  | 218.4  |
| 718bfa5 | 2    | 177.5  | 190.3  | 147.6 | 108.2 | 182.0  | 207.2  |
| 718bfa5 | 3    | 183.6  | 191.0  | 154.1 | 105.6 | 264.6  | 200.2  |
| Target  |      | 166.0  | 166.0  | 133.0 | 33.3  | 133.0  | 133.0  |

The baseline failed eth_tx on seed 2 and eth_rx on seeds 1 and 2. The eth_rx
paths run from the receive FIFO's reset handshake through the receive MAC's
state decode to the reset of its FIFO data register (6.75 ns on seed 1), logic
that neither commit changed, so their recovery at 3ae6d2c is placement. At
3ae6d2c the worst eth_tx path is the transmit MAC's length compare into its
state (5.44 ns on seed 2) or the response frame count from its Gray
synchronizer (5.72 ns on seed 1):

    Info: Max frequency for clock 'clk_eth_tx': 183.82 MHz (PASS at 166.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source transmit_mac.length_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.44 Source transmit_mac.state_TRELLIS_FF_Q_5.DI

Commit 2f8fdb6 adds the RELEASE and SOURCE_COMMIT registers on ctrl and was
run the same way. Its worst eth_tx path on seed 2 is the report RAM output
into the framer's prefetch register (5.31 ns, 4.26 ns of it the DP16KD
clock to output). The netlists have 5,062 TRELLIS_COMB and 4,106 TRELLIS_FF
at efa43d8, 5,027 and 4,107 at 3ae6d2c, and 5,031 and 4,107 at 2f8fdb6.

Commit 718bfa5 reads the report FIFO from a registered enable and address
through a fabric output register (paced read), after a whole-design seed
had put one of its blocks 84 columns from the framer. It was run the same
way on three seeds and meets every clock.

The whole design was not placed again with these changes, so the seed 3 path
of df67f6332a09 is removed by construction but not yet shown gone in a routed
run. Seed 4 was not run out of context.

## Not covered

Hold time is not reported separately by these runs. Grade 7 was not run. The
eth_tx margin of run 13 is 2.6 % on its worst seed, and runs 10 to 12 show
that a small change can move it by 10 %, so later changes need all four seeds
again. The RGMII pin timing is not part of these runs.
