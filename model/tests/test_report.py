# -----------------------------------------------------------------------------
# test_report.py  Report packing and period bookkeeping
# -----------------------------------------------------------------------------

import numpy as np

from model import profile_acc, report
from model.estimator import EstimatorResult
from model.report import Report
from model.ta_loop import LoopOutput
from model.window_map import (KIND_NULL, KIND_SYMBOL, MapEntry, OrderItem, UserSettings,
                              WindowMap, period_position, shift_rule)

# ---- packing -------------------------------------------------------------------------


def test_pack_round_trip():
    rng = np.random.default_rng(2)
    for _ in range(50):
        values = {}
        for name, (_, high, low, signed) in report.LAYOUT.items():
            width = high - low + 1
            if signed:
                values[name] = int(rng.integers(-(1 << (width - 1)), 1 << (width - 1)))
            else:
                values[name] = int(rng.integers(0, 1 << width))
        original = Report(**values)
        data = report.pack(original)
        assert len(data) == 32
        assert report.unpack(data) == original


def test_pack_positions():
    data = report.pack(Report(user=0x1FF, sinr=-1, n_eff=1024, step=-64))
    words = report.words(report.unpack(data))
    assert words[0] == 0xFF800000
    assert words[2] == 0x0000FFFF
    assert words[6] == 0xFFC00000
    assert words[7] == 1024 << 21


def test_make_report_flags_and_latency():
    result = EstimatorResult(delay=5000, sinr=-300, peak_log2=40000, floor_log2=30000,
                             detected=True, saturated=False, n_eff=438, peak_bin=4,
                             fraction=904, floor=7, width_class=6)
    meta = _meta(symbols=4, latency_sum=4003, reduced=True, restarted=True)
    loop = LoopOutput(True, True, False, -96, 7, 1234)
    made = report.make_report(meta, result, loop)
    assert made.latency == 1000
    assert report.flag_set(made, "detected") and report.flag_set(made, "reduced")
    assert report.flag_set(made, "proposal_repeated") and report.flag_set(made, "restarted")
    assert not report.flag_set(made, "saturated")
    assert report.unpack(report.pack(made)) == made


def _meta(**changes):
    from model.window_map import RowMeta
    base = dict(user=3, reason=0, shift=2, slot=9, sum_an=100, sum_an2=1000, symbols=1,
                slots=1, reduced=False, holdover=False, restarted=False, saturated=False,
                latency_sum=0, win_offset=-5)
    base.update(changes)
    return RowMeta(**base)


# ---- period bookkeeping --------------------------------------------------------------


def _tables(entries, settings):
    user_map = np.zeros((2, 64, 16), dtype=np.int64)
    user_settings = np.zeros((2, 512), dtype=np.int64)
    for (index, window), entry in entries.items():
        user_map[:, index, window] = entry.word()
    for user, setting in settings.items():
        user_settings[:, user] = setting.word()
    return user_map, user_settings


def test_table_words_round_trip():
    entry = MapEntry(300, True, True, False, 0xA5A5)
    assert MapEntry.from_word(entry.word()) == entry
    setting = UserSettings(5, 16, 3, 15, True, 40)
    assert UserSettings.from_word(setting.word()) == setting


def test_period_position_and_shift_rule():
    assert period_position(10, 10, 4, 0) == 0
    assert period_position(13, 10, 4, 1) == 2
    assert period_position(9, 10, 4, 0) == 3
    assert [shift_rule(u) for u in (1, 2, 3, 4, 704, 16384)] == [0, 0, 1, 1, 9, 13]


def test_four_slot_period_with_two_ports():
    # user 7 in windows 2 and 10 of symbol 0, final in period position 3
    entries = {(0, 2): MapEntry(7, True, True, False, 0xFFFF),
               (0, 10): MapEntry(7, True, False, True, 0xFFFF)}
    engine = WindowMap(*_tables(entries, {7: UserSettings(0, 4, 0, 3, True, 16)}))
    store = profile_acc.new_store()
    totals = np.zeros((16, 64), dtype=np.int64)
    totals[2] = 10
    totals[10] = 1
    widths = [72, 72, 72, 576]
    for slot, width in enumerate(widths):
        batch = engine.symbol(OrderItem(KIND_SYMBOL, slot, 0, n=width, latency=100), totals)
        store, emits = profile_acc.apply_rows(store, batch.rows)
    assert len(emits) == 1 and emits[0].row == 10
    assert np.all(emits[0].values == 44)
    meta = batch.metas[10]
    assert meta.sum_an == 8 * sum(widths) and meta.sum_an2 == 8 * sum(w * w for w in widths)
    assert meta.sum_an2 // meta.sum_an == 438
    assert meta.symbols == 4 and meta.slots == 4 and meta.latency_sum == 400
    assert meta.n_min == 72
    assert not engine.users[7].period.open


def test_restart_null_pass_and_slot_end_flush():
    entries = {(0, 0): MapEntry(1, True, True, True, 0xFFFF)}
    engine = WindowMap(*_tables(entries, {1: UserSettings(0, 2, 0, 1, True, 8)}))
    totals = np.full((16, 64), 5, dtype=np.int64)

    # restart at the effective slot
    engine.symbol(OrderItem(KIND_SYMBOL, 0, 0), totals)
    engine.confirm(1, 1)
    batch = engine.symbol(OrderItem(KIND_SYMBOL, 1, 0), totals)
    assert batch.rows[0].restart and batch.rows[0].last
    assert batch.metas[0].restarted and batch.metas[0].symbols == 1

    # final symbol missing
    engine.symbol(OrderItem(KIND_SYMBOL, 2, 0), totals)
    batch = engine.null_pass(OrderItem(KIND_NULL, 3, 0))
    assert batch.metas[0].reason == report.REASON_NULL and batch.rows[0].last
    assert np.all(batch.rows[0].power == 0)

    # final slot passes without a final-flagged update
    engine.symbol(OrderItem(KIND_SYMBOL, 4, 0), totals)
    assert engine.slot_end(4, 0) == []
    batches = engine.slot_end(5, 0)
    assert len(batches) == 1 and batches[0].metas[0].reason == report.REASON_SLOT_END

    # release
    engine.symbol(OrderItem(KIND_SYMBOL, 6, 0), totals)
    batch = engine.release(1, 6, 0)
    assert batch.metas[0].reason == report.REASON_RELEASE
    assert engine.release(1, 6, 0) is None


def test_reduced_antennas_and_saturation_flags():
    entries = {(5, 3): MapEntry(2, True, True, True, 0xFFFF)}
    engine = WindowMap(*_tables(entries, {2: UserSettings(1, 1, 0, 0, True, 8)}))
    totals = np.zeros((16, 64), dtype=np.int64)
    totals[3, 7] = 1 << 38
    batch = engine.symbol(OrderItem(KIND_SYMBOL, 0, 5, n=100, links_present=1), totals)
    meta = batch.metas[3]
    assert meta.reduced and meta.saturated and meta.sum_an == 400
    assert batch.rows[0].power[7] == (1 << 36) - 1
