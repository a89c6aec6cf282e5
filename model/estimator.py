# -----------------------------------------------------------------------------
# estimator.py  Noise floor, peak interpolation and SINR
# -----------------------------------------------------------------------------

from dataclasses import dataclass

from model import estimator_tables as tables

BINS = 64
FULL = (1 << 36) - 1
DETECT_LOG2 = 2048          # DETECT_THRESHOLD reset, peak four times the floor
DB_PER_LOG2 = 3083
ANTENNA_DB = {8: 2312, 4: 1541}
SINR_NONE = -32768
TAPER_LOG2 = {None: 0, "hann": 599, "kaiser": 453}
LEAK_LIMIT = 4

_LOG = tables.log_table()
_KERNEL_TABLES = {}


def kernel_tables(taper=tables.TAPER):
    """(interp, scallop, width, leak) tables of one pilot taper, built once."""
    if taper not in _KERNEL_TABLES:
        _KERNEL_TABLES[taper] = (tables.interp_table(taper), tables.scallop_table(taper),
                                 tables.width_table(taper), tables.leak_table(taper))
    return _KERNEL_TABLES[taper]


@dataclass
class EstimatorResult:
    delay: int          # Q6.10 bins from window bin 0
    sinr: int           # dB, Q8.8
    peak_log2: int      # Q6.10, shift added back
    floor_log2: int     # Q6.10, shift added back
    detected: bool
    saturated: bool
    n_eff: int
    peak_bin: int
    fraction: int       # signed Q.10
    floor: int
    width_class: int


# ---- arithmetic units ----------------------------------------------------------------

def log2q(value):
    """log2 in Q6.10 from the leading one and a 10-bit truncated mantissa; 0 gives 0."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 10:
        mantissa = (value >> (exponent - 10)) & 1023
    else:
        mantissa = (value << (10 - exponent)) & 1023
    return (exponent << 10) + _LOG[mantissa]


def normalise(numerator, denominator, bits=24):
    """Shift both operands right until the denominator fits the given width."""
    shift = max(0, denominator.bit_length() - bits)
    return numerator >> shift, denominator >> shift


def measure16(numerator, denominator):
    """Interpolation measure x in Q.16, clamped below 0.5."""
    numerator, denominator = normalise(numerator, denominator)
    if denominator == 0 or 2 * numerator >= denominator:
        return 0 if denominator == 0 else 32767
    return (numerator << 16) // denominator


def interp_fraction(interp, width_class, x16):
    index = x16 >> 8
    low = interp[width_class * 128 + index]
    high = 512 if index == 127 else interp[width_class * 128 + index + 1]
    return low + (((high - low) * (x16 & 255)) >> 8)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def usat16(value):
    return max(0, min(65535, value))


# ---- estimator -------------------------------------------------------------------------

def estimate(values, shift=0, sum_an=0, sum_an2=0, reduced=False, taper=tables.TAPER, n_min=None,
             detect_threshold=DETECT_LOG2):
    """Estimate one closed row of 64 accumulated bins (36-bit integers).

    n_min is the narrowest pilot width of the period. Without it the guard
    follows N_eff, which is too narrow for periods that mix pilot widths.
    detect_threshold is the DETECT_THRESHOLD register, 16 bits in Q.10.
    """
    interp, scallop_log, width, leak = kernel_tables(taper)
    values = [int(v) for v in values]
    assert len(values) == BINS

    # first pass
    peak_bin = 0
    for k in range(1, BINS):
        if values[k] > values[peak_bin]:
            peak_bin = k
    total = sum(values)
    saturated = any(v == FULL for v in values)

    # width class
    n_eff = sum_an2 // sum_an if sum_an > 0 else 0
    width_class = min(n_eff >> 6, tables.CLASSES - 1)
    method, span, guard = width[width_class]
    if n_min is not None:
        guard = width[min(n_min >> 6, tables.CLASSES - 1)][2]

    # noise floor
    low = max(0, peak_bin - guard)
    high = min(BINS - 1, peak_bin + guard)
    inner = sum(values[low:high + 1])
    outer_count = BINS - (high - low + 1)
    outer = total - inner

    # Take the known kernel leakage out of the floor, because the main lobe or
    # first sidelobe of a pilot below 128 REs reaches past the guard.
    weight = 0
    if n_eff < tables.LEAK_WIDTHS:
        weight = leak[n_eff * tables.LEAK_REGIONS + tables.leak_region(peak_bin)]
    numerator = max((outer << tables.LEAK_SCALE) - weight * values[peak_bin],
                    outer << (tables.LEAK_SCALE - LEAK_LIMIT))
    floor = numerator // ((outer_count << tables.LEAK_SCALE) - weight)

    # interpolation
    centre = values[peak_bin] - floor
    fraction = 0
    if span <= peak_bin <= BINS - 1 - span:
        late = max(values[peak_bin + span] - floor, 0)
        early = max(values[peak_bin - span] - floor, 0)
        sign = 1 if late >= early else -1
        if method == tables.RATIO:
            side = max(late, early)
            x16 = measure16(side, centre + side)
        else:
            x16 = measure16(span * abs(late - early), 2 * (2 * centre - late - early))
        fraction = sign * interp_fraction(interp, width_class, x16)
    delay = usat16((peak_bin << 10) + fraction)

    # power and SINR
    scallop = scallop_log[width_class * 64 + min(abs(fraction) >> 3, 63)]
    peak_log = log2q(centre) + scallop
    floor_log = log2q(floor)
    peak_above = log2q(values[peak_bin]) - floor_log
    detected = sum_an > 0 and centre > 0 and peak_above >= (detect_threshold & 0xFFFF)
    if sum_an > 0 and centre > 0:
        ratio_log = peak_log - floor_log + log2q(sum_an) - log2q(sum_an2) + TAPER_LOG2[taper]
        sinr = sat16(round_shift(ratio_log * DB_PER_LOG2, 12) + ANTENNA_DB[4 if reduced else 8])
    else:
        sinr = SINR_NONE

    return EstimatorResult(
        delay=delay,
        sinr=sinr,
        peak_log2=usat16(peak_log + (shift << 10)) if centre > 0 else 0,
        floor_log2=usat16(floor_log + (shift << 10)) if floor > 0 else 0,
        detected=bool(detected),
        saturated=saturated,
        n_eff=n_eff,
        peak_bin=peak_bin,
        fraction=fraction,
        floor=floor,
        width_class=width_class,
    )
