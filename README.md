<!-- ------------------------------------------------------------------------ -->
<!-- README.md  Engine overview, build, status and known issues               -->
<!-- ------------------------------------------------------------------------ -->

# shamisen-ta

shamisen-ta is the uplink timing-advance and SINR measurement engine of an
eight-antenna base-station baseband, in Verilog, for an LFE5U-85F in
CABGA554. Pilot resource elements of eight antennas arrive over two
400 Mb/s-per-pair LVDS links. Four lanes correlate each antenna against a
host-programmed reference, taper it and transform it to a 1,024-bin delay
profile. The power of all antennas is folded per user into a 512-user
block-RAM accumulator over one to sixteen slots, and the estimator and timing
loop turn each closed period into a 32-byte report that leaves over RGMII
gigabit Ethernet. The host programs the engine over the same port.

The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | Formats, rates, arithmetic, clocks and resets, user map, alignment, timebase, estimator, reports, pins |
| `doc/interface.rst` | Ports, register map, host frames and the outcome of colliding requests |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan, testbench file formats and coverage |

## Build and test

The test command is `make test`. `.ci/run` installs the packages it needs on
a clean Debian checkout and calls it. The synthesis, place and route and
simulation tools (Yosys with read_slang, nextpnr-ecp5 and ecppack, Verilator
5, Icarus Verilog 13) must be on the PATH. `make test` runs RTL lint, the
model's pytest suite, every unit testbench, the top-level Verilator testbench
against the model, the four-state Icarus run, whole-design synthesis and
nextpnr packing, the constraints check and the planted-bug check.

The longer runs are make targets outside CI.

| Target | What it does |
|---|---|
| `make model` | Murphi models of the accumulator pipeline and the link alignment protocol (needs the `rumur` package) |
| `make accuracy` | Accuracy study of the bit-exact model, record in `runs/accuracy/` |
| `make tables` | Regenerates the ROM tables in `rtl/tables/` from the model |
| `make pnr` | Full-size place and route on grade 8, record in `runs/pnr-<commit>/` |
| `make pnr-seeds` | The same on four seeds side by side |
| `make tb-full` | Full-length top-level cases, including the full-scale 16-slot period |
| `make coverage` | Line coverage of the top-level CI cases |
| `make tb-netlist` | Smoke test of the synthesized netlist |
| `make ooc UNIT=<module>` | Out-of-context place and route of one unit |

Every generated file goes to `build/`, which may be a link to a cache folder.

## Status

The figures below name the commit and run that made them. The RTL is
complete at full size (eight antennas, four lanes of 1,024 points, 512 users,
64 profile blocks) and every unit is in the top level.

The results are listed below by area.

| Area | Result | Run |
|---|---|---|
| CI (`.ci/run`) | passes in 7 min 39 s on this machine, empty HOME | clean clone of 87a7b84 |
| Top-level testbench | 15 of 16 runnable cases match the model on every report byte, 1 known miss, 3 open | `make tb-top-ci` and `make tb-full` at 40da0b4 |
| Four-state run (Icarus) | 7,791 checks, no unknown control output after reset | `make tb-icarus` at 41e97e2 |
| Line coverage of the CI cases | 91.7 % of the RTL lines (3,450 of 3,762) | `make coverage` at 40da0b4 |
| Murphi, accumulator pipeline | 9,279,899 states, no error, a planted forwarding fault refuted | `make model` at 3b87565 |
| Murphi, link alignment | 6,552,494 states, no error, four planted faults refuted | `make model` at cfbfcd6 |
| Accuracy, N = 1,024, 16 users | delay 0.023 bin RMS at 0 dB, SINR 0.28 to 0.56 dB RMS from -5 to 20 dB | `make accuracy` at 7b60d61 |
| Accuracy, all scenarios | 46 points missed, all narrow or sparse pilots (see known issues) | `make accuracy` at 7b60d61 |
| Planted-bug check | 5 of 5 drawn faults caught, 2 equivalent rows listed | CI at 30721c6 |
| Constraints check | 566 checks, 0 mismatches | CI at 30721c6 |
| Packing for the device | 44,737 LUT4, 170 DP16KD, 101 MULT18X18D | CI at 30721c6 |

