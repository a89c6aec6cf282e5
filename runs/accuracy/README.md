# Accuracy study

The bit-exact model was run on synthetic pilots by `make accuracy` at commit 40207a1, on 15 worker processes in 75 s. The scenarios and bars are fixed in `model/accuracy.py`. Each point accumulates whole periods of the listed scenario through ref_corr (with the taper), the transform, power combining, the per-user shift, the accumulator and the estimator.

The bound column is the Cramer-Rao bound of the delay for an untapered pilot of the scenario's widths and ports at the combined SINR of the row. The received pilot is not tapered, so this is the physical limit. The taper is applied in the receiver, and a peak search on the tapered profile cannot do better than 1.30 times that bound (the ratio sqrt(sum w^2 n^2 sum n^2) / sum w n^2 of the taper weights w about the pilot centre). That figure is listed as the tapered bound.

Every antenna sees additive white Gaussian noise and an independent complex Gaussian gain per user and port, fixed over the period. The front end quantizes each element to 12 bits with the composite signal at 512 LSB RMS (about 12 dB below full scale). Delays are uniform between bins 8 and 24 of the window. SINR is the per-RE SINR after combining the eight antennas, and the reference is the realized value of each period. The bars are a delay RMS error below 1/8 bin at 0 dB and above and an SINR RMS error below 1 dB from -5 to 20 dB.

Users of pilots narrower than 228 REs sit in every other window, so that no main lobe reaches a neighbour's window, and the pilot widths of 48 to 96 REs are run as one symbol and as a four-slot period.

## 16 users, N = 1,024, comb 1, one symbol

The errors of scenario `base` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.037 | 0.022 | 0.028 | 0.54 | -0.00 | 1.00 | pass |
| 0 | 2048 | 0.021 | 0.012 | 0.016 | 0.38 | -0.00 | 1.00 | pass |
| 5 | 2048 | 0.012 | 0.007 | 0.009 | 0.31 | -0.00 | 1.00 | pass |
| 10 | 2048 | 0.007 | 0.004 | 0.005 | 0.29 | +0.00 | 1.00 | pass |
| 15 | 2048 | 0.004 | 0.002 | 0.003 | 0.27 | -0.01 | 1.00 | pass |
| 20 | 2048 | 0.002 | 0.001 | 0.002 | 0.28 | -0.08 | 1.00 | pass |

## 16 users, comb 2 (N = 512), windows w and w+8 both used

The errors of scenario `comb2` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.095 | 0.061 | 0.080 | 0.77 | +0.02 | 1.00 | pass |
| 0 | 2048 | 0.052 | 0.034 | 0.045 | 0.53 | +0.03 | 1.00 | pass |
| 5 | 2048 | 0.029 | 0.019 | 0.025 | 0.45 | +0.05 | 1.00 | pass |
| 10 | 2048 | 0.016 | 0.011 | 0.014 | 0.42 | +0.03 | 1.00 | pass |
| 15 | 2048 | 0.009 | 0.006 | 0.008 | 0.41 | +0.00 | 1.00 | pass |
| 20 | 2048 | 0.006 | 0.003 | 0.004 | 0.41 | -0.09 | 1.00 | pass |

## 16 users, comb 4 (N = 256)

