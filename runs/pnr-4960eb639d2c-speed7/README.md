# Place and route at 4960eb639d2c, speed grade 7

`make pnr-seeds SPEED=7` at 4960eb639d2c (see the grade 8 folder for what the
commit changes; its RTL was not kept). Every seed finished, and the hold
repair detoured up to eleven arcs a seed, among them the store bank arc that
stopped seed 2 at 579dbbc. The tables are printed by `tools/run_tables.py`
from the seed summaries in this folder.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 130.31 | 145.69 | 134.72 | 137.19 |
| clk_eth_tx | 125 | 142.63 | 142.98 | 144.05 | 131.04 |
| clk_link_l | 100 | 123.20 | 126.74 | 122.40 | 118.37 |
| clk_link_r | 100 | 113.65 | 122.03 | 119.37 | 120.11 |
| clk_osc_25 | 25 | 76.08 | 84.77 | 77.53 | 75.40 |
| clk_proc | 100 | 107.81 | 100.78 | 82.47 (fail) | 103.75 |

Worst hold slack with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_eth_tx | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_link_l | 0.07 | 0.07 | 0.07 | 0.07 |
| clk_link_r | 0.07 | 0.07 | 0.06 | 0.07 |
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

Seeds 1, 2 and 4 meet every clock at grade 7. Seed 3 misses clk_proc
(82.47 MHz): the aligner's registered right-link FIFO reset, placed at
(86, 74) beside link_r, drives the flush of its right data buffer at
(43, 21), 5.07 ns of routing in a 12.12 ns path. Seed 2's worst clk_proc path
(100.78 MHz) runs from the link_r FIFO read reset through the data sender's
credit logic; c0cfa90 registers that reset at the sender.
