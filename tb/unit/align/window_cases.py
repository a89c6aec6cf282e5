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
                              OrderItem, UserSettings, WindowMap, pending_rows)

SEED = 20261221
FIRST_SLOT = 96
SLOTS = 24
SYMBOLS = (3, 7)
BANK = 1

# Idle-window case: symbol OPEN_INDEX opens a period for 16 users, one per
# window, and a null item for CLOSE_INDEX closes all 16 in the idle window
# before the next burst, with symbols at the lane limit.
OPEN_INDEX = 20
CLOSE_INDEX = 21

# The grid steps at the start of the slot after STEP_AT, ahead of the
# slot-end item of STEP_AT, which then closes every open period.
STEP_AT = FIRST_SLOT + 13

# Step notices without a step: one given at the start of NOTICE_NEXT names
# the slot after it, and one given at the start of NOTICE_NOW names that
# slot. Each cuts the periods on their last window of the named slot and
# at its slot-end item.
NOTICE_NEXT = FIRST_SLOT + 5
NOTICE_NOW = FIRST_SLOT + 9

# Late-release case: LATE_INDEX holds one user of period 2 that is not due
# in the first slot, and its release comes after the slot-end item of that
# slot was sized. The sixteen idle-window users fill the sized window.
LATE_INDEX = 22

# Wide-flush case: FLUSH_INDICES hold 32 more one-slot users that never
# close on a final window, so that a slot-end item flushes 48 users with
# symbols at the lane limit on both sides of it.
FLUSH_INDICES = (23, 24)

# Backlog case: the items of one slot are taken LAG_SLOTS slots after it
# began, beyond the four slots of counters that an earlier version kept.
LAG_SLOTS = 10

# Wide-flush cases: WIDE_INDICES hold 432 more one-slot users that a
# slot-end item flushes, once followed by symbols of other users and one
# null pass of 16 users at the lane limit, and once with nothing behind.
WIDE_INDICES = tuple(range(30, 57))
WIDE_SYMBOLS = 36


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
                                      final=final, enable=True, target=(user + 5 * number) % 64)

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


def add_idle_window_users(rng, users, user_map, settings_words):
    """Sixteen one-slot users, one per window of OPEN_INDEX and CLOSE_INDEX."""
    spare = [user for user in range(512) if user not in users]
    chosen = [spare[int(k)] for k in rng.choice(len(spare), size=16, replace=False)]
    for window, user in enumerate(chosen):
        user_map[OPEN_INDEX][window] = MapEntry(user, True, True, False, 0xFFFF).word()
        user_map[CLOSE_INDEX][window] = MapEntry(user, True, True, True, 0xFFFF).word()
        settings_words[user] = UserSettings(shift=0, period=1, phase=0, final=0, enable=True,
                                            target=63 - 4 * window).word()
    return chosen


