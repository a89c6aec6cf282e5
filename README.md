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

Release 1.0 is commit a2e35977a44e. Its RTL is complete at full size (eight
antennas, four lanes of 1,024 points, 512 users, 64 profile blocks), and
every long result of the release was run from a clean clone of that commit
with the steps of `make release` (record in `runs/release-a2e35977a44e/`).
The release does not meet timing closure: no seed finished routing (known
issue 1).
Later commits change only the documents, the records, test case status, the
model's random-case builder, two make rules and the flow tools' search for the
Trellis database, and they are named where they matter. The figures below name the commit and run that made them.

| Area | Result | Run |
|---|---|---|
| CI (`.ci/run`) | passes in 7 min 25 s on this machine, empty HOME (11 min 12 s at 5c8f199 under the load of the release run) | clean clone of 6618339, the last commit before this line |
| Top-level testbench, CI cases | 39 of 40 cases match the model on every report byte, register response and counter, 1 open (`pps_glitch_lock`, which needs a second PPS edge one second later), three random seeds among them | CI step of the release at a2e3597 |
| Top-level testbench, full-length cases | 12 of 13 match the model at the release commit. `latency_step_512` failed, because the holdover grid was not stepped (known issue 8), and passes at 773e50e with its headers 100 ns late (858.4 us) | `make tb-full` at a2e3597 |
| Sustained rate | 704 symbols of N = 1,024 on both links in 16 slots of 1 ms (5,767,168 elements, 360.4 M pilot elements/s), none dropped, link FIFO peaks 3,252 and 2,852 of 4,096 words, 8,192 reports equal to the model | `full_rate_16` in `make tb-full` at a2e3597 |
| 512 users closing in one slot | 512 reports equal to the model in each. At 1 ms the worst left 74.3 us after its last pilot, and at 0.125 ms with N = 64 and 31 symbols queued 591.1 us | `load_512_users` and `load_512_short` in `make tb-full` at a2e3597 |
| Randomized cases | 93 of 100 seeds equal to the model, 7 listed misses, none failed outside the list. With the case builder fixes traced after the release, 97 of 100 at 773e50e, the 3 listed misses being known issue 6 | `make tb-random` at a2e3597 |
| Four-state run (Icarus) | 7,791 checks, no unknown control output after reset | CI step of the release at a2e3597 |
| Line coverage of the CI cases | 95.3 % of the RTL lines (3,939 of 4,133) | `make coverage` at a2e3597 |
| Functions hit by the checked cases | every register, counter, close reason, report flag and fault mode tabled against the 36 passing CI cases, 23 items hit by none of them (listed) | `make coverage` at a2e3597, table in the verification document |
| Netlist smoke test | 4 of 4 cases (`short_stalls`, `link_clock_stop`, `link_drop_rejoin` with its link domain resets, `pps_holdover`) equal to the model on the synthesized netlist | `make tb-netlist` at a2e3597 |
| Murphi, accumulator pipeline | 9,279,899 states, no error. The planted forwarding fault was found by the store invariant, not the emit check that the rule looked for, so the step failed (the rule accepts both since 6af0ce3) | `make model` at a2e3597 |
| Murphi, link alignment | 29,518,364 states, no error, seven planted faults refuted (run again after the release run, whose first try stopped at its 300 s limit under load) | `make model-align` at a2e3597 |
| Accuracy, N = 1,024, 16 users | delay 0.021 bin RMS at 0 dB, SINR 0.27 to 0.54 dB RMS from -5 to 20 dB | `make accuracy` at a2e3597 |
| Accuracy, all scenarios | 45 points missed, all narrow or sparse pilots (see known issues) | `make accuracy` at a2e3597 |
| Planted-bug check | 5 of 5 drawn faults caught, 2 equivalent rows listed | CI step of the release at a2e3597 |
| Constraints and flow checks | 572 constraint checks, 0 mismatches, 68 flow tests (hold probe, hold repair, release record and function table among them) | CI step of the release at a2e3597 |

The whole design was placed on grade 8 at a2e35977a44e on four seeds
(`runs/pnr-a2e35977a44e/`), with a 120-minute limit per seed. No seed
finished routing within the limit, so release 1.0 has no routed timing, hold
or bitstream (known issue 1). The router's last figures are given below, out
of 223,899 arcs.

| Seed | Routing time | Arcs left at the stop | Fewest left |
|---|---:|---:|---:|
| 1 | 96 min | 53,881 | 53,881 |
| 2 | 92 min | 38,769 | 38,150 |
| 3 | 95 min | 26,146 | 24,007 |
| 4 | 93 min | 65,091 | 63,175 |

