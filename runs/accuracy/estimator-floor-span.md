# Floor Leakage and Interpolation Span

## 1 Cause

The narrow-pilot rows of the accuracy study (48, 64, 72 and 96 REs, as one
symbol and as a four-slot period) were first run at commit 1dc55e7 with the
estimator as it then stood. Two faults showed.

The SINR read low by up to 11 dB at 20 dB. The tapered main lobe spans 2,048/N
bins on each side of the peak, so below about 128 REs the main lobe or the
first sidelobe reaches past the 24-bin guard, and its power is counted as
noise. The bias grows with SINR because the leaked power follows the peak.

```
| 20 | 1024 | 0.274 | 0.060 | 0.092 | 11.28 | -11.16 | 1.00 | delay miss, SINR miss |   48 REs, four slots
| 20 | 1024 | 0.127 | 0.033 | 0.050 | 1.27 | -1.06 | 1.00 | delay miss, SINR miss |     72 REs, four slots
```

The delay error sat at 1.3 to 2 times the tapered bound wherever the span D
was wider than one bin. The span was half the main-lobe half width (15 bins
for class 0, 10 for class 1, 3 for comb 4). Neighbouring bins of a zero-filled
1,024-point transform carry strongly correlated noise, so a wide span gains
little curvature against the noise, and the interpolation curve of a class
fits only its representative width. A peak below bin D was not interpolated
at all, which alone costs 0.29 bin RMS on such peaks.

## 2 Fix

The floor now subtracts the known kernel leakage. A weight W (Q.12) per N_eff
below 128 and per peak region is read from a new 1,024-word table, and the
floor becomes floor(max(4,096 O - W V[p], 256 O) / (4,096 nO - W)), where O is
the outer sum and nO the outer count. W = 0 for N_eff of 128 and more, which
gives the old floor bit for bit. The span is now the widest at which the side
bins keep 95 % of the peak power, which gives D = 4, 2 and then 1 for classes
0, 1 and 2 to 15.

Each change was first run alone at 1dc55e7 as a switch of the study. The floor
change moved no row with N_eff of 128 or more. The span change lowered the
delay error of every row whose span it changed, raised no delay error and
moved no SINR figure by more than 0.02 dB (mixed widths at 20 dB, 0.64 to
0.62 dB). Both were adopted at ed44ba1, and the study run after that gave
figures identical to the two switches together.

## 3 Before and After

The SINR RMS error and bias (dB) of the narrow rows at the points the floor
change was made for are listed below, before (1dc55e7) and after (ed44ba1).

| Row | SINR (dB) | Before | After |
|---|---:|---:|---:|
| 48 REs, four slots | 10 | 3.67 (-3.51) | 1.30 (+0.19) |
| 48 REs, four slots | 20 | 11.28 (-11.16) | 2.60 (-1.05) |
| 48 REs, one symbol | 20 | 11.15 (-11.02) | 3.01 (-0.92) |
| 64 REs, four slots | 15 | 1.55 (-1.37) | 0.80 (+0.04) |
| 64 REs, four slots | 20 | 3.52 (-3.36) | 1.24 (+0.12) |
| 64 REs, one symbol | 20 | 3.56 (-3.34) | 2.11 (+0.39) |
| 72 REs, four slots | 20 | 1.27 (-1.06) | 0.75 (+0.05) |
| 96 REs, four slots | 20 | 0.75 (-0.43) | 0.65 (+0.00) |
| 72 REs, one symbol | 15 | 1.24 (-0.19) | 1.37 (+0.23) |
| 96 REs, one symbol | 20 | 1.16 (-0.29) | 1.27 (+0.19) |

The delay RMS error (bins) of the rows the span change was made for is listed
below with the untapered Cramer-Rao bound and the tapered bound (1.53 times
it, the limit of a peak search on the Hann-tapered profile).

| Row | SINR (dB) | Before | After | Bound | Tapered bound |
|---|---:|---:|---:|---:|---:|
| comb 4, N = 256, one symbol | 0 | 0.191 | 0.169 | 0.097 | 0.149 |
| comb 4, N = 256, one symbol | 20 | 0.032 | 0.017 | 0.010 | 0.015 |
| N = 144, four slots | 0 | 0.236 | 0.196 | 0.116 | 0.177 |
| N = 144, four slots | 5 | 0.129 | 0.107 | 0.065 | 0.099 |
| 72, 72, 72 and 576 REs | 20 | 0.096 | 0.014 | 0.003 | 0.004 |
| 96 REs, four slots | 10 | 0.161 | 0.117 | 0.067 | 0.103 |
| 72 REs, four slots | 20 | 0.127 | 0.074 | 0.033 | 0.050 |

Over the whole study the missed points went from 50 to 46. Three SINR points
(48 REs over four slots at 5 dB, 64 REs at 15 dB, 72 REs at 20 dB) and six
delay points now pass, among them N = 144 at 5 dB. No point that passed
before fails now, and no SINR figure of a row with N_eff of 128 or more
moved by more than 0.02 dB.

## 4 Still Missed

The comb-4 delay at 0 dB (0.169 bin) and the N = 144 delay at 0 dB (0.196 bin)
stay missed. Their tapered bounds, 0.149 and 0.177 bin, are above the bar of
0.125 bin, so no estimator working on the tapered profile can meet them, and
the shorter span already brings comb 4 to 1.13 times its tapered bound. The
untapered bounds (0.097 and 0.116 bin) are below the bar, but the taper is
needed for the SINR bar. A Hamming taper would put the comb-4 limit at 0.125
bin, the bar itself, so a lighter taper was not tried.

The single-symbol narrow rows miss the SINR bar at every point. The floor of
such a row rests on 9 to 12 independent looks (1.2 to 1.4 dB RMS from the
floor alone), because the outer bins of a 64-bin window hold only about two
resolution cells of a narrow pilot per antenna. The floor change removes their
negative bias, which had partly hidden the positive bias that the noise of a
small floor gives, so at mid SINR these rows read up to 0.2 dB worse. Only a
floor drawn from more bins, for example the empty windows of a burst, could
meet this bar, and that is a change of the architecture that was not
attempted.

The weight is a mean over the fractional delay and varies by 11 to 27 % with
it. At 20 dB that moves the floor by up to 1.41 times itself
at 48 REs and 0.29 at 64 REs, which keeps 48 REs over four slots above the bar
at 15 and 20 dB (2.19 and 2.60 dB) and 64 REs at 20 dB (1.24 dB). A weight that follows the fraction
would need the fraction before the floor, which the row pipeline does not
have. Below 48 REs the weight of 48 REs is used and removes only part of the
leakage. For a period that mixes widths the weight follows N_eff, so the 72,
72, 72 and 576-RE period (N_eff = 438) still reads 0.38 dB low at 20 dB.

The estimator RTL does not yet have the floor change, so its unit test
against the model is expected to mismatch on rows with N_eff below 128 until
it does. The span change needs only the regenerated tables.
