#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_est.py  Estimator and timing loop unit test against the model
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import estimator_tables as tables  # noqa: E402
from model import ta_loop  # noqa: E402
from model.estimator import DETECT_LOG2, estimate, kernel_tables  # noqa: E402
from model.kernel import TAPER, power_kernel  # noqa: E402
from model.report import LAYOUT, REASON_RELEASE, make_report, pack, unpack  # noqa: E402
from model.window_map import RowMeta  # noqa: E402

FULL = (1 << 36) - 1
WINDOW_ORDER = [int("{:04b}".format(w)[::-1], 2) for w in range(16)]
START = 600             # reset and the loop's clearing sweep
BATCH_BUDGET = 1024     # cycles from a batch end to its last estimate
NO_LOOP = ta_loop.LoopOutput(False, False, False, 0, 0, 0)


def bitrev(value, bits):
    return int("{:0{}b}".format(value, bits)[::-1], 2)


def floor_terms(values, meta):
    """N_eff, leakage region, weight W, outer sum and the floor branch of a row.

    Branch: plain (W = 0), leak (4096 O - W V[p] is taken), limited (the
    difference is at least 0 but below 256 O) or negative.
    """
    _, _, width, leak = kernel_tables()
    n_eff = meta.sum_an2 // meta.sum_an if meta.sum_an else 0
    guard = width[min(meta.n_min >> 6, tables.CLASSES - 1)][2]
    peak = max(range(64), key=lambda k: (values[k], -k))
    low, high = max(0, peak - guard), min(63, peak + guard)
    outer = sum(values) - sum(values[low:high + 1])
    region = tables.leak_region(peak)
    weight = leak[n_eff * tables.LEAK_REGIONS + region] if n_eff < tables.LEAK_WIDTHS else 0
    difference = (outer << tables.LEAK_SCALE) - weight * values[peak]
    if weight == 0:
        branch = "plain"
    elif difference < 0:
        branch = "negative"
    elif difference < outer << 8:
        branch = "limited"
    else:
        branch = "leak"
    return n_eff, region, weight, outer, branch


# ---- row contents ------------------------------------------------------------------

def kernel_row(rng, width, delay, peak, floor):
    offsets = np.arange(64) - delay
    values = peak * power_kernel(width, offsets, TAPER)
    values = values + floor * rng.exponential(1.0, 64)
    return [min(FULL, int(v)) for v in np.round(values)]


def row_values(rng, shape, width):
    """One row of 64 accumulated bins for a named shape."""
    if shape == "zero":
        return [0] * 64
    if shape == "flat":
        return [int(rng.integers(0, 1 << 30))] * 64
    if shape == "saturated":
        values = kernel_row(rng, width, rng.uniform(10, 54), 2.0 ** 37, 2.0 ** 28)
        return [min(FULL, v) for v in values]
    if shape == "full":
        return [FULL] * 64
    if shape == "uniform":
        return [int(v) for v in rng.integers(0, 1 << 36, 64)]
    if shape == "small":
        return [int(v) for v in rng.integers(0, 4, 64)]
    if shape == "edge0":
        return kernel_row(rng, width, rng.uniform(-0.4, 0.4), 2.0 ** 33, 2.0 ** 26)
    if shape == "edge63":
        return kernel_row(rng, width, rng.uniform(62.6, 63.4), 2.0 ** 33, 2.0 ** 26)
    if shape == "ties":
        values = [int(v) for v in rng.integers(0, 1 << 20, 64)]
        top = 1 << 30
        for k in rng.choice(64, 3, replace=False):
            values[int(k)] = top
        return values
    if shape == "noise":
        return [int(v) for v in np.round(2.0 ** 24 * rng.exponential(1.0, 64))]
    # kernel at a fractional delay with an SNR drawn over a wide range
    snr = 10 ** rng.uniform(-1.0, 3.0)
    floor = 2.0 ** rng.uniform(8, 30)
    return kernel_row(rng, width, rng.uniform(0, 63), floor * snr * 64, floor)


def period(rng, style):
    """Pilot symbols (antennas, N) of one period."""
    count = int(rng.integers(1, 17))
    if style == "empty":
        return []
    if style == "narrow":
        widths = [int(rng.integers(12, 128))]
    elif style == "wide":
        widths = [int(rng.integers(768, 1025))]
    elif style == "mixed":
        widths = [int(rng.integers(24, 100)), int(rng.integers(400, 1025))]
    else:
        widths = [int(rng.integers(1, 1025)) for _ in range(3)]
    return [(8 if rng.random() < 0.8 else 4, widths[int(rng.integers(0, len(widths)))])
            for _ in range(count)]


