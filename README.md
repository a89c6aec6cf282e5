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
beside the simulations, and writes its record to `runs/release-<commit>/`.

| Target | What it does |
|---|---|
| `make model` | Murphi models of the accumulator pipeline and the link alignment protocol (needs the `rumur` package) |
| `make accuracy` | Accuracy study of the bit-exact model, record in `runs/accuracy/` |
| `make tables` | Regenerates the ROM tables in `rtl/tables/` from the model |
| `make pnr` | Full-size place and route on grade 8 (seed 1) with the hold repair after routing and a 120-minute limit, record in `runs/pnr-<commit>/` |
| `make pnr-seeds` | The same on seeds 1 to 4 side by side |
| `make pnr-retime` | Timing, hold and I/O budgets of a routed run at another speed grade, without placing again |
| `make tb-full` | Full-length top-level cases: the full-scale 16-slot period, the sustained-rate run and 512 users closing in one slot |
| `make tb-random` | One hundred seeds of the random case generator against the model |
| `make coverage` | Line coverage of the top-level CI cases and the table of functions they hit (`doc/function_coverage.rst`) |
| `make tb-netlist` | Four top-level cases on the synthesized netlist |
| `make ooc UNIT=<module> SEED=<n>` | Out-of-context place and route of one unit |

Every generated file goes to `build/`, which may be a link to a cache folder.

## Status

Release 1.1 is commit f45be81b62eb. Against release 1.0 it steers the
holdover grid from one header error a slot (review N5), holds the profile
store's quads in placement regions (review C8), reads the report FIFO from
registered enables (review C9) and reads 1.1 in RELEASE. Its long results
were run from a clean clone of that commit with `make release` (record in
`runs/release-f45be81b62eb/`). Later commits move the rows of the store
quads (5fe6a51), keep each reset synchronizer copy and register the
reference operands twice (57dc990), repair hold into I/O logic (579dbbc),
and take the reset of four FIFO sides and the report framer through local
copies, register the link senders' hold, copy the aligner's enables and
register the timebase rate product twice (c0cfa90), and register the
report framer's level tests with the level (28f253b, the last RTL change).
Every figure below names the commit and run that made it.

| Area | Result | Run |
|---|---|---|
| CI (`.ci/run`) | `make test` passed on a clean clone of 2ad27a5 (RTL of 28f253b) with an empty HOME in 9 minutes: 40 of 41 top-level cases, 80 flow tests, 572 constraint checks, the reset copy check (23 synchronizers) and 5 of 5 planted faults caught | `bash .ci/run` at 2ad27a5 |
| Top-level testbench, CI cases | 40 of 41 cases match the model on every report byte, register response and counter, 1 open (`pps_glitch_lock`, which needs a second PPS edge one second later), three random seeds among them | CI step of the release at f45be81, and `.ci/run` at d9c4fc2 and 2ad27a5 with the same result |
| Top-level testbench, full-length cases | 15 of 15 match the model, among them `holdover_steer_load` (STEER_ERROR 36, 34, 32 ticks) and both forms of `latency_step_512` (871.1 and 857.8 us) | `make tb-full` at f45be81, and again at c0cfa90 and 28f253b with the same figures |
| Sustained rate | 704 symbols of N = 1,024 on both links in 16 slots of 1 ms (5,767,168 elements, 360.4 M pilot elements/s), none dropped, link FIFO peaks 3,252 and 2,852 of 4,096 words, 8,192 reports equal to the model | `full_rate_16` in `make tb-full` at f45be81, c0cfa90 and 28f253b |
| 512 users closing in one slot | 512 reports equal to the model in each. At 1 ms the worst left 74.3 us after its last pilot, and at 0.125 ms with N = 64 and 31 symbols queued 591.1 us | `load_512_users` and `load_512_short` in `make tb-full` at f45be81, c0cfa90 and 28f253b |
| Randomized cases | 96 of 100 seeds equal to the model, 4 listed misses (seeds 7, 39, 66: known issue 5; seed 56: known issue 14), none failed outside the list | `make tb-random` at f45be81, and at c0cfa90 and 28f253b with the same four misses |
| Four-state run (Icarus) | 7,791 checks, no unknown control output after reset | CI step of the release at f45be81 |
| Line coverage of the CI cases | 95.4 % of the RTL lines (3,953 of 4,145 at f45be81; 3,972 of 4,164 at 28f253b) | `make coverage` at f45be81 and at 2ad27a5 (RTL of 28f253b) |
| Functions hit by the checked cases | every register, counter, close reason, report flag and fault mode tabled against the 37 passing CI cases, 23 items hit by none of them (listed) | `make coverage` at f45be81 and 2ad27a5 (same table), table in the verification document |
| Netlist smoke test | 4 of 4 cases (`short_stalls`, `link_clock_stop`, `link_drop_rejoin`, `pps_holdover`) equal to the model on the synthesized netlist | `make tb-netlist` at f45be81, c0cfa90 and 28f253b |
| Murphi models | accumulator model: 9,279,899 states, no error, planted fault caught; alignment model: 29,518,364 states, no error, 7 planted faults caught. At f45be81 the accumulator model stopped at its 300 s limit beside the place and route (known issue 8) | `make model` at 5fe6a51 |
| Accuracy, N = 1,024, 16 users | delay 0.021 bin RMS at 0 dB, SINR 0.27 to 0.54 dB RMS from -5 to 20 dB | `make accuracy` at f45be81 |
| Accuracy, all scenarios | 45 points missed, all narrow or sparse pilots (known issue 7) | `make accuracy` at f45be81 |
| Planted-bug check | 5 of 5 drawn faults caught, 2 equivalent rows listed | CI step of the release at f45be81 |
| Constraints and flow checks | 572 constraint checks, 0 mismatches, 80 flow tests | `.ci/run` at 2ad27a5 |

