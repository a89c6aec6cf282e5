# Out-of-context timing of the estimator and the timing loop

The estimator (`estimator` with `estimator_divider` and `estimator_log2`) and the timing loop (`ta_loop`) were synthesized and placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz, a third above the 100 MHz proc clock. `make -j3 ooc-est` runs three seeds of each top side by side, with these commands for each top and seed:

```
yosys -q -p "read_verilog <sources>; synth_ecp5 -nowidelut -top <top> -json <top>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
    --placer static --seed <seed> --json <top>.json --report <top>-<seed>.json
```

A run that misses 133 MHz fails, because no allow-fail option is given. With the six runs three at a time, the estimator took about 3 minutes per seed and the loop about 1 minute.

## 1 Results

Every grade-8 run at the last commit meets 133 MHz. The figures below are from commit e9ddfd9, which has the floor with the kernel leakage removed and the radix-4 floor divider. The loop is unchanged since b30753c and gave the same figures again.

| Top | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD | MULT18X18D | DPR16X4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| estimator | 160.5 | 152.6 | 154.4 | 4,626 | 4,299 | 8 | 3 | 170 |
| ta_loop | 183.1 | 179.0 | 181.5 | 530 | 983 | 2 | 0 | 0 |

Fmax is in MHz after routing. LUT4 is the count before packing from nextpnr (logic, carry and RAM LUTs), and the remaining columns are the cells after packing. The estimator lines of seed 1 read:

```
Info:     Total LUT4s:      4626/83640     5%
Info: 	              DP16KD:       8/    208     3%
Info: 	          MULT18X18D:       3/    156     1%
Info: Max frequency for clock 'clk': 160.54 MHz (PASS at 133.00 MHz)
```

The worst estimator path on all three seeds is the first-pass update (forwarded record or forwarding flag, 42-bit key comparison, LUT RAM write data), between 6.23 and 6.55 ns. The worst loop path is the state RAM output into its second register.

## 2 Critical paths and fixes

The first runs missed 133 MHz on every seed. In the estimator, seed 1 ended at the enable of the row preparation registers. The dispatch decision came from the 16-way selection of the closed-row mask, and it loaded about 250 registers directly. Seed 2 ran through the 36-bit leading-one search of the logarithm, which synthesized as a priority chain. The dispatch decision is now a registered strobe with a registered row address, the forwarding decision of the first pass is taken one stage early, and the leading one is found in two steps (six groups of six bits, then across the groups), at one more cycle of logarithm latency.

In the loop, every seed ended in the filter update. The rounding of the error, the 21-bit sum with the filter and an 18-bit saturation by comparison were all in one cycle. The rounded update now has a cycle of its own (nine cycles per report instead of eight), and the saturation tests the four top bits.

In a trial at grade 7 (section 3) the loop missed 133 MHz on the route from the state RAM output through the input selection of the working registers, and the estimator on a reset net of the floor operands that was decoded from the stage step and fanned out to every operand register. The state RAM output is now registered twice before use (ten cycles per report). The floor and report operand registers run free behind their first register and settle before the step counter takes the result, so no step decode reaches their enables. The next grade-7 path ran from the pair index of the floor scan through the bin range test into the 37-bit pair sum, and the range test was moved one stage ahead (commit 1409507). Comparing the new key with both candidate records in parallel and choosing the forwarded one afterwards (commit eff354c) made every seed slower, so it was taken back (commit 1d628aa).

The floor with the kernel leakage removed (commit cce76a4) divides a 54-bit numerator by an 18-bit divisor, where the old floor divided 42 by 6 bits. The divider still takes two quotient bits per cycle to keep 18 cycles, and its two restoring steps were two 19-bit carry chains in series. Seed 2 missed 133 MHz on that path (run 6):

```
Info:   clk-to-q  0.40  0.40 Source u_floor_divider.low_TRELLIS_FF_Q.Q
Info:    routing  1.17  1.57 Net floor_quotient[35] (23,55) -> (19,59)
Info: 3.20 ns logic, 4.61 ns routing
ERROR: Max frequency for clock 'clk': 128.09 MHz (FAIL at 133.00 MHz)
```

The two bits are now one radix-4 step (commit e9ddfd9). The differences of the partial remainder with one, two and three times the divisor are formed side by side, three times the divisor being stored at the start, and the first non-negative one is chosen. One carry chain and a 4-way choice remain in the cycle, and the divider left the top of every report. In run 6 the worst path of seed 3 was the W V[p] multiplier (7.30 ns, of which 3.84 ns is routing between its fabric registers and the MULT18X18D, 28 rows apart), as for the multipliers of the lane. That path is placement and did not come back in run 7. The numerator logic ahead of the divider never appeared among the worst paths.

| Run | Commit | estimator (MHz, seeds 1 to 3) | ta_loop (MHz, seeds 1 to 3) | Worst path |
|---|---|---|---|---|
| 1 | dd9588c | 104.2, 108.9, 107.6 | 119.3, 119.5, 124.3 | dispatch into preparation, leading one, filter update |
| 2 | bd292ba, 4d75356 | 151.7, 144.0, 146.7 | 163.2, 166.6, 162.1 | first-pass update, scan pair sum, floor operand reset |
| 3 | b30753c | 156.7, 155.9, 153.9 | 183.1, 179.0, 181.5 | first-pass update, staging RAM output |
| 4 | 1409507 | 154.5, 153.3, 157.2 | not rerun | first-pass read gating, detection test, first-pass update |
| 5 | eff354c | 141.9, 144.2, 147.1 | not rerun | first-pass update, comparisons in parallel |
| 6 | cce76a4 | 139.2, 128.1, 137.0 | 183.1, 179.0, 181.5 | floor divider (seeds 1 and 2), W V[p] multiplier routing |
| 7 | e9ddfd9 | 160.5, 152.6, 154.4 | 183.1, 179.0, 181.5 | first-pass update on every seed |

Run 6 had 4,570 LUT4 and 4,279 FF, and run 7 has 4,626 LUT4 and 4,299 FF, against 4,388 and 3,898 in run 4. The leakage floor adds one DP16KD (est_leak.hex) and one MULT18X18D.

## 3 Grade 7 trial

One seed of each top was placed at speed grade 7 against the same 133 MHz, with `--speed 7` in place of `--speed 8`. The results are listed below.

| Commit | estimator (MHz) | ta_loop (MHz) | Worst path at grade 7 |
|---|---:|---:|---|
| bd292ba, 4d75356 | 116.8 | 128.1 | floor operand reset net, state RAM output |
| b30753c | 128.1 | 156.0 | floor scan range test into the pair sum |
| 1409507 | 137.1 | not rerun | floor divider, two steps per cycle |
| eff354c | 116.3 | not rerun | first-pass update |
| e9ddfd9 | 137.7 | not rerun | first-pass update |

## 4 Not checked

Grade 7 was tried on seed 1 only, and the loop was not placed at grade 7 again. Hold time is not reported for an out-of-context run. The units were not placed inside the full design, where the block RAMs spread across the die lengthen the routes to the staging and table RAMs.
