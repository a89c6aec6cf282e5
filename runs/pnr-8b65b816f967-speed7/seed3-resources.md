| Unit | TRELLIS_COMB | LUT estimate | FF | DP16KD | Estimate | MULT18X18D | Estimate |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS receiver, deskew, deframer, capture stamp | 7,090 | 3,000 | 4,742 | 34 | 8 | 0 | 0 |
| Reference generator and conjugate multiplier | 1,820 | 8,000 | 3,745 | 12 | 8 | 24 | 16 |
| 1,024-point streaming transform | 14,771 | 16,000 | 14,336 | 28 | 40 | 72 | 64 |
| Power, antenna combining, user windowing | 4,979 | 4,400 | 5,081 | 22 | 8 | 1 | 8 |
| Per-user profile accumulator | 1,468 | 3,000 | 3,700 | 64 | 66 | 0 | 0 |
| Noise floor, peak interpolation, SINR | 4,606 | 4,500 | 4,274 | 8 | 6 | 3 | 8 |
| Timing-advance loop and command queue | 695 | 2,500 | 1,013 | 2 | 4 | 0 | 4 |
| Reports, register bus, gigabit MAC | 4,841 | 3,500 | 4,731 | 11 | 6 | 0 | 0 |
| PPS capture, holdover, slot counter | 1,819 | 1,500 | 1,093 | 0 | 0 | 1 | 0 |
| Symbol alignment (not in the estimate) | 4,057 | 0 | 2,382 | 1 | 0 | 0 | 0 |
| Clocking, resets and cells without a unit path | 3,558 | | 143 | 0 | | 0 | |
| Whole design | 49,704 | 46,400 | 45,240 | 182 | 146 | 101 | 100 |