def add_flush_users(rng, taken, user_map, settings_words):
    """Sixteen open-ended one-slot users on each of FLUSH_INDICES."""
    spare = [user for user in range(512) if user not in taken]
    chosen = [spare[int(k)] for k in rng.choice(len(spare), size=16 * len(FLUSH_INDICES),
                                                replace=False)]
    for number, user in enumerate(chosen):
        index, window = FLUSH_INDICES[number // 16], number % 16
        user_map[index][window] = MapEntry(user, True, True, False, 0xFFFF).word()
        settings_words[user] = UserSettings(shift=2, period=1, phase=0, final=0, enable=True,
                                            target=number).word()
    return chosen


def add_wide_users(rng, taken, user_map, settings_words):
    """Sixteen open-ended one-slot users on each of WIDE_INDICES."""
    spare = [user for user in range(512) if user not in taken]
    chosen = [spare[int(k)] for k in rng.choice(len(spare), size=16 * len(WIDE_INDICES),
                                                replace=False)]
    for number, user in enumerate(chosen):
        index, window = WIDE_INDICES[number // 16], number % 16
        user_map[index][window] = MapEntry(user, True, True, False, 0xFFFF).word()
        settings_words[user] = UserSettings(shift=1, period=1, phase=0, final=0, enable=True,
                                            target=number % 64).word()
    return chosen


def add_late_user(rng, users, chosen, user_map, settings_words, slot):
    """One user on window 0 of LATE_INDEX, open but not due in slot."""
    spare = [user for user in range(512) if user not in users and user not in chosen]
    user = spare[int(rng.integers(0, len(spare)))]
    user_map[LATE_INDEX][0] = MapEntry(user, True, True, True, 0xFFFF).word()
    settings_words[user] = UserSettings(shift=1, period=2, phase=0, final=(slot + 1) % 2,
                                        enable=True, target=17).word()
    return user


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


def meta_token(engine, window, meta):
    target = engine.user_settings(BANK, meta.user).target
    return f"M {window} {meta_word(meta):039x} {meta.n_min:03x} {target:02x}"


def batch_tokens(engine, batch, flush):
    tokens = []
    for row in batch.rows:
        stream = batch_stream(row) if flush else None
        if flush:
            tokens += [update_token(entry) for entry in stream]
    if not flush:
        tokens += [update_token(entry) for entry in burst_stream(batch.rows)]
    for window in WINDOW_ORDER:
        if int(window) in batch.metas:
            tokens.append(meta_token(engine, int(window), batch.metas[int(window)]))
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


def symbol_tokens(engine, rng, stimulus, slot, index, lost=0, scale=1 << 20):
    n = 1024
    item = OrderItem(kind=KIND_SYMBOL, slot=slot, index=index, bank=BANK, n=n, comb=0,
                     links_present=3, win_offset=int(rng.integers(-300, 300)),
                     latency=int(rng.integers(0, 400)), holdover=False)
    stimulus.append(f"I {KIND_SYMBOL} {slot} {index} {BANK} {n} 3 {item.win_offset & 0xFFFF:04x} "
                    f"{item.latency} 0 {lost}")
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
    return batch_tokens(engine, engine.symbol(item, totals), flush=False)


def pending_tokens(engine, batch):
    tokens = []
    for row_batch in pending_rows(batch):
        tokens += batch_tokens(engine, row_batch, flush=True)
    return tokens


def null_tokens(engine, stimulus, slot, index):
    item = OrderItem(kind=KIND_NULL, slot=slot, index=index, bank=BANK, n=0, comb=0,
                     links_present=3, win_offset=0, latency=0, holdover=False)
    stimulus.append(f"I {KIND_NULL} {slot} {index} {BANK} 0 3 0000 0 0 0")
    return pending_tokens(engine, engine.null_pass(item))


def slot_end_tokens(engine, stimulus, slot):
    stimulus.append(f"I {KIND_FLUSH} {slot} 63 {BANK} 0 1 0000 0 0 0")
    tokens = []
    for batch in engine.slot_end(slot, BANK):
        tokens += batch_tokens(engine, batch, flush=True)
    return tokens


def build(out):
    rng = np.random.default_rng(SEED)
    users, user_map, settings = build_tables(rng)
    chosen = add_idle_window_users(rng, users, user_map, settings)
    late_slot = FIRST_SLOT + SLOTS + 2
    late_user = add_late_user(np.random.default_rng(SEED + 1), users, chosen, user_map, settings,
                              late_slot)
    flush_users = add_flush_users(np.random.default_rng(SEED + 2),
                                  set(users) | set(chosen) | {late_user}, user_map, settings)
    add_wide_users(np.random.default_rng(SEED + 3),
                   set(users) | set(chosen) | {late_user} | set(flush_users), user_map, settings)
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
        if slot != STEP_AT + 1:
            stimulus.append(f"S {slot} {counts_word(slot):016x}")
        if slot in (NOTICE_NEXT, NOTICE_NOW):
            named = slot + 1 if slot == NOTICE_NEXT else slot
            stimulus.append(f"N {named}")
            engine.step_notice(named)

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
                expected += batch_tokens(engine, engine.symbol(item, totals), flush=False)
            else:
                expected += pending_tokens(engine, engine.null_pass(item))

        if slot % 7 == 3:
            user = users[(slot * 3) % len(users)]
            stimulus.append(f"R {user}")
            batch = engine.release(user, slot, BANK)
            if batch is not None:
                expected += batch_tokens(engine, batch, flush=True)

        if slot == STEP_AT:
            stimulus.append(f"T {slot + 1} {counts_word(slot + 1):016x}")
            engine.grid_step(slot + 1)
        expected += slot_end_tokens(engine, stimulus, slot)

    # Null passes of 16 users between symbols at the lane limit, which must
    # hold no release, then a slot-end flush of the users left open
    slot = FIRST_SLOT + SLOTS
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    stimulus.append("P 1")
    for index in (OPEN_INDEX, CLOSE_INDEX, OPEN_INDEX, CLOSE_INDEX, OPEN_INDEX, -CLOSE_INDEX,
                  CLOSE_INDEX, OPEN_INDEX):
        if index < 0:
            expected += symbol_tokens(engine, rng, stimulus, slot, -index)
        elif index == CLOSE_INDEX:
            expected += null_tokens(engine, stimulus, slot, index)
        else:
            expected += symbol_tokens(engine, rng, stimulus, slot, index)
    stimulus.append("P 0")
    expected += slot_end_tokens(engine, stimulus, slot)
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    expected += symbol_tokens(engine, rng, stimulus, slot, OPEN_INDEX)
    expected += slot_end_tokens(engine, stimulus, slot)

    # A release strobe after the sizing of the slot-end item waits for the
    # next slot-end item, so the burst behind the sized item stays out of
    # the release report.
    slot += 1
    assert slot == late_slot
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    expected += symbol_tokens(engine, rng, stimulus, slot, OPEN_INDEX)
    expected += symbol_tokens(engine, rng, stimulus, slot, LATE_INDEX)
    expected += slot_end_tokens(engine, stimulus, slot)
    stimulus.append(f"L {late_user}")
    release_slot = slot
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    expected += symbol_tokens(engine, rng, stimulus, slot, OPEN_INDEX)
    batch = engine.release(late_user, release_slot, BANK)
    assert batch is not None
    expected += batch_tokens(engine, batch, flush=True)
    expected += slot_end_tokens(engine, stimulus, slot)

    # A slot-end flush of 48 users between symbols at the lane limit holds
    # no release, and the symbols of the next slot reach users whose rows
    # are still pending.
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    stimulus.append("P 1")
    for index in (OPEN_INDEX,) + FLUSH_INDICES:
        expected += symbol_tokens(engine, rng, stimulus, slot, index)
    expected += slot_end_tokens(engine, stimulus, slot)
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    for index in FLUSH_INDICES + (OPEN_INDEX,):
        expected += symbol_tokens(engine, rng, stimulus, slot, index)
    stimulus.append("P 0")
    expected += slot_end_tokens(engine, stimulus, slot)

    # Items taken LAG_SLOTS slots after their slot began still find their
    # counters: the final windows of CLOSE_INDEX close with reason 0.
    slot += 1
    for ahead in range(LAG_SLOTS + 1):
        stimulus.append(f"S {slot + ahead} {counts_word(slot + ahead):016x}")
    expected += symbol_tokens(engine, rng, stimulus, slot, OPEN_INDEX)
    expected += symbol_tokens(engine, rng, stimulus, slot, CLOSE_INDEX)
    for late in range(LAG_SLOTS + 1):
        expected += slot_end_tokens(engine, stimulus, slot + late)
    slot += LAG_SLOTS

    # A slot-end flush of 432 users, then symbols of other users at the
    # lane limit with a null pass of 16 users among them.
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    for index in WIDE_INDICES:
        expected += symbol_tokens(engine, rng, stimulus, slot, index)
    expected += slot_end_tokens(engine, stimulus, slot)
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    stimulus.append("P 1")
    for number in range(WIDE_SYMBOLS):
        if number == 4:
            expected += null_tokens(engine, stimulus, slot, CLOSE_INDEX)
        expected += symbol_tokens(engine, rng, stimulus, slot, OPEN_INDEX)
    stimulus.append("P 0")
    expected += slot_end_tokens(engine, stimulus, slot)

    # The same 432 users flushed with the update stream idle behind them
    slot += 1
    stimulus.append(f"S {slot} {counts_word(slot):016x}")
    for index in WIDE_INDICES:
        expected += symbol_tokens(engine, rng, stimulus, slot, index)
    expected += slot_end_tokens(engine, stimulus, slot)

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


def batches(lines):
    """Updates and metadata of each batch apart, batches without either dropped.

    A record may come with any update of its batch, so the two streams are
    compared apart. A null pass that closes nothing sends no batch end.
    """
    result, updates, metas = [], [], []
    for line in lines:
        if line.startswith("U"):
            updates.append(line)
        elif line.startswith("M"):
            metas.append(line)
        elif line == "E":
            if updates or metas:
                result.append((updates, metas))
            updates, metas = [], []
    if updates or metas:
        result.append((updates, metas + ["(no batch end)"]))
    return result


def user_streams(lines):
    """Updates and records of every user apart, each in stream order.

    Closes leave from the close-pending state at times that the model does
    not know, so users are compared apart. A burst that overtook a pending
    close would change the order of that user's updates.
    """
    streams = {}
    for updates, metas in batches(lines):
        # Rows of pending closes are numbered in the order they leave
        if all(line.split()[3] == "000000000" and line.split()[5] == "1" for line in updates):
            updates = [line.rsplit(" ", 1)[0] + " *" for line in updates]
            metas = ["M * " + line.split(" ", 2)[2] if line.startswith("M") else line for line in metas]
        for line in updates:
            streams.setdefault(int(line.split()[1]), ([], []))[0].append(line)
        for line in metas:
            user = int(line.split()[2], 16) >> 144 if not line.startswith("(") else -1
            streams.setdefault(user, ([], []))[1].append(line)
    return streams


def check(out):
    with open(os.path.join(out, "expected.txt")) as handle:
        expected = [line for line in handle.read().split("\n") if line]
    path = os.path.join(out, "observed.txt")
    if not os.path.exists(path):
        print("FAIL: no observed stream")
        print("0 passed, 1 failed")
        return 1
    with open(path) as handle:
        observed = [line for line in handle.read().split("\n") if line]
    want_users, got_users = user_streams(expected), user_streams(observed)
    failed = 0
    for user in sorted(set(want_users) | set(got_users)):
        want = want_users.get(user, ([], []))
        got = got_users.get(user, ([], []))
        for kind, want_lines, got_lines in (("update", want[0], got[0]), ("record", want[1], got[1])):
            for position, (a, b) in enumerate(zip(want_lines, got_lines)):
                if a != b:
                    print(f"FAIL: user {user} {kind} {position}: expected '{a}', observed '{b}'")
                    failed = 1
                    break
            if not failed and len(want_lines) != len(got_lines):
                print(f"FAIL: user {user}: {len(want_lines)} {kind}s expected, {len(got_lines)} observed")
                failed = 1
            if failed:
                break
        if failed:
            break
    passed = 0 if failed else 1
    print(f"window map stream: {len(observed)} tokens of {len(got_users)} users in "
          f"{len(batches(observed))} batches compared")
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
