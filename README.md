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
| `doc/verification.rst` | Test plan, testbench file formats, coverage and results |
| `doc/integration.rst` | Power-up, programming, reports and faults, for the board and host software |

## Build and test

The test command is `make test`. `.ci/run` installs the packages it needs on
a clean Debian checkout and calls it. The synthesis, place and route and
simulation tools (Yosys with read_slang, nextpnr-ecp5 and ecppack, Verilator
5, Icarus Verilog 13) must be on the PATH. `make test` runs RTL lint, the
model's pytest suite, every unit testbench, the top-level Verilator testbench
against the model (with three seeds of the random case generator), the
four-state Icarus run, the check of the block RAM model used for netlist
simulation, whole-design synthesis and nextpnr packing, the constraints and
flow checks (the hold probe among them) and the planted-bug check.

The longer runs are make targets outside CI. `make release` runs every one of
them after `make test` from a clean checkout, the four place-and-route seeds
at grades 8 and 7 beside the simulations, and writes its record, with the
SHA-256 of the seed 1 bitstream of each grade, to `runs/release-<commit>/`.

| Target | What it does |
|---|---|
| `make model` | Murphi models of the accumulator pipeline and the link alignment protocol (needs the `rumur` package) |
| `make accuracy` | Accuracy study of the bit-exact model, record in `runs/accuracy/` |
| `make tables` | Regenerates the ROM tables in `rtl/tables/` from the model |
| `make pnr` | Full-size place and route on grade 8 (seed 1, `SPEED=7` for grade 7) with the hold repair after routing and a 120-minute limit, record in `runs/pnr-<commit>/` |
| `make pnr-seeds` | The same on seeds 1 to 4 side by side |
| `make pnr-retime` | Timing, hold and I/O budgets of a routed run at another speed grade, without placing again (the netlist is packed again and the routed placement and routes bound to it) |
| `make tb-full` | Full-length top-level cases: the full-scale 16-slot period, the sustained-rate run and 512 users closing in one slot |
| `make tb-random` | One hundred seeds of the random case generator against the model |
| `make coverage` | Line coverage of the top-level CI cases and the table of functions they hit (`doc/function_coverage.rst`) |
| `make tb-netlist` | Four top-level cases on the synthesized netlist |
| `make ooc UNIT=<module> SEED=<n> [SPEED=7]` | Out-of-context place and route of one unit |
| `make ooc-host HOST_OOC_SEED=<n> [HOST_OOC_SPEED=7]` | Out-of-context place and route of host_if with its I/O cells |
| `make equiv` | Equivalence of the folded aligner, queue and deframer RTL with 2426e6f, and the planted differences it must refute |

Every generated file goes to `build/`, which may be a link to a cache folder.

## Status

Release 2.0 is commit 3e9be28a108e. Its long results were run from a clean
clone of that commit with `make release`, which now places and routes four
seeds at grade 8 and four at grade 7 beside the simulations (record in
`runs/release-3e9be28a108e/`, with the SHA-256 of the seed 1 bitstream of
each grade). Against release 1.1 (f45be81) it trains the RGMII receive
capture at run time (review E1), checks and repairs hold at the least
delays and lists an arc it cannot repair instead of stopping the run (E2,
E3), decodes every Gray count in registered stages and places each local
reset copy beside its loads (E4), re-times the estimator, the window map's
emit decision and the timebase for grade 7 (E4), closes the periods that an
announced grid step will cut ahead of the step (E5), writes the commit into
the identification LUTs after routing so that a commit changing only
documents places and routes the same (E6), widens the PPS window by a
stated 1 us edge error (N1), freezes a released user's reports of the
strobe's slot (Q6), and shifts the timebase rate correction arithmetically,
which let the grid run away after a lock with a negative frequency error
(R1). RELEASE reads 2.0. The later commits change documents and run records,
and e16cbd8 folds a copied request builder and a repeated constant, with
the same case files and the same timebase netlist. Every figure below names the commit and run that made it.

