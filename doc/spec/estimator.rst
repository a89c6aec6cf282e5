.. ----------------------------------------------------------------------------
.. estimator.rst  Estimator and timing loop arithmetic
.. ----------------------------------------------------------------------------

Estimator Arithmetic
====================

The estimator takes the 64 final sums of a closed row, V[k] for bins k = 0 to
63 of the user's window, together with the row's metadata: the shift sh, the
period sums sum_an and sum_an2, the narrowest pilot width n_min and the
reduced-antenna flag. It finds the
peak bin, the noise floor, an interpolated delay, the peak power, the SINR and
a detection decision. All arithmetic is on unsigned or two's complement
integers, and the model function ``estimate`` in ``model/estimator.py`` is the
reference for every step. Shifts of signed values are arithmetic.

Peak and Noise Floor
--------------------

The first pass runs while the row's values are emitted. It keeps the peak bin
p, which is the lowest k that holds the largest value, the sum E of all 64
values (42 bits) and a saturation mark that is set when any value equals
2^36 - 1. The mark is ORed with the saturated flag of the metadata into report
flag 5.

The effective pilot width N_eff = floor(sum_an2 / sum_an) selects a width
class c = min(N_eff >> 6, 15). N_eff is 0 for an empty period and is reported
in word 7. Each class has an interpolation method, a span D and a guard G,
held in the 16-word table ``est_width.hex`` as {method[9], D[8:5], G[4:0]}.
The values for the current data path are listed below.

.. table:: Width classes

   =====  ==============  ======  ===  ===
   Class  N_eff           Method  D    G
   =====  ==============  ======  ===  ===
   0      0 to 63         vertex  3    24
   1      64 to 127       vertex  1    24
   2      128 to 191      vertex  1    20
   3      192 to 255      vertex  1    14
   4      256 to 319      vertex  1    12
   5      320 to 383      vertex  1    10
   6      384 to 447      vertex  1    8
   7      448 to 511      vertex  1    8
   8      512 to 575      vertex  1    7
   9      576 to 639      vertex  1    6
   10     640 to 703      vertex  1    6
   11     704 to 767      vertex  1    5
   12     768 to 831      vertex  1    5
   13     832 to 895      vertex  1    5
   14     896 to 959      vertex  1    5
   15     960 to 1,024    vertex  1    4
   =====  ==============  ======  ===  ===

The pilots are tapered in ``ref_corr`` with a Kaiser window (beta = 5), so
the main lobe of a class spans 1.88 x 1,024/N_c = 1,925/N_c bins on each side
of the peak, where N_c is the class's representative width (48, 64c + 32, or
1,024 for class 15). G is 1.5 times that half width, rounded up, plus one bin
and limited to 24, so the first sidelobe stays out of the floor. D is the widest span from 1 to 15 at which
the side bins of the class kernel keep at least 95 % of the peak power.
Neighbouring bins of a zero-filled transform carry strongly correlated noise,
and a short span keeps the three bins where the kernel is close to a parabola,
which also keeps the bias small for widths away from the class's
representative width. In the accuracy study the short span lowered the delay
error of every row whose span it changed.

The guard G is taken from the class of the narrowest pilot width of the
period, c_min = min(n_min >> 6, 15), where n_min travels with the row's
metadata. A period that mixes widths (72 and 576 REs, for example) then keeps
the wide main lobe of its narrow symbols out of the floor, while D and the
tables still follow N_eff.

The noise floor is the mean of the bins outside the guard, less the known
leakage of the pilot kernel into them. With lo = max(0, p - G) and hi =
min(63, p + G), the inner sum I is the sum of V[lo] to V[hi], the outer sum is
O = E - I and the outer count is nO = 64 - (hi - lo + 1), which is at least
15. A leakage weight W in Q.12 is read from ``est_leak.hex`` (1,024 words of
13 bits) at address 8 (N_eff mod 128) + r when N_eff < 128, and W is 0
otherwise. With e = min(p, 63 - p), the region r is 0 for e <= 24 and e - 24
above. Then

   F = floor(max(4,096 O - W V[p], 256 O) / (4,096 nO - W))

With W = 0 this is floor(O / nO). The largest weight is 2,627, so the divisor
stays above 58,000.

