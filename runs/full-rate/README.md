<!-- ------------------------------------------------------------------------ -->
<!-- README.md  Sustained full-rate run and full-load cases                   -->
<!-- ------------------------------------------------------------------------ -->

# Full-Rate Run

## 1 Run

The sustained-rate record comes from the top-level case `full_rate_16`,
run in Verilator on the RTL of main at 5261461 with the case builder,
testbench and checker of b7e41cb. Both links carry N = 1,024 pilots on all
eight antennas, 44 symbols in every 1 ms slot (slot setting 0) for 16 slots.
The symbols are 1000/44 = 22.73 us apart, which is 45.06 M elements per
second per antenna. A 1 ms slot holds no whole number of the 22.76 us
symbol periods of the specification's full load, and a schedule repeats in
every slot, so 43 symbols per slot would leave a 21 us gap at each slot
boundary and carry 352 M elements per second. With 44, the last symbol of a
slot runs into the next slot and the spacing is even across the boundary.

The left link runs at +100 ppm and the right link at -100 ppm and 4 us
behind the left. The specification gives no tolerance for the forwarded
clocks, so the offset is the 100 ppm of its capture-stamp table. The
oscillator and the PHY are at their nominal frequency. 512 users take one
window each in symbols 0 to 31, with period 1, and the last 12 symbols carry
no user.

The command was

```
python3 tb/top/run_cases.py --select all --sim build/tb/top/obj/Vtb_top --work build/cases \
    --jobs 1 --timeout 14400 tests/cases/top/full_rate_16.toml tests/cases/top/load_512_users.toml
```

on a testbench built by `make tb-top TB_JOBS=4`. `make tb-full` runs the same
cases together with the other full-length ones.

The four full-load cases were run again with `--jobs 4` at 6384008, on main
as merged at 6bdc4f8 with the address decode fix of 7c98ab0, and at
ec8d4c5, on main as merged at c01a528 with the stamp-based admission and the
reworked window map. Every figure below came out the same both times, and
`full_rate_16` took 474 s and 402 s.

## 2 Results

The testbench counts every symbol item that `symbol_align` hands to
`window_map` and the elements it carries, and keeps the peak occupancy of
each link's data FIFO as its write side sees it. The results are listed
below.

| Quantity | Result |
|---|---|
| Symbols released into the lanes | 704 of 704 sent, all with both links |
| Elements released | 5,767,168 (704 x 8 antennas x 1,024) |
| Elements per second, 16 slots of 1 ms | 360.4 M |
| Elements per second, first to last release (2,928.8 to 18,913.5 us) | 360.3 M |
| Symbols dropped | none (link OVERFLOW_DROPS and ABORTED_SYMBOLS 0, proc 0x0015, 0x0016, 0x0019 0) |
| Left link data FIFO peak | 3,263 of 4,096 words, no word refused |
| Right link data FIFO peak | 2,862 of 4,096 words, no word refused |
| Reports | 8,192 of 8,192 equal to the model on every byte |
| Worst report latency after the last pilot | 74.9 us (user 95, slot 17) |
| Register responses and counters | all equal to the model |
| Simulated time and wall time | 19 ms in 491 s, one thread |

The left peak stays below the 3,472 words derived in the specification's
rates section. It is about 400 words above the right peak because a release
waits for the right link's trailer, 4 us after the left one, while the left
link's next symbol keeps arriving.

The runner printed the lines below.

```
PASS       full_rate_16 (542 s) Sustained full load over sixteen 1 ms slots, links 4 us apart at +100 and -100 ppm
           info: 8192 reports received, 8192 expected
           info: worst report latency 74.9 us after the last symbol (user 95, slot 17)
           info: link_l data FIFO peak 3263 words, 0 overflow cycles
           info: link_r data FIFO peak 2862 words, 0 overflow cycles
           info: 704 symbols released with 5767168 elements from 2928.8 to 18913.5 us
```

## 3 First Run

The first run of the case, on the builder as it stood before b7e41cb,
failed on one counter. Every report matched,
but proc counter 0x0012 (symbol declared missing) read 2 where the case
builder expected 0. The schedule goes on after the traffic, so the engine
declares the next slot's symbols missing, and two had been declared when the
counters were read. The builder now counts the decisions made before the
read and moves the read clear of them. The runs are compared below.

| Run | Builder | 0x0012 read | Expected | Verdict |
|---|---|---:|---:|---|
| 1 | counters after a load expected zero | 2 | 0 | fail |
| 2 | symbols after the traffic counted | 2 | 2 | pass |

## 4 Other Full-Load Cases

The same testbench ran the 512-user case and the two slot-end flush cases
of review finding W1, each with the links 4 us apart at +100 and -100 ppm.
Their results are listed below.

| Case | Verdict | Worst latency | FIFO peaks (left, right) |
|---|---|---:|---|
| `load_512_users` | pass, 512 of 512 reports | 74.3 us | 3,253 and 2,853 words |
| `flush_48_full_load` | known miss, W1 | 100.7 us | 4,096 and 4,096 words, 2,047 cycles refused on each |
| `flush_64_full_load` | known miss, W1 | 105.6 us | 4,096 and 4,096 words, 2,047 cycles refused on each |

In `load_512_users` all 512 periods close in slot 5 on the last 32 symbols
of the slot, and every report left within 75 us of its last pilot. In the
two flush cases the slot-end item of slot 5 holds the next release until
both links' FIFOs are full. One symbol is rolled back on each link
(OVERFLOW_DROPS 1), proc counts it as a CRC-failed symbol (0x0015, finding
W4), and 16 reports of slot 6 are missing while others differ from the
model. Review finding W1 names only the left link. Here both overflow, because
the right link holds up to 2,862 words at full load and a hold of two frames
adds 2,048.

## 5 Not Checked

The run covers 16 slots at one pair of clock offsets with the oscillator at
nominal frequency. Narrow pilots at the lane limit, PPS holdover and link
faults were not part of it. The speed grades do not enter a Verilator run,
so this record says nothing about timing closure.