The last routed record is at 070e6c0d2d5e (`runs/pnr-070e6c0d2d5e/`), before
the release changes: every clock met setup and hold on seeds 1 and 4, seed 3
missed clk_proc (93.22 MHz) and seed 2 stalled. Hold with the assumed clock
network skew, re-computed on that run, fails by up to 0.02 ns at grade 8 and
0.16 ns at grade 7 on block RAM inputs, and the hold repair brings every
clock to 0.06 ns or more at both grades (`runs/hold-repair/`).

Every unit was placed and routed alone out of context at grade 8 against
133 MHz (166 MHz for the Ethernet clocks) on three seeds. The records are in
`runs/ooc/`.

| Unit | Fmax alone, grade 8 (MHz) | Commit of the record |
|---|---|---|
| fft1024 | 156.0 to 163.9 | ccd43dc (taper ROM of 80861e4) |
| lane | 150.4 to 163.2 | ccd43dc |
| profile_acc | 163.5 to 165.5 | 753da47 |
| estimator | 146.6 and 149.3 on two seeds | ef18644 |
| ta_loop | 182.9 to 186.0 | 90a14e2 |
| link_rx_core | 142.2 to 158.6 link, 151.5 to 180.3 proc | 2f55bd1 |
| timebase | 135.2 to 142.3 | 6d71ca4 |
| symbol_align | 140.6 to 142.4 | 814d5e9 |
| window_map | 164.9 to 175.0 | fd1769d |
| host_if | eth_tx 181.6 to 188.5 | 2f8fdb6 |

The I/O budgets are in the pin and bank plan of the specification, at grades
8 and 7, from the routed run at 070e6c0d2d5e re-timed with the figure table
`flow/device_figures.tsv` (`runs/io-070e6c0d2d5e/`). RGMII transmit closes
with 0.222 ns at grade 8 and 0.016 ns at grade 7. Each LVDS pair keeps an eye
of 0.559 ns each side at grade 8 and 0.509 ns at grade 7 after deskew. RGMII
receive is not closed (known issue 4).

Met: the whole function at full size under the testbench, with every fault
case of the top level, the 1 ms bound at every close that the engine decides
in the specification's budget, the sustained rate and 512 users in one slot
at 1 ms and at 0.125 ms, the randomized cases, coverage above 90 %, the
netlist smoke test on four cases, the planted-bug and constraints checks,
the integration guide and the release identification registers. Open:
routing of the whole design at grade 8, speed grade 7, the RGMII receive
budget, the holdover steering at full load, reports of periods cut short by
a grid step, the narrow-pilot accuracy points and the items below.

## Known issues

Each missed target, failing test, unchecked result and unbuilt part is listed
below with its reason.

1. **Routing of the whole design at grade 8.** At release 1.0 no seed of
   four finished routing within the flow's 120-minute limit: the router
   stalled with 26,146 to 65,091 of 223,899 arcs left, ripping up about as
   many arcs as it routed (`runs/pnr-a2e35977a44e/`). So the whole-design
   Fmax, hold and crossings of this RTL, the clk_proc fix of the registered
   link inputs and the clk_eth_tx fix are shown only out of context, and no
   bitstream was packed. At 070e6c0d2d5e three seeds routed and one stalled.
   Between the two runs the design grew by 1,425 LUT4 and 10 block RAMs (87 %
   of the sites used). The stalled seed's congestion map put the profile
   store's 64-block broadcast, the window map's shift selects and lane 0's
   first stages in one hot spot, and the broadcast now has quad copies, which
   did not prevent the stall. Router2 converged too slowly on that seed (4,497
   wires overused after 70 minutes). Not run: router2 with a longer limit,
   the record and event FIFOs in distributed RAM, and a region that spreads
   the hot spot.
2. **Speed grade 7** has not been placed and routed on the whole design. The
   run at 070e6c0d2d5e, re-timed at grade 7 without placing again, gave
   clk_proc 81.45 to 85.20 MHz, and a re-timing at grade 8 of the same run
   gave a lower clk_proc than the run itself (94.73 against 101.57 MHz on
   seed 1, cause not found, review D3), so re-timed figures are not a
   measure of grade 7. The pins and I/O structures that grade 7 must keep
   are frozen in the pin and bank plan.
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
5. **Holdover steering diverges at full load** (review N5, found after the
   release RTL was fixed). Each header of a slot moves the grid by 1/16 of
   its error, so at 44 headers a 1 ms slot the loop overshoots and
   diverges (`holdover_steer_load`, STEER_ERROR -69, 121, -212 ticks in
   slots 5 to 7), and a returning PPS edge is then not taken. Known miss,
   not fixed.
