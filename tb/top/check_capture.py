# -----------------------------------------------------------------------------
# check_capture.py  Receive capture checks of a top-level run
# -----------------------------------------------------------------------------

import re

from model import capture
from model import hostproto as hp


class Timeline:
    """PHY receive timing at any time of the run, replayed from the case's
    settings, the host's phy lines and the end of every frame sent."""

    def __init__(self, settings, capture_lines, rx_starts, sent_frames):
        self.initial = settings
        events = []
        for kind, time_ns, fields in capture_lines:
            if kind == "phy" and len(fields) == 2:
                events.append((time_ns, 0, fields[0], float(fields[1])))
        for start_ns, (_, frame) in zip(rx_starts, sent_frames):
            events.append((start_ns + len(frame) * capture.BYTE_NS, 1, "frame_end", 0.0))
        self.events = sorted(events, key=lambda item: (item[0], item[1]))

    def at(self, time_ns):
        """(offset_ps, skews_ps) at time_ns."""
        offset = self.initial["offset_ps"]
        drift_frame = self.initial["drift_frame_ps"]
        rate = self.initial["drift_us_ps"]
        origin = 0.0
        skews = list(self.initial["skews_ps"])
        for event_ns, _, name, value in self.events:
            if event_ns > time_ns:
                break
            if name == "frame_end":
                offset += drift_frame
            elif name == "offset_ps":
                offset = value
            elif name == "drift_frame_ps":
                drift_frame = value
            elif name == "drift_us_ps":
                offset += rate * (event_ns - origin) / 1000.0
                origin, rate = event_ns, value
            elif name.startswith("skew"):
                skews[int(name[4])] = value
        return offset + rate * (time_ns - origin) / 1000.0, skews


# A frame's last nibble is still in a delay line this long after it leaves
# the pins (127 taps)
DELAY_LINE_NS = 3.2

# The data pins' delay lines in rgmii_rx, whose shared tap is the data
# sampling point. RX_CTL's own line (capture[4]) is the probe that tracks
# the RX_CTL edge.
DATA_DELAYS = re.compile(r"\.rx_pins\.capture\[[0-3]\]\.")


def locked_spans(checker):
    """Times at which the capture is LOCKED, from the testbench's lines."""
    spans = []
    start = None
    for kind, time_ns, fields in checker.capture_lines:
        if kind != "locked":
            continue
        if fields[0] == "1" and start is None:
            start = time_ns
        elif fields[0] != "1" and start is not None:
            spans.append((start, time_ns))
            start = None
    if start is not None:
        spans.append((start, float("inf")))
    return spans


def check_taps(checker):
    """No data delay line changes its tap while a frame that the capture
    takes in LOCKED is on the pins. In SEARCH the frames that meet a tap
    change are dropped without counting, so changes there are only counted."""
    spans = locked_spans(checker)
    frames = [(start_ns, start_ns + len(frame) * capture.BYTE_NS + DELAY_LINE_NS)
              for start_ns, (_, frame) in zip(checker.rx_starts, checker.sent_frames)]
    moves = [(time_ns, fields[0]) for kind, time_ns, fields in checker.capture_lines
             if kind == "tap" and time_ns > 0.0 and DATA_DELAYS.search(fields[0])]

    # An eth_rx reset reloads the taps at once, in a frame or not
    resets = [time_ns for time_ns, domain in checker.resets if domain == "eth_rx"]
    releases = [time_ns for time_ns, domain in checker.releases if domain == "eth_rx"]
    in_reset = [(start, min([end for end in releases if end >= start], default=float("inf")))
                for start in resets]
    moved = 0
    searching = 0
    for time_ns, path in moves:
        inside = [start for start, end in frames if start <= time_ns <= end]
        if not inside:
            continue
        if not any(low <= inside[0] and low <= time_ns < high for low, high in spans) or \
                any(low <= time_ns <= high for low, high in in_reset):
            searching += 1
            continue
        moved += 1
        if moved <= 5:
            checker.fail(f"capture: {path} changed its tap at {time_ns:.1f} ns, inside the frame that "
                         f"started at {inside[0]:.1f} ns in LOCKED")
    if moved > 5:
        checker.fail(f"capture: {moved - 5} more tap changes inside frames in LOCKED")
    if moves:
        checker.info.append(f"capture: {len(moves)} tap changes of the data delay lines, {moved} inside a frame "
                            f"in LOCKED, {searching} inside a frame in SEARCH or an eth_rx reset")