| Area | Result | Run |
|---|---|---|
| CI (`.ci/run`) | `make test` passed on a clean clone of 8c1d217 (RTL of 3e9be28) with an empty HOME in 15 minutes: 48 of 49 top-level cases with 1 listed miss, the capture bench (801 checks), 133 flow tests, 572 constraint checks, the reset copy and decode depth checks and 5 of 5 planted faults caught | `bash .ci/run` at 8c1d217 |
| Top-level testbench, CI cases | 48 of 49 cases match the model on every report byte, register response and counter, 1 listed miss (`rgmii_skew_margin`, known issue 4); every case trains the receive capture from power-up with 40 filler frames | CI step of the release at 3e9be28 |
| Receive capture cases | offsets swept over 8.5 ns at 18 points, each answered by frame 10 to 17 of its search and every search of the capture cases within the 40 frames allowed, the nibble order swapped where it must be, a drift of 1 ps a frame followed, eight bad frames retrain, no bad frame ever taken; the capture bench 801 checks at 45 % and 55 % duty, worst lock 21 frames | CI step of the release at 3e9be28 |
| Top-level testbench, full-length cases | 19 of 20 match the model, 1 listed miss (`latency_step_backlog`, known issue 6), among them `pps_glitch_lock` and `pps_lock_tolerance` over a whole simulated second, both forms of `latency_step_512`, `latency_null_drain` (464.2 us) and `latency_null_fifth` (891.5 us) | `make tb-full` in the release at 3e9be28 |
| Sustained rate | 704 symbols of N = 1,024 on both links in 16 slots of 1 ms (360.4 M pilot elements/s), none dropped, 8,192 reports equal to the model | `full_rate_16` in the release at 3e9be28 |
| Randomized cases | 99 of 100 seeds equal to the model, 1 listed miss (seed 39, known issue 5); the generator now draws ctrl and proc resets | `make tb-random` in the release at 3e9be28 |
| Four-state run (Icarus) | 14,618 checks, no unknown control output after reset | CI step of the release at 3e9be28 |
| Line coverage of the CI cases | 95.9 % of the RTL lines (4,350 of 4,538) | `make coverage` in the release at 3e9be28 |
| Functions hit by the checked cases | every register, counter, close reason, report flag and fault mode tabled against the 46 passing CI cases, 19 items hit by none of them (listed) | `make coverage` in the release at 3e9be28, table in the verification document |
| Netlist smoke test | 4 of 4 cases equal to the model on the synthesized netlist | `make tb-netlist` in the release at 3e9be28 |
| Murphi models | accumulator model: 9,279,899 states, no error, planted fault caught; alignment model: 29,518,364 states, no error, 7 planted faults caught | `make model` in the release at 3e9be28 |
| Accuracy, N = 1,024, 16 users | delay 0.021 bin RMS at 0 dB, SINR 0.27 to 0.54 dB RMS from -5 to 20 dB; 45 points of narrow or sparse pilots missed (known issue 7) | `make accuracy` in the release at 3e9be28 |
| Planted-bug check | 5 of 5 drawn faults caught, 2 equivalent rows listed | CI step of the release at 3e9be28 |
| Constraints and flow checks | 572 constraint checks, 0 mismatches, 133 flow tests | CI step of the release at 3e9be28 |
| Equivalence of the folded RTL | the aligner's two link inputs from one description, the receive buffer's queue as `small_queue` and the deframer's header loss proved equal to 2426e6f, four planted differences refuted | `make equiv` at d501c9b |

### Place and route

The release runs `make pnr-seeds` at both grades on one synthesis of
3e9be28 (`--placer static`, seeds 1 to 4, a 120-minute limit per seed, the
hold repair after routing), recorded in `runs/pnr-3e9be28a108e/` and
`runs/pnr-3e9be28a108e-speed7/`. Every seed at both grades finished with a
timing report. Hold is taken at the least pip and cell delays with the
assumed clock network skew charged (review E2). At grade 8 every clock meets
setup on every seed and the summary's hold table passes on every seed. On
seed 2 the repair also lists one write into a distributed RAM at -0.014 ns
that the table does not show, and one local reset copy lies a tile beyond
its check's limit (known issue 2). Routed Fmax in MHz, grade 8, 3e9be28:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 139.57 | 154.80 | 161.86 | 173.73 |
| clk_eth_tx | 125 | 163.85 | 167.00 | 171.35 | 172.47 |
| clk_link_l | 100 | 143.08 | 147.23 | 135.26 | 141.40 |
| clk_link_r | 100 | 132.24 | 142.63 | 129.28 | 135.35 |
| clk_osc_25 | 25 | 88.32 | 89.32 | 91.73 | 93.12 |
| clk_proc | 100 | 118.05 | 118.91 | 123.23 | 112.76 |

