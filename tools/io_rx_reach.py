#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# io_rx_reach.py  Reach of the RGMII receive sample at both grades
# -----------------------------------------------------------------------------

import argparse
import copy
import json
import re
import sys
import textwrap
from pathlib import Path

import device_figures
import io_budget

LAST_TAP = io_budget.LINK_TAPS - 1

# Static RXC delay and the placement from two observations
RX_CLOCK_TAPS   = 127   # DELAYG on RXC, the whole range
RX_PLACE_OFFSET = 72    # taps from an eye boundary into the eye
RX_GAP_TAPS     = 80    # RXD[3] search below an RX_CTL edge
RX_SFD_LOW_TAP  = 32    # lower end of the RXD[3] search with no RX_CTL edge
RX_MIDDLE_TAP   = 64
SKEW_STEPS      = 5     # RXD[3] against RX_CTL, from the least to the most

# Static RXC delays tried for each rule
CLOCK_TAP_CHOICES = (0, 64, 96, 112, 120, 127)

FIX_RXC_ROUTE = Path(__file__).resolve().parents[1] / "flow" / "fix_rxc_route.py"

# Receive figures the reach depends on, besides the routed delays
FIGURES = ["rgmii_period", "rgmii_duty_min", "phy_rx_skew", "phy_rx_pin_skew", "rgmii_board_skew",
           "rx_network_delay", "rx_network_range", "rx_network_spread", "delay_tap_min", "delay_tap_max"]


class ReachError(Exception):
    pass


def grid(window, fine=1):
    start_step = io_budget.RX_START_STEP / fine
    high_steps = (io_budget.RX_HIGH_STEPS - 1) * fine + 1
    tap_steps = (io_budget.RX_TAP_STEPS - 1) * fine + 1
    count = int(round((window.start_high - window.start_low) / start_step)) + 1
    for start_index in range(count):
        start = window.start_low + (window.start_high - window.start_low) * start_index / max(count - 1, 1)
        for high_index in range(high_steps):
            high = window.high_low + (window.high_high - window.high_low) * high_index / (high_steps - 1)
            for tap_index in range(tap_steps):
                tap = window.tap_min + (window.tap_max - window.tap_min) * tap_index / (tap_steps - 1)
                yield start, high, tap


def bisect(observe, low, high):
    """First tap above low whose observation differs from the one at low.

    Both ends are known, so only the taps between them take a frame.
    """
    first = observe(low)
    count = 0
    while high != low + 1:
        middle = low + (high - low) // 2
        count += 1
        if observe(middle) == first:
            low = middle
        else:
            high = middle
    return high, count


# ==== Release rule ============================================================

def release_rule(window, clock_taps):
    worst = (float("inf"), None)
    for start, high, tap in grid(window):
        shifted = start + clock_taps * tap
        used, kind = io_budget.rx_training(shifted, high, tap, window.period)
        margin = min(io_budget.sample_margin(shifted - data * tap, high, window.period) for data in used)
        if margin < worst[0]:
            worst = (margin, (start, high, tap, used[-1], kind))
    return worst[0] - window.side, worst[1]


# ==== Best data tap with everything known =====================================

def margins(shifted, high, tap, period):
    return [io_budget.sample_margin(shifted - data * tap, high, period) for data in range(LAST_TAP + 1)]


def oracle(window, clock_taps):
    worst = (float("inf"), None)
    for start, high, tap in grid(window):
        row = margins(start + clock_taps * tap, high, tap, window.period)
        best = max(row)
        if best < worst[0]:
            worst = (best, (start, high, tap, row.index(best), ""))
    return worst[0] - window.side, worst[1]


# ==== Best rule on the RX_CTL edge alone ======================================

