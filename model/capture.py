# -----------------------------------------------------------------------------
# capture.py  RGMII receive capture cases and PHY timing
# -----------------------------------------------------------------------------

import math

import numpy as np

from model import hostproto as hp

# ---- receive capture registers ----------------------------------------------------
REG_RX_CAPTURE = 0x0048
REG_RX_CAPTURE_RETRAINS = 0x0049
REG_FRAMES_ACCEPTED = 0x0044
REG_FRAMES_BAD = 0x0045
REG_FRAMES_DROPPED = 0x0046
REG_FRAMES_MALFORMED = 0x0047
COUNTERS = (REG_FRAMES_ACCEPTED, REG_FRAMES_BAD, REG_FRAMES_DROPPED, REG_FRAMES_MALFORMED)
STATE_LOCKED = 1

SEARCH_FRAMES = 40
LOCK_LOSS_FRAMES = 8
TAPS = 128
TAP_PS = 25.0
# DELAYG on RXC in the top level, in taps of the same size
RXC_DELAY_TAPS = 127

# ---- PHY model ----------------------------------------------------------------------
RXC_PS = 8000.0
HALF_PS = 4000.0
PINS = 5
DATA_PINS = 4
# IDDRX1F setup and hold at grade 8, as the pin plan's receive budget gives them
SETUP_PS = 305.0
HOLD_PS = 197.0
# PHY skew of the pin plan, and the smaller spread given to the other cases
PHY_SKEW_PS = 500.0
DEFAULT_SKEW_PS = 250.0

# ---- frame timing ---------------------------------------------------------------------
BYTE_NS = 8.0
GAP_BYTES = 12
FILLER_BYTES = 64
# Power-up training starts once eth_rx is out of reset, which the testbench
# waits for, and ends before the host program's first request
TRAIN_START_NS = 12000.0
REQUEST_NS = 15000.0
RESET_NS = 500.0
PHASE_NS = 5000.0
TAIL_NS = 60000.0

# Allowances of the capture checks. The search finds the RX_CTL edge
# somewhere in its setup and hold window (20 taps).
WIDTH_TOLERANCE_TAPS = 22
ORDER_MARGIN_TAPS = 12
# A data tap may rest at an end of the range while its eye's centre lies
# this far beyond it, which is the randomness of the edge search
END_TOLERANCE_TAPS = 10


# ---- PHY settings ------------------------------------------------------------------------
def phy_settings(case):
    """Receive timing of the PHY model for a case: an offset anywhere in an
    RXC period and a small skew per pin, drawn from the case seed, with the
    case's own [phy] values taking precedence."""
    rng = np.random.default_rng([case.seed, 0x52584300])
    settings = {
        "offset_ps": float(round(rng.uniform(0.0, RXC_PS))),
        "skews_ps": [float(round(rng.uniform(-DEFAULT_SKEW_PS, DEFAULT_SKEW_PS))) for _ in range(PINS)],
        "drift_frame_ps": 0.0,
        "drift_us_ps": 0.0,
        "setup_ps": SETUP_PS,
        "hold_ps": HOLD_PS,
    }
    settings.update(case.phy)
    settings["skews_ps"] = [float(value) for value in settings["skews_ps"]]
    if len(settings["skews_ps"]) != PINS or max(abs(value) for value in settings["skews_ps"]) > PHY_SKEW_PS:
        raise ValueError(f"the PHY takes {PINS} pin skews within {PHY_SKEW_PS:.0f} ps")
    return settings


def phy_plusargs(settings, capture_case=False):
    args = [f"+phy_offset_ps={settings['offset_ps']}", f"+phy_drift_frame_ps={settings['drift_frame_ps']}",
            f"+phy_drift_us_ps={settings['drift_us_ps']}", f"+phy_setup_ps={settings['setup_ps']}",
            f"+phy_hold_ps={settings['hold_ps']}"]
    args += [f"+phy_skew{pin}_ps={value}" for pin, value in enumerate(settings["skews_ps"])]
    if capture_case:
        args.append(f"+program_tail_ns={TAIL_NS:.0f}")
    return args


def training_lines(start_ns=None):
    """Host lines that train the capture with filler frames."""
    lines = [] if start_ns is None else [f"at {start_ns:.0f}"]
    return lines + [f"train {SEARCH_FRAMES} {FILLER_BYTES}"]


