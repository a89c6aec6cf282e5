| Unit | TRELLIS_COMB | LUT estimate | FF | DP16KD | Estimate | MULT18X18D | Estimate |
|---|---:|---:|---:|---:|---:|---:|---:|
| LVDS receiver, deskew, deframer, capture stamp | 6,861 | 3,000 | 4,556 | 34 | 8 | 0 | 0 |
| Reference generator and conjugate multiplier | 1,811 | 8,000 | 3,745 | 12 | 8 | 24 | 16 |
| 1,024-point streaming transform | 14,699 | 16,000 | 14,336 | 28 | 40 | 72 | 64 |
| Power, antenna combining, user windowing | 4,991 | 4,400 | 5,081 | 22 | 8 | 1 | 8 |
| Per-user profile accumulator | 1,471 | 3,000 | 3,700 | 64 | 66 | 0 | 0 |
| Noise floor, peak interpolation, SINR | 4,596 | 4,500 | 4,274 | 8 | 6 | 3 | 8 |
| Timing-advance loop and command queue | 657 | 2,500 | 1,013 | 2 | 4 | 0 | 4 |
| Reports, register bus, gigabit MAC | 4,768 | 3,500 | 4,381 | 11 | 6 | 0 | 0 |
| PPS capture, holdover, slot counter | 1,809 | 1,500 | 1,093 | 0 | 0 | 1 | 0 |
| Symbol alignment (not in the estimate) | 4,011 | 0 | 2,382 | 1 | 0 | 0 | 0 |
| Clocking, resets and cells without a unit path | 3,506 | | 143 | 0 | | 0 | |
| Whole design | 49,180 | 46,400 | 44,704 | 182 | 146 | 101 | 100 |
