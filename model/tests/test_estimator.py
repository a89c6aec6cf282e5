# -----------------------------------------------------------------------------
# test_estimator.py  Estimator and timing loop on synthetic profiles
# -----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from model import estimator, ta_loop
from model.kernel import TAPER, power_kernel
from model.report import REASON_RELEASE

# Peak over floor of a tapered pilot at per-antenna SNR 1 is N / TAPER_LOSS
TAPER_LOSS = 2 ** (estimator.TAPER_LOG2[TAPER] / 1024)


def _profile(delay, width, peak, floor, antennas=8):
    """Noise-free accumulated row: kernel at a fractional delay plus a flat floor."""
    offsets = np.arange(64) - delay
    values = peak * power_kernel(width, offsets, TAPER) + floor
    return np.round(values).astype(np.int64)


# ---- logarithm -------------------------------------------------------------------


def test_log2q_values():
    assert estimator.log2q(0) == 0
    assert estimator.log2q(1) == 0
    assert estimator.log2q(2) == 1024
    assert estimator.log2q(3) == 1024 + 599
    assert estimator.log2q(1 << 41) == 41 * 1024
    for value in (5, 77, 1000, 123456789, (1 << 36) - 1):
        assert abs(estimator.log2q(value) / 1024 - math.log2(value)) < 2e-3


def test_delay_bins_follow_the_kernel_shape():
    # peak 4 bins in, the guard never reaches past bin 0 or 63
    row = _profile(30.4, 1024, 1 << 30, 1 << 16)
    assert estimator.estimate(row, 0, 8192, 8192 * 1024).peak_bin == 30


# ---- delay -----------------------------------------------------------------------


@pytest.mark.parametrize("width", [1024, 800, 576, 300])
@pytest.mark.parametrize("delay", [12.0, 12.1, 12.25, 12.5, 12.8, 20.37])
def test_delay_of_clean_peak(width, delay):
    row = _profile(delay, width, 1 << 30, 1 << 16)
    result = estimator.estimate(row, 0, 8 * width, 8 * width * width)
    assert abs(result.delay / 1024 - delay) < 0.02
    assert result.detected


def test_peak_at_window_edge_is_not_interpolated():
    row = _profile(0.3, 1024, 1 << 30, 1 << 16)
    result = estimator.estimate(row, 0, 8192, 8192 * 1024)
    assert result.peak_bin == 0 and result.fraction == 0


# ---- SINR ------------------------------------------------------------------------


def test_sinr_from_clean_profile():
    # 8 antennas, N = 1024, per-antenna SNR 1 (combined 9.03 dB): peak = N^2 A g c,
    # floor = N A sigma^2 c with c = 1 / 1024^2 folded into the scale
    width, antennas = 1024, 8
    peak = antennas * width * width
    floor = antennas * width * TAPER_LOSS
    row = _profile(20.0, width, peak, floor)
    result = estimator.estimate(row, 0, antennas * width, antennas * width * width)
    assert abs(result.sinr / 256 - 10 * math.log10(8)) < 0.1


def test_sinr_uses_pilot_width_sums():
    # A 4-slot period of 72, 72, 72 and 576 REs has N_eff = 438.5
    widths = [72, 72, 72, 576]
    sum_an = sum(8 * n for n in widths)
    sum_an2 = sum(8 * n * n for n in widths)
    assert sum_an2 // sum_an == 438
    scale = 1 << 6
    peak = scale * sum_an2
    floor = scale * sum_an * TAPER_LOSS
    row = np.full(64, int(floor), dtype=np.int64)
    row[30] += peak
    result = estimator.estimate(row, 0, sum_an, sum_an2)
    assert result.n_eff == 438
    assert abs(result.sinr / 256 - 10 * math.log10(8)) < 0.1


def test_guard_follows_the_narrowest_width():
    # a wide lobe of 72-RE symbols must stay out of the floor
    row = _profile(20.0, 72, 1 << 30, 1 << 16) + _profile(20.0, 576, 1 << 32, 0)
    sums = (8 * (3 * 72 + 576), 8 * (3 * 72 * 72 + 576 * 576))
    narrow = estimator.estimate(row, 0, *sums, n_min=72)
    wide = estimator.estimate(row, 0, *sums)
    assert narrow.floor < wide.floor