Worst hold slack in ns at the least delays with the skew term, grade 8,
3e9be28 (each seed's repair leaves 12 to 22 arcs between 0 and the 0.05 ns
margin, listed in its summary):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_eth_tx | 0.05 | 0.01 | 0.01 | 0.05 |
| clk_link_l | 0.01 | 0.05 | 0.01 | 0.05 |
| clk_link_r | 0.01 | 0.01 | 0.01 | 0.01 |
| clk_osc_25 | 0.01 | 0.01 | 0.01 | 0.05 |
| clk_proc | 0.01 | 0.01 | 0.01 | 0.01 |

At grade 7 (`runs/pnr-3e9be28a108e-speed7/`) setup is met on every clock on
seeds 2 and 3. Seed 1 misses clk_eth_rx and seed 4 clk_proc, hold at the
least delays is missed by up to 0.01 ns on every seed, and the receive budget
fails (known issues 1, 2 and 4), so grade 7 is not met by this release.

Routed Fmax in MHz, grade 7, 3e9be28:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 121.26 (fail) | 132.93 | 136.48 | 153.14 |
| clk_eth_tx | 125 | 138.91 | 139.49 | 140.86 | 141.28 |
| clk_link_l | 100 | 111.96 | 124.89 | 127.42 | 121.36 |
| clk_link_r | 100 | 115.86 | 120.85 | 120.88 | 114.09 |
| clk_osc_25 | 25 | 75.91 | 79.48 | 76.49 | 74.56 |
| clk_proc | 100 | 100.67 | 103.78 | 107.07 | 96.00 (fail) |

Worst hold slack in ns at the least delays with the skew term, grade 7,
3e9be28:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.06 | 0.06 | 0.06 | 0.13 |
| clk_eth_tx | 0.04 | -0.01 (1 failing) | -0.00 (1 failing) | 0.05 |
| clk_link_l | 0.06 | -0.01 (1 failing) | 0.04 | -0.00 (1 failing) |
| clk_link_r | 0.06 | -0.01 (1 failing) | 0.04 | 0.00 |
| clk_osc_25 | 0.04 | -0.00 (1 failing) | 0.04 | 0.03 |
| clk_proc | -0.01 (7 failing) | -0.01 (9 failing) | -0.01 (11 failing) | -0.01 (17 failing) |

Resources at 3e9be28 against release 1.1 (seed 1 summaries of both runs)
grow by 3.0 % in LUT4 and 3.6 % in flip-flops, within the tenth allowed, and
keep the same block RAMs and multipliers:

| Resource | f45be81 (1.1) | 3e9be28 (2.0) | Growth |
|---|---:|---:|---:|
| LUT4 | 45,805 | 47,166 | 3.0 % |
| TRELLIS_FF | 44,544 | 46,134 | 3.6 % |
| DP16KD | 182 | 182 | 0 |
| MULT18X18D | 101 | 101 | 0 |

The rates, pins and report format are those of release 1.1:
`git diff f45be81 3e9be28 -- constraints/` is empty, so every clock
frequency, pin location and I/O standard is unchanged, and the field table,
close reason codes and flags of the report format section are unchanged
(only the meaning of close reason 4 now also names a step announced from a
PPS candidate).

Earlier four-seed runs, each folder with a README giving its tables and the
cause of each miss:

| Run | Grade 8 | Grade 7 |
|---|---|---|
| f45be81 (release 1.1) | clk_proc missed on seeds 3 and 4 (88.17, 96.24 MHz) | not run |
| 5fe6a51 (store quads moved) | clk_proc 94.47 MHz and a MOVE hold arc (-0.15 ns) missed on seed 3 | not run |
| 579dbbc (reset copies kept, I/O logic arcs repaired) | every clock on every seed | clk_eth_rx missed on every seed, clk_proc on seeds 1 and 3; seed 2 stopped on a hold arc |
| 4960eb6 (local FIFO resets on every side; not kept) | clk_eth_tx missed on seed 1 (111.67 MHz) | every clock on seeds 1, 2 and 4; clk_proc 82.47 MHz on seed 3 |
| c0cfa90 (local resets on the failing FIFO sides) | every clock on every seed | every clock on seeds 3 and 4 |
| 28f253b (bar of release 1.1, hold at the largest delays) | every clock on every seed | every clock on seeds 1 and 2; seeds 3 and 4 stopped in the hold repair |