### Place and route

The bar run is `make pnr-seeds` at 28f253b, the last RTL change
(`--placer static`, seeds 1 to 4, 120-minute limit per seed, hold repair
after routing), recorded in `runs/pnr-28f253bfc2be/`. Every seed finished
(routing 8.7 to 12.7 minutes), and every clock meets setup and hold on every
seed at grade 8, with the assumed clock network skew charged to every hold
check. Routed Fmax in MHz, grade 8, 28f253b:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 162.39 | 156.99 | 160.46 | 157.38 |
| clk_eth_tx | 125 | 165.37 | 161.24 | 160.46 | 162.87 |
| clk_link_l | 100 | 131.91 | 136.13 | 129.52 | 137.87 |
| clk_link_r | 100 | 142.43 | 121.98 | 143.29 | 145.35 |
| clk_osc_25 | 25 | 96.10 | 89.19 | 102.35 | 96.91 |
| clk_proc | 100 | 116.67 | 123.15 | 123.69 | 122.99 |

Worst hold slack in ns with the skew term, grade 8, 28f253b:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.06 | 0.06 | 0.06 | 0.06 |
| clk_eth_tx | 0.06 | 0.06 | 0.06 | 0.06 |
| clk_link_l | 0.06 | 0.06 | 0.06 | 0.06 |
| clk_link_r | 0.06 | 0.06 | 0.06 | 0.06 |
| clk_osc_25 | 0.06 | 0.06 | 0.06 | 0.06 |
| clk_proc | 0.06 | 0.06 | 0.06 | 0.06 |

clk_proc keeps 16.7 to 23.7 % over its target. Its worst path is the
timebase rate multiplier on seed 1, aligner logic on seeds 2 and 3 and the
window map's emit decision on seed 4. The same netlist at grade 7
(`make pnr-seeds SPEED=7`, `runs/pnr-28f253bfc2be-speed7/`) meets every
clock at setup and hold on seeds 1 and 2; seeds 3 and 4 were stopped by the
hold repair (known issues 1 and 2). Routed Fmax in MHz, grade 7, 28f253b,
seeds 1 and 2:

