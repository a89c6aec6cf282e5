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
| `make equiv` | Equivalence of the folded aligner (with its two header counts tied on both sides), queue and deframer RTL with 2426e6f, of the timing loop, receive MAC and report framer with the code before their 2.1 change, and the planted differences it must refute |

Every generated file goes to `build/`, which may be a link to a cache folder.

## Status

The figures below come from `make release` run from a clean clone of
40207a1 (record in `runs/release-40207a1142a3/`), which placed and routed
four seeds at each grade beside the simulations. Against release 2.2
(2c0e290) the aligner counts each link's dropped header once, by its own
key and with an owed second count (review Z1), the timebase loads
PPS_PHASE_ERROR at every edge used (Z2), writes to read-only timebase and
link registers are answered BAD_ADDRESS (Z3), REPORT_FLUSH_US is clamped on
bits 15:0 (Z4), and the crossing check fails a crossing net driven by logic
(Z5). RELEASE still reads 2.2, and SOURCE_COMMIT tells the two apart.
Commits after 40207a1 change documents, run records and the equivalence
target only. Every figure below names the commit and run that made it.

| Area | Result | Run |
|---|---|---|
| CI (`.ci/run`) | passed on a clean clone of ddf7a3b with an empty HOME in 26 minutes, with a place-and-route seed and two simulations sharing the machine (15 to 16 minutes on an idle machine at 2c0e290) | `bash .ci/run` at ddf7a3b |
| Top-level testbench, CI cases | 57 of 59 cases match the model on every report byte, register response and counter, with the port checks of 33 ports on in every case; 2 listed misses of the receive capture (`rgmii_drift`, `rgmii_offset_sweep`, known issue 4); the seven fault cases of Z1 to Z4 pass, and each fails on the RTL before its fix | CI step of the release at 40207a1 |
| Receive capture | the capture bench passes its 809 checks at 20, 25 and 30 ps taps, every one of its 80 placements at each tap equals the budget's emulation, worst lock 32 frames of the 40 allowed; its drift past tap 0 changes eye once with 2 frames lost and none bad | CI step of the release at 40207a1 |
| Top-level testbench, full-length cases | 18 of 20 had finished when this was written: 17 match the model, among them `strand_full_batch` and the load cases that read the header counters, and `latency_step_backlog` is a listed miss (known issue 6); `pps_glitch_lock` and `pps_lock_tolerance`, a simulated second each, had reached 545 ms after 2 h 27 min and were still running (known issue 10) | `make tb-full` in the release at 40207a1 |
| Randomized cases | 99 of 100 seeds equal to the model, 1 listed miss (seed 39, known issue 5) | `make tb-random` in the release at 40207a1 |
| Four-state run (Icarus) | 14,618 checks, no unknown control output after reset | CI step of the release at 40207a1 |
| Line coverage of the CI cases | 95.9 % of the RTL lines (4,465 of 4,656) | `make coverage` in the release at 40207a1 |
| Functions hit by the checked cases | tabled against the 54 passing CI cases, 6 items hit by none of them (listed) | `make coverage` in the release at 40207a1, table in the verification document |
| Netlist smoke test | 4 of 4 cases equal to the model on the synthesized netlist | `make tb-netlist` in the release at 40207a1 |
| Murphi models | accumulator model: 9,279,899 states, no error, planted fault caught; alignment model: 29,518,364 states, no error, 7 planted faults each caught by its named check | `make model` in the release at 40207a1 |
| Accuracy, N = 1,024, 16 users | 45 points of narrow or sparse pilots missed (known issue 7), the other bars met | `make accuracy` in the release at 40207a1 |
| Planted-bug check | 5 of 5 drawn faults caught | CI step of the release at 40207a1 |
| Constraints and flow checks | 576 constraint checks, 0 mismatches, 199 flow tests, among them the crossing check failing on a gate-driven crossing | CI step of the release at 40207a1 |
| Equivalence | the folded aligner (its two header counts tied on both sides), queue and deframer equal to 2426e6f, the timing loop, the receive MAC and the report framer equal to the code before their 2.1 change, seven planted differences refuted | `make equiv` at ef334c7 in a work tree (15 min 25 s, `runs/equiv-ef334c7.md`) |

### Place and route

The release ran `make pnr-seeds` at both grades on one synthesis of
40207a1 (`--placer static`, seeds 1 to 4, a 120-minute limit per seed, the
detours and the register moves after routing), recorded in
`runs/pnr-40207a1142a3/` and `runs/pnr-40207a1142a3-speed7/`. At grade 8
every clock meets setup and hold on every seed, every reset copy lies within
six tiles of its loads, every crossing report lists 16 crossings with none
failed and no crossing net driven by logic, and `make pnr-seeds` passed.
Routed Fmax and hold, grade 8, 40207a1:

