# host_if out of context at e32c3c4e6824, grade 8

`make ooc-host HOST_OOC_SEED=n` was run for seeds 1 to 3 at e32c3c4e6824,
three runs side by side, with the aims of `host_if.md` (166 MHz for eth_rx
and eth_tx, 133 MHz for proc and the link clocks, 33.3 MHz for ctrl). The
RTL writes every clear of the report framer and the transmit arbiter as a
data term, so each flop of the two units takes only its reset at LSR. For
the before figures the same target was run on the same seeds at
177eddc95df2, the parent RTL, with the same `flow/place_beside.py`. Grade 7
was not run.

## Results

The table below gives the routed Fmax in MHz. The 0ef4e42 columns are
copied from `host_if-0ef4e4248cfd.md`. Between 0ef4e42 and 177eddc the
placement rule of `place_beside.py` changed and the receive MAC's flush and
frame words were narrowed.

| Clock | Aim | 0ef4e42 s1 | 0ef4e42 s2 | 0ef4e42 s3 | 177eddc s1 | 177eddc s2 | 177eddc s3 | s1 | s2 | s3 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_eth_tx | 166 | 163.61 (fail) | 179.66 | 159.36 (fail) | 162.52 (fail) | 173.76 | 176.96 | 167.39 | 154.23 (fail) | 172.92 |
| clk_eth_rx | 166 | 174.55 | 177.24 | 171.59 | 186.05 | 181.46 | 174.13 | 189.39 | 172.92 | 175.35 |
| clk_proc | 133 | 156.99 | 151.81 | 151.33 | 155.28 | 150.56 | 146.67 | 145.50 | 145.75 | 149.59 |
| clk_ctrl | 33.3 | 99.79 | 99.46 | 110.99 | 97.39 | 106.62 | 95.56 | 99.10 | 103.82 | 92.14 |
| clk_link_l | 133 | 224.22 | 214.55 | 286.62 | 260.28 | 302.11 | 233.75 | 219.11 | 220.07 | 210.79 |
| clk_link_r | 133 | 195.62 | 226.76 | 245.94 | 193.61 | 214.27 | 233.48 | 234.80 | 220.46 | 220.12 |

eth_tx meets 166 MHz on seeds 1 and 3 and misses on seed 2 by 11.77 MHz.
Every other clock meets its aim on every seed. The aim of three seeds is
not met. The design takes 5,982 TRELLIS_COMB, 5,060 flops and 11 DP16KD on
seed 1, against 5,871, 5,061 and 11 at 177eddc (yosys counts 3,870 LUT4
against 3,759).

## Cause and fix

At 0ef4e42 the arbiter's `report_body` drove `batch_take` 36 to 39 columns
into the framer, through three LUT levels to the LSR of `byte_index`. The
clears of `byte_index` at a batch start and at each `load_next` had been
mapped to LSR as logic. Such a flop can share a slice only with flops of
the same clear, so it could not be placed beside its logic. The framer had
88 flops with logic at LSR and the arbiter 20 (the header shift constants,
`header_count`, `byte_index` and `frames_read`). All of them now take the
clear in their data input, and pack-check fails on those 108 flops in the
netlist of 177eddc. No LSR of either unit is on the worst eth_tx path of
any of the three seeds.

Seed 1 now ends at the response FIFO's block RAM, which has no output
register, into the arbiter's word register (5.97 ns, 167.39 MHz):

    Info:   clk-to-q  4.26  4.26 Source response_fifo.block_storage.memory.0.0.DOB17
    Info:    routing  1.71  5.97 Net resp_data[35] (60,22) -> (54,3)
    Info:      setup  0.00  5.97 Source arbiter.word_last_TRELLIS_FF_Q.M

The same arc was the worst path of seed 1 at 177eddc (6.15 ns, 162.52 MHz).
Seed 3 ends in the arbiter, from `state` through the response pop into the
`frames_read` increment (5.78 ns).

## Remaining miss

Seed 2 misses on the report FIFO's reset handshake, which was not changed.
`rd_hold` is placed at (2,24), 19 rows from the FIFO read logic that it
feeds through `rd_busy`, and the path goes on through five LUT levels into
`rd_empty` (1.48 ns logic, 5.01 ns routing):

    Info:   clk-to-q  0.40  0.40 Source report_fifo.reset_handshake.rd_hold_TRELLIS_FF_Q.Q
    Info:    routing  1.97  2.37 Net report_fifo.reset_handshake.rd_hold (2,24) -> (13,5)
    Info:      setup  0.00  6.48 Source report_fifo.rd_empty_TRELLIS_FF_Q.DI

`rd_hold` drives both the read side's `rd_busy` and the framer's
`rd_status_busy`. On this seed `place_beside.py` put the status copy at
X2/Y24 beside its one load, and `rd_hold` lies beside it, on the framer's
side. This is the pattern that the split of the read-side reset copy
removed for the copy itself.

A trial on seed 2 gave `rd_status_busy` a second `rd_hold` register of its
own, kept apart, in an uncommitted copy of `rtl/fifo_reset.v` on
e32c3c4e6824. eth_tx then reached 165.86 MHz, still 0.14 MHz short, and
the worst path became the response FIFO's block RAM into the arbiter's word
register, the same arc that limits seed 1:

    Info:   clk-to-q  4.10  4.10 Source response_fifo.block_storage.memory.0.0.DOA3
    Info:    routing  1.93  6.03 Net resp_data[3] (46,22) -> (37,8)
    Info:      setup  0.00  6.03 Source arbiter.word_TRELLIS_FF_Q_3.M

The block RAM read has no output register, so its 4.10 to 4.26 ns
clock-to-output leaves 1.76 to 1.92 ns for the route at 166 MHz, and
`word` is placed 19 rows from the RAM on seed 1 and 14 rows in the seed 2
trial. The trial is not in the branch. The arbiter change was later
withdrawn, and the framer change alone meets 166 MHz on seeds 1 to 5
(`host_if-91d61b79213d.md`).

## Not checked

Grade 7 was not run out of context. The seed 2 cause above is read from
the critical path and the placement lines of `place_beside.py`. The trial
with a second `rd_hold` was run on seed 2 alone, and it was neither checked
for equivalence nor simulated.