Every unit that the requirements name for grade 7 was placed and routed
alone at grade 7 on three seeds against 133 MHz: fft1024 137.61 to 147.06,
lane 140.37 to 146.22, profile_acc 140.02 to 143.49, the estimator 137.95 to
147.21 after four re-timed paths (129.75 on seed 1 before), its divider
190.33 to 224.06 and ta_loop 154.34 to 157.21 MHz (`runs/ooc/grade7-a19f87b.md`);
window_map 144.76 to 151.33 and timebase 138.06 to 143.66 MHz
(`runs/ooc/window_map-timebase-fc49fc2da32e.md`). host_if and symbol_align
keep less than their aim alone (known issue 12).

### I/O budgets

From `runs/pnr-3e9be28a108e/seedN-io.txt` and
`runs/pnr-3e9be28a108e-speed7/seedN-io.txt`, the same on every seed, with
the sources and assumed figures named in the pin and bank plan:

| Budget (ns of margin) | Grade 8 | Grade 7 |
|---|---:|---:|
| RGMII receive, trained capture over the plan's insertion range | 0.041 | -0.278 (fails) |
| RGMII transmit, setup and hold alike | 0.222 | 0.016 |
| LVDS eye after deskew, each side | 0.559 | 0.509 |
| LVDS delay line reach beyond one unit interval | 0.040 | 0.040 |
| LVDS training window beyond the shortest run | 1.080 | 0.980 |

Met: the whole function at full size under the testbench, with every fault
case of the top level, the sustained rate and 512 users in one slot at 1 ms
and at 0.125 ms, holdover steering at full load, the randomized cases,
coverage above 90 %, the netlist smoke test, the planted-bug and
constraints checks, the integration guide and the release identification
registers; at grade 8 every clock at setup on every seed of the release and
at hold at the least delays on seeds 1, 3 and 4, and every I/O budget at
grade 8. Open: speed grade 7 (setup on two seeds of four, hold at the least delays missed by up to 0.01 ns, the receive budget missed by 0.278 ns), and the
items below.

## Known issues

Each missed target, failing test, unchecked result and unbuilt part is listed
below with its reason.

1. **Speed grade 7.** At 3e9be28 (release 2.0, `runs/pnr-3e9be28a108e-speed7/`)
   seeds 2 and 3 meet setup on every clock at grade 7. Seed 1 misses
   clk_eth_rx at 121.26 MHz on the eth_rx domain reset, which runs 3.82 ns
   into the receive MAC's framing logic, because the MAC has no local reset
   copy. Seed 4 misses clk_proc at 96.00 MHz on a timing loop flop whose
   clear is a logic term on its LSR, placed 30 columns from the logic around
   it. Hold at the least delays is missed by up to 0.01 ns on every seed
   (known issue 2), and the receive budget by 0.278 ns (known issue 4). The
   release bar, the committed seed 1 and one other, therefore fails at
   grade 7. Five attempts were made: 579dbbc, 4960eb6, c0cfa90 and 28f253b
   (release 1.1's records) and this release's re-timing (Gray decodes in
   registered stages, each local reset copy placed beside its loads, the
   estimator, window map and timebase re-timed), which met every clock on
   the seed 3 that 28f253b lost (8b65b81, `runs/pnr-8b65b816f967-speed7/`)
   and left the two misses above. A local reset copy at the receive MAC and
   a data-path clear of the loop flop follow from them and are not built.
   The pins and I/O structures are the same at both grades.

2. **Hold at the least delays misses on short store arcs.** Hold is now
   checked at the least pip and cell delays with the assumed network skew
   (review E2). About 1,800 to 2,900 arcs a seed fall below the repair's
   margin and are detoured after routing, but some short register arcs in
   the dense store quads find no free wire for a detour once the arcs around
   them have taken theirs, and are left as listed misses of -0.008 to
   0.000 ns at grade 7 and up to -0.034 ns on one grade 8 seed at 1a666fc
   (a store read address). In the release at 3e9be28 the summary's table reads
   0.01 ns or more on every clock of every grade 8 seed, and -0.01 ns on
   clk_proc on every grade 7 seed, with one arc of three to four other
   clocks on seeds 2 to 4. The repair's own list names writes into the
   aligner record queues' distributed RAM at -0.014 ns (grade 8 seed 2,
   grade 7 seed 2) and -0.030 ns (grade 7 seed 1), which the summary's table
   does not show; the two computations were not reconciled for that input.
   The local reset copy check also fails on grade 8 seed 2 (a copy 7 tiles
   from its loads against a limit of 6), where every clock still meets
   setup. Spreading the store quads, or a
   hold-aware router, is not built.

