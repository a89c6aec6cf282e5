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

Release 2.1 is commit 1896ccceee91. Its long results were run from a clean
clone of that commit with `make release`, which placed and routed four seeds
at grade 8 and four at grade 7 beside the simulations (record in
`runs/release-1896ccceee91/`, with the SHA-256 of the seed 1 bitstream of
each grade). Against release 2.0 (3e9be28) it delays RXC by a DELAYG of 127
taps and adds the SFD's RXD[3] rise to the receive capture's search, so the
receive budget closes at both grades (review U6); gives the receive MAC a
local reset copy and writes its strobes and FIFO word as data terms (U1);
writes the clears of the timing loop and the report framer as data terms
(U2, U3); splits the report FIFO's read-side reset copy (U3); and lets the
hold repair borrow a wire of a neighbouring register net and judge RAM write
arcs as the run summary does (U5). RELEASE reads 2.1. The later commits
change documents, run records, the model target (6a0a5f2, the planted
copies of the alignment model on one thread) and the constraints check's
list of tables (7646bc3). Every
figure below names the commit and run that made it.

| Area | Result | Run |
|---|---|---|
| CI (`.ci/run`) | passed on a clean clone of 7646bc3 with an empty HOME in about 12 minutes: 47 of 49 top-level cases with 2 listed misses, the capture bench at three tap sizes, 171 flow tests, 576 constraint checks, the reset copy, plain-LSR and decode depth checks and 5 of 5 planted faults caught; the run at 0fcc93a failed on a pin plan table that the constraints check did not read | `bash .ci/run` at 7646bc3 |
| Top-level testbench, CI cases | 47 of 49 cases match the model on every report byte, register response and counter; 2 listed misses of the receive capture's order check (`rgmii_drift`, `rgmii_offset_sweep`, known issue 4), both with every request answered; every case trains the receive capture from power-up with 40 filler frames | CI step of the release at 1896ccc |
| Receive capture | the capture bench passes its 801 checks at 20, 25 and 30 ps taps and every one of its 80 placements at each tap equals the budget's emulation; worst lock 32 frames of the 40 allowed; `rgmii_skew_margin` now passes; no bad frame is ever taken | CI step of the release at 1896ccc |
| Top-level testbench, full-length cases | 19 of 20 match the model, 1 listed miss (`latency_step_backlog`, known issue 6), among them `pps_glitch_lock` and `pps_lock_tolerance` over a whole simulated second, both forms of `latency_step_512`, `latency_null_drain` (464.2 us) and `latency_null_fifth` (891.6 us) | `make tb-full` in the release at 1896ccc |
| Sustained rate | 704 symbols of N = 1,024 on both links in 16 slots of 1 ms (360.4 M pilot elements/s), none dropped, 8,192 reports equal to the model | `full_rate_16` in the release at 1896ccc |
| Randomized cases | 99 of 100 seeds equal to the model, 1 listed miss (seed 39, known issue 5) | `make tb-random` in the release at 1896ccc |
| Four-state run (Icarus) | 14,618 checks, no unknown control output after reset | CI step of the release at 1896ccc |
| Line coverage of the CI cases | 95.6 % of the RTL lines (4,394 of 4,597) | `make coverage` in the release at 1896ccc |
| Functions hit by the checked cases | every register, counter, close reason, report flag and fault mode tabled against the 44 passing CI cases, 19 items hit by none of them (listed) | `make coverage` in the release at 1896ccc, table in the verification document |
| Netlist smoke test | 4 of 4 cases equal to the model on the synthesized netlist | `make tb-netlist` in the release at 1896ccc |
| Murphi models | accumulator model: 9,279,899 states, no error, planted fault caught; alignment model: 29,518,364 states, no error, 7 planted faults each caught by its named check | `make model` at 6a0a5f2 (the release's model step failed on planted fault 2, known issue 8) |
| Accuracy, N = 1,024, 16 users | delay 0.021 bin RMS at 0 dB, SINR 0.27 to 0.54 dB RMS from -5 to 20 dB; 45 points of narrow or sparse pilots missed (known issue 7) | `make accuracy` in the release at 1896ccc |
| Planted-bug check | 5 of 5 drawn faults caught, 2 equivalent rows listed | CI step of the release at 1896ccc |
| Constraints and flow checks | 576 constraint checks, 0 mismatches, 171 flow tests | CI step of the release at 1896ccc |
| Equivalence of the changed units | the timing loop, the receive MAC (copy bypassed) and the report framer proved register-equal to the code before their change, each with a planted difference refuted; the folded aligner, queue and deframer equal to 2426e6f | proofs at cfff98e, abc647c and 91d61b7 (no make target), `make equiv` at d501c9b |

### Place and route

The release runs `make pnr-seeds` at both grades on one synthesis of
1896ccc (`--placer static`, seeds 1 to 4, a 120-minute limit per seed, the
hold repair after routing), recorded in `runs/pnr-1896ccceee91/` and
`runs/pnr-1896ccceee91-speed7/`. Every seed at both grades finished with a
timing report. Hold is taken at the least pip and cell delays with the
assumed clock network skew charged (review E2). At grade 8 every clock meets
setup and hold on every seed. At grade 7 every clock meets setup on every
seed, so the release bar holds at both grades for setup. Hold at grade 7 is
missed by up to 0.01 ns on every seed (known issue 2). The local reset copy
check fails on grade 8 seed 3 and grade 7 seed 4 by one tile (known issue 2),
so `make pnr-seeds` returned an error at both grades. Routed Fmax in MHz,
grade 8, 1896ccc:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 161.81 | 155.71 | 159.03 | 153.92 |
| clk_eth_tx | 125 | 170.74 | 165.07 | 160.44 | 161.92 |
| clk_link_l | 100 | 145.14 | 146.20 | 138.60 | 141.62 |
| clk_link_r | 100 | 144.09 | 127.75 | 142.90 | 141.92 |
| clk_osc_25 | 25 | 93.40 | 88.42 | 88.51 | 97.16 |
| clk_proc | 100 | 128.65 | 121.40 | 117.88 | 113.46 |

Worst hold slack in ns at the least delays with the skew term, grade 8,
1896ccc (each seed's repair leaves 6 to 9 arcs between 0 and the 0.05 ns
margin, listed in its summary):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_eth_tx | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_link_l | 0.05 | 0.05 | 0.01 | 0.05 |
| clk_link_r | 0.05 | 0.01 | 0.01 | 0.05 |
| clk_osc_25 | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_proc | 0.01 | 0.01 | 0.01 | 0.01 |

Routed Fmax in MHz, grade 7, 1896ccc:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 136.44 | 143.23 | 137.93 | 132.66 |
| clk_eth_tx | 125 | 128.32 | 141.78 | 141.50 | 138.68 |
| clk_link_l | 100 | 122.68 | 132.36 | 120.88 | 124.86 |
| clk_link_r | 100 | 119.55 | 122.64 | 123.14 | 124.41 |
| clk_osc_25 | 25 | 84.13 | 82.58 | 80.70 | 87.38 |
| clk_proc | 100 | 106.03 | 103.01 | 111.94 | 113.08 |

Worst hold slack in ns at the least delays with the skew term, grade 7,
1896ccc:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.03 | 0.06 | 0.06 | 0.06 |
| clk_eth_tx | 0.06 | 0.06 | 0.06 | -0.00 (1 failing) |
| clk_link_l | -0.00 (1 failing) | 0.06 | 0.06 | 0.00 |
| clk_link_r | -0.00 (1 failing) | 0.06 | 0.06 | -0.01 (1 failing) |
| clk_osc_25 | 0.06 | 0.06 | 0.06 | 0.05 |
| clk_proc | -0.00 (1 failing) | -0.01 (9 failing) | -0.00 (2 failing) | -0.00 (8 failing) |

Resources at 1896ccc against release 1.1 (seed 1 summaries of both runs)
grow by 3.7 % in LUT4 and 3.6 % in flip-flops, within the tenth allowed, and
keep the same block RAMs and multipliers:

| Resource | f45be81 (1.1) | 1896ccc (2.1) | Growth |
|---|---:|---:|---:|
| LUT4 | 45,805 | 47,494 | 3.7 % |
| TRELLIS_FF | 44,544 | 46,129 | 3.6 % |
| DP16KD | 182 | 182 | 0 |
| MULT18X18D | 101 | 101 | 0 |

The rates, pins and report format are those of release 1.1. `git diff
f45be81 1896ccc -- constraints/` adds one line, the 125 MHz frequency of the
delayed RXC net (`FREQUENCY NET "rxc_delayed" 125 MHz;`) that nextpnr does
not carry through the delay cell. Every other clock frequency, every pin
location and every I/O standard is unchanged. The field table, close reason
codes and flags of the report format section are unchanged since release
1.1 (only the meaning of close reason 4 also names a step announced from a
PPS candidate, since 2.0).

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
| 3e9be28 (release 2.0, hold at the least delays) | every clock on every seed; the receive budget 0.041 ns | setup on seeds 2 and 3 (clk_eth_rx 121.26 MHz on seed 1, clk_proc 96.00 MHz on seed 4); hold missed by 0.01 ns; the receive budget -0.278 ns |

Every unit that the requirements name for grade 7 was placed and routed
alone at grade 7 on three seeds against 133 MHz: fft1024 137.61 to 147.06,
lane 140.37 to 146.22, profile_acc 140.02 to 143.49, the estimator 137.95 to
147.21 and its divider 190.33 to 224.06 MHz (`runs/ooc/grade7-a19f87b.md`),
and ta_loop 153.96 to 155.64 MHz after its clears became data terms
(`runs/ooc/ta_loop-cfff98e80f64.md`); window_map 144.76 to 151.33 and
timebase 138.06 to 143.66 MHz (`runs/ooc/window_map-timebase-fc49fc2da32e.md`).
host_if alone meets 166 MHz at grade 8 on every clock on seeds 1 to 3 and on
eth_tx on seeds 1 to 5 (`runs/ooc/host_if-91d61b79213d.md`); symbol_align
keeps less than its aim alone (known issue 12).

### I/O budgets

From `runs/pnr-1896ccceee91/seedN-io.txt` and
`runs/pnr-1896ccceee91-speed7/seedN-io.txt`, the same on every seed, with
the sources and assumed figures named in the pin and bank plan:

| Budget (ns of margin) | Grade 8 | Grade 7 |
|---|---:|---:|
| RGMII receive, trained capture with RXC delayed 127 taps | 0.263 | 0.222 |
| RGMII transmit, setup and hold alike | 0.222 | 0.016 |
| LVDS eye after deskew, each side | 0.559 | 0.509 |
| LVDS delay line reach beyond one unit interval | 0.040 | 0.040 |
| LVDS training window beyond the shortest run | 1.080 | 0.980 |

Met: the whole function at full size under the testbench, with every fault
case of the top level, the sustained rate and 512 users in one slot at 1 ms
and at 0.125 ms, holdover steering at full load, the randomized cases,
coverage above 90 %, the netlist smoke test, the planted-bug and
constraints checks, the integration guide and the release identification
registers; every clock at setup on every seed at both grades, hold at the
least delays on every grade 8 seed, and every I/O budget at both grades.
Open: hold at the least delays at grade 7 (missed by up to 0.01 ns on every
seed), the local reset copy check on one seed of each grade, and the items
below.

## Known issues

Each missed target, failing test, unchecked result and unbuilt part is listed
below with its reason.

1. **Speed grade 7 hold and reset copy placement.** At 1896ccc (release
   2.1, `runs/pnr-1896ccceee91-speed7/`) every clock meets setup at grade 7
   on all four seeds, after the receive MAC's local reset copy (121.26 MHz
   at 3e9be28 on seed 1, 136.44 MHz now) and the timing loop's data-path
   clears (96.00 MHz at 3e9be28 on seed 4, 113.08 MHz now). Hold at the
   least delays is still missed by up to 0.01 ns on every grade 7 seed
   (known issue 2), so the grade 7 bar holds for setup only. The pins and
   I/O structures are the same at both grades.

