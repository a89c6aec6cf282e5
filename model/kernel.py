# -----------------------------------------------------------------------------
# kernel.py  Delay-domain power kernel of a zero-filled pilot
# -----------------------------------------------------------------------------

import numpy as np

SIZE = 1024
TAPER = "hann"


def taper_weights(count, taper):
    """Amplitude weights over the occupied elements (None or "hann")."""
    if taper is None:
        return np.ones(count)
    if taper == "hann":
        n = np.arange(count)
        return np.sin(np.pi * (n + 0.5) / count) ** 2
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
        raise ValueError("unknown taper %r" % taper)
    return np.abs(amplitude) ** 2 / peak ** 2
