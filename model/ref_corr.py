# -----------------------------------------------------------------------------
# ref_corr.py  Reference phase sequence and conjugate multiply
# -----------------------------------------------------------------------------

import numpy as np

from model.fixed import rnd, sat
from model.gen_tables import ref_table, taper_table
from model.kernel import TAPER

SIZE = 1024
MASK32 = (1 << 32) - 1

_REF_COS, _REF_SIN = ref_table()
_TAPER_ROMS = {}


def taper_weights(count, taper=TAPER):
    """Taper value of each element, index ((2n + 1) * 512) // count."""
    if taper not in _TAPER_ROMS:
        _TAPER_ROMS[taper] = taper_table(taper)
    n = np.arange(count, dtype=np.int64)
    return _TAPER_ROMS[taper][((2 * n + 1) * 512) // count]


def phase_sequence(count, p0, d1, d2):
    """theta_n for n = 0..count-1, 32-bit turns."""
    n = np.arange(count, dtype=np.int64)
    triangle = (n * (n - 1) // 2) & MASK32
    theta = (p0 + (n * (d1 & MASK32) & MASK32) + ((triangle * (d2 & MASK32)) & MASK32)) & MASK32
    return theta


def reference(count, p0, d1, d2):
    """(C, S) reference values for n = 0..count-1."""
    index = phase_sequence(count, p0, d1, d2) >> 22
    return _REF_COS[index], _REF_SIN[index]


def ref_corr(x_i, x_q, count, p0, d1, d2, taper=TAPER):
    """Conjugate multiply of one symbol, zero filled to 1,024.

    x_i and x_q hold the 12-bit elements on the last axis (at least count
    long); leading axes (antennas, frames) share one descriptor.
    """
    x_i = np.asarray(x_i, dtype=np.int64)[..., :count]
    x_q = np.asarray(x_q, dtype=np.int64)[..., :count]
    cos, sin = reference(count, p0, d1, d2)

    y_re = x_i * cos + x_q * sin
    y_im = x_q * cos - x_i * sin

    shape = x_i.shape[:-1] + (SIZE,)
    out_re = np.zeros(shape, dtype=np.int64)
    out_im = np.zeros(shape, dtype=np.int64)
    out_re[..., :count] = sat(rnd(y_re, 10), 18)
    out_im[..., :count] = sat(rnd(y_im, 10), 18)

    # taper
    if taper is not None:
        weights = taper_weights(count, taper)
        out_re[..., :count] = rnd(out_re[..., :count] * weights, 16)
        out_im[..., :count] = rnd(out_im[..., :count] * weights, 16)
    return out_re, out_im
