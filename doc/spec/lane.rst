Lane data path
==============

Each of the four lanes correlates one antenna pair against the symbol's
reference, transforms each antenna to a 1,024-bin delay profile and adds the
power of the two antennas bin by bin. A lane is a chain of three units on the
proc clock: ``ref_corr``, ``fft1024`` and ``power_combine``. The lanes take no
handshake and never stall. Every unit runs on the free 1,024-cycle frame grid
of the lane stream, so all four lanes have the same fixed latency and their
outputs for one bin leave in the same cycle.

A symbol occupies two grid frames, antenna A and then antenna B. A frame in
which ``lane_valid`` is low is processed like any other frame, with zero
input, so nothing in the lane has to be flushed and a frame's result leaves at
the fixed latency whatever follows it.

The lane ports are listed below. All are synchronous to proc.

================  =====  =========  ==============================================
Port              Width  Direction  Function
================  =====  =========  ==============================================
``clk``           1      in         proc clock
``rst``           1      in         proc reset, clears the frame tags and valid
``lane_valid``    1      in         high for both frames of a released symbol
``lane_frame_b``  1      in         low in the A frame, high in the B frame
``lane_pos``      10     in         grid position n, advances by one every cycle
``lane_index``    6      in         symbol index
``lane_bank``     1      in         table bank of the symbol
``lane_n``        11     in         pilot count N, 1 to 1,024
``lane_sample``   24     in         element {I[11:0], Q[11:0]} of this lane
``desc_p0``       32     in         start phase P0, held over the symbol
``desc_d1``       32     in         first phase step D1
``desc_d2``       32     in         phase step increment D2
``sum_valid``     1      out        high for the 1,024 outputs of a B frame
``sum_t``         10     out        output index t, carrying delay bin bitrev10(t)
``sum_index``     6      out        ``lane_index`` of the symbol being output
``sum_bank``      1      out        ``lane_bank`` of the symbol being output
``lane_sum``      37     out        pA[t] + pB[t], unsigned
================  =====  =========  ==============================================

Lane timing
===========

The latency of each unit is fixed and is given below. The B-frame input with
``lane_pos`` equal to t gives output t exactly 1,080 cycles later, so in every
cycle ``sum_t`` equals ``lane_pos`` minus 1,080 modulo 1,024. The burst of a
symbol therefore starts at ``lane_pos`` 56 of the grid frame after its B frame
and ends at position 55 of the frame after that.

===================  ==============  ======================================
Unit                 Latency cycles  Made up of
===================  ==============  ======================================
``ref_corr``         17              8 for the correlation, 9 for the
                                     taper
``fft1024``          1,059           1,023 in the feedback delays and 36
                                     pipeline registers
``power_combine``    4               square, power, align and sum registers
Lane (``LAT_LANE``)  1,080
===================  ==============  ======================================

The symbol tag (valid, frame, index and bank) is taken when ``lane_pos`` is 0
and held in a two-entry queue. Correlation and transform together take 1,076
cycles, which is one frame and 52 cycles, so at transform output position
1,023 the older entry belongs to the frame whose output starts in the next
cycle and is handed to ``power_combine`` there.

A reset clears the tag queue and the valid pipeline but no data. Outputs of
frames that started before the end of reset may carry unknown data, and
``sum_valid`` is low for them. A symbol may be released in the first cycle
after reset, with ``lane_pos`` restarting at 0.

Reference correlator
====================

``ref_corr`` generates the reference from the quadratic phase recursion of
the descriptor and multiplies the received element by its conjugate. The
recursion restarts at n = 0 of each frame, so the A and B frames see the same
sequence. The upper ten bits of the phase address a 1,024-entry cosine and
sine ROM of 16-bit values, read from the generated tables ``ref_cos.hex`` and
``ref_sin.hex``.

The conjugate product uses four multipliers on operands registered twice
(12-bit element by 16-bit reference). The second register lets the placer put
the operands between the table blocks and the multipliers, which lie in
different rows of the die. Each sum is rounded by 2^10 and saturated to 18
bits. The result is forced to zero for n at or above N and in frames without
``lane_valid``, so the transform always sees a zero-filled 1,024-point frame.

The correlation is then weighted by a Kaiser taper (beta = 5) over the N
occupied elements. Element n takes the weight w = T[floor((2n + 1) x 512 / N)]
from a 1,024 x 16 ROM read from ``ref_taper.hex``, and the output is the
product rounded by 2^16. The weight is below one, so the result needs no
saturation.
The index advances by 1,024 / N per element, which is not an integer in
general. The quotient and remainder of 512 / N are found by a bit-serial
divider at frame positions 0 to 9, and the index is then stepped as a
quotient and remainder pair, so no divider runs per element. The weight of
element n is ready six cycles after its correlation, and the correlation
waits for it in a register chain. N is held with the index, because the last
elements of a frame are weighted after the next frame's N has arrived.