def make_meta(rng, user, symbols_list, restarted=False, slot=None, reason=None):
    sum_an = sum(a * n for a, n in symbols_list)
    sum_an2 = sum(a * n * n for a, n in symbols_list)
    latency = [int(rng.integers(0, 65536)) for _ in symbols_list]
    return RowMeta(
        user=user,
        reason=int(rng.integers(0, 4)) if reason is None else reason,
        shift=int(rng.integers(0, 16)),
        slot=int(rng.integers(0, 65536)) if slot is None else slot,
        sum_an=sum_an,
        sum_an2=sum_an2,
        symbols=len(symbols_list),
        slots=int(rng.integers(1, 17)),
        reduced=any(a == 4 for a, _ in symbols_list),
        holdover=bool(rng.random() < 0.2),
        restarted=restarted,
        saturated=bool(rng.random() < 0.1),
        latency_sum=sum(latency),
        win_offset=int(rng.integers(0, 65536)),
        n_min=min((n for _, n in symbols_list), default=0),
    )


def meta_word(meta):
    fields = [(meta.user, 9), (meta.reason, 3), (meta.shift, 4), (meta.slot, 16),
              (meta.sum_an, 24), (meta.sum_an2, 34), (meta.symbols, 11), (meta.slots, 5),
              ((int(meta.saturated) << 3) | (int(meta.restarted) << 2)
               | (int(meta.holdover) << 1) | int(meta.reduced), 4),
              (meta.latency_sum, 27), (meta.win_offset & 0xFFFF, 16)]
    word = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits), (value, bits)
        word = (word << bits) | value
    return word


# ---- scenario ----------------------------------------------------------------------

