| Unit | TRELLIS_COMB | LUT estimate | FF | DP16KD | Estimate | MULT18X18D | Estimate |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS receiver, deskew, deframer, capture stamp | 7,080 | 3,000 | 4,744 | 34 | 8 | 0 | 0 |
| Reference generator and conjugate multiplier | 1,820 | 8,000 | 3,745 | 12 | 8 | 24 | 16 |
| 1,024-point streaming transform | 14,771 | 16,000 | 14,336 | 28 | 40 | 72 | 64 |
| Power, antenna combining, user windowing | 5,066 | 4,400 | 5,140 | 22 | 8 | 1 | 8 |
| Per-user profile accumulator | 1,468 | 3,000 | 3,700 | 64 | 66 | 0 | 0 |
| Noise floor, peak interpolation, SINR | 4,647 | 4,500 | 4,620 | 8 | 6 | 3 | 8 |
| Timing-advance loop and command queue | 707 | 2,500 | 1,014 | 2 | 4 | 0 | 4 |
| Reports, register bus, gigabit MAC | 5,776 | 3,500 | 5,034 | 11 | 6 | 0 | 0 |
| PPS capture, holdover, slot counter | 2,052 | 1,500 | 1,289 | 0 | 0 | 1 | 0 |
| Symbol alignment (not in the estimate) | 4,261 | 0 | 2,432 | 1 | 0 | 0 | 0 |
| Clocking, resets and cells without a unit path | 3,678 | | 143 | 0 | | 0 | |
| Whole design | 51,326 | 46,400 | 46,197 | 182 | 146 | 101 | 100 |
