# -----------------------------------------------------------------------------
# test_profile_acc.py  Accumulator store, flags and saturation
# -----------------------------------------------------------------------------

import numpy as np

from model import profile_acc
from model.profile_acc import FULL, RowUpdate


def _random_rows(rng, users):
    rows = []
    for row in range(16):
        user = int(users[row])
        rows.append(RowUpdate(user, row, rng.integers(0, 1 << 33, 64),
                              restart=bool(rng.random() < 0.2),
                              last=bool(rng.random() < 0.3)))
    return rows


def test_row_order_equals_stream_order():
    rng = np.random.default_rng(7)
    store_rows = profile_acc.new_store()
    store_stream = profile_acc.new_store()
    for _ in range(6):
        rows = _random_rows(rng, rng.integers(0, 4, 16))
        store_rows, emits_rows = profile_acc.apply_rows(store_rows, rows)
        store_stream, emits_stream = profile_acc.apply_updates(
            store_stream, profile_acc.burst_stream(rows))
        assert np.array_equal(store_rows, store_stream)
        for emit in emits_rows:
            mine = emits_stream[emits_stream["row"] == emit.row]
            assert np.array_equal(mine["value"][np.argsort(mine["block"])], emit.values)


def test_restart_last_and_zeroing():
    store = profile_acc.new_store()
    power = np.arange(64)
    store, _ = profile_acc.apply_rows(store, [RowUpdate(5, 0, power)])
    store, _ = profile_acc.apply_rows(store, [RowUpdate(5, 3, power)])
    assert np.array_equal(store[5], 2 * power)
    store, emits = profile_acc.apply_rows(store, [RowUpdate(5, 8, power, restart=True, last=True)])
    assert np.array_equal(emits[0].values, power)
    assert np.all(store[5] == 0)


def test_accumulator_saturates():
    store = profile_acc.new_store()
    big = np.full(64, 1 << 35)
    for _ in range(3):
        store, _ = profile_acc.apply_rows(store, [RowUpdate(1, 2, big)])
    assert np.all(store[1] == FULL)
    updates = profile_acc.batch_stream(RowUpdate(1, 2, big, last=True))
    store, emits = profile_acc.apply_updates(store, updates)
    assert np.all(emits["value"] == FULL)
    assert np.all(store[1] == 0)


def test_burst_stream_order():
    rows = [RowUpdate(9, row, np.arange(64) + 100 * row) for row in range(16)]
    stream = profile_acc.burst_stream(rows)
    assert len(stream) == 1024
    assert list(stream["row"][:16]) == [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]
    assert np.all(stream["block"][:16] == 0) and np.all(stream["block"][16:32] == 32)
