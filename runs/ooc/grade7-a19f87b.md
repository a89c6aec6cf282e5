# Datapath units out of context at grade 7, at a19f87b

The units that the requirements name as losing their margin at grade 7 were
synthesized and placed alone on the LFE5U-85F in CABGA554 at speed grade 7,
against 133 MHz, a third above the 100 MHz proc clock, on seeds 1 to 3:

```
make ooc UNIT=<module> SEED=<n> SPEED=7
make ooc UNIT=estimator_divider SEED=<n> SPEED=7 OOC_PARAMS="DIVIDEND=54 DIVISOR=18 QUOTIENT=36 STEPS=2"
```

The interpolation divider was run with the parameters of the floor and
interpolation instance (`u_floor_divider`, the widest radix-4 one) and with
its defaults. Yosys 0.69 and nextpnr 0.11.1 were used, four runs at a time. A
run that misses 133 MHz fails, because no allow-fail option is given. A run
took 15 s (ta_loop) to 100 s, except profile_acc seed 2, whose router took
735 s to clear its congestion.

## 1 Results

Every unit meets 133 MHz on every seed at grade 7. The estimator is the only
unit that missed, and it was changed (section 2). The other units did not
change from 2426e6f and were run at that commit. Their netlists synthesized
again at a5087c3 are byte for byte the same, so the placements and figures
are those of the final RTL. Routed Fmax in MHz, with the worst path of each run:

| Unit | Commit | Grade | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---:|---:|---:|---|
| fft1024 | 2426e6f | 7 | 147.06 | 141.42 | 137.61 | twiddle RAM output (seed 1), register to MULT18X18D to register |
| lane | 2426e6f | 7 | 143.72 | 146.22 | 140.37 | register to twiddle MULT18X18D to register |
| profile_acc | 2426e6f | 7 | 143.49 | 141.40 | 140.02 | store block output to its register, forwarding compare into a stage reset (seed 3) |
| estimator | 2426e6f | 7 | 129.75 | 134.14 | 132.78 | W V[p] multiplier routing, touched lookup into a register reset |
| estimator | a19f87b | 7 | 139.96 | 147.21 | 137.95 | centre test into detection, interpolation multiplier, staging RAM output |
| estimator | a19f87b | 8 | 158.68 | 171.56 | 158.63 | centre test into detection, dispatch count into its reset |
| estimator_divider, 54 by 18 bits | 2426e6f | 7 | 190.33 | 198.10 | 191.79 | radix-4 step into the partial remainder |
| estimator_divider, defaults | 2426e6f | 7 | 216.92 | 224.06 | 219.68 | radix-4 step into the partial remainder |
| ta_loop | 2426e6f | 7 | 154.34 | 154.39 | 157.21 | state RAM output into its second register |

The cells after packing are listed below. The estimator at a19f87b has 71
more LUT4 and 346 more flip-flops than at 2426e6f.

| Unit | Commit | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---:|---:|---:|---:|
| fft1024 | 2426e6f | 3,738 | 3,752 | 7 | 16 |
| lane | 2426e6f | 4,420 | 5,258 | 12 | 24 |
| profile_acc | 2426e6f | 1,468 | 3,700 | 64 | 0 |
| estimator | 2426e6f | 4,575 | 4,274 | 8 | 3 |
| estimator | a19f87b | 4,646 | 4,620 | 8 | 3 |
| estimator_divider, 54 by 18 bits | 2426e6f | 230 | 102 | 0 | 0 |
| ta_loop | 2426e6f | 703 | 1,072 | 2 | 0 |

The worst hold slack of every run is 0.24 ns or more. Out of context no
clock network skew is charged, so this says nothing about hold in the whole
design.

## 2 Estimator: causes and fixes

The estimator missed 133 MHz on seeds 1 and 3 at 2426e6f. Both ended in the
W V[p] multiplier, whose operand and product registers the placer put 11 and
22 rows from the MULT18X18D:

```
Info:   clk-to-q  0.46  0.46 Source leak_factor_TRELLIS_FF_Q_8.Q
Info:    routing  1.62  2.08 Net leak_factor[8] (40,45) -> (40,34)
Info:      logic  3.50  5.58 Source leak_piece_MULT18X18D_A9.P25
Info:    routing  2.13  7.71 Net leak_piece_MULT18X18D_A9_P9[25] (40,34) -> (40,56)
ERROR: Max frequency for clock 'clk': 129.75 MHz (FAIL at 133.00 MHz)
```

