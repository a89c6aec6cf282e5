# Accuracy study

The bit-exact model was run on synthetic pilots by `make accuracy` at commit 7b60d61, on 15 worker processes in 59 s. The scenarios and bars are fixed in `model/accuracy.py`. Each point accumulates whole periods of the listed scenario through ref_corr (with the taper), the transform, power combining, the per-user shift, the accumulator and the estimator.

The bound column is the Cramer-Rao bound of the delay for an untapered pilot of the scenario's widths and ports at the combined SINR of the row. The received pilot is not tapered, so this is the physical limit. The taper is applied in the receiver, and a peak search on the tapered profile cannot do better than 1.53 times that bound (the ratio sqrt(sum w^2 n^2 sum n^2) / sum w n^2 of the taper weights w about the pilot centre). That figure is listed as the tapered bound.

Every antenna sees additive white Gaussian noise and an independent complex Gaussian gain per user and port, fixed over the period. The front end quantizes each element to 12 bits with the composite signal at 512 LSB RMS (about 12 dB below full scale). Delays are uniform between bins 8 and 24 of the window. SINR is the per-RE SINR after combining the eight antennas, and the reference is the realized value of each period. The bars are a delay RMS error below 1/8 bin at 0 dB and above and an SINR RMS error below 1 dB from -5 to 20 dB.

The tapered main lobe spans 2,048/N bins on each side of a peak. Below N = 256 the users therefore sit in every other window, so that no lobe reaches a neighbour's window, and the pilot widths of 48 to 96 REs are run as one symbol and as a four-slot period.

## 16 users, N = 1,024, comb 1, one symbol

The errors of scenario `base` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.042 | 0.022 | 0.033 | 0.56 | -0.00 | 1.00 | pass |
| 0 | 2048 | 0.023 | 0.012 | 0.019 | 0.39 | -0.00 | 1.00 | pass |
| 5 | 2048 | 0.013 | 0.007 | 0.010 | 0.32 | -0.00 | 1.00 | pass |
| 10 | 2048 | 0.007 | 0.004 | 0.006 | 0.30 | +0.01 | 1.00 | pass |
| 15 | 2048 | 0.004 | 0.002 | 0.003 | 0.28 | +0.01 | 1.00 | pass |
| 20 | 2048 | 0.002 | 0.001 | 0.002 | 0.28 | -0.01 | 1.00 | pass |

## 16 users, comb 2 (N = 512), windows w and w+8 both used

The errors of scenario `comb2` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.111 | 0.061 | 0.094 | 0.81 | +0.01 | 1.00 | pass |
| 0 | 2048 | 0.060 | 0.034 | 0.053 | 0.55 | +0.03 | 1.00 | pass |
| 5 | 2048 | 0.034 | 0.019 | 0.030 | 0.47 | +0.05 | 1.00 | pass |
| 10 | 2048 | 0.019 | 0.011 | 0.017 | 0.44 | +0.04 | 1.00 | pass |
| 15 | 2048 | 0.010 | 0.006 | 0.009 | 0.43 | +0.03 | 1.00 | pass |
| 20 | 2048 | 0.006 | 0.003 | 0.005 | 0.42 | -0.00 | 1.00 | pass |

## 16 users, comb 4 (N = 256)

The errors of scenario `comb4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.379 | 0.173 | 0.265 | 1.20 | +0.01 | 0.94 | SINR miss |
| 0 | 2048 | 0.169 | 0.097 | 0.149 | 0.87 | +0.04 | 1.00 | delay miss |
| 5 | 2048 | 0.089 | 0.055 | 0.084 | 0.72 | +0.07 | 1.00 | pass |
| 10 | 2048 | 0.051 | 0.031 | 0.047 | 0.67 | +0.01 | 1.00 | pass |
| 15 | 2048 | 0.029 | 0.017 | 0.027 | 0.66 | +0.01 | 1.00 | pass |
| 20 | 2048 | 0.017 | 0.010 | 0.015 | 0.66 | -0.06 | 1.00 | pass |

## 8 users with two ports each in windows w and w+8, N = 1,024

The errors of scenario `ports` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.028 | 0.015 | 0.023 | 0.37 | +0.00 | 1.00 | pass |
| 0 | 1024 | 0.015 | 0.009 | 0.013 | 0.26 | -0.00 | 1.00 | pass |
| 5 | 1024 | 0.009 | 0.005 | 0.007 | 0.23 | +0.01 | 1.00 | pass |
| 10 | 1024 | 0.005 | 0.003 | 0.004 | 0.21 | -0.01 | 1.00 | pass |
| 15 | 1024 | 0.003 | 0.002 | 0.002 | 0.20 | +0.01 | 1.00 | pass |
| 20 | 1024 | 0.002 | 0.001 | 0.001 | 0.21 | -0.02 | 1.00 | pass |

## 4 users with four ports each in windows w, w+4, w+8, w+12

The errors of scenario `ports4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 512 | 0.020 | 0.011 | 0.017 | 0.27 | +0.02 | 1.00 | pass |
| 0 | 512 | 0.012 | 0.006 | 0.009 | 0.18 | -0.00 | 1.00 | pass |
| 5 | 512 | 0.006 | 0.003 | 0.005 | 0.17 | +0.00 | 1.00 | pass |
| 10 | 512 | 0.003 | 0.002 | 0.003 | 0.15 | +0.00 | 1.00 | pass |
| 15 | 512 | 0.002 | 0.001 | 0.002 | 0.15 | +0.00 | 1.00 | pass |
| 20 | 512 | 0.001 | 0.001 | 0.001 | 0.14 | -0.02 | 1.00 | pass |

