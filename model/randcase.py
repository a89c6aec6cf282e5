# -----------------------------------------------------------------------------
# randcase.py  Seeded generator of randomized top-level cases
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import tomllib

import tempfile

import numpy as np

from model import scenario
from model.scenario import ELEMENT_PS, GUARD_NS, LATE_SYMBOL_NS, SLOT_TICKS, TICK_NS
from model.window_map import shift_rule

SEED_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "random", "seeds.toml")

# ---- limits of a drawn case ---------------------------------------------------
LATE_NS = 400.0
SYMBOL_GAP_NS = 1500.0
HOST_FRAME_NS = 45000.0
LANE_SYMBOL_NS = 20480.0
WIDTHS = [12, 24, 48, 64, 72, 96, 128, 144, 256, 300, 512, 576, 1024]

# A link that comes back after a clock stop trains and locks again in about
# 150 us. Its users are left inactive until well after that, because the
# slot in which it rejoins is not known in advance.
REJOIN_US = 400.0

RIGHT_DELAY_MAX_NS = 4000.0

# Clock tolerance of the specification, oscillator and forwarded clocks
TOLERANCE_PPM = 100.0

# Draws of the front end's drift for a PPS return that the case builder refuses
RETURN_DRAWS = 16
OSC_PPM = [-50.0, 0.0, 0.0, 50.0]

# Time from a symbol's end until its reports have passed the timing loop,
# with margin (about 60 us in the runs)
REPORT_SETTLE_US = 130.0

# Host domain resets fall this long after the slot's last symbol, when no
# report or response is on its way
HOST_RESET_AFTER_US = 150.0
RANDOM_ACCESS_N = [12, 24, 36, 48]

# A proc reset ends the traffic on its grid, and the engine is programmed
# again for a later slot number behind a new PPS edge
PROC_RESUME_AFTER = 40


def symbol_span_ns(n, stalls):
    return (4 * n + 6 + 2 * stalls * 3) * ELEMENT_PS / 1000.0