2. **Hold at the least delays misses on short register arcs at grade 7.**
   Hold is checked at the least pip and cell delays with the assumed network
   skew (review E2). The repair detours about 1,900 to 3,000 arcs a seed.
   At grade 7 it leaves 10 to 23 arcs a seed below its margin, 2 to 10 of
   them below zero (worst -0.008 ns in its list, -0.01 ns in the summary's
   table), in the profile accumulator's chain, the estimator's carries, the
   window map's distributed RAM outputs and the link deskew. The cause
   (review U5): every wire into the sink's input multiplexer but the one in
   use is held by another net. Three repairs were tried: a detour search at
   the least delays (93c13ab), detours from every earlier branch point of
   the route (c99012d) and borrowing a wire from a neighbouring register
   net that is routed again within its own
   hold and setup (e3a4cba), which mends about a third of the arcs left
   (47 of 130 on the replayed routes of 3e9be28,
   `runs/hold-replay-3e9be28a108e-speed7/`). Moving a neighbour that drives
   logic, moving the capture register to another slice, or a hold-aware
   router are not built. At grade 8 every seed passes, the worst listed arc
   at +0.007 ns. The repair and the summary now judge RAM write arcs alike.
   The local reset copy check fails on grade 8 seed 3 (the framer's copy,
   with 54 loads, 7 tiles from their median) and grade 7 seed 4 (two copies
   at 7 tiles) against a limit of 6; every clock meets setup on both seeds.
   A rule that moves up to two flops aside to free a nearer site placed the
   copy of 2.0's grade 8 seed 2 at one tile, but was narrowed to flops fed
   from outside their tile after a run with it failed to route a capture
   flop's data input (review U4).

