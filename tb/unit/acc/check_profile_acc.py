#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_profile_acc.py  Accumulator unit test against the reference model
# -----------------------------------------------------------------------------

import argparse
import os
import random
import shlex
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.power import BLOCK_OF_T, WINDOW_OF_T      # noqa: E402
from model.profile_acc import FULL, UPDATE_DTYPE, apply_updates  # noqa: E402

LATENCY = 8
CLEAR_CYCLES = 512
DEPTH = 7
IDLE = (0, 0, 0, 0, 0, 0, 0, 0, 0)


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def cycle(user, block, power, restart=False, last=False, row=0, batch_end=False):
    return (0, 1, user, block, power, int(restart), int(last), row, int(batch_end))


def idle(batch_end=False):
    return (0, 0, 0, 0, 0, 0, 0, 0, int(batch_end))


def reset(cycles=3):
    return [(1, 0, 0, 0, 0, 0, 0, 0, 0)] * cycles


def reset_and_wait(probe=True):
    """Reset, with an update in the first cycle after reset and in the
    last cycle before ready (both ignored), then wait for ready."""
    lines = reset()
    wait = [idle() for _ in range(CLEAR_CYCLES)]
    if probe:
        wait[0] = cycle(3, 5, 1 << 20, last=True, batch_end=True)
        wait[-1] = cycle(3, 5, 1 << 21, last=True)
    return lines + wait


def flush_words(words):
    """Last-flagged zero-power updates that read out every listed word."""
    lines = [cycle(user, block, 0, last=True, row=user % 16) for user, block in sorted(words)]
    lines.append(idle(batch_end=True))
    return lines + [idle() for _ in range(12)]


def random_power(rng):
    pick = rng.random()
    if pick < 0.15:
        return FULL - rng.randrange(1 << 20)
    if pick < 0.3:
        return rng.randrange(1 << 34, 1 << 36)
    return rng.randrange(1 << 30)


def burst(rng, users, gap):
    """One symbol: bin runs of 16 windows in bit-reversed order."""
    windows = {}
    for window in range(16):
        if rng.random() < 0.8:
            windows[window] = rng.choice(users)
    order = [int(w) for w in WINDOW_OF_T[:16]]
    first, final = {}, {}
    for window in order:
        if window in windows:
            user = windows[window]
            first.setdefault(user, window)
            final[user] = window
    restart = {user: rng.random() < 0.25 for user in final}
    last = {user: rng.random() < 0.4 for user in final}
    power = {window: [random_power(rng) for _ in range(64)] for window in windows}

    lines = []
    for window, block in zip(WINDOW_OF_T, BLOCK_OF_T):
        window, block = int(window), int(block)
        if window not in windows:
            lines.append(idle())
            continue
        user = windows[window]
        lines.append(cycle(user, block, power[window][block],
                           restart=restart[user] and first[user] == window,
                           last=last[user] and final[user] == window, row=window))
    end_gap = rng.choice([0, 0, 1, 3])
    if end_gap == 0:
        lines[-1] = lines[-1][:8] + (1,)
    else:
        lines += [idle() for _ in range(end_gap - 1)] + [idle(batch_end=True)]
    return lines + [idle() for _ in range(gap)]


def flush(rng, user):
    lines = [cycle(user, block, 0, last=True, row=user % 16) for block in range(64)]
    lines[-1] = lines[-1][:8] + (1,)
    return lines


def scrambled(rng, count, users, blocks):
    """Any update on any cycle, on few words, so every forwarding distance
    meets every flag combination."""
    lines = []
    for _ in range(count):
        if rng.random() < 0.2:
            lines.append(idle(batch_end=rng.random() < 0.1))
            continue
        lines.append(cycle(rng.choice(users), rng.choice(blocks), random_power(rng),
                           restart=rng.random() < 0.15, last=rng.random() < 0.2,
                           row=rng.randrange(16), batch_end=rng.random() < 0.05))
    return lines


def random_case(seed):
    rng = random.Random(seed)
    lines = reset_and_wait()
    users = [rng.randrange(512) for _ in range(6)]

    # symbols with multi-port users, flushes and short gaps
    for _ in range(6):
        choice = rng.random()
        if choice < 0.7:
            lines += burst(rng, users, rng.choice([0, 1, 2, 5, 40]))
        else:
            lines += flush(rng, rng.choice(users))

    lines += scrambled(rng, 3000, users[:3], [0, 1, 63])

    # reset in mid-traffic, then more traffic on a cleared store
    lines += scrambled(rng, 20, users[:2], [0, 1])
    lines += reset_and_wait()
    lines += scrambled(rng, 1500, users[:2], [2, 3])
    lines += burst(rng, users[:3], 0)
    lines += burst(rng, users[:3], 0)

    touched = {(u, b) for u in users for b in range(64)}
    return lines + [idle() for _ in range(DEPTH + 2)] + flush_words(touched)


def read_case(path):
    """A counterexample of the pipeline model, replayed on a cleared store."""
    lines = []
    words = set()
    with open(path) as handle:
        for text in handle:
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            if text == "reset":
                lines += reset_and_wait(probe=False)
                continue
            fields = text.split()
            if len(fields) != 8:
                sys.exit("%s: bad line %r" % (path, text))
            valid, user, block, power, restart, last, batch_end, row = fields
            if valid == "1":
                words.add((int(user), int(block)))
                lines.append(cycle(int(user), int(block), int(power, 16), restart == "1",
                                   last == "1", int(row), batch_end == "1"))
            else:
                lines.append(idle(batch_end == "1"))
    if not lines or lines[0][0] != 1:
        lines = reset_and_wait(probe=False) + lines
    return lines + [idle() for _ in range(DEPTH + 2)] + flush_words(words)


