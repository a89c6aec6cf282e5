# host_if out of context with the trained receive capture, 13f8d37e8449

`make ooc-host HOST_OOC_SEED=n` for seeds 1 to 4 at 13f8d37e8449, which
adds the receive capture training to host_if (clocks aimed as in
`host_if.md`). Out of context the five receive DELAYF cells are replaced by
a stand-in that folds LOADN, MOVE and DIRECTION into the data
(tb/unit/host/ooc_primitives.v), so the training registers and the logic in
front of them are kept and timed. `make ooc UNIT=host_if SEED=1` still
stops at packing for the reason given in the review table (H4), now for the
DELAYF:

    ERROR: DELAYF 'rx_pins.capture[4].pin_delay' must be connected directly to top level input or output

## Cause and fix

The first runs of the training missed eth_rx at 125.38 MHz on seed 1. The
tracking compare from the probe tap through the offset subtraction into the
data target took 7.98 ns:

    Info:   clk-to-q  0.40  0.40 Source rx_training.probe_tap_TRELLIS_FF_Q_6.Q
    ...
    Info:      setup  0.00  7.98 Source rx_training.data_target_TRELLIS_FF_Q_5.CE

Both taps stand still for many cycles before the start of a frame is
measured, so the follow target and its two compares, the settled test, the
range-end tests, the bisection midpoint and its end test are now registers,
and the bisection takes one more cycle per step. The unit then missed at
155.84 MHz on seed 2 and 161.42 MHz on seed 3, the latter from the bisection
bounds through the end test into the probe target, and the end test and
midpoint became registers as above. At 13f8d37e8449 no path of the training
or of the frame decode is the worst eth_rx path of any seed.

The seed 3 miss of the record at 28f253b (147.54 MHz) started at the
receive queue's write-side reset and ran into its push and full logic. The
same path, from the queue's local reset copy through its busy flag, push
and full compare, is now the worst eth_rx path of every seed. mac_rx took
the busy flag into five decisions, so it now takes it directly only in its
write enable and a cycle late everywhere else, to leave the flag's LUT to
the queue. That did not move the limit: on seed 1 the reset copy sits 14
columns from the queue's write logic. The path lies inside `async_fifo` and
`fifo_reset`, which this change does not touch.

## Results

Routed Fmax in MHz, 13f8d37e8449, grade 8:

| Clock | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_eth_rx | 166 | 157.46 (miss) | 171.20 | 167.14 | 168.49 |
| clk_eth_tx | 166 | 168.44 | 149.63 (miss) | 169.12 | 156.69 (miss) |
| clk_proc | 133 | 158.98 | 174.70 | 158.63 | 163.80 |
| clk_ctrl | 33.3 | 101.72 | 103.09 | 105.02 | 103.11 |
| clk_link_l | 133 | 249.81 | 241.60 | 314.37 | 259.47 |
| clk_link_r | 133 | 244.74 | 198.97 | 171.06 | 236.97 |

Worst path of each missed clock:

| Seed | Clock | From | To | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | clk_eth_rx | rx_fifo local write reset copy | rx_fifo.wr_full | 1.99, 4.36 |
| 2 | clk_eth_tx | arbiter.state | arbiter.header_count (CE), through transmit_mac | 0.94, 5.75 |
| 4 | clk_eth_tx | report_fifo DP16KD read data | report_fifo.rd_output | 4.10, 2.28 |

The eth_rx worst path of seeds 2 to 4 is the same queue reset path, at 5.84
to 5.98 ns. The eth_tx logic is unchanged by this commit, and its two misses
are paths that the placement spread moves: the arbiter to the MAC and back
over 31 columns, and the report queue's block RAM read (the 28f253b record
missed eth_tx on seed 1 at 165.29 MHz on another FIFO path). The unit grew
from 3,256 to 3,627 LUT4, 4,400 to 4,676 flip-flops and 590 to 678 carry
cells (yosys at 2426e6f and at 13f8d37e8449).

eth_rx reaches its aim on seeds 2, 3 and 4 and misses on seed 1. eth_tx
reaches it on seeds 1 and 3 only, so all clocks meet their aims together on
seed 3 alone, and the aim of three seeds with every clock is not met. The
eth_rx limit is the receive queue's reset copy and write logic, which needs
the copy placed by its queue or the busy flag registered inside the queue.
The eth_tx limits are in the arbiter and the report queue. The pin timing of
the capture is not covered out of context and is in the I/O budget of the
routed run.
