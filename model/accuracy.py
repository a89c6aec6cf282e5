# -----------------------------------------------------------------------------
# accuracy.py  Delay and SINR accuracy study of the model
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import time
import zlib
from dataclasses import dataclass, field
from multiprocessing import Pool

import numpy as np

from model import power
from model.estimator import estimate
from model.fft1024 import fft1024
from model.profile_acc import FULL, RowUpdate, apply_rows, new_store
from model.estimator_tables import CLASSES, LEAK_WIDTHS, class_guard, leak_weights
from model.kernel import SIZE, TAPER, taper_weights
from model.ref_corr import phase_sequence, ref_corr
from model.ref_corr import taper_weights as rom_weights
from model.window_map import shift_rule

SINR_POINTS = [-5, 0, 5, 10, 15, 20]
DELAY_BAR = 0.125
SINR_BAR = 1.0
RISE_LIMIT_DB = 0.75
ISOLATION_SINR_DB = 20
PLACEMENT = (8, 24)
GUARD_LIMIT = 24
ANTENNAS = 8
LEVEL_RMS = 512.0
FULL_SCALE_RMS = 1448.0
P0, D1, D2 = 0x1F2E3D4C, 0x00C0FFEE, 0x0051EB85

STUDY_FILES = ["model/%s.py" % name for name in (
    "accuracy", "estimator", "estimator_tables", "kernel", "fft1024", "fixed", "power",
    "profile_acc", "ref_corr", "window_map")] + ["rtl/tables"]

STAMP_NS = 5.0
DRIFT_PPM = 100.0
SLOT_SETTINGS = [(1.0, 15e3), (0.5, 30e3), (0.25, 60e3), (0.125, 120e3)]


@dataclass
class Scenario:
    name: str
    title: str
    widths: list                      # pilot width N of each symbol of the period
    users: list                       # windows of each user (one list per user)
    symbols_per_slot: int = 1
    level: float = LEVEL_RMS
    shift: object = "rule"            # "rule" or a fixed shift
    periods: int = 128
    sinr_points: list = field(default_factory=lambda: list(SINR_POINTS))
    taper: object = TAPER
    narrow_guard: bool = True
    judged: bool = True


NARROW_WIDTHS = [48, 64, 72, 96]


