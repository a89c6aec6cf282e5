# Late and unscheduled header counts, runs at c9c0fe1 and e7b9a02

The aligner counted a late header twice. `symbol_align_link` raised its
late strobe at the drop of a stale header event and again at the drop of the
stale record behind it, and `symbol_align` sorts each strobe into 0x0013 or
0x0014 by the key of the last header event popped, which a record drop does
not set. A late header therefore added two to 0x0013, and a record dropped
before its link had popped a header of the same symbol could land in 0x0014.
The fix at a6a7430 raises the strobe at header event drops only.

Four top-level cases were written from the decision rules and the counter
table of the interface and run on the simulator of eacbbc3, before the fix,
and on that of c9c0fe1. Each case compares every report with the model and
reads the counters after its faults. All reports matched the model on both
builds, and every other checked read gave its expected value.

The counter reads are listed below, with the expected value from the rules.

| Case | Counter | Expected | eacbbc3 | c9c0fe1 |
|---|---|---|---|---|
| `late_header_count` | 0x0012 | 1 | 1 | 1 |
| `late_header_count` | 0x0013 | 3 | 6 | 3 |
| `late_header_count` | 0x0014 | 0 | 0 | 0 |
| `late_at_admission` | 0x0012 | 1 | 1 | 1 |
| `late_at_admission` | 0x0013 | 2 | 3 | 2 |
| `late_at_admission` | 0x0014 | 0 | 1 | 0 |
| `late_at_admission` | 0x0017 | 2 | 2 | 2 |
| `trailer_limit_drop` | 0x0012 | 1 | 1 | 1 |
| `trailer_limit_drop` | 0x0013 | 0 | 3 | 0 |
| `trailer_limit_drop` | 0x0014 | 0 | 0 | 0 |
| `unscheduled_both_links` | 0x0014 | 2 | 2 | 1 |
| `strand_full_batch` | 0x0014 | 2 | 2 | 1 |

The failing lines of the run before the fix were these.

```
FAIL       late_header_count (44 s)
           response 15 entry 0 (address 0x0013): data 0x00000006, should be 0x00000003
FAIL       late_at_admission (44 s)
           response 16 entry 0 (address 0x0013): data 0x00000003, should be 0x00000002
           response 17 entry 0 (address 0x0014): data 0x00000001, should be 0x00000000
FAIL       trailer_limit_drop (42 s)
           response 15 entry 0 (address 0x0013): data 0x00000003, should be 0x00000000
```

At c9c0fe1 the three cases pass in 38 to 45 s each, run three at a time.

The fix shows a second fault. Both links hold the warm-up pilot's header
(slot 7, index 63) at their heads until the walk leaves slot 7, and then
drop it in the same cycle. `symbol_align` takes one increment for any cycle
in which either link raises the strobe, so 0x0014 counts the two headers
once. Before the fix the two stale records gave a second increment in a
later cycle, and the counter read 2 by chance. `unscheduled_both_links` is
kept as a listed miss, and the full-length case `strand_full_batch` (265 s
before the fix, 230 s after) now fails its counter read after the traffic.

```
KNOWN-MISS unscheduled_both_links (35 s)
           response 12 entry 0 (address 0x0014): data 0x00000001, should be 0x00000002
FAIL       strand_full_batch (230 s)
           response 25 entry 7 (address 0x0014): data 0x00000001, should be 0x00000002
```

With the case builder of this change, every existing case builds to the
same link streams, host program and expected results as before, and
`missing_symbols`, `link_drop_rejoin`, `link_rejoin_2us`, `crc_null` and
`link_rejoin_past_limit` pass at c9c0fe1. The other full-length cases that
read the load counters (`flush_48_full_load`, `flush_64_full_load`,
`full_rate_16`, `load_512_short`, `load_512_users`, `strand_lead_three_frame`)
were not run.

The second fault is fixed at e7b9a02. `symbol_align` now sorts each link's
strobe into 0x0013 or 0x0014 by that link's own key, and when both links
count in the same cycle the second count is owed to the next cycle in which
neither counts, as for admissions and drops. The same run also mends a
right-link drop that was sorted by the left link's key when the left link
took a symbol in the same cycle. At b0968f7 (the RTL of e7b9a02 with the
cases) all eight cases below pass, run eight at a time, and
`unscheduled_both_links` is no longer a listed miss.

| Case | Result at b0968f7 |
|---|---|
| `late_header_count`, `late_at_admission`, `trailer_limit_drop` | pass |
| `unscheduled_both_links` | pass, 0x0014 reads 2 |
| `strand_full_batch` | pass (196 s) |
| `pps_phase_error`, `read_only_writes`, `flush_field_bits` | pass |
