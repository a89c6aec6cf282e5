#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lane.py  Transform and lane unit test against the model
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.fft1024 import fft1024  # noqa: E402
from model.power import bin_power, lane_sum  # noqa: E402
from model.ref_corr import ref_corr  # noqa: E402

SIZE = 1024
LAT_FFT = 1059
LAT_LANE = 1080


def run(binary, stimulus, lines, output):
    with open(stimulus, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    subprocess.run([binary, stimulus, output], check=True)
    return np.loadtxt(output, dtype=np.int64, ndmin=2)


# ---- transform ------------------------------------------------------------------

def transform_frames(rng):
    """Named input frames for the transform alone."""
    frames = []

    radius = 92000 * np.sqrt(rng.random((6, SIZE)))
    angle = 2 * np.pi * rng.random((6, SIZE))
    for k in range(6):
        frames.append(("random %d" % k,
                       np.round(radius[k] * np.cos(angle[k])).astype(np.int64),
                       np.round(radius[k] * np.sin(angle[k])).astype(np.int64)))

    frames.append(("zero", np.zeros(SIZE, np.int64), np.zeros(SIZE, np.int64)))

    n = np.arange(SIZE)
    for delay in (0, 37, 511):
        frames.append(("tone %d" % delay,
                       np.round(60000 * np.cos(-2 * np.pi * n * delay / SIZE)).astype(np.int64),
                       np.round(60000 * np.sin(-2 * np.pi * n * delay / SIZE)).astype(np.int64)))

    frames.append(("full scale", np.full(SIZE, (1 << 17) - 1, np.int64),
                   np.full(SIZE, -(1 << 17), np.int64)))

    frames.append(("box", rng.integers(-(1 << 17), 1 << 17, SIZE),
                   rng.integers(-(1 << 17), 1 << 17, SIZE)))

    # Largest difference of the first butterfly, whose halved value is
    # 2^17 before saturation. X[256] makes the next butterfly add one to it,
    # so the clamped and the unclamped value round apart.
    corner_re = np.zeros(SIZE, np.int64)
    corner_im = np.zeros(SIZE, np.int64)
    corner_re[0], corner_re[512] = (1 << 17) - 1, -(1 << 17)
    corner_im[256] = -2
    frames.append(("difference corner", corner_re, corner_im))
    return frames


def check_transform(binary, work, rng):
    frames = transform_frames(rng)
    lines = []
    for _, re, im in frames:
        lines += ["%d %d %d" % (n, re[n], im[n]) for n in range(SIZE)]
    lines += ["%d 0 0" % (n % SIZE) for n in range(2 * SIZE)]
    out = run(binary, os.path.join(work, "fft_stimulus.txt"), lines,
              os.path.join(work, "fft_output.txt"))

    failures = []
    # Output line c shows the registers after the edge of cycle c, so
    # input cycle c appears on line c + LAT_FFT - 1.
    for k, (name, re, im) in enumerate(frames):
        first = k * SIZE + LAT_FFT - 1
        got = out[first:first + SIZE]
        exp_re, exp_im = fft1024(re, im)
        if not np.array_equal(got[:, 0], np.arange(SIZE)):
            failures.append("transform %s: output index not aligned" % name)
        bad = np.flatnonzero((got[:, 1] != exp_re) | (got[:, 2] != exp_im))
        if bad.size:
            t = bad[0]
            failures.append("transform %s: %d of 1024 outputs differ, first t=%d got (%d, %d) "
                            "expected (%d, %d)" % (name, bad.size, t, got[t, 1], got[t, 2],
                                                   exp_re[t], exp_im[t]))
    print("transform: %d frames, %d failures" % (len(frames), len(failures)))
    return failures


# ---- lane ------------------------------------------------------------------------

class Symbol:
    def __init__(self, rng, index, bank, count, tail):
        self.index = index
        self.bank = bank
        self.count = count
        self.p0, self.d1, self.d2 = (int(v) for v in rng.integers(0, 1 << 32, 3))
        self.ant_i = rng.integers(-2048, 2048, (2, SIZE))
        self.ant_q = rng.integers(-2048, 2048, (2, SIZE))
        if tail == "zero":
            self.ant_i[:, count:] = 0
            self.ant_q[:, count:] = 0

    def expected(self):
        re, im = ref_corr(self.ant_i, self.ant_q, self.count, self.p0, self.d1, self.d2)
        out_re, out_im = fft1024(re, im)
        power = bin_power(out_re, out_im)
        return lane_sum(power[0], power[1])


def lane_schedule(rng):
    """Frame plan as (kind, symbol) per grid frame; 'reset' restarts the grid."""
    plan = []

    def symbol(index, bank, count, tail="zero"):
        item = Symbol(rng, index, bank, count, tail)
        plan.append(("A", item))
        plan.append(("B", item))

    symbol(3, 0, 1024)
    symbol(17, 1, 72, tail="garbage")
    plan.append(("idle", None))
    symbol(63, 0, 1)
    symbol(0, 1, 577)
    extreme = Symbol(rng, 5, 0, 1024, "zero")
    extreme.ant_i[:] = -2048
    extreme.ant_q[:] = -2048
    plan += [("A", extreme), ("B", extreme)]
    plan += [("idle", None), ("idle", None)]
    symbol(40, 1, 300)
    cut = Symbol(rng, 41, 0, 1024, "zero")
    plan += [("A", cut), ("B", cut), ("reset", None)]
    symbol(42, 1, 1024)
    symbol(43, 0, 960, tail="garbage")
    for index, count in enumerate((2, 3, 1023, 513, 100)):
        symbol(50 + index, index & 1, count, tail="garbage")
    plan += [("idle", None)] * 3
    return plan


def check_lane(binary, work, rng):
    plan = lane_schedule(rng)
    lines = []
    expected = {}
    cycle = 0
    reset_cycles = 5
    # The reset arrives in the middle of the B frame that precedes it.
    for position, (kind, item) in enumerate(plan):
        if kind == "reset":
            lines = lines[:-SIZE // 2]
            cycle -= SIZE // 2
            for _ in range(reset_cycles):
                lines.append("1 0 0 0 0 0 0 0 0 0 0")
                cycle += 1
            continue
        for n in range(SIZE):
            if item is None:
                garbage = rng.integers(0, 1 << 24)
                desc = rng.integers(0, 1 << 32, 3)
                lines.append("0 0 %d %d 9 1 1024 %d %d %d %d"
                             % (n & 1, n, garbage, desc[0], desc[1], desc[2]))
            else:
                antenna = 0 if kind == "A" else 1
                sample = ((int(item.ant_i[antenna, n]) & 0xFFF) << 12) | \
                    (int(item.ant_q[antenna, n]) & 0xFFF)
                lines.append("0 1 %d %d %d %d %d %d %d %d %d"
                             % (antenna, n, item.index, item.bank, item.count, sample,
                                item.p0, item.d1, item.d2))
                next_kind = plan[position + 1][0] if position + 1 < len(plan) else "idle"
                if kind == "B" and next_kind != "reset":
                    expected[cycle + LAT_LANE - 1] = (item, n)
            cycle += 1
    lines += ["0 0 0 %d 0 0 0 0 0 0 0" % (n % SIZE) for n in range(2 * SIZE)]
    out = run(binary, os.path.join(work, "lane_stimulus.txt"), lines,
              os.path.join(work, "lane_output.txt"))

    failures = []
    sums = {}
    symbols = set()
    for line in range(out.shape[0]):
        valid, t, index, bank, value = (int(v) for v in out[line])
        if line not in expected:
            if valid:
                failures.append("lane: sum_valid at line %d with no symbol due" % line)
            continue
        item, n = expected[line]
        symbols.add(id(item))
        if id(item) not in sums:
            sums[id(item)] = item.expected()
        want = int(sums[id(item)][n])
        if not valid or t != n or index != item.index or bank != item.bank or value != want:
            failures.append("lane: line %d symbol %d t=%d got (%d, %d, %d, %d, %d) expected "
                            "(1, %d, %d, %d, %d)" % (line, item.index, n, valid, t, index, bank,
                                                     value, n, item.index, item.bank, want))
    missing = [key for key in expected if key >= out.shape[0]]
    if missing:
        failures.append("lane: output ended %d cycles early" % len(missing))
    print("lane: %d symbols, %d checked outputs, %d failures"
          % (len(symbols), len(expected), len(failures)))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fft", required=True, help="transform driver binary")
    parser.add_argument("--lane", required=True, help="lane driver binary")
    parser.add_argument("--work", required=True, help="folder for stimulus and output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    failures = check_transform(args.fft, args.work, rng)
    failures += check_lane(args.lane, args.work, rng)
    for line in failures[:int(os.environ.get("CHECK_LANE_SHOW", "20"))]:
        print("FAIL " + line)
    if failures:
        print("check_lane: %d failures" % len(failures))
        return 1
    print("check_lane: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
