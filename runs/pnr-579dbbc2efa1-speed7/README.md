# Place and route at 579dbbc2efa1, speed grade 7

## Run

`make pnr-seeds SPEED=7` at 579dbbc2efa1, beside the grade 8 run of the same
netlist (`runs/pnr-579dbbc2efa1/`): seeds 1 to 4, `--placer static`, the
same pins, clocks and rates, with the timing database, hold repair and I/O
budgets of grade 7. Placement took 4.5 to 6 minutes and routing 7.6 to 10.9
minutes a seed.

## Results

Seed 2 routed, but the hold repair stopped the run on one arc it could not
detour (`u_profile_acc.write_data[23]` into DIB5 of the block RAM of store
bank 11: no detour of at least 0.264 ns found within the 8.872 ns allowed),
so nextpnr wrote no timing report and the run summary stopped on the missing
report without writing a file. `seed2-summary.txt` was written afterwards
from the same log by `tools/pnr_report.py` as corrected after 28f253b, which
names the arc and the routed Fmax. Its routed
clk_proc estimate before the repair was 98.58 MHz and its clk_eth_rx
119.12 MHz, both short of the target. The tables below are printed by
`tools/run_tables.py` from the summaries of seeds 1, 3 and 4.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 125 | 114.72 (fail) | 113.74 (fail) | 121.02 (fail) |
| clk_eth_tx | 125 | 133.92 | 110.98 (fail) | 140.31 |
| clk_link_l | 100 | 111.67 | 124.04 | 119.99 |
| clk_link_r | 100 | 122.25 | 122.41 | 115.47 |
| clk_osc_25 | 25 | 81.58 | 73.80 | 84.13 |
| clk_proc | 100 | 96.07 (fail) | 98.33 (fail) | 103.95 |

Worst hold slack with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 | Seed 3 | Seed 4 |
|---|---:|---:|---:|
| clk_eth_rx | 0.07 | 0.07 | 0.07 |
| clk_eth_tx | 0.07 | 0.07 | 0.07 |
| clk_link_l | 0.07 | 0.07 | 0.07 |
| clk_link_r | 0.06 | 0.07 | 0.07 |
| clk_osc_25 | 0.07 | 0.07 | 0.06 |
| clk_proc | 0.06 | 0.06 | 0.06 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 1 | Seed 3 | Seed 4 |
|---|---:|---:|---:|
| RGMII receive | open (fail) | open (fail) | open (fail) |
| RGMII transmit | 0.016 | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 | 0.980 |

clk_eth_rx misses on every seed, clk_proc on seeds 1, 2 and 3 and clk_eth_tx
on seed 3. The RGMII transmit margin is 0.016 ns at grade 7 and the RGMII
receive budget is open, as at grade 8.

## Worst paths of the missed clocks

| Seed | Clock | Path |
|---|---|---|
| 1, 2, 3, 4 | clk_eth_rx | eth_rx reset, placed 20 to 40 columns from the host interface, through the receive FIFO's reset state into its push and the full flag's carry chain (8.3 to 8.8 ns) |
| 1 | clk_proc | link_l enable register of the host registers through the aligner's alive term into the left link's event ready logic, 10.41 ns (8.70 ns routing) |
| 2 | clk_proc | clk_proc reset copy of the host interface, at (58, 56), through the report FIFO's write reset into its full flag, 10.14 ns |
| 3 | clk_proc | clk_proc reset copy of link_l through the FIFO read reset into the data sender's credit logic, 10.17 ns |
| 3 | clk_eth_tx | eth_tx reset through the report FIFO's read reset and the framer into the FIFO read advance, 9.01 ns (4.03 ns to a block RAM at column 10) |
| 4 | clk_proc (met) | timebase rate operand to its multiplier and rate product, 9.62 ns |

Four of the six missed paths start at a domain reset that runs through a
dual-clock FIFO's reset state into logic in the same cycle.

## Files

As in the grade 8 folder, for seeds 1, 3 and 4; seed 2 has its I/O budget
only.