| Clock | Target | Seed 1 | Seed 2 |
|---|---:|---:|---:|
| clk_eth_rx | 125 | 144.97 | 147.38 |
| clk_eth_tx | 125 | 136.04 | 147.60 |
| clk_link_l | 100 | 124.70 | 120.06 |
| clk_link_r | 100 | 120.39 | 118.58 |
| clk_osc_25 | 25 | 76.76 | 85.21 |
| clk_proc | 100 | 109.08 | 108.19 |

Earlier four-seed runs, each folder with a README giving its tables and the
cause of each miss:

| Run | Grade 8 | Grade 7 |
|---|---|---|
| f45be81 (release 1.1) | clk_proc missed on seeds 3 and 4 (88.17, 96.24 MHz) | not run |
| 5fe6a51 (store quads moved) | clk_proc 94.47 MHz and a MOVE hold arc (-0.15 ns) missed on seed 3 | not run |
| 579dbbc (reset copies kept, I/O logic arcs repaired) | every clock on every seed (clk_proc 112.46 to 127.58 MHz) | clk_eth_rx missed on every seed, clk_proc on seeds 1 and 3; seed 2 stopped on a hold arc |
| 4960eb6 (local FIFO resets on every side; not kept) | clk_eth_tx missed on seed 1 (111.67 MHz) | every clock on seeds 1, 2 and 4; clk_proc 82.47 MHz on seed 3 |
| c0cfa90 (local resets on the failing FIFO sides) | every clock on every seed (clk_proc 103.61 to 122.22 MHz) | every clock on seeds 3 and 4; clk_eth_tx 118.91 MHz on seed 1, clk_proc 84.55 MHz on seed 2 |

The changes since 579dbbc move cycle timing only where the specification
now states it: the report framer and four FIFO sides leave reset two cycles
after the units around them, each link sender's hold starts and ends one
cycle after its FIFO's, and a new timebase rate takes effect one cycle
later (clock and reset plan, crossings, link and timebase sections).
Every unit was placed and routed alone out of context at grade 8 against
133 MHz (166 MHz for the Ethernet clocks) on three seeds. The records are in
`runs/ooc/`.

| Unit | Fmax alone, grade 8 (MHz) | Commit of the record |
|---|---|---|
| fft1024 | 156.0 to 163.9 | ccd43dc (taper ROM of 80861e4) |
| lane | 150.8 to 163.7 | c0cfa90 (`runs/ooc/units-c0cfa9005bd8.md`) |
| profile_acc | 163.5 to 165.5 | 753da47 |
| estimator | 146.6 and 149.3 on two seeds | ef18644 |
| ta_loop | 182.9 to 186.0 | 90a14e2 |
| link_rx_core | 147.6 to 150.5 link, 153.2 to 171.4 proc | c0cfa90 |
| timebase | 135.3 to 147.2 | c0cfa90 |
| symbol_align | 140.6 to 142.4 | 814d5e9 |
| window_map | 164.9 to 175.0 | fd1769d |
| host_if | eth_tx 165.3 to 190.5, eth_rx 147.5 to 193.9, proc 146.7 to 158.1; below the 166 MHz aim on one seed each for eth_tx and eth_rx (known issue 12) | 28f253b (`runs/ooc/host_if-28f253bfc2be.md`) |

### I/O budgets

From `runs/pnr-28f253bfc2be/seedN-io.txt` (grade 8, the same on all four
seeds) and `runs/pnr-28f253bfc2be-speed7/seedN-io.txt` (grade 7), with the
sources and assumed figures named in the pin and bank plan:

| Budget (ns of margin) | Grade 8 | Grade 7 |
|---|---:|---:|
| RGMII transmit, setup and hold alike | 0.222 | 0.016 |
| LVDS eye after deskew, each side | 0.559 | 0.509 |
| LVDS delay line reach beyond one unit interval | 0.040 | 0.040 |
| LVDS training window beyond the shortest run | 1.080 | 0.980 |
| RGMII receive | open (known issue 4) | open |