## 4-slot period with 72, 72, 72 and 576 REs, 8 users

The errors of scenario `mixed` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.094 | 0.051 | 0.078 | 0.80 | -0.02 | 0.99 | pass |
| 0 | 1024 | 0.052 | 0.029 | 0.044 | 0.65 | +0.00 | 1.00 | pass |
| 5 | 1024 | 0.030 | 0.016 | 0.025 | 0.52 | -0.06 | 1.00 | pass |
| 10 | 1024 | 0.020 | 0.009 | 0.014 | 0.51 | -0.08 | 1.00 | pass |
| 15 | 1024 | 0.016 | 0.005 | 0.008 | 0.52 | -0.17 | 1.00 | pass |
| 20 | 1024 | 0.014 | 0.003 | 0.004 | 0.62 | -0.38 | 1.00 | pass |

## 8 users, N = 144, four slots

The errors of scenario `narrow` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.382 | 0.205 | 0.314 | 0.94 | -0.02 | 0.68 | pass |
| 0 | 1024 | 0.196 | 0.116 | 0.177 | 0.64 | -0.03 | 1.00 | delay miss |
| 5 | 1024 | 0.107 | 0.065 | 0.099 | 0.56 | +0.03 | 1.00 | pass |
| 10 | 1024 | 0.060 | 0.037 | 0.056 | 0.53 | +0.01 | 1.00 | pass |
| 15 | 1024 | 0.037 | 0.021 | 0.031 | 0.50 | -0.02 | 1.00 | pass |
| 20 | 1024 | 0.024 | 0.012 | 0.018 | 0.49 | -0.04 | 1.00 | pass |

## 8 users, N = 48, one symbol

The errors of scenario `n48` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 11.519 | 2.135 | 3.268 | 3.34 | +0.25 | 0.13 | SINR miss |
| 0 | 1024 | 3.174 | 1.201 | 1.838 | 2.29 | +0.26 | 0.69 | delay miss, SINR miss |
| 5 | 1024 | 1.167 | 0.675 | 1.033 | 2.00 | +0.35 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.700 | 0.380 | 0.581 | 2.56 | +0.54 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.415 | 0.214 | 0.327 | 3.17 | +0.61 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.288 | 0.120 | 0.184 | 3.01 | -0.92 | 1.00 | delay miss, SINR miss |

## 8 users, N = 48, four-slot period