class Scenario:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.events = []            # (cycle, order, text)
        self.expect_est = []        # (batch, hex, target, enable)
        self.expect_rep = []
        self.expect_cnt = []        # (kind bits)
        self.expect_map = []        # ("map", user, slot) or ("can", user), in order
        self.batch_ends = []
        self.overruns = 0
        self.resets = []            # (cycle, estimates before, reports before)
        self.states = ta_loop.new_states()
        self.cycle = START
        self.batches = 0
        self.floors = []            # floor_terms of every estimated row
        self.detect = DETECT_LOG2
        self.step = ta_loop.TA_THRESHOLD
        self.now = 0                # slot counter seen by the loop
        self.disabled = set()       # users with settings bit 16 clear
        self.effects = {name: 0 for name in REGISTER_EFFECTS}
        self.event(0, "T %d %d" % (self.detect, self.step), order=0)

    def event(self, cycle, text, order=1):
        self.events.append((cycle, order, text))

    def thresholds(self, detect=None, step=None):
        """Register writes between batches; None keeps a value."""
        self.detect = self.detect if detect is None else detect
        self.step = self.step if step is None else step
        self.event(self.cycle, "T %d %d" % (self.detect, self.step), order=0)
        self.cycle += 4

    def count_effects(self, values, meta, result, state, target, enabled):
        """Count the reports whose outcome a register or the enable bit decides."""
        if self.detect != DETECT_LOG2:
            default = estimate(values, meta.shift, meta.sum_an, meta.sum_an2, meta.reduced,
                               n_min=meta.n_min)
            if default.detected != result.detected:
                self.effects["detection set by DETECT_THRESHOLD"] += 1
        args = (state, result.delay, result.sinr, result.detected, target, meta.slot)
        _, output = ta_loop.on_report(*args, restarted=meta.restarted, enabled=enabled,
                                      step_threshold=self.step)
        _, default = ta_loop.on_report(*args, restarted=meta.restarted, enabled=enabled)
        if output.proposal_valid != default.proposal_valid:
            self.effects["proposal set by TA_STEP_THRESHOLD"] += 1
        if not enabled:
            _, open_loop = ta_loop.on_report(*args, restarted=meta.restarted, step_threshold=self.step)
            if state.pending:
                self.effects["pending proposal withdrawn by the enable bit"] += 1
            elif open_loop.proposal_valid:
                self.effects["new proposal held back by the enable bit"] += 1

    def batch(self, rows, order="burst", period_cycles=1024, dropped=False, release=None):
        """rows: {row: (values, meta, target)}; emits at cycle offsets of the order.

        A dropped batch finds no free staging half and must give no reports.
        release is a user released two cycles after the batch end, before the
        loop takes the batch's first report.
        """
        base = self.cycle
        last = base
        if order == "burst":
            for row, (values, _, _) in rows.items():
                for block in range(64):
                    t = (bitrev(block, 6) << 4) | bitrev(row, 4)
                    self.event(base + t, "E %d %d %x" % (row, block, values[block]))
                    last = max(last, base + t)
        else:
            t = 0
            for row in sorted(rows, key=lambda _: self.rng.random()):
                blocks = list(range(64))
                if order == "shuffled":
                    self.rng.shuffle(blocks)
                for block in blocks:
                    self.event(base + t, "E %d %d %x" % (row, block, rows[row][0][block]))
                    t += 1
            last = base + t - 1

        # metadata in the last cycles before the batch end, some beside emits;
        # the batch end may come with the last emit, which then belongs to it
        end = max(last + int(self.rng.integers(0, 2)), base + 64)
        meta_rows = sorted(rows, key=lambda _: self.rng.random())
        first_meta = end - len(meta_rows) - int(self.rng.integers(0, 8))
        for k, row in enumerate(meta_rows):
            _, meta, target = rows[row]
            self.event(first_meta + k, "M %d %x %d %d %d" % (row, meta_word(meta), meta.n_min, target,
                                                           meta.user not in self.disabled), order=0)
        self.event(end, "B")
        self.batch_ends.append(end)
        if release is not None:
            self.event(end + 2, "R %d" % release)
            self.states[release] = ta_loop.on_release(self.states[release], self.now)
            self.expect_map.append(("can", release))
        self.cycle = max(base + period_cycles, end + 1)
        if dropped:
            self.overruns += 1
            self.batches += 1
            return

        # model
        for row in WINDOW_ORDER:
            if row not in rows:
                continue
            values, meta, target = rows[row]
            enabled = meta.user not in self.disabled
            self.floors.append(floor_terms(values, meta))
            result = estimate(values, meta.shift, meta.sum_an, meta.sum_an2, meta.reduced,
                              n_min=meta.n_min, detect_threshold=self.detect)
            self.expect_est.append((self.batches, pack(make_report(meta, result, NO_LOOP)).hex(),
                                    target, int(enabled)))
            self.count_effects(values, meta, result, self.states[meta.user], target, enabled)
            self.states[meta.user], output = ta_loop.on_report(
                self.states[meta.user], result.delay, result.sinr, result.detected, target,
                meta.slot, restarted=meta.restarted, enabled=enabled, step_threshold=self.step,
                reason=meta.reason, now=self.now)
            self.expect_rep.append(pack(make_report(meta, result, output)).hex())
        self.batches += 1

    def reset(self, after, length=3):
        """Reset while the last batch is estimated; only a prefix of it may leave."""
        when = self.batch_ends[-1] + after
        self.event(when, "S %d" % length)
        self.resets.append((when, len(self.expect_est), len(self.expect_rep), self.batches - 1))
        self.states = ta_loop.new_states()
        self.cycle = when + length

    def quiet(self, cycles=2500):
        self.cycle += cycles

    def confirm(self, user, sequence, slot, spacing=40):
        state = self.states[user]
        if ta_loop.matches(state, sequence):
            self.expect_map.append(("map", user, slot))
        else:
            self.expect_cnt.append(1)
        self.states[user] = ta_loop.on_confirm(state, slot, sequence)
        self.event(self.cycle, "C %d %d %d" % (user, sequence, slot))
        self.cycle += spacing

    def cancel(self, user, sequence, spacing=40):
        state = self.states[user]
        if not ta_loop.matches(state, sequence):
            self.expect_cnt.append(2)
        self.states[user] = ta_loop.on_cancel(state, sequence)
        self.event(self.cycle, "X %d %d" % (user, sequence))
        self.cycle += spacing

    def release(self, user, spacing=40):
        self.states[user] = ta_loop.on_release(self.states[user], self.now)
        self.expect_map.append(("can", user))
        self.event(self.cycle, "R %d" % user)
        self.cycle += spacing

    def slot_counter(self, slot):
        self.now = slot
        self.event(self.cycle, "N %d" % slot, order=0)
        self.cycle += 4

    def text(self):
        self.event(self.cycle + 4000, "W", order=2)
        self.events.sort(key=lambda item: (item[0], item[1]))
        return "\n".join("%s %d%s" % (text.split()[0], cycle,
                                      "" if len(text.split()) == 1 else " " + text.split(" ", 1)[1])
                         for cycle, _, text in self.events) + "\n"