def run(checker, responses):
    """Checks of a capture case. Adds to the checker's failures and info."""
    check_taps(checker)
    expected = checker.expected.get("capture")
    if expected is None:
        return
    settings = expected["settings"]
    timeline = Timeline(settings, checker.capture_lines, checker.rx_starts, checker.sent_frames)
    limit = expected["search_frames"] + 1

    def entry(sequence, position):
        time_ns, message = responses[sequence]
        return time_ns, message["entries"][position]

    # ---- requests that no search or lock may answer ------------------------------------------
    for item in expected["unanswered"]:
        if item["sequence"] in responses:
            checker.fail(f"capture: request {item['sequence']} was answered, although it was {item['why']}")

    # ---- requests that a search may leave unanswered ------------------------------------------
    for item in expected["optional"]:
        if item["sequence"] not in responses:
            continue
        _, message = responses[item["sequence"]]
        got = message["entries"]
        if len(got) != len(item["entries"]):
            checker.fail(f"capture: response {item['sequence']} has {len(got)} entries, request had "
                         f"{len(item['entries'])}")
            continue
        for position, (answer, want) in enumerate(zip(got, item["entries"])):
            if answer.op != want["op"] or answer.address != want["address"] or answer.status != want["status"]:
                checker.fail(f"capture: response {item['sequence']} entry {position}: op {answer.op} address "
                             f"0x{answer.address:04x} status {hp.STATUS_NAMES.get(answer.status, answer.status)}")

    # ---- RX_CAPTURE against the eye at the time of the read ----------------------------------
    orders = {}
    for item in expected["reads"]:
        if item["sequence"] not in responses:
            continue
        time_ns, answer = entry(item["sequence"], item["entry"])
        if answer.status != hp.STATUS_OK:
            continue
        offset, skews = timeline.at(time_ns)
        problems, fields = capture.judge_capture(answer.data, offset, skews, settings["setup_ps"],
                                                 settings["hold_ps"], item.get("centred", True),
                                                 item.get("sized", True), item.get("drifting", False))
        where = f"capture: RX_CAPTURE 0x{answer.data:08x} in response {item['sequence']} at offset {offset:.0f} ps"
        for problem in problems:
            checker.fail(f"{where}: {problem}")
        item_phase = item.get("phase")
        if item_phase is not None:
            orders.setdefault(round(offset), set()).add(fields["swapped"])
        fields.update({"offset": offset, "skews": skews, "time_ns": time_ns, "phase": item_phase,
                       "sequence": item["sequence"]})
        item["fields"] = fields
    if expected.get("both_orders"):
        seen = {order for values in orders.values() for order in values}
        if seen != {False, True}:
            checker.fail(f"capture: the sweep saw only the {'swapped' if True in seen else 'normal'} nibble order")
    summary = []
    for offset in sorted(orders):
        summary.append(f"{offset / 1000.0:.2f}:{'S' if True in orders[offset] else 'N'}")
    if summary:
        checker.info.append("capture: nibble order by offset in ns " + " ".join(summary))

    # ---- searches ---------------------------------------------------------------------------------
    frame_sequences = [capture.request_sequence(frame) for _, frame in checker.sent_frames]
    ready = [time_ns for kind, time_ns, _ in checker.capture_lines if kind == "rxready"]
    for phase in expected["phases"]:
        if "search" in phase:
            check_search(checker, phase, responses, frame_sequences, ready, limit)
        if "drift" in phase:
            check_drift(checker, phase, expected["reads"], settings)
    drift = {sequence for phase in expected["phases"] for sequence in phase.get("drift", [])}
    if drift:
        check_drift_frames(checker, drift, frame_sequences)

    # ---- Ethernet counters --------------------------------------------------------------------
    for item in expected["counter_reads"]:
        if item["sequence"] not in responses:
            continue
        _, answer = entry(item["sequence"], item["entry"])
        wanted = item["accepted"] + sum(1 for sequence in item["plus_answered"] if sequence in responses)
        if answer.status == hp.STATUS_OK and answer.data != wanted:
            checker.fail(f"capture: frames accepted (0x0044) read {answer.data} in response {item['sequence']}, "
                         f"the host sent {wanted} frames that were answered since the last read")


