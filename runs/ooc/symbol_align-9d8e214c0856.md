# symbol_align out of context at 9d8e214c0856

`make ooc UNIT=symbol_align SEED=n` and `make ooc UNIT=symbol_align SEED=n
SPEED=7` for seeds 1 to 3, before and after the link loop of the aligner
(0ad4b97) and the data receive buffer's queue (bd82767). The base is
2426e6f, run from an export of that commit. The aligner's sources are the
same at bd82767 and 9d8e214c0856, whose last commit changes only the
deframer. The work folder of `make ooc` does not name the grade, so every run
was given a `BUILD` of its own. Each run synthesizes with `flow/synth.tcl`
and places with the static placer against 133 MHz, a third above clk_proc.
Routed Fmax in MHz:

| Grade | Seed | 2426e6f | 9d8e214c0856 |
|---:|---:|---:|---:|
| 8 | 1 | 134.61 | 131.49 (miss) |
| 8 | 2 | 136.02 | 141.74 |
| 8 | 3 | 137.78 | 142.55 |
| 7 | 1 | 110.17 (miss) | 115.83 (miss) |
| 7 | 2 | 117.30 (miss) | 118.67 (miss) |
| 7 | 3 | 121.42 (miss) | 119.63 (miss) |

The mean over the three seeds moves from 136.14 to 138.59 MHz at grade 8
and from 116.30 to 118.04 MHz at grade 7. Every run keeps more than 10 %
over the 100 MHz of clk_proc, and hold is met with the same slack before and
after (0.41 ns at grade 8, 0.47 ns at grade 7, item_d1 to desc_d1). After
packing the unit has 4,121 LUT4 against 4,116, 4,375 TRELLIS_COMB against
4,362, and the same 2,397 TRELLIS_FF, 140 TRELLIS_RAMW and one DP16KD. The
added LUTs are the full test of the two data queues, which drop a push into
a full queue.

## 1 Seed 1 at grade 8

Seed 1 misses the aim by 1.2 % after the change. Its worst path is the
walker's, from the walk slot through the slot distance carry chain and the
grid step test into the clock enable of the item fields:

```
Info:   clk-to-q  0.40  0.40 Source walk_slot_TRELLIS_FF_Q_2.Q
Info:    routing  1.13  5.76 Net grid_step_LUT4_C_Z_LUT4_C_Z_LUT4_D_B_LUT4_D_Z_LUT4_D_Z_LUT4_D_C[3] (43,40) -> (55,40)
Info:      setup  0.00  7.61 Source item_win_offset_TRELLIS_FF_Q_13.CE
Info: 1.91 ns logic, 5.70 ns routing
ERROR: Max frequency for clock 'clk': 131.49 MHz (FAIL at 133.00 MHz)
```

Before the change the same seed's worst path was the same walker path into
the enable of `item_kind` (7.43 ns, 2.06 ns logic and 5.37 ns routing). The
change leaves that logic as it was. The path is 0.18 ns longer because its
routing grew by 0.33 ns while its logic shrank by 0.15 ns, so the miss is
the placer's spread on a path that kept 1.2 % at 2426e6f. No worst path of
the twelve runs lies in a receive buffer or a queue. The others start at the
walker, the frame grid or a link's state and end in the walker, the item
fields, the order FIFO or a popped header register.

## 2 Window map

The window map's two queues take the restructured count as well.
`make ooc UNIT=window_map SEED=1` at grade 8 reached 155.16 MHz at 2426e6f
and 165.89 MHz at 9d8e214c0856, with 4,391 LUT4 against 4,390 and the same
3,926 TRELLIS_FF. Neither worst path starts or ends in a queue.

## 3 Not checked

Only seeds 1 to 3 of the aligner and seed 1 of the window map at grade 8
were run, and the whole design was not placed with the change.
