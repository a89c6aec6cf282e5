# Place and route at 15513df498d8, speed grade 7, seeds 3 and 4

## Run

`make pnr SEED=3 SPEED=7` and `make pnr SEED=4 SPEED=7` side by side at
15513df498d8, on the synthesis of the same RTL (made at 2426e6f, which has
the RTL of 28f253b and the identification registers of 2426e6f). These are
the two seeds that the hold repair of 28f253b stopped at grade 7 without a
timing report. The flow scripts of 15513df take hold at the least pip and
cell delays, try one added wire and then detours from every branch point of
the shared route, and list an arc they cannot detour as a miss instead of
stopping. Both seeds ran to `Info: Program finished normally.` and wrote
their timing report, routed design, configuration and summary. Each seed
took about 64 minutes, of which about 40 were the repair, at about 1.2 arcs
a second.

The summaries in this folder were written again by `tools/pnr_report.py` of
eae8c88 from the same logs, reports and routed delays, and are the same as
those of 15513df.

A first attempt at 93c13ab (seed 3 and 4, grade 7) was stopped in its
repair after about 600 arcs, because its searches took about 1.5 s an arc
against about 2,900 arcs below the margin. The searches were then made to
try a small span first.

## Results

The tables are printed by `tools/run_tables.py --seeds 3,4` from the
summaries in this folder.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 3 | Seed 4 |
|---|---:|---:|---:|
| clk_eth_rx | 125 | 141.64 | 143.45 |
| clk_eth_tx | 125 | 141.66 | 127.86 |
| clk_link_l | 100 | 116.56 | 111.99 |
| clk_link_r | 100 | 122.03 | 123.46 |
| clk_osc_25 | 25 | 78.19 | 77.72 |
| clk_proc | 100 | 99.30 (fail) | 102.08 |

Worst hold slack at the least delays with the clock network skew, speed grade 7 (ns)

| Clock | Seed 3 | Seed 4 |
|---|---:|---:|
| clk_eth_rx | 0.06 | 0.06 |
| clk_eth_tx | -0.01 (1 failing) | 0.06 |
| clk_link_l | 0.05 | 0.03 |
| clk_link_r | -0.00 (1 failing) | 0.06 |
| clk_osc_25 | 0.03 | 0.04 |
| clk_proc | -0.01 (17 failing) | -0.01 (10 failing) |

Hold repair at the least delays, speed grade 7 (arcs)

| Arcs | Seed 3 | Seed 4 |
|---|---:|---:|
| Arcs below the margin | 2844 | 2927 |
| Repaired | 2803 | 2895 |
| Missed | 41 | 32 |

I/O budgets, speed grade 7 (ns of margin)

| Budget | Seed 3 | Seed 4 |
|---|---:|---:|
| RGMII receive | open (fail) | open (fail) |
| RGMII transmit | 0.016 | 0.016 |
| Link eye | 0.509 | 0.509 |
| Link delay reach | 0.040 | 0.040 |
| Link training window | 0.980 | 0.980 |

## Store write data

On seed 4 two store write data arcs were below the margin and were detoured
from the wire two pips before the RAM input, as the log gives:

```
hold_repair: u_profile_acc.write_data[104] -> u_profile_acc.bank[33].ram.store.0.0.DIB14 clk_proc hold +0.001 -> +2.676 ns, setup 8.695 -> 5.321 ns, route 0.251 -> 2.926 ns, 4 -> 16 pips, detour from 2 pips before the sink
hold_repair: u_profile_acc.write_data[67] -> u_profile_acc.bank[27].ram.store.0.0.DIB13 clk_proc hold +0.001 -> +1.313 ns, setup 8.695 -> 7.118 ns, route 0.251 -> 1.563 ns, 4 -> 11 pips, detour from 2 pips before the sink
```

No store arc is below the margin on seed 3 of this netlist. The arcs named
in the 28f253b record (`write_data[25]` to DIB7 of bank 11 on seed 3,
`write_data[77]` to DIA5 of bank 38 on seed 4) are not reproduced, because
the identification registers change the netlist and so the placement.
Whether the earlier branch points alone would have saved those two arcs is
therefore not shown here.

## Misses

The repair left 20 arcs below zero on seed 3 and 10 on seed 4, each at
-0.008 to 0.000 ns, and 21 and 22 arcs between zero and the margin. Most
are register to register arcs in the store's update chain
(`u_profile_acc.chain`, `history_word`) inside the store quads, where the
earlier detours of about 2,800 arcs had taken the free wires. The detours
add 0.50 ns on average (at most 2.6 and 3.8 ns), against needs of 0.01 to
0.06 ns, because the nearer wires are taken. One added wire served 223 and
253 arcs and detours the rest. How many detours started further back than
the first branch point was not counted, because these logs do not give each
route's own pips (the lines of later commits do).

clk_proc misses its target on seed 3 (99.30 MHz) before and after the
repair, in the same routed design, so the repair did not cause it. The
RGMII receive budget is open as on every run.

## Files

`seedN-summary.txt` (utilization, Fmax, hold at the least delays with the
skew term, the repair's counts and misses, crossings), `seedN-crossings.txt`,
`seedN-resources.md`, `seedN-io.txt` and the two placement pictures.
