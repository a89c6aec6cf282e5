# Place and route at 1896ccceee91, speed grade 7

## Run

`make pnr-seeds SPEED=7` at 1896ccceee91, run by `make release` from a clean
clone of that commit beside the grade 8 seeds (`runs/pnr-1896ccceee91/`) on
the same synthesis, with the same settings.

## Results

Every seed finished with its timing report. Setup is met on every clock on
all four seeds, and the RGMII receive budget passes on every seed. Hold at
the least delays with the skew term is missed by up to 0.01 ns in the
summary's table on every seed, on 1 to 9 endpoints of clk_proc and, on seeds
1 and 4, on one endpoint each of two other clocks.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 136.44 | 143.23 | 137.93 | 132.66 |
| clk_eth_tx | 125 | 128.32 | 141.78 | 141.50 | 138.68 |
| clk_link_l | 100 | 122.68 | 132.36 | 120.88 | 124.86 |
| clk_link_r | 100 | 119.55 | 122.64 | 123.14 | 124.41 |
| clk_osc_25 | 25 | 84.13 | 82.58 | 80.70 | 87.38 |
| clk_proc | 100 | 106.03 | 103.01 | 111.94 | 113.08 |

Worst hold slack at the least delays with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.03 | 0.06 | 0.06 | 0.06 |
| clk_eth_tx | 0.06 | 0.06 | 0.06 | -0.00 (1 failing) |
| clk_link_l | -0.00 (1 failing) | 0.06 | 0.06 | 0.00 |
| clk_link_r | -0.00 (1 failing) | 0.06 | 0.06 | -0.01 (1 failing) |
| clk_osc_25 | 0.06 | 0.06 | 0.06 | 0.05 |
| clk_proc | -0.00 (1 failing) | -0.01 (9 failing) | -0.00 (2 failing) | -0.00 (8 failing) |

Hold repair at the least delays, speed grade 7 (arcs)

| Arcs | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| Arcs below the margin | 3017 | 2898 | 2884 | 2935 |
| Repaired | 3007 | 2875 | 2873 | 2912 |
| Missed | 10 | 23 | 11 | 23 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| RGMII receive | 0.222 | 0.222 | 0.222 | 0.222 |
| RGMII transmit | 0.016 | 0.016 | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 | 0.980 | 0.980 |

## Causes

The two setup misses of 3e9be28 are gone. clk_eth_rx on seed 1 reaches
136.44 MHz (121.26 MHz at 3e9be28), because the receive MAC takes its own
reset copy and no reset reaches an LSR of the MAC through logic. clk_proc on
seed 4 reaches 113.08 MHz (96.00 MHz), because every flop of the timing
loop keeps the unit reset alone at its LSR. The nearest clock to its target
is clk_eth_tx on seed 1 at 128.32 MHz, on the report FIFO's reset hold into
the clock enable of its output word:

    Info:   clk-to-q  0.46  0.46 Source u_host_if.report_fifo.reset_handshake.rd_hold_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.79 Source u_host_if.report_fifo.rd_output_TRELLIS_FF_Q_55.CE

The receive budget passes with 0.222 ns (-0.278 ns at 3e9be28). The
transmit margin stays 0.016 ns.

The repair detours 2,884 to 3,017 arcs a seed and leaves 10 to 23 below its
margin, 2 to 10 of them below zero (worst -0.008 ns): short register arcs
in the profile accumulator's chain, the estimator's carries, the window
map's distributed RAM outputs and the link deskew. Each names the free and
movable wires at its sink in the summary. The cause found on the routes of
3e9be28 holds here: every wire into the sink's input multiplexer but the one
in use belongs to another net, and no neighbour could give up its wire
within its own hold and setup.

## Not met

Hold at the least delays is not met at grade 7 on any seed (up to -0.01 ns
in the table). The reset copy check fails on seed 4: the report FIFO's
write-side copy and the right event FIFO's read-side copy lie 7 tiles from
the median of their loads, so `make pnr-seeds SPEED=7` returned 2. Both are
listed in the README's known issues.