Taper isolation
===============

The taper keeps the sidelobes of one user out of the noise floor of the users
in the other windows of the same symbol. Its weights follow a Kaiser window
with beta = 5. A peak search on the tapered profile has 1.30 times the delay
error of the untapered Cramer-Rao bound, against 1.53 for the Hann taper used
before, and the taper costs 1.33 dB of processing gain, which the estimator
adds back.

The main lobe spans 1,925/N bins on each side of a peak, so the user map must
leave windows free between the users of narrow pilots. The spacing rule allows
for a lobe of 2,048/N bins. With peaks between
bins 8 and 24 of a window, the users of a symbol of N REs are placed in every
s-th window, where s is the smallest power of two with 64 (s - 1) >=
floor(2,048/N) - 8. The spacing is listed below.

============  ===================
N             Window spacing s
============  ===================
1 to 4        one user per symbol
5 to 10       8
11 to 28      4
29 to 227     2
228 to 1,024  1
============  ===================

The isolation follows from the SINR bar of 1 dB RMS. In the comb-4 case of the
accuracy study the floor rests on 49 independent looks, which alone give
0.62 dB RMS, so the leakage of the neighbours may add at most
sqrt(1 - 0.62^2) = 0.78 dB, taken as 0.75 dB. The taper must therefore meet
the following requirement for every N from 1 to 1,024 and every fractional
delay. With every user at 20 dB combined SINR, peaks between bins 8 and 24 of
their windows, and the users of the nearest occupied windows on both sides at
their nearest placement, those two users must raise a user's noise floor by at
most 0.75 dB. The model test ``test_isolation.py`` checks this for every N.

The isolation level is the highest kernel power at the nearest bin of a
neighbouring occupied window or beyond, relative to the peak. The worst
figures of each range of N are listed below for the Hann taper before and the
Kaiser taper now, with the rise of the user's own floor from its kernel beyond
the guard. Levels and rises are in dB. The own rise is given only from
N = 128 up, because below it the estimator removes the leakage. The Kaiser
figures are from ``make accuracy`` at commit f88247e and the Hann figures
from ``isolation_bands("hann")`` of ``model/accuracy.py`` at the same commit.

============  ==  =======  =======  =========  =========  ======  ======
N             s   Level    Level    Neighbour  Neighbour  Own     Own
                  Hann     Kaiser   rise Hann  rise       rise    rise
                                               Kaiser     Hann    Kaiser
============  ==  =======  =======  =========  =========  ======  ======
5 to 10       8   -26.4    -41.1    0.63       0.03       -       -
11 to 28      4   -31.4    -37.8    0.31       0.07       -       -
29 to 47      2   -31.4    -36.8    0.61       0.17       -       -
48 to 127     2   -41.5    -44.0    0.05       0.05       -       -
128 to 227    2   -64.4    -52.5    0.00       0.02       0.17    0.16
228 to 255    1   -31.4    -36.7    0.52       0.19       0.05    0.10
256 to 511    1   -31.4    -37.8    0.36       0.17       0.09    0.10
512 to 1,024  1   -47.9    -45.8    0.01       0.05       0.03    0.12
============  ==  =======  =======  =========  =========  ======  ======

Without a taper the neighbour rise reaches 9.1 dB (228 to 255 REs). A lighter
taper with a loss below about 1.13, which the comb-4 delay bar at 0 dB would
need, raises the neighbour floor by more than 1.4 dB, which the requirement
does not allow.

Transform structure
===================

``fft1024`` is a streaming radix-2\ :sup:`2` single-delay-feedback inverse
transform. It takes one complex sample per cycle in natural order and gives
the output in bit-reversed order, so output t of a frame is delay bin
bitrev10(t). I and Q are 18 bits throughout. Five stages are chained, and
each stage holds two butterflies with feedback delays of 2Q and Q words,
followed by a twiddle multiplier in the first four stages. The stages are
listed below.

=====  =====  ===========  ============  ============  ==================
Stage  Block  BF2I delay   BF2II delay   Twiddle step  Stage latency
=====  =====  ===========  ============  ============  ==================
0      1,024  512          256           1             776
1      256    128          64            4             200
2      64     32           16            16            56
3      16     8            4             64            20
4      4      2            1             none          7
=====  =====  ===========  ============  ============  ==================

