# Place and route at 8b0e228797f3, speed grade 7

## Run

`make pnr-seeds SPEED=7` at 8b0e228797f3, run by `make release` from a
clean clone beside the grade 8 run, on the same synthesis.

## Results

Seeds 2 and 3 finished and meet setup on every clock. Hold at the least
delays is missed on both. On seed 3 the register moves mended 12 arcs and
left 9, 6 of them below zero on clk_proc (-0.008 ns), where the launch has
no legal free site within three tiles or the moved register no free route.
On seed 2 the router's pass after the moves ripped up other nets and left
290 endpoints below zero (worst -0.17 ns on clk_link_r and clk_proc).

Seed 1 stopped in the neighbour-wire step of the hold repair (a new route
that the timing view could not follow, `TypeError` in `move_neighbours`)
and seed 4 in the move step (`no largest LUT delay from pin WAD`, a
distributed RAM's write address met in the setup walk). Neither wrote a
timing report. Seed 4's routed Fmax before the repair met every clock:

```
'$glbnet$clk_link_r': 122.84 MHz (PASS at 100.00 MHz)
'$glbnet$clk_link_l': 127.21 MHz (PASS at 100.00 MHz)
'$glbnet$clk_eth_tx': 132.75 MHz (PASS at 125.00 MHz)
'clk_eth_rx': 131.82 MHz (PASS at 125.00 MHz)
'$glbnet$clk_osc_25$TRELLIS_IO_IN': 74.14 MHz (PASS at 25.00 MHz)
'$glbnet$clk_proc': 100.12 MHz (PASS at 100.00 MHz)
```

2c0e290 undoes the first case and 42f73a5 turns the second into a listed
miss; neither seed has been run again to its end with them. The reset copy
check passed on seeds 2 and 3. `make pnr-seeds` returned 2.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| clk_eth_rx | 125 | 135.43 | 136.76 |
| clk_eth_tx | 125 | 129.52 | 137.55 |
| clk_link_l | 100 | 132.00 | 126.84 |
| clk_link_r | 100 | 122.59 | 128.35 |
| clk_osc_25 | 25 | 80.24 | 78.04 |
| clk_proc | 100 | 111.61 | 105.19 |

Worst hold slack at the least delays with the clock network skew, speed grade 7 (ns)

| Clock | Seed 2 | Seed 3 |
|---|---:|---:|
| clk_eth_rx | -0.01 (2 failing) | 0.06 |
| clk_eth_tx | -0.01 (10 failing) | 0.13 |
| clk_link_l | -0.00 (3 failing) | 0.05 |
| clk_link_r | -0.17 (19 failing) | 0.06 |
| clk_osc_25 | -0.01 (3 failing) | 0.06 |
| clk_proc | -0.17 (252 failing) | -0.01 (6 failing) |

Hold repair at the least delays, speed grade 7 (arcs)

| Arcs | Seed 2 | Seed 3 |
|---|---:|---:|
| Arcs below the margin | 3018 | 2962 |
| Repaired | 3009 | 2953 |
| Missed | 9 | 9 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 2 | Seed 3 |
|---|---:|---:|
| RGMII receive | 0.222 | 0.222 |
| RGMII transmit | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 |