# -----------------------------------------------------------------------------
# Expected behaviour
# -----------------------------------------------------------------------------

def ready_per_cycle(lines):
    """acc_ready in each cycle: high from 513 cycles after the last reset line."""
    ready = []
    last_reset = None
    for t, line in enumerate(lines):
        ready.append(last_reset is not None and t - last_reset > CLEAR_CYCLES)
        if line[0]:
            last_reset = t
    return ready


def expected(lines):
    """Emits, batch ends and ready changes as (kind, cycle, ...) tuples."""
    events = []
    ready = ready_per_cycle(lines)
    for t in range(1, len(lines)):
        if ready[t] != ready[t - 1]:
            events.append(("R", t, int(ready[t])))

    resets = [t for t, line in enumerate(lines) if line[0]]
    segments = [[]]
    for t, line in enumerate(lines):
        if line[0]:
            if segments[-1]:
                segments.append([])
            continue
        if not ready[t] or not (line[1] or line[8]):
            continue
        killed = any(t < r < t + LATENCY for r in resets)
        update = None
        if line[1]:
            update = (line[2], line[3], line[4], bool(line[5]), bool(line[6]), line[7])
        segments[-1].append((t, update, bool(line[8]), killed))

    # Every reset clears the store, so each segment starts from zero.
    for segment in segments:
        updates = np.array([item[1] for item in segment if item[1] is not None],
                           dtype=UPDATE_DTYPE)
        _, emits = apply_updates(np.zeros((512, 64), dtype=np.int64), updates)
        emits = iter(emits)
        for t, update, batch_end, killed in segment:
            if update is not None and update[4]:
                emit = next(emits)
                if not killed:
                    events.append(("E", t + LATENCY, int(emit["row"]), int(emit["block"]),
                                   int(emit["value"])))
            if batch_end and not killed:
                events.append(("B", t + LATENCY))
    return sorted(events, key=lambda e: (e[1], "REB".index(e[0])))


def coverage(lines):
    """Accepted updates that meet the same word 1 to 7 cycles later."""
    counts = [0] * (DEPTH + 1)
    recent = {}
    for t, line in enumerate(lines):
        if line[1] and not line[0]:
            word = (line[2], line[3])
            if word in recent and t - recent[word] <= DEPTH:
                counts[t - recent[word]] += 1
            recent[word] = t
    return counts[1:]


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def run_case(name, lines, sim, work):
    stim = os.path.join(work, name + ".stim")
    log = os.path.join(work, name + ".log")
    with open(stim, "w") as handle:
        for line in lines:
            rst, valid, user, block, power, restart, last, row, batch_end = line
            handle.write("%x %x %x %x %x %x %x %x %x\n" % (rst, valid, user, block, power,
                                                           restart, last, row, batch_end))
    result = subprocess.run(shlex.split(sim) + ["+stim=" + stim, "+log=" + log],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        return False, "simulator exit %d" % result.returncode

    got = []
    done = None
    with open(log) as handle:
        for text in handle:
            fields = text.split()
            if fields[0] == "X":
                return False, "unknown control output in cycle %s" % fields[1]
            if fields[0] == "E":
                try:
                    got.append(("E", int(fields[1]), int(fields[2]), int(fields[3]),
                                int(fields[4], 16)))
                except ValueError:
                    return False, "unknown emit field in log line %r" % text.strip()
            elif fields[0] == "B":
                got.append(("B", int(fields[1])))
            elif fields[0] == "R":
                got.append(("R", int(fields[1]), int(fields[2])))
            elif fields[0] == "C":
                return False, "block %s read and written at one address in cycle %s" % (
                    fields[2], fields[1])
            elif fields[0] == "D":
                done = int(fields[1])
            else:
                return False, "unparsed log line %r" % text
    if done != len(lines):
        return False, "simulation ended after %s of %d cycles" % (done, len(lines))

    want = [event for event in expected(lines) if event[1] < len(lines)]
    got.sort(key=lambda e: (e[1], "REB".index(e[0])))
    if got != want:
        for index, (a, b) in enumerate(zip(got, want)):
            if a != b:
                return False, "event %d: got %s, expected %s" % (index, a, b)
        return False, "got %d events, expected %d" % (len(got), len(want))
    emits = sum(1 for event in want if event[0] == "E")
    saturated = sum(1 for event in want if event[0] == "E" and event[4] == FULL)
    return True, "%d cycles, %d emits (%d saturated), %d batch ends" % (
        len(lines), emits, saturated, sum(1 for event in want if event[0] == "B"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cases = [(os.path.splitext(os.path.basename(path))[0], read_case(path))
             for path in args.cases]
    cases += [("random%d" % seed, random_case(seed)) for seed in range(1, args.seeds + 1)]

    failures = 0
    total = [0] * DEPTH
    for name, lines in cases:
        passed, text = run_case(name, lines, args.sim, args.work)
        total = [a + b for a, b in zip(total, coverage(lines))]
        print("%-16s %s  %s" % (name, "pass" if passed else "FAIL", text))
        failures += not passed
    print("same-word updates at distance 1..%d: %s" % (DEPTH, " ".join(map(str, total))))
    sys.stdout.flush()
    if failures:
        sys.exit("profile_acc: %d of %d cases failed" % (failures, len(cases)))
    print("profile_acc: all %d cases pass" % len(cases))


if __name__ == "__main__":
    main()
