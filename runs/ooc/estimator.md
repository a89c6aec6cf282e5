# Out-of-context timing of the estimator and the timing loop

The estimator (`estimator` with `estimator_divider` and `estimator_log2`) and the timing loop (`ta_loop`) were synthesized and placed alone on the LFE5U-85F in CABGA554 at speed grade 8, against 133 MHz, a third above the 100 MHz proc clock. `make -j3 ooc-est` runs three seeds of each top side by side, with these commands for each top and seed:

```
yosys -q -p "read_verilog <sources>; synth_ecp5 -nowidelut -top <top> -json <top>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
    --placer static --seed <seed> --json <top>.json --report <top>-<seed>.json
```

A run that misses 133 MHz fails, because no allow-fail option is given. The estimator took about 6 minutes per seed and the loop about 1 minute.

## 1 Results

Every run at the last commit meets 133 MHz. The figures at commit b30753c are listed below.

| Top | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD | MULT18X18D | DPR16X4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| estimator | 156.7 | 155.9 | 153.9 | 4,394 | 3,896 | 7 | 2 | 170 |
| ta_loop | 183.1 | 179.0 | 181.5 | 530 | 983 | 2 | 0 | 0 |

Fmax is in MHz after routing. LUT4 is the count before packing from nextpnr (logic, carry and RAM LUTs), and the remaining columns are the cells after packing. The estimator lines of seed 1 read:

```
Info:     Total LUT4s:      4394/83640     5%
Info: 	              DP16KD:       7/    208     3%
Info: 	          MULT18X18D:       2/    156     1%
Info: Max frequency for clock 'clk': 156.67 MHz (PASS at 133.00 MHz)
```

The worst estimator path on seeds 1 and 3 is the first-pass update (forwarded record, 42-bit key comparison, LUT RAM write data, 6.38 ns). On seed 2 it is the route from a staging RAM output to its second register (4.26 ns of clock to output). The worst loop path is the state RAM output into its second register.

## 2 Critical paths and fixes

The first runs missed 133 MHz on every seed. In the estimator, seed 1 ended at the enable of the row preparation registers. The dispatch decision came from the 16-way selection of the closed-row mask, and it loaded about 250 registers directly. Seed 2 ran through the 36-bit leading-one search of the logarithm, which synthesized as a priority chain. The dispatch decision is now a registered strobe with a registered row address, the forwarding decision of the first pass is taken one stage early, and the leading one is found in two steps (six groups of six bits, then across the groups), at one more cycle of logarithm latency.

In the loop, every seed ended in the filter update. The rounding of the error, the 21-bit sum with the filter and an 18-bit saturation by comparison were all in one cycle. The rounded update now has a cycle of its own (nine cycles per report instead of eight), and the saturation tests the four top bits.

In a trial at grade 7 (section 3) the loop missed 133 MHz on the route from the state RAM output through the input selection of the working registers, and the estimator on a reset net of the floor operands that was decoded from the stage step and fanned out to every operand register. The state RAM output is now registered twice before use. The floor and report operand registers run free behind their first register and settle before the step counter takes the result, so no step decode reaches their enables.

| Run | Commit | estimator (MHz, seeds 1 to 3) | ta_loop (MHz, seeds 1 to 3) | Worst path |
|---|---|---|---|---|
| 1 | dd9588c | 104.2, 108.9, 107.6 | 119.3, 119.5, 124.3 | dispatch into preparation, leading one, filter update |
| 2 | bd292ba, 4d75356 | 151.7, 144.0, 146.7 | 163.2, 166.6, 162.1 | first-pass update, scan pair sum, floor operand reset |
| 3 | b30753c | 156.7, 155.9, 153.9 | 183.1, 179.0, 181.5 | first-pass update, staging RAM output |

## 3 Not checked

Grade 7 was tried on seed 1 only (section 4). Hold time is not reported for an out-of-context run. The unit was not placed inside the full design, where the 146 block RAMs spread across the die lengthen the routes to the staging and table RAMs.