A butterfly with delay L runs with a period of 2L. In the first half of each
period the input is written into the delay line and the delay output, which
holds the previous period's differences, is passed on. In the second half
the butterfly outputs the rounded sum of the delay output and the input and
writes their rounded difference back into the delay line. The earlier element
is always the minuend, as in the reference algorithm. The half is selected by
bit log2(L) of the element index, which travels with the data, so no unit
holds a free counter or needs a reset.

A butterfly takes L + 2 cycles (an input register and an output
register), and a twiddle multiplier takes 4. The transform latency is
therefore 1,023 + 5 x 4 + 4 x 4 = 1,059 cycles.

Butterfly arithmetic
====================

Every butterfly output is halved with rounding, H(v) = (v + 1) >> 1. The sum
is formed by one 20-bit adder with a one appended below both operands, which
adds the rounding constant for free. For the difference, each input element
is registered together with its value minus one, so H(f - x) = (f - (x - 1))
>> 1 also needs a single carry chain. This keeps each feedback loop to one
adder, a saturation check and a multiplexer.

The difference reaches +2^17 for exactly one operand pair (f = 2^17 - 1 and
x = -2^17). It is saturated to 2^17 - 1 there. All other sums and differences
fit 18 bits without clamping.

In the second butterfly of each stage, elements in the last quarter of the
block are multiplied by +j on entry. The real part becomes the negated
imaginary part, saturated so that -2^17 gives 2^17 - 1. Its minus-one value is
the bitwise inverse of the imaginary part, so the rotation adds no carry
chain.

Twiddle multiply
================

Each of the first four stages multiplies the element in quarter q and offset
n of its block by W(e x 1,024 / M), where M is the block size and e is 0, 2n,
n and 3n for q = 0 to 3. The table value W(0) = (65,536, 0) passes the element
through unchanged, so quarter 0 goes through the same multiplier. The complex
product uses four multipliers with 18-bit registered operands, a 37-bit sum
or difference, rounding by 2^16 and saturation to 18 bits, in four register
stages.

The twiddle values come from two ROMs of 1,024 x 18 bits each for cosine and
sine, read from the generated tables ``fft_cos.hex`` and ``fft_sin.hex``. A
ROM has two read ports, so stages 0 and 1 share one pair and stages 2 and 3
the other. The address is formed two elements ahead and registered, because
the ROM answers one cycle after its address register.

Memories and multipliers
========================

Butterfly delays of 128 words and more are circular buffers in block RAM,
addressed from the element index. The feedback register of the butterfly
counts as one word of its delay, and two registers follow the array (read
data and output), so a delay of L words uses L - 3 words of the array. The
array depth is rounded up to a power of two of at least L - 2, which keeps
the read and write addresses apart in every cycle. Delays of 16 to 64 words
are built the same way in LUT RAM, and shorter ones are register chains. The
memories of one lane are listed below.

=================  =================================  ======  ========
Unit               Memory                             DP16KD  DPR16X4
=================  =================================  ======  ========
``ref_corr``       cosine and sine ROM, 1,024 x 16    2       0
``ref_corr``       taper ROM, 1,024 x 16              1       0
``fft1024``        delays of 512, 256 and 128         3       0
``fft1024``        delays of 64, 32 and 16            0       63
``fft1024``        twiddle ROMs, 2 x 1,024 x 36       4       0
``power_combine``  A-frame power, 1,024 x 36          2       0
Lane                                                  12      63
=================  =================================  ======  ========

Each lane uses 24 MULT18X18D: four for the conjugate product and two for the
taper in ``ref_corr``, four in each of the four twiddle multipliers and two in
``power_combine``. The four lanes take 48 block RAMs and 96 multipliers.

Power combiner
==============

``power_combine`` squares each transform output, p = I^2 + Q^2, exactly in 36
bits with two multipliers. In the A frame p is written into a 1,024 x 36
block RAM at address t. In the B frame the stored value is read and added,
and ``lane_sum`` = pA[t] + pB[t] leaves with 37 bits together with t and the
symbol tag. The read address leads the write address by one, and the store is
written only in A frames and read only in B frames, so the two ports never
access one word in the same cycle.

Implementation results
======================

The transform and the lane were placed out of context at speed grade 8
against 133 MHz on four seeds each, and every seed met that target. The
results are listed below. LUT4 is counted before packing and includes carry
and LUT RAM cells.

=========  =====  =====  ======  ==========  =================
Unit       LUT4   FF     DP16KD  MULT18X18D  Fmax (MHz)
=========  =====  =====  ======  ==========  =================
fft1024    3,738  3,752  7       16          156.0 to 167.1
lane       4,423  5,237  12      24          150.4 to 167.9
=========  =====  =====  ======  ==========  =================

The worst path on every seed runs from a fabric register through a
MULT18X18D to a fabric register, and most of its delay is the routing to and
from the multiplier.
