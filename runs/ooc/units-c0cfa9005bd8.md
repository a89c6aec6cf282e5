# Units changed since their last out-of-context record, at c0cfa9005bd8

Every unit whose RTL changed after its last out-of-context record was placed
and routed alone at grade 8 on seeds 1 to 3 at c0cfa9005bd8, with the make
targets of each unit (`make ooc-host HOST_OOC_SEED=n`, the lane targets of
`make ooc-lane` for seeds 1 to 3, `make ooc UNIT=link_rx_core SEED=n`,
`make ooc UNIT=timebase SEED=n`). Each clock is aimed a third above its
frequency (166 MHz for the Ethernet clocks, 133 MHz for proc and the link
clocks, 33.3 MHz for ctrl). Every run met every clock. Routed Fmax in MHz:

| Unit | Change | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---:|---:|---:|
| lane | reference operands registered twice (57dc990) | clk | 163.67 | 150.81 | 153.12 |
| link_rx_core | local reset of the FIFO read sides, registered sender hold | clk_proc | 153.21 | 171.44 | 161.66 |
| link_rx_core | | link_clk | 150.51 | 150.31 | 147.58 |
| timebase | rate product registered twice | clk | 144.32 | 135.30 | 147.23 |
| host_if | local resets of the receive write side and both report FIFO sides, framer reset copy, aligner enable copy | clk_eth_tx | 170.33 | 167.87 | 166.72 |
| host_if | | clk_eth_rx | 169.38 | 179.76 | 184.60 |
| host_if | | clk_proc | 152.74 | 157.18 | 162.05 |
| host_if | | clk_ctrl | 101.87 | 99.31 | 96.54 |
| host_if | | clk_link_l | 206.57 | 229.04 | 225.23 |
| host_if | | clk_link_r | 266.74 | 223.91 | 221.24 |

The timebase keeps 1.7 % over its 133 MHz aim on seed 2 and host_if's
clk_eth_tx 0.4 % over 166 MHz on seed 3, less than the third that the whole
device takes back; both met their clocks in every whole-design seed at
grade 8 at this commit. symbol_align, window_map, the estimator, the
accumulator, the timing loop and the transform did not change and keep their
earlier records.
