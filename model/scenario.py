# -----------------------------------------------------------------------------
# scenario.py  Top-level test case builder and expected reports
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import tomllib
from dataclasses import dataclass, field

import numpy as np

from model import capture
from model import hostproto as hp
from model import linkgen
from model import ta_loop
from model.estimator import DETECT_LOG2, estimate
from model.report import REASON_FINAL, REASON_NULL, REASON_RELEASE, REASON_SLOT_END, make_report, pack
from model.window_map import KIND_NULL, KIND_SYMBOL, OrderItem, WindowMap, shift_rule
from model.fft1024 import fft1024
from model.power import WINDOW_ORDER, bin_power, combine, lane_sum, window_profiles
from model.profile_acc import apply_rows, new_store
from model.ref_corr import ref_corr, reference

# ---- engine constants ---------------------------------------------------------------
SLOT_TICKS = {0: 100000, 1: 50000, 2: 25000, 3: 12500}
TICK_NS = 10.0
ELEMENT_PS = 5000.0
ENGINE_MAC = "02:00:5e:10:00:01"
HOST_MAC = "02:00:5e:10:00:02"
RESET_ENGINE_MAC = "02:53:54:41:00:01"
BROADCAST = "ff:ff:ff:ff:ff:ff"
REPORT_DEADLINE_NS = 1.0e6

# The host loads SLOT_LOAD before the first PPS edge. That edge steps the
# grid, and the loaded slot starts after the PPS synchronizer, the edge
# register and the step register, about PPS_LATENCY_NS after the edge.
PPS_LATENCY_NS = 45.0
REG_PPS_CONTROL = hp.REG_TIMEBASE + 0
REG_SLOT_LOAD = hp.REG_TIMEBASE + 4
REG_PPS_TIMEOUT = hp.REG_TIMEBASE + 8
REG_STEER_ERROR = hp.REG_TIMEBASE + 7
# Two PPS edges at the same grid phase within this many ticks confirm each other
REPEAT_LIMIT_TICKS = 100
# A returning PPS edge this close to a slot start of the steered grid could
# fall on either side of it
RETURN_GUARD_NS = 200.0
# The model of the steering loop leaves out the few ticks between a header
# and its capture stamp, which shift the loop's transient
STEER_MARGIN_TICKS = 15

# Symbols are kept this far from slot boundaries, so a few ticks of
# uncertainty in the grid cannot move one into a neighbouring slot
GUARD_NS = 3000.0

# Allowed difference of the mean link latency field (5 ns units): one tick
# for the synchronized tick count in the stamp, one for the phase of the
# PPS synchronizer that starts the grid, one more for clock phases
LATENCY_TOLERANCE = 6

# Link counters read after the traffic, local addresses of the link registers
LINK_CRC_ERRORS = 0x02
LINK_HEADER_ERRORS = 0x03
LINK_RANDOM_ACCESS = 0x04
LINK_GOOD_PILOTS = 0x07
LINK_OVERFLOW_DROPS = 0x05
LINK_ABORTED_SYMBOLS = 0x08
PROC_COUNTERS_AFTER_LOAD = {0x0014: 2, 0x0017: 2}
LOAD_READ_AFTER_NS = 40000.0
DROP_COUNTERS = (0x0011, 0x001B, 0x001C)
COUNTER_READ_DELAY_NS = 30000.0

# Unscheduled pilot sent before the traffic so that both links are locked
WARM_UP_US = 20.0
WARM_UP_N = 16
WARM_UP_INDEX = 63

# A missing symbol is declared at its expected arrival plus the 4 us skew
# limit and the 4 us margin, and a report leaves well within 100 us of the
# event that closes its period
MISSING_AFTER_NS = 8000.0

# A symbol whose item window_map may take on either side of a step notice
# makes the case ambiguous. Its item is taken within this time after the
# symbol ends.
NOTICE_TAKE_NS = 25000.0
REPORT_MARGIN_NS = 100000.0

# A symbol sent this late is past its expected arrival plus the 4 us skew
# limit and the 4 us margin, so the engine has already declared it missing
LATE_SYMBOL_NS = 12000.0

# A late half must clear its deadline, and a stretched half's record the
# trailer limit, by this margin, so the crossing delays cannot move the
# decision to the other side
TRAILER_LIMIT_NS = 30000.0
HALF_FAULT_MARGIN_NS = 1000.0

# Domain resets in mid-traffic. A reset waits at most this long for its
# trigger, and the host waits as long for a reset to start or end.
RESET_WAIT_NS = 200000.0
# The proc reset is released this long after the register bus takes the ID
# read that precedes the proc access, which then reaches the bus one ctrl
# cycle after the units leave reset (six ctrl cycles per entry, less five
# proc edges of synchronizer)
MARKER_RELEASE_NS = {"proc": 175.0, "link_l": 175.0, "link_r": 175.0}
# After a proc reset the host programs the engine again this long after the
# reset, and the grid waits for a second PPS edge
REPROGRAM_AFTER_US = 30.0
# Reports that may be in a queue or a frame when an eth_tx reset hits it
QUEUED_REPORT_NS = 100000.0
REPORTS_QUEUED = 0x0010
# A slot-end item is sized ahead while the slot's last symbol is released,
# which starts within two lane frames of its completion, and a release strobe
# takes a few microseconds to reach window_map
SIZING_MARGIN_NS = 30000.0
RELEASE_GUARD_NS = 5000.0

# Glitch pulses, far shorter than the 10 us pulses of the site PPS. The
# holdover flag of a slot start is checked only this far from a change.
GLITCH_NS = 200.0
HOLDOVER_EDGE_GUARD_NS = 1000.0
# A symbol cut short keeps its header and this many payload elements
CUT_ELEMENTS = 8

# ---- host program timing ------------------------------------------------------------
HOST_START_NS = 40000.0

# RXC stops this long after the start of the first frame from its arming
# time, inside a long filler frame, and training fillers follow the restart
RXC_STOP_DELAY_NS = 1000.0
RXC_STOP_FILLERS = 2
RXC_STOP_FILLER_BYTES = 512
RXC_RESTART_MARGIN_NS = 2000.0
RESPONSE_TIMEOUT_NS = 400000.0
FRAME_BUDGET_NS = 30000.0


@dataclass
class UserCase:
    user: int
    windows: list                      # [(symbol index, window), ...]
    period: int = 1
    phase: int = 0
    final: int = None                  # final position f, default P - 1
    shift: int = 0
    target: int = 32
    delay: float = 10.0                # bins inside the window
    snr_db: float = 20.0
    amplitude: float = None
    enable: bool = True
    active: int = 0xFFFF


@dataclass
class SymbolCase:
    index: int
    offset_us: float
    n: int = 64
    comb: int = 1
    win_offset: int = 0
    stalls: int = 0
    p0: int = 0
    d1: int = 0
    d2: int = 0


@dataclass
class Case:
    name: str
    title: str
    status: str = "ready"
    reason: str = ""
    covers: list = field(default_factory=list)
    ci: bool = True
    seed: int = 1
    slot_setting: int = 3
    first_slot: int = 8
    traffic_slots: int = 2
    epoch_slot: int = None
    flush_us: int = 20
    tail_us: float = 150.0
    late_ns: float = 400.0
    links: dict = field(default_factory=dict)
    symbols: list = field(default_factory=list)
    users: list = field(default_factory=list)
    crc_errors: list = field(default_factory=list)     # [(slot, index, "l" or "r"), ...]
    random_access: list = field(default_factory=list)  # [(slot, offset_us, n), ...]
    actions: list = field(default_factory=list)
    stops: list = field(default_factory=list)          # [(side, slot, at_us, length_us), ...]
    cuts: list = field(default_factory=list)           # [(side, slot, at_us, length_us, rejoin slot), ...] stops inside a symbol
    restart_high_ps: float = 0.0                        # high time of the first clock pulse after a stop, 0 for a whole pulse
    rxc_stops: list = field(default_factory=list)      # [(slot, at_us, length_us), ...] RXC stopped inside a frame
    rxc_absent_us: float = 0.0                          # RXC absent from configuration until then
    resets: list = field(default_factory=list)         # [(domain, slot, at_us, length_us), ...]
    check_counters: bool = True
    rewrite: dict = field(default_factory=dict)        # commit_slot, write_slot, write_at_us
    missing: list = field(default_factory=list)        # [(slot, index, "skip", "bad_header", "late", "overflow" or "cut"), ...]
    late_halves: list = field(default_factory=list)    # [(slot, index, "l" or "r", late_us), ...] one half past its deadline
    stretched: list = field(default_factory=list)      # [(slot, index, "l" or "r", idle_us), ...] record past the trailer limit
    new_users: list = field(default_factory=list)
    reset: list = field(default_factory=list)          # [[reset]] tables, see domain_reset
    absent: list = field(default_factory=list)         # [(side, first slot, slot after), ...] still training
    holdover: dict = field(default_factory=dict)       # timeout_ticks, front_ppm, return_slot
    latency_tolerance: int = None
    straddle: bool = False
    check_load: bool = False
    load_read_us: float = None                          # counter read after the traffic, if not the default
    check_drops: bool = False
    thresholds: dict = field(default_factory=dict)     # detect, step: register values before the traffic
    fifo_overflow: bool = False                         # a link FIFO is filled on purpose
    expect: list = field(default_factory=list)          # report fields stated by the case, see report_checks
    glitches: list = field(default_factory=list)        # [(slot, at_us), ...] short PPS pulses the grid ignores
    check_grid: bool = False                            # every slot start against the planned grid
    grid_tolerance_ns: float = 40.0
    pps_delay_us: float = 0.0                           # first PPS edge later than the host program needs
    underrun: dict = field(default_factory=dict)       # slot, at_us, cycles: both links' underrun strobes forced
    pps_lock: dict = field(default_factory=dict)       # after_s, error_ns: a second PPS edge that locks
    links_stopped: bool = False                         # both link clocks stopped over the whole run
    grid_last_slot: int = None                          # last slot start that check_grid compares
    flush_within_us: float = None                       # slot-end flush reports after their logged slot-end item
    pps_pairs: list = field(default_factory=list)      # [(slot, ticks), ...] PPS edge and its confirmation a slot later

    # ---- receive capture, see model/capture.py ----
    phy: dict = field(default_factory=dict)            # PHY receive timing, drawn from the seed where not given
    capture: dict = field(default_factory=dict)        # a receive capture case instead of the traffic


