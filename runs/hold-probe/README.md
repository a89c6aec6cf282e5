# Hold check of nextpnr-ecp5 on a fabric-delayed clock

## 1 Run

nextpnr-ecp5 0.11.1 contains a hold check that prints "Hold/min time
violations" and raises an error for each path it shows. Its timing analyser
was read to find when it runs. The check is part of every final timing report
after routing, printed next to the critical path reports, and it prints
nothing when it finds no violation. It covers register inputs whose launch and
capture clocks are the same net, or two nets made from one net through logic.
Its slack leaves the routing of the clock nets out (the clock skew it prints
is for display only), and it adds the cell delay between two such clocks with
the sign of a launch delay.

To see it fail once, the probe `tests/cases/hold/hold_probe.v` was placed and
routed on the LFE5U-85F in CABGA554 at grade 8 with its pins on D13, AA1, AA26
and AB26 and a 10 MHz clock. With `LATE` set, the capture register of a
register pair is clocked through 24 LUTs and their fabric routes, a real hold
violation. With `LATE` clear, the launch register gets the delayed clock. Both
builds run in `tests/flow/test_hold.py` under `make test-constraints`, in
about 6 s.

## 2 Result and fix

nextpnr passed the real violation and flagged the safe case. Its report for
the safe case is below.

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge chain[24]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -4.32 -4.32 Net  (72,93) -> (73,93)
Info:   clk-skew -4.57 -8.89 Net  (72,93) -> (73,93)
Info:       hold -0.23 -8.27 Source second_TRELLIS_FF_Q.M
```

The check therefore cannot serve, and hold is now computed by
`tools/pnr_report.py` from the least data arrival of the timing report and the
clock routes written after routing by `tools/routed_delays.py`. nextpnr's own
messages are still parsed, and any of them fails the summary. The results
are compared below.

| Case | nextpnr hold check | Run summary hold slack |
|---|---|---|
| Probe, late capture clock | no message, exit 0 | -6.82 ns, FAIL |
| Probe, late launch clock | 1 violation at -8.27 ns, exit 1 | +10.40 ns, PASS |
| Whole design, a5e6b0ba9361 seed 1 | no message | 0.09 ns worst (clk_proc), PASS |

The whole-design figures come from that run's routed design, read again by
`make pnr-retime RETIME_SPEED=8`, and are listed per clock in the crossings
section of the specification.

## 3 Not checked

The global and edge clock networks have no delay in the tools' data, and
their spine pips are not bound to the clock net, so skew inside one of them is
taken as zero. Each cell type takes the largest hold figure of any of its
inputs. Hold between opposite clock edges is refused by the summary, and the
design has none. Hold at grade 7 was not computed, because it needs a timing
report made at grade 7. A `make pnr` at 5409fec, the first with the new
summary, was stopped after 52 minutes with about 108,000 arcs still to route
on a loaded machine, so the new rule has not yet run end to end on the whole
design. The whole-design figures above come from the routed design of
a5e6b0ba9361 instead.

## 4 Least delays

The summary's data arrival above was nextpnr's least arrival, which sums the
largest delay of every pip. From eae8c88 the summary finds each endpoint's
arrival again per launching clock from the least pip and cell delays, counts
it from the launching register's own clock pin, and gives back the spread of
a fabric clock route that launch and capture share. The probes were run
again by `tests/flow/test_hold.py` at eae8c88; the older figure is printed
with `--largest-delays`.

| Case | Pair | Largest delays | Least delays |
|---|---|---:|---:|
| Probe, late capture clock | clk to capture_clock | -7.37 ns, FAIL | -12.10 ns, FAIL |
| Probe, late capture clock | clk to clk | 4.50 ns, PASS | 0.35 ns, PASS |
| Probe, late launch clock | chain[24] to clk | 7.92 ns, PASS | 7.53 ns, PASS |
| Probe, late launch clock | clk to clk | 4.79 ns, PASS | 0.39 ns, PASS |
| Skew probe, global clock | global_clock | 0.06 ns, PASS | 0.01 ns, PASS |

The plain pair on clk falls from 4.50 to 0.35 ns because its 6 ns fabric
clock route is now taken early at the launch and late at the capture past
the wire where the two routes part. The older figure took nextpnr's arrival
of 6.96 ns for this pair and the launch clock's earliest pin on top of it. The skew probe's chain keeps 0.01
ns at the least delays, and `test_least_delays_fail_where_largest_pass`
raises its network figure half way between the two figures, so that the
least delays fail it and the largest pass it.
