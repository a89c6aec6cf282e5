# Accuracy study

The bit-exact model was run on synthetic pilots by `make accuracy` at commit b8aa2df, on 15 worker processes in 40 s. The scenarios and bars are fixed in `model/accuracy.py`. Each point accumulates whole periods of the listed scenario through ref_corr (with the taper), the transform, power combining, the per-user shift, the accumulator and the estimator.

The bound column is the Cramer-Rao bound of the delay for an untapered pilot of the scenario's widths and ports at the combined SINR of the row. It leaves out the loss of the taper and is given to show how close a miss is to the physical limit.

Every antenna sees additive white Gaussian noise and an independent complex Gaussian gain per user and port, fixed over the period. The front end quantizes each element to 12 bits with the composite signal at 512 LSB RMS (about 12 dB below full scale). Delays are uniform between bins 8 and 24 of the window. SINR is the per-RE SINR after combining the eight antennas, and the reference is the realized value of each period. The bars are a delay RMS error below 1/8 bin at 0 dB and above and an SINR RMS error below 1 dB from -5 to 20 dB.

## 16 users, N = 1,024, comb 1, one symbol

The errors of scenario `base` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.042 | 0.022 | 0.56 | -0.00 | 1.00 | pass |
| 0 | 2048 | 0.023 | 0.012 | 0.39 | -0.00 | 1.00 | pass |
| 5 | 2048 | 0.013 | 0.007 | 0.32 | -0.00 | 1.00 | pass |
| 10 | 2048 | 0.007 | 0.004 | 0.30 | +0.01 | 1.00 | pass |
| 15 | 2048 | 0.004 | 0.002 | 0.28 | +0.01 | 1.00 | pass |
| 20 | 2048 | 0.002 | 0.001 | 0.28 | -0.01 | 1.00 | pass |

## 16 users, comb 2 (N = 512), windows w and w+8 both used

The errors of scenario `comb2` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.111 | 0.061 | 0.81 | +0.01 | 1.00 | pass |
| 0 | 2048 | 0.060 | 0.034 | 0.55 | +0.03 | 1.00 | pass |
| 5 | 2048 | 0.034 | 0.019 | 0.47 | +0.05 | 1.00 | pass |
| 10 | 2048 | 0.019 | 0.011 | 0.44 | +0.04 | 1.00 | pass |
| 15 | 2048 | 0.010 | 0.006 | 0.43 | +0.03 | 1.00 | pass |
| 20 | 2048 | 0.006 | 0.003 | 0.42 | -0.00 | 1.00 | pass |

## 16 users, comb 4 (N = 256)

The errors of scenario `comb4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.423 | 0.173 | 1.20 | +0.02 | 0.94 | SINR miss |
| 0 | 2048 | 0.191 | 0.097 | 0.87 | +0.04 | 1.00 | delay miss |
| 5 | 2048 | 0.102 | 0.055 | 0.72 | +0.08 | 1.00 | pass |
| 10 | 2048 | 0.063 | 0.031 | 0.67 | +0.02 | 1.00 | pass |
| 15 | 2048 | 0.041 | 0.017 | 0.66 | +0.02 | 1.00 | pass |
| 20 | 2048 | 0.032 | 0.010 | 0.65 | -0.06 | 1.00 | pass |

## 8 users with two ports each in windows w and w+8, N = 1,024

The errors of scenario `ports` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.028 | 0.015 | 0.37 | +0.00 | 1.00 | pass |
| 0 | 1024 | 0.015 | 0.009 | 0.26 | -0.00 | 1.00 | pass |
| 5 | 1024 | 0.009 | 0.005 | 0.23 | +0.01 | 1.00 | pass |
| 10 | 1024 | 0.005 | 0.003 | 0.21 | -0.01 | 1.00 | pass |
| 15 | 1024 | 0.003 | 0.002 | 0.20 | +0.01 | 1.00 | pass |
| 20 | 1024 | 0.002 | 0.001 | 0.21 | -0.02 | 1.00 | pass |

## 4 users with four ports each in windows w, w+4, w+8, w+12

The errors of scenario `ports4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 512 | 0.020 | 0.011 | 0.27 | +0.02 | 1.00 | pass |
| 0 | 512 | 0.012 | 0.006 | 0.18 | -0.00 | 1.00 | pass |
| 5 | 512 | 0.006 | 0.003 | 0.17 | +0.00 | 1.00 | pass |
| 10 | 512 | 0.003 | 0.002 | 0.15 | +0.00 | 1.00 | pass |
| 15 | 512 | 0.002 | 0.001 | 0.15 | +0.00 | 1.00 | pass |
| 20 | 512 | 0.001 | 0.001 | 0.14 | -0.02 | 1.00 | pass |

## 4-slot period with 72, 72, 72 and 576 REs, 8 users

The errors of scenario `mixed` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.150 | 0.051 | 0.81 | -0.06 | 0.99 | pass |
| 0 | 1024 | 0.113 | 0.029 | 0.65 | -0.04 | 1.00 | pass |
| 5 | 1024 | 0.103 | 0.016 | 0.53 | -0.10 | 1.00 | pass |
| 10 | 1024 | 0.098 | 0.009 | 0.52 | -0.12 | 1.00 | pass |
| 15 | 1024 | 0.096 | 0.005 | 0.53 | -0.20 | 1.00 | pass |
| 20 | 1024 | 0.096 | 0.003 | 0.64 | -0.41 | 1.00 | pass |

