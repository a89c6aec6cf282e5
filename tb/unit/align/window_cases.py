# -----------------------------------------------------------------------------
# window_cases.py  Window map stimulus and expected stream from the model
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model.power import WINDOW_ORDER, WINDOW_OF_T, BLOCK_OF_T                     # noqa: E402
from model.profile_acc import batch_stream, burst_stream                         # noqa: E402
from model.window_map import (KIND_FLUSH, KIND_NULL, KIND_SYMBOL, MapEntry,      # noqa: E402
                              OrderItem, UserSettings, WindowMap)

SEED = 20261221
FIRST_SLOT = 96
SLOTS = 24
SYMBOLS = (3, 7)
BANK = 1


# ---- tables ----------------------------------------------------------------------

def build_tables(rng):
    """Random users on the windows of two symbols, flags as the host sets them."""
    users = [int(u) for u in rng.choice(512, size=20, replace=False)]
    settings = {}
    for number, user in enumerate(users):
        period = int(rng.choice([1, 2, 3, 4, 5, 16]))
        phase = int(rng.integers(0, period))
        final = int(rng.integers(0, period))
        settings[user] = UserSettings(shift=int(rng.integers(0, 4)), period=period, phase=phase,
                                      final=final, enable=True, target=32)

    owner = {}
    for index in SYMBOLS:
        for window in range(16):
            if rng.random() < 0.8:
                owner[(index, window)] = users[int(rng.integers(0, len(users)))]

    # first: the user's first window of the symbol in bit-reversed order
    # last_in_slot: the user's last window of the slot, symbol order then bit-reversed
    order = [(index, int(w)) for index in SYMBOLS for w in WINDOW_ORDER]
    entries = {}
    seen_in_symbol = set()
    last_of_user = {}
    for index, window in order:
        user = owner.get((index, window))
        if user is None:
            continue
        first = (index, user) not in seen_in_symbol
        seen_in_symbol.add((index, user))
        active = 0xFFFF if rng.random() < 0.85 else int(rng.integers(0, 0x10000))
        entries[(index, window)] = MapEntry(user, True, first, False, active)
        last_of_user[user] = (index, window)
    for user, key in last_of_user.items():
        entries[key].last_in_slot = True

    user_map = np.zeros((64, 16), dtype=np.int64)
    for (index, window), entry in entries.items():
        user_map[index][window] = entry.word()
    settings_words = np.zeros(512, dtype=np.int64)
    for user, value in settings.items():
        settings_words[user] = value.word()
    return users, user_map, settings_words


# ---- stream tokens ---------------------------------------------------------------

def meta_word(meta):
    fields = [(meta.user, 9), (meta.reason, 3), (meta.shift, 4), (meta.slot, 16),
              (meta.sum_an, 24), (meta.sum_an2, 34), (meta.symbols, 11), (meta.slots, 5),
              (int(meta.saturated) << 3 | int(meta.restarted) << 2 | int(meta.holdover) << 1
               | int(meta.reduced), 4),
              (meta.latency_sum, 27), (meta.win_offset & 0xFFFF, 16)]
    value = 0
    for field, width in fields:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


def batch_tokens(batch, flush):
    tokens = []
    for row in batch.rows:
        stream = batch_stream(row) if flush else None
        if flush:
            tokens += [update_token(entry) for entry in stream]
    if not flush:
        tokens += [update_token(entry) for entry in burst_stream(batch.rows)]
    for window in WINDOW_ORDER:
        if int(window) in batch.metas:
            tokens.append(f"M {int(window)} {meta_word(batch.metas[int(window)]):039x}")
    tokens.append("E")
    return tokens


def update_token(entry):
    user, block, power, restart, last, row = (int(entry[0]), int(entry[1]), int(entry[2]),
                                              int(entry[3]), int(entry[4]), int(entry[5]))
    return f"U {user} {block} {power:09x} {restart} {last} {row}"


# ---- case ------------------------------------------------------------------------

def counts_word(slot):
    value = 0
    for period in range(1, 17):
        value |= (slot % period) << (4 * (period - 1))
    return value


