# -----------------------------------------------------------------------------
# profile_acc.py  Per-user profile accumulator store
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from model.power import BINS, BLOCK_OF_T, POWER_BITS, WINDOW_OF_T, WINDOW_ORDER

USERS = 512
FULL = (1 << POWER_BITS) - 1

UPDATE_DTYPE = np.dtype([
    ("user", np.int64),
    ("block", np.int64),
    ("power", np.int64),
    ("restart", bool),
    ("last", bool),
    ("row", np.int64),
])

EMIT_DTYPE = np.dtype([
    ("row", np.int64),
    ("block", np.int64),
    ("value", np.int64),
])


@dataclass
class RowUpdate:
    """The 64 updates of one window (row) in one batch."""
    user: int
    row: int
    power: np.ndarray
    restart: bool = False
    last: bool = False


@dataclass
class RowEmit:
    """Final sums of one last-flagged row."""
    user: int
    row: int
    values: np.ndarray


def new_store():
    return np.zeros((USERS, BINS), dtype=np.int64)


# ---- stream order ---------------------------------------------------------------

def apply_updates(store, updates):
    """Apply an update stream one element at a time, in stream order.

    Returns (new store, emits) with emits in stream order (EMIT_DTYPE).
    """
    store = store.copy()
    emits = []
    for update in updates:
        user = int(update["user"])
        block = int(update["block"])
        power = int(update["power"])
        if update["restart"]:
            value = power
        else:
            value = min(int(store[user, block]) + power, FULL)
        if update["last"]:
            emits.append((int(update["row"]), block, value))
            store[user, block] = 0
        else:
            store[user, block] = value
    return store, np.array(emits, dtype=EMIT_DTYPE)


def burst_stream(rows):
    """Cycle-order update stream of one burst (bin runs of 16, bit-reversed windows).

    rows is a sequence of RowUpdate with distinct row numbers; windows with
    no RowUpdate give no update cycle.
    """
    by_row = {row.row: row for row in rows}
    stream = []
    for window, block in zip(WINDOW_OF_T, BLOCK_OF_T):
        row = by_row.get(int(window))
        if row is None:
            continue
        stream.append((row.user, int(block), int(row.power[block]),
                       row.restart, row.last, row.row))
    return np.array(stream, dtype=UPDATE_DTYPE)


def batch_stream(row):
    """Update stream of a single-row batch (null pass or flush), bins 0..63."""
    stream = [(row.user, block, int(row.power[block]), row.restart, row.last, row.row)
              for block in range(BINS)]
    return np.array(stream, dtype=UPDATE_DTYPE)


# ---- row order ------------------------------------------------------------------

def apply_rows(store, rows):
    """Apply whole rows in bit-reversed window order.

    Within one word the stream order of a burst is the bit-reversed window
    order, and words do not interact, so this gives the same store and the
    same final sums as apply_updates on burst_stream(rows).
    """
    store = store.copy()
    order = {int(window): rank for rank, window in enumerate(WINDOW_ORDER)}
    emits = []
    for row in sorted(rows, key=lambda item: order[item.row]):
        power = np.asarray(row.power, dtype=np.int64)
        if row.restart:
            value = power.copy()
        else:
            value = np.minimum(store[row.user] + power, FULL)
        if row.last:
            emits.append(RowEmit(row.user, row.row, value))
            store[row.user] = 0
        else:
            store[row.user] = value
    return store, emits