Each fix removed the worst path of one seed, and the next run showed the next
one, as listed below. Every change keeps the unit's cycle behaviour: the
estimator unit test writes the same output file, cycle stamps included, as at
2426e6f.

| Run | Commit | Seeds 1, 2, 3 (MHz) | Worst failing path | Change |
|---|---|---|---|---|
| 1 | 2426e6f | 129.75, 134.14, 132.78 | W V[p] multiplier routing (seeds 1, 3) | |
| 2 | 547c317 | 138.29, 130.82, 133.07 | touched lookup into the synchronous reset of the 85-bit first_old (seed 2) | product register behind the multiplier, top piece taken in the scan_take cycle |
| 3 | 4b2d41d | 138.79, 127.55, 135.61 | 16-bit OR of the closed mask into the batch-end decision (seed 2) | untouched row cleared in the prior-record select |
| 4 | d350cfb | 127.24, 138.01, 134.08 | adder and subtractor behind the logarithm's group select (seed 1) | one closed flag per staging half |
| 5 | a96925a | 130.57, 139.18, 136.61 | 42-bit key compare into the first-pass LUT RAM write (seed 1) | each group's count and exponent registered |
| 6 | 93fb85e | 122.01, 121.42, 123.15 | LUT RAM read inside the key loop (every seed) | record written one cycle later, forwarded to a read of its row |
| 7 | a19f87b | 139.96, 147.21, 137.95 | none | see below |

Run 6 made every seed worse. Yosys took the forward from the write port's own
data and address for a transparent read port (`Write port 0: transparent`),
and mapped it on the LUT RAM as an address register and an asynchronous read
in the next stage, so the read moved into the update loop. At a19f87b the
forward reads its own copy of the record, loaded only on an update, and yosys
leaves the read port asynchronous with first_old as a register behind it
(`FF found, but with a mux data input that doesn't seem to correspond to
transparency logic`).

Run 6 also showed the other paths near the limit, from the endpoints of the
timing reports with an arrival above 6.9 ns. They were taken out together at
a19f87b:

- The row metadata is written into its 165-bit LUT RAM one cycle after the
  record is taken. The take decision, four LUT levels deep, drove the write
  enable of every slice of that RAM over 2.5 ns of routing. Dispatch reads a
  row at least five cycles after its batch end.
- The scan range is formed in the last preparation phase from a registered
  reach, instead of the reach compare, subtraction and range compare in one
  cycle.
- The detection threshold sum `log_floor + DETECT_THRESHOLD` has its own
  register. The logarithms are issued in tag order, so the floor arrives
  before the peak, and the result is taken 19 steps after the measure
  divider ends.
- W reaches the multiplier through two free-running registers from
  prep_weight, which is set in the second preparation phase and holds until
  the next row's. Both registers have no enable. The product register's
  data arrive at 6.61 ns on seed 1 and earlier on seeds 2 and 3.

The specification's estimator hardware section gives the row pipeline
in cycles per stage, and none of them changed.

## 3 Tests

At a19f87b, `make test-est` passes (1,035 and 995 estimates on its two
seeds), and its output files, cycle stamps included, are the same as those of
the 2426e6f estimator on the same stimulus. The unit test gained batches
whose rows arrive interleaved at random with idle cycles, so a row comes back
one, two or three cycles after its previous update. A copy of the estimator
without the forward of the pending record fails them (`FAIL estimate 684
(batch 70)`), and the 2426e6f estimator passes them.

At f2ae768, whose RTL is that of a19f87b, every target of `make test` passed,
run one target at a time with `TB_JOBS=3`: 40 of the 41 top-level CI cases
pass and `pps_glitch_lock` stays open for its known reason, the four-state
run passes 7,791 checks, the flow tests pass (89), and the planted faults are
caught (5 of 5). The aligner scenarios, whose target starts all 29 at once,
were run two at a time with the same commands, and all 29 end on "0 failed".

## 4 Not checked

The units were not placed inside the whole design at grade 7 here. The
staging RAM output into even_3 (5.25 ns clock to output and 2.00 ns of
routing on seed 3) and the centre test into the detection flag (seed 1) are
the worst estimator paths left, at 3.7 % and 5.2 % over 133 MHz. The
transform and the lane keep their worst seed at 3.5 % and 5.5 % over 133 MHz
on the multiplier routing that the grade 8 record describes. profile_acc
seed 2 placed at 129.13 MHz before routing and reached 141.40 MHz after a
735 s route.