The first full-size place and route ran on grade 8 at commit 23b1f1c28731 on
four seeds (`runs/pnr-23b1f1c28731/`). It used 41,405 LUT4, 167 DP16KD, 100
MULT18X18D and 44 I/O, and every crossing was inside its limit. The routed
Fmax of each clock is given below in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_proc | 100 | 101.32 | 101.39 | 110.93 | 99.16 |
| clk_link_l | 100 | 109.53 | 124.52 | 102.32 | 101.75 |
| clk_link_r | 100 | 85.96 | 92.00 | 95.83 | 87.51 |
| clk_eth_tx | 125 | 168.12 | 162.68 | 166.94 | 166.86 |
| clk_eth_rx | 125 | 156.99 | 145.96 | 136.43 | 146.56 |
| clk_osc_25 | 25 | 89.90 | 109.77 | 90.50 | 94.90 |

Every unit meets 133 MHz (166 MHz for the Ethernet clocks) alone out of
context at grade 8 on at least two seeds. The records are in `runs/ooc/`.

| Unit | Fmax alone, grade 8 (MHz) | Commit of the record |
|---|---|---|
| fft1024 | 156.0 to 167.1 on four seeds | 0c23e97 |
| lane | 150.4 to 167.9 on four seeds | 0c23e97 |
| profile_acc | 149.95 to 168.72 on three seeds | 555bb81 |
| estimator | 152.6 to 160.5 on three seeds | e9ddfd9 |
| ta_loop | 179.0 to 183.1 on three seeds | 4d75356 |
| link_rx_core | 145.8 link, 183.8 proc | 50c9019 |
| timebase | 142.1 to 148.5 on three seeds | 6bb0b7e |
| symbol_align | 137.8 to 145.2 on three seeds | 6bb0b7e |
| window_map | 135.2 and 136.7, and 131.4 on seed 3 (misses) | 6bb0b7e |
| host_if | eth_tx 170.3 to 185.1 on four seeds | bb06a9a |

Met so far: the whole main path from link pins to report frames at full width
under the testbench in CI, the bit-exact model and its accuracy study, both
Murphi models, the constraints and planted-bug checks, the first full-size
place and route, and out-of-context timing of every unit. Open: timing
closure of the whole design (the right link clock and, on one seed, proc),
speed grade 7, hold timing, the RGMII timing budget from the routed design,
and the items below.

## Known issues

Each missed target, failing test and unbuilt part is listed below with its
reason.

1. **Timing closure of the whole design on grade 8.** At 23b1f1c28731,
   clk_link_r reached 85.96 to 95.83 MHz against 100 MHz on all four seeds,
   and clk_proc 99.16 MHz on seed 4. The critical paths of the first seed
   started at single reset registers 40 to 50 columns from their loads.
   With a reset copy per unit (a5e6b0b, seed 1, `runs/pnr-a5e6b0ba9361/`),
   clk_link_r rose to 94.78 MHz and clk_proc to 107.07 MHz, and clk_link_r
   still fails. Its path now runs from the FIFO write-hold logic into the
   deframer with about 10 ns of routing, because the right link's core is
   split between its pins and the middle of the die. It needs a register
   inside `link_rx` or a floorplan region. No full run has been made at the
   current commit.
2. **Speed grade 7** has not been run on the whole design. Out of context,
   profile_acc reached 131.9 MHz against 133 MHz on one seed. The estimator
   (137.7 MHz), transform (147.1 MHz) and lane (145.2 MHz) passed on one seed.
3. **Hold timing** is not reported by this nextpnr (setup only), so it is
   unchecked.
4. **RGMII timing budget.** The RXC route is locked by the pre-route script
   (17 pips, 1.998 ns on every seed), but the receive and transmit budgets
   from the routed delays at grades 8 and 7 are not yet written.