The errors of scenario `comb4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 2048 | 0.334 | 0.173 | 0.226 | 1.13 | +0.01 | 0.96 | SINR miss |
| 0 | 2048 | 0.144 | 0.097 | 0.127 | 0.83 | +0.03 | 1.00 | delay miss |
| 5 | 2048 | 0.076 | 0.055 | 0.071 | 0.69 | +0.07 | 1.00 | pass |
| 10 | 2048 | 0.044 | 0.031 | 0.040 | 0.64 | +0.01 | 1.00 | pass |
| 15 | 2048 | 0.025 | 0.017 | 0.023 | 0.63 | +0.00 | 1.00 | pass |
| 20 | 2048 | 0.015 | 0.010 | 0.013 | 0.63 | -0.10 | 1.00 | pass |

## 8 users with two ports each in windows w and w+8, N = 1,024

The errors of scenario `ports` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.025 | 0.015 | 0.020 | 0.36 | +0.01 | 1.00 | pass |
| 0 | 1024 | 0.014 | 0.009 | 0.011 | 0.25 | -0.00 | 1.00 | pass |
| 5 | 1024 | 0.008 | 0.005 | 0.006 | 0.22 | +0.01 | 1.00 | pass |
| 10 | 1024 | 0.004 | 0.003 | 0.004 | 0.20 | -0.01 | 1.00 | pass |
| 15 | 1024 | 0.003 | 0.002 | 0.002 | 0.19 | -0.02 | 1.00 | pass |
| 20 | 1024 | 0.002 | 0.001 | 0.001 | 0.21 | -0.09 | 1.00 | pass |

## 4 users with four ports each in windows w, w+4, w+8, w+12

The errors of scenario `ports4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 512 | 0.018 | 0.011 | 0.014 | 0.26 | +0.02 | 1.00 | pass |
| 0 | 512 | 0.011 | 0.006 | 0.008 | 0.18 | -0.00 | 1.00 | pass |
| 5 | 512 | 0.006 | 0.003 | 0.004 | 0.16 | +0.00 | 1.00 | pass |
| 10 | 512 | 0.003 | 0.002 | 0.003 | 0.15 | -0.01 | 1.00 | pass |
| 15 | 512 | 0.002 | 0.001 | 0.001 | 0.14 | -0.02 | 1.00 | pass |
| 20 | 512 | 0.001 | 0.001 | 0.001 | 0.16 | -0.09 | 1.00 | pass |

## 4-slot period with 72, 72, 72 and 576 REs, 8 users

The errors of scenario `mixed` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.082 | 0.051 | 0.067 | 0.77 | -0.04 | 1.00 | pass |
| 0 | 1024 | 0.047 | 0.029 | 0.037 | 0.62 | -0.02 | 1.00 | pass |
| 5 | 1024 | 0.028 | 0.016 | 0.021 | 0.51 | -0.07 | 1.00 | pass |
| 10 | 1024 | 0.020 | 0.009 | 0.012 | 0.49 | -0.08 | 1.00 | pass |
| 15 | 1024 | 0.018 | 0.005 | 0.007 | 0.49 | -0.11 | 1.00 | pass |
| 20 | 1024 | 0.017 | 0.003 | 0.004 | 0.50 | -0.15 | 1.00 | pass |

## 8 users, N = 144, four slots

The errors of scenario `narrow` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.318 | 0.205 | 0.267 | 0.88 | -0.02 | 0.76 | pass |
| 0 | 1024 | 0.166 | 0.116 | 0.150 | 0.60 | -0.03 | 1.00 | delay miss |
| 5 | 1024 | 0.091 | 0.065 | 0.085 | 0.53 | +0.03 | 1.00 | pass |
| 10 | 1024 | 0.051 | 0.037 | 0.048 | 0.50 | +0.00 | 1.00 | pass |
| 15 | 1024 | 0.032 | 0.021 | 0.027 | 0.47 | -0.04 | 1.00 | pass |
| 20 | 1024 | 0.020 | 0.012 | 0.015 | 0.47 | -0.09 | 1.00 | pass |

## 8 users, N = 48, one symbol

The errors of scenario `n48` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 10.094 | 2.135 | 2.780 | 3.19 | +0.16 | 0.14 | SINR miss |
| 0 | 1024 | 2.834 | 1.201 | 1.563 | 2.17 | +0.20 | 0.73 | delay miss, SINR miss |
| 5 | 1024 | 0.995 | 0.675 | 0.879 | 1.82 | +0.28 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.584 | 0.380 | 0.494 | 1.90 | +0.32 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.352 | 0.214 | 0.278 | 3.03 | +0.67 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.242 | 0.120 | 0.156 | 3.18 | +0.16 | 1.00 | delay miss, SINR miss |

## 8 users, N = 48, four-slot period