3. **Device figures are assumed.** The clock network skew, the generic DDR X1
   input figures, the delay tap (20 to 30 ps) and the PLL phase rows of the
   family data sheet were not found in the copies that could be read, so hold
   and the I/O budgets rest on stated bounds, each marked assumed in
   `flow/device_figures.tsv` (review G3). The global network from the RXC
   DCCA to the IDDRX1F cells is taken as 2.0 ns at grade 8 and 2.3 ns at
   grade 7 with an assumed spread of 0.3 ns, and the DELAYF's own delay at
   tap 0 as zero.

4. **Receive capture limits.** The receive budget passes at both grades
   (0.263 and 0.222 ns) with RXC delayed by a DELAYG of 127 taps and the
   search on the RX_CTL edge and the SFD order (review U6). It rests on the
   delay cell having the data taps' tap size and tap 0 delay, on the PHY's
   0.25 ns pin skew bounding any two pins of the group, and on an emulation
   of tracking at a still offset only; drift is covered by the benches.
   Tracking now changes to the eye of the other nibble order once the data
   tap is held at an end of its range and the place that the probe gives lies
   32 taps beyond it (review Y3). From tap 127 the change is one LOADN and
   loses nothing. From tap 0 the data tap must cross the data edge at one
   tap a pulse, and a gap holds six, so the frames that start during the
   change are dropped (2 or 3 in the capture bench). `rgmii_drift`, extended
   past both ends of the range, is a listed miss: the data tap rests at
   tap 0 for 307 reads and at tap 127 for 237 reads, against 10 taps of
   drift that the case allows, and request 713 is lost in the change from
   below. The 32-tap threshold keeps the probe's wander inside the setup and
   hold window (up to 28 taps) from changing the eye back and forth, and the
   eye-left figures of the budget do not cover the data tap that close to the
   edge before a change. `rgmii_offset_sweep` is a listed miss at two
   offsets: at 6.25 ns (data pins spread over 1 ns) the rising RX_CTL edge is
   found at tap 64, the data go to tap 0 in the normal order while the
   swapped eye keeps 42 taps against 24, and the reads rest at tap 0 with the
   eye's centre 25 taps below; at 6.75 ns the capture takes the swapped order
   at taps 123 to 127 where the normal eye keeps 48 against 24. Every request
   is answered in the sweep. The search takes
   up to 17 frames against about 9 before, and the bench locks within 32 of
   the 40 allowed. An RX_ER on the last byte of a frame alone can go unseen
   (the frame is then taken if its FCS is good), and RX_CTL must be low
   between frames. The transmit margin at grade 7 stays 0.016 ns: an output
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
   (891.6 us at 1896ccc) pass but do not reach their bounds. A period left open by the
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
   described in the verification document, with a 20-minute limit. In the
   release run at 1896ccc both models passed, but the step failed because
   the alignment model's planted fault 2 was found first by another check
   on four threads. The planted copies now run on one thread (6a0a5f2), and
   `make model` passed at 6a0a5f2 with every planted fault found by its
   named check (9,279,899 and 29,518,364 states).