def _plain_floor(row, peak_bin, guard):
    low, high = max(0, peak_bin - guard), min(63, peak_bin + guard)
    return int(row.sum() - row[low:high + 1].sum()) // (64 - (high - low + 1))


# Known miss: at 72 REs and 23.7 bins the table weight, a mean over the
# fraction, leaves 2.3 % of the floor with the Kaiser leakage.
FLOOR_LEAK_MISS = pytest.mark.xfail(strict=True, reason="Kaiser leakage at 72 REs, 23.7 bins leaves 2.3 % of the floor")


@pytest.mark.parametrize("width, delay", [
    pytest.param(width, delay, marks=FLOOR_LEAK_MISS) if (width, delay) == (72, 23.7) else (width, delay)
    for width in (48, 64, 72, 96, 120) for delay in (9.0, 16.3, 23.7, 30.5, 45.2)])
def test_narrow_floor_leak_is_removed(width, delay):
    # peak over floor as at 20 dB combined SINR; the lobe reaches past the 24-bin guard
    floor = 1 << 20
    row = _profile(delay, width, floor * width * 25 / 3, floor)
    result = estimator.estimate(row, 0, 8 * width, 8 * width * width, n_min=width)
    plain = _plain_floor(row, result.peak_bin, 24)
    assert abs(result.floor - floor) < max(0.3 * abs(plain - floor), 0.02 * floor)
    if width >= 72:
        assert abs(result.floor / floor - 1) < 0.1


def test_wide_floor_is_the_plain_mean():
    rng = np.random.default_rng(7)
    for width in (128, 300, 1024):
        row = _profile(rng.uniform(8, 56), width, 1 << 33, 1 << 20) + rng.integers(0, 1 << 18, 64)
        result = estimator.estimate(row, 0, 8 * width, 8 * width * width, n_min=width)
        guard = estimator.kernel_tables()[2][min(width >> 6, 15)][2]
        assert result.floor == _plain_floor(row, result.peak_bin, guard)


def test_sinr_of_clean_narrow_profile():
    width, antennas = 72, 8
    row = _profile(16.4, width, antennas * width * width, antennas * width * TAPER_LOSS)
    result = estimator.estimate(row, 0, antennas * width, antennas * width * width, n_min=width)
    assert abs(result.sinr / 256 - 10 * math.log10(8)) < 0.3


def test_narrow_noise_only_row_is_rarely_detected():
    # 48 REs, eight antennas and four symbols: neighbouring bins are correlated
    rng = np.random.default_rng(5)
    width = 48
    taps = np.sin(np.pi * (np.arange(width) + 0.5) / width) ** 2
    hits = 0
    for _ in range(200):
        noise = rng.standard_normal((32, width)) + 1j * rng.standard_normal((32, width))
        power = np.abs(np.fft.ifft(noise * taps, 1024, axis=1)[:, :64]) ** 2
        row = np.round(power.sum(axis=0) * (1 << 24)).astype(np.int64)
        hits += estimator.estimate(row, 0, 32 * width, 32 * width * width, n_min=width).detected
    assert hits <= 4


def test_delay_near_the_window_start():
    # the span of 2 bins lets a 96-RE peak at bin 3 be interpolated
    row = _profile(3.3, 96, 1 << 30, 1 << 16)
    result = estimator.estimate(row, 0, 8 * 96, 8 * 96 * 96, n_min=96)
    assert abs(result.delay / 1024 - 3.3) < 0.03


def test_empty_period():
    result = estimator.estimate(np.zeros(64, dtype=np.int64), 3, 0, 0)
    assert result.sinr == estimator.SINR_NONE
    assert not result.detected
    assert result.peak_log2 == 0 and result.floor_log2 == 0


def test_noise_only_row_is_not_detected():
    rng = np.random.default_rng(4)
    misses = 0
    for _ in range(200):
        row = np.round(rng.chisquare(16, 64) * 1000).astype(np.int64)
        misses += estimator.estimate(row, 0, 8192, 8192 * 1024).detected
    assert misses <= 2


def test_saturated_word_is_flagged():
    row = _profile(20.0, 1024, 1 << 30, 1 << 16)
    row[20] = (1 << 36) - 1
    assert estimator.estimate(row, 0, 8192, 8192 * 1024).saturated