def build(out):
    rng = np.random.default_rng(SEED)
    users, user_map, settings = build_tables(rng)
    engine = WindowMap([user_map, user_map], [settings, settings], 0)

    tables = []
    for bank in (0, 1):
        for index in range(64):
            for window in range(16):
                if user_map[index][window]:
                    tables.append(f"{bank} {0x1000 + 16 * index + window:04x} {int(user_map[index][window]):08x}")
        for user in range(512):
            if settings[user]:
                tables.append(f"{bank} {0x2000 + user:04x} {int(settings[user]):08x}")

    stimulus, expected = [], []
    for slot in range(FIRST_SLOT, FIRST_SLOT + SLOTS):
        stimulus.append(f"S {slot} {counts_word(slot):016x}")

        if slot % 3 == 1:
            user = users[slot % len(users)]
            stimulus.append(f"C {user} {slot + 1}")
            engine.confirm(user, slot + 1)

        for index in SYMBOLS:
            roll = rng.random()
            kind = KIND_NULL if roll < 0.2 else KIND_SYMBOL
            lost = int(rng.choice([0, 0, 0, 0, 1, 2])) if kind == KIND_SYMBOL else 0
            n = int(rng.choice([64, 144, 1024]))
            item = OrderItem(kind=kind, slot=slot, index=index, bank=BANK, n=n, comb=0,
                             links_present=3, win_offset=int(rng.integers(-300, 300)),
                             latency=int(rng.integers(0, 400)), holdover=bool(rng.random() < 0.1))
            stimulus.append(f"I {kind} {slot} {index} {BANK} {n} 3 {item.win_offset & 0xFFFF:04x} "
                            f"{item.latency} {int(item.holdover)} {lost}")
            if kind == KIND_SYMBOL:
                scale = 1 << 36 if rng.random() < 0.15 else 1 << 20
                sums = rng.integers(0, scale, size=(4, 1024), dtype=np.int64)
                for t in range(1024):
                    stimulus.append(" ".join(f"{int(sums[lane][t]):010x}" for lane in range(4)))
                present = 3 & ~lost
                totals = np.zeros((16, 64), dtype=np.int64)
                for t in range(1024):
                    total = 0
                    if present & 1:
                        total += int(sums[0][t]) + int(sums[1][t])
                    if present & 2:
                        total += int(sums[2][t]) + int(sums[3][t])
                    totals[int(WINDOW_OF_T[t])][int(BLOCK_OF_T[t])] = total
                item.links_present = present
                expected += batch_tokens(engine.symbol(item, totals), flush=False)
            else:
                expected += batch_tokens(engine.null_pass(item), flush=True)

        if slot % 7 == 3:
            user = users[(slot * 3) % len(users)]
            stimulus.append(f"R {user}")
            batch = engine.release(user, slot, BANK)
            if batch is not None:
                expected += batch_tokens(batch, flush=True)

        stimulus.append(f"I {KIND_FLUSH} {slot} 63 {BANK} 0 1 0000 0 0 0")
        for batch in engine.slot_end(slot, BANK):
            expected += batch_tokens(batch, flush=True)

    stimulus.append("Q")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "tables.txt"), "w") as handle:
        handle.write("\n".join(tables) + "\n")
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print(f"window map case: {len(expected)} expected tokens, "
          f"{sum(1 for token in expected if token.startswith('M'))} closes")


def check(out):
    with open(os.path.join(out, "expected.txt")) as handle:
        expected = handle.read().split("\n")
    path = os.path.join(out, "observed.txt")
    if not os.path.exists(path):
        print("FAIL: no observed stream")
        print("0 passed, 1 failed")
        return 1
    with open(path) as handle:
        observed = handle.read().split("\n")
    expected = [line for line in expected if line]
    observed = [line for line in observed if line]
    failed = 0
    for position, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            print(f"FAIL: token {position}: expected '{want}', observed '{got}'")
            failed = 1
            break
    if not failed and len(expected) != len(observed):
        print(f"FAIL: {len(expected)} tokens expected, {len(observed)} observed")
        failed = 1
    passed = 0 if failed else 1
    print(f"window map stream: {len(observed)} tokens compared")
    print(f"{passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if args.check:
        sys.exit(check(args.out))
    build(args.out)


if __name__ == "__main__":
    main()