# ---- eye -------------------------------------------------------------------------------
def sample(offset_ps, skews_ps, tap, setup_ps=SETUP_PS, hold_ps=HOLD_PS):
    """Rising-edge sample of the data pins at one tap.

    Each data edge leaves the PHY offset_ps plus the pin skew ahead of the
    RXC edge that launches it, the RXC delay cell moves the clock the same
    way, and the tap delays the data further. Returns the
    launch half-cycle that every data pin shows at the rising edge (even
    for a rising launch, the low nibble), or None if a pin is within its
    setup or hold window or the pins show different half-cycles.
    """
    halves = set()
    for skew in skews_ps[:DATA_PINS]:
        since = offset_ps + RXC_DELAY_TAPS * TAP_PS - skew - tap * TAP_PS
        half = math.floor(since / HALF_PS)
        position = since - half * HALF_PS
        if position < setup_ps or position > HALF_PS - hold_ps:
            return None
        halves.add(half)
    return halves.pop() if len(halves) == 1 else None


def good_runs(offset_ps, skews_ps, setup_ps=SETUP_PS, hold_ps=HOLD_PS, first=0, last=TAPS - 1):
    """Runs of good taps for each nibble order, {swapped: [(first, last), ...]},
    over taps first to last, which may reach past the delay line's range."""
    runs = {False: [], True: []}
    current = None
    for tap in range(first, last + 2):
        half = sample(offset_ps, skews_ps, tap, setup_ps, hold_ps) if tap <= last else None
        order = None if half is None else bool(half % 2)
        if current is not None and (order != current[0] or tap > last):
            runs[current[0]].append((current[1], tap - 1))
            current = None
        if order is not None and current is None:
            current = (order, tap)
    return runs


def widest(runs):
    return max(runs, key=lambda run: run[1] - run[0], default=None)


def eye_runs(offset_ps, skews_ps, setup_ps=SETUP_PS, hold_ps=HOLD_PS):
    """Good runs of each order as the eye has them, beyond the tap range,
    for every run that reaches into the range."""
    runs = good_runs(offset_ps, skews_ps, setup_ps, hold_ps, -2 * TAPS, 3 * TAPS)
    return {order: [run for run in items if run[1] >= 0 and run[0] < TAPS] for order, items in runs.items()}


def margin(tap, run):
    return min(tap - run[0], run[1] - tap)