def edge_class(shifted, high, tap, period):
    """What the release search learns: kind and tap of the RX_CTL edge."""
    def phase(probe):
        return 1 if (shifted - probe * tap) % period > period - high else 0

    low_phase = phase(0)
    if phase(LAST_TAP) == low_phase:
        return ("none", phase(io_budget.RX_FREE_TAP))
    edge, _ = bisect(phase, 0, LAST_TAP)
    return ("falling" if low_phase else "rising", edge)


def edge_rule(window, clock_taps):
    """The best data tap for each class, and the worst class."""
    classes = {}
    for start, high, tap in grid(window):
        shifted = start + clock_taps * tap
        key = edge_class(shifted, high, tap, window.period)
        row = margins(shifted, high, tap, window.period)
        if key not in classes:
            classes[key] = (row, (start, high, tap))
        else:
            floor, seen = classes[key]
            lowest = min(range(len(row)), key=lambda data: row[data] - floor[data])
            if row[lowest] < floor[lowest]:
                seen = (start, high, tap)
            classes[key] = ([min(a, b) for a, b in zip(floor, row)], seen)
    worst = (float("inf"), None)
    for key, (floor, seen) in classes.items():
        best = max(floor)
        if best < worst[0]:
            worst = (best, (*seen, floor.index(best), f"{key[0]} {key[1]}"))
    return worst[0] - window.side, worst[1]


# ==== Placement from RX_CTL and the SFD on RXD[3] =============================

def sfd_training(shifted, high, tap, skew, period):
    """Data tap, anchor pin, case and frames used.

    The data taps stand on the probe tap during the search, so each frame
    gives the RX_CTL start phase and whether the SFD's falling-launched
    RXD[3] rise lands on a rising sample, both at one tap. RXD[3] sits
    skew later than RX_CTL.
    """
    def control(probe):
        return 1 if (shifted - probe * tap) % period > period - high else 0

    def sfd(probe):
        return 1 if (shifted + skew - probe * tap) % period > high else 0

    def clip(data):
        return min(max(data, 0), LAST_TAP)

    # Both ends, and the middle when they agree
    low, top = 0, LAST_TAP
    low_phase, top_phase = control(low), control(top)
    frames = 2
    if low_phase == top_phase:
        frames += 1
        if control(RX_MIDDLE_TAP) != low_phase:
            top, top_phase = RX_MIDDLE_TAP, 1 - low_phase

    # RX_CTL edge in reach
    if low_phase != top_phase:
        edge, count = bisect(control, low, top)
        frames += count
        if low_phase == 0:
            if edge + RX_PLACE_OFFSET <= LAST_TAP:
                return edge + RX_PLACE_OFFSET, "control", "rising edge, eye above", frames
            return clip(edge - RX_PLACE_OFFSET), "control", "rising edge, eye below", frames
        if sfd(edge):
            return clip(edge - RX_PLACE_OFFSET), "control", "falling edge, eye below", frames
        bottom = max(edge - RX_GAP_TAPS, 0)
        frames += 1
        if not sfd(bottom):
            return clip(edge - RX_PLACE_OFFSET), "control", "falling edge, no SFD edge", frames
        sfd_edge, count = bisect(sfd, bottom, edge)
        return clip(sfd_edge - RX_PLACE_OFFSET), "sfd", "falling edge, SFD edge below", frames + count

    # RXD[3] edge alone
    if low_phase == 1 and not sfd(LAST_TAP):
        frames += 1
        if not sfd(RX_SFD_LOW_TAP):
            return RX_MIDDLE_TAP, "none", "no edge, SFD edge lost", frames
        sfd_edge, count = bisect(sfd, RX_SFD_LOW_TAP, LAST_TAP)
        return clip(sfd_edge - RX_PLACE_OFFSET), "sfd", "SFD edge alone", frames + count
    return RX_MIDDLE_TAP, "none", "no edge", frames