Fmax at speed grade 8 (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 147.28 | 145.67 | 143.86 | 140.29 |
| clk_eth_tx | 125 | 149.30 | 149.86 | 148.13 | 146.03 |
| clk_link_l | 100 | 119.42 | 143.35 | 143.53 | 136.74 |
| clk_link_r | 100 | 140.98 | 136.52 | 135.54 | 126.17 |
| clk_osc_25 | 25 | 91.00 | 102.33 | 86.85 | 91.79 |
| clk_proc | 100 | 122.41 | 112.03 | 123.72 | 123.44 |

Worst hold slack at the least delays with the clock network skew, speed grade 8 (ns)

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_eth_rx | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_eth_tx | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_link_l | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_link_r | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_osc_25 | 0.05 | 0.05 | 0.05 | 0.05 |
| clk_proc | 0.05 | 0.01 | 0.01 | 0.01 |

At grade 7 the release bar is not met (known issues 1 and 2). Seed 2
finished its report and misses setup on clk_proc (95.72 MHz) and hold on
one clk_proc endpoint (-0.00 ns). Seeds 1, 3 and 4 reached the 120-minute
limit after routing, in the hold repair's last steps, without a timing
report. The last timing that nextpnr printed for them misses clk_eth_rx on
seed 1 (118.54 MHz) and clk_proc on seed 4 (95.96 MHz), and meets every
clock on seed 3 (clk_proc 108.47 MHz, clk_eth_rx 127.93 MHz).
`make pnr-seeds` returned 2 at grade 7.

Fmax at speed grade 7, 40207a1 (MHz, seed 2 from its summary, seeds 1, 3
and 4 from the last timing in their logs)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 125 | 118.54 | 131.01 | 127.93 | 129.80 |
| clk_eth_tx | 125 | 136.97 | 148.74 | 135.23 | 142.69 |
| clk_link_l | 100 | 126.97 | 122.96 | 125.63 | 121.55 |
| clk_link_r | 100 | 123.89 | 121.24 | 114.65 | 115.86 |
| clk_osc_25 | 25 | 83.54 | 87.59 | 70.72 | 80.46 |
| clk_proc | 100 | 105.78 | 95.72 | 108.47 | 95.96 |

Resources at 40207a1 against release 1.1 (seed 1 summaries of both runs)
grow by 4.3 % in LUT4 and 3.7 % in flip-flops, within the tenth allowed, and
keep the same block RAMs and multipliers:

| Resource | f45be81 (1.1) | 40207a1 | Growth |
|---|---:|---:|---:|
| LUT4 | 45,805 | 47,753 | 4.3 % |
| TRELLIS_FF | 44,544 | 46,197 | 3.7 % |
| DP16KD | 182 | 182 | 0 |
| MULT18X18D | 101 | 101 | 0 |

The rates, pins and report format are those of release 1.1. The constraints
are unchanged since release 2.1, whose one added line is the 125 MHz
frequency of the delayed RXC net. The field table, close reason codes and
flags of the report format section are unchanged since release 1.1.

Every unit that the requirements name for grade 7 was placed and routed
alone at grade 7 on three seeds against 133 MHz (`runs/ooc/grade7-a19f87b.md`,
`runs/ooc/ta_loop-cfff98e80f64.md`,
`runs/ooc/window_map-timebase-fc49fc2da32e.md`); host_if alone reaches
140.55 to 141.82 MHz on eth_rx at grade 7 with the new tracking
(`runs/ooc/host_if-4f106a1a5e0a.md`), and symbol_align keeps less than its
aim alone (known issue 12). Earlier four-seed runs are listed in the
records of releases 2.2 and earlier under `runs/`.

### I/O budgets

From `runs/pnr-40207a1142a3/seedN-io.txt` and
`runs/pnr-40207a1142a3-speed7/seedN-io.txt`, the same on every seed at both
grades (each written from the seed's routed delays), with the sources and
assumed figures named in the pin and bank plan:

| Budget (ns of margin) | Grade 8 | Grade 7 |
|---|---:|---:|
| RGMII receive, trained capture with RXC delayed 127 taps | 0.263 | 0.222 |
| RGMII transmit, setup and hold alike | 0.222 | 0.016 |
| LVDS eye after deskew, each side | 0.559 | 0.509 |
| LVDS delay line reach beyond one unit interval | 0.040 | 0.040 |
| LVDS training window beyond the shortest run | 1.080 | 0.980 |

Met: the whole function at full size under the testbench, with every fault
case of the top level and the port checks in reset, the sustained rate and
512 users in one slot, the randomized cases, coverage above 90 %, the
netlist smoke test, the planted-bug, constraints and equivalence checks;
every clock at setup and hold on every grade 8 seed with the reset copy and
crossing checks, and every I/O budget at both grades. Open: the grade 7
release bar (setup missed on seeds 1, 2 and 4, hold on seed 2, seeds 1, 3
and 4 without a timing report), the capture's change of eye at the ends of
its range, and the items below.

## Known issues

Each missed target, failing test, unchecked result and unbuilt part is listed
below with its reason.

1. **Speed grade 7 release bar not met.** In the release run at 40207a1
   (`runs/pnr-40207a1142a3-speed7/`) seed 2 misses setup on clk_proc
   (95.72 MHz) and hold on one clk_proc endpoint (-0.00 ns). Seeds 1, 3 and
   4 reached the 120-minute limit in the hold repair's last steps, with eight
   place-and-route runs and the long simulations sharing the machine, and
   wrote no timing report. Their last printed timing misses clk_eth_rx on
   seed 1 (118.54 MHz) and clk_proc on seed 4 (95.96 MHz). Seed 3 meets
   every clock there (clk_proc 108.47 MHz). At 8b0e228 setup was met on
   seeds 2 and 3, so the margin at grade 7 moves by more than 5 % from
   seed to seed and netlist to netlist. The paths were not traced for this
   run. The bar of every clock at setup and hold on seed 1 and one other
   seed is therefore not met at grade 7. The pins and I/O structures are
   the same at both grades.

2. **Hold at the least delays misses at grade 7.** Hold is checked at the
   least pip and cell delays with the assumed network skew (review E2). The
   detours mend about 3,000 arcs a seed and leave about 9, in the profile
   accumulator's chain, the window map and the timing loop, where every wire
   into the sink's input multiplexer but the one in use is held by another
   net (review U5). Three route repairs were tried before (93c13ab, c99012d,
   e3a4cba). The fourth attempt, of another kind, moves the capture or
   launch register of each arc left to a free flop site and routes its nets
   over free wires (review Y2). On the kept routes of 1896ccc seed 1 it
   passed hold on every clock
   (`runs/hold-move-replay-1896ccceee91-speed7/`). In the release run at
   8b0e228 it moved 12 registers on seed 3, which still missed by 0.01 ns on
   clk_proc, and on seed 2 the router's pass after the moves ripped up other
   nets and left 290 endpoints below zero (-0.17 ns). In the release run at
   40207a1 it moved 8 registers on seed 2, which ends with one clk_proc
   endpoint at -0.00 ns (`g_lane[0].u_lane.u_power_combine.valid_3`, no
   detour from its one branch point), and the other three seeds ran out of
   time in its last steps (known issue 1). The move step stays in the flow
   because it is the only repair that reaches these arcs, but its routing
   pass must still be kept from ripping up other nets, and its run time
   bounded. At grade 8 every seed passes. The local reset copy check passes on every
   seed that reached it at both grades (the OR of each copy within two tiles
   of its loads), and `make pnr-seeds` now fails only when seed 1 misses,
   no other seed passes, or a seed cannot be judged.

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
   now bounds a null pass behind the drains of a flush (1,399.24 us + T), a
   fifth listed null pass (1,468.60 us + T) and a grid step counted from its
   last pilot with the lanes backed up (L + 1,435.66 us + T). All three are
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
   release run at 40207a1 both passed with every planted fault found by its
   named check (9,279,899 and 29,518,364 states).

9. **Checked by reasoning only.** An RXC stop asserts no reset, so the
   receive MAC goes on from its state when RXC returns; `rxc_stop_frame`
   checks the ports and that every request after the restart is answered. The path from a local
   copy's set flop through its OR is timed as any path, and that it never
   carries a release rests on reasoning. The port checks do not run on the
   netlist. The window of the seven-cycle steady rule
   of the link inputs (review L2) has no targeted case, because the case
   builder cannot place a drain to the cycle. `overflow_count` rests on a
   100-word overflow margin of one symbol.

10. **PPS details.** A glitch inside the window in the acquire state, or
    within SLEW_LIMIT of the expected edge while locked, is taken as the
    edge, and a PPS phase move in lock is followed through about 1 s of
    holdover. The window and PPS_TIMEOUT now allow a stated PPS edge error of
    1 us beyond 100 ppm of a second (review N1). `pps_glitch_lock` (two edges one second apart, a glitch in lock ignored and counted, 1,003 slot starts within 40 ns of the plan) and `pps_lock_tolerance` (the oscillator at -100 ppm and the edge 980 ns early) pass at full length in the releases at 3e9be28 and 1896ccc, after the rate correction was made arithmetic (review R1). In the releases at 8b0e228 and 40207a1 they had not finished when the records were written, and the port checks added since expect every port to be seen in reset, which a link port whose clock is stopped over the whole run never is, so both may fail that check. The +100 ppm side of
    `pps_lock_tolerance` is not run, because the testbench's +100 ppm is
    +100.01 ppm, which leaves a 980 ns late edge one tick from the window.

11. **Resources above the estimate.** At 40207a1 (seed 1, `runs/pnr-40207a1142a3/seed1-resources.md`)
    the design uses 47,753 LUT4, 51,326 TRELLIS_COMB, 46,197 FF, 182 of 208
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