class Drawn:
    """One randomized case as the raw table that scenario.load_case reads."""

    def __init__(self, seed):
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        # Later items come from a second stream, so the items above keep
        # the draws they had before
        self.extra = np.random.default_rng([seed, 1])
        self.raw = {}
        self.notes = []
        self.reset_actions = []
        self.resumed = None

    def chance(self, probability):
        return bool(self.rng.random() < probability)

    def pick(self, items):
        return items[int(self.rng.integers(0, len(items)))]

    # ---- frame of the case ---------------------------------------------------------
    def frame(self):
        rng = self.rng
        self.slot_setting = self.pick([3, 2, 2, 1])
        self.slot_ns = SLOT_TICKS[self.slot_setting] * TICK_NS
        self.first_slot = int(rng.integers(6, 60))
        self.traffic_slots = int(rng.integers(4, 9))
        self.right_delay_ns = float(round(rng.uniform(0.0, RIGHT_DELAY_MAX_NS), -1))
        links = {
            "left_ppm": round(float(rng.uniform(-100.0, 100.0)), 1),
            "right_ppm": round(float(rng.uniform(-100.0, 100.0)), 1),
            "osc_ppm": self.pick(OSC_PPM),
            "phy_ppm": round(float(rng.uniform(-50.0, 50.0)), 1),
            "right_delay_ns": self.right_delay_ns,
            "skews_ps": sorted({int(value) for value in rng.choice([-700, -300, 0, 250, 450, 900, 1600],
                                                                    size=int(rng.integers(1, 4)))}),
        }
        if self.chance(0.3):
            links["left_ppm_per_ms"] = round(float(rng.uniform(-40.0, 40.0)), 1)
            links["right_ppm_per_ms"] = round(float(rng.uniform(-40.0, 40.0)), 1)

        # later items
        extra = self.extra
        links["osc_ppm"] = round(float(extra.uniform(-TOLERANCE_PPM, TOLERANCE_PPM)), 2)
        if extra.random() < 0.15:
            self.slot_setting = 0
            self.slot_ns = SLOT_TICKS[0] * TICK_NS
            self.traffic_slots = min(self.traffic_slots, 5)
        self.holdover = bool(extra.random() < 0.2)
        if self.holdover:
            # right link level with the left
            self.right_delay_ns = 0.0
            links["right_delay_ns"] = 0.0
        self.raw.update({
            "title": f"Randomized case, seed {self.seed}",
            "ci": False,
            "seed": self.seed,
            "slot_setting": self.slot_setting,
            "first_slot": self.first_slot,
            "traffic_slots": self.traffic_slots,
            "check_drops": True,
            "links": links,
        })

    # ---- schedule -------------------------------------------------------------------
    def schedule(self):
        """Symbols of one slot, apart on the link and at most one lane time each."""
        rng = self.rng
        wanted = int(rng.integers(1, 6 if self.slot_setting == 3 else 9))
        self.symbols = []
        start_ns = GUARD_NS + float(rng.uniform(0.0, 6000.0))
        indexes = sorted(int(value) for value in rng.choice(63, size=wanted, replace=False))
        for index in indexes:
            comb = self.pick([1, 1, 1, 2, 4])
            n = self.pick(WIDTHS) if self.chance(0.8) else int(rng.integers(8, 1025))
            stalls = int(rng.integers(1, 6)) if self.chance(0.3) else 0
            span = symbol_span_ns(n, stalls)
            # room for a symbol sent 12 us late behind it
            end_ns = start_ns + LATE_NS + self.right_delay_ns + span + LATE_SYMBOL_NS
            if end_ns > self.slot_ns - GUARD_NS:
                break
            symbol = {"index": index, "offset_us": round(start_ns / 1000.0, 2), "n": n, "comb": comb}
            if stalls:
                symbol["stalls"] = stalls
            if self.chance(0.3):
                symbol["win_offset"] = int(rng.integers(0, 400))
            self.symbols.append(symbol)
            gap = max(LANE_SYMBOL_NS, span + LATE_SYMBOL_NS + SYMBOL_GAP_NS) + float(rng.uniform(0.0, 15000.0))
            start_ns = math.ceil((start_ns + gap) / 10.0) * 10.0
        self.raw["symbol"] = self.symbols
        self.busy_until_ns = max(symbol["offset_us"] * 1000.0 + LATE_NS + self.right_delay_ns
                                 + symbol_span_ns(symbol["n"], symbol.get("stalls", 0)) + LATE_SYMBOL_NS
                                 for symbol in self.symbols)

    # ---- users ----------------------------------------------------------------------
    def users(self, first_user, inactive_slots):
        rng = self.rng
        free = [(symbol["index"], window) for symbol in self.symbols for window in range(16)]
        rng.shuffle(free)
        count = int(rng.integers(1, min(24, len(free)) + 1))
        numbers = sorted(int(value) for value in rng.choice(np.arange(first_user, first_user + 200),
                                                             size=count, replace=False))
        users = []
        for user in numbers:
            if not free:
                break
            windows = [free.pop()]
            # more ports in the same symbol, or the same user in another symbol
            while free and self.chance(0.25):
                windows.append(free.pop())
            period = self.pick([1, 1, 1, 2, 2, 3, 4, 5, 8, 16])
            symbols_per_slot = len({index for index, _ in windows})
            ports = max(sum(1 for index, _ in windows if index == symbol_index)
                        for symbol_index in {index for index, _ in windows})
            shift = shift_rule(ports * symbols_per_slot * period) + int(rng.integers(0, 2))
            active = 0xFFFF
            if self.chance(0.3):
                active = int(rng.integers(1, 0x10000)) | int(rng.integers(1, 0x10000))
            for slot in inactive_slots:
                active &= ~(1 << (slot % 16))
            delay = float(rng.uniform(0.5, 63.0))
            user_case = {
                "user": user,
                "windows": [list(item) for item in sorted(windows)],
                "period": period,
                "phase": int(rng.integers(0, period)),
                "final": int(rng.integers(0, period)) if self.chance(0.3) else period - 1,
                "shift": min(15, shift),
                "delay": round(delay, 3),
                "snr_db": round(float(rng.uniform(-3.0, 30.0)), 2),
                "target": int(np.clip(round(delay + rng.integers(-6, 7)), 0, 63)) if self.chance(0.8)
                else int(rng.integers(0, 64)),
                "active": active & 0xFFFF,
            }
            if active & 0xFFFF == 0:
                continue
            users.append(user_case)
        return users

    # ---- faults ---------------------------------------------------------------------
    def traffic_symbols(self):
        return [(slot, symbol["index"]) for slot in range(self.first_slot, self.first_slot + self.traffic_slots)
                for symbol in self.symbols]

    def faults(self, inactive):
        rng = self.rng
        chosen = set()
        pool = [item for item in self.traffic_symbols() if item[0] not in inactive]
        crc = []
        if self.chance(0.35):
            for _ in range(int(rng.integers(1, 3))):
                slot, index = pool[int(rng.integers(0, len(pool)))]
                if (slot, index) not in chosen:
                    chosen.add((slot, index))
                    crc.append([slot, index, self.pick(["l", "r"])])
        missing = []
        if self.chance(0.35):
            for _ in range(int(rng.integers(1, 3))):
                slot, index = pool[int(rng.integers(0, len(pool)))]
                if (slot, index) not in chosen:
                    chosen.add((slot, index))
                    missing.append([slot, index, self.pick(["skip", "bad_header", "late"])])
        if crc:
            self.raw["crc_errors"] = crc
        if missing:
            self.raw["missing"] = missing

    def link_drop(self):
        """A clock stop from the idle end of one slot to that of a later one."""
        rng = self.rng
        room_ns = self.slot_ns - GUARD_NS - self.busy_until_ns
        if self.traffic_slots < 6 or room_ns < 20000.0 or not self.chance(0.4):
            return []
        first = self.first_slot + int(rng.integers(1, self.traffic_slots - 4))
        slots = int(rng.integers(1, 3))
        at_us = round((self.busy_until_ns + 5000.0) / 1000.0, 1)
        length_us = round(slots * self.slot_ns / 1000.0, 1)
        side = self.pick(["l", "r"])
        self.raw["stops"] = [[side, first, at_us, length_us]]
        self.raw["check_counters"] = False
        back_ns = first * self.slot_ns + at_us * 1000.0 + length_us * 1000.0
        rejoin = [slot for slot in range(first + slots + 1, first + slots + 16)
                  if slot * self.slot_ns < back_ns + REJOIN_US * 1000.0]
        rejoining = f"slots {rejoin[0]} to {rejoin[-1]}" if rejoin else "no later slot"
        self.notes.append(f"Link {side} stops in slot {first} for {length_us} us. Users are inactive in "
                          f"slot {first} and in {rejoining} while it rejoins.")
        return [first] + rejoin

    # ---- host actions ---------------------------------------------------------------
    def symbol_end_ns(self, symbol):
        return (symbol["offset_us"] * 1000.0 + LATE_NS + self.right_delay_ns
                + symbol_span_ns(symbol["n"], symbol.get("stalls", 0)))

    def quiet_times(self, user_case):
        """Times in a slot (us) at which no report of the user is on its way.

        The case builder runs a report through the timing loop at its
        symbol's arrival, where the engine does so some 60 us after the
        symbol's end, so a confirmation or cancel must not fall in between.
        Every user can also be closed by the slot-end flush.
        """
        slot_us = self.slot_ns / 1000.0
        busy = [(self.busy_until_ns / 1000.0, self.busy_until_ns / 1000.0 + REPORT_SETTLE_US)]
        indexes = {index for index, _ in user_case["windows"]}
        for symbol in self.symbols:
            if symbol["index"] in indexes:
                busy.append((symbol["offset_us"] - 2.0,
                             (self.symbol_end_ns(symbol) + LATE_SYMBOL_NS) / 1000.0 + REPORT_SETTLE_US))
        times = []
        for at_us in np.arange(5.0, slot_us - 20.0, 0.5):
            if not any(start <= at_us + shift <= end for start, end in busy for shift in (0.0, slot_us)):
                times.append(float(at_us))
        return times

    def release_times(self, user_case):
        """After the user's last symbol of the slot has been taken, and before
        the slot's last symbol, during which the slot-end item is sized."""
        indexes = {index for index, _ in user_case["windows"]}
        own_end_us = max((self.symbol_end_ns(symbol) + LATE_SYMBOL_NS) / 1000.0 + 40.0
                         for symbol in self.symbols if symbol["index"] in indexes)
        latest_us = self.symbols[-1]["offset_us"] - 25.0
        return [float(at_us) for at_us in np.arange(own_end_us, latest_us, 0.5)]

    def actions(self, users, busy_slots):
        rng = self.rng
        actions = list(self.reset_actions)
        for slot in range(self.first_slot + 1, self.first_slot + self.traffic_slots):
            if slot in busy_slots or not self.chance(0.5) or not users:
                continue
            user_case = self.pick(users)
            kind = self.pick(["confirm", "confirm", "cancel", "release", "release"])
            times = self.release_times(user_case) if kind == "release" else []
            if not times:
                kind = "confirm" if kind == "release" else kind
                times = self.quiet_times(user_case)
            if not times:
                continue
            at_us = self.pick(times)
            action = {"slot": slot, "at_us": at_us, "kind": kind, "user": user_case["user"]}
            if kind == "confirm":
                action["effective_after"] = int(rng.integers(1, 9))
            actions.append(action)
        if actions:
            self.raw["action"] = actions

    def rewrite(self, inactive):
        """New tables written into the idle bank and committed later."""
        rng = self.rng
        if self.traffic_slots < 5 or not self.chance(0.25):
            return set()
        write_slot = self.first_slot + int(rng.integers(1, self.traffic_slots - 3))
        frames = 4 + math.ceil(16 * len(self.symbols) / 64) + 2
        slots = math.ceil((frames * HOST_FRAME_NS + 20000.0) / self.slot_ns) + 1
        commit_slot = write_slot + slots
        self.raw["rewrite"] = {"commit_slot": commit_slot, "write_slot": write_slot, "write_at_us": 20.0}
        self.raw["new_user"] = self.users(200, inactive)
        return set(range(write_slot, commit_slot + 1))

    # ---- later items -------------------------------------------------------------------
    def traffic_range(self):
        return range(self.first_slot, self.first_slot + self.traffic_slots)

    def random_access(self, inactive):
        """Random-access symbols in the idle end of a slot, on both links."""
        extra = self.extra
        if extra.random() >= 0.4:
            return
        items = []
        start_us = round(self.busy_until_ns / 1000.0 + 1.5, 2)
        stopped = {slot for _, first, _, length_us in self.raw.get("stops", [])
                   for slot in range(first, first + math.ceil(length_us * 1000.0 / self.slot_ns) + 1)}
        for slot in sorted({int(value) for value in extra.choice(list(self.traffic_range()),
                                                                size=int(extra.integers(1, 3)))}):
            n = RANDOM_ACCESS_N[int(extra.integers(0, len(RANDOM_ACCESS_N)))]
            if slot in inactive or slot in stopped or start_us * 1000.0 + symbol_span_ns(n, 0) > self.slot_ns - GUARD_NS:
                continue
            items.append([slot, start_us, n])
        if items:
            self.raw["random_access"] = items

    def link_reset(self, users):
        """One link's domain reset alone at the idle end of a slot. Users are
        left inactive while it trains again, as after a clock stop."""
        extra = self.extra
        room_ns = self.slot_ns - GUARD_NS - self.busy_until_ns
        if self.traffic_slots < 5 or room_ns < 20000.0 or "stops" in self.raw or "rewrite" in self.raw:
            return set()
        slot = self.first_slot + int(extra.integers(1, self.traffic_slots - 3))
        at_us = round((self.busy_until_ns + 5000.0) / 1000.0, 1)
        back_ns = slot * self.slot_ns + at_us * 1000.0 + 1000.0
        rejoin = [later for later in range(slot + 1, slot + 16) if later * self.slot_ns < back_ns + REJOIN_US * 1000.0]
        quiet = [slot] + rejoin
        masks = []
        for user_case in users:
            active = user_case["active"]
            for later in quiet:
                active &= ~(1 << (later % 16))
            if active == 0:
                return set()
            masks.append(active)
        for user_case, active in zip(users, masks):
            user_case["active"] = active
        side = "link_l" if extra.random() < 0.5 else "link_r"
        self.raw.setdefault("resets", []).append([side, slot, at_us, 1.0])
        self.raw["check_counters"] = False
        self.notes.append(f"The {side} domain is reset in slot {slot}. Users are inactive in slots "
                          f"{quiet[0]} to {quiet[-1]}.")
        return set(quiet)

    def host_reset(self):
        """A reset of eth_rx or eth_tx alone, late in a slot without host actions."""
        extra = self.extra
        at_us = round(self.busy_until_ns / 1000.0 + HOST_RESET_AFTER_US, 1)
        if at_us * 1000.0 > self.slot_ns - 30000.0:
            return set()
        slot = self.first_slot + int(extra.integers(0, self.traffic_slots))
        domain = "eth_rx" if extra.random() < 0.5 else "eth_tx"
        self.raw.setdefault("resets", []).append([domain, slot, at_us, 0.5])
        self.notes.append(f"The {domain} domain is reset in slot {slot} at {at_us} us.")
        return {slot}

    def core_reset(self, busy):
        """A ctrl or proc reset alone, late in a slot without host actions.

        Drawn from a fourth stream, so the seeds that draw neither keep
        their cases. The host waits for a ctrl reset to end and sets the
        addresses again at once. After a proc reset the engine is programmed
        again, and the rest of the traffic slots follow a new PPS edge under
        new numbers.
        """
        draw = np.random.default_rng([self.seed, 3])
        at_us = round(self.busy_until_ns / 1000.0 + HOST_RESET_AFTER_US, 1)
        choice = draw.random()
        if at_us * 1000.0 > self.slot_ns - 30000.0:
            return set()
        if choice < 0.15:
            slot = self.first_slot + int(draw.integers(0, self.traffic_slots))
            if slot in busy:
                return set()
            self.raw["reset"] = [{"domain": "ctrl", "slot": slot, "at_us": at_us, "length_us": 1.0}]
            self.reset_actions = [{"slot": slot, "at_us": at_us, "kind": "in_reset", "domain": "ctrl"},
                                  {"slot": slot, "at_us": round(at_us + 0.1, 1), "kind": "after_reset",
                                   "domain": "ctrl"},
                                  {"slot": slot, "at_us": round(at_us + 0.2, 1), "kind": "macs"}]
            self.notes.append(f"The ctrl domain is reset in slot {slot} at {at_us} us, and the host sets the "
                              f"addresses again when it ends.")
            return {slot}
        quiet = not self.holdover and not any(key in self.raw for key in ("stops", "resets", "rewrite"))
        if choice >= 0.6 or not quiet or self.traffic_slots < 3:
            return set()
        slot = self.first_slot + int(draw.integers(1, self.traffic_slots - 1))
        if slot in busy:
            return set()
        resume = slot + PROC_RESUME_AFTER + int(draw.integers(0, 24))
        self.resumed = (slot, resume)
        self.raw["reset"] = [{"domain": "proc", "slot": slot, "at_us": at_us, "length_us": 1.0,
                              "resume_slot": resume, "resume_slots": self.first_slot + self.traffic_slots - 1 - slot}]
        self.notes.append(f"The proc domain is reset in slot {slot} at {at_us} us, and the traffic slots after "
                          f"it run from slot {resume} behind a new PPS edge.")
        return {slot}

    def renumber_resumed(self):
        """Slots after a proc reset take the numbers of the new grid."""
        if self.resumed is None:
            return
        reset_slot, resume = self.resumed

        def moved(slot):
            return slot - reset_slot - 1 + resume if slot > reset_slot else slot

        for key in ("crc_errors", "missing", "random_access"):
            for item in self.raw.get(key, []):
                item[0] = moved(item[0])
        for item in self.raw.get("action", []):
            item["slot"] = moved(item["slot"])

    def pps_loss(self):
        """PPS lost after its first edge and back at a later slot start.

        The holdover starts at the same place in a slot as the return
        edge's second holdover, in the idle end of the slot, so no symbol is
        on its way when the flag changes.
        """
        extra = self.extra
        idle_ns = self.busy_until_ns + 10000.0
        if not self.holdover or "missing" in self.raw or "stops" in self.raw or self.traffic_slots < 4 \
                or self.slot_ns - 10000.0 - idle_ns < 5000.0:
            self.holdover = False
            return
        offset_ticks = int(extra.uniform(idle_ns, self.slot_ns - 10000.0) / TICK_NS)
        return_slot = self.first_slot + int(extra.integers(2, self.traffic_slots))
        self.raw["holdover"] = {"timeout_ticks": SLOT_TICKS[self.slot_setting] + offset_ticks,
                                "front_ppm": round(float(extra.uniform(-TOLERANCE_PPM, TOLERANCE_PPM)), 1),
                                "return_slot": return_slot}
        self.notes.append(f"PPS is lost before slot {self.first_slot} and returns at slot {return_slot}.")

    def return_refused(self):
        """The case builder's objection to the PPS return, or None."""
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, f"random_{self.seed:04d}.toml")
            with open(path, "w") as handle:
                handle.write(to_toml(self.raw, []))
            built = scenario.Scenario(scenario.load_case(path))
            built.program()
            try:
                built.plan_times()
            except ValueError as error:
                return str(error)
        return None

    def clear_return(self):
        """Draw the front end's drift and the return slot again until the
        returning PPS edge lies clear of a slot start of the steered grid.

        The steered grid follows the headers, so the edge often lands within
        the case builder's guard of a slot start, where the step could go
        either way. The new values come from a third stream, so a case that
        the builder accepts keeps every draw it had. A case that no draw
        clears keeps its holdover without the return.
        """
        holdover = self.raw.get("holdover", {})
        if "return_slot" not in holdover:
            return
        refused = self.return_refused()
        if refused is None:
            return
        first_draw = dict(holdover)
        lost = f"PPS is lost before slot {self.first_slot}"
        notes = [note for note in self.notes if not note.startswith(lost)]
        retry = np.random.default_rng([self.seed, 2])
        for _ in range(RETURN_DRAWS):
            holdover["front_ppm"] = round(float(retry.uniform(-TOLERANCE_PPM, TOLERANCE_PPM)), 1)
            holdover["return_slot"] = self.first_slot + int(retry.integers(2, self.traffic_slots))
            if self.return_refused() is None:
                self.notes = notes + [f"{lost} and returns at slot {holdover['return_slot']}. The drift and "
                                      f"return slot were drawn again, because {refused}."]
                return
        holdover.update(first_draw)
        del holdover["return_slot"]
        if self.return_refused() is not None:
            raise ValueError(f"seed {self.seed}: the case builder refuses the holdover ({refused})")
        self.notes = notes + [f"{lost} and does not return, because {refused} for every draw."]

    def draw(self):
        self.frame()
        self.schedule()
        inactive = self.link_drop()
        self.faults(inactive)
        users = []
        while not users:
            users = self.users(0, inactive)
        self.raw["user"] = users
        busy = self.rewrite(inactive)

        self.pps_loss()
        if not self.holdover and self.extra.random() < 0.3:
            reset_slots = self.link_reset(users)
            inactive = list(inactive) + sorted(reset_slots)
            busy = set(busy) | reset_slots
        if self.extra.random() < 0.3:
            busy = set(busy) | self.host_reset()
        busy = set(busy) | self.core_reset(busy)
        self.random_access(set(inactive))

        self.actions(users, busy)
        self.loop_settings(users)
        self.clear_return()
        self.renumber_resumed()
        return self.raw

    def loop_settings(self, users):
        """Disabled loops and threshold registers, drawn last so the rest of
        a seed's case does not change with them."""
        rng = self.rng
        for user_case in users:
            if self.chance(0.1):
                user_case["enable"] = False
        if self.chance(0.3):
            self.raw["thresholds"] = {"detect": int(rng.integers(1024, 12289)),
                                      "step": int(rng.integers(256, 6145))}


