# Place and route at a366a7b27c09, speed grade 7

## Run

`make pnr SPEED=7` at a366a7b27c09 on seeds 1 and 4, side by side with the
grade 8 seed 3 run, on the synthesis of the merged reset copy RTL. The
register move step was not part of the run (`HOLD_REPAIR_STEPS` at its
default, the detours alone). Seeds 2 and 3 were not run.

Two earlier starts on all four seeds, at 13573de and 722c470, stopped in
`flow/place_beside.py` before routing. The first found no OR for the framer
copy, because nextpnr keeps another alias of the OR's net
(`u_host_if.framer.rst_local`), and the second read the OR's loads through a
comprehension over a nextpnr iterator, which nextpnr's Python does not
allow. Both were fixed before this run.

## Results

Seed 1 finished. Setup is met on every clock, the I/O budgets and crossings
pass, and all ten reset copies lie within six tiles of their loads. Hold is
missed on 8 endpoints (status 2, a miss). Seed 4 was stopped in the detour
repair at the end of the time given to this work, so it has no result.

| Clock | Fmax (MHz) | Target | Hold slack (ns) | Failing |
|---|---:|---:|---:|---:|
| clk_eth_rx | 127.28 | 125 | +0.06 | 0 |
| clk_eth_tx | 134.57 | 125 | +0.04 | 0 |
| clk_link_l | 127.67 | 100 | +0.06 | 0 |
| clk_link_r | 116.85 | 100 | -0.01 | 2 |
| clk_osc_25 | 80.13 | 25 | +0.05 | 0 |
| clk_proc | 107.46 | 100 | -0.17 | 6 |

The worst arc is a block RAM data input that no detour could reach:

```
  missed  clk_proc  -0.173  u_profile_acc.write_data[141] -> u_profile_acc.bank[48].ram.store.0.0.DIB15: no detour of at ...
```

The detours left 13 arcs below the margin. The move step was not run. For
this arc it could move only the launch register, because the capture is a
block RAM. `flow/place_beside.py` put every reset copy's OR 0
to 2 tiles from the median of its loads on both seeds, for example on
seed 4, on which two copies lay 7 tiles away at 1896ccc:

```
place_beside: u_host_if.framer.reset_copy from X69/Y85 to X86/Y86, 0 tiles from the median of 54 loads, plain flop 3 tiles from the OR
place_beside: u_host_if.report_fifo.reset_handshake.local_wr_reset.copy from X94/Y81 to X95/Y86, 2 tiles from the median of 6 loads, plain flop 6 tiles from the OR
```

The routed check of seed 4 was not reached.