Met: the whole function at full size under the testbench, with every fault
case of the top level, the 1 ms bound at every close that the engine decides
in the specification's budget, the sustained rate and 512 users in one slot
at 1 ms and at 0.125 ms, holdover steering at full load, the randomized
cases, coverage above 90 %, the netlist smoke test, the planted-bug and
constraints checks, the integration guide and the release identification
registers. At grade 8 every seed of the four-seed run at 28f253b, the last
RTL change, finished and met every clock at setup and hold with the skew
term; at grade 7 two of its four seeds met every clock. Open: speed grade
7, the RGMII receive budget and the items below.

## Known issues

Each missed target, failing test, unchecked result and unbuilt part is listed
below with its reason.

1. **Speed grade 7 closes on two seeds of four.** At 28f253b, the last RTL
   change (`runs/pnr-28f253bfc2be-speed7/`), seeds 1 and 2 meet every clock
   at setup and hold at grade 7. Seed 3 misses clk_eth_tx (77.36 MHz: the
   Gray-to-binary decode of the dropped-report count after its synchronizer,
   10.80 ns of routing) and clk_eth_rx (114.86 MHz: the receive FIFO's local
   reset copy placed 34 rows from the FIFO), and seed 4 meets every clock
   but was stopped by the hold repair (known issue 2). Four attempts were
   made: 579dbbc (no seed closed; a domain reset running through a
   dual-clock FIFO's reset state in the same cycle was the worst path of four
   of six misses), 4960eb6 (local resets on every FIFO side, an aligner copy
   of the enables and a second rate product register: seeds 1, 2 and 4
   closed, but its receive FIFO lost the frame that starts in the first
   cycle after a ctrl reset, so it was narrowed), c0cfa90 (local resets on
   the failing FIFO sides, the framer's own reset copy, a registered sender
   hold: seeds 3 and 4 closed) and 28f253b (the framer's level tests
   registered: seeds 1 and 2 closed). The remaining paths are logic spread
   by the placer; the window map's emit decision, cycle-exact against the
   estimator's half holds, and the Gray decodes were not re-timed. A grade 7
   part can be built from seed 1 or 2 of this netlist. The pins and I/O
   structures are the same at both grades and frozen in the pin and bank
   plan.

2. **Hold repair cannot detour some store data arcs at grade 7.** Seeds 3
   and 4 at 28f253b (and seed 2 at 579dbbc) stopped after routing on one arc
   each from the store write data register into a store block RAM data
   input (0.064 to 0.264 ns needed), with no free detour found from the
   branch point even after the search grew from 20,000 to 100,000 wires.
   nextpnr writes no timing report then; the run summary gives the arc and
   the routed Fmax before the repair. A repair that re-routes from an
   earlier branch point, or a hold-aware router, is not built.

3. **Device figures are assumed.** The clock network skew, the generic DDR X1
   input figures, the delay tap and the PLL phase rows of the family data
   sheet were not found in the copies that could be read, so hold and the
   I/O budgets rest on stated bounds, each marked assumed in
   `flow/device_figures.tsv` (review G3). The hold arrival of nextpnr, the
   run summary and the hold repair is built from the largest pip delays, so
   hold slack is optimistic by up to about 0.1 ns on a five-pip route
   (review D2). Only register-driven arcs are repaired after routing.

4. **RGMII receive budget not closed** (review G5). The published generic
   DDR X1 input figures need RXC on a dedicated clock input, and bank 4,
   the only bottom bank that the board allows for the PHY, has none. The
   budget gives the window in which the clock insertion delay must lie
   (0.230 to 1.706 ns at grade 8, 0.251 to 1.405 ns at grade 7), and
   `tools/io_budget.py` fails every place-and-route run on it until that
   delay is measured on the board. The transmit budget closes with the
   centred TXC (0.222 ns margin at grade 8, 0.016 ns at grade 7, with the
   assumed network skew). The testbench PHY sends receive data centred,
   unlike the PHY mode the pin plan assumes (review G7).

