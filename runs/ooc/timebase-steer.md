# Out-of-context timing of the timebase after the one-header steering

Commit 7b30e4e lets only the first header error after each slot start steer the holdover grid. One flip-flop (`steer_armed`) and one more term in the steering select were added ahead of the registered phase step. The timebase was placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz, with `make ooc UNIT=timebase SEED=<seed>` for seeds 1 and 2. The same target was run on an export of the parent commit 665992c as the reference. Yosys 0.69 and nextpnr 0.11.1 were used, and no allow-fail option was given.

## 1 Results

Both seeds meet 133 MHz before and after the change. The figures are listed below, with LUT4 and FF from the nextpnr utilization of seed 1.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | FF | Worst path |
|---|---:|---:|---:|---:|---|
| 665992c, before | 142.29 | 136.37 | 1,816 | 1,066 | phase to `grid_slot` and `grid_error` |
| 7b30e4e, after | 144.24 | 138.16 | 1,789 | 1,067 | phase to `grid_error` (seed 1), rate multiplier (seed 2) |

Seed 3 was run afterwards on the same RTL (main at f45be81) and gave
138.58 MHz, with 0.41 ns of hold slack.

The run at 7b30e4e reads:

```
Info: 2.64 ns logic, 4.30 ns routing
Info: Max frequency for clock 'clk': 144.24 MHz (PASS at 133.00 MHz)
Info: 3.46 ns logic, 3.78 ns routing
Info: Max frequency for clock 'clk': 138.16 MHz (PASS at 133.00 MHz)
```

The steering select does not appear among the worst paths, and the change of 2 MHz on each seed is within seed noise. Hold passes on both seeds with 0.41 ns of worst slack.

## 2 Not checked

Grade 7 was not run alone. The timebase in the full design is in the
place-and-route record of release 1.1.
