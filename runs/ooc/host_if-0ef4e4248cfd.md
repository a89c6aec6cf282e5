# host_if out of context at 0ef4e4248cfd, grade 8

`make ooc-host HOST_OOC_SEED=n` for seeds 1 to 3 at 0ef4e4248cfd, three
runs side by side, with the aims of `host_if.md` (166 MHz for eth_rx and
eth_tx, 133 MHz for proc and the link clocks, 33.3 MHz for ctrl). The RTL
adds a local reset copy to the receive MAC and a second read-side copy to
the report FIFO, and `flow/place_beside.py` now moves only the last stage of
each copy. Grade 7 was not run.

## Results

The table below gives the routed Fmax in MHz beside the figures of
3e9be28a108e at grade 8 on the same seeds (`host_if-3e9be28a108e.md`).

| Clock | Aim | 3e9be28 s1 | 3e9be28 s2 | 3e9be28 s3 | s1 | s2 | s3 |
|---|---:|---:|---:|---:|---:|---:|---:|
| clk_eth_tx | 166 | 161.97 | 158.28 | 167.39 | 163.61 (fail) | 179.66 | 159.36 (fail) |
| clk_eth_rx | 166 | 188.79 | 183.35 | 168.80 | 174.55 | 177.24 | 171.59 |
| clk_proc | 133 | 154.20 | 156.40 | 153.42 | 156.99 | 151.81 | 151.33 |
| clk_ctrl | 33.3 | 105.72 | 105.24 | 105.06 | 99.79 | 99.46 | 110.99 |
| clk_link_l | 133 | 208.20 | 225.02 | 228.89 | 224.22 | 214.55 | 286.62 |
| clk_link_r | 133 | 194.48 | 217.96 | 205.93 | 195.62 | 226.76 | 245.94 |

Seed 2 meets every aim. eth_tx still misses on seeds 1 and 3, by 2.39 and
6.64 MHz, and every other clock meets its aim on every seed. The design
takes 5,524 LUT4, 5,061 flops and 11 DP16KD on seed 1.

## Cause and fix

At 3e9be28 the worst eth_tx path of seeds 1 and 2 started at the report
FIFO's read-side reset copy, which drove both the FIFO's read logic and the
framer and was placed between them. The copy is now split: `local_rd_reset`
serves the read pointers and valid registers, and `local_rd_status` the
busy, valid and level outputs that the framer reads. Both copies take the
same input on the same clock, so they are equal in every cycle. Each is
placed at the median of its own loads (0 to 2 tiles on these seeds), and
neither appears on a failing path.

The first runs of this RTL failed to route on all three seeds, on one arc
of the constant net:

    Warning: Failed to find a route for arc 443 of net $PACKER_GND_NET.
    ERROR: Routing design failed.

Seed 3 routed with the receive MAC's copy left unmoved, and all three
seeds routed with only its last stage moved. The first stage of a copy has the
constant 0 at its data input, and it had been moved beside the last stage.
`place_beside.py` now leaves every first stage where the placer put it.

The remaining eth_tx misses are a different path. The arbiter's
`report_body` register drives `batch_take` 36 to 39 columns into the
framer, through three LUT levels to the LSR of `byte_index`:

    Info:   clk-to-q  0.40  0.40 Source arbiter.report_body_TRELLIS_FF_Q.Q
    Info:    routing  2.66  3.05 Net batch_take (51,24) -> (12,9)
    Info:      setup  0.29  6.28 Source framer.byte_index_TRELLIS_FF_Q_2.LSR

This path is in the arbiter and the framer and was not changed. The worst
eth_rx path of seed 3 is the capture training's probe compare
(`rx_training.probe_tap`), not the receive MAC.

## Not checked

Grade 7 was not run out of context, and the receive MAC's copy is judged in
the full design at grade 7 on seed 1.