def sfd_rule(window, clock_taps, fine=1):
    """Worst margin of each case over the grid and the RXD[3] skew.

    Every data pin lies within the group's skew of RX_CTL and of RXD[3],
    so each pin's own sample is judged against its own setup, hold and
    drift.
    """
    worst = {}
    frames = 0
    steps = (SKEW_STEPS - 1) * fine + 1
    skews = [window.skew * (2 * index / (steps - 1) - 1) for index in range(steps)]
    for start, high, tap in grid(window, fine):
        shifted = start + clock_taps * tap
        for skew in skews:
            data, _, case, used = sfd_training(shifted, high, tap, skew, window.period)
            frames = max(frames, used)
            pins = (max(-window.skew, skew - window.skew), min(window.skew, skew + window.skew), skew, 0.0)
            margin = min(io_budget.sample_margin(shifted + pin - data * tap, high, window.period)
                         for pin in pins) - window.own
            if case not in worst or margin < worst[case][0]:
                worst[case] = (margin, (start, high, tap, data, f"skew {skew:+.3f}"))
    return worst, frames


# ==== Delay cell route ========================================================

def probe_route(path, log):
    """Delay cell, route and clock target of the probe design at one grade."""
    probe = json.loads(Path(path).read_text())
    for key in ("bel", "pad_bel", "del_value", "buffer_bel", "route"):
        if key not in probe:
            raise ReachError(f"{path}: no {key} in the delay cell route")
    if probe["pad_bel"] is None or probe["bel"].rsplit("/", 1)[0] != probe["pad_bel"].rsplit("/", 1)[0]:
        raise ReachError(f"{path}: delay cell at {probe['bel']} is not in the RXC pad's tile ({probe['pad_bel']})")
    locked = re.search(r'^BUFFER_BEL\s*=\s*"([^"]+)"', FIX_RXC_ROUTE.read_text(), re.MULTILINE)
    if locked is None or probe["buffer_bel"] != locked.group(1):
        raise ReachError(f"{path}: buffer at {probe['buffer_bel']}, not at the site that "
                         f"{FIX_RXC_ROUTE.name} locks")
    if probe["route"] is None:
        raise ReachError(f"{path}: the delay cell output is not routed to the buffer")
    if int(probe["del_value"], 2) != RX_CLOCK_TAPS:
        raise ReachError(f"{path}: delay cell loads tap {int(probe['del_value'], 2)}, expected {RX_CLOCK_TAPS}")
    found = re.findall(r"Max frequency for clock 'clk_eth_rx': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                       Path(log).read_text())
    if not found:
        raise ReachError(f"{log}: no Fmax line for clk_eth_rx")
    probe["target"] = float(found[-1][2])
    return probe


# ==== Record ==================================================================

def where(found):
    start, high, tap, data, note = found
    text = f"{start:.2f} ns, {high:.2f} ns, {tap * 1000:.0f} ps, tap {data}"
    return f"{text}, {note}" if note else text


RECORD = """# RGMII receive reach, run at {commit}

Generated by tools/io_rx_reach.py (`make io-reach`) from the seed 1 routed
delays of the release run at {release}, with the figure table and the Trellis
timing database read as tools/io_budget.py reads them.

## 1 Receive window

The sample offset is the time from a data edge launched on the rising RXC
edge to the rising sample of RX_CTL at probe tap 0. Each data tap moves the
sample one tap earlier against the data. The table gives the window of each
grade.

{windows}

## 2 Results

Each rule was emulated over the sample offset, the RXC high time and the tap
size ({start_step} ns, {high_steps} and {tap_steps} steps). The table gives
the least eye left after the charge on each side, and where it occurs
(offset, high time, tap size, data tap).

{results}

The best tap with everything known leaves {oracle_7} ns at grade 7. The
top of the offset range ({start_high_7} ns) and the 20 ps tap leave the sample
between the two eyes, and 127 taps reach {reach_7} ns, less than the gap
between the eye of one nibble order and that of the other. No placement rule
can close the budget while the data taps alone move the sample.

A static delay of {clock_taps} taps on RXC moves the whole range by the same
number of taps of the same size, as the delay cells of one die are taken to
share one tap size. The best tap with everything known then leaves {oracle_shift_8}
ns at grade 8 and {oracle_shift_7} ns at grade 7. A rule that sees only the
kind and tap of the RX_CTL edge leaves at best {edge_7} ns at grade 7, over
the RXC delays tried. An edge found against a falling sample lies one RXC
high time from the data edges, so the eye is on one side of it when the high
time is under half a period and on the other side when it is over.

In the SFD the nibble changes from 0x5 to 0xD, so only RXD[3] moves, and it
rises on the falling RXC edge. With the data taps on the probe tap during
the search, the nibble order that rgmii_rx finds in the SFD tells whether
the rising or the falling sample saw that rise first. Its boundaries lie at
the data edge and one high time after it, those of RX_CTL at the data edge
and one low time after it, so together they place both ends of each eye.
The rule puts the data {offset} taps into the eye in which the rising sample
takes the nibble launched on the falling edge. That offset balances
{offset} taps of 20 ps against 3.6 ns less {offset} taps of 30 ps. The search
observes taps 0 and 127, and tap {middle} when those two agree, then places
the data as follows:

- A rising RX_CTL edge puts the data {offset} taps above it.
- A falling RX_CTL edge with the swapped order at its tap puts the data
  {offset} taps below it.
- A falling RX_CTL edge with the normal order at its tap starts a bisection
  of the RXD[3] boundary in the {gap} taps below it, and the data go {offset}
  taps below that boundary.
- With no RX_CTL edge, falling samples first at both ends and the normal
  order at tap 127, the RXD[3] boundary is bisected from tap {sfd_low} up and
  the data go {offset} taps below it.
- Otherwise the data go to tap {middle}.

{cases}

The rule with {clock_taps} taps on RXC leaves {sfd_8} ns at grade 8 and
{sfd_7} ns at grade 7. With the same rule and no RXC delay it leaves {sfd_none_8} ns and
{sfd_none_7} ns. The search takes at most {frames} frames, against about 9
with the RX_CTL edge alone. On a grid twice as fine in offset, high time, tap
size and RXD[3] skew, the rule leaves {fine_8} ns and {fine_7} ns.

The table gives the least eye left of each rule at each static RXC delay.

{sweep}

## 3 Delay cell on RXC

A probe design (tests/cases/hold/rxc_delay_probe.v) puts DELAYG at tap
{clock_taps} between the RXC pad and the buffer, at the pins of the pin plan.
nextpnr packed the delay cell into the pad's input logic and routed its output
over general routing to the buffer site that flow/fix_rxc_route.py locks. The
router chose the route here, as in the I/O budget test. The table gives the
route at each grade.

{probes}

With the probe's route in place of the locked route of the release, the rule
leaves {probe_8} ns at grade 8 and {probe_7} ns at grade 7.

{carried}

Two other ways were weighed and not emulated. A trained DELAYF on RXC would
move the receive clock under its own logic, and the reach needs only a fixed
shift. Clocking the capture from the inverted buffer output moves the sample
by the unknown high time, which widens the offset range by 0.8 ns instead of
moving it.

## 4 Not done and not checked

The rule was not built in RTL, so the receive budget at grade 7 stays open
with the release rule. A build also needs the delay cell in the top level,
the FREQUENCY line, the locked route from the delay cell, and a record of
that route in tools/routed_delays.py, which today keeps only the nets of the
pads. No place and route was run with the delay cell in the full design.
Only the search and placement were emulated, with the data tap then held. Tracking after placement, and an edge met by the sweep,
were not. The delay cell's tap is taken to be the data taps' size, and its
tap 0 delay equal to theirs. The PHY pin skew is taken to bound any two pins
of the receive group, because the rule may place the data from RXD[3]. No
figure here was measured on a board.
"""


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", nargs=2, action="append", metavar=("SPEED", "FILE"), required=True,
                        help="routed_delays.json of a release run and its speed grade")
    parser.add_argument("--probe", nargs=3, action="append", metavar=("SPEED", "ROUTE", "LOG"), default=[],
                        help="delay cell route and nextpnr log of the probe design at a speed grade")
    parser.add_argument("--release", required=True, help="commit of the release run")
    parser.add_argument("--commit", required=True, help="commit of this record")
    parser.add_argument("--trellis-db")
    parser.add_argument("--figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grades = []
    try:
        speeds = [speed for speed, _ in args.delays]
        if sorted(speeds) != ["7", "8"]:
            raise ReachError(f"expected routed delays at grades 8 and 7, got {', '.join(speeds)}")
        for speed, path in args.delays:
            figure = device_figures.load(args.figures, speed, FIGURES)
            pads = json.loads(Path(path).read_text())["pads"]
            cells = io_budget.database(speed, args.trellis_db)
            grades.append((speed, Path(path), io_budget.receive_window(pads, cells, figure)))
        probes = {speed: probe_route(route, log) for speed, route, log in args.probe}
        missing = [speed for speed in speeds if speed not in probes]
        if missing:
            raise ReachError(f"no delay cell route for speed grade {', '.join(missing)}")
    except (ReachError, io_budget.BudgetError, device_figures.FigureError, OSError, ValueError, KeyError) as error:
        print(f"io_rx_reach: FAIL: {error}")
        return 1

    values = {"commit": args.commit, "release": args.release, "clock_taps": RX_CLOCK_TAPS,
              "offset": RX_PLACE_OFFSET, "gap": RX_GAP_TAPS, "sfd_low": RX_SFD_LOW_TAP,
              "middle": RX_MIDDLE_TAP, "start_step": io_budget.RX_START_STEP,
              "high_steps": io_budget.RX_HIGH_STEPS, "tap_steps": io_budget.RX_TAP_STEPS}
    windows, results, cases, sweep, probe_rows = [], [], [], [], []
    frames = 0
    rules = {}
    for speed, path, window in grades:
        windows.append((speed, f"{path.parent.parent.name}/{path.parent.name}",
                        f"{window.clock_min:.3f} to {window.clock_max:.3f}",
                        f"{window.start_low:.3f} to {window.start_high:.3f}",
                        f"{window.high_low:.3f} to {window.high_high:.3f}",
                        f"{window.skew:.3f}", f"{window.side:.3f}"))

        edge = {taps: edge_rule(window, taps) for taps in CLOCK_TAP_CHOICES}
        best_taps = max(edge, key=lambda taps: edge[taps][0])
        margin, (start, high, tap, data, note) = edge[best_taps]
        sfd = {taps: sfd_rule(window, taps) for taps in CLOCK_TAP_CHOICES}
        worst = {taps: min(sfd[taps][0].values(), key=lambda item: item[0]) for taps in CLOCK_TAP_CHOICES}
        frames = max(frames, sfd[RX_CLOCK_TAPS][1])
        fine, _ = sfd_rule(window, RX_CLOCK_TAPS, fine=2)

        # The same rule with the probe's own route from the delay cell
        low, high_delay, _ = probes[speed]["route"]
        moved = copy.copy(window)
        moved.start_low += low - window.clock_min
        moved.start_high += high_delay - window.clock_max
        routed, _ = sfd_rule(moved, RX_CLOCK_TAPS)
        values[f"probe_{speed}"] = f"{min(item[0] for item in routed.values()):.3f}"
        rules[speed] = [
            ("release rule", release_rule(window, 0)),
            ("best tap, all known", oracle(window, 0)),
            (f"best tap, all known, RXC {RX_CLOCK_TAPS} taps", oracle(window, RX_CLOCK_TAPS)),
            ("best rule on the RX_CTL edge", (margin, (start, high, tap, data, f"{note}, RXC {best_taps} taps"))),
            (f"RX_CTL and SFD rule, RXC {RX_CLOCK_TAPS} taps", worst[RX_CLOCK_TAPS]),
        ]
        values[f"oracle_shift_{speed}"] = f"{rules[speed][2][1][0]:.3f}"
        values[f"edge_{speed}"] = f"{margin:.3f}"
        values[f"sfd_{speed}"] = f"{worst[RX_CLOCK_TAPS][0]:.3f}"
        values[f"sfd_none_{speed}"] = f"{worst[0][0]:.3f}"
        values[f"fine_{speed}"] = f"{min(item[0] for item in fine.values()):.3f}"
        values[f"start_high_{speed}"] = f"{window.start_high:.3f}"
        values[f"reach_{speed}"] = f"{LAST_TAP * window.tap_min:.2f}"
        values[f"oracle_{speed}"] = f"{rules[speed][1][1][0]:.3f}"

        for taps in CLOCK_TAP_CHOICES:
            sfd_case = min(sfd[taps][0], key=lambda name: sfd[taps][0][name][0])
            sweep.append((speed, taps, f"{edge[taps][0]:.3f}", f"{worst[taps][0]:.3f}", sfd_case))
        for case, (case_margin, found) in sorted(sfd[RX_CLOCK_TAPS][0].items(), key=lambda item: item[1][0]):
            cases.append((speed, case, f"{case_margin:.3f}", where(found)))
        probe = probes[speed]
        low, high_delay, count = probe["route"]
        probe_rows.append((speed, probe["bel"], int(probe["del_value"], 2), probe["buffer_bel"], count,
                           f"{low:.3f} to {high_delay:.3f}", f"{probe['target']:.2f}"))

    names = [name for name, _ in rules[grades[0][0]]]
    for index, name in enumerate(names):
        for speed, _, _ in grades:
            margin, found = rules[speed][index][1]
            results.append((name, speed, f"{margin:.3f}", where(found)))

    values["frames"] = frames
    values["target"] = " and ".join(sorted({f"{probe['target']:.0f}" for probe in probes.values()}))
    carried = (f"The probe's constraints give 125 MHz on the RXC port only, and the buffer's clock was "
               f"timed against {values['target']} MHz. ")
    if all(abs(probe["target"] - 125.0) < 0.01 for probe in probes.values()):
        carried += "nextpnr carries the port's frequency through the delay cell. "
    else:
        carried += ("nextpnr does not carry the port's frequency through the delay cell, so a build needs a "
                    "FREQUENCY line on the delayed net. ")
    carried += "flow/fix_rxc_route.py must lock the route from the delay cell's output instead of the pad's."
    values["carried"] = textwrap.fill(carried, 78)
    values["windows"] = table(("Grade", "Routed delays", "RXC pad to DCCA (ns)", "Sample offset (ns)",
                               "RXC high time (ns)", "Pin skew (ns)", "Charge per side (ns)"), windows)
    values["results"] = table(("Rule", "Grade", "Eye left (ns)", "Where"), results)
    values["cases"] = ("The cases of the rule, with the least eye left in each, are listed below.\n"
                       "The RXD[3] skew is swept over the pin skew of the group in " + str(SKEW_STEPS)
                       + " steps.\n\n"
                       + table(("Grade", "Case", "Eye left (ns)", "Where"), cases))
    values["sweep"] = table(("Grade", "RXC delay (taps)", "RX_CTL edge rule (ns)", "RX_CTL and SFD rule (ns)",
                             "Worst case of the second"), sweep)
    values["probes"] = table(("Grade", "Delay cell", "Tap", "Buffer", "Pips", "Route (ns)",
                              "clk_eth_rx target (MHz)"), probe_rows)
    text = RECORD.format(**values)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")

    if min(float(values[f"sfd_{speed}"]) for speed, _, _ in grades) < 0:
        print("io_rx_reach: FAIL: the RX_CTL and SFD rule leaves no eye")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