def test_shift_is_added_to_logs():
    row = _profile(20.0, 1024, 1 << 30, 1 << 16)
    plain = estimator.estimate(row, 0, 8192, 8192 * 1024)
    shifted = estimator.estimate(row, 5, 8192, 8192 * 1024)
    assert shifted.peak_log2 == plain.peak_log2 + 5 * 1024
    assert shifted.sinr == plain.sinr


def test_detection_follows_the_threshold_register():
    row = _profile(20.3, 1024, 1 << 22, 1 << 20)
    plain = estimator.estimate(row, 0, 8192, 8192 * 1024)
    margin = estimator.log2q(int(row[plain.peak_bin])) - estimator.log2q(plain.floor)
    assert 0 < margin < estimator.DETECT_LOG2 * 3
    assert estimator.estimate(row, 0, 8192, 8192 * 1024, detect_threshold=margin).detected
    assert not estimator.estimate(row, 0, 8192, 8192 * 1024, detect_threshold=margin + 1).detected
    assert plain.detected == (margin >= estimator.DETECT_LOG2)


# ---- timing loop -----------------------------------------------------------------


def test_loop_proposes_repeats_and_takes_effect():
    state = ta_loop.LoopState()
    target = 16
    delay = (target + 3) << 10
    outputs = []
    for slot in range(6):
        state, output = ta_loop.on_report(state, delay, 5000, True, target, slot)
        outputs.append(output)
    first = next(i for i, o in enumerate(outputs) if o.proposal_valid)
    assert not outputs[first].proposal_repeated
    assert all(o.proposal_repeated for o in outputs[first + 1:])
    assert len({o.sequence for o in outputs[first:]}) == 1
    step = outputs[first].step
    assert step > 0

    assert ta_loop.on_confirm(state, 10, outputs[first].sequence + 1) == state
    state = ta_loop.on_confirm(state, 10, outputs[first].sequence)
    assert state.awaiting and not state.pending
    state, output = ta_loop.on_report(state, delay, 5000, True, target, 9)
    assert not output.proposal_valid and not output.command_in_effect

    # a report at the effective slot without a restart still carries old timing
    held = state
    state, output = ta_loop.on_report(state, delay, 5000, True, target, 11)
    assert not output.command_in_effect and state == held
    state, output = ta_loop.on_report(state, target << 10, 5000, True, target, 11, restarted=True)
    assert output.command_in_effect and not state.awaiting
    assert abs(state.filtered) < 1024


def test_loop_flush_after_effective_slot_waits_for_restart():
    # Period of slots 8 to 11, a +4-bin command effective at slot 11 with no
    # update after it: the flush report must neither filter nor propose.
    state = ta_loop.LoopState(filtered=4096, pending=True, step=256, sequence=3)
    state = ta_loop.on_confirm(state, 11, 3)
    state, output = ta_loop.on_report(state, 20 << 10, 5000, True, 16, 11)
    assert state.filtered == 4096 and state.awaiting and not output.proposal_valid
    state, output = ta_loop.on_report(state, 16 << 10, 5000, True, 16, 12, restarted=True)
    assert output.command_in_effect and state.filtered == 0 and not output.proposal_valid


def test_loop_cancel_and_release():
    state = ta_loop.LoopState()
    for slot in range(4):
        state, output = ta_loop.on_report(state, 40 << 10, 5000, True, 16, slot)
    assert output.proposal_valid
    assert ta_loop.on_cancel(state, output.sequence - 1).pending
    state = ta_loop.on_cancel(state, output.sequence)
    assert not state.pending
    state, output = ta_loop.on_report(state, 40 << 10, 5000, True, 16, 5)
    assert output.proposal_valid and not output.proposal_repeated
    assert ta_loop.on_release(state, 9) == ta_loop.LoopState(released=True, effective_slot=9)


