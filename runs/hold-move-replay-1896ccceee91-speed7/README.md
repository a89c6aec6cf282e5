# Register moves replayed on the grade 7 routes of 1896ccceee91

## 1 Run

The routed designs of the four grade 7 seeds of release 2.1
(`runs/pnr-1896ccceee91-speed7/`) were loaded again into nextpnr at grade 7
with the release netlist, as `make pnr-retime` does (`flow/restore_routed.py`
before routing, `flow/post_route.py` after it, the routed run's log for the
clock targets). No seed was placed or routed again, so the detours saw only
the arcs that the release run had left below its margin, and the register
moves (`flow/hold_move.py`) saw what the detours left. The configuration,
the source identification check and the I/O budgets were not run. The four
seeds ran side by side, one core each, 20 to 37 min a seed.

Three replays were made:

- detours and moves with the move step of 13573de, whose moved registers
  were routed by nextpnr's router (all four seeds, `seedN-summary-replay.txt`);
- detours alone (`HOLD_REPAIR_STEPS=detour`), seed 1 only
  (`seed1-summary-detours.txt`);
- detours and moves with the move step of 11fd877, which routes the moved
  registers over free wires itself, seed 1 only
  (`seed1-summary-replay2.txt`).

## 2 Results

The hold figures per seed are given below, as the summary's failing
endpoints over all clocks, the worst hold slack in the summary's table, and
the repair's arcs below the 0.050 ns margin, repaired (by moves) and missed.

| Seed | Release run | Moves, 13573de | Detours alone | Moves, 11fd877 |
|---|---|---|---|---|
| 1 | 3 failing, -0.00 ns; 3017 / 3007 / 10 | 297 failing, -0.01 ns; 10 / 8 (8) / 2 | 3 failing, -0.00 ns; 10 / 0 / 10 | 0 failing, +0.03 ns; 10 / 6 (6) / 4 |
| 2 | 9 failing, -0.01 ns; 2898 / 2875 / 23 | 226 failing, -0.17 ns; 23 / 18 (18) / 5 | not run | not run |
| 3 | 2 failing, -0.00 ns; 2884 / 2873 / 11 | 269 failing, -0.17 ns; 11 / 8 (8) / 3 | not run | not run |
| 4 | 10 failing, -0.01 ns; 2935 / 2912 / 23 | 319 failing, -0.01 ns; 23 / 13 (13) / 10 | not run | not run |

The moves of 13573de repaired 47 of the 67 arcs that the release run had
left, every one to the margin, for example on seed 1:

```
moved   clk_proc  -0.002 -> +0.220  u_profile_acc.chain[167] -> u_profile_acc.chain_TRELLIS_FF_Q_60.M: capture X71/Y52 to X69/Y53, setup through it 6.326 -> 5.630 ns
moved   clk_link_l  -0.002 -> +0.251  u_link_l.core.deskew.history2[41] -> u_link_l.core.deskew.history3_TRELLIS_FF_Q_40.M: capture X5/Y74 to X6/Y73, setup through it 4.163 -> 4.010 ns
```

Every clock kept its target on every seed. Fmax moved by up to 8 MHz either
way (clk_link_r on seed 1 119.55 to 127.53 MHz, clk_proc on seed 4 113.08 to
111.54 MHz), because many routes changed.

## 3 Cause

The failing endpoints after the moves were spread over every clock, far
from the moved registers, for example on seed 1:

```
-0.01  u_rst_link_l_core.stage_TRELLIS_FF_Q -> rst_link_l_core_TRELLIS_FF_Q.M
-0.01  g_lane[1].u_lane.u_fft1024.g_stage[3].u_stage.u_bf2i.u_delay.genblk1.g_shift.chain_TRELLIS_FF_Q_128 -> ...chain_TRELLIS_FF_Q_149.M
```

The routing pass after the moves took 385 to 542 s a seed for 5 to 105
arcs, with rip-up. nextpnr's router (router1) rips up the nets in its way
and routes them again without regard to hold, so nets whose detours had
carried them past the margin lost them. The replay with the
detours alone repaired none of the ten arcs, routed nothing again and gave
the release figures, so the rip-up came from the routing pass of the moves.
The move step judged only the moved register's own cone and did not see
those nets.

## 4 Fix

From 11fd877 the move step routes every arc of a moved register but its
clock over free wires itself, from the sink back to the nearest wire of the
net, and undoes a move whose arcs find no free path before nextpnr routes.
nextpnr's pass then has only the clock pins, which the global router takes.
On the skew probe the pass routed one arc after each round.

On seed 1 the replay with 11fd877 moved six registers, and nextpnr's pass
routed one arc in 7 s. Hold then passes on every clock in the summary, with
the worst slack +0.03 ns on clk_eth_rx and clk_proc (two arcs above zero that
stay below the margin), and the Fmax of every clock equals the release run's.
The four arcs left are all above zero. The routes that the step found are
longer than they need be, because it takes the free path of least delay to
the nearest wire of the net and not the least detour, so setup through a
moved register fell by up to 2.3 ns and hold rose by up to 1.6 ns:

```
hold_move: u_profile_acc.chain[167] -> u_profile_acc.chain_TRELLIS_FF_Q_60.M clk_proc hold -0.002 -> +1.610 ns, capture u_profile_acc.chain_TRELLIS_FF_Q_60 moved X71/Y52 to X69/Y53, setup through it 6.326 -> 4.030 ns
```

Every such move kept its setup above the 0.100 ns guard.

The move step stays out of `make pnr` (`HOLD_REPAIR_STEPS` must name it)
until this version has been replayed on all four seeds and run in full.

## 5 Not done

The replay of 11fd877 on seed 4 stopped in the move step: a move that was
undone could not go back to its site, because another register of the same
round had been moved onto it.

```
  File "/work/wt/holdplace/flow/hold_move.py", line 508, in undo
    ctx.bindBel(change["old"], cell, change["strength"])
AssertionError: Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The sites left in a round are now kept free for their undo, and the move
tests pass with that change, but seed 4 was not replayed again. The replay
of seed 2 with 11fd877 was started too late to finish, and seed 3 was not
replayed with it. Seeds 2 to 4 were not
replayed with it or with the detours alone. The route of the 13573de
moves was not compared wire by wire with the release routes, so the number
of nets ripped up is not known. Keeping room at placement for the short
arcs was not tried.
