# Place and route at 3e9be28a108e, speed grade 7

## Run

`make pnr-seeds SPEED=7` at 3e9be28a108e, run by `make release` from a clean
clone of that commit beside the grade 8 seeds (`runs/pnr-3e9be28a108e/`) on
the same synthesis, with the same settings. Routing took 7.6 to 11.5 minutes
a seed and the hold repair about 20 minutes more.

## Results

Every seed finished with its timing report (at 28f253b the hold repair
stopped seeds 3 and 4 before theirs). Setup is met on every clock on seeds 2
and 3, and missed on one clock each on seeds 1 and 4. Hold at the least
delays with the skew term misses by up to 0.01 ns in the summary's table on
every seed, and the RGMII receive budget fails on every seed.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 121.26 (fail) | 132.93 | 136.48 | 153.14 |
| clk_eth_tx | 125 | 138.91 | 139.49 | 140.86 | 141.28 |
| clk_link_l | 100 | 111.96 | 124.89 | 127.42 | 121.36 |
| clk_link_r | 100 | 115.86 | 120.85 | 120.88 | 114.09 |
| clk_osc_25 | 25 | 75.91 | 79.48 | 76.49 | 74.56 |
| clk_proc | 100 | 100.67 | 103.78 | 107.07 | 96.00 (fail) |

Worst hold slack at the least delays with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.06 | 0.06 | 0.06 | 0.13 |
| clk_eth_tx | 0.04 | -0.01 (1 failing) | -0.00 (1 failing) | 0.05 |
| clk_link_l | 0.06 | -0.01 (1 failing) | 0.04 | -0.00 (1 failing) |
| clk_link_r | 0.06 | -0.01 (1 failing) | 0.04 | 0.00 |
| clk_osc_25 | 0.04 | -0.00 (1 failing) | 0.04 | 0.03 |
| clk_proc | -0.01 (7 failing) | -0.01 (9 failing) | -0.01 (11 failing) | -0.01 (17 failing) |

Hold repair at the least delays, speed grade 7 (arcs)

| Arcs | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| Arcs below the margin | 2965 | 2821 | 2869 | 2813 |
| Repaired | 2945 | 2785 | 2837 | 2771 |
| Missed | 20 | 36 | 32 | 42 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| RGMII receive | -0.278 (fail) | -0.278 (fail) | -0.278 (fail) | -0.278 (fail) |
| RGMII transmit | 0.016 | 0.016 | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 | 0.980 | 0.980 |

## Causes

Seed 1 misses clk_eth_rx at 121.26 MHz on the eth_rx domain reset, which
runs 3.82 ns from its register into the receive MAC's framing logic and
through five LUT levels to the MAC's FIFO data register:

    Info:   clk-to-q  0.46  0.46 Source rst_eth_rx_TRELLIS_FF_Q.Q
    Info:    routing  3.82  4.28 Net rst_eth_rx (121,66) -> (81,89)
    Info:      setup  0.36  8.25 Source u_host_if.receive_mac.fifo_data_TRELLIS_FF_Q_34.LSR

The receive MAC, which now also drops the frames of a search, has no local
copy of its domain reset. Seed 4 misses clk_proc at 96.00 MHz on one flop of
the timing loop placed 30 columns from the logic that feeds and reads it,
5.86 ns of the path's 8.35 ns of routing:

    Info:   clk-to-q  0.46  0.46 Source u_ta_loop.confirm_first_TRELLIS_FF_Q.Q
    Info:    routing  2.99  3.45 Net u_ta_loop.confirm_first (108,90) -> (77,71)
    Info:    routing  2.87 10.06 Net u_ta_loop.confirm_first_TRELLIS_FF_Q_LSR (79,71) -> (108,90)

Its reset is a logic term mapped to the flop's LSR, so it can share a slice
only with flops of the same LSR net. Neither path was changed after this
run. A local reset copy at the receive MAC and a data-path form of the
loop flop's clear are the fixes that follow from them.

The hold repair detours 2,813 to 2,965 arcs a seed and leaves 20 to 42 below
its margin, 8 to 18 of them below zero: short register arcs in the store
quads, the lanes and the aligner's record queues, and on seeds 1 and 2
writes into the record queues' distributed RAM (-0.030 and -0.014 ns in the
repair's list). The summary's table, built from the routed delays, reads
-0.01 ns on clk_proc on every seed and on one arc of three to four other
clocks on seeds 2 to 4.

The RGMII receive budget fails by 0.278 ns on every seed: an RX_CTL edge
found against a falling sample at the top of the insertion range, with a
45 % RXC high time and 20 ps taps, leaves the data tap clipped at tap 127,
1.56 ns from the edge, where 1.838 ns is needed (pin plan, RGMII receive).
The other budgets pass.

## Not met

Grade 7 is not met by this run: seeds 2 and 3 meet setup on every clock,
hold at the least delays is missed by up to 0.01 ns in the summary on every
seed, and the receive budget fails. The grade 7 attempts are listed in the
README's first known issue.