## 8 users, N = 144, four slots

The errors of scenario `narrow` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.467 | 0.205 | 0.94 | -0.01 | 0.68 | pass |
| 0 | 1024 | 0.236 | 0.116 | 0.64 | -0.03 | 1.00 | delay miss |
| 5 | 1024 | 0.129 | 0.065 | 0.56 | +0.04 | 1.00 | delay miss |
| 10 | 1024 | 0.074 | 0.037 | 0.53 | +0.01 | 1.00 | pass |
| 15 | 1024 | 0.051 | 0.021 | 0.50 | -0.02 | 1.00 | pass |
| 20 | 1024 | 0.040 | 0.012 | 0.49 | -0.04 | 1.00 | pass |

## Before and after

Two design choices were taken from this study. The pilot taper in ref_corr keeps the sidelobes of a user and of its neighbours out of the noise floor, and the noise-floor guard follows the narrowest pilot width of the period instead of N_eff. The SINR RMS error and bias (dB) without and with each choice are listed below.

| SINR (dB) | Untapered | Tapered | Guard from N_eff | Guard from narrowest N |
|---:|---:|---:|---:|---:|
| -5 | 0.47 (-0.08) | 0.56 (-0.00) | 0.80 (-0.35) | 0.81 (-0.06) |
| 0 | 0.44 (-0.25) | 0.39 (-0.00) | 0.94 (-0.77) | 0.65 (-0.04) |
| 5 | 0.98 (-0.80) | 0.32 (-0.00) | 2.07 (-1.94) | 0.53 (-0.10) |
| 10 | 2.35 (-2.01) | 0.30 (+0.01) | 4.36 (-4.22) | 0.52 (-0.12) |
| 15 | 4.87 (-4.36) | 0.28 (+0.01) | 8.03 (-7.89) | 0.53 (-0.20) |
| 20 | 8.30 (-7.71) | 0.28 (-0.01) | 12.47 (-12.34) | 0.64 (-0.41) |

## Full load and full scale

A 16-slot period of 44 symbols per 1 ms slot (704 updates per word) was run at 10 dB with the front end at 1448 LSB RMS, where a Gaussian signal clips about 4.6 % of the I and Q values. The shift rule gives sh = ceil(log2(704)) - 1 = 9. The largest word and the errors are listed below for the rule and for no shift.

| Shift | Largest word | Saturated words | Delay RMS (bins) | SINR RMS (dB) |
|---|---:|---:|---:|---:|
| 9 (rule) | 2^29.18 | 0 of 16 | 0.004 | 0.45 |
| 0 | 2^36.00 | 16 of 16 | 0.187 | 3.00 |

## Capture stamp error

These figures are computed, not simulated. The stamp does not enter the delay, which is referenced to the front end's FFT window, so the figures above hold for every slot setting in bins. The stamp's own error is listed below in bins for each slot setting and comb, as the RMS of its 5 ns quantization and the drift of a 100 ppm clock over one slot.

| Slot (ms) | Comb | Bin (ns) | 5 ns quantization RMS (bins) | 100 ppm over a slot (bins) |
|---:|---:|---:|---:|---:|
| 1.000 | 1 | 65.10 | 0.022 | 1.54 |
| 1.000 | 2 | 32.55 | 0.044 | 3.07 |
| 1.000 | 4 | 16.28 | 0.089 | 6.14 |
| 0.500 | 1 | 32.55 | 0.044 | 1.54 |
| 0.500 | 2 | 16.28 | 0.089 | 3.07 |
| 0.500 | 4 | 8.14 | 0.177 | 6.14 |
| 0.250 | 1 | 16.28 | 0.089 | 1.54 |
| 0.250 | 2 | 8.14 | 0.177 | 3.07 |
| 0.250 | 4 | 4.07 | 0.355 | 6.14 |
| 0.125 | 1 | 8.14 | 0.177 | 1.54 |
| 0.125 | 2 | 4.07 | 0.355 | 3.07 |
| 0.125 | 4 | 2.03 | 0.709 | 6.14 |

## Misses

The points below miss a bar.

| Scenario | SINR (dB) | Bar | Delay RMS (bins) | SINR RMS (dB) | Cause |
|---|---:|---|---:|---:|---|
| comb4 | -5 | SINR miss | 0.423 | 1.20 | noise of the peak bin, 256 REs over 1 symbol(s) |
| comb4 | 0 | delay miss | 0.191 | 0.87 | pilot of 256 REs over 1 symbol(s), untapered bound 0.097 bin |
| narrow | 0 | delay miss | 0.236 | 0.64 | pilot of 144 REs over 4 symbol(s), untapered bound 0.116 bin |
| narrow | 5 | delay miss | 0.129 | 0.56 | pilot of 144 REs over 4 symbol(s), untapered bound 0.065 bin |
