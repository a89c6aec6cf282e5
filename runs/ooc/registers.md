# Out-of-context timing after the PPS timeout and the loop registers

The PPS_TIMEOUT register and the holdover entry from the acquire state (`timebase`), and the two threshold registers and the enable bit (`estimator`, `ta_loop`) were placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz. The timebase and the loop were run with `make ooc UNIT=<unit>`, with `--seed <seed>` added to the nextpnr command and a work folder per seed. The estimator and seed 3 of the loop were run with the `ooc-est` rules, which give the same netlist and the same figures as `make ooc` for the seeds run both ways. The baseline is commit 5261461, run the same way. Yosys 0.69 and nextpnr 0.11.1 were used, and no allow-fail option was given.

## 1 Results

Every run meets 133 MHz. Fmax is in MHz after routing, and LUT4 and FF are from the nextpnr utilization of seed 1.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---:|---:|---:|---:|---:|
| timebase | 5261461 | 151.79 | 146.71 | not run | 1,522 | 951 |
| timebase | ef18644 | 141.58 | 144.93 | 142.82 | 1,570 | 992 |
| timebase | d221066 | 144.32 | 142.82 | 140.49 | 1,604 | 992 |
| ta_loop | 5261461 | 184.16 | 181.69 | not run | 519 | 983 |
| ta_loop | ef18644 | 157.73 | 170.33 | 180.73 | 575 | 1,019 |
| estimator | ef18644 | 149.34 | 146.56 | not run | 4,648 | 4,321 |

The timebase grew by the 32-bit PPS_TIMEOUT register, its compare and its read-back, and the loop by the two registered threshold bounds and the enable bit. Commit d221066 counts the holdover seconds from the start of the holdover, which loads the last-edge tick from the tick counter on entry and adds 34 LUT4.

## 2 Critical paths

None of the worst paths runs through the new logic. In the timebase it is the rate multiply on both seeds of ef18644 and on seeds 1 and 2 of d221066 (`rate_operand` through the MULT18X18D to `rate_product`, 7.06 ns on seed 1 of ef18644), and the slot-end compare of the phase into the slot counter enable on seed 3 of d221066 (7.12 ns). In the loop it is the 16-bit slot comparison of step 1 into the enable of the filter register, which is unchanged:

```
Info:   clk-to-q  0.40  0.40 Source effective_slot_TRELLIS_FF_Q_1.Q
Info:    routing  0.76  6.34 Net filtered_TRELLIS_FF_Q_1_CE (65,48) -> (66,51)
```

In the estimator it is the W V[p] multiplier with 3.2 to 3.4 ns of routing between its fabric registers and the MULT18X18D, a path that the estimator record already names as placement. The estimator record gives 160.5 and 152.6 MHz for seeds 1 and 2 at e9ddfd9 with the same commands. The drop of the loop on seed 1 (184.2 to 157.7 MHz) is on a path whose logic did not change, so it is taken as placement, but it was not examined further.

## 3 Not checked

Grade 7 was not run, hold time is not reported out of context, and the units were not placed in the full design. Seed 3 of the baseline was not rerun.