W is 4,096 times the kernel power that falls on the floor bins over the kernel
power in the peak bin, for a single path and a pilot of N_eff REs. The table
generator takes the peak at bin 16 for r = 0 and at bin 24 + r otherwise,
averages over fractions from -0.5 to 0.5 bin, and uses 48 REs for every N_eff
below 48. The floor bins hold the noise n plus the leakage, and V[p] holds n
plus the peak, so the expression above returns n for that kernel. Below 128
REs the main lobe or the first sidelobe reaches past the 24-bin guard, and
without the weight the floor reads high by up to 11 dB (48 REs at 20 dB). The
lower limit of 256 O keeps F at least about 1/16 of the plain mean when the
noise in V[p] would drive the difference down.

Because the weight follows N_eff, the leakage of the narrow symbols of a
period that mixes widths is removed only in part. In the 72, 72, 72 and
576-RE period of the accuracy study (N_eff = 438, W = 0) the SINR reads
0.15 dB low at 20 dB. Pilots narrower than 48 REs get the weight of 48 REs, which
removes only part of their leakage.

Interpolation
-------------

The three bins p - D, p and p + D are taken above the floor as
Uc = V[p] - F, Ul = max(V[p + D] - F, 0) and Ue = max(V[p - D] - F, 0). If p < D
or p > 63 - D the fraction f is 0. Otherwise the sign s is +1 when Ul >= Ue and
-1 otherwise, and a measure x in [0, 0.5) is formed from a numerator and a
denominator as listed below.

.. table:: Interpolation measures

   ======  ===================  =========================
   Method  Numerator            Denominator
   ======  ===================  =========================
   ratio   max(Ul, Ue)          Uc + max(Ul, Ue)
   vertex  D x abs(Ul - Ue)     2 x (2 Uc - Ul - Ue)
   ======  ===================  =========================

Both operands are shifted right by max(0, bitlength(denominator) - 24), which
keeps the divider at 24 bits. Then x16 is 0 when the denominator is 0, 32,767
when twice the numerator reaches the denominator, and floor(numerator x 2^16 /
denominator) otherwise. With i = x16 >> 8 and r = x16 & 255, the fraction is
read from ``est_interp.hex`` (2,048 words of 9 bits, address 128c + i) with a
linear step

   frac = a + (((b - a) x r) >> 8),  a = T[128c + i],  b = T[128c + i + 1]

where b is 512 when i = 127. The signed fraction is f = s x frac in Q.10, and
the delay reported in word 2 is clamp(1,024 p + f, 0, 65,535) in Q6.10 bins.

The table generator picks, for each class, the method with the lower noise
gain. The ratio method wins only where the side bin of an on-grid peak falls
near a zero of the kernel, which happens for full-width pilots without a
taper, and no class uses it with the current taper.
The interpolation tables map the measure of a noise-free kernel at the class
width back to its fraction, so they remove the bias of both methods.

Logarithm and Scalloping
------------------------

LOG2Q(x) is a Q6.10 logarithm. For x <= 0 it is 0. Otherwise, with e =
bitlength(x) - 1, the mantissa m is (x >> (e - 10)) & 1,023 for e >= 10 and
(x << (10 - e)) & 1,023 below, and LOG2Q(x) = 1,024 e + L[m] with L from
``est_log2.hex``, L[m] = round(1,024 log2(1 + m/1,024)).

A peak between bins is sampled low by the kernel at the fraction. The loss is
restored in the log domain from ``est_scallop.hex`` (1,024 words of 11 bits,
address 64c + min(abs(f) >> 3, 63)), which holds round(-1,024 log2 k_c(f))
at f = (j + 0.5)/128 for the class kernel k_c normalised to 1 at f = 0. The
peak and floor logarithms are

   lp = LOG2Q(Uc) + SC,  lf = LOG2Q(F)

Word 3 carries lp + 1,024 sh and lf + 1,024 sh, each clamped to 16 bits, so
both are in units of the combined power before the shift. A field is 0 when
Uc or F is 0.

SINR and Detection
------------------