9. **Checked by reasoning only.** The window of the seven-cycle steady rule
   of the link inputs (review L2) has no targeted case, because the case
   builder cannot place a drain to the cycle. `overflow_count` rests on a
   100-word overflow margin of one symbol.

10. **PPS details.** A glitch inside the window in the acquire state, or
    within SLEW_LIMIT of the expected edge while locked, is taken as the
    edge, and a PPS phase move in lock is followed through about 1 s of
    holdover. The window and PPS_TIMEOUT now allow a stated PPS edge error of
    1 us beyond 100 ppm of a second (review N1). `pps_glitch_lock` (two edges one second apart, a glitch in lock ignored and counted, 1,003 slot starts within 40 ns of the plan) and `pps_lock_tolerance` (the oscillator at -100 ppm and the edge 980 ns early) pass at full length in the releases at 3e9be28 and 1896ccc, after the rate correction was made arithmetic (review R1). The +100 ppm side of
    `pps_lock_tolerance` is not run, because the testbench's +100 ppm is
    +100.01 ppm, which leaves a 980 ns late edge one tick from the window.

11. **Resources above the estimate.** At 1896ccc (seed 1, `runs/pnr-1896ccceee91/seed1-resources.md`)
    the design uses 47,494 LUT4, 51,051 TRELLIS_COMB, 46,129 FF, 182 of 208
    DP16KD and 101 of 156 MULT18X18D, against the requirements' estimate of
    46,400 LUTs, 146 block RAMs and 100 multipliers. The link receivers (34
    block RAMs against 8), the window map and power stage (22 against 8) and
    the symbol aligner, which the estimate does not have, make up the
    difference. Block RAM at 87.5 % of the sites is the main cause of the
    placements that put a unit's blocks far from its logic.