The errors of scenario `n48-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 3.888 | 1.068 | 1.634 | 1.94 | -0.04 | 0.02 | SINR miss |
| 0 | 1024 | 1.149 | 0.600 | 0.919 | 1.10 | +0.06 | 0.72 | delay miss, SINR miss |
| 5 | 1024 | 0.596 | 0.338 | 0.517 | 0.94 | +0.10 | 1.00 | delay miss |
| 10 | 1024 | 0.347 | 0.190 | 0.291 | 1.30 | +0.19 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.226 | 0.107 | 0.163 | 2.19 | +0.37 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.165 | 0.060 | 0.092 | 2.60 | -1.05 | 1.00 | delay miss, SINR miss |

## 8 users, N = 64, one symbol

The errors of scenario `n64` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 7.696 | 1.387 | 2.122 | 3.03 | +0.08 | 0.21 | SINR miss |
| 0 | 1024 | 1.456 | 0.780 | 1.194 | 2.09 | +0.22 | 0.84 | delay miss, SINR miss |
| 5 | 1024 | 0.777 | 0.439 | 0.671 | 1.66 | +0.23 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.429 | 0.247 | 0.377 | 1.50 | +0.24 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.243 | 0.139 | 0.212 | 1.52 | +0.22 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.167 | 0.078 | 0.119 | 2.11 | +0.39 | 1.00 | delay miss, SINR miss |

## 8 users, N = 64, four-slot period

The errors of scenario `n64-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 2.384 | 0.693 | 1.061 | 1.69 | +0.00 | 0.09 | SINR miss |
| 0 | 1024 | 0.766 | 0.390 | 0.597 | 1.05 | +0.05 | 0.88 | delay miss, SINR miss |
| 5 | 1024 | 0.384 | 0.219 | 0.336 | 0.80 | +0.05 | 1.00 | delay miss |
| 10 | 1024 | 0.206 | 0.123 | 0.189 | 0.72 | +0.03 | 1.00 | delay miss |
| 15 | 1024 | 0.134 | 0.069 | 0.106 | 0.80 | +0.04 | 1.00 | delay miss |
| 20 | 1024 | 0.093 | 0.039 | 0.060 | 1.24 | +0.12 | 1.00 | SINR miss |

## 8 users, N = 72, one symbol

The errors of scenario `n72` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 7.016 | 1.162 | 1.779 | 2.89 | -0.01 | 0.26 | SINR miss |
| 0 | 1024 | 1.196 | 0.653 | 1.000 | 1.94 | +0.16 | 0.88 | delay miss, SINR miss |
| 5 | 1024 | 0.621 | 0.367 | 0.562 | 1.54 | +0.22 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.350 | 0.207 | 0.316 | 1.45 | +0.24 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.197 | 0.116 | 0.178 | 1.37 | +0.23 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.120 | 0.065 | 0.100 | 1.43 | +0.19 | 1.00 | SINR miss |

## 8 users, N = 72, four-slot period

The errors of scenario `n72-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 1.282 | 0.581 | 0.889 | 1.53 | -0.01 | 0.15 | SINR miss |
| 0 | 1024 | 0.600 | 0.327 | 0.500 | 0.96 | +0.07 | 0.93 | delay miss |
| 5 | 1024 | 0.327 | 0.184 | 0.281 | 0.77 | +0.08 | 1.00 | delay miss |
| 10 | 1024 | 0.176 | 0.103 | 0.158 | 0.68 | +0.01 | 1.00 | delay miss |
| 15 | 1024 | 0.104 | 0.058 | 0.089 | 0.69 | +0.03 | 1.00 | pass |
| 20 | 1024 | 0.074 | 0.033 | 0.050 | 0.75 | +0.05 | 1.00 | pass |

## 8 users, N = 96, one symbol

The errors of scenario `n96` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 4.638 | 0.755 | 1.155 | 2.51 | -0.07 | 0.37 | SINR miss |
| 0 | 1024 | 0.769 | 0.424 | 0.650 | 1.71 | +0.10 | 0.96 | delay miss, SINR miss |
| 5 | 1024 | 0.381 | 0.239 | 0.365 | 1.45 | +0.18 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.221 | 0.134 | 0.205 | 1.31 | +0.19 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.134 | 0.075 | 0.116 | 1.31 | +0.12 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.078 | 0.042 | 0.065 | 1.27 | +0.19 | 1.00 | SINR miss |

## 8 users, N = 96, four-slot period

The errors of scenario `n96-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.761 | 0.377 | 0.578 | 1.24 | -0.01 | 0.32 | SINR miss |
| 0 | 1024 | 0.375 | 0.212 | 0.325 | 0.84 | +0.09 | 0.98 | delay miss |
| 5 | 1024 | 0.209 | 0.119 | 0.183 | 0.67 | +0.05 | 1.00 | delay miss |
| 10 | 1024 | 0.117 | 0.067 | 0.103 | 0.65 | +0.04 | 1.00 | pass |
| 15 | 1024 | 0.064 | 0.038 | 0.058 | 0.64 | +0.02 | 1.00 | pass |
| 20 | 1024 | 0.043 | 0.021 | 0.032 | 0.65 | +0.00 | 1.00 | pass |

## Before and after

Two design choices were taken from this study. The pilot taper in ref_corr keeps the sidelobes of a user and of its neighbours out of the noise floor, and the noise-floor guard follows the narrowest pilot width of the period instead of N_eff. The SINR RMS error and bias (dB) without and with each choice are listed below. The later floor leakage weight and short interpolation span have their own run record, Floor Leakage and Interpolation Span.