The peak of a user grows with the sum of A N^2 over the period and the floor
with the sum of A N, so their ratio is normalised by sum_an / sum_an2. The
reported SINR is the per-RE SINR after combining the present antennas:

   d = lp - lf + LOG2Q(sum_an) - LOG2Q(sum_an2) + 453

   SINR = sat16(((3,083 d + 2,048) >> 12) + A_dB)

The constant 453 is log2(1.359) in Q.10 and restores the taper's loss of
processing gain, the ratio of the sum of the squared weights times N to the
square of their sum. 3,083 is 10 log10(2) in Q.10, and A_dB is 2,312 (eight antennas) or 1,541 when
the reduced flag is set, which is 10 log10(A) in Q8.8. If sum_an or Uc is 0
the SINR is -32,768.

A row is detected when sum_an and Uc are non-zero and
LOG2Q(V[p]) - lf >= DETECT_THRESHOLD, where DETECT_THRESHOLD is a 16-bit proc
register in the same Q.10 log2 units. Its reset value of 2,048 means that the
peak bin is at least four times the floor, and for eight or more looks a
noise-only row then passes the test in less than 1 % of cases. The estimator
registers the value once before use, so a write reaches the rows whose
detection is decided from the second cycle after it.

Resources and Rate
------------------

Sixteen rows of one burst must be finished within one symbol time of 2,048
cycles. The second pass reads at most 49 bins of a row, and the work per row
is listed below.

.. table:: Estimator operations per row

   ===============================  ==========================================
   Operation                        Unit
   ===============================  ==========================================
   N_eff                            34 / 24-bit divider, 11-bit quotient
   W V[p]                           13 x 36-bit product
   F                                54 / 18-bit divider, 36-bit quotient
   x16                              24 / 24-bit divider, 16-bit quotient
   D x abs(Ul - Ue), (b - a) x r    multiplier or shift-and-add
   3,083 d                          one MULT18X18D
   LOG2Q                            priority encoder and 1,024 x 10 ROM
   ===============================  ==========================================

Timing Loop Arithmetic
======================

Each user has one loop state, listed below. A reset sets every field to zero.
USER_RELEASE does the same and then sets released, with the slot of the strobe
held in effective_slot.

.. table:: Loop state per user

   ================  ======  =================================================
   Field             Bits    Meaning
   ================  ======  =================================================
   filtered          18      filtered delay error, signed Q6.10 bins
   pending           1       a proposal waits for TA_CONFIRM or TA_CANCEL
   awaiting          1       a confirmed command has not reached its slot
   step              16      latest proposed step, signed Q10.6 bins
   sequence          8       sequence number of the latest proposal
   effective_slot    16      effective slot of the latest confirmed command
   released          1       a release strobe was taken and no report since
                             has closed after its slot
   ================  ======  =================================================

A report of a released user first decides whether it belongs to the user
before the release. With r the strobe's slot held in effective_slot and n the
slot counter when the loop takes the report, the report belongs to it when
(r - s) mod 2^16 is 0 to 255 and (n - r) mod 2^16 is below 256. Otherwise
released and effective_slot are cleared. The release report (close reason 3)
and a report that belongs to the user before the release skip the three steps
below and leave the state as it is. They carry flags 3, 4 and 7 clear and a
zero step, and word 6 shows effective slot 0 while released is set.

A report that closed in the strobe's own slot is taken as the released
user's, also when it closed before the strobe and reaches the loop after it.
It must not propose, because the host could confirm the proposal for the next
occupant of the number, whose delay it does not describe, and because the
next occupant's first proposal must start from the cleared filter. The host
must give the number to a new user in a map committed at a slot after the
strobe's slot, so the next occupant closes no period in that slot or before
it. A next occupant given the number earlier has its reports up to the
strobe's slot taken as the released user's, which costs it no more than a
proposal.

For every report of a user, with closing slot s, target bin T (settings bits
22:17) and the enable bit (settings bit 16) from the user's settings, the loop
takes three steps in order. The threshold S is the TA_STEP_THRESHOLD register,
17 bits in the Q6.10 units of the filter, with a reset value of 1,024 (one
bin).

