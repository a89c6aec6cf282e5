# Place and route at c0cfa9005bd8, speed grade 7

## Run

`make pnr-seeds SPEED=7` at c0cfa9005bd8, beside the grade 8 run of the same
netlist (`runs/pnr-c0cfa9005bd8/`, which says what the commit changes): seeds
1 to 4, the same pins, clocks and rates, with the timing database, hold
repair and I/O budgets of grade 7. Every seed finished; the hold repair
detoured two to six arcs a seed.

## Results

The tables are printed by `tools/run_tables.py` from the seed summaries in
this folder.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 135.37 | 142.98 | 142.80 | 145.10 |
| clk_eth_tx | 125 | 118.91 (fail) | 128.02 | 138.10 | 144.26 |
| clk_link_l | 100 | 114.81 | 120.09 | 121.62 | 116.39 |
| clk_link_r | 100 | 118.64 | 117.94 | 115.71 | 117.90 |
| clk_osc_25 | 25 | 82.77 | 84.62 | 80.15 | 88.49 |
| clk_proc | 100 | 110.93 | 84.55 (fail) | 102.67 | 106.06 |

Worst hold slack with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_eth_tx | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_link_l | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_link_r | 0.07 | 0.06 | 0.07 | 0.07 |
| clk_osc_25 | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_proc | 0.06 | 0.06 | 0.06 | 0.06 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| RGMII receive | open (fail) | open (fail) | open (fail) | open (fail) |
| RGMII transmit | 0.016 | 0.016 | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 | 0.980 | 0.980 |

Seeds 3 and 4 meet every clock at setup and hold at grade 7. Seed 1 misses
clk_eth_tx and seed 2 clk_proc:

| Seed | Clock | Fmax (MHz) | Path |
|---|---|---:|---|
| 1 | clk_eth_tx | 118.91 | report framer's FIFO level register through the batch prescale decision into ready_q, three routes of 2.0 to 2.3 ns between columns 65 and 89 and rows 67 and 91, 8.41 ns (7.12 ns routing) |
| 2 | clk_proc | 84.55 | window map guard flag through the emit decision into the estimator half hold counters at (24, 20), 11.83 ns (9.76 ns routing, 3.91 ns in one hop) |

Both are logic paths of five to seven LUT levels whose cells the placer
spread over 20 to 50 columns; neither starts at a reset. The emit decision of
the window map is cycle-exact against the estimator's half holds and was not
re-timed in this work.
