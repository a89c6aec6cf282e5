# Out-of-context timing of the window map

`window_map` was synthesized alone with the project's synthesis script and placed on the LFE5U-85F in CABGA554 at speed grade 8 against 133 MHz, with seeds 1 to 3 side by side from a clean export of each commit:

```
FLOW_OUT=<dir> FLOW_TOP=window_map yosys -q -l <dir>/yosys.log -c flow/synth.tcl
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json <dir>/top.json --out-of-context \
    --freq 133 --placer static --seed <seed> --report <dir>/report<seed>.json --log <dir>/seed<seed>.log
```

Yosys 0.69 and nextpnr 0.11.1 were used, with no allow-fail option. The last Fmax line of each log is the routed one.

## 1 Results

At commit d264dc7 the unit meets 133 MHz on all three seeds, 21.5 % above it on the worst one. At 19631c8 it was 28.8 % above. Fmax is in MHz after routing. LUT4 counts logic, carry and RAM LUTs before packing (LUT4 + 2 CCU2C + 6 DPR16X4), as in the record of the other alignment units, and the other columns are cells before packing.

| Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| 6bb0b7e | 135.24 | 136.74 | **131.41** | 5,021 | 3,427 | 134 | 13 | 1 |
| 0705ba6 | 150.94 | 148.70 | 149.95 | 4,691 | 3,391 | 114 | 13 | 1 |
| 19631c8 | 173.82 | 171.29 | 175.87 | 4,481 | 3,912 | 114 | 13 | 1 |
| d040f84 | 145.35 | 145.24 | **132.26** | 4,403 | 3,891 | 119 | 14 | 1 |
| 10e8e41 | 170.71 | 168.66 | 175.04 | 4,378 | 3,892 | 119 | 14 | 1 |
| d264dc7 | 161.92 | 161.58 | 166.94 | 4,406 | 3,892 | 119 | 14 | 1 |

Commits 92a0274 (late releases) and 7ecc20e (restart on a grid step) lie between the last two rows and were not placed on their own. The worst paths of the last run are all routing over three LUT levels:

```
seed 1  step -> pick_target            1.29 ns logic, 4.46 ns routing
seed 2  shift_valid -> sat_mem WEA     1.24 ns logic, 4.59 ns routing
seed 3  flush_user -> scan_user CE     1.29 ns logic, 4.39 ns routing
```

## 2 Cause and fix

At 6bb0b7e the worst paths were the test of the walked user against the 16 windows of the symbol still to come (prep_table to scan_open, seven LUT levels) and the row queue's write enable behind its fill level (row_level to row_data, 6.14 ns of routing). The unit had two walks over all 512 users, one sizing a slot-end item ahead and one flushing it, each with its own pipeline and counter lookup.

The first fix (0705ba6) merged the two walks into one with a count or close action, compared the walked user with the window table a stage ahead of the state read, registered the update-window guards, the queue's room and the row end, and took the record's user, shift and target from registers. It gave 148.7 to 150.9 MHz and 330 fewer LUT4. Its worst paths were then the 32-way read of the window table behind the pass step and the queue's head read into the address of the saturated flag. Once those were shortened, the flag itself limited two working copies (155.2 and 165.9 MHz on one seed each), because its store is a block RAM with 4.26 ns of clock-to-output time ahead of the record.

The second fix (19631c8) reads the window fields in two registered steps, splits the post-pass into a restart stage and a sum stage, keeps a bit mask of the windows left in a pass, registers the head row of the queue a row ahead, reads the burst's table fields straight from `sum_t`, and reads the saturated flag two cycles ahead through a register, with the two writes in between taken from a short history. Two working copies between the two commits decided the rest. Taking the open flag of the period state from the block RAM output register put that clock-to-output time back in the path (146.3, 147.5 and 138.1 MHz), so the flag is taken from the next register and the closes wait a cycle for it. With 32 states the binary-coded sequencer became the worst path (150.9, 149.5 and 150.2 MHz), and one-hot states brought the three seeds to 169 to 176 MHz.

The user map and settings tables now start at zero, as the block RAMs do after configuration. Before, an entry the host never wrote was unknown in simulation, which reached the sizing count and left it unknown without failing the unit test.

## 3 Close-pending rows

Commit d040f84 added the close-pending state (one more DP16KD for the marks), the drain and the sweep. Its worst paths ran from the release timers through the sweep's room test into the enables of the queued row's metadata, 2.08 ns of logic and 4.80 to 5.48 ns of routing:

```
seed 1  since_release[0] -> row_data CE      2.08 ns logic, 4.80 ns routing
seed 3  since_release[0] -> row_data CE      2.08 ns logic, 5.48 ns routing
```

The fix decides the room test a cycle ahead into a register, with the row now leaving required to be four cycles from its end, and loads the queued row's metadata in every cycle, because it is written to the queue only with a push. The worst paths are now the block RAM output of the period state into its register (seed 1, 4.26 ns clock-to-output), the slot-end walk's position test (seed 2) and the sweep's choice between its list and its pointer (seed 3):

```
seed 1  state_mem DOB -> state_q             4.44 ns logic, 1.41 ns routing
seed 2  scan_count -> scan_hit               1.94 ns logic, 3.99 ns routing
seed 3  urgent_count -> state_addr           1.48 ns logic, 4.24 ns routing
```

Commit d264dc7 adds one term to the sweep's registered room test (the leaving row must not be the 16th of its batch). Its three seeds lost 7 to 9 MHz on paths that the change does not touch, all routing over two or three LUT levels into the pass mask and the window table:

```
seed 1  mode -> pass_left                    1.48 ns logic, 4.70 ns routing
seed 2  pending_count -> pass_left CE        1.29 ns logic, 4.89 ns routing
seed 3  decide_slot -> win_last              1.76 ns logic, 4.23 ns routing
```

A registered flag for a non-zero pending count would take the second path off the drain's step. It was not tried.

## 4 Not checked

Grade 7 was not run, and hold is not reported by this nextpnr. A third above 133 MHz (177 MHz) was not reached on any seed, at 19631c8 or since. The unit was not placed inside the whole design for this record.