12. **Out-of-context margins.** Every unit that the requirements name for
    grade 7 (fft1024, lane, profile_acc, the estimator with its divider,
    ta_loop) reaches 133 MHz alone at grade 7 on three seeds
    (`runs/ooc/grade7-a19f87b.md`, `runs/ooc/ta_loop-cfff98e80f64.md`), and
    window_map and timebase do too
    (`runs/ooc/window_map-timebase-fc49fc2da32e.md`). host_if alone meets
    166 MHz at grade 8 on eth_tx on seeds 1 to 5 after the framer's clears
    became data terms (`runs/ooc/host_if-91d61b79213d.md`); its worst eth_tx
    path now starts at the response FIFO's block RAM, which has no output
    register. The transmit arbiter's frame-start clears stay at LSR, because
    writing them as data terms spread its shared clock enable and missed
    166 MHz on two seeds. host_if alone at grade 7 reaches 140.55 to
    141.82 MHz on eth_rx on seeds 1 to 3 with the new tracking
    (`runs/ooc/host_if-4f106a1a5e0a.md`, before the reset copy change). symbol_align alone reaches 131.49 to 142.55 MHz at grade 8
    and 115.83 to 119.63 MHz at grade 7 (`runs/ooc/symbol_align-9d8e214c0856.md`),
    below the 133 MHz aim, on the walker's slot compare, and its record
    queue count is the worst whole-design clk_proc path at grade 7 on
    seeds 2 and 4.

13. **Testbench limits.** The IDDRX2F model gives a random bit for a data
    edge next to a clock edge, so the slot in which a link finishes
    retraining varies with the build. The sustained rate uses 44 symbols per
    1 ms slot (45.06 M per antenna), because a slot holds no whole number of
    symbol periods. The top-level cases run the RGMII PHY at a 50 % RXC duty
    and send no RX_ER; the capture bench covers 45 % and 55 % at 20, 25 and
    30 ps taps. The top-level cases take one tap size of 25 ps for every
    delay cell of a run. The DELAYF
    model's DIRECTION input is unknown for a cycle after reset.

14. **Case builder limits.** The builder refuses a case whose symbol could
    be taken on either side of a step notice. The L2 window is not drawn
    (item 9).

15. **Repeated code left.** `duplicates` over rtl/ and tools/ still lists the
    left and right `link_rx` instances of `top.v` (folding them renames the
    cells that the floorplan places by name, so it needs a whole-design
    run), the per-link clock monitors of `reset_seq.v`, pairs in files
    changed by the closure work (for example `async_fifo.v` and
    `link_fifo.v`, `io_budget.py` and `pnr_report.py`), the tracking loop
    that `io_rx_reach.py` keeps to emulate the release 2.0 rule beside the
    one in `io_budget.py`, and the RXC delay probe's instance beside the one
    in `top.v`. None were folded before the final runs.
