# host_if out of context at 3e9be28a108e, grades 8 and 7

`make ooc-host HOST_OOC_SEED=n` for seeds 1 to 3 at 3e9be28a108e, and the
same with `HOST_OOC_SPEED=7`, run side by side while the release run made
its CI step. The RTL is that of the release run: the trained receive capture
(97ada0d) and the crossing and reset copy changes (8b65b81) together for the
first time. The aims are those of `host_if.md` (166 MHz for eth_rx and
eth_tx, 133 MHz for proc and the link clocks, 33.3 MHz for ctrl).

## Results

Routed Fmax in MHz. The figures of 8b65b816f967 (crossings alone, without the
receive capture) and of 13f8d37e8449 (receive capture alone, seeds 1 to 3)
are given for comparison.

| Clock | Aim | 8b65b81 s1-s3, g8 | 13f8d37 s1-s3, g8 | s1, g8 | s2, g8 | s3, g8 | s1, g7 | s2, g7 | s3, g7 |
|---|---:|---|---|---:|---:|---:|---:|---:|---:|
| clk_eth_tx | 166 | 174.13 to 180.54 | 149.63 to 169.12 | 161.97 | 158.28 | 167.39 | 150.74 | 143.04 | 140.92 |
| clk_eth_rx | 166 | 176.24 to 198.53 | 157.46 to 171.20 | 188.79 | 183.35 | 168.80 | 165.81 | 154.11 | 163.00 |
| clk_proc | 133 | 150.22 to 155.59 | 158.63 to 174.70 | 154.20 | 156.40 | 153.42 | 140.51 | 137.87 | 136.41 |
| clk_ctrl | 33.3 | 95.13 to 103.44 | | 105.72 | 105.24 | 105.06 | 88.15 | 98.23 | 93.88 |
| clk_link_l | 133 | 216.54 to 259.20 | | 208.20 | 225.02 | 228.89 | 174.40 | 187.13 | 178.06 |
| clk_link_r | 133 | 235.90 to 261.10 | | 194.48 | 217.96 | 205.93 | 159.16 | 206.91 | 209.25 |

At grade 8 eth_rx meets its aim on every seed, and eth_tx misses on seeds 1
and 2. At grade 7 eth_tx misses on every seed and eth_rx on every seed by
0.2 to 11.9 MHz; proc and the link clocks keep their aim.

## Cause

The worst eth_tx path of seeds 1 and 2 at grade 8 starts at the report
FIFO's read-side local reset copy and runs through the framer's FIFO reset
term into the read pop and the level adder:

    Info:   clk-to-q  0.40  0.40 Source report_fifo.reset_handshake.local_rd_reset.copy.local_stage.held_TRELLIS_FF_Q.Q
    Info:    routing  1.84  2.24 Net report_fifo.reset_handshake.rd_hold_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (5,37) -> (12,11)
    Info:      logic  0.18  2.42 Source framer.fifo_in_reset_LUT4_Z.F

The copy drives both the FIFO's read side and the framer, so the median of
its loads, where `flow/place_beside.py` puts it, lies between the two, 19
and 26 rows from the framer on these seeds. The worst eth_rx path at grade 7
is the receive capture's frame start decode from the IDDRX1F samples
(`rx_pins.control_idle`). Neither was changed after this run; both stand in
the known issues.
