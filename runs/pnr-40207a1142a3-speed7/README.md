# Place and route at 40207a1142a3, speed grade 7

## Run

`make pnr-seeds SPEED=7` at 40207a1142a3, run by `make release` from a
clean clone beside the grade 8 seeds and the long simulations: seeds 1 to 4
side by side, `--placer static`, a 120-minute limit per seed, the detours
and the register moves after routing, on the synthesis shared with the
grade 8 run (`runs/pnr-40207a1142a3/` gives the changes against 2.2).

## Results

Seed 2 finished with its timing report. Seeds 1, 3 and 4 reached the
120-minute limit after routing, in the hold repair's last steps, and wrote
no timing report, crossing report or reset copy report. Their I/O budgets
were written from the routed delays that the repair had saved, and equal
those of seed 2. `make pnr-seeds` returned 2:

```
seed_verdict: seed 1: not judged (status '1')
seed_verdict: seed 2: miss (status '2')
seed_verdict: seed 3: not judged (status '1')
seed_verdict: seed 4: not judged (status '1')
seed_verdict: FAIL: seeds 1 3 4 not judged, committed seed 1 did not pass, no other seed passed
```

The Fmax of seed 2 is from its summary, and that of seeds 1, 3 and 4 is the
last timing that nextpnr printed in their logs, after routing.

Fmax at speed grade 7 (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 118.54 | 131.01 | 127.93 | 129.80 |
| clk_eth_tx | 125 | 136.97 | 148.74 | 135.23 | 142.69 |
| clk_link_l | 100 | 126.97 | 122.96 | 125.63 | 121.55 |
| clk_link_r | 100 | 123.89 | 121.24 | 114.65 | 115.86 |
| clk_osc_25 | 25 | 83.54 | 87.59 | 70.72 | 80.46 |
| clk_proc | 100 | 105.78 | 95.72 | 108.47 | 95.96 |

Seed 2 meets hold on every clock but clk_proc, where one endpoint is at
-0.00 ns after the repair:

```
  clk_proc            clk_proc                 76347       1    0.67    0.00    0.40   -0.00  FAIL
      g_lane[0].u_lane.u_power_combine.valid_3_TRELLIS_FF_Q -> g_lane[0].u_lane.u_power_combine.sum_valid_TRELLIS_FF_Q.M
  3082 arcs below the 0.050 ns margin at the least delays, 3080 repaired, 2 missed
  8 of the repaired arcs by moving a register
```

Its crossing report lists 16 crossings, none failed and no net driven by
logic, and its local reset copies lie within six tiles of their loads.

## Cause and what was not checked

At 8b0e228 seeds 2 and 3 met setup at grade 7 and seed 4 met it before its
repair. Here seeds 1, 2 and 4 miss one clock by 2 to 5 %, on a netlist that
differs by 146 LUT4 and 66 flip-flops, so the grade 7 margin of this
placement flow is below the seed-to-seed spread. The failing paths were not
traced. The three stopped seeds ran with eight place-and-route runs and
the long simulations sharing 15 cores, where the release at 8b0e228 ended
every seed but the two that stopped on a fault. Hold on seeds 1, 3 and 4 was
not judged, and no grade 7 bitstream digest was taken.
