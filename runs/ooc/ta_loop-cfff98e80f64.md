# Out-of-context timing of the timing loop at cfff98e80f64, grade 7

The timing loop (`ta_loop`) was placed and routed alone on the LFE5U-85F in CABGA554 at speed grade 7 against 133 MHz with `make ooc UNIT=ta_loop SEED=<n> SPEED=7` for seeds 1 to 3, three runs side by side, at cfff98e80f64 and at the release RTL (3e9be28a108e, from a clean export of that commit). Each run took about one minute.

## 1 Change

At the release, `confirm_first` and `cancel_first` were cleared by a new command or by the take of the held one. Synthesis folded that clear and the unit reset into one LUT at the flop's LSR, so the flop could share a slice only with flops of the same LSR net. In the full design at grade 7 (seed 4) it was placed 30 columns from its logic and clk_proc reached only 96.00 MHz:

```
Info:   clk-to-q  0.46  0.46 Source u_ta_loop.confirm_first_TRELLIS_FF_Q.Q
Info:    routing  2.99  3.45 Net u_ta_loop.confirm_first (108,90) -> (77,71)
Info:    routing  2.87 10.06 Net u_ta_loop.confirm_first_TRELLIS_FF_Q_LSR (79,71) -> (108,90)
```

The same pattern was found on 22 other flops of the loop: `cancel_first`, the strobes `report_valid`, `map_confirm_valid`, `map_cancel_valid` and `count_inc`, and 16 bits of `report_data` from its masked step and slot fields. Each clear is now a data term, and every flop of the loop takes only the unit reset at its LSR. `make pack-check` now fails on any flop of `ta_loop` with logic at its LSR, and it failed on 23 flops of the release netlist. The loop was proved register-equal to the release RTL with the project's equivalence script (`formal/equiv/equiv.tcl`, SAT proof, no model found).

## 2 Results

The table below gives the routed Fmax in MHz and the cells from the run summary.

| Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| 3e9be28a108e, release | 154.39 | 156.10 | 157.01 | 693 | 1,072 | 2 |
| cfff98e80f64, clears as data terms | 153.96 | 155.64 | 154.23 | 685 | 1,073 | 2 |

Every run meets 133 MHz. The summary of seed 1 at cfff98e80f64 reads:

```
Fmax (MHz)
  clock                 achieved    target  result
  clk                     153.96    133.00  PASS
Hold, worst routed slack at the least delays (ns), speed grade 7
  clk                 clk                       1555       0    0.66    0.00    0.00    0.39  PASS
```

## 3 Not checked

Alone, the loop has slices to spare, so these runs cannot show the slice conflict of the full design, and the figures before and after are within seed noise. The fix is judged by the full design at grade 7 on seed 4.
