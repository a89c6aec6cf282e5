# -----------------------------------------------------------------------------
# kernel.py  Delay-domain power kernel of a zero-filled pilot
# -----------------------------------------------------------------------------

import numpy as np

SIZE = 1024
TAPER = "kaiser"
KAISER_BETA = 5.0


def taper_shape(position, taper):
    """Weight at a position in (0, 1) across the pilot."""
    position = np.asarray(position, dtype=float)
    if taper == "hann":
        return np.sin(np.pi * position) ** 2
    if taper == "kaiser":
        radius = np.sqrt(np.clip(1 - (2 * position - 1) ** 2, 0, None))
        return np.i0(KAISER_BETA * radius) / np.i0(KAISER_BETA)
    raise ValueError("unknown taper %r" % taper)


def taper_weights(count, taper):
    """Amplitude weights over the occupied elements (None, "hann" or "kaiser")."""
    if taper is None:
        return np.ones(count)
    return taper_shape((np.arange(count) + 0.5) / count, taper)


def lobe_cells(taper):
    """Half width of the main lobe in units of 1,024 / N bins."""
    if taper is None:
        return 1.0
    if taper == "hann":
        return 2.0
    if taper == "kaiser":
        return float(np.sqrt(1 + (KAISER_BETA / np.pi) ** 2))
    raise ValueError("unknown taper %r" % taper)


def _geometric(count, angle):
    """Sum of exp(j * angle * n) for n = 0..count-1."""
    angle = np.asarray(angle, dtype=float)
    small = np.abs(np.angle(np.exp(1j * angle))) < 1e-9
    safe = np.where(small, 1.0, angle)
    value = (1 - np.exp(1j * safe * count)) / (1 - np.exp(1j * safe))
    return np.where(small, count, value)


def power_kernel(count, offsets, taper=None):
    """Power at bin offsets from a unit delay, normalised to 1 at offset 0."""
    offsets = np.atleast_1d(np.asarray(offsets, dtype=float))
    angle = 2 * np.pi * offsets / SIZE
    if taper is None:
        amplitude = _geometric(count, angle)
        peak = count
    elif taper == "hann":
        step = 2 * np.pi / count
        amplitude = (0.5 * _geometric(count, angle)
                     - 0.25 * np.exp(0.5j * step) * _geometric(count, angle + step)
                     - 0.25 * np.exp(-0.5j * step) * _geometric(count, angle - step))
        peak = np.sum(taper_weights(count, taper))
    else:
        weights = taper_weights(count, taper)
        amplitude = np.exp(1j * np.multiply.outer(angle, np.arange(count))) @ weights
        peak = np.sum(weights)
    return np.abs(amplitude) ** 2 / peak ** 2