def check_search(checker, phase, responses, frame_sequences, ready, limit):
    """The first answer of a search phase, and every request after it answered."""
    search = phase["search"]
    name = phase["name"]
    answered = [sequence for sequence in search if sequence in responses]
    if not answered:
        checker.fail(f"capture: {name}: none of requests {search[0]} to {search[-1]} was answered")
        return
    first = search.index(answered[0])
    lost = [sequence for sequence in search[first:] if sequence not in responses]
    if lost:
        checker.fail(f"capture: {name}: requests {lost} went unanswered after request {answered[0]} was answered")

    # frames from the reset, or from the frame that lost lock, to the first answer
    if "rxready" in phase:
        if phase["rxready"] >= len(ready):
            checker.fail(f"capture: {name}: the log has no end of eth_rx reset number {phase['rxready']}")
            return
        start_ns = ready[phase["rxready"]]
    else:
        positions = [k for k, sequence in enumerate(frame_sequences) if sequence == phase["after_sequence"]]
        if not positions or positions[0] >= len(checker.rx_starts):
            checker.fail(f"capture: {name}: request {phase['after_sequence']} never reached the pins")
            return
        start_ns = checker.rx_starts[positions[0]]
    positions = [k for k, sequence in enumerate(frame_sequences) if sequence == answered[0]]
    if not positions or positions[0] >= len(checker.rx_starts):
        checker.fail(f"capture: {name}: request {answered[0]} is not in the frame log")
        return
    count = sum(1 for time_ns in checker.rx_starts[:positions[0] + 1] if time_ns > start_ns)
    if count > limit:
        checker.fail(f"capture: {name}: the first answered request was frame {count} of the search, "
                     f"more than {limit}")
    else:
        checker.info.append(f"capture: {name}: first answer to frame {count} of the search")

    for sequence in answered:
        _, message = responses[sequence]
        retrains = [item for item in message["entries"] if item.address == capture.REG_RX_CAPTURE_RETRAINS]
        for item in retrains:
            if item.status == hp.STATUS_OK and item.data != phase["retrains"]:
                checker.fail(f"capture: {name}: RX_CAPTURE_RETRAINS read {item.data} in response {sequence}, "
                             f"should be {phase['retrains']}")


# The data tap follows an RX_CTL edge that the probe finds anywhere in its
# setup and hold window, so each end of a run of reads is taken as the mean
# of this many reads, and the move is allowed this many taps and a quarter.
# A data tap may rest at the end of the range that the drift carries the eye
# towards for END_TOLERANCE_TAPS of drift, and no longer.
DRIFT_READS = 20
DRIFT_TOLERANCE_TAPS = 10