1. If awaiting is set, the report has flag 6 (restarted in period) and s has
   reached effective_slot (16-bit serial comparison, (s - effective_slot) mod
   2^16 < 2^15), awaiting is cleared, step x 16 is subtracted from filtered
   (saturating at 18 bits), and flag 7 is set in this report.
2. If the row is detected, the error e = delay - 1,024 T updates the filter,
   filtered = sat18(filtered + ((e - filtered + 2^(k-1)) >> k)). The gain
   shift k is 1 for SINR of 10 dB and above, 2 from 0 dB and 3 below.
3. If the user is disabled, pending is cleared and no proposal is made.
   Otherwise, if the row is detected, neither pending nor awaiting is set, and
   abs(filtered) >= S, a proposal is made: step = sat16((filtered + 8) >> 4),
   sequence is incremented modulo 256 and pending is set.

While awaiting is still set after step 1 and the report does not have flag 6,
steps 2 and 3 are skipped. Such a report closes a period that holds no data
after the command, for example a flush after the effective slot, and its
delay still follows the old timing.

A disabled user is still reported in full, with flags 3 and 4 clear and a
zero step in word 6. Its filter keeps running and a confirmed command still
takes effect, so the loop proposes from a current estimate as soon as the user
is enabled again. A proposal that was pending when the user was disabled is
withdrawn, and a later TA_CONFIRM or TA_CANCEL with its sequence is ignored and
counted. The sequence number keeps its value.

A positive step means that the user arrives later than its target bin and
must advance its timing by that many bins. Because the filter subtracts the
step when the command takes effect, and the accumulator restarts the period at
the effective slot, no report mixes the old and the new timing.

The host commands act on the state as listed below. Other commands for the
same user in the same cycle as a report are applied after the report.

.. table:: Host commands

   ==============  ==========================================================
   Command         Action
   ==============  ==========================================================
   TA_CONFIRM      if pending and the sequence matches: clear pending, set
                   awaiting, store the slot
   TA_CANCEL       if pending and the sequence matches: clear pending
   USER_RELEASE    clear the whole state, set released and hold the slot
   ==============  ==========================================================

A confirmed command keeps its restart in window_map until the period restarts.
The loop passes an accepted TA_CONFIRM to window_map, and a USER_RELEASE as a
clear of that restart, both in the loop's own event order. A confirmation
made after the strobe therefore survives the slot-end item that flushes the
release. This item closes the open period with the release report and
leaves the restart pending.

TA_CONFIRM carries the user and the proposal sequence, and takes the slot
from TA_CONFIRM_SLOT written before it. A TA_CONFIRM or TA_CANCEL whose
sequence does not match a pending proposal of the user is ignored and
counted, so a repeated confirmation after a timeout does no harm.

The loop fills the report fields listed below.

.. table:: Loop report fields

   ============  ==========================================================
   Field         Value
   ============  ==========================================================
   flag 3        pending
   flag 4        pending, and the proposal was made by an earlier report
   flag 7        the command took effect with this report
   word 4 7:0    sequence
   word 6 31:16  step while pending, otherwise 0
   word 6 15:0   effective_slot
   ============  ==========================================================

Estimator Hardware
==================

The estimator stages the emitted rows in two halves of 16 rows by 64 bins.
Even and odd bins are held in separate block RAMs of 1,024 x 36 bits, so the
floor scan reads two neighbouring bins per cycle. While a batch streams in,
the first pass keeps a record per row of the largest key {V[k], 63 - k}, the
sum E and the saturation mark in LUT RAM. The key makes the lowest bin win a
tie, because the bins of a burst arrive in bit-reversed order. Two updates of
one row in consecutive cycles, as in a flush, are forwarded. The row metadata
is written beside the record.

When a batch ends with at least one closed row, its half is handed to the row
pipeline and the fill side takes the other half as soon as that half is free.
Rows are estimated in the order 0, 8, 4, 12, 2, ..., 15 of the window index,
the order in which the model reports them. The row pipeline has four stages,
listed below, and each stage holds one row.

