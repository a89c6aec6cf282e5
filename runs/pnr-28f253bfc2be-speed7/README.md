# Place and route at 28f253bfc2be, speed grade 7

## Run

`make pnr-seeds SPEED=7` at 28f253bfc2be, beside the grade 8 run of the same
netlist (`runs/pnr-28f253bfc2be/`): seeds 1 to 4, the same pins, clocks and
rates, with the timing database, hold repair and I/O budgets of grade 7.
Every seed finished routing.

## Results

Seeds 1 and 2 meet every clock at setup and hold at grade 7. The tables are
printed by `tools/run_tables.py` from their summaries:

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 2 |
|---|---:|---:|---:|
| clk_eth_rx | 125 | 144.97 | 147.38 |
| clk_eth_tx | 125 | 136.04 | 147.60 |
| clk_link_l | 100 | 124.70 | 120.06 |
| clk_link_r | 100 | 120.39 | 118.58 |
| clk_osc_25 | 25 | 76.76 | 85.21 |
| clk_proc | 100 | 109.08 | 108.19 |

Worst hold slack with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 | Seed 2 |
|---|---:|---:|
| clk_eth_rx | 0.07 | 0.07 |
| clk_eth_tx | 0.07 | 0.07 |
| clk_link_l | 0.07 | 0.06 |
| clk_link_r | 0.06 | 0.07 |
| clk_osc_25 | 0.07 | 0.07 |
| clk_proc | 0.07 | 0.06 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 1 | Seed 2 |
|---|---:|---:|
| RGMII receive | open (fail) | open (fail) |
| RGMII transmit | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 |

Seeds 3 and 4 were stopped after routing by the hold repair, each on one
store block RAM data arc it could not detour, so nextpnr wrote no timing
report. Their summaries (`seed3-summary.txt`, `seed4-summary.txt`) were
written from the logs by `tools/pnr_report.py` as corrected after 28f253b
and give the arc and the routed Fmax before the repair:

| Seed | Arc not repaired | Routed Fmax before the repair |
|---|---|---|
| 3 | `u_profile_acc.write_data[25]` into DIB7 of store bank 11, 0.264 ns needed | clk_eth_tx 77.36 MHz and clk_eth_rx 114.86 MHz missed, clk_proc 102.52 MHz |
| 4 | `u_profile_acc.write_data[77]` into DIA5 of store bank 38, 0.064 ns needed | every clock met (clk_proc 107.34 MHz, clk_eth_rx 138.50 MHz) |

The seed 3 clk_eth_tx path is the Gray-to-binary decode of the dropped-report
count after its synchronizer, eight levels spread between columns 85 and 105
(12.93 ns, 10.80 ns of routing); its clk_eth_rx path starts at the receive
FIFO's local reset copy, which the placer put 34 rows from the FIFO. The
RGMII transmit margin is 0.016 ns at grade 7 and the RGMII receive budget is
open, as at grade 8.

## Files

As in the grade 8 folder for seeds 1 and 2; seeds 3 and 4 have their summary
and I/O budget.
