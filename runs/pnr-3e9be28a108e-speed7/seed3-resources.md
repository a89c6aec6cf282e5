| Unit | TRELLIS_COMB | LUT estimate | FF | DP16KD | Estimate | MULT18X18D | Estimate |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS receiver, deskew, deframer, capture stamp | 7,024 | 3,000 | 4,742 | 34 | 8 | 0 | 0 |
| Reference generator and conjugate multiplier | 1,811 | 8,000 | 3,745 | 12 | 8 | 24 | 16 |
| 1,024-point streaming transform | 14,753 | 16,000 | 14,336 | 28 | 40 | 72 | 64 |
| Power, antenna combining, user windowing | 5,093 | 4,400 | 5,140 | 22 | 8 | 1 | 8 |
| Per-user profile accumulator | 1,475 | 3,000 | 3,700 | 64 | 66 | 0 | 0 |
| Noise floor, peak interpolation, SINR | 4,646 | 4,500 | 4,620 | 8 | 6 | 3 | 8 |
| Timing-advance loop and command queue | 712 | 2,500 | 1,013 | 2 | 4 | 0 | 4 |
| Reports, register bus, gigabit MAC | 5,201 | 3,500 | 5,038 | 11 | 6 | 0 | 0 |
| PPS capture, holdover, slot counter | 2,016 | 1,500 | 1,275 | 0 | 0 | 1 | 0 |
| Symbol alignment (not in the estimate) | 4,330 | 0 | 2,382 | 1 | 0 | 0 | 0 |
| Clocking, resets and cells without a unit path | 3,644 | | 143 | 0 | | 0 | |
| Whole design | 50,705 | 46,400 | 46,134 | 182 | 146 | 101 | 100 |
