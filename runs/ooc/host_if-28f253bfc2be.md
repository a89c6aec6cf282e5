# host_if out of context at 28f253bfc2be

`make ooc-host HOST_OOC_SEED=n` for seeds 1 to 3 at 28f253bfc2be, the last
RTL change, which registers the report framer's two level tests with the
level (the unit's clocks are aimed as in `host_if.md`). Routed Fmax in MHz:

| Clock | Aim | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|
| clk_eth_tx | 166 | 165.29 (miss) | 190.48 | 182.12 |
| clk_eth_rx | 166 | 185.32 | 193.87 | 147.54 (miss) |
| clk_proc | 133 | 158.08 | 151.49 | 146.67 |
| clk_ctrl | 33.3 | 102.45 | 94.69 | 101.28 |
| clk_link_l | 133 | 221.93 | 241.72 | 260.82 |
| clk_link_r | 133 | 211.82 | 227.07 | 194.63 |

Two runs miss the aim, which is a third above the 125 MHz clock; neither is
a miss of the clock itself. Seed 1's worst eth_tx path is the frame count's
Gray-to-binary decode after its synchronizer (6.05 ns, 4.39 ns routing).
Seed 3's worst eth_rx path starts at the receive FIFO's hold register, which
the placer put at (16, 2), 41 columns from the FIFO's push and full logic
(6.78 ns, 4.85 ns routing). Neither path was changed by the commit, and the
same unit at c0cfa90 met every aim on these seeds
(`units-c0cfa9005bd8.md`), so the two misses are the placer's spread of
paths that keep little margin. In the whole design at grade 8 the four seeds
of 28f253b give clk_eth_tx 160.46 to 165.37 MHz and clk_eth_rx 156.99 to
162.39 MHz (`runs/pnr-28f253bfc2be/`).
