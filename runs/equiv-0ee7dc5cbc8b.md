# make equiv at 0ee7dc5cbc8b

`make equiv` was run at 0ee7dc5cbc8b with the three unit proofs of release
2.1 added (`equiv-ta-loop`, `equiv-mac-rx`, `equiv-report-framer`). It
passed in 13 min 17 s, with every check equal and all seven planted
differences refuted:

```
ta_loop: ta_loop equal to 152d79f
mac_rx: mac_rx equal to cfff98e
report_framer: report_framer equal to 177eddc
planted_ta_loop: planted change in ta_loop.v caught
planted_mac_rx: planted change in mac_rx.v caught
planted_report_framer: planted change in report_framer.v caught
```

The unit proofs gave the figures below.

| Run | SAT problem | Time | Result |
|---|---|---|---|
| ta_loop against 152d79f | 656,723 variables, 1,676,130 clauses | 22 s | equal |
| mac_rx against cfff98e | 11,528 variables, 30,362 clauses | 0.4 s | equal |
| report_framer against 177eddc | 26,787 variables, 70,904 clauses | 2 s | equal |
| planted confirm_first | as ta_loop | 22 s | refuted on confirm_first |
| planted frame_dropped | 11,523 variables, 30,349 clauses | 0.4 s | refuted on frame_dropped |
| planted byte_index | 26,782 variables, 70,891 clauses | 2 s | refuted on byte_index |

## Reset copy

A framer proof that reads `rtl/reset_sync.v` on both sides
(`make equiv-report-framer RESET_BYPASS=rtl/reset_sync.v`) stops before the
SAT step:

```
ERROR: No SAT model available for async FF cell $flatten\gate.\reset_copy.$procdff$482 ($adff).
```

The MAC's base has no copy at all, so the two units now read
`formal/equiv/reset_bypass.v`, which connects the domain reset straight to
`rst_local`. The proofs no longer read `rtl/reset_sync.v`. The make and
formal files of 0ee7dc5cbc8b were also run before they were committed, with
a `rtl/reset_sync.v` whose LOCAL output is `held | stage[ASYNC_STAGES-1]`,
with `held` and `stage` starting at one. `make equiv` passed in 17 min 51 s
with the same lines, and none of its yosys logs reads `rtl/reset_sync.v`.

## FIFO word in reset

With the copy passed through, the first MAC proof failed on `fifo_data`
with `rst` at 1, because the rewritten MAC loads the word in reset and the
base held it. The proof's copy of the MAC now gates the load with
`!rst_local`, as the proof of abc647c did, and the target fails when that
edit does not apply. The word is read only with `fifo_valid`, which is set
only at an edge that loads it out of reset.

| MAC proof | Result |
|---|---|
| copy passed through, load as written (`MAC_RX_GATE=`) | fails on fifo_data |
| copy passed through, load gated by reset | equal |
| gate edit that matches no line | fails at the edit check |

These failing runs were repeated at 0ee7dc5cbc8b. A time limit of 2 s
(`EQUIV_LIMIT=2`) failed `equiv-ta-loop` with
"no verdict from yosys", and a base commit that does not exist failed it at
`git show`. The local reset copies themselves are not compared by these
proofs.
