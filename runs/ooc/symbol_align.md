# Out-of-context timing of symbol_align after the stamp-based admission

`symbol_align` (with `symbol_align_link`) was placed alone on the LFE5U-85F in CABGA554 at speed grade 8 against 133 MHz, with the same commands as the record of the align units (`align.md`), seeds 1 to 3 side by side. It was also run through `make ooc UNIT=symbol_align`, which synthesizes with `flow/synth.tcl`, on nextpnr's default seed and on seeds 1 to 3 from the same netlist. Yosys 0.69 and nextpnr 0.11.1 were used, with no allow-fail option.

## 1 Results

At commit 2ff7557 the unit meets 133 MHz on every seed of the align-unit commands and on three of four runs of `make ooc`. Fmax is in MHz after routing.

| Synthesis | Default | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|
| align-unit commands (`synth_ecp5 -nowidelut`) | -- | 134.73 | 138.48 | 133.85 |
| `make ooc UNIT=symbol_align` (`flow/synth.tcl`) | 136.91 | 145.24 | **128.42** | 138.62 |

The unit uses 3,145 LUT4 before packing (1,819 logic, 1,062 carry), 1,635 TRELLIS_FF, 44 TRELLIS_RAMW and 1 DP16KD, against 2,867 LUT4 at 6bb0b7e.

Seed 2 of `make ooc` misses on a path that the change did not touch, from a word reader's job queue through the frame-release test into the order push and the bank's in-flight counter:

```
Source u_right.job_timed[2]_TRELLIS_FF_Q.Q ... Sink in_flight_0_TRELLIS_FF_Q_5.DI
Info: 2.23 ns logic, 5.55 ns routing   (7.79 ns)
```

## 2 Cause and fix

The first placement of the stamp-based admission (423dd48, through `make ooc`) reached 128.09 MHz on the default seed and 127.29 and 130.60 MHz on seeds 2 and 3, against 137.78 to 145.16 MHz at 6bb0b7e with the align-unit commands. Its worst path ran from the walker state through the decode of `resolving`, the links' housekeeping (now with the join test) and `issuing` into the enables of about a hundred item registers, eight LUT levels with 6.0 ns of routing:

```
Source walk_state_TRELLIS_FF_Q_1.Q ... Sink item_kind_TRELLIS_FF_Q_1.CE
Info: 1.84 ns logic, 6.02 ns routing   (7.86 ns)
```

`resolving` is now a register loaded with the next cycle's value, and the item fields are loaded in every cycle of the resolve state, so `issuing` drives only the walker state. The item records of all 21 aligner cases are identical before and after.

| Commit | Synthesis | Default | Seed 1 | Seed 2 | Seed 3 |
|---|---|---:|---:|---:|---:|
| 6bb0b7e, before the change | align-unit commands | -- | 145.16 | 139.30 | 137.78 |
| 423dd48, first placement | `make ooc` | 128.09 | -- | 127.29 | 130.60 |
| 2ff7557, after the fix | `make ooc` | 136.91 | 145.24 | 128.42 | 138.62 |
| 2ff7557, after the fix | align-unit commands | -- | 134.73 | 138.48 | 133.85 |

## 3 Not checked

Grade 7 was not run, and the whole design was not placed with this change. The margin on seeds 1 and 3 of the align-unit commands is below 2 MHz.

## 4 Drop settling and the release readiness test

The drop settling (4b58fd5) left the unit at 138.95, 130.94 and 141.48 MHz on seeds 1 to 3 with the align-unit commands. The seed 2 miss was the known path from a word reader's job queue through the frame-release test into the in-flight counter:

```
Source u_left.job_timed[2]_LUT4_D_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q ... Sink in_flight_0_TRELLIS_FF_Q_4.DI
Info: 2.23 ns logic, 5.40 ns routing
```

Counting the order push into the in-flight counters one cycle later (27c2a28) moved the end of that path to the order FIFO's write enable, at 132.43, 137.85 and 131.84 MHz. Reading that path showed that the readiness test saw the job of the release still in the lanes, so a release could start before a drop job ahead of its words (aligner case `release_after_discard`). The test now judges the job behind the one being read and is registered (decdb76), which fixes the fault and removes the path.

| Commit | Commands | Seed 1 | Seed 2 | Seed 3 |
|---|---|---:|---:|---:|
| 4b58fd5 | align-unit | 138.95 | 130.94 | 141.48 |
| 27c2a28 | align-unit | 132.43 | 137.85 | 131.84 |
| 27c2a28 | `make ooc`, `--seed 2` | -- | 134.34 | -- |
| decdb76 | align-unit | 138.33 | 143.82 | 143.20 |
| decdb76 | `make ooc`, `--seed 2` | -- | 136.50 | -- |

At decdb76 the unit uses 3,412 TRELLIS_COMB, 1,651 TRELLIS_FF, 44 TRELLIS_RAMW and 1 DP16KD after packing. The worst paths end in an order FIFO level bit (seed 1, 7.23 ns), the commit settling count enable (seed 2) and a head compare (seed 3). `make ooc` was run on seed 2 only, the seed of the earlier miss, and grade 7 was not run.