3. **Device figures are assumed.** The clock network skew, the generic DDR X1
   input figures, the delay tap (20 to 30 ps) and the PLL phase rows of the
   family data sheet were not found in the copies that could be read, so hold
   and the I/O budgets rest on stated bounds, each marked assumed in
   `flow/device_figures.tsv` (review G3). The global network from the RXC
   DCCA to the IDDRX1F cells is taken as 2.0 ns at grade 8 and 2.3 ns at
   grade 7 with an assumed spread of 0.3 ns, and the DELAYF's own delay at
   tap 0 as zero.

4. **RGMII receive budget missed at grade 7.** The receive capture is now
   trained at run time (review E1), and the budget, emulated over the
   insertion range of the pin plan, passes at grade 8 (0.041 ns) and
   misses at grade 7 (-0.278 ns). The worst case is an RX_CTL edge found
   against a falling sample at the top of the insertion range with a 45 %
   RXC high time and 20 ps taps: the data tap is clipped at tap 127, 1.56 ns
   from the edge, where 1.838 ns is needed, because the setup and hold of
   the probe's own decision window are charged on each side. The budget
   closes at grade 7 for a least RXC high or low time of 49 %. With setup
   charged only on the edge side and hold only on the far side it would
   pass at both grades (0.261 and 0.075 ns), but the edge found is known
   only to within the probe's window. The case `rgmii_skew_margin` is a
   listed miss (review R2): with RX_CTL 0.3 ns early and a data pin 0.5 ns
   late the data tap keeps 12 to 14 taps to the end of the eye against the
   14.5 the check asks, because the tap is placed from the RX_CTL edge alone
   and the budget assumes 0.25 ns between the PHY's pins. An RX_ER on the
   last byte of a frame alone can go unseen (the frame is then taken if its
   FCS is good), RX_CTL must be low between frames, and beyond the plan's
   insertion range the placement can keep less margin (0.275 ns at 7.0 ns
   and 45 %). The transmit margin at grade 7 stays 0.016 ns: an output
   delay on the data trades setup for hold one for one, and a delayed TXC
   in place of eth_txc loses more than it gains.

5. **Periods cut short by a grid step** (reviews N6, E5). A held PPS
   candidate now announces the slot that its step will keep, and the window
   map closes the periods that the step would cut at each user's last window
   of that slot. Random seeds 7 and 66 meet 1 ms. Random seed 39 is a listed
   miss at 1,944.0 us: its user's last pilot lies three 0.5 ms slots before
   the kept slot and the candidate edge comes 410 us after that report's
   deadline (reports section). A returning PPS cuts the open periods twice,
   at the slot its first edge names and at the real step, and the periods
   stay closed if the candidate is never confirmed.

6. **Latency limits of deferred closes** (review M5). The reports section
   now bounds a null pass behind the drains of a flush (1,387.34 us + T), a
   fifth listed null pass (1,456.70 us + T) and a grid step counted from its
   last pilot with the lanes backed up (L + 1,423.76 us + T). All three are
   over 1 ms, and no RTL change was made: meeting 1 ms needs update windows
   that hold the next release. `latency_step_backlog` is a listed miss at
   1,453.6 us; `latency_null_drain` (464.2 us) and `latency_null_fifth`
   (891.5 us) pass but do not reach their bounds. A period left open by the
   host's schedule is closed at the end of its final slot with reason 2,
   which can be more than 1 ms after its last pilot.

7. **Accuracy bars missed by narrow pilots** (45 of the study's points,
   `make accuracy` at f45be81). Comb 4 (N = 256) misses the delay bar at
   0 dB (0.144 bin) and the SINR bar at -5 dB (1.13 dB), and N = 144 over
   four slots misses the delay bar at 0 dB (0.166 bin). Pilots of 48 to 96
   elements miss most points, because their untapered bound at 0 dB is
   above the bar. Three fixes were adopted (leakage removed from the floor,
   a shorter interpolation span, the Kaiser taper). The model test of the
   floor at 72 elements and 23.7 bins is a listed miss (2.3 % against 2 %).