.. table:: Row pipeline

   ============  ==========================================  ==============
   Stage         Work                                        Cycles per row
   ============  ==========================================  ==============
   Preparation   N_eff and mean latency dividers, class,     21
                 span, guard, scan range and weight W
   Scan          inner sum I and the bins p - D and p + D,   up to 30
                 two bins per cycle, and W V[p]
   Floor         numerator and divisor, F divider (2 bits    31
                 per cycle), Uc, Ul, Ue, measure operands,
                 normalisation
   Report        x16 divider, five logarithms, fraction,     up to 38
                 scalloping, SINR, detection, packing
   ============  ==========================================  ==============

The weight W is read from ``est_leak.hex`` in one DP16KD while N_eff is
known, and it is 0 from N_eff = 128 up. The product W V[p] (49 bits) is
formed on one MULT18X18D from three 17-bit pieces of V[p], top piece first,
in the first six cycles of the scan, which always takes longer. The floor
stage forms the numerator max(4,096 O - W V[p], 256 O) and the divisor
4,096 nO - W in the two cycles before the divider starts.

The dividers are restoring dividers that run only the quotient bits that
can be set. N_eff takes 11 steps, which is exact while sum_an2 < 2,048
sum_an, as it is for every N of at most 1,024. The mean latency takes 16
steps and x16 takes 15. F divides 54 by 18 bits in 18 cycles, and each
cycle takes two quotient bits as one radix-4 step that compares the partial
remainder with one, two and three times the divisor side by side. A
quotient of 36 bits is enough because F never exceeds the mean of the outer
bins.

The first row of a batch leaves 108 to 136 cycles after emit_batch_end and
the following rows leave every 38 cycles, so 16 rows are done at most 700
cycles after the batch end. A half is released when its last row has been
scanned, 605 to 627 cycles after the batch end for 16 rows and 39 to 76
cycles for one row in the unit test. A burst batch and the null batch that
follows it in the next 1,024 cycles are both finished before the next burst
starts, and the unit test fails any batch that takes more than 1,024 cycles.

The emit stream must keep three rules. An emit in the cycle of
emit_batch_end belongs to the batch that ends, at most one metadata record
arrives per cycle, and the records of a batch arrive after the
emit_batch_end of the batch before. A
batch whose first emit or record finds both halves held is dropped whole,
and est_overrun is asserted for one cycle at its end.

The estimator ports that are added to the interfaces of the plan are listed
below.

.. table:: Estimator and loop ports beyond the emit and metadata streams

   ===================  =====  ===  ==========================================
   Port                 Width  Dir  Function
   ===================  =====  ===  ==========================================
   meta_n_min           11     in   narrowest pilot width of the period, with
                                    meta_valid (bits 10:6 are used)
   meta_target          6      in   target bin of the user, with meta_valid
   meta_enable          1      in   loop enable of the user, with meta_valid
   detect_threshold     16     in   DETECT_THRESHOLD register
   est_valid            1      out  report words 0 to 5 and 7 are valid
   est_ready            1      in   ta_loop takes the report in this cycle
   est_data             256    out  report with the loop fields at zero
   est_target           6      out  target bin of the report's user
   est_enable           1      out  loop enable of the report's user
   est_overrun          1      out  a batch was dropped
   step_threshold       17     in   TA_STEP_THRESHOLD register, to ta_loop
   ta_confirm_sequence  8      in   TA_CONFIRM bits 23:16
   ta_cancel_sequence   8      in   TA_CANCEL bits 23:16
   map_confirm_valid    1      out  an accepted TA_CONFIRM for window_map,
                                    with map_confirm_user and map_confirm_slot
   map_cancel_valid     1      out  a USER_RELEASE taken by the loop, which
                                    clears the user's restart in window_map,
                                    with map_cancel_user
   slot                 16     in   slot counter, held with a release strobe
                                    and read for each report
   count_inc            2      out  TA_CONFIRM (bit 0) or TA_CANCEL (bit 1)
                                    ignored
   ===================  =====  ===  ==========================================

Timing Loop Hardware
====================

