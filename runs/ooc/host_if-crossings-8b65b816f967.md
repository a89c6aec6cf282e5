# host_if out of context at 8b65b816f967, grades 8 and 7

`make ooc-host HOST_OOC_SEED=n` for seeds 1 to 3 at 8b65b816f967, and the
same with `HOST_OOC_SPEED=7`. The unit's clocks are aimed as in `host_if.md`
(166 MHz for eth_rx and eth_tx, 133 MHz for proc and the link clocks,
33.3 MHz for ctrl) at both grades. From this commit the target runs
`flow/place_beside.py` after placement, as `make pnr` does, so the local
reset copies and the report FIFO's landing flops are placed beside their
cells. The commits since 28f253b that change the unit are 25e0516 (Gray
decode in registered stages, empty test from a Gray compare), e789e72 (write
side fill state for both outcomes of the push), b4667c0 (landing register of
the report FIFO) and 8b65b81 (plain last stage of each local reset copy).

## Cause and fix

At 28f253b seed 1 missed eth_tx on the response frame count's Gray decode
after its synchronizer (6.05 ns, 4.39 ns routing), the same decode that
missed clk_eth_tx at 77.36 MHz in the whole design at grade 7 (the
dropped-report count, eight LUT levels). Synthesis chained the parity terms
bit by bit wherever the path had slack. Every Gray count is now decoded in
registered stages of at most four terms, and no stage has more than three
LUT levels in the packed netlist (`tools/decode_depth.py`, 36 stages of 20
decodes in the whole design).

With the decode gone, seed 1 missed on the report FIFO, whose output register
the placer put 17 rows from the block RAM that drives it:

    Info:   clk-to-q  4.10  4.10 Source report_fifo.block_storage.memory.0.1.DOA17
    Info:    routing  2.18  6.28 Net report_fifo.rd_fetched[53] (19,22) -> (18,5)
    Info:      setup  0.00  6.28 Source report_fifo.rd_output_TRELLIS_FF_Q_53.M

A landing register without an enable now takes the block output, and its
flops are moved beside their blocks after placement (the farthest 20 to 23
tiles from its block before the move and 3 to 5 after, on the three seeds at
grade 8). Seed 3 missed eth_rx at 28f253b from the
receive FIFO's hold register, 41 columns from the FIFO's push and full logic.
The free count and full flag are now formed for both outcomes of the push,
and the local reset copies end in a plain flop that is moved beside its
loads (0 to 4 tiles from the median of the cells it drives on the three
seeds at grade 8).

## Results

Routed Fmax in MHz at grade 8, with the record of 28f253b for comparison:

| Clock | Aim | 28f253b s1 | 28f253b s2 | 28f253b s3 | s1 | s2 | s3 |
|---|---:|---:|---:|---:|---:|---:|---:|
| clk_eth_tx | 166 | 165.29 (miss) | 190.48 | 182.12 | 174.13 | 179.28 | 180.54 |
| clk_eth_rx | 166 | 185.32 | 193.87 | 147.54 (miss) | 176.24 | 188.54 | 198.53 |
| clk_proc | 133 | 158.08 | 151.49 | 146.67 | 150.22 | 155.59 | 153.07 |
| clk_ctrl | 33.3 | 102.45 | 94.69 | 101.28 | 96.70 | 103.44 | 95.13 |
| clk_link_l | 133 | 221.93 | 241.72 | 260.82 | 223.11 | 259.20 | 216.54 |
| clk_link_r | 133 | 211.82 | 227.07 | 194.63 | 235.90 | 240.10 | 261.10 |

Every clock meets its aim on the three seeds at grade 8. The worst eth_tx
path of seed 1 is now the response FIFO's block RAM output into the
arbiter's word register, and of seeds 2 and 3 the transmit MAC's state:

    Info:   clk-to-q  4.26  4.26 Source response_fifo.block_storage.memory.0.0.DOB10
    Info:    routing  1.48  5.74 Net resp_data[28] (33,22) -> (32,11)
    Info:      setup  0.00  5.74 Source arbiter.word_TRELLIS_FF_Q_27.M

Routed Fmax in MHz at grade 7, against the same aims:

| Clock | Aim | s1 | s2 | s3 |
|---|---:|---:|---:|---:|
| clk_eth_tx | 166 | 151.31 | 147.71 | 153.42 |
| clk_eth_rx | 166 | 154.63 | 166.50 | 162.02 |
| clk_proc | 133 | 139.24 | 133.51 | 138.68 |
| clk_ctrl | 33.3 | 87.95 | 90.51 | 91.00 |
| clk_link_l | 133 | 162.21 | 239.35 | 187.62 |
| clk_link_r | 133 | 190.62 | 198.18 | 194.40 |

At grade 7 every clock stays above its 125 MHz or 100 MHz target, and eth_tx
misses the 166 MHz aim on all three seeds and eth_rx on two. The eth_tx path
is the one above on every seed, a block RAM output 4.85 to 5.05 ns after the
clock at grade 7, which leaves 1.0 to 1.2 ns of an aimed cycle for the route
to the arbiter (1.47 to 1.92 ns routed). The eth_rx paths run inside the
receive MAC (a received byte or the word count into `fifo_data`), and on seed
2 from the receive FIFO's hold register into its full flag (6.01 ns). proc
runs from the proc bridge's target address into the read data stage of the
processing registers (7.18 to 7.49 ns).

## Not done or not checked

The response FIFO is built without an output register in `host_if.v`, so its
block RAM output is the worst eth_tx path at both grades. That file was not
changed here, and the grade 7 aim is not met. The eth_rx figures are for
information, because the receive side of the unit is being rebuilt. The
RGMII pin timing is not covered out of context (`host_if.md`). Only seeds 1
to 3 were run at each grade.