8. **Murphi models are cut down and time-limited.** The models check the
   accumulator pipeline and the link alignment protocol on reduced sizes
   described in the verification document, with a 20-minute limit. `make model` passed both models in the release run at
   3e9be28 (9,279,899 and 29,518,364 states).

9. **Checked by reasoning only.** The window of the seven-cycle steady rule
   of the link inputs (review L2) has no targeted case, because the case
   builder cannot place a drain to the cycle. `overflow_count` rests on a
   100-word overflow margin of one symbol.

10. **PPS details.** A glitch inside the window in the acquire state, or
    within SLEW_LIMIT of the expected edge while locked, is taken as the
    edge, and a PPS phase move in lock is followed through about 1 s of
    holdover. The window and PPS_TIMEOUT now allow a stated PPS edge error of
    1 us beyond 100 ppm of a second (review N1). `pps_glitch_lock` (two edges one second apart, a glitch in lock ignored and counted, 1,003 slot starts within 40 ns of the plan) and `pps_lock_tolerance` (the oscillator at -100 ppm and the edge 980 ns early) pass at full length in the release at 3e9be28, after the rate correction was made arithmetic (review R1). The +100 ppm side of
    `pps_lock_tolerance` is not run, because the testbench's +100 ppm is
    +100.01 ppm, which leaves a 980 ns late edge one tick from the window.

11. **Resources above the estimate.** At 3e9be28 (seed 1, `runs/pnr-3e9be28a108e/seed1-resources.md`)
    the design uses 47,166 LUT4, 50,705 TRELLIS_COMB, 46,134 FF, 182 of 208
    DP16KD and 101 of 156 MULT18X18D, against the requirements' estimate of
    46,400 LUTs, 146 block RAMs and 100 multipliers. The link receivers (34
    block RAMs against 8), the window map and power stage (22 against 8) and
    the symbol aligner, which the estimate does not have, make up the
    difference. Block RAM at 87.5 % of the sites is the main cause of the
    placements that put a unit's blocks far from its logic.

12. **Out-of-context margins.** Every unit that the requirements name for
    grade 7 (fft1024, lane, profile_acc, the estimator with its divider,
    ta_loop) reaches 133 MHz alone at grade 7 on three seeds
    (`runs/ooc/grade7-a19f87b.md`), and window_map and timebase do too
    (`runs/ooc/window_map-timebase-fc49fc2da32e.md`). host_if at the release
    RTL (`runs/ooc/host_if-3e9be28a108e.md`) meets 166 MHz on eth_rx at
    grade 8 on every seed but misses on eth_tx on seeds 1 and 2 (161.97 and
    158.28 MHz), from the report FIFO's read-side reset copy, which drives
    both the FIFO and the framer and is placed between them. At grade 7
    host_if alone reaches 140.92 to 150.74 MHz on eth_tx and 154.11 to
    165.81 MHz on eth_rx. symbol_align alone reaches 131.49 to 142.55 MHz at
    grade 8 and 115.83 to 119.63 MHz at grade 7 (`runs/ooc/symbol_align-9d8e214c0856.md`),
    below the 133 MHz aim, on the walker's slot compare, and it is the worst
    whole-design clk_proc path at grade 7.

13. **Testbench limits.** The IDDRX2F model gives a random bit for a data
    edge next to a clock edge, so the slot in which a link finishes
    retraining varies with the build. The sustained rate uses 44 symbols per
    1 ms slot (45.06 M per antenna), because a slot holds no whole number of
    symbol periods. The top-level cases run the RGMII PHY at a 50 % RXC duty
    and send no RX_ER; the capture bench covers 45 % and 55 %. The DELAYF
    model's DIRECTION input is unknown for a cycle after reset.

14. **Case builder limits.** The builder refuses a case whose symbol could
    be taken on either side of a step notice. The L2 window is not drawn
    (item 9).

15. **Repeated code left.** `duplicates` over rtl/ and tools/ still lists the
    left and right `link_rx` instances of `top.v` (folding them renames the
    cells that the floorplan places by name, so it needs a whole-design
    run), the per-link clock monitors of `reset_seq.v`, and pairs in files
    changed by this release's closure work (for example `async_fifo.v` and
    `link_fifo.v`, `io_budget.py` and `pnr_report.py`), which were not folded
    before the final runs.
