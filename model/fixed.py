# -----------------------------------------------------------------------------
# fixed.py  Rounding, saturation and bit-reversal helpers
# -----------------------------------------------------------------------------

import numpy as np


def rnd(value, shift):
    """R(v, s) = (v + 2^(s-1)) >> s, arithmetic shift, round half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to a signed field of the given width."""
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def usat(value, bits):
    """Clamp to an unsigned field of the given width."""
    return np.clip(value, 0, (1 << bits) - 1)


def bitrev(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for k in range(bits):
        result |= ((value >> k) & 1) << (bits - 1 - k)
    return result


def to_unsigned(value, bits):
    """Two's complement bit pattern of a signed value."""
    return np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)