def window_spacing(width):
    """Windows between users, so that no tapered main lobe reaches a neighbour's window.

    The lobe spans 2,048/N bins each side of a peak placed at bin 8 or later.
    """
    reach = -(-max(0, 2048 // width - 8) // 64)
    spacing = 1
    while spacing < 1 + reach:
        spacing *= 2
    return spacing


def narrow_scenarios():
    rows = []
    for width in NARROW_WIDTHS:
        spacing = window_spacing(width)
        users = [[w] for w in range(0, 16, spacing)]
        rows.append(Scenario("n%d" % width, "%d users, N = %d, one symbol" % (len(users), width),
                             [width], users))
        rows.append(Scenario("n%d-4" % width, "%d users, N = %d, four-slot period" %
                             (len(users), width), [width] * 4, users))
    return rows


def scenarios():
    every = [[w] for w in range(16)]
    return [
        Scenario("base", "16 users, N = 1,024, comb 1, one symbol", [1024], every),
        Scenario("comb2", "16 users, comb 2 (N = 512), windows w and w+8 both used", [512], every),
        Scenario("comb4", "16 users, comb 4 (N = 256)", [256], every),
        Scenario("ports", "8 users with two ports each in windows w and w+8, N = 1,024",
                 [1024], [[w, w + 8] for w in range(8)]),
        Scenario("ports4", "4 users with four ports each in windows w, w+4, w+8, w+12",
                 [1024], [[w, w + 4, w + 8, w + 12] for w in range(4)]),
        Scenario("mixed", "4-slot period with 72, 72, 72 and 576 REs, 8 users",
                 [72, 72, 72, 576], [[2 * w] for w in range(8)], periods=128),
        Scenario("narrow", "8 users, N = 144, four slots", [144] * 4, [[2 * w] for w in range(8)],
                 periods=128),
        Scenario("base-untapered", "16 users, N = 1,024, without the taper", [1024], every,
                 taper=None, judged=False),
        Scenario("mixed-neff", "mixed widths with the guard taken from N_eff",
                 [72, 72, 72, 576], [[2 * w] for w in range(8)], narrow_guard=False,
                 judged=False),
        Scenario("comb4-untapered", "comb 4 without the taper", [256], every, taper=None,
                 judged=False),
        Scenario("narrow-untapered", "N = 144 over four slots without the taper", [144] * 4,
                 [[2 * w] for w in range(8)], taper=None, judged=False),
    ] + narrow_scenarios()


# ---- one period ---------------------------------------------------------------------------

def _symbol_totals(rng, width, gains, delays, windows, noise, level, taper):
    """Combined 39-bit totals of one symbol as (window, bin)."""
    n = np.arange(width)
    sequence = np.exp(2j * np.pi * phase_sequence(width, P0, D1, D2) / 2.0 ** 32)
    received = np.zeros((ANTENNAS, width), dtype=complex)
    for user, user_windows in enumerate(windows):
        for port, window in enumerate(user_windows):
            ramp = np.exp(-2j * np.pi * n * (64 * window + delays[user]) / 1024)
            received += np.outer(gains[user][port], ramp)
    received *= sequence
    received += noise * (rng.standard_normal((ANTENNAS, width))
                         + 1j * rng.standard_normal((ANTENNAS, width))) / np.sqrt(2)

    # front end, 12-bit elements
    ports = sum(len(w) for w in windows)
    gain = level / np.sqrt(ports + noise ** 2)
    x_i = np.clip(np.round(received.real * gain), -2048, 2047).astype(np.int64)
    x_q = np.clip(np.round(received.imag * gain), -2048, 2047).astype(np.int64)

    # lanes
    out_re, out_im = fft1024(*ref_corr(x_i, x_q, width, P0, D1, D2, taper=taper))
    bin_power = power.bin_power(out_re, out_im)
    lanes = power.lane_sum(bin_power[0::2], bin_power[1::2])
    total = power.combine(lanes, [True] * 4)
    return power.window_profiles(total)


def run_period(scenario, sinr_db, seed):
    """Rows of one accumulated period: list of (delay error, SINR error, detected, largest word)."""
    rng = np.random.default_rng(seed)
    users = len(scenario.users)
    ports = max(len(w) for w in scenario.users)
    delays = rng.uniform(8.0, 24.0, users)
    gains = (rng.standard_normal((users, ports, ANTENNAS))
             + 1j * rng.standard_normal((users, ports, ANTENNAS))) / np.sqrt(2)
    noise = np.sqrt(ANTENNAS / 10 ** (sinr_db / 10))

    # per-user shift from the largest number of updates of one word
    updates = ports * len(scenario.widths) * scenario.symbols_per_slot
    shift = shift_rule(updates) if scenario.shift == "rule" else int(scenario.shift)

    store = new_store()
    emits = []
    sum_an = sum_an2 = 0
    count = len(scenario.widths) * scenario.symbols_per_slot
    for symbol in range(count):
        width = scenario.widths[symbol // scenario.symbols_per_slot]
        totals = _symbol_totals(rng, width, gains, delays, scenario.users, noise, scenario.level,
                                scenario.taper)
        sum_an += ANTENNAS * width
        sum_an2 += ANTENNAS * width * width
        rows = []
        for user, windows in enumerate(scenario.users):
            for port, window in enumerate(windows):
                rows.append(RowUpdate(user, window, power.scale(totals[window], shift),
                                      restart=(symbol == 0 and port == 0),
                                      last=(symbol == count - 1 and port == len(windows) - 1)))
        store, new = apply_rows(store, rows)
        emits += new

    results = []
    for emit in emits:
        result = estimate(emit.values, shift, sum_an, sum_an2, taper=scenario.taper,
                          n_min=min(scenario.widths) if scenario.narrow_guard else None)
        user_ports = len(scenario.users[emit.user])
        true_sinr = np.mean(np.sum(np.abs(gains[emit.user][:user_ports]) ** 2, axis=1)) / noise ** 2
        results.append((result.delay / 1024.0 - delays[emit.user],
                        result.sinr / 256.0 - 10 * np.log10(true_sinr),
                        result.detected, int(emit.values.max())))
    return results


def _task(arguments):
    scenario, sinr_db, seed = arguments
    return scenario.name, sinr_db, run_period(scenario, sinr_db, seed)


# ---- full-scale period --------------------------------------------------------------------

def full_scale_rows(shift, seed=7):
    """16-slot period at full load (44 symbols per 1 ms slot) and full scale."""
    scenario = Scenario("full", "", [1024] * 16, [[w] for w in range(16)], symbols_per_slot=44,
                        level=FULL_SCALE_RMS, shift=shift)
    return run_period(scenario, 10, seed)


# ---- delay bound ----------------------------------------------------------------------------

def delay_bound(widths, sinr_db, ports=1):
    """Cramer-Rao bound of the delay in bins for untapered flat pilots, combined SINR."""
    ratio = ports * 10 ** (sinr_db / 10)
    information = sum(2 * ratio * (2 * np.pi / 1024) ** 2 * n * (n * n - 1) / 12 for n in widths)
    return float(1 / np.sqrt(information))


def taper_loss(taper=TAPER, width=1024):
    """RMS delay error of a peak search on the tapered profile over the untapered bound."""
    offset = np.arange(width) - (width - 1) / 2
    weights = taper_weights(width, taper)
    ratio = (np.sum(weights ** 2 * offset ** 2) * np.sum(offset ** 2)
             / np.sum(weights * offset ** 2) ** 2)
    return float(np.sqrt(ratio))


# ---- isolation between windows ------------------------------------------------------------

FINE = 16
ISOLATION_BANDS = [(5, 10), (11, 28), (29, 47), (48, 127), (128, 227), (228, 255), (256, 511),
                   (512, 1024)]


def _fine_kernel(weights):
    """Kernel power relative to the peak at every 1/16 bin, periodic in 1,024 bins."""
    spectrum = np.fft.fft(weights, SIZE * FINE)
    return np.abs(spectrum) ** 2 / np.sum(weights) ** 2


def _at(kernel, offsets):
    return kernel[np.round(np.asarray(offsets) * FINE).astype(np.int64) % (SIZE * FINE)]


def isolation(width, taper=TAPER, sinr_db=ISOLATION_SINR_DB):
    """Window spacing, nearest-bin level (dB), neighbour and own floor rise (dB) of one width.

    Peaks sit between bins 8 and 24 of their windows. The level is the highest kernel power
    at the nearest bin of the nearest occupied window or beyond. The neighbour rise is that
    of a user's floor with equal-power users at the nearest placement in the occupied windows
    on both sides, and the own rise that of the user's own kernel beyond its guard, both at
    the worst placement and fraction. None when no other window is occupied.
    """
    spacing = window_spacing(width)
    if spacing >= 16:
        return None
    weights = rom_weights(width, taper) / 65535.0 if taper is not None else np.ones(width)
    kernel = _fine_kernel(weights)
    ratio = width * 10 ** (sinr_db / 10) / ANTENNAS * np.sum(weights) ** 2 / (
        width * np.sum(weights ** 2))
    first, last = PLACEMENT
    nearest = 64 * (spacing - 1) + first + 1
    level = _at(kernel, np.arange(nearest * FINE, (nearest + 64) * FINE) / FINE).max()

    guard = class_guard(min(width >> 6, CLASSES - 1), taper)
    fractions = (np.arange(FINE) - FINE // 2) / FINE
    neighbour = own = 0.0
    for peak in range(first, last + 1):
        low, high = max(0, peak - guard), min(63, peak + guard)
        bins = np.r_[0:low, high + 1:64]
        before = _at(kernel, 64 * (spacing - 1) + 64 - last - fractions[:, None] + bins)
        after = _at(kernel, 64 * spacing + first + fractions[:, None] - bins)
        leak = before.sum(axis=1).max() + after.sum(axis=1).max()
        neighbour = max(neighbour, leak * ratio / len(bins))
        inside = _at(kernel, bins - peak - fractions[:, None]).sum(axis=1).max()
        own = max(own, inside * ratio / len(bins))
    return (spacing, 10 * np.log10(level), 10 * np.log10(1 + neighbour),
            10 * np.log10(1 + own) if width >= LEAK_WIDTHS else None)


def isolation_bands(taper=TAPER):
    """Worst figures of each band of widths: (first, last, spacing, level, neighbour, own)."""
    rows = []
    for first, last in ISOLATION_BANDS:
        figures = [isolation(width, taper) for width in range(first, last + 1)]
        owns = [f[3] for f in figures if f[3] is not None]
        rows.append((first, last, figures[0][0], max(f[1] for f in figures),
                     max(f[2] for f in figures), max(owns) if owns else None))
    return rows


# ---- floor looks --------------------------------------------------------------------------

def floor_looks(widths, guard, peak_bin=16, taper=TAPER):
    """Independent looks in the mean of the floor bins, over the eight antennas."""
    low, high = max(0, peak_bin - guard), min(63, peak_bin + guard)
    bins = np.r_[0:low, high + 1:64]
    looks = 0.0
    for width in widths:
        weights = taper_weights(width, taper) ** 2
        distance = bins[:, None] - bins[None, :]
        phase = np.exp(2j * np.pi * np.multiply.outer(distance, np.arange(width)) / 1024)
        correlation = np.abs(phase @ weights / weights.sum()) ** 2
        looks += ANTENNAS * len(bins) ** 2 / correlation.sum()
    return looks


def leak_residual(width, sinr_db, peak_bin=16):
    """Spread of the leakage weight over the fraction, and the floor error it leaves, in floors."""
    if width >= LEAK_WIDTHS:
        return 0.0, 0.0
    guard = class_guard(min(width >> 6, CLASSES - 1))
    count = 64 - (min(63, peak_bin + guard) - max(0, peak_bin - guard) + 1)
    weights = leak_weights(width, peak_bin)
    peak = width * 10 ** (sinr_db / 10) / ANTENNAS * 2 / 3
    spread = float(np.max(np.abs(weights - weights.mean())))
    return spread / weights.mean(), spread * peak / (count - weights.mean())


# ---- capture stamp error ------------------------------------------------------------------

def stamp_table():
    rows = []
    for slot_ms, spacing in SLOT_SETTINGS:
        for comb in (1, 2, 4):
            bin_ns = 1e9 / (1024 * comb * spacing)
            quantization = STAMP_NS / np.sqrt(12) / bin_ns
            drift = DRIFT_PPM * 1e-6 * slot_ms * 1e6 / bin_ns
            rows.append((slot_ms, comb, bin_ns, quantization, drift))
    return rows


# ---- record ---------------------------------------------------------------------------------

def _rms(values):
    values = np.asarray(values, dtype=float)
    return float(np.sqrt(np.mean(values ** 2))) if len(values) else float("nan")


def _commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain"] + STUDY_FILES,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes to the study's sources" if dirty else "")


def write_record(path, results, full_rule, full_plain, rule_shift, seconds, workers, commit, periods):
    lines = []
    add = lines.append
    loss = taper_loss()
    add("# Accuracy study")
    add("")
    add("The bit-exact model was run on synthetic pilots by `make accuracy` at commit "
        "%s, on %d worker processes in %.0f s. The scenarios and bars are fixed in "
        "`model/accuracy.py`. Each point accumulates whole periods "
        "of the listed scenario through ref_corr (with the taper), the transform, power "
        "combining, the per-user shift, the accumulator and the estimator." %
        (commit, workers, seconds))
    add("")
    add("The bound column is the Cramer-Rao bound of the delay for an untapered pilot of the "
        "scenario's widths and ports at the combined SINR of the row. The received pilot is not "
        "tapered, so this is the physical limit. The taper is applied in the receiver, and a peak "
        "search on the tapered profile cannot do better than %.2f times that bound (the ratio "
        "sqrt(sum w^2 n^2 sum n^2) / sum w n^2 of the taper weights w about the pilot centre). "
        "That figure is listed as the tapered bound." % loss)
    add("")
    add("Every antenna sees additive white Gaussian noise and an independent complex Gaussian "
        "gain per user and port, fixed over the period. The front end quantizes each element to "
        "12 bits with the composite signal at %d LSB RMS (about 12 dB below full scale). Delays are "
        "uniform between bins 8 and 24 of the window. SINR is the per-RE SINR after combining "
        "the eight antennas, and the reference is the realized value of each period. The bars are "
        "a delay RMS error below 1/8 bin at 0 dB and above and an SINR RMS error below 1 dB from "
        "-5 to 20 dB." % LEVEL_RMS)
    add("")
    add("Users of pilots narrower than 228 REs sit in every other window, so that no main lobe "
        "reaches a neighbour's window, and the pilot widths of 48 to 96 REs are run as one symbol "
        "and as a four-slot period.")
    add("")

    misses = []
    for scenario in [item for item in scenarios() if item.judged]:
        add("## %s" % scenario.title)
        add("")
        add("The errors of scenario `%s` are listed below, over %d periods per point." %
            (scenario.name, periods.get(scenario.name, scenario.periods)))
        add("")
        add("| SINR (dB) | Rows | Delay RMS (bins) | Bound (bins) | Tapered bound (bins) | SINR RMS (dB) | SINR bias (dB) | Detected | Result |")
        add("|---:|---:|---:|---:|---:|---:|---:|---:|---|")
        for sinr_db in scenario.sinr_points:
            rows = results[(scenario.name, sinr_db)]
            delay = _rms([r[0] for r in rows])
            sinr = _rms([r[1] for r in rows])
            bias = float(np.mean([r[1] for r in rows]))
            detected = float(np.mean([r[2] for r in rows]))
            verdict = []
            if sinr_db >= 0 and not delay < DELAY_BAR:
                verdict.append("delay miss")
            if not sinr < SINR_BAR:
                verdict.append("SINR miss")
            if verdict:
                misses.append((scenario, sinr_db, ", ".join(verdict), delay, sinr, bias))
            bound = delay_bound(scenario.widths * scenario.symbols_per_slot, sinr_db,
                                len(scenario.users[0]))
            add("| %d | %d | %.3f | %.3f | %.3f | %.2f | %+.2f | %.2f | %s |" %
                (sinr_db, len(rows), delay, bound, bound * loss, sinr, bias, detected,
                 ", ".join(verdict) or "pass"))
        add("")

    add("## Before and after")
    add("")
    add("Two design choices were taken from this study. The pilot taper in ref_corr keeps the "
        "sidelobes of a user and of its neighbours out of the noise floor, and the noise-floor "
        "guard follows the narrowest pilot width of the period instead of N_eff. The SINR RMS "
        "error and bias (dB) without and with each choice are listed below. The later floor "
        "leakage weight and short interpolation span have their own run record, Floor Leakage "
        "and Interpolation Span.")
    add("")
    add("| SINR (dB) | Untapered | Tapered | Guard from N_eff | Guard from narrowest N |")
    add("|---:|---:|---:|---:|---:|")
    for sinr_db in SINR_POINTS:
        cells = []
        for name in ("base-untapered", "base", "mixed-neff", "mixed"):
            rows = results[(name, sinr_db)]
            cells.append("%.2f (%+.2f)" % (_rms([r[1] for r in rows]), np.mean([r[1] for r in rows])))
        add("| %d | %s |" % (sinr_db, " | ".join(cells)))
    add("")

    add("## Taper and untapered pilots")
    add("")
    add("The rows that miss a bar with the taper were also run without it, which is the best "
        "that any lighter taper can give. The delay RMS error (bins) and the SINR RMS error "
        "(dB) of both are listed below, over the same periods.")
    add("")
    add("| Scenario | SINR (dB) | Delay, %s | Delay, none | SINR, %s | SINR, none |" %
        (TAPER, TAPER))
    add("|---|---:|---:|---:|---:|---:|")
    for name in ("comb4", "narrow"):
        for sinr_db in SINR_POINTS:
            tapered = results[(name, sinr_db)]
            plain = results[(name + "-untapered", sinr_db)]
            add("| %s | %d | %.3f | %.3f | %.2f | %.2f |" %
                (name, sinr_db, _rms([r[0] for r in tapered]), _rms([r[0] for r in plain]),
                 _rms([r[1] for r in tapered]), _rms([r[1] for r in plain])))
    add("")

    add("## Full load and full scale")
    add("")
    add("A 16-slot period of 44 symbols per 1 ms slot (704 updates per word) was run at 10 dB "
        "with the front end at %d LSB RMS, where a Gaussian signal clips about 4.6 %% of the I "
        "and Q values. The shift rule "
        "gives sh = ceil(log2(704)) - 1 = %d. The largest word and the errors are listed below "
        "for the rule and for no shift." % (FULL_SCALE_RMS, rule_shift))
    add("")
    add("| Shift | Largest word | Saturated words | Delay RMS (bins) | SINR RMS (dB) |")
    add("|---|---:|---:|---:|---:|")
    for label, rows in (("%d (rule)" % rule_shift, full_rule), ("0", full_plain)):
        largest = max(r[3] for r in rows)
        saturated = sum(r[3] >= FULL for r in rows)
        add("| %s | 2^%.2f | %d of %d | %.3f | %.2f |" %
            (label, np.log2(max(largest, 1)), saturated, len(rows),
             _rms([r[0] for r in rows]), _rms([r[1] for r in rows])))
    add("")

    add("## Isolation between windows")
    add("")
    add("These figures are computed from the taper ROM, not simulated. Peaks sit between bins "
        "%d and %d of their windows, and users are placed in the nearest occupied windows on "
        "both sides at equal power and %d dB. The level is the highest kernel power at the "
        "nearest bin of a neighbouring occupied window or beyond, relative to the peak. The "
        "rises are those of a user's noise floor caused by its two neighbours and by its own "
        "kernel beyond the guard (widths of %d and more, below which the leakage weight removes "
        "it), at the worst placement and fraction. The limit of the neighbour rise is %.2f dB. "
        "The worst figures of each band of widths are listed below." %
        (PLACEMENT[0], PLACEMENT[1], ISOLATION_SINR_DB, LEAK_WIDTHS, RISE_LIMIT_DB))
    add("")
    add("| N | Spacing | Taper | Level at nearest bin (dB) | Neighbour rise (dB) | Own rise (dB) |")
    add("|---|---:|---|---:|---:|---:|")
    for taper in (TAPER, None):
        for first, last, spacing, level, neighbour, own in isolation_bands(taper):
            add("| %d to %d | %d | %s | %.1f | %.2f | %s |" %
                (first, last, spacing, taper or "none", level, neighbour,
                 "-" if own is None else "%.2f" % own))
    add("")

    add("## Capture stamp error")
    add("")
    add("These figures are computed, not simulated. The stamp does not enter the delay, which is referenced to the front end's FFT window, "
        "so the figures above hold for every slot setting in bins. The stamp's own error is "
        "listed below in bins for each slot setting and comb, as the RMS of its 5 ns "
        "quantization and the drift of a 100 ppm clock over one slot.")
    add("")
    add("| Slot (ms) | Comb | Bin (ns) | 5 ns quantization RMS (bins) | 100 ppm over a slot (bins) |")
    add("|---:|---:|---:|---:|---:|")
    for slot_ms, comb, bin_ns, quantization, drift in stamp_table():
        add("| %.3f | %d | %.2f | %.3f | %.2f |" % (slot_ms, comb, bin_ns, quantization, drift))
    add("")

    add("## Misses")
    add("")
    if misses:
        add("The points below miss a bar.")
        add("")
        add("| Scenario | SINR (dB) | Bar | Delay RMS (bins) | SINR RMS (dB) | Cause |")
        add("|---|---:|---|---:|---:|---|")
        for scenario, sinr_db, verdict, delay, sinr, bias in misses:
            widths = scenario.widths * scenario.symbols_per_slot
            causes = []
            if "delay" in verdict:
                bound = delay_bound(widths, sinr_db, len(scenario.users[0]))
                if bound >= DELAY_BAR:
                    causes.append("bound %.3f bin above the bar" % bound)
                elif bound * loss >= DELAY_BAR:
                    causes.append("tapered bound %.3f bin above the bar" % (bound * loss))
                else:
                    causes.append("%.2f times the tapered bound %.3f bin" %
                                  (delay / (bound * loss), bound * loss))
            if "SINR" in verdict:
                lobe = 2048.0 / min(widths)
                guard = class_guard(min(min(widths) >> 6, CLASSES - 1))
                looks = floor_looks(widths, guard)
                if bias * bias > 0.5 * sinr * sinr and 1.5 * lobe + 1 > GUARD_LIMIT:
                    causes.append("floor takes the kernel beyond the %d-bin guard (main lobe "
                                  "%.1f bins each side), bias %+.2f dB" % (GUARD_LIMIT, lobe, bias))
                else:
                    causes.append("noise, floor from %.0f independent looks (%.2f dB RMS alone)" %
                                  (looks, 10 / np.log(10) / np.sqrt(looks)))
                spread, error = leak_residual(min(widths), sinr_db)
                if error >= 0.25:
                    causes.append("leakage weight varies by %.0f %% with the fraction and moves "
                                  "the floor by up to %.2f times itself" % (100 * spread, error))
            add("| %s | %d | %s | %.3f | %.2f | %s |" %
                (scenario.name, sinr_db, verdict, delay, sinr, ", ".join(causes)))
    else:
        add("No point misses a bar.")
    add("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="runs/accuracy/README.md")
    parser.add_argument("--work", default="build/model/accuracy")
    parser.add_argument("--workers", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--periods", type=int, default=0, help="override periods per point")
    args = parser.parse_args()

    start = time.time()
    commit = _commit()
    tasks = []
    chosen = scenarios()
    for scenario in chosen:
        if args.periods:
            scenario.periods = args.periods
        for sinr_db in scenario.sinr_points:
            for period in range(scenario.periods):
                tasks.append((scenario, sinr_db, zlib.crc32(scenario.name.encode()) % 100000 * 1000 + 100 * (sinr_db + 10) + period))

    results = {}
    with Pool(args.workers) as pool:
        full = pool.map_async(full_scale_rows, ["rule", 0])
        for name, sinr_db, rows in pool.imap_unordered(_task, tasks, chunksize=2):
            results.setdefault((name, sinr_db), []).extend(rows)
        full_rule, full_plain = full.get()

    rule_shift = shift_rule(16 * 44)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    misses = write_record(args.out, results, full_rule, full_plain, rule_shift,
                          time.time() - start, args.workers, commit,
                          {s.name: s.periods for s in chosen})
    print("accuracy: %d points missed, record in %s" % (len(misses), args.out))


if __name__ == "__main__":
    main()