def best_margin(runs):
    """Largest distance, in taps, from the nearer end of its eye that a tap
    inside the delay line's range can have, or -1 with no good tap."""
    best = -1
    for run in runs:
        low, high = max(run[0], 0), min(run[1], TAPS - 1)
        middle = min(max((run[0] + run[1]) // 2, low), high)
        best = max(best, margin(middle, run))
    return best


def best_tap(runs):
    """The tap inside the range that keeps the margin of best_margin, or None."""
    best, chosen = -1, None
    for run in runs:
        low, high = max(run[0], 0), min(run[1], TAPS - 1)
        middle = min(max((run[0] + run[1]) // 2, low), high)
        if margin(middle, run) > best:
            best, chosen = margin(middle, run), middle
    return chosen


def judge_capture(value, offset_ps, skews_ps, setup_ps=SETUP_PS, hold_ps=HOLD_PS, centred=True, sized=True,
                  drifting=False):
    """Problems of one RX_CAPTURE value against the eye at offset_ps.

    The tap must be good for its nibble order. Where centred, it must keep
    at least half the margin to its eye's nearer end that the best tap of
    that order has, less half the setup and hold window, and the order must
    be the one with the clearly larger best margin. Where sized, the width must match the run of RX_CTL at the
    tap, which is the run that the search measures.

    Tracking leaves an eye before the data tap reaches the end of the range,
    which in a drift is earlier than the margins alone would choose. While
    drifting the order is therefore free, and the tap must keep at least
    half the margin of the best tap of either order, less the whole window.
    Outside a drift the tap must not rest at an end with its eye's centre
    more than END_TOLERANCE_TAPS beyond it.
    """
    problems = []
    state = value & 0x3
    swapped = bool(value >> 2 & 1)
    tap = value >> 8 & 0x7F
    width = value >> 16 & 0xFF
    fields = {"tap": tap, "swapped": swapped, "width": width}
    order = "swapped" if swapped else "normal"
    if state != STATE_LOCKED:
        problems.append(f"state {state}, should be LOCKED")
    runs = eye_runs(offset_ps, skews_ps, setup_ps, hold_ps)
    if centred and not drifting:
        required = required_order(offset_ps, skews_ps, setup_ps, hold_ps)
        if required is not None and swapped != required:
            problems.append(f"nibble order {order}, the eye needs {'swapped' if required else 'normal'}")
    inside = [run for run in runs[swapped] if run[0] <= tap <= run[1]]
    if not inside:
        problems.append(f"tap {tap} in {order} order is outside every good run {runs[swapped]}")
        return problems, fields
    if centred:
        # An edge can be placed only to within the window in which its
        # samples are random, so half of that window is allowed besides
        best = best_margin(runs[swapped])
        window = (setup_ps + hold_ps) / TAP_PS
        if margin(tap, inside[0]) < best / 2 - window / 2:
            problems.append(f"tap {tap} keeps {margin(tap, inside[0])} taps to the nearer end of its eye "
                            f"{inside[0]}, the best tap of that order keeps {best}")
        either = max(best_margin(runs[False]), best_margin(runs[True]))
        if drifting and margin(tap, inside[0]) < either / 2 - window:
            problems.append(f"tap {tap} in {order} order keeps {margin(tap, inside[0])} taps to the nearer end "
                            f"of its eye {inside[0]}, the best tap of either order keeps {either}")
        centre = (inside[0][0] + inside[0][1]) / 2.0
        if not drifting and (tap == 0 and centre < -END_TOLERANCE_TAPS or
                             tap == TAPS - 1 and centre > TAPS - 1 + END_TOLERANCE_TAPS):
            problems.append(f"tap {tap} in {order} order rests at the end of the range, and the centre of its "
                            f"eye {inside[0]} lies beyond it")
    if sized:
        control = good_runs(offset_ps, [skews_ps[DATA_PINS]] * DATA_PINS, setup_ps, hold_ps)[swapped]
        around = [run for run in control if run[0] <= tap <= run[1]]
        size = around[0][1] - around[0][0] + 1 if around else 0
        if abs(width - size) > WIDTH_TOLERANCE_TAPS:
            problems.append(f"width {width} taps, the run of RX_CTL at the tap is {size} taps")
    return problems, fields


def required_order(offset_ps, skews_ps, setup_ps=SETUP_PS, hold_ps=HOLD_PS):
    """The nibble order that a search must choose, or None where either will do.

    An order is required when the best tap of the other keeps a margin
    smaller by more than ORDER_MARGIN_TAPS, or has none.
    """
    runs = eye_runs(offset_ps, skews_ps, setup_ps, hold_ps)
    best = {order: best_margin(runs[order]) for order in (False, True)}
    if best[False] > best[True] + ORDER_MARGIN_TAPS:
        return False
    if best[True] > best[False] + ORDER_MARGIN_TAPS:
        return True
    return None


# ---- frames --------------------------------------------------------------------------------
def bad_fcs(frame):
    """The same frame with its FCS broken in the last byte."""
    frame = bytearray(frame)
    frame[-1] ^= 0x5A
    return bytes(frame)


def frame_ns(frame):
    return (len(frame) + GAP_BYTES) * BYTE_NS


def request_sequence(frame):
    """Sequence number of a request frame with preamble, or None."""
    if len(frame) < 8 + 18 or frame[8 + 12:8 + 14] != b"\x88\xb5" or frame[8 + 14] != hp.MSG_REQUEST:
        return None
    return int.from_bytes(frame[8 + 16:8 + 18], "big")


# ---- case builder ----------------------------------------------------------------------------
class CaptureBuilder:
    """Host program and expected answers of a receive capture case.

    The host sets the addresses after the power-up training, then runs the
    case's phases. A request that can meet a search is sent without waiting
    and may go unanswered, but every request after the first answered one
    of its phase must be answered.
    """

    def __init__(self, scenario, settings):
        self.scenario = scenario
        self.case = scenario.case
        self.config = dict(scenario.case.capture)
        self.settings = settings
        self.time_ns = 0.0
        self.phases = []
        self.reads = []
        self.counter_reads = []
        self.optional = []
        self.unanswered = []
        self.resets = 0
        self.accepted = 0
        self.bad = 0
        self.open_bursts = []
        self.retrains = 0
        self.centred = True
        self.sized = True
        self.drifting = False
        self.queued_ns = 0.0

    # ---- host lines ----------------------------------------------------------------------
    def line(self, text, duration_ns=0.0):
        self.scenario.host_lines.append(text)
        self.time_ns += duration_ns

    def frame(self, entries):
        from model.scenario import HOST_MAC
        scenario = self.scenario
        scenario.sequence += 1
        return scenario.sequence, hp.request_frame(scenario.sequence, entries, scenario.engine_mac, HOST_MAC)

    def answered(self, entries, expect=None, capture_at=None):
        """A request that must be answered, the host waiting for it."""
        scenario = self.scenario
        scenario.request(entries, expect=expect)
        self.time_ns += REQUEST_NS
        self.accepted += 1
        self.note_reads(scenario.sequence, entries, capture_at)
        return scenario.sequence

    def note_reads(self, sequence, entries, capture_at=None):
        for position, entry in enumerate(entries):
            if entry.op == hp.OP_READ and entry.address == REG_RX_CAPTURE:
                self.reads.append({"sequence": sequence, "entry": position, "phase": capture_at,
                                   "centred": self.centred, "sized": self.sized, "drifting": self.drifting})
            if entry.op == hp.OP_READ and entry.address == REG_FRAMES_ACCEPTED:
                self.counter_reads.append({"sequence": sequence, "entry": position, "accepted": self.accepted,
                                           "plus_answered": [s for burst in self.open_bursts for s in burst]})
                self.accepted = 0
                self.open_bursts = []
            if entry.op == hp.OP_READ and entry.address == REG_FRAMES_BAD:
                self.bad = 0

    def expect_open(self, sequence, entries):
        """Response entries of a request that may go unanswered."""
        wanted = []
        for entry in entries:
            data = entry.data if entry.op == hp.OP_WRITE else None
            wanted.append({"op": entry.op, "address": entry.address, "data": data,
                           "mask": 0 if data is None else 0xFFFFFFFF, "status": hp.STATUS_OK})
        self.optional.append({"sequence": sequence, "entries": wanted})

    def unanswerable(self, entries, broken=True, note=""):
        """A request that must never be answered: a bad FCS, or sent in a search."""
        sequence, frame = self.frame(entries)
        if broken:
            frame = bad_fcs(frame)
        self.line(f"send {frame.hex()}", frame_ns(frame))
        self.unanswered.append({"sequence": sequence, "why": note})
        return sequence

    def burst(self, entries_of, count, spacing_ns, phase):
        """Requests sent without waiting, of which the first few meet the
        search. Returns their sequence numbers."""
        sequences = []
        for number in range(count):
            entries = entries_of(number)
            sequence, frame = self.frame(entries)
            if number:
                self.line(f"pause {spacing_ns:.0f}", spacing_ns)
            self.line(f"send {frame.hex()}", frame_ns(frame))
            self.expect_open(sequence, entries)
            self.note_reads(sequence, entries, phase)
            sequences.append(sequence)
        # The host reaches the wait while the fillers may still be queued
        self.line(f"wait {sequences[-1]} {scenario_timeout() + self.queued_ns:.0f}", REQUEST_NS)
        self.queued_ns = 0.0
        self.open_bursts.append(sequences)
        return sequences

    def fillers(self, count, size=FILLER_BYTES):
        if count:
            self.line(f"train {count} {size}", count * (size + 8 + GAP_BYTES) * BYTE_NS)
            self.queued_ns += count * (size + 8 + GAP_BYTES) * BYTE_NS

    def set_phy(self, **values):
        for name, value in values.items():
            if name == "skews_ps":
                control_inside(value)
                for pin, skew in enumerate(value):
                    self.line(f"phy skew{pin}_ps {float(skew):.1f}")
            else:
                self.line(f"phy {name} {float(value):.3f}")

    def reset(self):
        self.line(f"reset eth_rx {RESET_NS:.0f}", RESET_NS + 1000.0)
        self.resets += 1

    # ---- phases ------------------------------------------------------------------------------
    def search_phase(self, name, phase, retrains=0):
        """A search from an eth_rx reset, measured by the first answered
        request, then a counter read."""
        settings = {key: phase[key] for key in ("offset_ps", "skews_ps") if key in phase}
        if settings:
            self.set_phy(**settings)
        self.reset()
        number = len(self.phases)
        self.fillers(phase.get("fillers", 0), phase.get("filler_bytes", FILLER_BYTES))

        def entries(_):
            return [hp.Entry(hp.OP_READ, REG_RX_CAPTURE), hp.Entry(hp.OP_READ, REG_RX_CAPTURE_RETRAINS)]

        sequences = self.burst(entries, phase.get("requests", 48), phase.get("spacing_ns", 1500.0), number)
        self.phases.append({"name": name, "rxready": self.resets, "search": sequences,
                            "fillers": phase.get("fillers", 0), "retrains": retrains})
        self.read_counters()

    def read_counters(self, bad=0):
        entries = [hp.Entry(hp.OP_READ, address) for address in COUNTERS]
        entries += [hp.Entry(hp.OP_READ, REG_RX_CAPTURE), hp.Entry(hp.OP_READ, REG_RX_CAPTURE_RETRAINS)]
        expect = {0: (None, 0, hp.STATUS_OK), 1: (bad, 0xFFFFFFFF, hp.STATUS_OK),
                  2: (0, 0xFFFFFFFF, hp.STATUS_OK), 3: (0, 0xFFFFFFFF, hp.STATUS_OK),
                  4: (None, 0, hp.STATUS_OK), 5: (self.retrains, 0xFFFFFFFF, hp.STATUS_OK)}
        return self.answered(entries, expect=expect, capture_at=len(self.phases) - 1)

    # ---- cases ----------------------------------------------------------------------------
    def build(self):
        scenario = self.scenario
        kind = self.config.get("kind")
        control_inside(self.settings["skews_ps"])
        builders = {"sweep": self.sweep, "phases": self.listed_phases, "drift": self.drift,
                    "bad_fcs": self.bad_fcs, "lock_loss": self.lock_loss}
        if kind not in builders:
            raise ValueError(f"unknown capture case kind {kind!r}")

        # power-up training, then the addresses
        self.line(f"at {TRAIN_START_NS:.0f}")
        self.time_ns = TRAIN_START_NS
        self.fillers(SEARCH_FRAMES)
        scenario.set_addresses()
        self.time_ns += REQUEST_NS
        self.accepted = 1
        builders[kind]()
        self.line("end")
        return self.time_ns + TAIL_NS

    def sweep(self):
        """One search per offset, with the pin skews of the case."""
        config = self.config
        first, last, step = config["offsets_ps"]
        offsets = [first + step * number for number in range(int(round((last - first) / step)) + 1)]
        skew_sets = config.get("skew_sets", [self.settings["skews_ps"]])
        for number, offset in enumerate(offsets):
            phase = {"offset_ps": offset, "skews_ps": skew_sets[number % len(skew_sets)],
                     "requests": config.get("requests", 48), "spacing_ns": config.get("spacing_ns", 1500.0)}
            self.search_phase(f"offset {offset / 1000.0:.2f} ns", phase)

    def listed_phases(self):
        for number, phase in enumerate(self.config["phase"]):
            self.search_phase(phase.get("name", f"phase {number}"), phase)

    def drift(self):
        """Requests, each followed by filler frames, while the offset drifts
        in stages, each by a step per frame or a rate in time. Each request
        reads RX_CAPTURE, whose width is that of the search before the drift."""
        self.sized = False
        self.drifting = True
        for number, stage in enumerate(self.config["stage"]):
            self.set_phy(drift_frame_ps=stage.get("drift_frame_ps", 0.0),
                         drift_us_ps=stage.get("drift_us_ps", 0.0))
            sequences = []
            for _ in range(stage["requests"]):
                entries = [hp.Entry(hp.OP_READ, REG_RX_CAPTURE)]
                sequence, frame = self.frame(entries)
                self.scenario.responses.append({"sequence": sequence, "entries": [
                    {"op": hp.OP_READ, "address": REG_RX_CAPTURE, "data": None, "mask": 0,
                     "status": hp.STATUS_OK}]})
                self.line(f"send {frame.hex()}", frame_ns(frame))
                self.queued_ns += frame_ns(frame)
                self.fillers(stage.get("fillers", 0))
                self.note_reads(sequence, entries, None)
                self.accepted += 1
                sequences.append(sequence)
            self.line(f"wait {sequences[-1]} {scenario_timeout() + self.queued_ns:.0f}", REQUEST_NS)
            self.queued_ns = 0.0
            self.phases.append({"name": f"drift stage {number}", "drift": sequences})
        self.drifting = False
        self.set_phy(drift_frame_ps=0.0, drift_us_ps=0.0)
        self.read_counters()

    def bad_fcs(self):
        """Broken frames in a search and after lock: none is answered and
        none takes effect, and each one after lock is counted."""
        register = self.config.get("register", hp.REG_EPOCH_SLOT)
        initial = self.config.get("initial", 0)
        self.set_phy(**{key: self.config[key] for key in ("offset_ps", "skews_ps") if key in self.config})
        self.reset()

        # A broken frame looks to the search like a bad tap, so the run it
        # finds may be narrower than the eye and is not held to the eye's
        self.centred = False
        self.sized = False

        # in the search, broken and whole writes alike are dropped
        for number in range(self.config.get("search_frames", 12)):
            entries = [hp.Entry(hp.OP_WRITE, register, 0x100 + number)]
            self.unanswerable(entries, broken=bool(number % 2 == 0),
                              note="written in the search" + (" with a bad FCS" if number % 2 == 0 else ""))
        self.fillers(self.config.get("fillers", 2 * SEARCH_FRAMES))
        self.answered([hp.Entry(hp.OP_READ, register)], expect={0: (initial, 0xFFFFFFFF, hp.STATUS_OK)})

        # after lock: runs of broken writes up to one short of a loss of lock
        value = 0x200
        bad = 0
        for run in self.config.get("locked_runs", [1, 3, LOCK_LOSS_FRAMES - 1]):
            value += 1
            self.answered([hp.Entry(hp.OP_WRITE, register, value)])
            for number in range(run):
                self.unanswerable([hp.Entry(hp.OP_WRITE, register, 0x300 + number)], note="bad FCS after lock")
                bad += 1
            self.answered([hp.Entry(hp.OP_READ, register)], expect={0: (value, 0xFFFFFFFF, hp.STATUS_OK)})
        self.read_counters(bad=bad)
        self.answered([hp.Entry(hp.OP_WRITE, register, initial)])

    def lock_loss(self):
        """Eight broken frames in a row after lock, then a new search."""
        register = self.config.get("register", hp.REG_EPOCH_SLOT)
        initial = self.config.get("initial", 0)
        self.read_counters()
        for loss in range(self.config.get("losses", 1)):
            for number in range(LOCK_LOSS_FRAMES):
                last = self.unanswerable([hp.Entry(hp.OP_WRITE, register, 0x400 + number)],
                                         note="bad FCS after lock")
            self.retrains += 1
            # the host finds no answer while the capture searches
            sequences = self.burst(lambda _: [hp.Entry(hp.OP_READ, REG_RX_CAPTURE),
                                              hp.Entry(hp.OP_READ, REG_RX_CAPTURE_RETRAINS)],
                                   self.config.get("requests", 48), self.config.get("spacing_ns", 1500.0),
                                   len(self.phases))
            self.phases.append({"name": f"search after loss of lock {loss + 1}", "search": sequences,
                                "after_sequence": last, "fillers": 0, "retrains": self.retrains})
            self.read_counters(bad=LOCK_LOSS_FRAMES)
        self.answered([hp.Entry(hp.OP_READ, register)], expect={0: (initial, 0xFFFFFFFF, hp.STATUS_OK)})

    def expected(self):
        return {"phases": self.phases, "reads": self.reads, "counter_reads": self.counter_reads,
                "optional": self.optional, "unanswered": self.unanswered, "settings": self.settings,
                "search_frames": SEARCH_FRAMES, "both_orders": bool(self.config.get("both_orders", False))}


def control_inside(skews_ps):
    """RX_CTL's skew must lie within the spread of the data pins, so the eye
    of the data pins, which the checks use, is the eye of all five."""
    data = skews_ps[:DATA_PINS]
    if not min(data) <= skews_ps[DATA_PINS] <= max(data):
        raise ValueError(f"RX_CTL skew {skews_ps[DATA_PINS]} ps lies outside the data pins' {data}")


def scenario_timeout():
    return 400000.0


def build(scenario, settings):
    """Fill a scenario with a capture case. Returns the builder."""
    builder = CaptureBuilder(scenario, settings)
    end_ns = 2.0 * builder.build()
    # No PPS edge is sent. The grid is placed at the end of the host
    # program, which only the address request has to meet.
    scenario.program_requests = 1
    scenario.pps_ns = end_ns - TAIL_NS
    scenario.pps_edges = []
    scenario.grid_origin_ns = end_ns
    scenario.origin_slot = scenario.case.first_slot - 2
    scenario.grid_segments = []
    scenario.engine_grid = {}
    scenario.front_grid = {}
    scenario.end_ns = end_ns
    scenario.command_first = {}
    for side in "lr":
        scenario.stream[side].idle_until(scenario.clock[side].element_at(end_ns * 1000.0) + 16)
    return builder