def test_release_report_and_reports_in_flight_leave_the_loop_cleared():
    state = ta_loop.LoopState(filtered=3 << 10, pending=True, step=192, sequence=4)
    state = ta_loop.on_release(state, 20)

    # closed in slot 19, taken after the strobe
    state, output = ta_loop.on_report(state, 40 << 10, 5000, True, 16, 19, now=20)
    assert state == ta_loop.LoopState(released=True, effective_slot=20)
    assert (output.proposal_valid, output.step, output.sequence, output.effective_slot) == (False, 0, 0, 0)

    # closed in the strobe's own slot, before or after it
    state, output = ta_loop.on_report(state, 40 << 10, 5000, True, 16, 20, now=20)
    assert state == ta_loop.LoopState(released=True, effective_slot=20)
    assert (output.proposal_valid, output.step, output.sequence, output.effective_slot) == (False, 0, 0, 0)

    # the release close carries the strobe's slot
    state, output = ta_loop.on_report(state, 40 << 10, 5000, True, 16, 20, reason=REASON_RELEASE)
    assert state == ta_loop.LoopState(released=True, effective_slot=20)
    assert not output.proposal_valid and output.step == 0

    # the next occupant starts from an empty filter
    state, output = ta_loop.on_report(state, 16 << 10, 5000, True, 16, 24)
    assert state.filtered == 0 and not output.proposal_valid


def test_confirmation_after_release_stands():
    state = ta_loop.on_release(ta_loop.LoopState(filtered=-4 << 10), 30)

    # a period of a later slot runs the loop from zero
    state, output = ta_loop.on_report(state, 20 << 10, 5000, True, 16, 31)
    assert output.proposal_valid and output.sequence == 1 and not state.released
    state = ta_loop.on_confirm(state, 33, 1)

    # the release close leaves the command waiting
    state, output = ta_loop.on_report(state, 20 << 10, 5000, True, 16, 30, reason=REASON_RELEASE)
    assert state.awaiting and output.effective_slot == 33 and not output.command_in_effect
    state, output = ta_loop.on_report(state, 18 << 10, 5000, True, 16, 34, restarted=True)
    assert output.command_in_effect and not state.awaiting


def test_old_release_does_not_hold_a_report_after_wrap():
    state = ta_loop.on_release(ta_loop.LoopState(), 100)
    slot = (100 - 5) & 0xFFFF
    assert ta_loop.before_release(state, slot, 101)
    assert not ta_loop.before_release(state, slot, (100 + 0x10000 - 5 + 3) & 0xFFFF)


def test_loop_ignores_undetected_reports():
    state = ta_loop.LoopState()
    state, output = ta_loop.on_report(state, 60 << 10, -1000, False, 16, 0)
    assert state.filtered == 0 and not output.proposal_valid


def test_serial_slot_comparison():
    assert ta_loop.slot_reached(5, 0xFFFE)
    assert not ta_loop.slot_reached(0xFFFE, 5)
    assert ta_loop.slot_reached(7, 7)


def test_step_threshold_sets_the_smallest_proposal():
    # The delay equals the filtered error, so the filter holds still.
    state = ta_loop.LoopState(filtered=1500)
    delay = (16 << 10) + 1500
    _, output = ta_loop.on_report(state, delay, 5000, True, 16, 0)
    assert output.proposal_valid
    _, output = ta_loop.on_report(state, delay, 5000, True, 16, 0, step_threshold=1501)
    assert not output.proposal_valid
    state = ta_loop.LoopState(filtered=-1500)
    _, output = ta_loop.on_report(state, (16 << 10) - 1500, 5000, True, 16, 0, step_threshold=1500)
    assert output.proposal_valid and output.step < 0


def test_disabled_user_filters_without_proposals():
    state = ta_loop.LoopState()
    for slot in range(4):
        state, output = ta_loop.on_report(state, 40 << 10, 5000, True, 16, slot, enabled=False)
        assert not output.proposal_valid and output.step == 0
    assert state.filtered > 1024 and state.sequence == 0

    # a pending proposal is withdrawn, so its confirmation is ignored
    pending = ta_loop.LoopState(filtered=4096, pending=True, step=256, sequence=3)
    state, output = ta_loop.on_report(pending, 20 << 10, 5000, True, 16, 0, enabled=False)
    assert not state.pending and not output.proposal_valid and output.sequence == 3
    assert not ta_loop.matches(state, 3)
    state, output = ta_loop.on_report(state, 20 << 10, 5000, True, 16, 1)
    assert output.proposal_valid and output.sequence == 4
