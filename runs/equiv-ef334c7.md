# make equiv at ef334c7

`make equiv` was run at ef334c7 in the working tree, beside the release run
of 40207a1 (whose RTL is the same), and passed in 15 min 25 s with every
check equal and all seven planted differences refuted.

The aligner's late and unscheduled header counts (0x0013 and 0x0014) were
changed on purpose at e7b9a02, so that each link's dropped header is sorted
by its own key and a second count in the same cycle is owed. The aligner
proof against 2426e6f therefore ties `count_inc[1]` and `count_inc[2]` to
zero in both copies before the comparison, and checks that exactly these two
lines were tied in each. The logic behind the two counts is then unloaded
and drops out of both copies, and every other register and output is held
equal. The planted link swap is made in the tied copy, so it is refuted on
the logic that the proof still compares. The counts themselves are covered by
the top-level cases `late_header_count`, `late_at_admission`,
`trailer_limit_drop`, `unscheduled_both_links` and `strand_full_batch`
(`runs/late-count-e7b9a02.md`).

```
align: symbol_align equal to 2426e6f but for the late and unscheduled counts
window_map: window_map equal to 2426e6f
receive_head: link_receive equal to 2426e6f
deframer: link_deframer equal to 2426e6f
equiv-receive-queue: link_receive with HEAD_REGISTER 0 equal to 2426e6f under the credit rule
ta_loop: ta_loop equal to 152d79f
mac_rx: mac_rx equal to cfff98e
report_framer: report_framer equal to 177eddc
planted_align: planted change in symbol_align.v caught
planted_deframer: planted change in link_deframer.v caught
planted_window_map: planted change in small_queue.v caught
planted_ta_loop: planted change in ta_loop.v caught
planted_mac_rx: planted change in mac_rx.v caught
planted_report_framer: planted change in report_framer.v caught
planted_receive_queue: planted change in link_receive.v caught
```

| Run | SAT problem | Result |
|---|---|---|
| aligner against 2426e6f, counts tied | 570,141 variables, 1,454,744 clauses | equal |
| planted link swap in the tied copy | 571,210 variables, 1,457,783 clauses | refuted |

The first form of the tied proof left the planted check reading the base
copy of the shared check, which the tied proof no longer writes, and was
mended at ef334c7 before this run. No other check was changed.