The errors of scenario `n48-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 3.274 | 1.068 | 1.390 | 1.85 | -0.05 | 0.03 | SINR miss |
| 0 | 1024 | 0.963 | 0.600 | 0.782 | 1.05 | +0.06 | 0.79 | delay miss, SINR miss |
| 5 | 1024 | 0.496 | 0.338 | 0.440 | 0.87 | +0.10 | 1.00 | delay miss |
| 10 | 1024 | 0.293 | 0.190 | 0.247 | 0.98 | +0.12 | 1.00 | delay miss |
| 15 | 1024 | 0.190 | 0.107 | 0.139 | 1.81 | +0.35 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.139 | 0.060 | 0.078 | 2.51 | -0.10 | 1.00 | delay miss, SINR miss |

## 8 users, N = 64, one symbol

The errors of scenario `n64` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 7.019 | 1.387 | 1.806 | 2.87 | +0.04 | 0.25 | SINR miss |
| 0 | 1024 | 1.212 | 0.780 | 1.015 | 2.01 | +0.20 | 0.87 | delay miss, SINR miss |
| 5 | 1024 | 0.672 | 0.439 | 0.571 | 1.62 | +0.22 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.382 | 0.247 | 0.321 | 1.45 | +0.21 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.230 | 0.139 | 0.181 | 1.38 | +0.17 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.173 | 0.078 | 0.102 | 1.48 | +0.17 | 1.00 | delay miss, SINR miss |

## 8 users, N = 64, four-slot period

The errors of scenario `n64-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 1.555 | 0.693 | 0.903 | 1.59 | +0.00 | 0.14 | SINR miss |
| 0 | 1024 | 0.640 | 0.390 | 0.508 | 1.01 | +0.05 | 0.91 | delay miss, SINR miss |
| 5 | 1024 | 0.326 | 0.219 | 0.285 | 0.79 | +0.05 | 1.00 | delay miss |
| 10 | 1024 | 0.183 | 0.123 | 0.161 | 0.70 | +0.02 | 1.00 | delay miss |
| 15 | 1024 | 0.126 | 0.069 | 0.090 | 0.71 | -0.00 | 1.00 | delay miss |
| 20 | 1024 | 0.095 | 0.039 | 0.051 | 0.76 | -0.00 | 1.00 | pass |

## 8 users, N = 72, one symbol

The errors of scenario `n72` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 6.588 | 1.162 | 1.513 | 2.78 | -0.04 | 0.30 | SINR miss |
| 0 | 1024 | 0.997 | 0.653 | 0.851 | 1.85 | +0.15 | 0.91 | delay miss, SINR miss |
| 5 | 1024 | 0.529 | 0.367 | 0.479 | 1.50 | +0.21 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.307 | 0.207 | 0.269 | 1.42 | +0.23 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.179 | 0.116 | 0.151 | 1.33 | +0.21 | 1.00 | delay miss, SINR miss |
| 20 | 1024 | 0.126 | 0.065 | 0.085 | 1.30 | +0.12 | 1.00 | delay miss, SINR miss |

## 8 users, N = 72, four-slot period

