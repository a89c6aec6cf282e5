# Out-of-context timing of the aligner, window map and timebase

`timebase`, `symbol_align` (with `symbol_align_link`) and `window_map` were synthesized and placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz, a third above the 100 MHz proc clock. `make ooc-align` runs three seeds of each unit side by side, with these commands for each unit and seed:

```
yosys -q -p "read_verilog <sources>; synth_ecp5 -nowidelut -top <top> -json <top>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
    --placer static --seed <seed> --json <top>.json --log <top>-seed<seed>.log
```

Yosys 0.69 and nextpnr 0.11.1 were used. No allow-fail option is given, so a run below 133 MHz reports an error; the make target fails when seed 1 fails and lists the other seeds.

## 1 Results

At commit 6bb0b7e every unit meets 133 MHz on seed 1 and on at least one other seed. Fmax is in MHz after routing, LUT4 is the count before packing (logic, carry and RAM LUTs), and the other columns are cells after packing on seed 1.

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT4 | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| timebase | 148.46 | 142.13 | 146.22 | 1,523 | 951 | 0 | 0 | 1 |
| symbol_align | 145.16 | 139.30 | 137.78 | 2,867 | 1,634 | 44 | 1 | 0 |
| window_map | 135.24 | 136.74 | **131.41** | 5,021 | 3,427 | 134 | 13 | 1 |

The worst paths of seed 1 are both mostly route:

```
window_map   Source prep_table_TRELLIS_FF_Q.Q ... Sink scan_open_TRELLIS_FF_Q.DI
             Info: 1.65 ns logic, 5.74 ns routing   (7.39 ns)
symbol_align Source walk_state_TRELLIS_FF_Q_3.Q ... Sink item_bank_q_TRELLIS_FF_Q.CE
             Info: 1.65 ns logic, 5.23 ns routing   (6.89 ns)
```

Seed 3 of `window_map` misses by 1.6 MHz on the row queue's write enable (`row_level` to `row_data` CE, 1.48 ns logic and 6.14 ns routing).

## 2 Cause and fix

The idle-window rework (null and flush rows in the update stream, commits f2dcfb6 to f13866e) first placed at 112.7 to 121.9 MHz for `symbol_align` and 80.6 to 87.2 MHz for `window_map`, against 140.3 and 146.7 MHz before it.

| Unit | Before the rework | First placement | After the fixes (seed 1) |
|---|---:|---:|---:|
| symbol_align | 140.3 | 117.5 | 145.2 |
| window_map | 146.7 | 80.6 | 135.2 |

In `window_map` the per-user saturated flag was read, changed and written in one cycle through a 512-deep LUT RAM whose address came from the 32-entry window table, 12.4 ns in all. The flag is now written without a read (set, cleared at a restart, cleared at a close) and read only into the record, with its address registered a stage ahead. The remaining paths were 32-way reads of the two window tables in front of an adder or a RAM address (burst shift, burst user, sequencer step) and the pre-pass decision in front of the table write; each now has a register of its own. When the table read of the burst user was first registered, yosys offered the window tables to the memory mapper with 19 read ports and used 45 GB in `memory_libmap`; the tables are marked `mem2reg`, which brings synthesis back to 30 s and 199 MB.

In `symbol_align` the new hold conditions sat behind the frame-boundary compare and an 8-bit add and compare of the update-window counter, in front of the order push and the bank counters. The frame-boundary flag and the window test are registered, the frame count is also kept as f + 2 and f + 3, the completion time of a symbol is loaded after the decision, and the start of the next slot is registered.

## 3 Not checked

Grade 7 was not run. The resource growth of `window_map` (2,617 to 5,021 LUT4, 10 to 13 DP16KD) comes from the second window table, the row queue and the burst records in LUT RAM, and the wider period state; it was not compared with the requirement's estimate for the windowing unit.
