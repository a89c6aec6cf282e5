# -----------------------------------------------------------------------------
# power.py  Bin power, antenna combining and window mapping
# -----------------------------------------------------------------------------

import numpy as np

from model.fixed import bitrev, rnd, usat

SIZE = 1024
WINDOWS = 16
BINS = 64
POWER_BITS = 36

# ---- burst order ---------------------------------------------------------------

T = np.arange(SIZE, dtype=np.int64)
WINDOW_OF_T = bitrev(T & 15, 4)
BLOCK_OF_T = bitrev(T >> 4, 6)
WINDOW_ORDER = bitrev(np.arange(WINDOWS), 4)


def window_of(t):
    return WINDOW_OF_T[np.asarray(t) % SIZE]


def block_of(t):
    return BLOCK_OF_T[np.asarray(t) % SIZE]


# ---- power and combining -------------------------------------------------------

def bin_power(re, im):
    """p = I^2 + Q^2, exact, 36 bits."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return re * re + im * im


def lane_sum(power_a, power_b):
    """A-frame plus B-frame power of each output index, 37 bits."""
    return np.asarray(power_a, dtype=np.int64) + np.asarray(power_b, dtype=np.int64)


def combine(lane_sums, present):
    """Sum over present lanes, 39 bits. lane_sums is (4, ..., 1,024)."""
    lane_sums = np.asarray(lane_sums, dtype=np.int64)
    present = np.asarray(present, dtype=bool)
    return np.sum(lane_sums[present], axis=0)


def scale(total, shift):
    """usat36(R(total, sh)); shift may be a scalar or an array like total."""
    total = np.asarray(total, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return usat((total + half) >> shift, POWER_BITS)


def scale_check(total, shift):
    """Scalar form of scale, written as in the contract."""
    return int(usat(total if shift == 0 else rnd(total, shift), POWER_BITS))


def window_profiles(total):
    """Output-order totals (..., 1,024) as (..., window, bin)."""
    total = np.asarray(total)
    result = np.empty(total.shape[:-1] + (WINDOWS, BINS), dtype=total.dtype)
    result[..., WINDOW_OF_T, BLOCK_OF_T] = total
    return result
