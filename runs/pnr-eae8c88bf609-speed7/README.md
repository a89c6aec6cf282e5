# Place and route at eae8c88bf609, speed grade 7, seed 1

## Run

`make pnr SEED=1 SPEED=7` at eae8c88bf609, beside the grade 8 runs of seeds 1
and 2 (`runs/pnr-eae8c88bf609/`), on the same netlist. The seed finished with
its timing report in about 40 minutes, 20 of them in the repair. The
summary was written again by `tools/pnr_report.py` of 1a666fc and is the
same.

## Results

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 |
|---|---:|---:|
| clk_eth_rx | 125 | 140.65 |
| clk_eth_tx | 125 | 122.41 (fail) |
| clk_link_l | 100 | 122.29 |
| clk_link_r | 100 | 120.67 |
| clk_osc_25 | 25 | 79.53 |
| clk_proc | 100 | 109.77 |

Worst hold slack at the least delays with the clock network skew, speed grade 7 (ns)

| Clock | Seed 1 |
|---|---:|
| clk_eth_rx | 0.06 |
| clk_eth_tx | -0.01 (1 failing) |
| clk_link_l | -0.01 (1 failing) |
| clk_link_r | 0.00 |
| clk_osc_25 | 0.05 |
| clk_proc | -0.01 (8 failing) |

Hold repair at the least delays, speed grade 7 (arcs)

| Arcs | Seed 1 |
|---|---:|
| Arcs below the margin | 2715 |
| Repaired | 2686 |
| Missed | 29 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 1 |
|---|---:|
| RGMII receive | open (fail) |
| RGMII transmit | 0.016 |
| Link eye | 0.509 |
| Link delay reach | 0.040 |
| Link training window | 0.980 |

clk_eth_tx misses its target (122.41 MHz); its worst path starts at the
report FIFO's local read reset copy, with 3.38 ns of routing on its first
net, the placement problem named in the review's finding on grade 7 seed 3.
Hold fails at the least delays on three clocks by at most 0.01 ns, on ten
inputs in all. The repair detoured 2,686 arcs (229 with one added wire, 83
from further back than the first branch point) and missed 29, of which 13
are below zero by its own count:

```
  missed  clk_proc  -0.030  u_estimator.first_row[2] -> u_estimator.first_mem.0.37$RAMW_SLICE.C0: no detour of at least 0.080 ns more within 8.151 ns from 2 branch points
  missed  clk_proc  -0.008  u_estimator.floor_carry[28] -> u_estimator.report_carry_TRELLIS_FF_Q_21.M: no detour of at least 0.058 ns more within 8.679 ns from 2 branch points
  missed  clk_link_l  -0.008  u_link_l.core.deskew.history2[36] -> u_link_l.core.deskew.history3_TRELLIS_FF_Q_36.M: no detour of at least 0.058 ns more within 8.679 ns from 3 branch points
```

The misses are register-to-register arcs of four pips between neighbouring
slices, 0.008 ns short before the repair, whose surroundings had no free
wire left after the earlier detours. Fmax is the same before and after the
repair. The RGMII receive budget is open as on every run.

## Files

As in the grade 8 folder, for seed 1.