def load_layout(load, seed):
    """Symbols and users of a [load] table: evenly spaced symbols of one N,
    and groups of users filling windows in symbol order."""
    rng = np.random.default_rng(seed + 0x10AD)
    symbols = [SymbolCase(index=load.get("first_index", 0) + number,
                          offset_us=round(load["start_us"] + number * load["spacing_us"], 3),
                          n=load.get("n", 1024), comb=load.get("comb", 1))
               for number in range(load["symbols"])]
    taken = set()
    users = []
    for group in load.get("group", []):
        position = group.get("first_symbol", 0) * 16
        period = group.get("period", 1)
        # a second window of each user this many symbols later
        later = group.get("also_after", 0)
        for number in range(group["users"]):
            while position in taken or (later and position + 16 * later in taken):
                position += 1
            if position + 16 * later >= 16 * len(symbols):
                raise ValueError("the load groups need more windows than the symbols have")
            taken.add(position)
            windows = [(symbols[position // 16].index, position % 16)]
            if later:
                taken.add(position + 16 * later)
                windows.append((symbols[position // 16 + later].index, position % 16))
            delay = float(rng.uniform(4.0, 56.0))
            users.append(UserCase(
                user=group.get("first_user", 0) + number,
                windows=windows,
                period=period, phase=group.get("phase", 0), final=group.get("final"),
                shift=group.get("shift", shift_rule(period)), target=int(round(delay + rng.integers(-2, 3))),
                delay=round(delay, 3), snr_db=round(float(rng.uniform(5.0, 30.0)), 2),
                active=group.get("active", 0xFFFF)))
    return symbols, users


def load_case(path):
    with open(path, "rb") as handle:
        raw = tomllib.load(handle)
    name = os.path.splitext(os.path.basename(path))[0]
    symbols = [SymbolCase(**item) for item in raw.pop("symbol", [])]
    users = []
    if "load" in raw:
        symbols, users = load_layout(raw.pop("load"), raw.get("seed", 1))
    for item in raw.pop("user", []):
        item["windows"] = [tuple(pair) for pair in item["windows"]]
        users.append(UserCase(**item))
    new_users = []
    for item in raw.pop("new_user", []):
        item["windows"] = [tuple(pair) for pair in item["windows"]]
        new_users.append(UserCase(**item))
    actions = raw.pop("action", [])
    case = Case(name=name, symbols=symbols, users=users, actions=actions, new_users=new_users, **raw)
    # The period counters restart when the epoch slot starts, so by default
    # the epoch is the first traffic slot, which the engine is sure to pass
    if case.epoch_slot is None:
        case.epoch_slot = case.first_slot
    case.crc_errors = [tuple(item) for item in case.crc_errors]
    case.random_access = [tuple(item) for item in case.random_access]
    case.stops = [tuple(item) for item in case.stops]
    case.cuts = [tuple(item) for item in case.cuts]
    case.rxc_stops = [tuple(item) for item in case.rxc_stops]
    case.resets = [tuple(item) for item in case.resets]
    case.glitches = [tuple(item) for item in case.glitches]
    return case


# ---- link clock ----------------------------------------------------------------------
class LinkClock:
    """Edge times of a forwarded clock, the same formula as the testbench."""

    def __init__(self, start_ps, ppm, ppm_per_ms):
        self.start_ps = start_ps
        self.ppm = ppm
        self.ppm_per_ms = ppm_per_ms

    def edge_ps(self, k):
        return self.start_ps + ELEMENT_PS * (k - 1.0e-6 * (self.ppm * k + self.ppm_per_ms * 5.0e-6 * k * k / 2.0))

    def element_at(self, time_ps):
        """First element whose rising edge is at or after time_ps."""
        k = (time_ps - self.start_ps) / ELEMENT_PS
        for _ in range(4):
            k = (time_ps - self.start_ps) / ELEMENT_PS + 1.0e-6 * (self.ppm * k + self.ppm_per_ms * 5.0e-6 * k * k / 2.0)
        k = max(0, int(math.floor(k)) - 2)
        while self.edge_ps(k) < time_ps:
            k += 1
        return k


# ---- table words -----------------------------------------------------------------------
def map_entry(user, valid, first, last_in_slot, active):
    return (user & 0x1FF) | (valid << 9) | (first << 10) | (last_in_slot << 11) | ((active & 0xFFFF) << 16)


def settings_word(user_case):
    final = user_case.period - 1 if user_case.final is None else user_case.final
    return (user_case.shift & 0xF) | (((user_case.period - 1) & 0xF) << 4) | ((user_case.phase & 0xF) << 8) \
        | ((final & 0xF) << 12) | (int(user_case.enable) << 16) | ((user_case.target & 0x3F) << 17)


def window_rank(window):
    return int(np.nonzero(WINDOW_ORDER == window)[0][0])


def build_map(users):
    """User map {(index, window): (user, first, last_in_slot, active)}."""
    entries = {}
    for user_case in users:
        windows = sorted(user_case.windows, key=lambda item: (item[0], window_rank(item[1])))
        for position, (index, window) in enumerate(windows):
            same_symbol = [w for i, w in windows if i == index]
            first = window_rank(window) == min(window_rank(w) for w in same_symbol)
            last = position == len(windows) - 1
            if (index, window) in entries:
                raise ValueError(f"map entry ({index}, {window}) given twice")
            entries[(index, window)] = (user_case.user, first, last, user_case.active)
    return entries


# ---- scenario ------------------------------------------------------------------------------
class Scenario:
    def __init__(self, case):
        self.case = case
        self.command_first = {}
        self.command_after = []
        self.rng = np.random.default_rng(case.seed)
        self.tick_ns = TICK_NS * (1.0 - 1.0e-6 * case.links.get("osc_ppm", 0.0))
        self.slot_ns = SLOT_TICKS[case.slot_setting] * self.tick_ns
        self.host_lines = []
        self.responses = []
        self.sequence = 0
        self.host_mac = BROADCAST
        self.engine_mac = BROADCAST
        self.reports = []
        self.symbols_sent = []
        self.notes = []
        self.rxc_stop_plan = []
        self.reset_address_windows = []
        self.cut_frames = []
        self.first_accesses = []
        self.first_frames = []
        self.lost_responses = []
        self.address_requests = [1]

        links = case.links
        self.clock = {
            "l": LinkClock(links.get("left_start_ps", 1234.0), links.get("left_ppm", 0.0),
                           links.get("left_ppm_per_ms", 0.0)),
            "r": LinkClock(links.get("right_start_ps", 3321.0), links.get("right_ppm", 0.0),
                           links.get("right_ppm_per_ms", 0.0)),
        }
        # Pairs share a few skew values, because each distinct edge time
        # costs the simulator a full evaluation
        skews = links.get("skews_ps", [0])
        self.skew = {side: [int(skews[int(self.rng.integers(0, len(skews)))]) for _ in range(13)]
                     for side in "lr"}
        self.right_delay_ns = links.get("right_delay_ns", 0.0)
        self.stream = {"l": linkgen.LinkStream(), "r": linkgen.LinkStream()}

        for symbol in case.symbols:
            if symbol.p0 == 0 and symbol.d1 == 0 and symbol.d2 == 0:
                symbol.p0 = int(self.rng.integers(0, 1 << 32))
                symbol.d1 = int(self.rng.integers(0, 1 << 32))
                symbol.d2 = int(self.rng.integers(0, 1 << 32))
        self.symbol_by_index = {symbol.index: symbol for symbol in case.symbols}
        # The first commit makes bank 1 active. A rewrite fills bank 0 and
        # commits it at its own slot.
        self.maps = {1: build_map(case.users)}
        self.user_cases = {1: {user_case.user: user_case for user_case in case.users}}
        if case.rewrite:
            self.maps[0] = build_map(case.new_users)
            self.user_cases[0] = {user_case.user: user_case for user_case in case.new_users}
        self.missing = {(slot, index): fault for slot, index, fault in case.missing}
        self.map = self.maps[1]
        self.user_by_number = self.user_cases[1]
        self.detect_threshold = case.thresholds.get("detect", DETECT_LOG2)
        self.step_threshold = case.thresholds.get("step", ta_loop.TA_THRESHOLD)

        # ---- receive capture ----
        self.phy_settings = capture.phy_settings(case)
        self.capture_builder = None

    # ---- host program ------------------------------------------------------------------
    def request(self, entries, expect=None, destination=None):
        """Queue one request frame and wait for its response."""
        self.sequence += 1
        frame = hp.request_frame(self.sequence, entries, destination or self.engine_mac, HOST_MAC)
        self.host_lines.append(f"send {frame.hex()}")
        self.host_lines.append(f"wait {self.sequence} {RESPONSE_TIMEOUT_NS:.0f}")
        expected = []
        for position, entry in enumerate(entries):
            data = entry.data if entry.op == hp.OP_WRITE else None
            status = hp.STATUS_OK
            mask = 0xFFFFFFFF
            if expect and position in expect:
                data, mask, status = expect[position]
            expected.append({"op": entry.op, "address": entry.address, "data": data, "mask": mask,
                             "status": status})
        self.responses.append({"sequence": self.sequence, "entries": expected})

    def writes(self, pairs):
        for start in range(0, len(pairs), hp.MAX_ENTRIES):
            chunk = pairs[start:start + hp.MAX_ENTRIES]
            self.request([hp.Entry(hp.OP_WRITE, address, data) for address, data in chunk])

    def set_addresses(self):
        """Read ID and set both MAC addresses, sent to the engine's reset address."""
        mac_engine = int.from_bytes(hp.mac_bytes(ENGINE_MAC), "big")
        mac_host = int.from_bytes(hp.mac_bytes(HOST_MAC), "big")
        self.request([
            hp.Entry(hp.OP_READ, hp.REG_ID),
            hp.Entry(hp.OP_WRITE, hp.REG_HOST_MAC_HI, mac_host >> 32),
            hp.Entry(hp.OP_WRITE, hp.REG_HOST_MAC_LO, mac_host & 0xFFFFFFFF),
            hp.Entry(hp.OP_WRITE, hp.REG_ENGINE_MAC_HI, mac_engine >> 32),
            hp.Entry(hp.OP_WRITE, hp.REG_ENGINE_MAC_LO, mac_engine & 0xFFFFFFFF),
        ], expect={0: (hp.ID_VALUE, 0xFFFFFFFF, hp.STATUS_OK)}, destination=RESET_ENGINE_MAC)
        self.engine_mac = ENGINE_MAC

    def program(self):
        case = self.case
        # The capture trains on filler frames after its power-up reset, so
        # the first request meets a locked capture
        self.host_lines += capture.training_lines(capture.TRAIN_START_NS)
        self.host_lines.append(f"at {HOST_START_NS:.0f}")

        self.set_addresses()

        # slot grid and report settings
        self.writes([
            (hp.REG_SLOT_CONFIG, case.slot_setting),
            (hp.REG_EPOCH_SLOT, case.epoch_slot),
            (hp.REG_REPORT_FLUSH_US, case.flush_us),
            (REG_SLOT_LOAD, (1 << 16) | ((case.first_slot - 2) & 0xFFFF)),
        ])
        if case.thresholds:
            self.writes([(hp.REG_DETECT_THRESHOLD, self.detect_threshold),
                         (hp.REG_TA_STEP_THRESHOLD, self.step_threshold)])
        if case.holdover:
            self.writes([(REG_PPS_TIMEOUT, case.holdover["timeout_ticks"])])

        # tables into the idle bank
        self.write_descriptors()
        self.write_tables(1)

        # commit the bank at the first traffic slot, then enable
        self.writes([(hp.REG_COMMIT, (1 << 16) | (case.first_slot & 0xFFFF))])
        self.writes([(hp.REG_CONTROL, 0x7)])

    def write_descriptors(self):
        descriptors = []
        for index in range(64):
            symbol = self.symbol_by_index.get(index)
            if symbol is None:
                descriptors += [(hp.descriptor_address(index, word), 0) for word in range(4)]
            else:
                control = (1 << 24) | int(round(symbol.offset_us * 1000.0 / TICK_NS))
                descriptors += [(hp.descriptor_address(index, 0), symbol.p0),
                                (hp.descriptor_address(index, 1), symbol.d1),
                                (hp.descriptor_address(index, 2), symbol.d2),
                                (hp.descriptor_address(index, 3), control)]
        self.writes(descriptors)

    def write_tables(self, bank):
        """Map entries of every used symbol index and the settings of every user."""
        user_map = []
        for index in sorted(self.symbol_by_index):
            for window in range(16):
                entry = self.maps[bank].get((index, window))
                word = 0 if entry is None else map_entry(entry[0], 1, int(entry[1]), int(entry[2]), entry[3])
                user_map.append((hp.user_map_address(index, window), word))
        self.writes(user_map)
        self.writes([(hp.REG_USER_SETTINGS + user, settings_word(user_case))
                     for user, user_case in sorted(self.user_cases[bank].items())])

    # ---- timeline -----------------------------------------------------------------------
    def plan_times(self):
        """PPS after the host program's budget, traffic from first_slot."""
        self.program_requests = self.sequence
        frames = sum(1 for line in self.host_lines if line.startswith("send"))
        budget_ns = HOST_START_NS + frames * FRAME_BUDGET_NS + 50000.0
        self.pps_ns = math.ceil(budget_ns / 10000.0) * 10000.0 + self.case.pps_delay_us * 1000.0
        self.grid_origin_ns = self.pps_ns + PPS_LATENCY_NS
        self.origin_slot = self.case.first_slot - 2
        self.pps_edges = [self.pps_ns]
        self.grid_segments = []
        self.engine_grid = {}
        self.front_grid = {}
        if self.case.holdover:
            self.plan_holdover()
        if self.case.pps_lock:
            self.plan_lock()
        if self.case.pps_pairs:
            self.plan_pairs()
        self.plan_notices()

    def slot_start_ns(self, slot):
        if slot in self.engine_grid:
            return self.engine_grid[slot]
        # A proc reset restarts the grid at a later PPS edge, from a slot
        # number above every one used before it
        for origin_slot, origin_ns in reversed(self.grid_segments):
            if slot >= origin_slot:
                return origin_ns + (slot - origin_slot) * self.slot_ns
        return self.grid_origin_ns + (slot - self.origin_slot) * self.slot_ns

    # ---- signals ---------------------------------------------------------------------------
    def antennas(self, symbol, users, slot):
        """Eight antennas of one symbol, complex 12-bit elements."""
        n = symbol.n
        cos, sin = reference(n, symbol.p0, symbol.d1, symbol.d2)
        ref = (cos + 1j * sin) / 32767.0
        k = np.arange(n)
        signal = np.zeros((8, n), dtype=complex)
        noise_power = 0.0
        for user_case, windows in users:
            amplitude = user_case.amplitude or min(500.0, 1500.0 / max(1, len(users)))
            for window in windows:
                bin_position = 64 * window + user_case.delay - self.advance(user_case.user, slot)
                ramp = np.exp(-2j * np.pi * k * bin_position / 1024.0)
                gains = np.exp(2j * np.pi * self.rng.random(8))
                signal += amplitude * gains[:, None] * (ref * ramp)[None, :]
            noise_power += (amplitude ** 2) / (10.0 ** (user_case.snr_db / 10.0))
        sigma = math.sqrt(noise_power / max(1, len(users)) / 2.0)
        noise = sigma * (self.rng.standard_normal((8, n)) + 1j * self.rng.standard_normal((8, n)))
        total = signal + noise
        i_part = np.clip(np.round(total.real), -2048, 2047).astype(np.int64)
        q_part = np.clip(np.round(total.imag), -2048, 2047).astype(np.int64)
        return i_part + 1j * q_part

    def profiles(self, symbol, antennas, present):
        """Window profiles (16, 64) of the combined power, before the user shift."""
        re, im = ref_corr(np.real(antennas).astype(np.int64), np.imag(antennas).astype(np.int64),
                          symbol.n, symbol.p0, symbol.d1, symbol.d2)
        fr, fi = fft1024(re, im)
        power = bin_power(fr, fi)
        lanes = np.array([lane_sum(power[2 * lane], power[2 * lane + 1]) for lane in range(4)])
        total = combine(lanes, present)
        return window_profiles(total)

    # ---- traffic ------------------------------------------------------------------------------
    def tables(self, bank):
        """User map and settings words of one bank."""
        user_map = [[0] * 16 for _ in range(64)]
        for (index, window), entry in self.maps.get(bank, self.maps[1]).items():
            user_map[index][window] = map_entry(entry[0], 1, int(entry[1]), int(entry[2]), entry[3])
        settings = [0] * 512
        for user, user_case in self.user_cases.get(bank, self.user_cases[1]).items():
            settings[user] = settings_word(user_case)
        return user_map, settings

    def bank_of(self, slot):
        rewrite = self.case.rewrite
        if rewrite and ((slot - rewrite["commit_slot"]) & 0xFFFF) < 0x8000:
            return 0
        return 1

    def expected_ns(self, slot, symbol):
        return self.slot_start_ns(slot) + int(round(symbol.offset_us * 1000.0 / TICK_NS)) * self.tick_ns

    def stopped(self, side, start_ns, end_ns):
        """True if the link's clock is stopped over the interval, an error if in part."""
        for stop_side, slot, at_us, length_us in self.case.stops:
            if stop_side != side:
                continue
            stop_start = self.slot_start_ns(slot) + at_us * 1000.0
            stop_end = stop_start + length_us * 1000.0
            if start_ns >= stop_start and end_ns <= stop_end:
                return True
            if start_ns < stop_end and end_ns > stop_start:
                raise ValueError(f"a symbol on link {side} at {start_ns:.0f} ns overlaps the edge of a clock stop")
        for cut_side, slot, at_us, length_us, _ in self.case.cuts:
            stop_start = self.slot_start_ns(slot) + at_us * 1000.0
            if cut_side == side and start_ns >= stop_start and end_ns <= stop_start + length_us * 1000.0:
                return True
        return False

    def cut_element(self, side, start_ns, end_ns):
        """First stopped element of a clock stop that starts inside the half, or None."""
        for cut_side, slot, at_us, _, _ in self.case.cuts:
            stop_ns = self.slot_start_ns(slot) + at_us * 1000.0
            if cut_side == side and start_ns < stop_ns < end_ns:
                return self.clock[side].element_at(stop_ns * 1000.0)
        return None

    def send_symbol(self, slot, symbol, antennas):
        """Both halves of one symbol on the links, skipping a stopped link.

        Returns the start and end in ns, the links that carry a good symbol
        (bit 0 left, bit 1 right), the arrival of the first header in ns and
        the links that carry the symbol at all.
        """
        start_ns = self.expected_ns(slot, symbol) + self.case.late_ns + self.front_shift_ns(slot)
        fault = self.missing.get((slot, symbol.index))
        if fault == "skip":
            return start_ns, start_ns, 0, start_ns, 0
        if fault == "late":
            start_ns += LATE_SYMBOL_NS
        end_ns = start_ns
        present = 0
        sides = 0
        headers = {}
        for bit, (side, first_antenna) in enumerate((("l", 0), ("r", 4))):
            crc_error = (slot, symbol.index, side) in self.case.crc_errors
            stalls = linkgen.random_stalls(self.rng, symbol.n, symbol.stalls) if symbol.stalls else {}
            link_symbol = linkgen.Symbol(slot=slot, index=symbol.index, n=symbol.n, comb=symbol.comb,
                                         win_offset=symbol.win_offset,
                                         antennas=antennas[first_antenna:first_antenna + 4],
                                         stalls=stalls, crc_error=crc_error)
            when_ns = start_ns + (self.right_lag_ns(slot) if side == "r" else 0.0)
            half_late_ns, half_idle = self.half_fault(slot, symbol, side)
            when_ns += half_late_ns
            if half_idle:
                middle = 2 * symbol.n
                link_symbol.stalls = {**stalls, middle: stalls.get(middle, 0) + half_idle}
            clock = self.clock[side]
            first = clock.element_at(when_ns * 1000.0)
            if self.stopped(side, when_ns, clock.edge_ps(first + link_symbol.length()) / 1000.0):
                continue
            if fault == "bad_header":
                link_symbol.symbol_type = 0x00
            elif fault == "cut":
                # ended by the next symbol's header, so that symbol follows at once
                link_symbol.cut = CUT_ELEMENTS
            # A clock that stops inside the half ends it there, and the link
            # resumes with idle once its clock returns
            cut = self.cut_element(side, when_ns, clock.edge_ps(first + link_symbol.length()) / 1000.0)
            end_element = self.stream[side].symbol(link_symbol, start=first, until=cut)
            end_ns = max(end_ns, clock.edge_ps(end_element) / 1000.0)
            sides |= 1 << bit
            if self.link_reset_hits(side, slot, when_ns, clock.edge_ps(end_element) / 1000.0):
                continue
            if fault is None and not (half_late_ns or half_idle):
                headers[side] = clock.edge_ps(first) / 1000.0
                present |= 1 << bit
        first_header = headers.get("l", headers.get("r", start_ns))
        return start_ns, end_ns, present, first_header, sides

    def build_traffic(self):
        case = self.case
        map_0, settings_0 = self.tables(0)
        map_1, settings_1 = self.tables(1)
        engine = WindowMap([map_0, map_1], [settings_0, settings_1], case.epoch_slot)
        self.engine = engine
        self.engine_off = False
        self.store = new_store()
        self.loop_states = ta_loop.new_states()
        self.last_end_ns = {}
        self.commands = []
        self.pending_releases = []
        self.release_ns = {}
        self.warm_up_symbols = 0
        self.last_loop_pass = {}
        self.command_first = {}
        self.command_after = []

        if case.symbols:
            self.warm_up(case.first_slot - 1)

        for slot in self.traffic_plan():
            engine = self.engine
            events = [(self.expected_ns(slot, symbol), 1, symbol) for symbol in case.symbols]
            events += [(self.slot_start_ns(slot) + item["at_us"] * 1000.0, 5, item)
                       for item in case.reset if item["slot"] == slot]
            events += [(self.slot_start_ns(slot) + (item["at_us"] + REPROGRAM_AFTER_US) * 1000.0, 6, item)
                       for item in case.reset if item["slot"] == slot and item["domain"] == "proc"]
            events += [(self.slot_start_ns(slot) + action["at_us"] * 1000.0, 0, action)
                       for action in case.actions if action["slot"] == slot]
            events += [(self.slot_start_ns(slot) + offset_us * 1000.0, 2, (n, offset_us))
                       for ra_slot, offset_us, n in case.random_access if ra_slot == slot]
            events += [(self.slot_start_ns(slot) + at_us * 1000.0, 3, (side, at_us, length_us))
                       for side, stop_slot, at_us, length_us in case.stops if stop_slot == slot]
            events += [(self.slot_start_ns(slot) + at_us * 1000.0, 3, (side, at_us, length_us))
                       for side, stop_slot, at_us, length_us, _ in case.cuts if stop_slot == slot]
            events += [(self.slot_start_ns(slot) + at_us * 1000.0, 7, (at_us, length_us))
                       for stop_slot, at_us, length_us in case.rxc_stops if stop_slot == slot]
            if case.rewrite and slot == case.rewrite["write_slot"]:
                events.append((self.slot_start_ns(slot) + case.rewrite.get("write_at_us", 40.0) * 1000.0, 4, None))
            events += self.notice_events(slot)
            for _, kind, item in sorted(events, key=lambda event: (event[0], event[1])):
                if kind == -1:
                    if engine is self.engine and not self.engine_off:
                        engine.step_notice(item)
                elif kind == 0:
                    self.action(engine, slot, item)
                elif kind == 1:
                    self.symbol(engine, slot, item)
                elif kind == 2:
                    self.random_access(slot, *item)
                elif kind == 3:
                    self.stop_clock(slot, *item)
                elif kind == 5:
                    self.domain_reset(slot, item)
                elif kind == 6:
                    self.reprogram(slot, item)
                elif kind == 7:
                    self.stop_rxc(slot, *item)
                else:
                    self.rewrite(slot)
            if engine is self.engine and not self.engine_off:
                if self.case.holdover and slot + 1 == self.case.holdover.get("return_slot"):
                    if not hasattr(engine, "grid_step"):
                        raise ValueError("the window map model does not restart periods on a grid step")
                    engine.grid_step(slot + 1)
                self.flush_releases(engine, slot)
                for batch in engine.slot_end(slot, self.bank_of(slot)):
                    self.apply(batch, self.slot_start_ns(slot + 1), self.bank_of(slot))

        engine = self.engine
        last_slot = self.traffic_plan()[-1]
        self.last_traffic_ns = max(item["end_ns"] for item in self.symbols_sent) if self.symbols_sent else 0.0
        self.end_ns = max(self.last_traffic_ns + case.tail_us * 1000.0, self.slot_start_ns(last_slot + 1))
        # a flush at the end of the last traffic slot still needs time to leave
        if self.reports:
            self.end_ns = max(self.end_ns, max(item["last_symbol_ns"] for item in self.reports) + REPORT_MARGIN_NS)
        self.after_traffic(engine, last_slot + 1)

    def after_traffic(self, engine, slot):
        """Slots after the traffic until the end of the run.

        The engine keeps expecting the scheduled symbols, so their final
        windows are closed by null passes and open periods by slot ends. The
        run is made long enough for every report that this causes to leave.
        """
        while self.slot_start_ns(slot) < self.end_ns:
            bank = self.bank_of(slot)
            for _, _, kept in self.notice_events(slot):
                engine.step_notice(kept)
            for symbol in sorted(self.case.symbols, key=lambda item: item.offset_us):
                missing_ns = self.expected_ns(slot, symbol) + MISSING_AFTER_NS
                item = OrderItem(kind=KIND_NULL, slot=slot, index=symbol.index, bank=bank, n=symbol.n,
                                 comb=linkgen.COMB_CODE[symbol.comb], links_present=0,
                                 win_offset=symbol.win_offset, latency=0, holdover=False)
                if self.apply(engine.null_pass(item), missing_ns, bank, pilot_ns=self.expected_ns(slot, symbol)):
                    self.end_ns = max(self.end_ns, missing_ns + REPORT_MARGIN_NS)
            slot_end_ns = self.slot_start_ns(slot + 1)
            self.flush_releases(engine, slot)
            for batch in engine.slot_end(slot, bank):
                if self.apply(batch, slot_end_ns, bank):
                    self.end_ns = max(self.end_ns, slot_end_ns + REPORT_MARGIN_NS)
            slot += 1

    def symbol(self, engine, slot, symbol):
        case = self.case
        duration_ns = (4 * symbol.n + 6 + 2 * symbol.stalls * 3) * ELEMENT_PS / 1000.0
        last_ns = symbol.offset_us * 1000.0 + case.late_ns + self.right_delay_ns + duration_ns
        last_ns += max(late_ns + idle * ELEMENT_PS / 1000.0
                       for late_ns, idle in (self.half_fault(slot, symbol, side) for side in "lr"))
        if case.straddle:
            last_ns -= duration_ns
        if symbol.offset_us * 1000.0 < GUARD_NS or last_ns > self.slot_ns - GUARD_NS:
            raise ValueError(f"symbol {symbol.index} at {symbol.offset_us} us is too close to a slot boundary")
        bank = self.bank_of(slot)
        users = {}
        for (index, window), entry in self.maps[bank].items():
            if index == symbol.index and (entry[3] >> (slot % 16)) & 1:
                users.setdefault(entry[0], []).append(window)
        user_list = [(self.user_cases[bank][user], windows) for user, windows in users.items()]
        antennas = self.antennas(symbol, user_list, slot)
        start_ns, end_ns, present, header_ns, sides = self.send_symbol(slot, symbol, antennas)
        # symbol_align clamps the latency of an early header to 0
        latency = min(0xFFFF, max(0, int(round((header_ns - self.expected_ns(slot, symbol)) / 5.0))))
        self.symbols_sent.append({"slot": slot, "index": symbol.index, "start_ns": start_ns, "end_ns": end_ns,
                                  "fault": self.missing.get((slot, symbol.index)), "sides": sides})
        for user in users:
            self.last_end_ns[user] = end_ns

        item = OrderItem(kind=KIND_SYMBOL, slot=slot, index=symbol.index, bank=bank, n=symbol.n,
                         comb=linkgen.COMB_CODE[symbol.comb], links_present=present,
                         win_offset=symbol.win_offset, latency=latency, holdover=self.in_holdover(end_ns))
        if self.engine_off or any(reset["domain"] == "proc" and reset["slot"] == slot
                                  and reset.get("symbol") == symbol.index for reset in case.reset):
            self.notes.append(f"slot {slot} symbol {symbol.index} is lost to a proc reset or a disabled engine")
            return
        if self.missing.get((slot, symbol.index)) == "overflow":
            # sent whole, but a full link FIFO refuses its words
            self.notes.append(f"slot {slot} symbol {symbol.index} is rolled back for FIFO overflow and nulled")
            item.kind = KIND_NULL
            batch = engine.null_pass(item)
        elif present == 0:
            self.notes.append(f"slot {slot} symbol {symbol.index} is missing on both links")
            item.kind = KIND_NULL
            batch = engine.null_pass(item)
        elif any((slot, symbol.index, side) in case.crc_errors and present & bit for bit, side in ((1, "l"), (2, "r"))):
            # A CRC error drawn on a half that a stopped or reset link never
            # delivered fails no record, and the engine releases the other half
            self.notes.append(f"slot {slot} symbol {symbol.index} fails its CRC and is nulled")
            item.kind = KIND_NULL
            batch = engine.null_pass(item)
        else:
            lanes = [bool(present & 1)] * 2 + [bool(present & 2)] * 2
            batch = engine.symbol(item, self.profiles(symbol, antennas, lanes))
        self.apply(batch, end_ns, bank, pilot_ns=end_ns)

    def advance(self, user, slot):
        """Bins the user has advanced its timing by, from confirmed commands."""
        return sum(step / 64.0 for command_user, effective, step in self.commands
                   if command_user == user and ((slot - effective) & 0xFFFF) < 0x8000)

    def stop_clock(self, slot, side, at_us, length_us):
        """Hold one link's forwarded clock for a while, data frozen."""
        clock = self.clock[side]
        start_ns = self.slot_start_ns(slot) + at_us * 1000.0
        first = clock.element_at(start_ns * 1000.0)
        last = clock.element_at((start_ns + length_us * 1000.0) * 1000.0)
        self.stream[side].idle_until(first)
        self.stream[side].stop(last - first)
        self.notes.append(f"link {side} clock stopped in slot {slot} for {length_us} us")

    def stop_rxc(self, slot, at_us, length_us):
        """Frames on the receive pins across an RXC stop, and training after it.

        The PHY stops RXC a set time into the first frame that starts after
        the stop is armed, so long filler frames are queued just ahead. Their
        tails arrive without a clock and the capture trains again on fillers
        once RXC is back.
        """
        armed_ns = self.slot_start_ns(slot) + at_us * 1000.0
        self.host_lines.append(f"at {armed_ns:.0f}")
        self.host_lines.append(f"train {RXC_STOP_FILLERS} {RXC_STOP_FILLER_BYTES}")
        restart_ns = armed_ns + RXC_STOP_DELAY_NS + RXC_RESTART_MARGIN_NS + length_us * 1000.0
        self.host_lines += capture.training_lines(restart_ns)
        self.rxc_stop_plan.append((armed_ns, length_us * 1000.0))
        self.notes.append(f"RXC stopped in slot {slot} for {length_us} us inside a frame")

    def rewrite(self, slot):
        """Fill the idle bank with the new tables and commit it."""
        when_ns = self.slot_start_ns(slot) + self.case.rewrite.get("write_at_us", 40.0) * 1000.0
        self.host_lines.append(f"at {when_ns:.0f}")
        self.write_descriptors()
        self.write_tables(0)
        self.writes([(hp.REG_COMMIT, (1 << 16) | (self.case.rewrite["commit_slot"] & 0xFFFF))])
        self.notes.append(f"tables rewritten in slot {slot}, committed for slot {self.case.rewrite['commit_slot']}")

    def warm_up(self, slot):
        """One unscheduled pilot on both links in the slot before the traffic.

        A link locks its frame only on a good header, and a link that has not
        locked is not waited for, so without it a lagging link would miss the
        first symbol of the run.
        """
        start_ns = self.slot_start_ns(slot) + self.front_shift_ns(slot) + WARM_UP_US * 1000.0
        for side in "lr":
            antennas = self.rng.integers(-2048, 2048, (4, WARM_UP_N)) \
                + 1j * self.rng.integers(-2048, 2048, (4, WARM_UP_N))
            link_symbol = linkgen.Symbol(slot=slot, index=WARM_UP_INDEX, n=WARM_UP_N, antennas=antennas)
            when_ns = start_ns + (self.right_lag_ns(slot) if side == "r" else 0.0)
            clock = self.clock[side]
            self.stream[side].symbol(link_symbol, start=clock.element_at(when_ns * 1000.0))
        self.warm_up_symbols += 1

    def random_access(self, slot, n, offset_us):
        """A random-access symbol on both links, dropped by the engine."""
        start_ns = self.slot_start_ns(slot) + offset_us * 1000.0
        for side in "lr":
            antennas = self.rng.integers(-2048, 2048, (4, n)) + 1j * self.rng.integers(-2048, 2048, (4, n))
            link_symbol = linkgen.Symbol(slot=slot, index=63, n=n, symbol_type=linkgen.TYPE_RANDOM_ACCESS,
                                         antennas=antennas)
            clock = self.clock[side]
            self.stream[side].symbol(link_symbol, start=clock.element_at(start_ns * 1000.0))
        self.notes.append(f"slot {slot} carries a random-access symbol at {offset_us} us")

    def action(self, engine, slot, action):
        """A host register access at a set time inside a slot."""
        when_ns = self.slot_start_ns(slot) + action["at_us"] * 1000.0
        self.host_lines.append(f"at {when_ns:.0f}")
        kind = action["kind"]
        user = action.get("user", 0)
        if kind in ("confirm", "cancel") and action.get("after_sizing", False):
            self.host_lines.append(f"sized {RESET_WAIT_NS:.0f}")
        if kind == "confirm":
            effective = (slot + action["effective_after"]) & 0xFFFF
            sequence = self.loop_states[user].sequence
            self.request([hp.Entry(hp.OP_WRITE, hp.REG_TA_CONFIRM_SLOT, effective),
                          hp.Entry(hp.OP_WRITE, hp.REG_TA_CONFIRM, (sequence << 16) | user)])
            if ta_loop.matches(self.loop_states[user], sequence):
                self.commands.append((user, effective, self.loop_states[user].step))
                engine.confirm(user, effective)
            self.loop_command(user, lambda state: ta_loop.on_confirm(state, effective, sequence), sequence,
                              action, when_ns)
        elif kind == "cancel":
            sequence = self.loop_states[user].sequence
            self.request([hp.Entry(hp.OP_WRITE, hp.REG_TA_CANCEL, (sequence << 16) | user)])
            self.loop_command(user, lambda state: ta_loop.on_cancel(state, sequence), sequence, action, when_ns)
        elif kind == "release":
            if action.get("after_sizing", False):
                self.host_lines.append(f"sized {RESET_WAIT_NS:.0f}")
            self.request([hp.Entry(hp.OP_WRITE, hp.REG_USER_RELEASE, user)])
            if action.get("meets_report", False):
                self.report_behind_release(user, slot)
            else:
                self.loop_states[user] = ta_loop.on_release(self.loop_states[user], slot)
            if user in self.command_first:
                self.command_first[user]["state"] = ta_loop.on_release(self.command_first[user]["state"], slot)
            engine.cancel(user)
            self.pending_releases.append((user, slot, self.release_flush_slot(slot, action, when_ns)))
            self.release_ns[user] = when_ns
        elif kind == "read":
            status = hp.STATUS_NAMES_BY_TEXT[action.get("status", "OK")]
            data = action.get("data")
            mask = action.get("mask", 0xFFFFFFFF)
            self.request([hp.Entry(hp.OP_READ, action["address"])],
                         expect={0: (data, 0 if data is None else mask, status)})
            if "data_min" in action:
                self.responses[-1]["entries"][0]["min"] = action["data_min"]
            if "data_range" in action:
                self.responses[-1]["entries"][0]["signed_range"] = list(action["data_range"])
            if "edge_phase" in action:
                self.responses[-1]["entries"][0]["grid_phase"] = self.edge_phase_rule(action)
        elif self.host_sync(action):
            pass
        elif kind == "write":
            status = hp.STATUS_NAMES_BY_TEXT[action.get("status", "OK")]
            self.request([hp.Entry(hp.OP_WRITE, action["address"], action.get("data", 0))],
                         expect={0: (action.get("data", 0), 0xFFFFFFFF, status)})
        elif kind == "writes":
            self.write_request(action)
        elif kind == "threshold":
            # new thresholds apply to every report decided after the write
            if "detect" in action:
                self.detect_threshold = action["detect"]
            if "step" in action:
                self.step_threshold = action["step"]
            self.writes([(hp.REG_DETECT_THRESHOLD, self.detect_threshold),
                         (hp.REG_TA_STEP_THRESHOLD, self.step_threshold)])
        else:
            raise ValueError(f"unknown action {kind}")

    def apply(self, batch, event_ns, bank, pilot_ns=None):
        """Run one batch through the accumulator, estimator and loop.

        Returns the number of reports that the batch gives. The 1 ms
        deadline runs from the period's last pilot symbol, which for a null
        pass is the final symbol that was due (pilot_ns), and for a release
        no earlier than the host's write. A slot-end flush (reason 2) has no
        deadline.
        """
        self.store, emits = apply_rows(self.store, batch.rows)
        for emit in emits:
            meta = batch.metas[emit.row]
            user_case = self.user_cases[bank].get(emit.user)
            target = user_case.target if user_case else 0
            enabled = user_case.enable if user_case else False
            result = estimate(emit.values, meta.shift, meta.sum_an, meta.sum_an2, meta.reduced,
                              n_min=meta.n_min, detect_threshold=self.detect_threshold)
            loop_pass = (result.delay, result.sinr, result.detected, target, meta.slot)
            loop_options = {"restarted": meta.restarted, "enabled": enabled, "step_threshold": self.step_threshold,
                            "reason": meta.reason}
            self.last_loop_pass[emit.user] = (len(self.reports), self.loop_states[emit.user], loop_pass,
                                              loop_options, meta, result)
            self.loop_states[emit.user], output = ta_loop.on_report(
                self.loop_states[emit.user], *loop_pass, **loop_options)
            report = make_report(meta, result, output)
            last_ns = self.last_end_ns.get(emit.user, event_ns) if meta.reason == REASON_FINAL else event_ns
            pilot = self.last_end_ns.get(emit.user, event_ns)
            if meta.reason == REASON_NULL and pilot_ns is not None:
                pilot = max(pilot, pilot_ns)
            elif meta.reason == REASON_RELEASE:
                pilot = max(pilot, self.release_ns.get(emit.user, pilot))
            self.reports.append({
                "report": pack(report).hex(),
                "user": emit.user,
                "slot": meta.slot,
                "last_symbol_ns": last_ns,
                "reason": meta.reason,
                "pilot_ns": pilot,
                "deadline_ns": None if meta.reason == REASON_SLOT_END else pilot + REPORT_DEADLINE_NS,
                "fields": vars(report),
            })
            if emit.user in self.command_first:
                order = self.command_first[emit.user]
                order["state"], output = ta_loop.on_report(order["state"], *loop_pass, **loop_options)
                order["reports"].append(self.report_entry(self.reports[-1], meta, result, output))
        return len(emits)

    def release_flush_slot(self, slot, action, when_ns):
        """Slot whose slot-end item flushes a USER_RELEASE strobe.

        A slot-end item is pushed when its slot ends. It is sized ahead while
        the slot's last symbol is still released after that, and otherwise
        when it is taken. A release strobe is flushed at the first item sized
        after it, which is its own slot's. A strobe next to a slot end, or
        next to the sizing ahead of the item before, could go either way and
        is refused, unless the host waited for that sizing.
        """
        if when_ns > self.slot_start_ns(slot + 1) - RELEASE_GUARD_NS:
            raise ValueError(f"USER_RELEASE at {when_ns:.0f} ns is too close to the end of slot {slot}")
        last = max(self.case.symbols, key=lambda symbol: symbol.offset_us, default=None)
        if last is not None and not action.get("after_sizing", False):
            end_ns = self.expected_ns(slot - 1, last) + self.case.late_ns + self.right_lag_ns(slot - 1) \
                + (4 * last.n + 6) * ELEMENT_PS / 1000.0
            sized_ahead = end_ns > self.slot_start_ns(slot) - SIZING_MARGIN_NS
            if sized_ahead and when_ns < self.slot_start_ns(slot) + 2 * SIZING_MARGIN_NS:
                raise ValueError(f"USER_RELEASE at {when_ns:.0f} ns in slot {slot} is too close to the "
                                 f"sizing of the slot-end item of slot {slot - 1}")
        return slot

    def flush_releases(self, engine, slot):
        """Release flushes taken ahead of the slot-end item of this slot."""
        bank = self.bank_of(slot)
        for user, strobe_slot, flush_slot in [item for item in self.pending_releases if item[2] == slot]:
            self.pending_releases.remove((user, strobe_slot, flush_slot))
            batch = engine.release(user, strobe_slot, bank)
            if batch is not None:
                self.apply(batch, self.slot_start_ns(slot + 1), bank)

    def right_lag_ns(self, slot):
        """Lag of the right link's symbols, which may change by a step per slot."""
        step_ns = self.case.links.get("right_delay_step_ns", 0.0)
        return self.right_delay_ns + step_ns * (slot - self.case.first_slot)

    # ---- late and stretched halves ---------------------------------------------------------
    def half_fault(self, slot, symbol, side):
        """Delay in ns and idle elements added to one half of a symbol.

        A half in late_halves is sent late_us later than usual, past its
        deadline. A half in stretched carries idle_us of idle elements in the
        middle of its payload, so its record comes after the trailer limit.
        Either half is left out of the release, and the engine drops its
        header event and its record as stale.
        """
        case = self.case
        key = (slot, symbol.index, side)
        late_ns = sum(late_us * 1000.0 for *where, late_us in case.late_halves if tuple(where) == key)
        idle_ns = sum(idle_us * 1000.0 for *where, idle_us in case.stretched if tuple(where) == key)
        if not late_ns and not idle_ns:
            return 0.0, 0
        if case.holdover:
            raise ValueError("the steering model does not follow a late or stretched half")
        lateness_ns = case.late_ns + (self.right_lag_ns(slot) if side == "r" else 0.0) + late_ns
        if late_ns and lateness_ns < MISSING_AFTER_NS + HALF_FAULT_MARGIN_NS:
            raise ValueError(f"the {side} half of symbol {symbol.index} in slot {slot} is too close to its deadline")
        record_ns = (4 * symbol.n + 6) * ELEMENT_PS / 1000.0 + idle_ns
        if idle_ns and record_ns < TRAILER_LIMIT_NS + HALF_FAULT_MARGIN_NS:
            raise ValueError(f"the {side} record of symbol {symbol.index} in slot {slot} is too close to the "
                             f"trailer limit")
        return late_ns, int(round(idle_ns * 1000.0 / ELEMENT_PS))

    # ---- PPS holdover ----------------------------------------------------------------------
    def plan_holdover(self):
        """Slot starts of the front end and of the engine's grid.

        The front end keeps the site's slot grid, which runs front_ppm
        against the engine's oscillator. After the first PPS edge the
        timebase acquires at the nominal rate, enters holdover
        timeout_ticks after the edge, and is steered there by 1/16 of the
        error of the first header of each slot. A PPS edge at the front
        end's start of return_slot steps the grid back onto it, the
        timebase acquires again and, a timeout later, holds over again.
        """
        holdover = self.case.holdover
        front_slot_ns = self.slot_ns * (1.0 + 1.0e-6 * holdover["front_ppm"])
        timeout_ns = holdover["timeout_ticks"] * self.tick_ns
        last_slot = self.case.first_slot + self.case.traffic_slots + 16
        return_slot = holdover.get("return_slot")
        for slot in range(self.origin_slot, last_slot + 1):
            self.front_grid[slot] = self.grid_origin_ns + (slot - self.origin_slot) * front_slot_ns
        # A single edge does not end a holdover. The edge at the front end's
        # start of the slot before is held as the candidate, and the edge
        # that repeats its grid phase one slot later ends the holdover.
        self.holdover_spans = [(self.pps_ns + timeout_ns, math.inf)]
        if return_slot is not None:
            return_ns = self.front_grid[return_slot] - PPS_LATENCY_NS
            self.pps_edges.append(self.front_grid[return_slot - 1] - PPS_LATENCY_NS)
            self.pps_edges.append(return_ns)
            self.holdover_spans = [(self.pps_ns + timeout_ns, return_ns), (return_ns + timeout_ns, math.inf)]

        # The first header of a slot taken in holdover moves the grid, and the
        # timebase ignores the rest of the slot's errors. Both links' header
        # events of a symbol are taken in one cycle, and the aligner sends the
        # left link's error for them. The error is taken against the slot
        # start that the symbol's expected arrival was armed from, and its
        # shift moves the next slot start.
        symbols = sorted(self.case.symbols, key=lambda symbol: symbol.offset_us)
        traffic = set(self.traffic_plan())
        self.steer_log = []
        engine_ns = self.grid_origin_ns
        for slot in range(self.origin_slot, last_slot + 1):
            if slot == return_slot:
                unstepped_ns = engine_ns
                engine_ns = self.front_grid[slot]
            self.engine_grid[slot] = engine_ns
            shift_ns = 0.0

            # no header steers outside the traffic
            for symbol in symbols if slot in traffic else []:
                offset_ns = int(round(symbol.offset_us * 1000.0 / TICK_NS)) * self.tick_ns
                header_ns = self.front_grid[slot] + offset_ns + self.case.late_ns
                header_ns = self.steering_header_ns(slot, symbol, header_ns)
                if header_ns is None:
                    continue
                if self.in_holdover(header_ns):
                    error_ticks = (header_ns - (engine_ns + offset_ns)) / self.tick_ns
                    shift_ns = error_ticks / 16.0 * self.tick_ns
                    self.steer_log.append((header_ns, error_ticks))
                    break
            engine_ns += self.slot_ns + shift_ns

        if return_slot is None:
            return

        # The two returning edges must lie at the same grid phase within
        # REPEAT_LIMIT_TICKS
        drift_ns = (unstepped_ns - self.front_grid[return_slot]) - (self.engine_grid[return_slot - 1]
                                                                    - self.front_grid[return_slot - 1])
        if abs(drift_ns) > REPEAT_LIMIT_TICKS * self.tick_ns / 2:
            raise ValueError(f"the returning PPS edges lie {drift_ns:.0f} ns apart in grid phase")
        self.return_drift_ns = drift_ns

        # A grid steered ahead of the front end has started return_slot when
        # the edge comes, so the step restarts that slot under its number.
        # Its symbols all come after the edge and are expected from the new
        # start, and the slot-end item of the slot before, issued again at
        # the restart, closes the periods open at the step. Both give the
        # reports of a step to the next number.
        lead_ns = self.front_grid[return_slot] - unstepped_ns
        if abs(lead_ns) < RETURN_GUARD_NS:
            raise ValueError(f"the returning PPS edge lies {lead_ns:.0f} ns from a slot start of the grid")
        self.return_restart = lead_ns > 0.0

    def steering_header_ns(self, slot, symbol, left_ns):
        """Arrival of the header whose error a symbol sends, or None.

        The left link's stamp is used while the left half is delivered. A
        symbol that only the right link carries sends the right link's
        error, which includes its lag.
        """
        fault = self.missing.get((slot, symbol.index))
        if fault == "skip":
            return None
        if fault in ("late", "bad_header", "cut", "overflow") and self.in_holdover(left_ns):
            raise ValueError(f"symbol {symbol.index} of slot {slot} is faulted ({fault}) in holdover, "
                             f"and the steering model does not follow it")
        span_ns = (4 * symbol.n + 6 + 2 * symbol.stalls * 3) * ELEMENT_PS / 1000.0
        right_ns = left_ns + self.right_lag_ns(slot)
        left = not self.stopped("l", left_ns, left_ns + span_ns) \
            and not self.link_reset_hits("l", slot, left_ns, left_ns + span_ns)
        right = not self.stopped("r", right_ns, right_ns + span_ns) \
            and not self.link_reset_hits("r", slot, right_ns, right_ns + span_ns)
        if left:
            return left_ns
        return right_ns if right else None

    def plan_lock(self):
        """A second PPS edge one second after the first, in the window, which
        locks the timebase and steps the grid to the slot start nearest it."""
        if self.case.holdover:
            raise ValueError("a locking edge and a holdover are not planned together")
        lock = self.case.pps_lock
        edge_ns = self.pps_ns + lock.get("after_s", 1.0) * 1.0e9 + lock.get("error_ns", 0.0)
        slot = self.origin_slot + int(round((edge_ns + PPS_LATENCY_NS - self.grid_origin_ns) / self.slot_ns))
        self.pps_edges.append(edge_ns)
        self.grid_segments.append((slot, edge_ns + PPS_LATENCY_NS))
        self.lock_slot = slot
        self.notes.append(f"PPS locks at {edge_ns:.0f} ns, which starts slot {slot}")

    def plan_pairs(self):
        """PPS edges in pairs one slot apart while the timebase acquires.

        The first edge of a pair lies the given ticks after the planned
        start of its slot, outside the one-second window, so it is held as
        the candidate. The second repeats its grid phase one slot later and
        confirms it, and the grid steps to the slot start nearest that edge,
        which is the slot after the candidate's.
        """
        if self.case.holdover or self.case.pps_lock:
            raise ValueError("PPS pairs are planned in the acquire state only")
        slot_ticks = SLOT_TICKS[self.case.slot_setting]
        self.pair_edges = []
        last_slot = self.origin_slot
        for slot, ticks in self.case.pps_pairs:
            if slot <= last_slot + 1:
                raise ValueError(f"the PPS pair in slot {slot} does not follow the step before it")
            if not REPEAT_LIMIT_TICKS < abs(ticks) < slot_ticks // 2 - REPEAT_LIMIT_TICKS:
                raise ValueError(f"the PPS pair {ticks} ticks from a slot start is too close to a slot start "
                                 f"or to the middle of the slot")
            candidate_ns = self.slot_start_ns(slot) + ticks * self.tick_ns
            confirm_ns = candidate_ns + self.slot_ns
            self.pps_edges += [candidate_ns, confirm_ns]
            self.grid_segments.append((slot + 1, confirm_ns + PPS_LATENCY_NS))
            self.pair_edges.append((candidate_ns, confirm_ns))
            self.notes.append(f"PPS pair at {candidate_ns:.0f} and {confirm_ns:.0f} ns steps slot {slot + 1}")
            last_slot = slot + 1

    def edge_phase_rule(self, action):
        """Read of PPS_PHASE_ERROR against the logged grid at one PPS edge.

        The phase of the free-running grid at the first edge cannot be
        planned, because it depends on when proc left its reset. The checker
        takes it from the slot starts in the log, between the grid before the
        edge and the grid that the edge's step sets.
        """
        edges = sorted(self.pps_edges)
        return {"edge_ns": edges[action["edge_phase"]], "slot_ns": self.slot_ns, "tick_ns": self.tick_ns}

    def write_request(self, action):
        """One request of writes, with a status for every entry."""
        entries = [hp.Entry(hp.OP_WRITE, address, data) for address, data in action["entries"]]
        statuses = action.get("statuses", [action.get("status", "OK")] * len(entries))
        if len(statuses) != len(entries):
            raise ValueError("a writes action needs one status for each entry")
        self.request(entries, expect={position: (entry.data, 0xFFFFFFFF, hp.STATUS_NAMES_BY_TEXT[name])
                                      for position, (entry, name) in enumerate(zip(entries, statuses))})

    def plan_notices(self):
        """Step notices of the PPS candidates, as (time in ns, slot kept).

        Every edge that is not used becomes the candidate: a glitch, and the
        first edge of a returning pair. No case locks, so each one is taken
        in the acquire state or in a holdover entered from it, and its
        confirmation would step the grid. The notice names the slot before
        the grid start nearest the edge one slot later, which is the slot
        whose start lies nearest the edge itself.
        """
        edges = list(self.glitch_edges())
        edges += [candidate_ns for candidate_ns, _ in getattr(self, "pair_edges", [])]
        if self.case.pps_lock:
            # a candidate taken while locked is slewed, not stepped
            edges = [edge for edge in edges if edge < self.pps_edges[-1]]
        holdover = self.case.holdover
        if holdover and holdover.get("return_slot") is not None:
            edges.append(self.pps_edges[-2])
        self.notices = []
        for edge_ns in sorted(edges):
            seen_ns = edge_ns + PPS_LATENCY_NS
            slot = self.origin_slot
            while self.slot_start_ns(slot + 1) <= seen_ns:
                slot += 1
            start_ns, next_ns = self.slot_start_ns(slot), self.slot_start_ns(slot + 1)
            kept = slot if seen_ns - start_ns < (next_ns - start_ns) / 2.0 else slot + 1
            self.notices.append((seen_ns, kept))

    def notice_events(self, slot):
        """Events that give the step notices naming this slot, placed among its symbols.

        A notice acts on the symbols of its slot that window_map takes after
        it. Such a symbol's event is keyed by its expected arrival, so the
        notice is keyed just ahead of the first symbol that starts after it.
        """
        events = []
        for seen_ns, kept in self.notices:
            if kept != slot:
                continue
            key = seen_ns
            for symbol in sorted(self.case.symbols, key=lambda item: item.offset_us):
                start_ns = self.expected_ns(slot, symbol) + self.case.late_ns + self.front_shift_ns(slot)
                duration_ns = (4 * symbol.n + 6 + 2 * symbol.stalls * 3) * ELEMENT_PS / 1000.0
                if start_ns + duration_ns + NOTICE_TAKE_NS < seen_ns:
                    continue
                if start_ns - GUARD_NS < seen_ns:
                    raise ValueError(f"symbol {symbol.index} of slot {slot} may be taken on either side of "
                                     f"the step notice at {seen_ns:.0f} ns")
                key = min(key, self.expected_ns(slot, symbol) - 1.0)
                break
            events.append((key, -1, kept))
        return events

    def in_holdover(self, time_ns):
        return any(start <= time_ns < end for start, end in getattr(self, "holdover_spans", []))

    def front_shift_ns(self, slot):
        """How far the front end's slot start lies after the engine's."""
        if slot in self.front_grid:
            return self.front_grid[slot] - self.slot_start_ns(slot)
        return 0.0

    # ---- domain resets ---------------------------------------------------------------------
    def traffic_plan(self):
        """Traffic slots in order. A proc reset ends the run of slots at its
        own slot, and traffic resumes at its resume slot on the new grid."""
        case = self.case
        plan = []
        first, count = case.first_slot, case.traffic_slots
        for item in sorted((item for item in case.reset if item["domain"] == "proc"), key=lambda item: item["slot"]):
            plan += [slot for slot in range(first, first + count) if slot <= item["slot"]]
            first, count = item["resume_slot"], item["resume_slots"]
        plan += list(range(first, first + count))
        return plan

    def reset_start_ns(self, item):
        return self.slot_start_ns(item["slot"]) + item["at_us"] * 1000.0

    def link_reset_hits(self, side, slot, start_ns, end_ns):
        """True if a reset of the link's domain loses this half of a symbol.

        A reset that starts inside the half cuts it, and the link stays out
        of every symbol until its rejoin slot. A link is also left out while
        it trains again after a clock stop, in the slots the case lists as
        absent.
        """
        if any(absent_side == side and first <= slot < after for absent_side, first, after in self.case.absent):
            return True
        for cut_side, cut_slot, at_us, _, rejoin_slot in self.case.cuts:
            stop_ns = self.slot_start_ns(cut_slot) + at_us * 1000.0
            if cut_side != side:
                continue
            if start_ns <= stop_ns <= end_ns + ELEMENT_PS / 1000.0:
                return True
            if stop_ns < start_ns and slot < rejoin_slot:
                return True
        domain = "link_l" if side == "l" else "link_r"
        for item in self.case.reset:
            if item["domain"] != domain:
                continue
            reset_ns = self.reset_start_ns(item)
            if start_ns <= reset_ns <= end_ns:
                return True
            if reset_ns < start_ns and slot < item["rejoin_slot"]:
                return True
        return False

    def domain_reset(self, slot, item):
        """Effects of one domain reset on the expected results."""
        domain = item["domain"]
        start_ns = self.reset_start_ns(item)
        self.notes.append(f"{domain} reset in slot {slot} at {item['at_us']} us ({item.get('trigger', 'time')})")
        if domain == "proc":
            # Periods and queued reports are lost, and nothing is released
            # until the host has programmed the engine again
            self.engine_off = True
        elif domain == "ctrl":
            self.engine_mac = RESET_ENGINE_MAC
            self.reset_address_windows.append({"start_ns": start_ns, "end_ns": None})
        elif domain == "eth_tx" and item.get("trigger") == "tx_frame":
            self.cut_frames.append({"domain": domain, "start_ns": start_ns,
                                    "end_ns": start_ns + RESET_WAIT_NS, "required": True})
            for report in self.reports:
                if start_ns - QUEUED_REPORT_NS <= report["last_symbol_ns"] <= start_ns:
                    report["optional"] = True

    def reprogram(self, slot, item):
        """Host program after a proc reset, then a PPS edge for the new grid."""
        case = self.case
        when_ns = self.reset_start_ns(item) + REPROGRAM_AFTER_US * 1000.0
        self.host_lines.append(f"at {when_ns:.0f}")
        first_request = self.sequence + 1

        # registers and counters at their reset values
        reads = [(hp.REG_CONTROL, 0), (hp.REG_SLOT_CONFIG, 0), (hp.REG_COMMIT, 0),
                 (hp.REG_REPORT_FLUSH_US, 100), (REPORTS_QUEUED, 0)]
        self.request([hp.Entry(hp.OP_READ, address) for address, _ in reads],
                     expect={position: (value, 0xFFFFFFFF, hp.STATUS_OK)
                             for position, (_, value) in enumerate(reads)})

        # A host that enables the engine first has its SLOT_LOAD refused. It
        # reads the refusal in bit 17, disables the engine and loads again,
        # so the walker has run on the free grid when the load lands.
        resume = item["resume_slot"]
        if item.get("control_first", False):
            self.writes([(hp.REG_CONTROL, 0x7)])
            self.writes([(REG_SLOT_LOAD, (1 << 16) | ((resume - 2) & 0xFFFF))])
            self.request([hp.Entry(hp.OP_READ, REG_SLOT_LOAD)],
                         expect={0: (1 << 17, 0xFFFFFFFF, hp.STATUS_OK)})
            self.writes([(hp.REG_CONTROL, 0x0)])
        self.writes([
            (hp.REG_SLOT_CONFIG, case.slot_setting),
            (hp.REG_EPOCH_SLOT, resume),
            (hp.REG_REPORT_FLUSH_US, case.flush_us),
            (REG_SLOT_LOAD, (1 << 16) | ((resume - 2) & 0xFFFF)),
        ])
        if case.thresholds:
            self.writes([(hp.REG_DETECT_THRESHOLD, self.detect_threshold),
                         (hp.REG_TA_STEP_THRESHOLD, self.step_threshold)])
        self.writes([(hp.REG_COMMIT, (1 << 16) | (resume & 0xFFFF))])
        self.writes([(hp.REG_CONTROL, 0x7)])

        frames = self.sequence - first_request + 1
        pps_ns = math.ceil((when_ns + frames * FRAME_BUDGET_NS + 50000.0) / 10000.0) * 10000.0
        self.pps_edges.append(pps_ns)
        self.grid_segments.append((resume - 2, pps_ns + PPS_LATENCY_NS))

        # fresh engine state on the same tables
        map_0, settings_0 = self.tables(0)
        map_1, settings_1 = self.tables(1)
        self.engine = WindowMap([map_0, map_1], [settings_0, settings_1], resume)
        self.store = new_store()
        self.loop_states = ta_loop.new_states()
        for user, order in self.command_first.items():
            order["state"] = self.loop_states[user]
        self.last_end_ns = {}
        self.commands = []
        self.engine_off = False
        self.warm_up(resume - 1)
        self.notes.append(f"engine programmed again after the proc reset, PPS at {pps_ns:.0f} ns, "
                          f"traffic from slot {resume}")

    def host_sync(self, action):
        """Host program lines and requests that meet a domain reset."""
        kind = action["kind"]
        if kind in ("in_reset", "after_reset"):
            command = "during" if kind == "in_reset" else "release"
            self.host_lines.append(f"{command} {action['domain']} {RESET_WAIT_NS:.0f}")
            if kind == "after_reset" and action["domain"] in ("ctrl", "eth_rx"):
                number = sum(1 for item in self.first_frames if item["domain"] == action["domain"])
                self.first_frames.append({"domain": action["domain"], "number": number})
            # The capture searches after an eth_rx reset, and its first frame
            # is the first filler
            if kind == "after_reset" and action["domain"] == "eth_rx":
                self.host_lines += capture.training_lines()
        elif kind == "marker":
            # An ID read that releases the reset, then the access that must
            # reach the register bus in the first ctrl cycle after
            self.sequence += 1
            entries = [hp.Entry(hp.OP_READ, hp.REG_ID), hp.Entry(hp.OP_READ, action["address"])]
            frame = hp.request_frame(self.sequence, entries, self.engine_mac, HOST_MAC)
            self.host_lines.append(f"send {frame.hex()}")
            self.host_lines.append(f"wait {self.sequence} {RESPONSE_TIMEOUT_NS:.0f}")
            self.responses.append({"sequence": self.sequence, "entries": [
                {"op": hp.OP_READ, "address": hp.REG_ID, "data": hp.ID_VALUE, "mask": 0xFFFFFFFF,
                 "status": hp.STATUS_OK},
                {"op": hp.OP_READ, "address": action["address"], "data": 0, "mask": 0xFFFFFFFF,
                 "status": hp.STATUS_REFUSED}]})
            self.first_accesses.append({"domain": action["domain"], "address": action["address"]})
        elif kind == "reads":
            # A long request of reads. One cut by a reset is sent without
            # waiting and must not be answered.
            self.sequence += 1
            entries = [hp.Entry(hp.OP_READ, action["address"])] * action.get("count", 64)
            frame = hp.request_frame(self.sequence, entries, self.engine_mac, HOST_MAC)
            self.host_lines.append(f"send {frame.hex()}")
            if action.get("lost", False):
                self.lost_responses.append(self.sequence)
            else:
                self.host_lines.append(f"wait {self.sequence} {RESPONSE_TIMEOUT_NS:.0f}")
                statuses = [hp.STATUS_NAMES_BY_TEXT[name] for name in action.get("statuses", ["OK"])]
                self.responses.append({"sequence": self.sequence, "entries": [
                    {"op": hp.OP_READ, "address": entry.address, "data": None, "mask": 0,
                     "status": statuses[0], "statuses": statuses} for entry in entries]})
        elif kind == "steer_error":
            # STEER_ERROR holds the error of the last header used, in signed ticks
            when_ns = self.slot_start_ns(action["slot"]) + action["at_us"] * 1000.0
            errors = [error for time_ns, error in self.steer_log if time_ns < when_ns]
            if not errors:
                raise ValueError("STEER_ERROR read before any header steered the grid")
            self.request([hp.Entry(hp.OP_READ, REG_STEER_ERROR)], expect={0: (None, 0, hp.STATUS_OK)})
            margin = action.get("margin", STEER_MARGIN_TICKS)
            self.responses[-1]["entries"][0]["signed_range"] = [int(math.floor(errors[-1])) - margin,
                                                                int(math.ceil(errors[-1])) + margin]
        elif kind == "macs":
            # Addresses set again after a ctrl reset, sent to the reset address
            mac_engine = int.from_bytes(hp.mac_bytes(ENGINE_MAC), "big")
            mac_host = int.from_bytes(hp.mac_bytes(HOST_MAC), "big")
            self.request([
                hp.Entry(hp.OP_READ, hp.REG_ENGINE_MAC_LO),
                hp.Entry(hp.OP_WRITE, hp.REG_HOST_MAC_HI, mac_host >> 32),
                hp.Entry(hp.OP_WRITE, hp.REG_HOST_MAC_LO, mac_host & 0xFFFFFFFF),
                hp.Entry(hp.OP_WRITE, hp.REG_ENGINE_MAC_HI, mac_engine >> 32),
                hp.Entry(hp.OP_WRITE, hp.REG_ENGINE_MAC_LO, mac_engine & 0xFFFFFFFF),
            ], expect={0: (int.from_bytes(hp.mac_bytes(RESET_ENGINE_MAC), "big") & 0xFFFFFFFF, 0xFFFFFFFF,
                           hp.STATUS_OK)}, destination=RESET_ENGINE_MAC)
            self.address_requests.append(self.sequence)
            self.engine_mac = ENGINE_MAC
            when_ns = self.slot_start_ns(action["slot"]) + action["at_us"] * 1000.0
            for window in self.reset_address_windows:
                if window["end_ns"] is None:
                    window["end_ns"] = when_ns + RESPONSE_TIMEOUT_NS
        else:
            return False
        return True

    # ---- output -----------------------------------------------------------------------------------
    def read_link_counters(self):
        """Read both links' symbol counters once the traffic has passed."""
        when_ns = self.last_traffic_ns + COUNTER_READ_DELAY_NS
        self.host_lines.append(f"at {when_ns:.0f}")
        entries = []
        expect = {}
        for side, base in (("l", hp.REG_LINK_L), ("r", hp.REG_LINK_R)):
            sent = [item for item in self.symbols_sent if item["fault"] != "skip"]
            stopped = [item for item in sent if not item["sides"] & (1 if side == "l" else 2)]
            header_errors = sum(1 for item in sent if item["fault"] == "bad_header")
            overflows = sum(1 for item in sent if item["fault"] == "overflow")
            crc = sum(1 for item in sent if (item["slot"], item["index"], side) in self.case.crc_errors
                      and item["sides"] & (1 if side == "l" else 2))
            counts = {LINK_CRC_ERRORS: crc, LINK_HEADER_ERRORS: header_errors,
                      LINK_RANDOM_ACCESS: len(self.case.random_access),
                      LINK_GOOD_PILOTS: len(sent) - len(stopped) - crc - header_errors - overflows
                      + self.warm_up_symbols}
            for offset, value in counts.items():
                expect[len(entries)] = (value, 0xFFFFFFFF, hp.STATUS_OK)
                entries.append(hp.Entry(hp.OP_READ, base + offset))
        self.request(entries, expect=expect)
        self.counter_read_ns = when_ns

    def read_load_counters(self):
        """Read the link overflow counters and the proc counters after a
        load without faults.

        Both links are admitted once and each drops the warm-up header as
        unscheduled, so those counters read two.
        """
        case = self.case
        if case.missing or case.crc_errors or case.stops or case.resets or case.reset or case.actions:
            raise ValueError("the load counters are predicted only for traffic without faults or host actions")
        # The schedule goes on after the traffic, so its symbols are declared
        # missing from the next slot. The read is moved clear of those decisions.
        after = case.first_slot + case.traffic_slots
        when_ns = self.last_traffic_ns + COUNTER_READ_DELAY_NS + LOAD_READ_AFTER_NS
        if case.load_read_us is not None:
            when_ns = self.last_traffic_ns + case.load_read_us * 1000.0
        slots = int((when_ns - self.slot_start_ns(after)) / self.slot_ns) + 4
        decisions = [self.expected_ns(slot, symbol) + MISSING_AFTER_NS
                     for slot in range(after, after + slots) for symbol in case.symbols]
        while any(when_ns - 3000.0 < decided < when_ns + 15000.0 for decided in decisions):
            when_ns += 1000.0
        self.host_lines.append(f"at {when_ns:.0f}")
        proc = dict(PROC_COUNTERS_AFTER_LOAD)
        proc[0x0012] = sum(1 for decided in decisions if decided < when_ns)
        counts = [(base + offset, 0) for base in (hp.REG_LINK_L, hp.REG_LINK_R)
                  for offset in (LINK_OVERFLOW_DROPS, LINK_ABORTED_SYMBOLS)]
        counts += [(address, proc.get(address, 0)) for address in range(0x0011, 0x0020)]
        entries = [hp.Entry(hp.OP_READ, address) for address, _ in counts]
        expect = {position: (value, 0xFFFFFFFF, hp.STATUS_OK) for position, (_, value) in enumerate(counts)}
        self.request(entries, expect=expect)

    def read_drop_counters(self):
        """Read the counters of reports and batches lost inside the engine,
        which the model never loses."""
        when_ns = self.last_traffic_ns + COUNTER_READ_DELAY_NS + LOAD_READ_AFTER_NS
        self.host_lines.append(f"at {when_ns:.0f}")
        self.request([hp.Entry(hp.OP_READ, address) for address in DROP_COUNTERS],
                     expect={position: (0, 0xFFFFFFFF, hp.STATUS_OK) for position in range(len(DROP_COUNTERS))})

    def build(self):
        # ---- receive capture case ----
        if self.case.capture:
            self.capture_builder = capture.build(self, self.phy_settings)
            return

        self.program()
        self.plan_times()
        self.build_traffic()
        if self.symbols_sent and self.case.check_counters:
            self.read_link_counters()
        if self.case.check_load:
            self.read_load_counters()
        elif self.case.check_drops and self.symbols_sent:
            self.read_drop_counters()
        for side in "lr":
            last = self.clock[side].element_at(self.end_ns * 1000.0) + 16
            if self.case.links_stopped:
                if self.case.symbols:
                    raise ValueError("a case with the link clocks stopped sends no symbols")
                self.stream[side].stop(last)
            # a clock stopped past the end of the run stays stopped
            if self.stream[side].position < last:
                self.stream[side].idle_until(last)
        self.retrain_after_resets()
        self.host_lines.append("end")

    # ---- receive capture after eth_rx resets -----------------------------------------------------
    def retrain_after_resets(self):
        """Filler frames after every eth_rx reset, ahead of the next host frame.

        A timed reset is followed once it has ended. A reset table waits for
        its reset to end, unless an after_reset action of the case does.
        """
        waits = {(action["slot"], action["domain"]) for action in self.case.actions
                 if action["kind"] == "after_reset"}
        inserts = []
        for domain, slot, at_us, length_us in self.case.resets:
            if domain == "eth_rx":
                end_ns = self.slot_start_ns(slot) + (at_us + length_us) * 1000.0 + 1000.0
                inserts.append((end_ns, capture.training_lines(end_ns)))
        for item in self.case.reset:
            if item["domain"] == "eth_rx" and (item["slot"], "eth_rx") not in waits:
                start_ns = self.reset_start_ns(item)
                inserts.append((start_ns, [f"at {start_ns:.0f}", f"release eth_rx {RESET_WAIT_NS:.0f}"]
                                + capture.training_lines()))
        for when_ns, lines in sorted(inserts, key=lambda item: item[0]):
            position = next((number for number, line in enumerate(self.host_lines)
                             if line.startswith("at ") and float(line.split()[1]) >= when_ns), len(self.host_lines))
            self.host_lines[position:position] = lines

    def plusargs(self, work):
        args = [f"+case_dir={work}", f"+end_ns={self.end_ns:.0f}",
                f"+link_l_file={work}/link_l.hex", f"+link_r_file={work}/link_r.hex"]
        for side, name in (("l", "link_l"), ("r", "link_r")):
            clock = self.clock[side]
            args += [f"+{name}_start_ps={clock.start_ps}", f"+{name}_ppm={clock.ppm}",
                     f"+{name}_ppm_per_ms={clock.ppm_per_ms}"]
            args += [f"+{name}_skew{pair}={value}" for pair, value in enumerate(self.skew[side])]
        links = self.case.links
        args += [f"+osc_ppm={links.get('osc_ppm', 0.0)}", f"+phy_ppm={links.get('phy_ppm', 0.0)}"]
        args += capture.phy_plusargs(self.phy_settings, bool(self.case.capture))
        if len(self.case.resets) > 8:
            raise ValueError("the testbench takes at most eight forced resets per run")
        for number, (domain, slot, at_us, length_us) in enumerate(self.case.resets):
            start_ns = self.slot_start_ns(slot) + at_us * 1000.0
            args += [f"+reset{number}_domain={domain}", f"+reset{number}_start_ns={start_ns:.0f}",
                     f"+reset{number}_length_ns={length_us * 1000.0:.0f}"]
        args += self.reset_plusargs(len(self.case.resets))
        if self.case.restart_high_ps:
            args += [f"+link_l_restart_high_ps={self.case.restart_high_ps:.0f}",
                     f"+link_r_restart_high_ps={self.case.restart_high_ps:.0f}",
                     f"+phy_rxc_first_high_ps={self.case.restart_high_ps:.0f}"]
        if len(self.rxc_stop_plan) > 1:
            raise ValueError("the PHY model takes one RXC stop per run")
        for armed_ns, length_ns in self.rxc_stop_plan:
            args += [f"+phy_rxc_stop_ns={armed_ns:.0f}", f"+phy_rxc_stop_delay_ns={RXC_STOP_DELAY_NS:.0f}",
                     f"+phy_rxc_stop_length_ns={length_ns:.0f}"]
        if self.case.rxc_absent_us:
            if self.rxc_stop_plan:
                raise ValueError("an RXC stop and an absent RXC in one run")
            args.append(f"+phy_rxc_absent_ns={self.case.rxc_absent_us * 1000.0:.0f}")
        if self.case.underrun:
            item = self.case.underrun
            start_ns = self.slot_start_ns(item["slot"]) + item["at_us"] * 1000.0
            args += [f"+underrun_start_ns={start_ns:.0f}", f"+underrun_cycles={item['cycles']}"]
        return args

    def reset_plusargs(self, first):
        if first + len(self.case.reset) > 8:
            raise ValueError("the testbench takes at most eight forced resets per run")
        args = []
        for number, item in enumerate(self.case.reset, first):
            release = item.get("release", "time")
            args += [f"+reset{number}_domain={item['domain']}",
                     f"+reset{number}_start_ns={self.reset_start_ns(item):.0f}",
                     f"+reset{number}_length_ns={item.get('length_us', 1.0) * 1000.0:.0f}",
                     f"+reset{number}_trigger={item.get('trigger', 'time')}",
                     f"+reset{number}_delay_ns={item.get('delay_ns', 0.0):.0f}",
                     f"+reset{number}_release={release}"]
            if release == "marker":
                args.append(f"+reset{number}_release_ns={MARKER_RELEASE_NS[item['domain']]:.0f}")
            if item.get("hold_up_ns"):
                args.append(f"+reset{number}_hold_up_ns={item['hold_up_ns']:.0f}")
        return args

    def write(self, work):
        os.makedirs(work, exist_ok=True)
        self.stream["l"].write(os.path.join(work, "link_l.hex"))
        self.stream["r"].write(os.path.join(work, "link_r.hex"))
        with open(os.path.join(work, "host.txt"), "w") as handle:
            handle.write("// Generated by model/scenario.py, host program\n")
            handle.write("\n".join(self.host_lines) + "\n")
        pulses = [(edge_ns, edge_ns + 10000.0) for edge_ns in self.pps_edges]
        pulses += [(edge_ns, edge_ns + GLITCH_NS) for edge_ns in self.glitch_edges()]
        pulses.sort()
        if any(fall >= rise for (_, fall), (rise, _) in zip(pulses, pulses[1:])):
            raise ValueError("a PPS glitch overlaps another PPS pulse")
        with open(os.path.join(work, "pps.txt"), "w") as handle:
            for rise_ns, fall_ns in pulses:
                handle.write(f"{rise_ns:.0f} {fall_ns:.0f}\n")
        with open(os.path.join(work, "plusargs.txt"), "w") as handle:
            handle.write("\n".join(self.plusargs(work)) + "\n")
        expected = {
            "case": self.case.name,
            "engine_mac": ENGINE_MAC,
            "host_mac": HOST_MAC,
            "reset_engine_mac": RESET_ENGINE_MAC,
            "end_ns": self.end_ns,
            "pps_ns": self.pps_ns,
            "first_traffic_ns": self.slot_start_ns(self.case.first_slot),
            "latency_tolerance": self.case.latency_tolerance or LATENCY_TOLERANCE,
            "program_requests": self.program_requests,
            "responses": self.responses,
            "reports": self.reports,
            "symbols": self.symbols_sent,
            "notes": self.notes,
            "cut_frames": self.cut_frames,
            "first_accesses": self.first_accesses,
            "first_frames": self.first_frames,
            "lost_responses": self.lost_responses,
            "address_requests": self.address_requests,
            "reset_address_windows": [{"start_ns": window["start_ns"], "end_ns": window["end_ns"] or self.end_ns}
                                      for window in self.reset_address_windows],
        }
        if self.case.check_load:
            expected["symbols_released"] = sum(1 for item in self.symbols_sent if item["sides"])
        if self.case.fifo_overflow:
            expected["fifo_overflow"] = True
        if self.case.expect:
            expected["report_checks"] = self.report_checks()
        if self.case.check_grid:
            expected["grid"] = self.planned_grid()
        if self.case.flush_within_us is not None:
            expected["flush_within_us"] = self.case.flush_within_us
        if self.command_first:
            expected["command_first"] = self.command_first_reports()
        if self.command_after:
            expected["command_after"] = self.command_after

        # ---- receive capture ----
        expected["phy"] = self.phy_settings
        if self.capture_builder is not None:
            expected["capture"] = self.capture_builder.expected()
        with open(os.path.join(work, "expected.json"), "w") as handle:
            json.dump(expected, handle, indent=1, default=_json_default)


    # ---- command against a close mark ------------------------------------------------------
    def loop_command(self, user, command, sequence, action, when_ns):
        """A confirmation or cancel through the loop, in both orders where
        the engine may take it ahead of a report already marked."""
        if action.get("meets_mark", False):
            self.order_command_first(user, command)
        elif self.marked_report_in_flight(user, when_ns):
            before = self.last_loop_pass[user][1]
            if ta_loop.matches(before, sequence) == ta_loop.matches(self.loop_states[user], sequence):
                self.order_command_first(user, command, free_from_ns=when_ns)
            else:
                # Taken first, the command would find no proposal and leave
                # the period alone, which the model cannot follow
                position = self.last_loop_pass[user][0]
                self.command_after.append({"user": user, "from_slot": self.reports[position]["slot"],
                                           "free_from_ns": when_ns})
                if user in self.command_first:
                    self.command_first[user]["state"] = command(self.command_first[user]["state"])
        elif user in self.command_first:
            self.command_first[user]["state"] = command(self.command_first[user]["state"])
        self.loop_states[user] = command(self.loop_states[user])

    def report_behind_release(self, user, slot):
        """A release strobe that reaches the loop ahead of the user's last
        report, which closed earlier in the strobe's slot and is still in
        the estimator. The report is taken again behind the release."""
        if user not in self.last_loop_pass:
            raise ValueError(f"user {user} has no report for the release to meet")
        position, state, loop_pass, loop_options, meta, result = self.last_loop_pass[user]
        if meta.slot != slot:
            raise ValueError(f"the last report of user {user} closed in slot {meta.slot}, not in the strobe's "
                             f"slot {slot}")
        state, output = ta_loop.on_report(ta_loop.on_release(state, slot), *loop_pass, **loop_options)
        self.reports[position] = self.report_entry(self.reports[position], meta, result, output)
        self.loop_states[user] = state

    def marked_report_in_flight(self, user, when_ns):
        """True if the user's last report closed at a mark that may not yet
        have reached the loop in the engine."""
        if user not in self.last_loop_pass:
            return False
        position, _, _, _, meta, _ = self.last_loop_pass[user]
        return meta.reason != REASON_FINAL and when_ns < self.reports[position]["last_symbol_ns"] + REPORT_DEADLINE_NS

    def order_command_first(self, user, command, free_from_ns=None):
        """The other order of a command and the report of a close already
        marked: the command reaches the loop first.

        The model passes a report through the loop when its close is marked,
        while the engine sends the row later in idle update time. The user's
        reports from that one on are kept in this order as well. A command
        sent with meets_mark must reach the loop between the mark and the
        report, while any other (free_from_ns, its send time) may go either
        way.
        """
        if user not in self.last_loop_pass:
            raise ValueError(f"user {user} has no report for a command to meet")
        position, state, loop_pass, loop_options, meta, result = self.last_loop_pass[user]
        if meta.reason == REASON_FINAL:
            raise ValueError(f"the last report of user {user} closed on its final update, not at a mark")
        if user in self.command_first:
            earlier = self.command_first[user]
            kept = [item for item in self.reports if item["user"] == user
                    and ((item["slot"] - earlier["from"]) & 0xFFFF) < 0x8000]
            if [item["report"] for item in kept] != [item["report"] for item in earlier["reports"]]:
                raise ValueError(f"user {user} meets a second marked report while the first order is still open")
        state, output = ta_loop.on_report(command(state), *loop_pass, **loop_options)
        self.command_first[user] = {"state": state, "from": self.reports[position]["slot"],
                                    "free_from_ns": free_from_ns,
                                    "reports": [self.report_entry(self.reports[position], meta, result, output)]}

    def report_entry(self, entry, meta, result, output):
        report = make_report(meta, result, output)
        entry = dict(entry)
        entry.update({"report": pack(report).hex(), "fields": vars(report)})
        return entry

    def command_first_reports(self):
        """Each user's reports with its command taken ahead of the marked report."""
        return [{"user": user, "from_slot": order["from"], "free_from_ns": order["free_from_ns"],
                 "reports": order["reports"]}
                for user, order in sorted(self.command_first.items())]

    # ---- stated outcomes ---------------------------------------------------------------------
    def glitch_edges(self):
        return [self.slot_start_ns(slot) + at_us * 1000.0 for slot, at_us in self.case.glitches]

    def report_checks(self):
        """Report fields that the case states itself, checked against the
        model's report and the engine's. A fresh_loop rule asks for the
        proposal that a cleared loop state gives on that report."""
        checks = []
        for rule in self.case.expect:
            rule = dict(rule)
            for key in ("user", "slot", "why"):
                if key not in rule:
                    raise ValueError(f"an [[expect]] table needs {key}")
            if rule.get("fresh_loop"):
                user_case = self.user_cases[self.bank_of(rule["slot"])].get(rule["user"])
                if user_case is None:
                    raise ValueError(f"fresh_loop needs user {rule['user']} in the tables of slot {rule['slot']}")
                rule["target"] = user_case.target
                rule["step_threshold"] = self.step_threshold
            checks.append(rule)
        return checks

    def planned_grid(self):
        """Slot starts from the warm-up slot to the end of the run, with the
        holdover flag where it cannot change within a microsecond."""
        edges = [edge for span in getattr(self, "holdover_spans", []) for edge in span]
        starts = []
        slot = self.case.first_slot - 1
        last_slot = self.case.grid_last_slot
        while self.slot_start_ns(slot) < self.end_ns - self.slot_ns and (last_slot is None or slot <= last_slot):
            start_ns = self.slot_start_ns(slot)
            settled = all(abs(start_ns - edge) > HOLDOVER_EDGE_GUARD_NS for edge in edges)
            starts.append([slot & 0xFFFF, start_ns, int(self.in_holdover(start_ns)) if settled else None])
            slot += 1
        return {"tolerance_ns": self.case.grid_tolerance_ns, "from_ns": starts[0][1] - self.slot_ns / 2.0,
                "to_ns": starts[-1][1] + self.slot_ns / 2.0, "starts": starts}


def _json_default(value):
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, (np.bool_,)):
        return bool(value)
    raise TypeError(f"cannot write {type(value)}")


def build_case(path, work):
    case = load_case(path)
    scenario = Scenario(case)
    scenario.build()
    scenario.write(work)
    return case, scenario


def main():
    parser = argparse.ArgumentParser(description="Build one top-level test case")
    parser.add_argument("case")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    case, scenario = build_case(args.case, args.work)
    print(f"{case.name}: {len(scenario.symbols_sent)} symbols, {len(scenario.reports)} reports expected, "
          f"end at {scenario.end_ns / 1000.0:.1f} us")


if __name__ == "__main__":
    main()