# ---- cases -------------------------------------------------------------------------

SHAPES = ["kernel", "kernel", "kernel", "zero", "flat", "saturated", "full", "uniform", "small",
          "edge0", "edge63", "ties", "noise"]
STYLES = ["narrow", "wide", "mixed", "any", "any"]
REGISTER_EFFECTS = ["detection set by DETECT_THRESHOLD", "proposal set by TA_STEP_THRESHOLD",
                    "pending proposal withdrawn by the enable bit",
                    "new proposal held back by the enable bit"]
WIDTH_OF = {"narrow": 64, "wide": 1024, "mixed": 72, "any": 512, "empty": 512}


def random_rows(scenario, count, shapes=SHAPES, styles=STYLES):
    rng = scenario.rng
    rows = {}
    users = rng.choice(512, count, replace=False)
    for k, row in enumerate(rng.choice(16, count, replace=False)):
        style = styles[int(rng.integers(0, len(styles)))]
        symbols = period(rng, style)
        shape = shapes[int(rng.integers(0, len(shapes)))]
        values = row_values(rng, shape, WIDTH_OF[style] if not symbols else min(n for _, n in symbols))
        rows[int(row)] = (values, make_meta(rng, int(users[k]), symbols), int(rng.integers(0, 64)))
    return rows


def peak_in_region(rng, region):
    """A peak bin of the given leakage region, on either side of the window centre."""
    edge = int(rng.integers(0, 25)) if region == 0 else 24 + region
    return edge if rng.random() < 0.5 else 63 - edge