6. **Reports of periods cut short by a grid step** (review N6). Such a
   period is closed with reason 4 at the slot-end item of the slot before
   the step, up to 1,442.8 us after its last pilot (random seeds 7, 39 and
   66, listed misses). The engine learns that the period ended only at the
   step.
7. **Latency limits of deferred closes.** With the flush timer clamped to
   150 us every close that the engine decides meets 1 ms in the budget of
   the reports section (final 892.77 us, null pass 902.46 us, flush or grid
   step of 512 periods 938.88 us after its slot-end item). Not bounded: a
   null pass behind the drains of a large flush, a fifth listed null pass,
   and a grid step counted from its last pilot with the lanes backed up
   (review M5). A period left open by the host's schedule is closed at the
   end of its final slot with reason 2, which can be more than 1 ms after
   its last pilot.
8. **`latency_step_512` at the release commit** failed in `make tb-full`
   (extra reports): its 44 headers a slot moved the holdover grid by more
   than the repeat limit, so the returning edge was not taken (item 5). The
   case was changed after the release (headers 100 ns late) and passes at
   773e50e with 858.4 us.
9. **Accuracy bars missed by narrow pilots** (45 of the study's points,
   `make accuracy` at a2e3597). Comb 4 (N = 256) misses the delay bar at
   0 dB (0.144 bin) and the SINR bar at -5 dB (1.13 dB), and N = 144 over
   four slots misses the delay bar at 0 dB (0.166 bin). Pilots of 48 to 96
   elements miss most points, because their untapered bound at 0 dB is
   above the bar. Three fixes were adopted (leakage removed from the floor,
   a shorter interpolation span, the Kaiser taper). The model test of the
   floor at 72 elements and 23.7 bins is a listed miss (2.3 % against 2 %).
10. **Murphi at the release.** Under the load of the release run the link
    alignment model reached its 300 s limit at 23.7 million of its 29.5
    million states and failed, and the accumulator model's check looked for
    the emit message while the store invariant caught the planted fault
    first (the rule accepts both since 6af0ce3). Both were run again after the release run with
    less load: the alignment model at a2e3597 explored 29,518,364 states in
    236 s with no error and refuted its seven planted faults, and the
    accumulator model at 5c8f199 found no error and caught its planted fault
    with the emit check. The models keep
    their cuts: the accumulator model never updates a word one cycle after
    a last-flagged update of it, and the alignment model assumes clean FIFOs
    for a link that starts down and leaves out the drop settling and the
    host disable.
11. **Checked by reasoning only.** The sweep during a symbol's release
    (review M4) and the window of the seven-cycle steady rule of the link
    inputs (review L2) have no targeted case. A report closed in the slot of
    a USER_RELEASE strobe, before it, and still in the estimator when the
    strobe reaches the loop can propose (review Q6). `overflow_count` rests
    on a 100-word overflow margin of one symbol.
12. **PPS details.** A glitch inside the window in the acquire state, or
    within SLEW_LIMIT of the expected edge while locked, is taken as the
    edge, and a PPS phase move in lock is followed through about 1 s of
    holdover. The PPS window and the reset PPS_TIMEOUT are exactly 100 ppm
    of a second, so an oscillator at the tolerance limit leaves no room for
    PPS edge error (review N1). `pps_glitch_lock` is open, because locking
    needs a second PPS edge one second later.
13. **Resources above the estimates.** At a2e3597 the design packs into 45,825 LUT4
    (49,238 TRELLIS_COMB), 44,256 flip-flops, 182 of 208 DP16KD and 101
    MULT18X18D against the estimates of 46,400 LUTs, 146 block RAMs and 100
    multipliers. The link receivers use 34 block RAMs against 8, because a
    data FIFO must hold a whole symbol and the record and event FIFOs hold
    64 entries, and host_if uses 11 against 6. The table of the
    specification's description section gives every unit at 070e6c0d2d5e,
    because no routed design of a2e3597 exists to count them from.
14. **Out-of-context margins.** Every unit meets 133 MHz (166 MHz for the
    Ethernet clocks) alone on three seeds, but window_map (164.9 MHz),
    timebase (135.2 MHz), symbol_align (140.6 MHz) and link_rx_core
    (142.2 MHz link) keep less than the third that the whole device takes
    back.
15. **Testbench limits.** The IDDRX2F model gives a random bit for a data
    edge next to a clock edge, so the slot in which a link finishes
    retraining varies with the build. The random generator draws no ctrl or
    proc resets. The sustained rate uses 44 symbols per 1 ms slot
    (45.06 M per antenna), because a slot holds no whole number of symbol
    periods.
