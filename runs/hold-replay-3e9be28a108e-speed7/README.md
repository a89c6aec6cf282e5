# Hold repair replayed on the grade 7 routes of 3e9be28a108e

## 1 Run

The routed designs of the four grade 7 seeds of the release run at
3e9be28a108e (`runs/pnr-3e9be28a108e-speed7/`), as written after its hold
repair, were loaded again into nextpnr at grade 7 with the release netlist,
as `make pnr-retime` does (`flow/restore_routed.py` before routing,
`flow/post_route.py` after it, the routed run's log for the clock targets).
The four seeds ran side by side, one core each. No seed was placed or routed
again, so the repair saw only the arcs that the release run had left below
its margin. The configuration, the source identification check and the I/O
budgets of `make pnr-retime` were not run.

Each seed was replayed on the same routes with three versions of the repair:

- `flow/` and `tools/` of 152d79f (release code), 4.4 to 5.2 min a seed;
- `flow/hold_repair.py` of e3a4cba, 11.7 to 19.1 min a seed;
- `flow/hold_repair.py` of 2b1c31e, which lent wires up to three pips before
  the sink and tried every missed arc twice, 20 to 37 min a seed. Seed 4
  of this version was stopped after 37 min, before its count line.

The repair of 4f147c3 is that of e3a4cba. The summaries in this folder
(`seedN-summary-replay.txt`) were written by `tools/pnr_report.py` from the
e3a4cba replay.

## 2 Cause

The search was instrumented on seed 1 for every arc that it left, in a copy
of the repair that is not kept. For each arc the free wires around the sink,
the least delay of each candidate pip and the size of both searches at every
span were printed. The limits of the search were not the cause. At the
widest span the forward search reached about 80,000 wires for most arcs, and
for 16 of the 19 arcs the backward search from the sink reached the same 2
to 30 wires at every span. The pips themselves are slow enough, from 0.027
to 0.356 ns at the least delay, so one or two more pips would have covered
every deficit (0.007 to 0.080 ns).

Every arc left on seed 1 is a register feeding a register or RAMW in its
own tile. In 16 of them the sink's input multiplexer had no free wire that
led anywhere but the one its route already used. For
`u_profile_acc.chain[169]` into `chain_TRELLIS_FF_Q_62.M` at X81/Y49, for
example, the input wire M6 has nine wires uphill. Eight were held by other
nets and the ninth carried the route, shared with the net's other sink:

```
up2 X81/Y49/H02W0401 0.113/0.159 holder=rst_proc_acc
up2 X81/Y48/V01N0101 0.094/0.127 holder=u_profile_acc.chain[88]
up2 X81/Y49/V00T0000 0.069/0.096 holder=u_profile_acc.chain[169]
branch 2 X81/Y49/V00T0000 need 0.148 span 2.0 fwd 19 back 2 common 1 best sum 0.096
```

The RAMW arc `push_data_q[20]` into C1 at X50/Y67 had 2 free wires of the 24
uphill of its input, both LUT outputs of the same tile that lead nowhere
else. For `u_window_map.pre_entry[6][30]` the sink side was open (72,540
wires), but the forward search from the driver's Q5 reached only 293 wires
at the widest span. A third kind met at thousands of wires, but every
meeting repeated a wire and was refused (`u_profile_acc.chain[177]`, 5,103
meetings up to 4.43 ns). The meeting rule, the branch points and the wire
tests did what they were written to do.

One arc (`u_link_r.core.symbol_fifo.rd_record_limit_late[5]`) was repaired
by the release code in the replay, although the release run had missed it.
Later detours of that run gave up the old routes of their arcs, which is the
likely reason, but this was not traced.

The RAMW arcs were a different matter. The repair charged each of them the
largest write hold figure of the RAM cell (0.320 ns, WAD1) with no route
inside the slice, while the summary charges each RAM write input its own
figure (0.260 ns for WD) and the routed RAMW to RAM cell connection (0.054 ns
least at grade 7). For `push_data_q[20]` on seed 1 the repair gave -0.030
ns, where the summary gives that RAM cell +0.084 ns at its data input and
+0.024 ns at its address inputs. The repair now judges these arcs as the
summary does, and `test_ram_write_arcs_judged_as_in_summary` compares the
two on the RAM probe (-0.177 against -0.129 ns before the change).

## 3 Fix

The repair of e3a4cba keeps the search and adds two steps:

1. A meeting whose halves repeat a wire is searched again forward with the
   backward half barred, for the first three such meetings.
2. Where no detour is found, a wire within two pips of the sink or of a
   branch point may be taken from a neighbouring register net whose route
   beyond it reaches only register inputs that the repair checks. Those
   inputs are routed again from the wire before it at no less hold than the
   margin, or than they had, and within their setup allowance. Otherwise
   every change is undone.

An arc whose setup allowance is below its deficit is no longer searched. A
miss now gives the free and movable wires two pips before the sink, and the
free count includes a wire of the arc's own route that no other sink uses.

Lending up to three pips before the sink, with a second try of every missed
arc (2b1c31e), repaired fewer arcs on each finished seed, so the repair was
returned to the e3a4cba form in 4f147c3. The likely reason is that with more
wires to lend the search first finds paths whose neighbours cannot be routed
again, and a failed move ends the try at that branch point. This was not
traced.

## 4 Results

The hold repair counts per seed are given below as arcs below the 0.050 ns
margin, repaired and missed, with the missed arcs below zero in parentheses.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Release run, 3e9be28 | 2965 / 2945 / 20 (8) | 2821 / 2785 / 36 (14) | 2869 / 2837 / 32 (12) | 2813 / 2771 / 42 (18) |
| Replay, 152d79f | 20 / 1 / 19 (7) | 36 / 0 / 36 (14) | 32 / 0 / 32 (12) | 42 / 0 / 42 (18) |
| Replay, e3a4cba | 20 / 7 / 13 (3) | 36 / 16 / 20 (10) | 32 / 10 / 22 (7) | 42 / 14 / 28 (12) |
| Replay, 2b1c31e | 20 / 5 / 15 (4) | 36 / 15 / 21 (10) | 32 / 8 / 24 (9) | stopped |

The e3a4cba replay moved 10, 26, 15 and 24 neighbour inputs on seeds 1 to 4.

The worst hold slack of each clock in the summary after the replay with
e3a4cba is given below in ns. Fmax is unchanged from the release run on
every clock of every seed (clk_eth_rx fails on seed 1 and clk_proc on seed
4, as before).

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_eth_rx | 0.06 | 0.06 | 0.06 | 0.13 |
| clk_eth_tx | 0.04 | -0.01 (1 failing) | -0.00 (1 failing) | 0.05 |
| clk_link_l | 0.06 | -0.01 (1 failing) | 0.04 | 0.06 |
| clk_link_r | 0.06 | -0.01 (1 failing) | 0.04 | 0.00 |
| clk_osc_25 | 0.04 | -0.00 (1 failing) | 0.04 | 0.03 |
| clk_proc | -0.01 (3 failing) | -0.01 (6 failing) | -0.01 (6 failing) | -0.01 (12 failing) |

On every seed the summary's count of failing endpoints equals the repair's
count of misses below zero (3, 10, 7 and 12). No RAM write input fails in
the summary, and one RAMW arc stays below the margin (seed 2, +0.040 ns).

## 5 Open

Hold is still missed on every seed, by up to 0.008 ns, on 3 to 12 arcs a
seed, and 13 to 28 arcs a seed stay below the margin. In every miss the
search found no path even with a neighbour moved. Two misses had no free
and no movable wire at all two pips before the sink, for example:

```
hold_repair: not repaired: u_link_l.core.deskew.history1[33] -> u_link_l.core.deskew.history2_TRELLIS_FF_Q_7.M
    clk_link_l hold -0.008 ns: no detour of at least 0.058 ns more within 8.679 ns from 3 branch points,
    none with a neighbour moved, 0 free and 0 movable wires two pips before the sink
```

This line is from seed 2, folded here. The others had one to eleven movable
wires, but each move either found no path beyond the lent wire or could not
route the neighbour again within its own limits. Neither case was examined further. Moving a neighbour that
drives logic, rather than a register input, and placing the capture register
in another slice were not tried. The neighbour move is covered only by these
replays, because no probe in `tests/flow` fills a slice's input multiplexer.