| SINR (dB) | Untapered | Tapered | Guard from N_eff | Guard from narrowest N |
|---:|---:|---:|---:|---:|
| -5 | 0.47 (-0.08) | 0.56 (-0.00) | 0.78 (-0.31) | 0.80 (-0.02) |
| 0 | 0.44 (-0.25) | 0.39 (-0.00) | 0.91 (-0.73) | 0.65 (+0.00) |
| 5 | 0.98 (-0.80) | 0.32 (-0.00) | 2.03 (-1.91) | 0.52 (-0.06) |
| 10 | 2.35 (-2.01) | 0.30 (+0.01) | 4.32 (-4.19) | 0.51 (-0.08) |
| 15 | 4.87 (-4.36) | 0.28 (+0.01) | 8.00 (-7.85) | 0.52 (-0.17) |
| 20 | 8.30 (-7.71) | 0.28 (-0.01) | 12.43 (-12.31) | 0.62 (-0.38) |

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
| comb4 | -5 | SINR miss | 0.379 | 1.20 | noise, floor from 45 independent looks (0.64 dB RMS alone) |
| comb4 | 0 | delay miss | 0.169 | 0.87 | tapered bound 0.149 bin above the bar |
| narrow | 0 | delay miss | 0.196 | 0.64 | tapered bound 0.177 bin above the bar |
| n48 | -5 | SINR miss | 11.519 | 3.34 | noise, floor from 9 independent looks (1.43 dB RMS alone) |
| n48 | 0 | delay miss, SINR miss | 3.174 | 2.29 | bound 1.201 bin above the bar, noise, floor from 9 independent looks (1.43 dB RMS alone) |
| n48 | 5 | delay miss, SINR miss | 1.167 | 2.00 | bound 0.675 bin above the bar, noise, floor from 9 independent looks (1.43 dB RMS alone) |
| n48 | 10 | delay miss, SINR miss | 0.700 | 2.56 | bound 0.380 bin above the bar, noise, floor from 9 independent looks (1.43 dB RMS alone) |
| n48 | 15 | delay miss, SINR miss | 0.415 | 3.17 | bound 0.214 bin above the bar, noise, floor from 9 independent looks (1.43 dB RMS alone), leakage weight varies by 12 % with the fraction and moves the floor by up to 0.45 times itself |
| n48 | 20 | delay miss, SINR miss | 0.288 | 3.01 | tapered bound 0.184 bin above the bar, noise, floor from 9 independent looks (1.43 dB RMS alone), leakage weight varies by 12 % with the fraction and moves the floor by up to 1.41 times itself |
| n48-4 | -5 | SINR miss | 3.888 | 1.94 | noise, floor from 37 independent looks (0.72 dB RMS alone) |
| n48-4 | 0 | delay miss, SINR miss | 1.149 | 1.10 | bound 0.600 bin above the bar, noise, floor from 37 independent looks (0.72 dB RMS alone) |
| n48-4 | 5 | delay miss | 0.596 | 0.94 | bound 0.338 bin above the bar |
| n48-4 | 10 | delay miss, SINR miss | 0.347 | 1.30 | bound 0.190 bin above the bar, noise, floor from 37 independent looks (0.72 dB RMS alone) |
| n48-4 | 15 | delay miss, SINR miss | 0.226 | 2.19 | tapered bound 0.163 bin above the bar, noise, floor from 37 independent looks (0.72 dB RMS alone), leakage weight varies by 12 % with the fraction and moves the floor by up to 0.45 times itself |
| n48-4 | 20 | delay miss, SINR miss | 0.165 | 2.60 | 1.79 times the tapered bound 0.092 bin, noise, floor from 37 independent looks (0.72 dB RMS alone), leakage weight varies by 12 % with the fraction and moves the floor by up to 1.41 times itself |
| n64 | -5 | SINR miss | 7.696 | 3.03 | noise, floor from 10 independent looks (1.37 dB RMS alone) |
| n64 | 0 | delay miss, SINR miss | 1.456 | 2.09 | bound 0.780 bin above the bar, noise, floor from 10 independent looks (1.37 dB RMS alone) |
| n64 | 5 | delay miss, SINR miss | 0.777 | 1.66 | bound 0.439 bin above the bar, noise, floor from 10 independent looks (1.37 dB RMS alone) |
| n64 | 10 | delay miss, SINR miss | 0.429 | 1.50 | bound 0.247 bin above the bar, noise, floor from 10 independent looks (1.37 dB RMS alone) |
| n64 | 15 | delay miss, SINR miss | 0.243 | 1.52 | bound 0.139 bin above the bar, noise, floor from 10 independent looks (1.37 dB RMS alone) |
| n64 | 20 | delay miss, SINR miss | 0.167 | 2.11 | 1.40 times the tapered bound 0.119 bin, noise, floor from 10 independent looks (1.37 dB RMS alone), leakage weight varies by 25 % with the fraction and moves the floor by up to 0.29 times itself |
| n64-4 | -5 | SINR miss | 2.384 | 1.69 | noise, floor from 40 independent looks (0.68 dB RMS alone) |
| n64-4 | 0 | delay miss, SINR miss | 0.766 | 1.05 | bound 0.390 bin above the bar, noise, floor from 40 independent looks (0.68 dB RMS alone) |
| n64-4 | 5 | delay miss | 0.384 | 0.80 | bound 0.219 bin above the bar |
| n64-4 | 10 | delay miss | 0.206 | 0.72 | tapered bound 0.189 bin above the bar |
| n64-4 | 15 | delay miss | 0.134 | 0.80 | 1.27 times the tapered bound 0.106 bin |
| n64-4 | 20 | SINR miss | 0.093 | 1.24 | noise, floor from 40 independent looks (0.68 dB RMS alone), leakage weight varies by 25 % with the fraction and moves the floor by up to 0.29 times itself |
| n72 | -5 | SINR miss | 7.016 | 2.89 | noise, floor from 11 independent looks (1.33 dB RMS alone) |
| n72 | 0 | delay miss, SINR miss | 1.196 | 1.94 | bound 0.653 bin above the bar, noise, floor from 11 independent looks (1.33 dB RMS alone) |
| n72 | 5 | delay miss, SINR miss | 0.621 | 1.54 | bound 0.367 bin above the bar, noise, floor from 11 independent looks (1.33 dB RMS alone) |
| n72 | 10 | delay miss, SINR miss | 0.350 | 1.45 | bound 0.207 bin above the bar, noise, floor from 11 independent looks (1.33 dB RMS alone) |
| n72 | 15 | delay miss, SINR miss | 0.197 | 1.37 | tapered bound 0.178 bin above the bar, noise, floor from 11 independent looks (1.33 dB RMS alone) |
| n72 | 20 | SINR miss | 0.120 | 1.43 | noise, floor from 11 independent looks (1.33 dB RMS alone) |
| n72-4 | -5 | SINR miss | 1.282 | 1.53 | noise, floor from 42 independent looks (0.67 dB RMS alone) |
| n72-4 | 0 | delay miss | 0.600 | 0.96 | bound 0.327 bin above the bar |
| n72-4 | 5 | delay miss | 0.327 | 0.77 | bound 0.184 bin above the bar |
| n72-4 | 10 | delay miss | 0.176 | 0.68 | tapered bound 0.158 bin above the bar |
| n96 | -5 | SINR miss | 4.638 | 2.51 | noise, floor from 12 independent looks (1.24 dB RMS alone) |
| n96 | 0 | delay miss, SINR miss | 0.769 | 1.71 | bound 0.424 bin above the bar, noise, floor from 12 independent looks (1.24 dB RMS alone) |
| n96 | 5 | delay miss, SINR miss | 0.381 | 1.45 | bound 0.239 bin above the bar, noise, floor from 12 independent looks (1.24 dB RMS alone) |
| n96 | 10 | delay miss, SINR miss | 0.221 | 1.31 | bound 0.134 bin above the bar, noise, floor from 12 independent looks (1.24 dB RMS alone) |
| n96 | 15 | delay miss, SINR miss | 0.134 | 1.31 | 1.16 times the tapered bound 0.116 bin, noise, floor from 12 independent looks (1.24 dB RMS alone) |
| n96 | 20 | SINR miss | 0.078 | 1.27 | noise, floor from 12 independent looks (1.24 dB RMS alone) |
| n96-4 | -5 | SINR miss | 0.761 | 1.24 | noise, floor from 49 independent looks (0.62 dB RMS alone) |
| n96-4 | 0 | delay miss | 0.375 | 0.84 | bound 0.212 bin above the bar |
| n96-4 | 5 | delay miss | 0.209 | 0.67 | tapered bound 0.183 bin above the bar |
