# Place and route at 8b65b816f967, speed grade 7, seed 3

## Run

`make pnr SEED=3 SPEED=7` at 8b65b816f967, with `rtl/`, `flow/` and
`constraints/` as committed (the netlist reads the commit, not dirty), and
the run and work folders set by `PNR_RUN` and `PNR_WORK` outside `runs/`;
the files below were copied from there. Seed 3 is the seed on which 28f253bfc2be missed
clk_eth_tx and clk_eth_rx at grade 7 (`runs/pnr-28f253bfc2be-speed7/`). The
other three seeds were not run here.

## Results

Every clock meets setup and hold at grade 7, the hold repair detoured two
arcs, all 16 crossings are within their limits and all eight local reset
copies lie 0 to 4 tiles from the cells they drive. The RGMII receive budget
is open, as on every run. Routed Fmax in MHz, seed 3, grade 7:

| Clock | Target | 28f253b | 8b65b81 |
|---|---:|---:|---:|
| clk_eth_rx | 125 | 114.86 (fail) | 154.08 |
| clk_eth_tx | 125 | 77.36 (fail) | 136.93 |
| clk_link_l | 100 | 104.23 | 129.43 |
| clk_link_r | 100 | 122.94 | 116.89 |
| clk_osc_25 | 25 | 77.46 | 75.05 |
| clk_proc | 100 | 102.52 | 109.27 |

The figures of 28f253b are the routed Fmax before its hold repair stopped the
run. Neither path that failed there is among the worst now. The Gray decodes
have at most three LUT levels a stage, and the receive FIFO's copy lies one
tile from its loads:

    u_host_if.rx_fifo.reset_handshake.local_wr_reset.copy   X76/Y91   7   X76/Y92   1   14  PASS

The worst path of each clock is listed below.

| Clock | Worst path | Delay (ns) |
|---|---|---:|
| clk_eth_tx | framer reset copy into the header shift enables, 6.22 ns routing | 7.30 |
| clk_eth_rx | received byte into the receive MAC state | 6.49 |
| clk_link_l | data FIFO write pointer into its full flag | 7.73 |
| clk_link_r | register bridge address into the link register read data | 8.56 |
| clk_proc | aligner order memory into the window map mode register | 9.15 |

## Files

`seed3-summary.txt`, `seed3-io.txt`, `seed3-crossings.txt`,
`seed3-reset-copies.txt` and `seed3-resources.md`, written by the tools of
`make pnr`.
