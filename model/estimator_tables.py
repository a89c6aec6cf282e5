# -----------------------------------------------------------------------------
# estimator_tables.py  Log, interpolation and width tables
# -----------------------------------------------------------------------------

import math

import numpy as np

from model.kernel import TAPER, lobe_cells, power_kernel

CLASSES = 16
RATIO_STEPS = 128
SCALLOP_STEPS = 64
LOG_STEPS = 1024

VERTEX = 0
RATIO = 1

SPAN_POWER = 0.95
LEAK_WIDTHS = 128
LEAK_REGIONS = 8
LEAK_SCALE = 12
LEAK_LOWEST = 48


# ---- width classes -----------------------------------------------------------

def class_width(width_class):
    """Pilot width that stands for a class of N_eff = sum_an2 / sum_an."""
    if width_class == 0:
        return 48
    if width_class == CLASSES - 1:
        return 1024
    return 64 * width_class + 32


def class_span(width_class, taper=TAPER):
    """Interpolation span D in bins, the widest whose side bins keep 95 % of the peak power."""
    width = class_width(width_class)
    span = 1
    while span < 15 and power_kernel(width, span + 1, taper)[0] >= SPAN_POWER:
        span += 1
    return span


def class_guard(width_class, taper=TAPER):
    """Half width G of the bins kept out of the noise floor."""
    if taper is None:
        return min(24, -(-2048 // class_width(width_class)) + 1)
    return min(24, math.ceil(1536 * lobe_cells(taper) / class_width(width_class)) + 1)


# ---- interpolation curves -------------------------------------------------------

def _samples(width_class, taper, fraction):
    span = class_span(width_class, taper)
    width = class_width(width_class)
    centre = power_kernel(width, fraction, taper)
    late = power_kernel(width, span - fraction, taper)
    early = power_kernel(width, span + fraction, taper)
    return centre, late, early


def _measure(method, span, centre, late, early):
    if method == RATIO:
        return late / (centre + late)
    return span * (late - early) / (2 * (2 * centre - late - early))


def _noise_gain(width_class, method, taper):
    """Mean fraction error per unit of additive noise on the three bins."""
    span = class_span(width_class, taper)
    fraction = np.linspace(0.02, 0.48, 47)
    centre, late, early = _samples(width_class, taper, fraction)
    base = _measure(method, span, centre, late, early)
    slope = np.gradient(base, fraction)
    step = 1e-4
    gain = np.zeros_like(fraction)
    for bump in ((step, 0, 0), (0, step, 0), (0, 0, step)):
        moved = _measure(method, span, centre + bump[0], late + bump[1], early + bump[2])
        gain += ((moved - base) / step / slope) ** 2
    return float(np.mean(np.sqrt(gain)))


def class_method(width_class, taper=TAPER):
    """Ratio where the side bin sits near a kernel zero, vertex elsewhere."""
    vertex = _noise_gain(width_class, VERTEX, taper)
    ratio = _noise_gain(width_class, RATIO, taper)
    return RATIO if ratio < vertex else VERTEX


def width_table(taper=TAPER):
    return [(class_method(c, taper), class_span(c, taper), class_guard(c, taper))
            for c in range(CLASSES)]


# ---- logarithm -----------------------------------------------------------------

def log_table():
    """round(1024 * log2(1 + m / 1024)), m = 0..1023."""
    return [int(math.floor(1024 * math.log2(1 + m / 1024) + 0.5)) for m in range(LOG_STEPS)]


# ---- interpolation --------------------------------------------------------------

def interp_table(taper=TAPER):
    """Fraction (Q.10) for the measure x = i / 256, i = 0..127, per class."""
    table = []
    for width_class in range(CLASSES):
        method = class_method(width_class, taper)
        fraction = np.linspace(0.0, 0.5, 4097)
        centre, late, early = _samples(width_class, taper, fraction)
        with np.errstate(invalid="ignore", divide="ignore"):
            measure = _measure(method, class_span(width_class, taper), centre, late, early)
        measure = np.maximum.accumulate(np.nan_to_num(measure))
        for index in range(RATIO_STEPS):
            target = index / 256.0
            if target >= measure[-1]:
                value = 0.5
            else:
                value = float(np.interp(target, measure, fraction))
            table.append(min(511, int(math.floor(1024 * value + 0.5))))
    return table


def scallop_table(taper=TAPER):
    """round(1024 * log2(k(0) / k(f))) for f = (k + 0.5) / 128, per class."""
    table = []
    for width_class in range(CLASSES):
        width = class_width(width_class)
        fraction = (np.arange(SCALLOP_STEPS) + 0.5) / 128.0
        gain = power_kernel(width, fraction, taper)
        table += [int(math.floor(-1024 * math.log2(g) + 0.5)) for g in gain]
    return table


# ---- kernel leakage into the floor -------------------------------------------------

def leak_region(peak_bin):
    """0 while the floor lies on one side of the guard, else 1..7 by distance from the edge."""
    edge = min(peak_bin, 63 - peak_bin)
    return 0 if edge <= 24 else edge - 24


def leak_weights(width, peak_bin, taper=TAPER, fraction=np.linspace(-0.5, 0.5, 33)):
    """Kernel power in the floor bins over the kernel power in the peak bin, per fraction."""
    guard = class_guard(min(width >> 6, CLASSES - 1), taper)
    low, high = max(0, peak_bin - guard), min(63, peak_bin + guard)
    floor_bins = np.r_[0:low, high + 1:64]
    leak = power_kernel(width, np.subtract.outer(floor_bins - peak_bin, fraction).ravel(), taper)
    leak = leak.reshape(len(floor_bins), len(fraction)).sum(axis=0)
    return leak / power_kernel(width, fraction, taper)


def leak_weight(width, peak_bin, taper=TAPER):
    return float(np.mean(leak_weights(width, peak_bin, taper)))


def leak_table(taper=TAPER):
    """Leakage weight in Q.12 at address {N_eff[6:0], region}, widths below 48 taken as 48."""
    rows = {}
    for width in range(LEAK_LOWEST, LEAK_WIDTHS):
        row = []
        for region in range(LEAK_REGIONS):
            weight = leak_weight(width, 16 if region == 0 else 24 + region, taper)
            row.append(int(math.floor(weight * (1 << LEAK_SCALE) + 0.5)))
        rows[width] = row
    return [value for width in range(LEAK_WIDTHS) for value in rows[max(width, LEAK_LOWEST)]]


# ---- file text -----------------------------------------------------------------

def _hex(values, digits, header):
    return "\n".join([header] + ["%0*x" % (digits, v) for v in values]) + "\n"


def all_tables(header, taper=TAPER):
    width = [(method << 9) | (span << 5) | guard for method, span, guard in width_table(taper)]
    return {
        "est_log2.hex": _hex(log_table(), 3, header),
        "est_interp.hex": _hex(interp_table(taper), 3, header),
        "est_scallop.hex": _hex(scallop_table(taper), 3, header),
        "est_width.hex": _hex(width, 3, header),
        "est_leak.hex": _hex(leak_table(taper), 4, header),
    }