def check_drift(checker, phase, reads, settings):
    """The data tap follows the drift of the offset, moving to the other
    nibble order instead of resting at the end of the range."""
    name = phase["name"]
    fields = [item["fields"] for item in reads if item["sequence"] in phase["drift"] and "fields" in item]
    if len(fields) < 2 * DRIFT_READS:
        checker.fail(f"capture: {name}: only {len(fields)} RX_CAPTURE reads were answered")
        return
    direction = 1 if fields[-1]["offset"] > fields[0]["offset"] else -1
    leading = capture.TAPS - 1 if direction > 0 else 0

    def best(item):
        runs = capture.eye_runs(item["offset"], item["skews"], settings["setup_ps"], settings["hold_ps"])
        return capture.best_tap(runs[item["swapped"]])

    def mean(items, value):
        return sum(value(item) for item in items) / len(items)

    # ---- runs of reads in one nibble order --------------------------------------------
    runs = [[fields[0]]]
    for item in fields[1:]:
        if item["swapped"] == runs[-1][-1]["swapped"]:
            runs[-1].append(item)
        else:
            runs.append([item])
    changes = [f"{'swapped' if run[0]['swapped'] else 'normal'} from {run[0]['offset']:.0f} ps "
               f"(response {run[0]['sequence']})" for run in runs[1:]]
    checker.info.append(f"capture: {name}: {len(runs) - 1} nibble order changes" +
                        (": " + ", ".join(changes) if changes else ""))

    # ---- data tap resting at the leading end --------------------------------------------
    pinned = []
    for run in runs:
        first = next((item for item in run if item["tap"] == leading), None)
        if first is None:
            continue
        limit = first["offset"] + direction * capture.END_TOLERANCE_TAPS * capture.TAP_PS
        pinned += [(first, item) for item in run
                   if item["tap"] == leading and (item["offset"] - limit) * direction > 0]
    if pinned:
        (first, start), (_, end) = pinned[0], pinned[-1]
        checker.fail(f"capture: {name}: the data tap stayed at tap {leading} in {len(pinned)} reads from "
                     f"response {start['sequence']} at {start['offset']:.0f} ps to response {end['sequence']} at "
                     f"{end['offset']:.0f} ps, while the eye drifted on from {first['offset']:.0f} ps where it "
                     f"reached that end")

    # ---- tap against the best tap of its order ---------------------------------------------
    judged = [run for run in runs if len(run) >= 2 * DRIFT_READS]
    if not judged:
        checker.fail(f"capture: {name}: no {2 * DRIFT_READS} reads in a row kept one nibble order")
    for run in judged:
        first, last = run[:DRIFT_READS], run[-DRIFT_READS:]
        order = "swapped" if run[0]["swapped"] else "normal"
        if any(best(item) is None for item in first + last):
            checker.fail(f"capture: {name}: in {order} order from response {run[0]['sequence']} to "
                         f"{run[-1]['sequence']} the eye of that order left the range")
            continue
        wanted = mean(last, best) - mean(first, best)
        moved = mean(last, lambda item: item["tap"]) - mean(first, lambda item: item["tap"])
        drifted = (mean(last, lambda item: item["offset"]) - mean(first, lambda item: item["offset"])) / capture.TAP_PS
        allowed = DRIFT_TOLERANCE_TAPS + 0.25 * abs(wanted)
        summary = (f"in {order} order from response {run[0]['sequence']} to {run[-1]['sequence']} the data tap "
                   f"moved {moved:.1f} taps (mean of {DRIFT_READS} reads, "
                   f"{mean(first, lambda item: item['tap']):.1f} to {mean(last, lambda item: item['tap']):.1f}) "
                   f"while the best tap of that order moved {wanted:.1f} and the offset drifted {drifted:.1f}")
        if abs(moved - wanted) > allowed or (abs(wanted) > DRIFT_TOLERANCE_TAPS and moved * wanted <= 0):
            checker.fail(f"capture: {name}: {summary}")
        else:
            checker.info.append(f"capture: {name}: {summary}")


def check_drift_frames(checker, drift, frame_sequences):
    """Every frame of a drift, fillers included, reaches the capture and
    passes its FCS check."""
    positions = [k for k, sequence in enumerate(frame_sequences) if sequence in drift]
    if not positions or positions[-1] >= len(checker.rx_starts):
        checker.fail("capture: the requests of the drift are not in the frame log")
        return
    first, last = positions[0], positions[-1]
    while last + 1 < len(checker.rx_starts) and frame_sequences[last + 1] is None:
        last += 1

    # Each frame's result comes after its end and before the next request
    # that follows the drift, which the host sends only after an answer
    start_ns = checker.rx_starts[first]
    end_ns = checker.rx_starts[last + 1] if last + 1 < len(checker.rx_starts) else float("inf")
    results = [fields[0] for kind, time_ns, fields in checker.capture_lines
               if kind == "rxresult" and start_ns <= time_ns < end_ns]
    count = last - first + 1
    bad = sum(1 for value in results if value != "1")
    summary = (f"the drift sent {count} frames, fillers included, and the capture judged {len(results)}, "
               f"{bad} of them with a bad FCS or without SFD")
    if len(results) != count or bad:
        checker.fail(f"capture: {summary}")
    else:
        checker.info.append(f"capture: {summary}")
