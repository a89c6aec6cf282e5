# host_if out of context at 91d61b79213d, grade 8

`make ooc-host HOST_OOC_SEED=n` was run for seeds 1 to 5 at 91d61b79213d,
with the aims of `host_if.md` (166 MHz for eth_rx and eth_tx, 133 MHz for
proc and the link clocks, 33.3 MHz for ctrl). The RTL writes every clear of
the report framer as a data term, so each framer flop takes only the local
reset at LSR. The transmit arbiter is as at 177eddc95df2, and c1d5644 and
the commits after it have the same `rtl/` as 91d61b7. For the before figures
the same target was run on the same seeds at 177eddc, the parent RTL, with
the same `flow/place_beside.py`. Grade 7 was not run.

## Results

The table below gives the routed Fmax in MHz on seeds 1 to 3.

| Clock | Aim | 177eddc s1 | 177eddc s2 | 177eddc s3 | s1 | s2 | s3 |
|---|---:|---:|---:|---:|---:|---:|---:|
| clk_eth_tx | 166 | 162.52 (fail) | 173.76 | 176.96 | 174.25 | 180.41 | 176.55 |
| clk_eth_rx | 166 | 186.05 | 181.46 | 174.13 | 170.18 | 173.73 | 177.75 |
| clk_proc | 133 | 155.28 | 150.56 | 146.67 | 155.71 | 145.86 | 144.47 |
| clk_ctrl | 33.3 | 97.39 | 106.62 | 95.56 | 98.47 | 104.90 | 102.95 |
| clk_link_l | 133 | 260.28 | 302.11 | 233.75 | 249.44 | 254.78 | 255.30 |
| clk_link_r | 133 | 193.61 | 214.27 | 233.48 | 216.78 | 213.86 | 226.65 |

Every clock meets its aim on seeds 1 to 3, and eth_tx meets 166 MHz with
8.25 MHz or more to spare. The design takes 5,904 TRELLIS_COMB, 5,061
flops and 11 DP16KD on seed 1, against 5,871, 5,061 and 11 at 177eddc
(yosys counts 3,792 LUT4 against 3,759).

The RTL with the arbiter's clears also written as data terms was run on
the same target at e32c3c4 (recorded in `host_if-e32c3c4e6824.md`) and at
9e973d6. The table below sets the eth_tx figures of every version side by
side.

| RTL | s1 | s2 | s3 | s4 | s5 |
|---|---:|---:|---:|---:|---:|
| 177eddc | 162.52 (fail) | 173.76 | 176.96 | 165.70 (fail) | 181.52 |
| e32c3c4, framer and arbiter | 167.39 | 154.23 (fail) | 172.92 | not run | not run |
| 9e973d6, as e32c3c4 with the count enable | 171.67 | 181.32 | 137.02 (fail) | 149.57 (fail) | 167.93 |
| 91d61b7, framer alone | 174.25 | 180.41 | 176.55 | 177.05 | 172.95 |

## Cause and fix

At 0ef4e42 the arbiter's `report_body` drove `batch_take` across the die
into the framer, through three LUT levels to the LSR of `byte_index`. The
clears of `byte_index` at a batch start and at each `load_next` were mapped
to LSR as logic, and they were unchanged at 177eddc. Such a flop can share a slice
only with flops of the same clear, so it was placed 36 to 39 columns from
its logic. The framer had 88 flops with logic at LSR (the timer, the level
and count registers, the stream position and the constant bits of both
shift registers). All of them now take the clear in their data input, and
the framer is on the plain LSR list of pack-check, which fails the netlist
of 177eddc on those 88 flops.

On seeds 1 to 4 the worst eth_tx path of 91d61b7 starts at a block RAM,
whose read has no output register, and ends at the flop that takes the
word. For example, seed 1 ends at a landing flop of the report FIFO:

    Info:   clk-to-q  4.26  4.26 Source report_fifo.block_storage.memory.0.6.DOB15
    Info:      setup  0.00  5.74 Source report_fifo.landing_stage.rd_landed_TRELLIS_FF_Q_36.M
    Info: 4.26 ns logic, 1.48 ns routing

Seeds 3 and 4 end in the same way at the arbiter's `word` and `head_last`
from the response FIFO (5.66 and 5.65 ns). On seed 5 the worst path is the
framer's flush timer, from `prescale` into `elapsed` (5.78 ns).

## Arbiter change withdrawn

The arbiter's 20 flops with logic at LSR (`header_shift`, `header_count`,
`byte_index` and `frames_read`) were also rewritten with data terms, and
that RTL was proved register-equal to the previous one. The frame-start
loads then share one enable, `header_step`, for 116 flops, and on seeds 3
and 4 of 9e973d6 its logic was spread across the arbiter:

    Info:   clk-to-q  0.40  0.40 Source arbiter.state_TRELLIS_FF_Q_1.Q
    Info:    routing  1.91  5.56 Net arbiter.frame_start_LUT4_D_Z[3] (33,24) -> (49,13)
    Info:    routing  1.56  7.30 Net arbiter.header_step (49,13) -> (36,23)
    Info:      setup  0.00  7.30 Source arbiter.header_count_TRELLIS_FF_Q_3.CE

The arbiter was returned to its previous RTL and dropped from the plain LSR
list. None of its LSR flops is on a worst eth_tx path of 91d61b7.

The seed 2 miss of e32c3c4 (`rd_hold` of the report FIFO's reset handshake
placed 19 rows from the read logic) was not seen on seeds 1 to 5 of 91d61b7.
Two trials on uncommitted copies of e32c3c4 were run before the arbiter
change was withdrawn. A second `rd_hold` for the framer's status output
gave 165.86 MHz on seed 2 (see `host_if-e32c3c4e6824.md`). Adding the
arbiter's `word` and `word_last` flops to the landing flops of
`place_beside.py` as well gave 152.49, 169.06 and 148.32 MHz on seeds 1 to
3, with the worst path then in the arbiter's frame count logic. Neither
trial is in the branch.

## Not checked

Grade 7 was not run out of context, and the full design was not placed and
routed at this RTL. Seeds 4 and 5 are outside the three seeds that the aim
names and were run only to compare the RTL versions.
