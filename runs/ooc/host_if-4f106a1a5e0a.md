# host_if out of context at 4f106a1a5e0a, grade 7

`make ooc-host HOST_OOC_SPEED=7 HOST_OOC_SEED=n` on the receive capture's
change of eye at the ends of the tap range, at 7b7db3e68a40, at two
uncommitted steps after it and at 4f106a1a5e0a, with 374341944769 (the
capture before the change) as the baseline. The aims are those of
`host_if.md`. Yosys 0.69 and nextpnr 0.11.1 were used.

## Results

Routed Fmax of clk_eth_rx in MHz is listed below, with the end of the worst
path. Of the other clocks, clk_ctrl fell from 88.68 to 92.24 MHz to 78.61 to
85.40 MHz against its aim of 33.3 MHz, clk_eth_tx missed its aim on every
seed as before, and clk_proc missed on one seed against two before.

| RTL | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---:|---:|---:|---|
| 374341944769, before | 144.18 | 143.64 | 136.56 | placement and lock decode |
| 7b7db3e68a40 | 139.39 | | | probe tap through the end test |
| end test registered | 142.43 | 132.73 | | state into the data stepper |
| LOADN registered as well | 134.75 | 135.96 | 131.80 | probe tap through the sweep sum into `offset` |
| 4f106a1a5e0a | 141.82 | 140.92 | 140.55 | placement sums, state into the data stepper |

The cells of `host_if` after `synth_ecp5` are 4,061 LUT4 and 5,053 FF at
4f106a1a5e0a against 4,003 and 5,051 before. After packing, nextpnr reports
5,829 LUT4s against 5,737.

## Cause and fix

At 7b7db3e68a40 the end test compared the probe's distance sum with the
threshold in the same cycle, the data stepper's enable took the change
directly, and the new side's offset added two inputs to the offset mux
behind the sweep's own sum. Registering the sum and then the LOADN moved
the worst path to the offset mux:

    Info:   clk-to-q  0.46  0.46 Source rx_training.probe_tap_TRELLIS_FF_Q_3.Q
    Info: 2.58 ns logic, 4.84 ns routing

At 4f106a1a5e0a the new offset is taken from the placement's own sum on the
cycle after the change, so the offset mux has no new input. The worst paths
are then of the baseline kind. The worst of three seeds is 140.55 MHz
against 136.56 MHz before, and the mean is 141.1 MHz against 141.5 MHz.

## Not checked

Grade 8 and the full design were not placed and routed on this change.
