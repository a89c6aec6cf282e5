# Kaiser Taper

## 1 Cause

The accuracy study at 7b60d61 missed 46 points. Three of them have an
untapered delay bound below the bars but missed with the Hann taper.

```
| comb4  |  0 | delay miss | 0.169 | 0.87 | tapered bound 0.149 bin above the bar |
| comb4  | -5 | SINR miss  | 0.379 | 1.20 | noise, floor from 45 independent looks (0.64 dB RMS alone) |
| narrow |  0 | delay miss | 0.196 | 0.64 | tapered bound 0.177 bin above the bar |
```

A peak search on the Hann-tapered profile cannot do better than 1.53 times
the untapered bound, and the estimator added about 14 % to that. Comb 4 at
0 dB needs a taper loss below about 0.125 / (1.14 x 0.097) = 1.13. For N = 144
over four slots even the untapered pilot measured 0.136 bin, so no taper can
bring that row under the bar.

## 2 Lighter Tapers

The taper is there to keep the sidelobes of a user out of its neighbours'
noise floor. That isolation is now a requirement of the lane specification:
at 20 dB with equal powers, the users of the nearest occupied windows may
raise a user's floor by at most 0.75 dB, for every N from 1 to 1,024.
`isolation_bands` in `model/accuracy.py` gives the worst rise over all N.
The Kaiser family was computed by hand with it at f88247e, setting
`KAISER_BETA` before the first call. The results are listed below.

| Taper | Loss over the bound | Neighbour rise (dB) | Own rise, N >= 128 (dB) |
|---|---:|---:|---:|
| none | 1.000 | 9.08 | 11.03 |
| Kaiser, beta 2 | 1.025 | 4.97 | 6.59 |
| Kaiser, beta 3 | 1.088 | 2.34 | 2.61 |
| Kaiser, beta 3.5 | 1.133 | 1.46 | 1.40 |
| Kaiser, beta 4 | 1.185 | 0.84 | 0.68 |
| Kaiser, beta 4.5 | 1.242 | 0.41 | 0.32 |
| Kaiser, beta 5 | 1.302 | 0.19 | 0.16 |
| Kaiser, beta 6 | 1.426 | 0.32 | 0.03 |
| Hann | 1.531 | 0.63 | 0.17 |

Every taper with a loss of 1.13 or less raises the neighbour floor by more
than 1.4 dB, so the comb-4 delay bar cannot be met by a taper that keeps the
isolation. Without a taper, comb 4 reaches 0.109 bin at 0 dB and 0.91 dB at
-5 dB, but 1.44 dB at 5 dB and 10.99 dB at 20 dB, as the study's table of
untapered rows shows.

A taper selectable per symbol (descriptor control bits 31:25) could pass the
two comb-4 points for symbols whose users and neighbours are all near 0 dB or
below. It was not built. The estimator would have to know the taper of every
symbol of a period, for its tables and its processing-gain constant, and the
host would have to know that no user of the symbol or of its neighbours is
strong.

## 3 Fix

The taper is now a Kaiser window with beta = 5 (f7f44b6, 80861e4). It was
chosen over beta 4.5 because it also keeps the own floor rise within the Hann
taper's 0.17 dB. The processing-gain constant is 453 and the guard follows
the main lobe of 1.88 x 1,024/N bins. The estimator's scalloping ROM was
widened from 9 to 10 bits, because the Kaiser tables reach 585. With 9 bits
the estimator unit test failed on the new tables, with estimates and reports
512 low in the peak logarithm and 1.5 dB low in the SINR.

## 4 Before and After

The study was run with the command of `make accuracy` and `--workers 4` at
f88247e, in 275 s. The points that changed their result and the three rows
the change was made for are listed below, before (7b60d61) and after.

| Row | SINR (dB) | Bar | Before | After | Result after |
|---|---:|---|---:|---:|---|
| comb 4 | 0 | delay (bins) | 0.169 | 0.144 | miss |
| comb 4 | -5 | SINR (dB) | 1.20 | 1.13 | miss |
| N = 144, four slots | 0 | delay (bins) | 0.196 | 0.166 | miss |
| 48 REs, four slots | 10 | SINR (dB) | 1.30 | 0.98 | pass |
| 64 REs, four slots | 20 | SINR (dB) | 1.24 | 0.76 | pass |
| 96 REs, one symbol | 15 | delay (bins) | 0.134 | 0.117 | pass |
| 72 REs, one symbol | 20 | delay (bins) | 0.120 | 0.126 | miss |

The study now misses 45 points against 46. In the rows with N of 128 or more
the delay error fell by 7 to 16 % at every point above 0.02 bin, and rose only
in the mixed-width period at 15 and 20 dB (0.016 to 0.018 and 0.014 to
0.017 bin). No SINR RMS error of those rows rose by more than 0.02 dB. Their
SINR bias at 20 dB moved from about 0.0 to -0.08 to -0.10 dB, which matches
the own floor rise of 0.10 to 0.12 dB computed for the Kaiser kernel beyond
the guard. The point that now
misses (72 REs, one symbol, 20 dB) lies at 1.48 times its tapered bound. The
span of width class 1 fell from 2 to 1 bins with the narrower main lobe,
which gives the 72-RE kernel less curvature between the three bins. This was
not changed, because the span rule belongs to the estimator.

The lane unit test, the estimator unit test, the model tests and
`make tb-top-ci TB_JOBS=4` (13 cases pass, 3 open) passed at 80861e4. The full
top-level cases, synthesis, place and route and the out-of-context runs were
not rerun. The new ROM contents change neither the lane nor the estimator
logic apart from the one wider ROM.
