# Window map and timebase at grade 7, at fc49fc2da32e

`window_map` and `timebase` were placed and routed alone at grades 7 and 8
against 133 MHz on seeds 1 to 3, with `make ooc UNIT=<unit> SEED=<seed>`
and `SPEED=7` for grade 7, each run in its own build folder (`OOC_WORK`) and
three runs side by side. The runs before the change used the RTL of
f57c6b602ff4, which adds the step notice. The window map after the change is
that of 27bbf9cdbaae and fc49fc2da32e, and the timebase was run at both,
fc49fc2 adding the operand register of the rate multiplier. No RTL change was
outstanding in any run. Yosys 0.69 and nextpnr 0.11.1
were used, with no allow-fail option.

## 1 Results

Every run after the change meets 133 MHz at both grades. Routed Fmax in MHz,
with LUT4 and TRELLIS_FF from the run summary:

| Unit | Commit | Grade | Seed 1 | Seed 2 | Seed 3 | LUT4 | TRELLIS_FF |
|---|---|---:|---:|---:|---:|---:|---:|
| timebase | f57c6b6 | 7 | **117.51** | **113.83** | **116.14** | 2,030 | 1,212 |
| timebase | 27bbf9c | 7 | 136.82 | 143.02 | 143.93 | 2,012 | 1,264 |
| timebase | 27bbf9c | 8 | 154.77 | 147.34 | 158.35 | 2,012 | 1,264 |
| timebase | fc49fc2 | 7 | 138.06 | 142.69 | 143.66 | 2,020 | 1,283 |
| timebase | fc49fc2 | 8 | 157.26 | 162.31 | 166.83 | 2,020 | 1,283 |
| window_map | f57c6b6 | 7 | 148.37 | 144.05 | 153.05 | 4,488 | 3,979 |
| window_map | 27bbf9c | 7 | 144.76 | 151.33 | 147.21 | 4,510 | 3,985 |
| window_map | 27bbf9c | 8 | 169.46 | 167.93 | 165.92 | 4,510 | 3,985 |

The timebase at c0cfa90 reached 135.30 to 147.23 MHz at grade 8
(`units-c0cfa9005bd8.md`).

## 2 Timebase

Every grade 7 seed of f57c6b6 failed on the same path, from the phase
through the origin add and the half-slot compare into the grid slot of the
PPS edge, two carry chains and two LUT levels in 8.5 to 8.8 ns:

```
seed 1  phase[38] -> grid_slot   8.51 ns, routing 1.31 + 1.26 + 0.88 + 1.07 + 0.99 ns
```

The half-slot bound and the slot length less the origin are now registered
with the slot setting, so the compare and both differences of the grid error
are each one carry chain from the phase, and the slot number plus one is
formed beside them. The result is the same in every cycle. With that path
gone (125.25, 123.12 and 134.34 MHz), the loss-of-PPS compare of `since_pps`
against PPS_TIMEOUT into the enables of the rate operands was the worst on
two seeds. Both that compare and the one-second compare of the holdover are
registered, and masked for two cycles after `pps_tick` moves, so a holdover
starts one tick later (30,008 ticks after the pin edge in the unit test,
30,007 before). The next worst path ran from the steering enables through
the steering decision into the three 50-bit adders of the phase step
(129.70 MHz on seed 2), and the header error and its decision are registered
too, so the error moves the phase one cycle after it arrives. At 27bbf9c the
worst paths were the candidate's repeat compare into `edge_confirmed` (seeds
1 and 3) and the phase into the grid slot (seed 2), 7.0 to 7.3 ns.

On the whole design at 28f253b (grade 8, seed 1) the worst clk_proc path ran
from the rate operand register through 5.11 ns of routing into the
multiplier. At fc49fc2 the operand passes a second register, which the
placer can put beside the multiplier, so a new rate takes effect five cycles
after the edge's decision instead of four. Yosys keeps it as 18 flip-flops
outside the MULT18X18D (19 more TRELLIS_FF with its valid bit). Alone the
unit cannot show this path, because the placer puts the multiplier beside
the timebase. Its worst paths at grade 7 are now the tick counter into the
one-second window tests (`interval_ok`, `edge_confirmed`), 6.96 to 7.24 ns.

## 3 Window map

The window map met 133 MHz at grade 7 before the change. Its emit decision,
which is the worst clk_proc path of the whole design on some seeds, is
written out from registered terms. The fill tests of the row queue, the 16th
row of a batch and the zero tests of the estimator half counts are kept as
registers, the guard and burst stages are registered from their next values
(`held_back`), and a row end that no queued row can join is decided a cycle
ahead (`close_refused`), so the batch end reaches the half counts through
one LUT level after `sum_valid`. A first copy that kept the guard and burst
terms combinational left the emit decision as the worst path on seeds 2
and 3 (144.80 and 145.14 MHz, guard to the hold_b reset input through six
LUT levels). After the change no seed has an emit path as its worst:

```
seed 1  scan_count -> scan_hit          6.91 ns
seed 2  state_mem DOB -> state_q        6.61 ns (5.05 ns of block RAM output)
seed 3  item_an -> item_an2             6.79 ns
```

The window map unit test gave the same stream and the same cycle counts of
its flushes before and after (65,202, 28,776 and 1,941 cycles).

## 4 Whole design at grade 7

Seeds 2 and 3 of the whole design were placed and routed once at grade 7
with `make pnr SPEED=7 SEED=<seed>` at ae2d3c9 (the RTL of fc49fc2), side by
side, with the records written to the build folder and not kept. Both met
every clock at setup and hold with the skew term, and both failed only the
RGMII receive budget, which is open on every run. Routed Fmax in MHz:

| Clock | Target | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| clk_eth_rx | 125 | 140.49 | 140.90 |
| clk_eth_tx | 125 | 145.99 | 151.26 |
| clk_link_l | 100 | 122.00 | 112.06 |
| clk_link_r | 100 | 120.74 | 116.97 |
| clk_osc_25 | 25 | 85.69 | 80.15 |
| clk_proc | 100 | 116.59 | 105.11 |

The worst clk_proc path of both seeds lies in the aligner, into the enable
of `u_symbol_align.u_right.popped_tick`, 8.58 and 9.51 ns with 6.68 and
7.59 ns of routing. No window map or timebase path was the worst on either
seed. The design used 46,255 LUT4 and 44,953 TRELLIS_FF on seed 2. The same
seeds at 28f253b reached 108.19 MHz on clk_proc (seed 2) and stopped in the
hold repair (seed 3), and at c0cfa90 seed 2 missed clk_proc on the emit
decision (84.55 MHz). Two seeds do not show the spread of the placer, and
seeds 1 and 4 were not run.

Seed 1 at grade 8 was run once at 8717cf0 (the same RTL). It met every
clock at setup and hold (clk_proc 117.55 MHz, 116.67 MHz at 28f253b), and
its worst clk_proc path runs in the aligner, from `walk_slot` into the
enable of `walk_tick` (8.51 ns), no longer through the rate multiplier.

## 5 Not checked

Seeds 1 and 4 at grade 7 and seeds 2 to 4 at grade 8 were not run. The
timebase keeps 3.8 % over its aim at grade 7 on seed 1.