The errors of scenario `n72-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 1.067 | 0.581 | 0.757 | 1.43 | -0.00 | 0.20 | SINR miss |
| 0 | 1024 | 0.501 | 0.327 | 0.425 | 0.92 | +0.07 | 0.95 | delay miss |
| 5 | 1024 | 0.276 | 0.184 | 0.239 | 0.75 | +0.08 | 1.00 | delay miss |
| 10 | 1024 | 0.154 | 0.103 | 0.135 | 0.66 | +0.01 | 1.00 | delay miss |
| 15 | 1024 | 0.096 | 0.058 | 0.076 | 0.65 | +0.01 | 1.00 | pass |
| 20 | 1024 | 0.071 | 0.033 | 0.043 | 0.67 | -0.00 | 1.00 | pass |

## 8 users, N = 96, one symbol

The errors of scenario `n96` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 4.143 | 0.755 | 0.983 | 2.38 | -0.06 | 0.44 | SINR miss |
| 0 | 1024 | 0.641 | 0.424 | 0.553 | 1.62 | +0.10 | 0.97 | delay miss, SINR miss |
| 5 | 1024 | 0.331 | 0.239 | 0.311 | 1.40 | +0.18 | 1.00 | delay miss, SINR miss |
| 10 | 1024 | 0.191 | 0.134 | 0.175 | 1.27 | +0.18 | 1.00 | delay miss, SINR miss |
| 15 | 1024 | 0.117 | 0.075 | 0.098 | 1.26 | +0.12 | 1.00 | SINR miss |
| 20 | 1024 | 0.071 | 0.042 | 0.055 | 1.20 | +0.14 | 1.00 | SINR miss |

## 8 users, N = 96, four-slot period

The errors of scenario `n96-4` are listed below, over 128 periods per point.

| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| -5 | 1024 | 0.636 | 0.377 | 0.491 | 1.16 | -0.01 | 0.41 | SINR miss |
| 0 | 1024 | 0.315 | 0.212 | 0.276 | 0.81 | +0.09 | 0.99 | delay miss |
| 5 | 1024 | 0.180 | 0.119 | 0.155 | 0.65 | +0.05 | 1.00 | delay miss |
| 10 | 1024 | 0.102 | 0.067 | 0.087 | 0.63 | +0.04 | 1.00 | pass |
| 15 | 1024 | 0.058 | 0.038 | 0.049 | 0.61 | +0.01 | 1.00 | pass |
| 20 | 1024 | 0.041 | 0.021 | 0.028 | 0.62 | -0.01 | 1.00 | pass |

## Before and after

Two design choices were taken from this study. The pilot taper in ref_corr keeps the sidelobes of a user and of its neighbours out of the noise floor, and the noise-floor guard follows the narrowest pilot width of the period instead of N_eff. The SINR RMS error and bias (dB) without and with each choice are listed below. The later floor leakage weight and short interpolation span have their own run record, Floor Leakage and Interpolation Span.

| SINR (dB) | Untapered | Tapered | Guard from N_eff | Guard from narrowest N |
|---:|---:|---:|---:|---:|
| -5 | 0.47 (-0.08) | 0.54 (-0.00) | 0.75 (-0.34) | 0.77 (-0.04) |
| 0 | 0.44 (-0.25) | 0.38 (-0.00) | 0.93 (-0.77) | 0.62 (-0.02) |
| 5 | 0.98 (-0.80) | 0.31 (-0.00) | 2.09 (-1.97) | 0.51 (-0.07) |
| 10 | 2.35 (-2.01) | 0.29 (+0.00) | 4.42 (-4.30) | 0.49 (-0.08) |
| 15 | 4.87 (-4.36) | 0.27 (-0.01) | 8.14 (-8.01) | 0.49 (-0.11) |
| 20 | 8.30 (-7.71) | 0.28 (-0.08) | 12.58 (-12.47) | 0.50 (-0.15) |

## Taper and untapered pilots

The rows that miss a bar with the taper were also run without it, which is the best that any lighter taper can give. The delay RMS error (bins) and the SINR RMS error (dB) of both are listed below, over the same periods.

| Scenario | SINR (dB) | Delay, kaiser | Delay, none | SINR, kaiser | SINR, none |
|---|---:|---:|---:|---:|---:|
| comb4 | -5 | 0.334 | 0.955 | 1.13 | 0.91 |
| comb4 | 0 | 0.144 | 0.109 | 0.83 | 0.75 |
| comb4 | 5 | 0.076 | 0.064 | 0.69 | 1.44 |
| comb4 | 10 | 0.044 | 0.041 | 0.64 | 3.43 |
| comb4 | 15 | 0.025 | 0.030 | 0.63 | 6.74 |
| comb4 | 20 | 0.015 | 0.027 | 0.63 | 10.99 |
| narrow | -5 | 0.318 | 0.249 | 0.88 | 0.66 |
| narrow | 0 | 0.166 | 0.136 | 0.60 | 0.57 |
| narrow | 5 | 0.091 | 0.081 | 0.53 | 1.16 |
| narrow | 10 | 0.051 | 0.055 | 0.50 | 2.75 |
| narrow | 15 | 0.032 | 0.047 | 0.47 | 5.67 |
| narrow | 20 | 0.020 | 0.039 | 0.47 | 9.69 |

## Full load and full scale

A 16-slot period of 44 symbols per 1 ms slot (704 updates per word) was run at 10 dB with the front end at 1448 LSB RMS, where a Gaussian signal clips about 4.6 % of the I and Q values. The shift rule gives sh = ceil(log2(704)) - 1 = 9. The largest word and the errors are listed below for the rule and for no shift.

| Shift | Largest word | Saturated words | Delay RMS (bins) | SINR RMS (dB) |
|---|---:|---:|---:|---:|
| 9 (rule) | 2^29.42 | 0 of 16 | 0.004 | 0.45 |
| 0 | 2^36.00 | 16 of 16 | 0.189 | 3.51 |

## Isolation between windows

These figures are computed from the taper ROM, not simulated. Peaks sit between bins 8 and 24 of their windows, and users are placed in the nearest occupied windows on both sides at equal power and 20 dB. The level is the highest kernel power at the nearest bin of a neighbouring occupied window or beyond, relative to the peak. The rises are those of a user's noise floor caused by its two neighbours and by its own kernel beyond the guard (widths of 128 and more, below which the leakage weight removes it), at the worst placement and fraction. The limit of the neighbour rise is 0.75 dB. The worst figures of each band of widths are listed below.

| N | Spacing | Taper | Level at nearest bin (dB) | Neighbour rise (dB) | Own rise (dB) |
|---|---:|---|---:|---:|---:|
| 5 to 10 | 8 | kaiser | -41.1 | 0.03 | - |
| 11 to 28 | 4 | kaiser | -37.8 | 0.07 | - |
| 29 to 47 | 2 | kaiser | -36.8 | 0.17 | - |
| 48 to 127 | 2 | kaiser | -44.0 | 0.05 | - |
| 128 to 227 | 2 | kaiser | -52.5 | 0.02 | 0.16 |
| 228 to 255 | 1 | kaiser | -36.7 | 0.19 | 0.10 |
| 256 to 511 | 1 | kaiser | -37.8 | 0.17 | 0.10 |
| 512 to 1024 | 1 | kaiser | -45.8 | 0.05 | 0.12 |
| 5 to 10 | 8 | none | -14.0 | 6.87 | - |
| 11 to 28 | 4 | none | -17.1 | 7.19 | - |
| 29 to 47 | 2 | none | -17.7 | 8.62 | - |
| 48 to 127 | 2 | none | -20.7 | 6.39 | - |
| 128 to 227 | 2 | none | -29.4 | 3.01 | 10.49 |
| 228 to 255 | 1 | none | -17.8 | 9.08 | 9.35 |
| 256 to 511 | 1 | none | -17.8 | 8.81 | 10.12 |
| 512 to 1024 | 1 | none | -23.0 | 6.02 | 11.03 |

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
| comb4 | -5 | SINR miss | 0.334 | 1.13 | noise, floor from 49 independent looks (0.62 dB RMS alone) |
| comb4 | 0 | delay miss | 0.144 | 0.83 | tapered bound 0.127 bin above the bar |
| narrow | 0 | delay miss | 0.166 | 0.60 | tapered bound 0.150 bin above the bar |
| n48 | -5 | SINR miss | 10.094 | 3.19 | noise, floor from 9 independent looks (1.42 dB RMS alone) |
| n48 | 0 | delay miss, SINR miss | 2.834 | 2.17 | bound 1.201 bin above the bar, noise, floor from 9 independent looks (1.42 dB RMS alone) |
| n48 | 5 | delay miss, SINR miss | 0.995 | 1.82 | bound 0.675 bin above the bar, noise, floor from 9 independent looks (1.42 dB RMS alone) |
| n48 | 10 | delay miss, SINR miss | 0.584 | 1.90 | bound 0.380 bin above the bar, noise, floor from 9 independent looks (1.42 dB RMS alone) |
| n48 | 15 | delay miss, SINR miss | 0.352 | 3.03 | bound 0.214 bin above the bar, noise, floor from 9 independent looks (1.42 dB RMS alone), leakage weight varies by 14 % with the fraction and moves the floor by up to 0.28 times itself |
| n48 | 20 | delay miss, SINR miss | 0.242 | 3.18 | tapered bound 0.156 bin above the bar, noise, floor from 9 independent looks (1.42 dB RMS alone), leakage weight varies by 14 % with the fraction and moves the floor by up to 0.88 times itself |
| n48-4 | -5 | SINR miss | 3.274 | 1.85 | noise, floor from 38 independent looks (0.71 dB RMS alone) |
| n48-4 | 0 | delay miss, SINR miss | 0.963 | 1.05 | bound 0.600 bin above the bar, noise, floor from 38 independent looks (0.71 dB RMS alone) |
| n48-4 | 5 | delay miss | 0.496 | 0.87 | bound 0.338 bin above the bar |
| n48-4 | 10 | delay miss | 0.293 | 0.98 | bound 0.190 bin above the bar |
| n48-4 | 15 | delay miss, SINR miss | 0.190 | 1.81 | tapered bound 0.139 bin above the bar, noise, floor from 38 independent looks (0.71 dB RMS alone), leakage weight varies by 14 % with the fraction and moves the floor by up to 0.28 times itself |
| n48-4 | 20 | delay miss, SINR miss | 0.139 | 2.51 | 1.78 times the tapered bound 0.078 bin, noise, floor from 38 independent looks (0.71 dB RMS alone), leakage weight varies by 14 % with the fraction and moves the floor by up to 0.88 times itself |
| n64 | -5 | SINR miss | 7.019 | 2.87 | noise, floor from 10 independent looks (1.34 dB RMS alone) |
| n64 | 0 | delay miss, SINR miss | 1.212 | 2.01 | bound 0.780 bin above the bar, noise, floor from 10 independent looks (1.34 dB RMS alone) |
| n64 | 5 | delay miss, SINR miss | 0.672 | 1.62 | bound 0.439 bin above the bar, noise, floor from 10 independent looks (1.34 dB RMS alone) |
| n64 | 10 | delay miss, SINR miss | 0.382 | 1.45 | bound 0.247 bin above the bar, noise, floor from 10 independent looks (1.34 dB RMS alone) |
| n64 | 15 | delay miss, SINR miss | 0.230 | 1.38 | bound 0.139 bin above the bar, noise, floor from 10 independent looks (1.34 dB RMS alone) |
| n64 | 20 | delay miss, SINR miss | 0.173 | 1.48 | 1.70 times the tapered bound 0.102 bin, noise, floor from 10 independent looks (1.34 dB RMS alone) |
| n64-4 | -5 | SINR miss | 1.555 | 1.59 | noise, floor from 42 independent looks (0.67 dB RMS alone) |
| n64-4 | 0 | delay miss, SINR miss | 0.640 | 1.01 | bound 0.390 bin above the bar, noise, floor from 42 independent looks (0.67 dB RMS alone) |
| n64-4 | 5 | delay miss | 0.326 | 0.79 | bound 0.219 bin above the bar |
| n64-4 | 10 | delay miss | 0.183 | 0.70 | tapered bound 0.161 bin above the bar |
| n64-4 | 15 | delay miss | 0.126 | 0.71 | 1.40 times the tapered bound 0.090 bin |
| n72 | -5 | SINR miss | 6.588 | 2.78 | noise, floor from 11 independent looks (1.31 dB RMS alone) |
| n72 | 0 | delay miss, SINR miss | 0.997 | 1.85 | bound 0.653 bin above the bar, noise, floor from 11 independent looks (1.31 dB RMS alone) |
| n72 | 5 | delay miss, SINR miss | 0.529 | 1.50 | bound 0.367 bin above the bar, noise, floor from 11 independent looks (1.31 dB RMS alone) |
| n72 | 10 | delay miss, SINR miss | 0.307 | 1.42 | bound 0.207 bin above the bar, noise, floor from 11 independent looks (1.31 dB RMS alone) |
| n72 | 15 | delay miss, SINR miss | 0.179 | 1.33 | tapered bound 0.151 bin above the bar, noise, floor from 11 independent looks (1.31 dB RMS alone) |
| n72 | 20 | delay miss, SINR miss | 0.126 | 1.30 | 1.48 times the tapered bound 0.085 bin, noise, floor from 11 independent looks (1.31 dB RMS alone) |
| n72-4 | -5 | SINR miss | 1.067 | 1.43 | noise, floor from 44 independent looks (0.65 dB RMS alone) |
| n72-4 | 0 | delay miss | 0.501 | 0.92 | bound 0.327 bin above the bar |
| n72-4 | 5 | delay miss | 0.276 | 0.75 | bound 0.184 bin above the bar |
| n72-4 | 10 | delay miss | 0.154 | 0.66 | tapered bound 0.135 bin above the bar |
| n96 | -5 | SINR miss | 4.143 | 2.38 | noise, floor from 13 independent looks (1.20 dB RMS alone) |
| n96 | 0 | delay miss, SINR miss | 0.641 | 1.62 | bound 0.424 bin above the bar, noise, floor from 13 independent looks (1.20 dB RMS alone) |
| n96 | 5 | delay miss, SINR miss | 0.331 | 1.40 | bound 0.239 bin above the bar, noise, floor from 13 independent looks (1.20 dB RMS alone) |
| n96 | 10 | delay miss, SINR miss | 0.191 | 1.27 | bound 0.134 bin above the bar, noise, floor from 13 independent looks (1.20 dB RMS alone) |
| n96 | 15 | SINR miss | 0.117 | 1.26 | noise, floor from 13 independent looks (1.20 dB RMS alone) |
| n96 | 20 | SINR miss | 0.071 | 1.20 | noise, floor from 13 independent looks (1.20 dB RMS alone) |
| n96-4 | -5 | SINR miss | 0.636 | 1.16 | noise, floor from 52 independent looks (0.60 dB RMS alone) |
| n96-4 | 0 | delay miss | 0.315 | 0.81 | bound 0.212 bin above the bar |
| n96-4 | 5 | delay miss | 0.180 | 0.65 | tapered bound 0.155 bin above the bar |