5. **Reports of periods cut short by a grid step** (review N6). Such a
   period is closed with reason 4 at the slot-end item of the slot before
   the step, up to 1,939.1 us after its last pilot (random seeds 7, 39 and
   66, listed misses at f45be81). The engine learns that the period ended
   only at the step.

6. **Latency limits of deferred closes.** With the flush timer clamped to
   150 us every close that the engine decides meets 1 ms in the budget of
   the reports section (final 892.77 us, null pass 902.46 us, flush or grid
   step of 512 periods 938.88 us after its slot-end item). Not bounded: a
   null pass behind the drains of a large flush, a fifth listed null pass,
   and a grid step counted from its last pilot with the lanes backed up
   (review M5). A period left open by the host's schedule is closed at the
   end of its final slot with reason 2, which can be more than 1 ms after
   its last pilot.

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
   described in the verification document. In the release run at f45be81 the
   accumulator model stopped at its 300 s limit with 8.92 million states
   explored, beside the place and route, so that run's model step failed; the
   limit is now 20 minutes, and `make model` at 5fe6a51 passed both models.

9. **Checked by reasoning only.** The sweep during a symbol's release
    (review M4) and the window of the seven-cycle steady rule of the link
    inputs (review L2) have no targeted case. A report closed in the slot of
    a USER_RELEASE strobe, before it, and still in the estimator when the
    strobe reaches the loop can propose (review Q6). `overflow_count` rests
    on a 100-word overflow margin of one symbol.

10. **PPS details.** A glitch inside the window in the acquire state, or
    within SLEW_LIMIT of the expected edge while locked, is taken as the
    edge, and a PPS phase move in lock is followed through about 1 s of
    holdover. The PPS window and the reset PPS_TIMEOUT are exactly 100 ppm
    of a second, so an oscillator at the tolerance limit leaves no room for
    PPS edge error (review N1). `pps_glitch_lock` is open, because locking
    needs a second PPS edge one second later.

11. **Resources above the estimate.** At 5fe6a51 (seed 1, `runs/pnr-5fe6a510fc82/seed1-resources.md`)
   the design uses 45,860 LUT4, 49,263 TRELLIS_COMB, 44,544 FF, 182 of 208
   DP16KD and 101 of 156 MULT18X18D, against the requirements' estimate of
   46,400 LUTs, 146 block RAMs and 100 multipliers. The link receivers (34
   block RAMs against 8), the window map and power stage (22 against 8) and
   the symbol aligner, which the estimate does not have, make up the
   difference. Block RAM at 87.5 % of the sites is the main cause of the
   placements that put a unit's blocks far from its logic.

12. **Out-of-context margins.** Every unit meets 133 MHz (166 MHz for the
    Ethernet clocks) alone on three seeds except host_if at 28f253b, where
    eth_tx reaches 165.29 MHz on seed 1 and eth_rx 147.54 MHz on seed 3, on
    paths the commit did not change (a Gray decode after a synchronizer and
    the receive FIFO's hold register placed 41 columns from its logic); the
    same unit at c0cfa90 met every aim on the same seeds. timebase
    (135.3 MHz at c0cfa90), symbol_align (140.6 MHz) and link_rx_core
    (147.6 MHz link at c0cfa90) keep little above their aim, and window_map's
    emit decision is among the worst whole-design clk_proc paths at grades 8
    and 7 although it reaches 164.9 MHz alone.

13. **Testbench limits.** The IDDRX2F model gives a random bit for a data
    edge next to a clock edge, so the slot in which a link finishes
    retraining varies with the build. The random generator draws no ctrl or
    proc resets. The sustained rate uses 44 symbols per 1 ms slot
    (45.06 M per antenna), because a slot holds no whole number of symbol
    periods.

14. **Case builder limits.** The builder's steering model takes the left
    link's error as the first of a slot, so a case with the left link
    stopped and the right link late would be mispredicted, and the builder
    does not refuse it (review S4). Random seed 56 sends a TA_CONFIRM 24 us
    after a returning PPS edge, which acts before the report of the period
    that the grid step closed, an order that the interface allows and the
    builder does not expect (review N8, listed miss).