5. **Top-level case `link_rejoin_limit` fails** (known miss). With the right
   link 3.9 us behind, the admission hold in `symbol_align` ends 400 ticks
   after the running header's stamp, before the lagging header stamped 390
   ticks later has crossed into proc. The left link's symbol is released alone
   and the slot's reports carry the reduced-antenna flag. Two attempts did not
   fix it; the hold needs a crossing margin and a join test on the stamps.
6. **Three top-level cases are open**, because the case builder cannot model
   them yet: `pps_holdover` (holdover starts one second after the last PPS
   edge, longer than any run), `domain_resets` (proc and ctrl resets in
   mid-traffic) and `link_drop_rejoin` (a double link drop). Holdover and
   steering are covered by the timebase unit test, resets of the link and
   Ethernet domains by `quiet_resets`.
7. **Netlist smoke test fails.** `make tb-netlist` builds the synthesized
   netlist in Verilator (48 minutes) and runs, but the engine answers no
   request. The cause is not found.
8. **Accuracy bars missed by narrow pilots** (46 of the study's points, at
   7b60d61). Comb 4 (N = 256) misses the delay bar at 0 dB (0.169 bin) and the
   SINR bar at -5 dB (1.20 dB). N = 144 over four slots misses the delay bar
   at 0 dB (0.196 bin). For both, the delay bound of a peak search on the
   tapered profile (0.149 and 0.177 bin) is already above 1/8 bin. Pilots of
   48 to 96 elements miss most points: their delay bound is above the bar,
   the floor of a single symbol rests on 9 to 12 independent looks, and the
   leakage weight of the floor varies by 11 to 27 % with the fractional delay.
   Two fixes were adopted (leakage removed from the floor, a shorter
   interpolation span), which cleared 9 points.
9. **A period left open by the host's schedule** is closed by the slot-end
   flush at the end of its final slot, which at 1 ms slots can be more than
   1 ms after its last pilot. The report carries close reason 2.
10. **Restart of open periods on a timebase step** is not built: `window_map`
    does not act on the step of the slot grid after a large PPS phase error.
11. **Holdover is entered only from the locked state.** If PPS stops after
    its first edge and before lock, reports are not flagged.
12. **Per-user enable bit** (settings bit 16) is read by no unit.
13. **Link rejoin after a link reset alone** works only if proc sees
    `link_up` fall before the FIFO reset. If the FIFO reset is seen first, the
    link stays down until its FIFOs are reset again.
14. **Detection and timing-step thresholds** are fixed constants (peak four
    times the floor, one bin), not registers.
15. **Resources above the estimates.** Each link core uses 3,808 LUTs
    against 3,000, host_if about 5,000 LUTs and 11 block RAMs against 3,500
    and 6, and the whole design 170 block RAMs against 146, mostly for the
    4,096-word link FIFOs that a complete symbol needs.
16. **Murphi model cuts.** The accumulator model never produces an update of
    a word one cycle after a last-flagged update of the same word, so that
    path is checked only by the unit test. Both models are cut to run in
    under five minutes, as the specification states.
17. **MDIO master** is 28 % covered, because no top-level case uses MDIO.
18. **Flush holds at full load** (review findings W1 and W2 in the design
    review). A slot-end flush of more than 32 users at full load holds
    releases long enough to overflow a link FIFO when the links are 4 us
    apart, and the latency budget has no term for such holds. Not yet fixed.
19. **Late host release of a user** (W3). A USER_RELEASE that arrives after
    the slot-end item of its slot was sized closes the period after the next
    burst, which moves that burst's power into the release report. Not yet
    fixed.
20. **Overflow counted as a CRC failure in proc** (W4). A symbol rolled back
    for overflow reaches the aligner as a failed record.
21. **window_map out of context** misses 133 MHz on one of three seeds
    (131.4 MHz at 6bb0b7e) after the idle-window rework, and grew from 2,617
    to 5,021 LUT4 and 13 block RAMs.
