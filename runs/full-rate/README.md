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

The case was run again at 6384008 (main merged at 6bdc4f8, with the address
decode fix of 7c98ab0), at ec8d4c5 (main merged at c01a528, stamp-based
admission) and at 8b60e45 (main merged at d0f32de, close-pending window
map), taking 474 s, 402 s and 613 s. Every figure below came out the same,
except that at 8b60e45 the left FIFO peaked at 3,262 words and the last
release came at 18,913.7 us.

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
In `load_512_users` all 512 periods close in slot 5 on the last 32 symbols
of the slot, and every report left within 75 us of its last pilot (74.3 us,
FIFO peaks 3,253 and 2,853 words).

The flush cases failed on each RTL they ran on up to main at c01a528. The
slot-end item of slot 5 held the next release until both links' FIFOs were
full, one symbol was rolled back on each link (OVERFLOW_DROPS 1, and 0x0015
counted it as a CRC failure, finding W4), and 16 reports of slot 6 were
missing while others differed from the model. W1 names only the left link, but the right
link holds up to 2,862 words at full load and a hold of two frames adds
2,048. With the close-pending window map merged at d0f32de, flushed users
leave as pending rows in idle update time and no release is held. The cases
then pass, once they run 1.6 ms past the traffic (6fb0d2f), because the
pending rows of the last flush leave after the builder's default tail. The
runs are compared below.

| Case | RTL | Verdict | Worst latency | FIFO peaks (left, right) |
|---|---|---|---:|---|
| `flush_48_full_load` | main at 5261461 to c01a528 | miss, 16 reports missing | 100.7 us | 4,096 and 4,096, 2,047 cycles refused each |
| `flush_48_full_load` | d0f32de | pass | 130.6 us | 3,260 and 2,859 |
| `flush_64_full_load` | main at 5261461 to c01a528 | miss, 16 reports missing | 105.6 us | 4,096 and 4,096, 2,047 cycles refused each |
| `flush_64_full_load` | d0f32de | pass | 135.4 us | 3,256 and 2,855 |

The worst latency of a flushed report counts from the end of its slot.

## 5 Not Checked

The run covers 16 slots at one pair of clock offsets with the oscillator at
nominal frequency. Narrow pilots at the lane limit, PPS holdover and link
faults were not part of it. The speed grades do not enter a Verilator run,
so this record says nothing about timing closure.
