# -----------------------------------------------------------------------------
# fft1024.py  Bit-exact 1,024-point radix-2^2 inverse transform
# -----------------------------------------------------------------------------

import numpy as np

from model.fixed import bitrev, rnd, sat
from model.gen_tables import fft_table

SIZE = 1024
WIDTH = 18

_TW_COS, _TW_SIN = fft_table()
_BITREV10 = bitrev(np.arange(SIZE), 10)


def _half(value):
    return sat(rnd(value, 1), WIDTH)


def _twiddle(re, im, index):
    c = _TW_COS[index % SIZE]
    s = _TW_SIN[index % SIZE]
    out_re = sat(rnd(re * c - im * s, 16), WIDTH)
    out_im = sat(rnd(re * s + im * c, 16), WIDTH)
    return out_re, out_im


def fft1024(re, im):
    """Inverse transform of frames on the last axis (..., 1,024).

    Returns (re, im) in output order t, so element t holds delay bin
    bitrev10(t). Total scaling is 2^-10.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    shape = re.shape
    frames = int(np.prod(shape[:-1])) if len(shape) > 1 else 1
    x_re = re.reshape(frames, SIZE).copy()
    x_im = im.reshape(frames, SIZE).copy()

    for stage in range(5):
        span = SIZE >> (2 * stage)
        quarter = span // 4
        blocks = SIZE // span
        v_re = x_re.reshape(frames, blocks, 4, quarter)
        v_im = x_im.reshape(frames, blocks, 4, quarter)

        # BF2I, span 2Q
        y0_re = _half(v_re[:, :, 0] + v_re[:, :, 2])
        y0_im = _half(v_im[:, :, 0] + v_im[:, :, 2])
        y2_re = _half(v_re[:, :, 0] - v_re[:, :, 2])
        y2_im = _half(v_im[:, :, 0] - v_im[:, :, 2])
        y1_re = _half(v_re[:, :, 1] + v_re[:, :, 3])
        y1_im = _half(v_im[:, :, 1] + v_im[:, :, 3])
        d_re = _half(v_re[:, :, 1] - v_re[:, :, 3])
        d_im = _half(v_im[:, :, 1] - v_im[:, :, 3])

        # multiply by +j
        y3_re = sat(-d_im, WIDTH)
        y3_im = d_re

        # BF2II, span Q
        z_re = [_half(y0_re + y1_re), _half(y0_re - y1_re),
                _half(y2_re + y3_re), _half(y2_re - y3_re)]
        z_im = [_half(y0_im + y1_im), _half(y0_im - y1_im),
                _half(y2_im + y3_im), _half(y2_im - y3_im)]

        # twiddles
        if stage < 4:
            step = np.arange(quarter, dtype=np.int64) * (SIZE // span)
            z_re[1], z_im[1] = _twiddle(z_re[1], z_im[1], 2 * step)
            z_re[2], z_im[2] = _twiddle(z_re[2], z_im[2], step)
            z_re[3], z_im[3] = _twiddle(z_re[3], z_im[3], 3 * step)

        x_re = np.stack(z_re, axis=2).reshape(frames, SIZE)
        x_im = np.stack(z_im, axis=2).reshape(frames, SIZE)

    return x_re.reshape(shape), x_im.reshape(shape)


def output_bin(t):
    """Delay bin carried by output sample t."""
    return _BITREV10[np.asarray(t) % SIZE]


def to_bin_order(values):
    """Reorder output-order frames (..., 1,024) into natural bin order."""
    values = np.asarray(values)
    result = np.empty_like(values)
    result[..., _BITREV10] = values
    return result