# ---- TOML out -----------------------------------------------------------------------
def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, np.integer)):
        return str(int(value))
    if isinstance(value, float):
        return repr(value)
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + "}"
    raise TypeError(f"no TOML form for {type(value)}")


def to_toml(raw, header):
    lines = [f"# {line}" for line in header]
    tables = {}
    for key, value in raw.items():
        if isinstance(value, list) and value and isinstance(value[0], dict):
            tables[key] = value
        elif isinstance(value, dict) and key == "links":
            tables[key] = value
        else:
            lines.append(f"{key} = {toml_value(value)}")
    for key, value in tables.items():
        if isinstance(value, dict):
            lines += ["", f"[{key}]"] + [f"{name} = {toml_value(item)}" for name, item in value.items()]
        else:
            for item in value:
                lines += ["", f"[[{key}]]"] + [f"{name} = {toml_value(entry)}" for name, entry in item.items()]
    return "\n".join(lines) + "\n"


def seed_list(path=SEED_LIST):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise ValueError(f"seed range {part!r} not understood")
        first = int(match.group(1))
        seeds += list(range(first, int(match.group(2) or first) + 1))
    return seeds


def write_case(seed, out, listed):
    drawn = Drawn(seed)
    raw = drawn.draw()
    entry = listed.get(str(seed), {})
    if entry.get("ci"):
        raw["ci"] = True
    if "status" in entry:
        raw["status"] = entry["status"]
        raw["reason"] = entry.get("reason", "")
    path = os.path.join(out, f"random_{seed:04d}.toml")
    header = [f"Generated by model/randcase.py from seed {seed}."] + drawn.notes
    with open(path, "w") as handle:
        handle.write(to_toml(raw, header))
    return path


def main():
    parser = argparse.ArgumentParser(description="Write randomized top-level cases")
    parser.add_argument("--seeds", help="seeds and ranges, for example 1-50,77")
    parser.add_argument("--ci", action="store_true", help="the seeds that the seed list runs in CI")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    listed = seed_list().get("seed", {})
    listed = {str(item["seed"]): item for item in listed}
    if args.ci:
        seeds = sorted(int(seed) for seed, item in listed.items() if item.get("ci"))
    else:
        seeds = parse_seeds(args.seeds)
    os.makedirs(args.out, exist_ok=True)
    for stale in os.listdir(args.out):
        if stale.startswith("random_") and stale.endswith(".toml"):
            os.remove(os.path.join(args.out, stale))
    for seed in seeds:
        write_case(seed, args.out, listed)
    print(f"{len(seeds)} randomized cases in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