def leak_values(rng, shape, width, peak, meta):
    """Row for the leakage floor: a kernel, a lone peak, or flat bins with a peak
    sized so that 4096 O - W V[p] lands just under 256 O (limited) or well above it."""
    if shape == "kernel":
        floor = 2.0 ** rng.uniform(10, 26)
        return kernel_row(rng, width, peak + rng.uniform(-0.3, 0.3),
                          floor * 10 ** rng.uniform(1.0, 3.0) * 64, floor)
    if shape == "spike":
        values = [int(v) for v in rng.integers(0, 1 << 12, 64)]
        values[peak] = FULL if rng.random() < 0.5 else int(rng.integers(1 << 34, FULL))
        return values
    level = int(rng.integers(1 << 8, 1 << 14))
    values = [level] * 64
    values[peak] = level + 1
    _, _, weight, outer, _ = floor_terms(values, meta)
    factor = 3968 if shape == "limited" else 2000
    values[peak] = min(FULL, max(level + 1, factor * outer // max(weight, 1)))
    return values


def leak_rows(scenario, cases):
    """One row per (symbols, region, shape), in row order."""
    rng = scenario.rng
    rows = {}
    users = rng.choice(512, len(cases), replace=False)
    for row, (symbols, region, shape) in enumerate(cases):
        meta = make_meta(rng, int(users[row]), symbols)
        width = min((n for _, n in symbols), default=48)
        peak = peak_in_region(rng, region)
        rows[row] = (leak_values(rng, shape, width, peak, meta), meta, int(rng.integers(0, 64)))
    return rows


def narrow_batches(scenario):
    """Pilots below 128 REs in every leakage region and branch, and W = 0 rows beside them."""
    rng = scenario.rng
    regions = list(range(tables.LEAK_REGIONS))

    def single(width):
        return [(8 if rng.random() < 0.8 else 4, width)] * int(rng.integers(1, 17))

    widths = [12, 30, 47, 48, 64, 72, 96, 127, 1, 5, 50, 80, 100, 110, 120, 126]
    scenario.batch(leak_rows(scenario, [(single(n), region, "kernel")
                                        for n, region in zip(widths, regions * 2)]))
    scenario.batch(leak_rows(scenario, [(single(int(rng.integers(1, 128))), region, shape)
                                        for shape in ("spike", "limited") for region in regions]))
    wide = [128, 129, 160, 255, 256, 640, 1000, 1024]
    scenario.batch(leak_rows(scenario, [(single(int(rng.integers(1, 128))), region, "leak")
                                        for region in regions]
                             + [(single(n), region, ["kernel", "spike"][region % 2])
                                for n, region in zip(wide, regions)]))

    # mixed widths, empty periods and the 127/128 boundary
    cases = [([(8, 40), (4, 100), (8, 100)], 0, "kernel"), ([(8, 24), (8, 600)], 3, "kernel"),
             ([(4, 60), (8, 90)], 7, "limited"), ([(8, 100), (8, 140)], 5, "leak"),
             ([], 0, "kernel"), ([], 4, "spike"), ([], 7, "leak"), ([(8, 127)], 6, "kernel"),
             ([(8, 128)], 6, "kernel"), ([(8, 127)], 1, "spike"), ([(8, 128)], 1, "spike"),
             ([(4, 127)], 2, "limited"), ([(4, 128)], 2, "leak"), ([(8, 3)], 7, "spike"),
             ([(8, 48)], 7, "kernel"), ([(8, 48)], 7, "limited")]
    scenario.batch(leak_rows(scenario, cases), order="rows", period_cycles=1100)
    scenario.quiet()


def coverage(scenario):
    """Floor cases the leakage arithmetic needs; a missing one fails the run."""
    missing = []
    for region in range(tables.LEAK_REGIONS):
        if not any(r == region and w > 0 for _, r, w, _, _ in scenario.floors):
            missing.append("W > 0 in region %d" % region)
        if not any(r == region and w == 0 for _, r, w, _, _ in scenario.floors):
            missing.append("W = 0 in region %d" % region)
    for branch in ("leak", "limited", "negative", "plain"):
        if not any(b == branch for _, _, _, _, b in scenario.floors):
            missing.append("%s floor" % branch)
    for name, test in (("N_eff 0", lambda n: n == 0), ("N_eff 1 to 47", lambda n: 0 < n < 48),
                       ("N_eff 127", lambda n: n == 127), ("N_eff 128", lambda n: n == 128)):
        if not any(test(n) for n, _, _, _, _ in scenario.floors):
            missing.append(name)
    missing += [name for name, count in scenario.effects.items() if count == 0]
    return missing


def detection_batches(scenario):
    """Rows with the peak 1.4 to 32 times the floor at three DETECT_THRESHOLD values."""
    rng = scenario.rng
    for detect in (1024, 3072, 0, 4096):
        scenario.thresholds(detect=detect)
        for _ in range(2):
            rows = {}
            users = rng.choice(512, 16, replace=False)
            for row in range(16):
                floor = 2.0 ** rng.uniform(12, 24)
                width = int(rng.integers(256, 1025))
                values = kernel_row(rng, width, rng.uniform(16, 48), floor * 2.0 ** rng.uniform(0.5, 5.0),
                                    floor)
                meta = make_meta(rng, int(users[row]), [(8, width)] * int(rng.integers(1, 5)))
                rows[row] = (values, meta, int(rng.integers(0, 64)))
            scenario.batch(rows, order="burst", period_cycles=1024)
        scenario.quiet()
    scenario.thresholds(detect=DETECT_LOG2)


def loop_register_rounds(scenario):
    """TA_STEP_THRESHOLD above and below one bin, and users disabled with and
    without a pending proposal, then enabled again."""
    rng = scenario.rng
    users = [10, 140, 270, 400, 505]
    offsets = {10: 2.0, 140: -1.5, 270: 4.2, 400: 0.6, 505: -2.4}
    step_of_round = [3000] * 4 + [300] * 4 + [1024] * 4
    disabled_of_round = [set()] * 3 + [{10, 270}] * 4 + [{505}] + [set()] * 4
    slot = 1000
    withdrawn = []
    restart_next = set()
    for round_index, step in enumerate(step_of_round):
        scenario.thresholds(step=step)
        for user in disabled_of_round[round_index] - scenario.disabled:
            if scenario.states[user].pending:
                withdrawn.append((user, scenario.states[user].sequence))
        scenario.disabled = set(disabled_of_round[round_index])
        rows = {}
        free_rows = list(rng.permutation(16))
        for user in users:
            target = 8 + (user % 48)
            values = kernel_row(rng, 1024, target + offsets[user], 2.0 ** 32, 2.0 ** 22)
            meta = make_meta(rng, user, [(8, 1024)] * 4, restarted=user in restart_next, slot=slot,
                             reason=0)
            rows[int(free_rows.pop())] = (values, meta, target)
        restart_next = set()
        scenario.batch(rows, order="burst", period_cycles=1024)
        scenario.quiet()
        slot += 2

        # the host confirms in two rounds and retries withdrawn proposals
        if round_index in (5, 9):
            for user in users:
                state = scenario.states[user]
                if state.pending:
                    scenario.confirm(user, state.sequence, slot + 1)
                    offsets[user] -= state.step / 64.0
                    restart_next.add(user)
        for user, sequence in withdrawn:
            scenario.confirm(user, sequence, slot + 1)
        withdrawn = []
    scenario.disabled = set()
    scenario.thresholds(step=ta_loop.TA_THRESHOLD)
    scenario.quiet()


def release_rounds(scenario):
    """USER_RELEASE against a report in flight, the release close, a
    confirmation after the strobe, and a confirmation held with a release."""
    rng = scenario.rng

    def row(user, error, slot, restarted=False, reason=0):
        target = 20 + (user % 24)
        values = kernel_row(rng, 1024, target + error, 2.0 ** 32, 2.0 ** 22)
        meta = make_meta(rng, user, [(8, 1024)] * 4, restarted=restarted, slot=slot, reason=reason)
        return values, meta, target

    # proposals of two bins or more pending for every user
    users = [420, 421, 422, 423]
    slot = 2000
    for _ in range(2):
        scenario.slot_counter(slot)
        scenario.batch({k: row(user, 4.0, slot) for k, user in enumerate(users)})
        scenario.quiet()
        slot += 1

    # report of the slot before the strobe still in the estimator
    scenario.slot_counter(slot)
    scenario.batch({0: row(420, 4.0, slot - 1), 5: row(423, 4.0, slot - 1)}, release=420)
    scenario.quiet()
    assert scenario.states[420] == ta_loop.LoopState(released=True, effective_slot=slot)

    # a report of the strobe's own slot and the release close leave it too
    scenario.batch({2: row(420, 4.0, slot)})
    scenario.quiet()
    assert scenario.states[420] == ta_loop.LoopState(released=True, effective_slot=slot)
    scenario.batch({3: row(420, 4.0, slot, reason=REASON_RELEASE)})
    scenario.quiet()
    assert scenario.states[420] == ta_loop.LoopState(released=True, effective_slot=slot)
    scenario.slot_counter(slot + 1)
    scenario.batch({3: row(420, 4.0, slot + 1)})
    scenario.quiet()
    assert scenario.states[420].pending and scenario.states[420].sequence == 1

    # period of a later slot, confirmed before the release close
    scenario.release(421)
    scenario.slot_counter(slot + 2)
    scenario.batch({1: row(421, 4.0, slot + 2)})
    scenario.quiet()
    proposal = scenario.states[421]
    assert proposal.pending and proposal.sequence == 1
    scenario.confirm(421, proposal.sequence, slot + 3)
    scenario.batch({1: row(421, 4.0, slot + 1, reason=REASON_RELEASE)})
    scenario.quiet()
    scenario.slot_counter(slot + 3)
    scenario.batch({1: row(421, 4.0 - proposal.step / 64.0, slot + 3, restarted=True)})
    scenario.quiet()
    assert not scenario.states[421].awaiting

    # a cancel keeps the loop busy while a confirmation and a release wait
    scenario.cancel(423, scenario.states[423].sequence ^ 0x40, spacing=1)
    scenario.confirm(422, scenario.states[422].sequence, slot + 5, spacing=1)
    scenario.release(422)
    scenario.quiet()
    assert scenario.expect_map[-2:] == [("map", 422, slot + 5), ("can", 422)]


def build(seed):
    scenario = Scenario(seed)
    rng = scenario.rng

    # every edge shape once, full batches of 16
    for shape in SHAPES + ["empty"]:
        style = "empty" if shape == "empty" else "any"
        rows = random_rows(scenario, 16, shapes=[shape if shape != "empty" else "kernel"],
                           styles=[style])
        scenario.batch(rows, order="burst", period_cycles=1024)
    scenario.quiet()

    narrow_batches(scenario)

    # random batches, random sizes and orders, at the lane limit and faster
    for k in range(40):
        count = int(rng.integers(1, 17))
        order = ["burst", "rows", "shuffled"][k % 3]
        spacing = 1024 if order == "burst" else max(64 * count + 40, 1024)
        scenario.batch(random_rows(scenario, count), order=order, period_cycles=spacing)
    scenario.quiet()

    # single-row flushes back to back
    for _ in range(12):
        scenario.batch(random_rows(scenario, 1), order="rows", period_cycles=100)
    scenario.quiet()

    # timing loop: a few users with offset delays, confirmations and cancels
    loop_users = [3, 77, 200, 511, 300]
    offsets = {3: 2.6, 77: -3.3, 200: 1.4, 511: 0.2, 300: -6.0}
    restart_next = set()
    slot = 100
    for round_index in range(14):
        rows = {}
        free_rows = list(rng.permutation(16))
        for user in loop_users:
            target = 20 + (user % 24)
            symbols = [(8, 1024)] * 4
            values = kernel_row(rng, 1024, target + offsets[user], 2.0 ** 32, 2.0 ** 22)
            meta = make_meta(rng, user, symbols, restarted=user in restart_next, slot=slot, reason=0)
            rows[int(free_rows.pop())] = (values, meta, target)
        restart_next = set()
        scenario.batch(rows, order="burst", period_cycles=1024)
        scenario.quiet()
        slot += 2

        # host reacts to the model's proposals
        for user in loop_users:
            state = scenario.states[user]
            if not state.pending:
                continue
            choice = (round_index + user) % 5
            if choice == 0:
                scenario.cancel(user, state.sequence)
            elif choice == 1:
                scenario.confirm(user, (state.sequence + 1) & 0xFF, slot + 1)
            elif choice == 2:
                scenario.cancel(user, state.sequence ^ 0x40)
            else:
                scenario.confirm(user, state.sequence, slot + 1)
                scenario.confirm(user, state.sequence, slot + 1)
                offsets[user] -= state.step / 64.0
                restart_next.add(user)
        if round_index == 9:
            scenario.slot_counter(slot)
            scenario.release(77)
    scenario.quiet()

    detection_batches(scenario)
    loop_register_rounds(scenario)
    release_rounds(scenario)

    # a third batch while both halves are held is dropped whole
    scenario.batch(random_rows(scenario, 16), order="burst", period_cycles=1024)
    scenario.batch(random_rows(scenario, 1), order="rows", period_cycles=66)
    scenario.batch(random_rows(scenario, 2), order="rows", period_cycles=130, dropped=True)
    scenario.quiet()
    scenario.batch(random_rows(scenario, 5), order="burst", period_cycles=1024)
    scenario.quiet()

    # reset while a batch is estimated, then data and a command in the first cycle after it
    scenario.batch(random_rows(scenario, 16), order="burst", period_cycles=1024)
    scenario.reset(after=300)
    scenario.batch(random_rows(scenario, 16), order="burst", period_cycles=1024)
    scenario.cycle = scenario.resets[-1][0] + 3
    scenario.cancel(5, 0)
    scenario.quiet()
    scenario.batch(random_rows(scenario, 16), order="burst", period_cycles=1024)
    scenario.reset(after=5, length=1)
    scenario.batch(random_rows(scenario, 8), order="rows", period_cycles=1024)
    scenario.quiet()
    return scenario


# ---- run and compare ---------------------------------------------------------------

def describe(expected, actual):
    expected_fields = vars(unpack(bytes.fromhex(expected)))
    actual_fields = vars(unpack(bytes.fromhex(actual)))
    return ", ".join("%s %d != %d" % (name, actual_fields[name], expected_fields[name])
                     for name in LAYOUT if expected_fields[name] != actual_fields[name])


def split(items, bounds):
    """Items in segments between reset cycles; items are (cycle, ...) tuples."""
    segments = [[] for _ in range(len(bounds) + 1)]
    for item in items:
        segments[sum(1 for bound in bounds if item[0] >= bound)].append(item)
    return segments


def compare(scenario, lines):
    failures = []
    est = [(int(line.split()[1]), line.split()[2], int(line.split()[3]), int(line.split()[4]))
           for line in lines if line.startswith("est ")]
    rep = [(int(line.split()[1]), line.split()[2]) for line in lines if line.startswith("rep ")]
    cnt = [int(line.split()[2]) for line in lines if line.startswith("cnt ")]
    maps = [(line.split()[0],) + tuple(int(v) for v in line.split()[2:]) for line in lines
            if line.startswith("map ") or line.startswith("can ")]
    overruns = [line for line in lines if line.startswith("ovr ")]

    # Each reset may cut the estimates and reports of the batch it interrupts
    bounds = [when for when, _, _, _ in scenario.resets]
    est_cuts = [0] + [count for _, count, _, _ in scenario.resets] + [len(scenario.expect_est)]
    rep_cuts = [0] + [count for _, _, count, _ in scenario.resets] + [len(scenario.expect_rep)]
    worst = 0
    for segment, (got_est, got_rep) in enumerate(zip(split(est, bounds), split(rep, bounds))):
        want_est = scenario.expect_est[est_cuts[segment]:est_cuts[segment + 1]]
        want_rep = scenario.expect_rep[rep_cuts[segment]:rep_cuts[segment + 1]]
        cut = segment < len(bounds)
        if cut:
            batch = scenario.resets[segment][3]
            keep = sum(1 for item in want_est if item[0] < batch)
            if not keep <= len(got_est) <= len(want_est):
                failures.append("segment %d: %d estimates, expected %d to %d"
                                % (segment, len(got_est), keep, len(want_est)))
            want_est = want_est[:len(got_est)]
            want_rep = want_rep[:len(got_rep)]
        elif len(got_est) != len(want_est):
            failures.append("segment %d: %d estimates, expected %d"
                            % (segment, len(got_est), len(want_est)))
        if len(got_rep) != len(got_est) and not cut:
            failures.append("segment %d: %d reports for %d estimates"
                            % (segment, len(got_rep), len(got_est)))
        for k, ((batch, data, target, enable), line) in enumerate(zip(want_est, got_est)):
            if line[1:] != (data, target, enable):
                differences = [describe(data, line[1])]
                if line[2] != target:
                    differences.append("target %d != %d" % (line[2], target))
                if line[3] != enable:
                    differences.append("enable %d != %d" % (line[3], enable))
                failures.append("estimate %d (batch %d): %s" % (
                    k + est_cuts[segment], batch, ", ".join(item for item in differences if item)))
            worst = max(worst, line[0] - scenario.batch_ends[batch])
        for k, (data, line) in enumerate(zip(want_rep, got_rep)):
            if line[1] != data:
                failures.append("report %d: %s" % (k + rep_cuts[segment], describe(data, line[1])))

    if cnt != scenario.expect_cnt:
        failures.append("ignored commands %s, expected %s" % (cnt, scenario.expect_cnt))
    if maps != scenario.expect_map:
        failures.append("commands to window_map %s, expected %s" % (maps, scenario.expect_map))
    if len(overruns) != scenario.overruns:
        failures.append("%d batches dropped, expected %d" % (len(overruns), scenario.overruns))
    if worst > BATCH_BUDGET:
        failures.append("a batch took %d cycles, budget %d" % (worst, BATCH_BUDGET))
    failures += ["coverage: no row with %s" % name for name in coverage(scenario)]
    return failures, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failed = False
    for seed in args.seeds:
        scenario = build(seed)
        stimulus = os.path.join(args.work, "stimulus-%d.txt" % seed)
        output = os.path.join(args.work, "output-%d.txt" % seed)
        with open(stimulus, "w") as handle:
            handle.write(scenario.text())
        subprocess.run([args.binary, stimulus, output], check=True)
        with open(output) as handle:
            lines = handle.read().splitlines()
        failures, worst = compare(scenario, lines)
        print("seed %d: %d estimates, %d reports, %d host commands ignored, "
              "longest batch %d cycles" % (seed, len(scenario.expect_est), len(scenario.expect_rep),
                                           len(scenario.expect_cnt), worst))
        branches = [terms[4] for terms in scenario.floors]
        print("  floors: %s" % ", ".join("%d %s" % (branches.count(name), name)
                                         for name in ("plain", "leak", "limited", "negative")))
        print("  registers: %s" % ", ".join("%d %s" % (count, name)
                                            for name, count in scenario.effects.items()))
        for failure in failures[:20]:
            print("  FAIL " + failure)
        if len(failures) > 20:
            print("  ... %d more" % (len(failures) - 20))
        failed |= bool(failures)
    print("test-est: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
