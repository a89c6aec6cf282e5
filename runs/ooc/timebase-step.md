# Out-of-context timing of the timebase after the step numbering change

Commit b9d8573 gives a grid step the slot number that the PPS edge defines. The grid phase at the edge now also picks the current or the next slot number, which is carried through three registers to the step, and a restart holds the period counters. The timebase was placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz, with `make ooc UNIT=timebase`, a work folder per seed and `--seed <seed>` added to the nextpnr command. Yosys 0.69 and nextpnr 0.11.1 were used, and no allow-fail option was given.

## 1 Results

Both seeds meet 133 MHz. The table below compares them with the record of commit d221066 in the register record, run the same way. LUT4 and FF are from the nextpnr utilization of seed 1.

| Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---:|---:|---:|---:|---:|
| d221066 | 144.32 | 142.82 | 140.49 | 1,604 | 992 |
| b9d8573 | 142.43 | 141.14 | not run | 1,658 | 1,041 |

The 49 new flip-flops are the slot number at the edge in three stages and the restart flag. Hold passes on both seeds with 0.41 ns of worst slack.

## 2 Critical paths

On seed 1 the worst path is new. It runs from the grid phase through the half-slot compare and the slot increment into `grid_slot`:

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_34.Q
Info:                          Sink grid_slot_TRELLIS_FF_Q_1.DI
Info: 2.46 ns logic, 4.56 ns routing
Info: Max frequency for clock 'clk': 142.43 MHz (PASS at 133.00 MHz)
```

On seed 2 it is the slot-end compare of the phase into the slot counter enable, the path that limited seed 3 of d221066 (7.09 ns). If the new path limits the unit in the full design, the compare result and the slot number can be registered apart and the increment done one stage later, because the step uses the number two cycles after the edge.

## 3 Not checked

Seed 3 and grade 7 were not run, and the timebase was not placed in the full design.
