# Hold at the least delays on the routed design of 28f253bfc2be

## Run

The routed design of seed 1 at grade 7 of 28f253bfc2be (the run of
`runs/pnr-28f253bfc2be-speed7/`, which passed hold at 0.06 to 0.07 ns on
every clock) was loaded by nextpnr at grade 7 as `make pnr-retime` does, with
the global clocks released and routed again. It was loaded twice:

- with `tools/routed_delays.py` of 93c13ab after routing and no repair, for
  the hold before the repair;
- with `flow/post_route.py` of c99012d, which repairs hold at the least
  delays and routes again, for the hold after it.

The three summaries were written by `tools/pnr_report.py` of 1432792 from
those logs, with the routed run's log for the clock targets: the first one
with `--largest-delays`, the figure that the summaries of 28f253b gave, the
other two at the least delays. The runs without a repair were summarized
with `--ooc`, which leaves out the repair count and the RXC route.

## Cause and fix

nextpnr's report gives each endpoint's least arrival with the largest delay
of every pip, and its hold repair margin was met on those figures. The least
pip delays of the speed grade are lower. A register arc of four pips in the
next slice, the commonest short arc, sums to 0.283 ns at the least delays,
so with the primary network skew (0.400 ns, assumed) and the largest hold
figure of the M input it is 0.008 ns short. The summary now finds each
endpoint's least arrival per launching clock from the least route delay of
every data sink and the least cell delays of the Trellis database, and the
repair uses the same least route delays.

Worst hold slack per clock at grade 7 (ns), with the number of failing
inputs in brackets:

| Clock | Largest delays | Least, before repair | Least, after repair |
|---|---:|---:|---:|
| clk_eth_rx | 0.07 | -0.01 (31) | 0.06 |
| clk_eth_tx | 0.07 | -0.01 (43) | -0.00 (1) |
| clk_link_l | 0.07 | -0.01 (72) | 0.03 |
| clk_link_r | 0.06 | -0.01 (79) | -0.00 (1) |
| clk_osc_25 | 0.07 | -0.01 (50) | 0.06 |
| clk_proc | 0.07 | -0.01 (1,619) | -0.01 (6) |

The worst clk_proc inputs before the repair are distributed RAM write
addresses inside their slices (-0.010 ns), which the repair now reaches
through the RAMW cell that feeds them. Paths through logic did not come
near zero at the least delays, and no new failure is found on them.

The repair took 2,807 arcs below its margin of 0.05 ns, detoured 2,777 of
them (247 with one added wire, the others by a search) and missed 30, of
which 11 are below zero (-0.008 to 0.000 ns). Six of those eleven are in
the store's update chain (`u_profile_acc.chain`, `history_word`) inside the
store quads, where earlier detours had taken the free wires. Fmax is the same before and after the repair on every
clock.

The same routed design at grade 8 gives 0.007 ns as the worst slack of every
clock at the least delays before the repair (0.002 ns on a distributed RAM
address) and 0.057 ns at the largest delays. That re-timing was stopped in
its repair and has no summary here.

## Not checked

Only seed 1 of 28f253b was re-timed at grade 7. The runs of the design
itself are in `runs/pnr-15513df498d8-speed7/` and `runs/pnr-eae8c88bf609*/`.
