# -----------------------------------------------------------------------------
# test_transform.py  Transform, reference and power path checks
# -----------------------------------------------------------------------------

import numpy as np

from model import power
from model.fft1024 import fft1024, output_bin, to_bin_order
from model.fixed import bitrev, rnd, sat
from model.gen_tables import ref_table, taper_table
from model.ref_corr import phase_sequence, ref_corr, taper_weights

# ---- transform against floating point --------------------------------------------


def test_transform_matches_float_inverse():
    rng = np.random.default_rng(11)
    radius = 92000 * np.sqrt(rng.random((64, 1024)))
    angle = 2 * np.pi * rng.random((64, 1024))
    re = np.round(radius * np.cos(angle)).astype(np.int64)
    im = np.round(radius * np.sin(angle)).astype(np.int64)
    out_re, out_im = fft1024(re, im)
    result = to_bin_order(out_re + 1j * out_im)
    expected = np.fft.ifft(re + 1j * im, axis=-1)
    error = np.abs(result - expected)
    assert error.max() < 8.0
    assert np.sqrt(np.mean(error ** 2)) < 1.5


def test_transform_tone_lands_on_bit_reversed_index():
    n = np.arange(1024)
    for delay in (0, 1, 37, 512, 1000):
        re = np.round(60000 * np.cos(-2 * np.pi * n * delay / 1024)).astype(np.int64)
        im = np.round(60000 * np.sin(-2 * np.pi * n * delay / 1024)).astype(np.int64)
        out_re, out_im = fft1024(re, im)
        t = int(np.argmax(out_re.astype(float) ** 2 + out_im.astype(float) ** 2))
        assert t == bitrev(delay, 10)
        assert output_bin(t) == delay


def test_transform_frames_are_independent():
    rng = np.random.default_rng(3)
    re = rng.integers(-50000, 50000, (3, 1024))
    im = rng.integers(-50000, 50000, (3, 1024))
    batch = fft1024(re, im)
    for frame in range(3):
        single = fft1024(re[frame], im[frame])
        assert np.array_equal(batch[0][frame], single[0])
        assert np.array_equal(batch[1][frame], single[1])


def test_transform_full_scale_stays_in_range():
    re = np.full(1024, (1 << 17) - 1, dtype=np.int64)
    im = np.full(1024, -(1 << 17), dtype=np.int64)
    out_re, out_im = fft1024(re, im)
    assert out_re[0] == (1 << 17) - 1 and out_im[0] == -(1 << 17)
    assert np.all(out_re[1:] == 0) and np.all(out_im[1:] == 0)


# ---- reference and conjugate multiply -----------------------------------------------


def test_phase_recursion():
    p0, d1, d2 = 0x89ABCDEF, 0xFEDCBA98, 0x01234567
    theta, delta = p0, d1
    expected = []
    for _ in range(1024):
        expected.append(theta)
        theta = (theta + delta) & 0xFFFFFFFF
        delta = (delta + d2) & 0xFFFFFFFF
    assert np.array_equal(phase_sequence(1024, p0, d1, d2), expected)


def test_conjugate_multiply_and_zero_fill():
    rng = np.random.default_rng(5)
    x_i = rng.integers(-2048, 2048, 300)
    x_q = rng.integers(-2048, 2048, 300)
    out_re, out_im = ref_corr(x_i, x_q, 300, 123456789, 987654321, 555, taper=None)
    cos, sin = ref_table()
    index = phase_sequence(300, 123456789, 987654321, 555) >> 22
    for n in (0, 1, 150, 299):
        c, s = int(cos[index[n]]), int(sin[index[n]])
        real = (int(x_i[n]) * c + int(x_q[n]) * s + 512) >> 10
        imag = (int(x_q[n]) * c - int(x_i[n]) * s + 512) >> 10
        assert (out_re[n], out_im[n]) == (real, imag)
    assert np.all(out_re[300:] == 0) and np.all(out_im[300:] == 0)


def test_taper_weights_and_rounding():
    rng = np.random.default_rng(9)
    x_i = rng.integers(-2048, 2048, 72)
    x_q = rng.integers(-2048, 2048, 72)
    plain = ref_corr(x_i, x_q, 72, 5, 6, 7, taper=None)
    tapered = ref_corr(x_i, x_q, 72, 5, 6, 7)
    rom = taper_table()
    for n in (0, 35, 36, 71):
        weight = int(rom[((2 * n + 1) * 512) // 72])
        assert tapered[0][n] == (int(plain[0][n]) * weight + (1 << 15)) >> 16
        assert tapered[1][n] == (int(plain[1][n]) * weight + (1 << 15)) >> 16
    assert np.array_equal(rom, rom[::-1])
    assert len(taper_weights(1024)) == 1024 and taper_weights(1)[0] == 65535
    assert rom[511] == 65535 and rom.max() == 65535 and rom[0] == rom.min() > 0


def test_transform_halving_saturates():
    re = np.zeros(1024, dtype=np.int64)
    re[0] = (1 << 17) - 1
    re[512] = -(1 << 17)
    out_re, _ = fft1024(re, np.zeros(1024, dtype=np.int64))
    assert out_re.max() < (1 << 17) and out_re.min() >= -(1 << 17)


def test_rounding_helpers():
    assert rnd(np.int64(-3), 1) == -1
    assert rnd(np.int64(3), 1) == 2
    assert rnd(np.int64(-5), 2) == -1
    assert sat(np.int64(1 << 17), 18) == (1 << 17) - 1


# ---- power and window mapping ------------------------------------------------------------


def test_window_order_of_a_bin_run():
    assert list(power.window_of(np.arange(16))) == [0, 8, 4, 12, 2, 10, 6, 14,
                                                     1, 9, 5, 13, 3, 11, 7, 15]
    assert np.all(power.block_of(np.arange(16)) == 0)
    assert power.block_of(16) == 32


def test_window_and_block_give_the_delay_bin():
    t = np.arange(1024)
    assert np.array_equal(power.window_of(t) * 64 + power.block_of(t), output_bin(t))


def test_window_profiles_gather():
    t = np.arange(1024)
    profiles = power.window_profiles(output_bin(t))
    assert np.array_equal(profiles.reshape(-1), np.arange(1024))


def test_scale_rounds_and_saturates():
    assert power.scale(5, 1) == 3
    assert power.scale(4, 2) == 1
    assert power.scale(1 << 38, 0) == (1 << 36) - 1
    assert power.scale((1 << 38) + 3, 2) == (1 << 36) - 1
    total = np.array([7, 7, 7, 100])
    shift = np.array([0, 1, 3, 4])
    assert list(power.scale(total, shift)) == [7, 4, 1, 6]
    for value, sh in ((12345, 0), (12345, 3), (1 << 38, 1)):
        assert power.scale(value, sh) == power.scale_check(value, sh)


def test_combine_present_lanes():
    lanes = np.arange(4 * 1024).reshape(4, 1024)
    total = power.combine(lanes, [True, True, False, False])
    assert np.array_equal(total, lanes[0] + lanes[1])
    assert power.bin_power((1 << 17) - 1, -(1 << 17)) < (1 << 36)