The loop states of the 512 users are held in two block RAMs as 512 words of
61 bits. After a reset the words are cleared in 512 cycles, and est_ready
stays low until the clear is done. The loop serves one event at a time. A
report from the estimator comes first, then a held USER_RELEASE, TA_CANCEL or
TA_CONFIRM, and one command of each kind can be held. A TA_CONFIRM or TA_CANCEL
held from before a USER_RELEASE goes ahead of it. A report takes eleven
cycles from est_ready to report_valid, and a command, a release report or a
report in flight at a release takes six. The state RAM output is registered
twice, steps 1 to 3 are taken in separate cycles, the rounded filter update
has a cycle of its own, and the threshold test of step 3 is registered before
the proposal is written. The slot counter is registered on entry, and the test
for a report in flight is made from the second state register in the cycle
that loads the working state. An accepted TA_CONFIRM is passed on to window_map, which restarts
the user's period, so a confirmation that does not match the pending
proposal never restarts a period.

A report of a user can wait in the estimator for up to 700 cycles after its
batch ends, and a host command for that user which arrives in that time acts
before the report. The sequence check keeps such a command harmless. The
enable bit and the target bin travel with the row from ``window_map``, so a
report uses the settings of the bank that closed its period. TA_STEP_THRESHOLD
is registered once in ta_loop and is read in step 3.

The resources and the out-of-context speed of both units at grade 8 are
listed below. The estimator row is from ``make ooc-est`` at commit ef18644 on
two seeds, and the loop row from ``make ooc UNIT=ta_loop`` at commit 90a14e2
on seeds 1 to 3.

.. table:: Resources and speed

   ==========  =====  =====  ======  ==========  ========  ====================
   Unit        LUT4   FF     DP16KD  MULT18X18D  DPR16X4   Fmax (MHz)
   ==========  =====  =====  ======  ==========  ========  ====================
   estimator   4,648  4,321  8       3           172       146.6 and 149.3
   ta_loop     703    1,072  2       0           0         182.9 to 186.0
   ==========  =====  =====  ======  ==========  ========  ====================

Unit Test of the Registers
==========================

The unit test (``make test-est``) drives DETECT_THRESHOLD and
TA_STEP_THRESHOLD as inputs of the estimator and loop pair and the enable bit
with every record, and compares every estimate and report with the model. Rows
with the peak 1.4 to 32 times the floor run at DETECT_THRESHOLD values of
1,024, 3,072, 0 and 4,096. Five loop users then run twelve rounds at
TA_STEP_THRESHOLD values of 3,000, 300 and 1,024, with users disabled while a
proposal is pending and while one would be made, and with the withdrawn
sequence confirmed afterwards. A last round releases one user while its report
of the slot before is still estimated, confirms a proposal made after another
user's release, and holds a TA_CONFIRM and a USER_RELEASE behind a TA_CANCEL.
The commands that the loop passes to window_map are compared in order. The
test fails unless each of the four outcomes
listed below occurs at least once. The counts of the run at commit 90a14e2 are
listed beside them.

.. table:: Register outcomes in the unit test, seeds 1 and 2

   ============================================  ======  ======
   Outcome                                       Seed 1  Seed 2
   ============================================  ======  ======
   detection changed by DETECT_THRESHOLD         31      45
   proposal changed by TA_STEP_THRESHOLD         8       4
   pending proposal withdrawn by the enable bit  1       1
   new proposal held back by the enable bit      6       6
   ============================================  ======  ======

Each check was seen to fail on a copy of the RTL with one planted change,
listed below. The copies were built and run by hand and are not part of CI.

.. table:: Planted changes in the estimator and loop

   ==================================================  ===========================================
   Change                                              First failures
   ==================================================  ===========================================
   detection compared with 2,048 in place of the       flag 0 of estimates in the threshold
   register                                            batches
   proposal compared with one bin in place of          flags, sequence and step of reports in the
   TA_STEP_THRESHOLD                                   300 and 3,000 rounds
   enable bit ignored in step 3                        flags and step of disabled users' reports
   pending proposal kept for a disabled user           flags and step, then the effective slot
   est_enable tied high in the estimator               enable of the disabled users' estimates
   target bin 32 in place of est_target                step of the first loop reports
   release report run through the loop                 flags, sequence and step of random rows
                                                       with close reason 3
   held USER_RELEASE taken before an older TA_CONFIRM  ignored commands and the commands to
                                                       window_map
   report closed before the strobe run from the        flags, sequence and step of the report in
   cleared state                                       flight
   ==================================================  ===========================================
